# release-7eefe74 - release run of release 1.1

## Run

Commit 7eefe74 was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME from 14:56 UTC, every target
included. Its RTL, benches, flow and Makefile are those of 0eb55ac; the
commits after 0eb55ac change documents and run records only. The machine
carried nothing else during `check` and little else afterwards (load
about 15 on 15 cores while the long targets ran side by side, about 2
once only `top-full` was left). The target ended after 191 min 13 s with
exit 2: one of its 21 targets failed, `model-results`, on the listed
loop-length misses.

## Results

| Target                | Exit | Result |
|-----------------------|------|--------|
| `check`               | 0    | `check: 39 passed, 0 failed` after 1,420 s; planted-fault run `mutants: 11 passed, 0 failed`, every clean-tree check passing (the link-test M07 needs included) and M01, M02, M04 to M12 caught |
| `release-inputs`      | 0    | full vectors, link benches, gate netlist (437 s) |
| `release-image`       | 0    | every clock, hold and crossing met on seeds 7, 11, 23 and 42, bitstream packed from seed 7, 1,730,137 bytes; every figure equal to `runs/pnr-0eb55ac.md` (table below) |
| `engine-full`         | 0    | prototype mode 1,658 passed, 0 failed; silicon mode 1,658 passed, 0 failed; reflectograms and noise records of the two modes identical |
| `gate-smoke`          | 0    | 67 passed, 0 failed on the whole netlist, full short bench (not the reduced run) |
| `gate-smoke-selftest` | 0    | the inverted trace tap bit planted in the netlist fails 1 check of the whole short bench (66 passed, 1 failed), the trace ring |
| `rates`               | 0    | 169 passed, 0 failed: lane load 98.141% on each lane in the echo and in the noise run (specification 98.1%), block read with the trace and reference stores 419.0 Mb/s against 396, 541.8 Mb/s with the trace during averaging, 539.5 Mb/s during the noise run's averaging |
| `coverage`            | 0    | 95.8% of 4,378 RTL lines, minimum 90% |
| `four-state`          | 0    | 11 passed, 0 failed |
| `link-skew-full`      | 0    | five skew cases 564 passed each, lane centring 138, 0 failed |
| `link-review-full`    | 0    | 10, 18, 25, 32 and 75 ps taps 1,286 passed each, lock held 527, core reset 728, bring-up at `TRAIN_LOG2` = 15 35, 0 failed |
| `trace-wrap`          | 0    | 12 passed, 0 failed |
| `model-results`       | 2    | the listed loop-length misses: 34 of 35 old loops, 33 of 48 development loops, 21 of 32 judging loops within the limit; the rest passed (noise conversion within 0.051 dB, 250 of 250 judged bands within 0.3 dB, engine floor 0.90 dB at shift 2, spread table) |
| `lane-ooc`            | 0    | 95.57 MHz against 72 |
| `link-ooc`            | 0    | one link 133.73 MHz, left pair 134.01 and 126.17 MHz against 94.23 |
| `dsp-ooc`             | 0    | averager 104.14 MHz, post-processing 84.27 MHz against 72 |
| `mem-ooc`             | 0    | host_clk 182.95, 178.28 and 194.33 MHz against 166.72 on seeds 1 to 3; core_clk and mem_clk met |
| `eth-ooc`             | 0    | rgmii_txc 178.79, 182.08, 178.83 and 170.15 MHz, rgmii_rxc 193.35, 178.83, 191.24 and 194.33 MHz against 166.69 on seeds 1 to 4 |
| `trace-ooc`           | 0    | 127.68 and 129.87 MHz against 72 |
| `model`               | 0    | both Murphi models pass, every planted rule change gives its counterexample |
| `top-full`            | 0    | echo part with the noise run of every port 559 passed, 0 failed: every record read over Ethernet equal to the model, 3,898 requests each answered, 82.05 ms simulated in 2 h 40 min, SDRAM model 11,511 refreshes and 0 violations; alone from reset on the full vectors: transient 180, noise reference 41, abort 47, lost front end 74, link resets 187, Ethernet reset 79, memory reset 81, core reset 55, diagnostics 100, each with 0 failed |

The summary table printed by the target:

```
target                 exit   reason
check                  0
release-inputs         0
top-full               0
release-image          0
gate-smoke             0
gate-smoke-selftest    0
rates                  0
coverage               0
engine-full            0
link-skew-full         0
link-review-full       0
trace-wrap             0
four-state             0
model-results          2      34 of 35 loops within the limit
                              33 of 48 loops within the limit
                              21 of 32 loops within the limit
lane-ooc               0
link-ooc               0
dsp-ooc                0
mem-ooc                0
eth-ooc                0
trace-ooc              0
model                  0
release: FAIL, 1 of 21 targets failed, make exits 2
```

## Image

`make release-image` placed and routed the image of this tree on the
four seeds. Maximum frequency in MHz from the timing check:

| Clock (target MHz)   | Seed 7  | Seed 11 | Seed 23 | Seed 42 |
|----------------------|---------|---------|---------|---------|
| core_clk (54.0)      | 64.99   | 67.79   | 68.75   | 67.20   |
| mem_clk (108.0)      | 126.61  | 132.71  | 135.37  | 130.34  |
| eth_tx_clk (125.0)   | 153.12  | 136.59  | 132.29  | 142.96  |
| eth_rx_clk (125.0)   | 174.83  | 172.92  | 162.79  | 165.48  |
| fe0_sclk (70.67)     | 118.44  | 115.12  | 111.76  | 118.92  |
| fe1_sclk (70.67)     | 110.88  | 102.05  | 108.65  | 110.17  |
| fe2_sclk (70.67)     | 106.30  | 94.81   | 102.79  | 102.64  |

Each seed: `hold: nextpnr reports 0 violations`, every crossing within
its bound, `check_timing: PASS (0 errors)`. Resources, placement picture
and worst paths are those of `runs/pnr-0eb55ac.md`, whose figures this
run repeats to the last digit.

## Notes

- `model-results` exits 2 whenever the loop-length misses stand; they
  are listed in the README's known issues and in specification 13.4, and
  the three attempts that the target allows were used in release 1.0.
- The release summary takes a failed target's reason from its own log;
  for `engine-full`, whose FAIL lines are in its two mode logs, it would
  give make's last error. It did not fail in this run.
