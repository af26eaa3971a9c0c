# release-556641e - release run of the noise-mode tree

## Run

Commit 556641e was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME from 08:45 UTC, every target
included. `top-full` now runs its echo part and each full-size noise case
as separate simulations side by side (3c63689). The machine also carried
place and route of two other commits and top-level runs, at a load of
about 15 to 30 on 15 cores. The target ended after 231 min 40 s with
exit 2, and three of its 21 targets failed.

## Results

| Target                | Exit | Result |
|-----------------------|------|--------|
| `check`               | 2    | every test target passed; the planted-fault run ended `mutants: 10 passed, 1 failed`, because the clean-tree link-test that M07 needs ran over its 1,200 s limit under the load (reported as a failing check before 0eb55ac's `mutants.py`, which names a time-out) |
| `release-inputs`      | 0    | full vectors, link benches, gate netlist |
| `release-image`       | 0    | every clock, hold and crossing met on seeds 7, 11, 23 and 42, bitstream packed from seed 7 (`runs/pnr-556641e.md`) |
| `engine-full`         | 2    | prototype mode 1,658 passed, 0 failed; silicon mode 1,656 passed, 2 failed: port 11's noise record lacked its last 122 words when the run ended (review row F7) |
| `gate-smoke`, `gate-smoke-selftest` | 0 | 67 passed, 0 failed on the netlist; the planted netlist fault fails 1 check, the trace ring |
| `rates`               | 0    | 169 passed, 0 failed, with the noise run: block read 539.5 Mb/s with the trace during averaging |
| `coverage`            | 0    | 95.8% of 4,373 RTL lines, minimum 90% |
| `four-state`          | 0    | 11 passed, 0 failed |
| `link-skew-full`      | 0    | five skew cases 564 passed each, lane centring 138 |
| `link-review-full`    | 0    | 10, 18, 25, 32 and 75 ps taps 1,286 passed each, lock held 527, core reset 728, bring-up at `TRAIN_LOG2` = 15 35 |
| `trace-wrap`          | 0    | 12 passed, 0 failed |
| `model-results`       | 2    | the listed loop-length misses (34 of 35, 33 of 48, 21 of 32); noise conversion within 0.051 dB |
| `lane-ooc`            | 0    | 95.57 MHz against 72 |
| `link-ooc`            | 0    | one link 133.73 MHz, left pair 134.01 and 126.17 MHz against 94.23 |
| `dsp-ooc`             | 0    | averager 104.14 MHz, post-processing 84.27 MHz against 72 |
| `mem-ooc`             | 0    | host_clk 179.1, 198.4 and 199.8 MHz against 166.7 on seeds 1 to 3 |
| `eth-ooc`             | 0    | rgmii_txc 178.79, 182.08, 178.83 and 170.15 MHz against 166.69 on seeds 1 to 4 |
| `trace-ooc`           | 0    | 127.68 and 129.87 MHz against 72 |
| `model`               | 0    | both Murphi models pass, every planted rule change gives its counterexample |
| `top-full`            | 0    | echo part with the noise run of every port 559 passed, 0 failed (82.05 ms simulated, every record over Ethernet equal to the model, round trip 37 on every port); alone from reset on the full vectors: transient 180, noise reference 41, abort 47, lost front end 74, link resets 187, Ethernet reset 79, memory reset 81, core reset 55, diagnostics 100, each with 0 failed |

## Changes after the run

The engine-full failure was a design fault: post-processing ends a store
when the client port has taken the last word, which waited in the write
FIFO behind the trace, and the bench read the SDRAM 463 ns after the run
ended. 0eb55ac makes the sequencer wait for the engine client port's
`wr_idle`. Before it, e30fad9 gave each client port a reset synchronizer
of its own for its client side, after seed 42 of a77403b missed
eth_tx_clk on the host reset release. The following runs cover those
changes.

| Target or run                                  | Commit  | Result |
|------------------------------------------------|---------|--------|
| engine bench, full vectors, all cases, silicon | 0eb55ac | 1,658 passed, 0 failed; the noise run ends 18.5 us later |
| engine bench, full vectors, all cases, prototype | 0eb55ac | 1,658 passed, 0 failed |
| `engine-test`, `top-smoke`, `mem-test`, `core-test`, `player-test`, `link-test`, `trace-test`, `dsp-test` | 0eb55ac | all pass (480 per mode, 72, 36, ...) |
| `pnr-seeds`                                    | 0eb55ac | `runs/pnr-0eb55ac.md` |
| `four-state`                                   | 0eb55ac | 11 passed, 0 failed |
| `coverage`                                     | 81803b6 (RTL of 0eb55ac) | 95.8% of 4,378 RTL lines, minimum 90% |
| `gate-smoke`                                   | 81803b6 (RTL of 0eb55ac) | 67 passed, 0 failed on the netlist |
| `rates`                                        | 81803b6 (RTL of 0eb55ac) | 169 passed, 0 failed; block read with the trace and reference stores 419.0 Mb/s |
| `mem-ooc`                                      | e30fad9 | host_clk 178.1 and 188.3 MHz on seeds 1 and 3; seed 2 164.72 MHz against 166.72, on the in-flight flag into the read crossing's abort |
| `mem-ooc`                                      | 0eb55ac | host_clk 182.95, 178.28 and 194.33 MHz against 166.72 on seeds 1 to 3, mem_clk and core_clk met |

The two engine runs of 0eb55ac used the release run's full vectors and
were run without the comparison of the two modes' dumps that
`make engine-full` adds.

## Not run

`make release` was not repeated as one target on 0eb55ac. top-full and
gate-smoke-selftest were not repeated after e30fad9 and 0eb55ac. `make top-noise-full` ran on e30fad9 (714 passed, 0 failed) and
on a77403b (714 passed, 0 failed, the memory reset case without its
former tRAS violation). The release summary gives make's last error as
the reason of the engine-full failure, because the bench's FAIL lines
are in the mode logs and not in the target's log.
