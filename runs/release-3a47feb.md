# release-3a47feb - release checks of the memory-reset, RESULT, table, TRAIN_LOG2 and DQ enable changes

## Run

Commit 3a47feb was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME from 08:01 UTC. It ended
after 199 min 23 s with exit 2, 6 of its 21 targets failing. Three
failures came from benches and rules that the RTL change broke and were
mended after the run; each of those targets was then run again on the
mended tree, in a clean clone as well (second table). The figures of the
passing targets stand for the later tree, because the commits after
3a47feb change no RTL, synthesis or place-and-route input.

## Results of the release run

| Target                | Exit | Result |
|-----------------------|------|--------|
| `check`               | 2    | `link-lint` stopped on Verilator's SYNCASYNCNET for `pll_reset`, now the PLL's asynchronous reset and the load enable of the held `TRAIN_LOG2`; planted-fault run `mutants: 11 passed, 0 failed` |
| `release-inputs`      | 0    | full vectors, link benches, gate netlist |
| `release-image`       | 0    | every clock, hold and crossing met on seeds 7, 11, 23 and 42, bitstream 1,728,477 bytes from seed 7 (`runs/pnr-3a47feb.md`) |
| `engine-full`         | 0    | 1,658 passed, 0 failed in each mode; reflectograms and noise records of the two modes identical |
| `top-full`            | 0    | echo part 559 passed, 0 failed; alone from reset: transient 180, noise reference 41, abort 47, lost front end 74, link resets 187, Ethernet reset 79, memory reset 81, core reset 55, diagnostics 100, each with 0 failed (9,518 s) |
| `gate-smoke`          | 2    | the netlist bench did not build: the yosys TRELLIS_IO model compares T with z, which Verilator refuses on a top-level pin |
| `gate-smoke-selftest` | 2    | the same |
| `rates`               | 0    | 169 passed, 0 failed; block read with the trace and reference stores 419.0 Mb/s against 396, 539.5 Mb/s during the noise run's averaging |
| `coverage`            | 2    | 95.9% of 4,405 lines, but `selt_sdram_phy.sv: no coverage data`: its only processes are now in the generic branch, which no bench elaborated |
| `four-state`          | 2    | the bench read `memory.phy.dq_enable`, which the change removed |
| `link-skew-full`      | 0    | five skew cases 564 passed each, lane centring 138, 0 failed |
| `link-review-full`    | 0    | taps 10 to 75 ps 1,286 passed each, lock held 527, core reset 728, bring-up at `TRAIN_LOG2` = 15 35, 0 failed |
| `trace-wrap`          | 0    | 12 passed, 0 failed |
| `model-results`       | 2    | the listed loop-length misses (34 of 35, 33 of 48, 21 of 32), as in every release |
| `lane-ooc`, `dsp-ooc`, `eth-ooc`, `trace-ooc` | 0 | units unchanged by this tree, every clock met |
| `link-ooc`            | 0    | one link 134.61 MHz, left pair 129.68 and 125.93 MHz against 94.23 |
| `mem-ooc`             | 0    | host_clk 182.95, 178.28 and 194.33 MHz against 166.72 on seeds 1 to 3 |
| `model`               | 0    | both Murphi models pass, every planted rule change caught |

## Targets run again after the mends

| Target | Tree | Result |
|--------|------|--------|
| `bash .ci/run` | 5b344b8 (lint waiver), clean clone | `check: 40 passed, 0 failed` in 37 min 58 s at a load of about 25 |
| `gate-smoke`, `gate-smoke-selftest` | ace7570 (netlist pads renamed to the bench's own `gate_TRELLIS_IO`), clean clone | 67 passed, 0 failed on the whole netlist; the planted trace tap bit fails 1 check (66 passed, 1 failed) |
| `four-state` | 71c20bf (bench reads each pad's `pad_off`), scratch build of the working tree | 11 passed, 0 failed |
| `coverage` | 8e0a27c (controller bench also on the generic PHY), clean clone | 95.9% of 4,413 lines, no problem, 30 min 34 s |
| `mem-test` | 8e0a27c, scratch build | 37 passed, 0 failed, `ctrlgeneric` 10 passed |

## Notes

- The release target was not repeated as a whole on the final tree; each
  failed target was run alone as listed.
- `model-results` exits 2 whenever the loop-length misses stand.
