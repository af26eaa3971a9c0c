# release-c3ab2a9 - release checks of the noise-mode tree

## Run

Commit c3ab2a9 was cloned into an empty folder and `make release
RELEASE_JOBS=6` ran there with an empty HOME from 04:18 UTC, with
`RELEASE_LONG` set to every long target except `release-image` and
`top-full`. The image was placed and routed in a clean clone of its own
(`runs/pnr-c3ab2a9.md`), and `top-full`, whose noise cases take several
hours more than its 2 h echo part, was replaced by the noise cases alone
(`runs/bench-noise-c3ab2a9.md`). The machine also carried the place and
route of the same commit and top-level runs, at a load of about 10 to 30
on 15 cores. The target ended after 5,407 s with exit 2 and six of 19
targets failed, three of them for one cause.

## Results

| Target                | Exit | Result |
|-----------------------|------|--------|
| `check`               | 0    | `check: 39 passed, 0 failed` in 1,766 s, 11 planted faults caught |
| `release-inputs`      | 2    | the gate netlist held a block RAM configuration (18-bit read store with output register) that the DP16KD comparison did not list |
| `gate-smoke`, `gate-smoke-selftest` | 2 | not run, for the same cause |
| `rates`               | 0    | 99 passed, 0 failed in 3,176 s; block read with the trace and reference stores 418.9 Mb/s against 396 |
| `coverage`            | 2    | 95.7% of 4,270 RTL lines, but the coverage copy of `top_smoke` found no noise expectations in its vector folder, so the target failed |
| `engine-full`         | 0    | 1,658 passed, 0 failed in each mode |
| `link-skew-full`      | 0    | five skew cases 564 passed each, lane centring 138 |
| `link-review-full`    | 0    | 10, 18, 25, 32 and 75 ps taps 1,286 passed each, bring-up at `TRAIN_LOG2` = 15 35 passed |
| `trace-wrap`          | 0    | 12 passed, 0 failed |
| `four-state`          | 0    | 11 passed, 0 failed |
| `model-results`       | 2    | the listed loop-length misses (34 of 35, 33 of 48, 21 of 32); noise mode as in `runs/model-noise-mode.md` (0.051 dB conversion, 93 of 93 bands at n = 8 and 16, 32 of 32 skirt bands) |
| `lane-ooc`            | 0    | 95.57 MHz against 72 |
| `link-ooc`            | 0    | one link 133.73 MHz, left pair 134.01 and 126.17 MHz against 94.23 |
| `dsp-ooc`             | 0    | averager 104.14 MHz, post-processing 84.27 MHz against 72 |
| `mem-ooc`             | 0    | host_clk 176.7 to 184.6 MHz against 166.7 on seeds 1 to 3, mem_clk and core_clk met |
| `eth-ooc`             | 2    | rgmii_txc 165.67 MHz against 166.69 on seed 2 (175.25 to 176.74 on seeds 1, 3 and 4) |
| `trace-ooc`           | 0    | 127.68 and 129.87 MHz against 72 |
| `model`               | 0    | both Murphi models pass, every planted rule change gives its counterexample |

The summary printed the echoed coverage build commands as the reason of
the coverage failure, because they contain the words "does not build".
The summary's reason filter now skips echoed commands, and applied to the
logs of this run it gives the `problem:` lines of the coverage table.

## Fixes and repeated runs

The gate bench's list of block RAM configurations was regenerated from
the netlist (d7fa9eb), the netlist bench was given the macro that leaves
out the monitors reading internal signals (7c661d8), and the coverage
and netlist runs now write the top-level noise expectations (489e697).
The image of c3ab2a9 missed eth_tx_clk, and 30da8d9 changed the host
client port's crossings. The following runs repeat the affected targets
on later commits, each in a clean clone.

| Target                          | Commit  | Result |
|---------------------------------|---------|--------|
| `pnr-seeds`, `bitstream-pack`   | 30da8d9 | `runs/pnr-30da8d9.md` |
| `eth-ooc`                       | 30da8d9 | rgmii_txc 177.24, 160.05, 170.47 and 184.47 MHz on seeds 1 to 4 against 166.69, so seed 2 misses |
| `mem-ooc`                       | 30da8d9 | host_clk 195.4, 180.7 and 188.6 MHz, mem_clk 146.5, 159.0 and 159.7 MHz on seeds 1 to 3, every clock met |
| `four-state`                    | 489e697 | 11 passed, 0 failed |
| `coverage`                      | 489e697 | 95.7% of 4,348 RTL lines over 32 runs, no problem, minimum 90% |
| `gate-smoke`, `gate-smoke-selftest` | 489e697 | 67 passed, 0 failed on the netlist (1,644 s after a 1,435 s build); the planted netlist fault fails 1 check, the trace ring |

## Not run

`top-full` was not run on this tree, and `make release` was not repeated
as one target on the final commit.
