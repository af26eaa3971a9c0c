# release-d594a27 - make release for release 1.0

## Run

Commit d594a27 was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME, from 08:34 UTC. The target
runs `make -j 4 check` first and then the long runs side by side. The
machine also carried a clean-clone CI run and other work, at a load of
about 10 to 16 on 15 cores. Five targets failed in this run, and the
failure of `check` alone sets the target's exit status to 1 (make then
exits 2), as the section on the exit status shows from the log. Two of the failures, `check` and `coverage`,
had reasons in the flow, not in the design. Each was fixed in a later
commit that leaves the RTL, constraints and flow scripts of d594a27
unchanged, and run again, as listed below. The other three are the known
misses of the loop length, of the memory host-client side out of context
and of the block-read rate.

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

## Exit status and failing targets

The run's make log has 24,270 lines. Its lines 2 to 4 are the release
recipe of d594a27 as make echoed it: `make -j 4 check`, then `make -k -j 7`
over the long runs, then `echo "release: PASS"` or `FAIL` and `exit
$status`. Line 1272, `release: check FAILED`, sets the status to 1, and no
later step of the recipe sets it back, so the target's exit status is 1
whatever the long runs gave. The failing targets are listed below with
the log lines that show them.

| Target          | Log lines               | Reason in the log |
|-----------------|-------------------------|-------------------|
| `check`         | 1266, 1269 to 1272      | `MISSED M07 rtl/link/selt_link_control.sv:105 invert-condition link-test timed out after 600 s` and `mutants: 7 passed, 1 failed`, a make error in `mutants`, then `release: check FAILED` |
| `mem-ooc`       | 4565, 4597, 4600        | `ERROR: Max frequency for clock 'host_clk': 152.53 MHz (FAIL at 166.72 MHz)`, so nextpnr ends with `0 warnings, 1 error` and make stops the target (`mk/mem.mk:74`) |
| `model-results` | 5131, 5196, 5475, 14316 | `34 of 35 loops within the limit`, `33 of 48 loops within the limit` and `21 of 32 loops within the limit`. Each loop-length run exits 1 when it has a miss, and make stops the target (`mk/model-line.mk:24`) |
| `coverage`      | 18823 to 18827          | `problem: link_relock: no line matching '^[0-9]+ passed, 0 failed$', log ends '275 passed, 1 failed'`, then `coverage: FAILED, 1 problem(s)` and a make error |
| `rates`         | 20300, 20307, 20312     | `FAIL block read payload with the trace, engine storing: 304.9 Mb/s` against 396 to 957 Mb/s, `98 passed, 1 failed` and a make error (`mk/rates.mk:26`) |

The log does not show how the target ended. `top-full` starts at line
4715 (`timeout 14400`), and the log holds no later line of that run, no
closing line and no make error for it. The log ends at line 24,270 with
the listing of the packed bitstream (1,686,409 bytes), and it holds neither
`release: a long run FAILED` nor the closing `release:` line. The exit
status of 1 is therefore read from the recipe and line 1272, not from a
line that make printed at the end.

Later commits run every release target in a make of its own with its own
log, and `make release` ends with a table of every target's exit status
with the reason lines of each failure, followed by the overall result.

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
known issues, as do the loop-length misses on bridged taps and the straight
2.9 km loop, and the host_clk miss of the memory client port out of
context. Those three targets fail in every release run until the misses
are removed.

## Not run

The planted netlist fault of `gate-smoke-selftest` is not part of `make
release` at d594a27 and was run on earlier trees only, in the reduced form
(`runs/gate-smoke.md`). Later commits run it on the whole short bench and
add it to `make release`, and it was run on e7d9a7c, whose synthesized
RTL is that of d594a27 (gate-smoke run record, section Planted fault).
