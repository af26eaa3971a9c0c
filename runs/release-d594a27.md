# release-d594a27 - make release for release 1.0

## Run

Commit d594a27 was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME, from 08:34 UTC. The target
runs `make -j 4 check` first and then the long runs side by side. The
machine also carried a clean-clone CI run and other work, at a load of
about 10 to 16 on 15 cores. Two targets failed in this run for reasons in
the flow, not in the design. Each was fixed in a later commit that leaves
the RTL, constraints and flow scripts of d594a27 unchanged, and run again,
as listed below.

## Results

The following table gives each target's result.

| Target | Result |
|--------|--------|
| `check` (test part) | every target passed: model tests 263, lint, unit benches, 26 link runs and 9 planted link inputs, each with its required closing line, formal proof, pin and timing-check self-tests, DP16KD comparison (11 configurations), synthesis and pack |
| `check` (planted faults) | 7 caught, M07 timed out at 600 s, so `check` failed |
| `release-image` | seeds 7, 11, 23 and 42 meet every clock and hold, bitstream packed (`runs/pnr-d594a27.md`) |
| `top-full` | stopped at 46.96 ms of simulated time, before its end, with `SEQ_ERROR` 0 and no failed check printed; run again to the end in a clean clone of cbe0160, whose RTL, benches and model are those of d594a27: 480 passed, 0 failed (`runs/bench-full-cbe0160.md`) |
| `engine-full` | 1,100 passed, 0 failed in each mode, reflectograms identical |
| `gate-smoke` | 33 passed, 0 failed on the netlist, 841 s of simulation after a 870 s build |
| `rates` | 98 passed, 1 failed, 2,485 s (`runs/rates.md`) |
| `coverage` | 95.8% of 3,896 lines, but the relock run stopped at its 6 ms watchdog (275 passed, 1 failed), so the target failed |
| `link-skew-full` | five skew cases 564 passed each, lane centring 138 passed, all 0 failed |
| `link-review-full` | lock held 467, core reset 710, 10 ps and 26 ps taps 364 each, bring-up at `TRAIN_LOG2` = 15 24 passed, all 0 failed |
| `trace-wrap` | 12 passed, 0 failed |
| `four-state` | 11 passed, 0 failed |
| `model-results` | loop length 34 of 35, 33 of 48 development and 21 of 32 judging loops (misses listed in the README), noise floor and quotient width as before |
| `lane-ooc` | 100.32 MHz against 72, 4,628 TRELLIS_COMB |
| `link-ooc` | one link 121.77 MHz, left links 118.81 and 117.61 MHz against 94.23 |
| `dsp-ooc` | averager 94.46 MHz, post-processing 83.61 MHz against 72 |
| `mem-ooc` | host_clk 149.45 and 152.53 MHz against 166.72 (known issue), core and mem clocks pass |
| `eth-ooc` | rgmii_rxc 182.42 to 200.28 MHz, rgmii_txc 170.56 to 185.94 MHz against 166.69 |
| `trace-ooc` | 127.68 and 129.87 MHz against 72 |
| `model` | both Murphi models pass, every planted rule change gives its counterexample |

## Failures and fixes

The planted fault M07 inverts the reset test of the link supervisor, so no
link ever becomes ready. Every link run then waited for its own time
limit, and with 26 runs four at a time the check took longer than the
600 s that `scripts/mutants.py` allows, which counts as missed. Commit
4f486fc stops starting link runs after one ends without its closing line
and gives planted faults 1,200 s. `make mutants` then caught M07 in 440 s
on the working tree and in 337 s in the clean-clone CI run of 4f486fc,
which ended `check: 35 passed, 0 failed` after 31 min 15 s. A clean-clone
CI run of 4d98a46 ended the same way after 29 min 4 s.

The coverage build of the relock bench ran without the 15 ms limit that
`link-test` gives it, and lane training makes 50 relocks longer than the
bench's default 6 ms. Commit f76af5d passes the limit, and `make coverage`
on a clean clone of f76af5d judged all 29 runs with no problem and gave
95.8% of 3,896 lines in 1,221 s.

The rate miss is a design limit of the host port and stays in the README's
known issues.

## Not run

The planted netlist fault of `gate-smoke-selftest` is not part of `make
release` and was run on earlier trees only (`runs/gate-smoke.md`).
