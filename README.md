# karlskrona-selt

Pre-silicon prototype of the single-ended line test (SELT) engine of a
VDSL2 central-office chip. The engine plays one known DMT symbol on twelve
lines, transforms and coherently averages the echo per tone, removes the
front end by open-short-load calibration and turns the corrected reflection
into a reflectogram with an event list and a loop length. The repository
holds the engine's SystemVerilog, a bit-exact Python model, the prototype
image for an LFE5U-85F-7 in CABGA554 and their tests.

The tree holds the work of release 1.1 on top of release 1.0. It adds
the quiet-line noise mode (specification Section 21): a third run
operation with every transmitter off, a saturating input shift and a
power stage in each lane, power sums in the averagers' own memory, a
noise record and a conversion to dBm/Hz that removes the engine's own
floor. Every run waits a transient guard before it averages, drops masked
ports whose receive is off, and reports a lane overflow only for counted
symbols. Data lanes take an eye at offset 2 as a late position, and the
lane training results and the cause of the last link loss are readable
on the register bus. The host port starts a reply before its last block
read has ended and reads the first block read ahead while the request
frame arrives, and the memory client ports keep their block RAM outputs
out of the client clock. The client side of each memory client port uses
registered copies of its crossings' flags and a reset synchronizer of its
own, a run ends only once its last write has reached the SDRAM, and a
memory reset closes an open row early in the power-up wait.

Release 1.1 is 7eefe74, whose RTL, benches and flow are those of
0eb55ac, the last RTL change. `make release` ran as one target from a
clean clone of 7eefe74 (`runs/release-7eefe74.md`): its image meets
every clock on seeds 7, 11, 23 and 42 with no hold violation and every
crossing bounded (eth_tx_clk 132.3 to 153.1 MHz, core_clk 65.0 to 68.7
MHz, the figures of `runs/pnr-0eb55ac.md` repeated exactly), its
bitstream packs from seed 7, and 20 of its 21 targets passed, top-full,
the full engine bench in both modes, gate-level smoke with its planted
fault, rates, coverage and every out-of-context run among them. The one
failed target, `model-results`, fails on the loop-length misses listed
among the known issues, as in release 1.0.

The tree after release 1.1 mends five faults (review rows F8 to F12, RTL
of 3a47feb): a memory reset now fails every command that it meets and a
measurement gives no CALIBRATE to a port whose references it cleared,
`FLAGS.RESULT` comes only from a CALIBRATE, the length table keeps only
its listed bits, each link takes `TRAIN_LOG2` only while its PLL is held
in reset, and the SDRAM DQ output enables leave from the I/O logic's
tristate registers. `make release` of 3a47feb (`runs/release-3a47feb.md`)
placed and routed the image on the four seeds with every clock, hold and
crossing met (`runs/pnr-3a47feb.md`) and passed top-full, engine-full,
rates and the link runs; gate-smoke, four-state and coverage failed there
on benches that the change broke and passed after their mends (ace7570,
71c20bf, 8e0a27c), and check failed on a lint waiver added in 5b344b8.
The commits after 3a47feb change benches, make rules and documents only.

Figures of release 1.0 come from its release tree d594a27
(`make release` from a clean clone, `runs/release-d594a27.md`) and are
listed apart below where later RTL changes make them out of date. Figures
of the new work name the commit and target that made them; the newest
RTL they come from is that of 3a47feb. Rows naming 0eb55ac or 7eefe74
come from the RTL before the five mends.

## Test command

```
make check
```

`.ci/run` checks the tools, installs pytest and numpy and runs
`make -j8 check`. That is `make test` (generated tables, model tests, lint,
every unit bench, the formal proof, pin and timing-check self-tests, the
DP16KD model comparison, whole-design synthesis and pack) side by side
with the planted-fault run of `scripts/mutants.py`, which works in copies
of the tree. It needs yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5, Icarus Verilog
13, sby with abc and Python 3.11 with numpy, as installed on the project's
machines. A clean-clone run of 8e0a27c ended `check: 40 passed, 0
failed` after 19 min 45 s on a quiet machine (5b344b8: 37 min 58 s at a
load of about 25) with 11 planted faults caught (32 min 39 s on
ed5703d on a machine that also carried place and route and a release
run; 15 min 8 s on 1196ce9, before the top-level noise cases).

Full-size results and release checks are outside CI. `make release` runs
`make -j 8 check`, then the shared inputs, then every target below side
by side, each in its own make with its own log in `build/release`.

| Target              | What it makes                                               |
|---------------------|-------------------------------------------------------------|
| `make model-results`| loop length (old, development and judging loops), noise floor, quotient width |
| `make loop-judge`   | loop length on the judging set alone                        |
| `make length-tables`| delay-to-length, threshold and lobe tables per cable        |
| `make pnr-seeds`    | whole image placed and routed on seeds 7, 11, 23 and 42, with the timing check |
| `make pnr`, `make bitstream` | committed seed 7 and its bitstream                 |
| `make release-image`| `pnr-seeds`, then the bitstream packed from its seed 7      |
| `make lane-ooc`, `link-ooc`, `dsp-ooc`, `mem-ooc`, `eth-ooc`, `trace-ooc` | units out of context |
| `make engine-full`  | engine bench, every case in both modes, full vectors        |
| `make top-full`     | top-level bench, twelve ports, every record over Ethernet   |
| `make link-skew-full`, `make link-review-full` | link skew and review cases, 20 to 50 relocks each |
| `make rates`        | full-length rate run of the image (about 45 min)            |
| `make trace-wrap`   | trace unit through a whole ring wrap                        |
| `make coverage`     | line coverage of the RTL over the benches                   |
| `make four-state`   | four-state Icarus run of the top level after reset          |
| `make gate-smoke`   | top-level short bench on the synthesized netlist (about 40 min) |
| `make gate-smoke-selftest` | planted netlist fault on the whole short bench, which must fail on it alone |
| `make gate-smoke-quick`, `gate-smoke-selftest-quick` | reduced netlist run and its planted fault |
| `make timing-demo`  | small design showing how nextpnr times hold and fabric clocks |
| `make model`        | Murphi models of the host protocol (needs Debian's rumur)   |
| `make noise-mode`   | noise-mode judging run (conversion, bands, spread, floor), also in `model-results` |
| `make engine-noise-test` | engine bench noise cases on the short vectors           |
| `make top-noise-full` | every top-level noise-mode case on the short vectors (about 1 h 45 min) |
| `make top-noise-selftest`, `top-noise-full-selftest` | planted errors in the top-level noise checks, each of which must fail |
| `make eth-early-plants` | every check of the early-reply bench against planted inputs and RTL copies |
| `make release`      | every result above from a clean checkout, ending in a table of every target's exit and reason |

## Layout

| Folder               | Contents                                                  |
|----------------------|-----------------------------------------------------------|
| `doc/`               | specification, interface, design review table             |
| `model/selt/`        | bit-exact engine model, line generator, loop-length rule  |
| `model/tests/`       | model unit tests, written from the specification          |
| `model/experiments/` | loop-length, noise-floor and quotient-width runs          |
| `model/murphi/`      | host protocol models                                      |
| `rtl/`               | engine and shell RTL, wrappers in `rtl/lib`               |
| `tests/`             | benches, proofs, planted faults, inputs in `tests/cases`  |
| `constr/`, `flow/`   | pin constraints, implementation scripts and checks        |
| `runs/`              | run records with report excerpts and placement pictures   |

## Status

Figures below name the commit and target that made them. The run records
in `runs/` hold the report lines.

### Met on this tree

| Item | Figure | Run |
|------|--------|-----|
| Noise conversion against white noise of known density, constants typed into the test | largest error 0.051 dB over tones 1 to 1023 at n = 16 (limit 0.1 dB); a 4.3125 kHz spacing is caught | 29e7d81, `make noise-mode`, `make model-test`, `runs/model-noise-mode.md`; repeated in `make model-results` on c3ab2a9 |
| Noise band accuracy on the five quiet lines at the default shift | 93 of 93 judged bands within 0.3 dB at n = 8 and at n = 16, 32 of 32 radio skirt bands against truth plus the predicted leakage | 29e7d81 and c3ab2a9, `make noise-mode` |
| Spread of the noise estimate | within 10% of 1/sqrt(2^n) from n = 0 to 16 with 51-bit sums; a 30-bit sum saturates after 7,568 symbols | 29e7d81, `make noise-mode` |
| Engine floor against the converter's quantization noise | 6.68, 2.71, 0.90 and 0.24 dB at shifts 0 to 3, within 1 dB at the default of 2 | 29e7d81 and c3ab2a9, `make noise-mode` |
| Model tests, noise mode included | 338 passed | 29e7d81, `make model-test` (in every CI run since) |
| Lane noise path, averager power sums, noise record and refusal | 321, 99 and 35 passed, every planted error caught | c3ab2a9, `make lane-noise-test dsp-test` in `make check` |
| Engine bench: noise runs in both modes bit exact with the model, with stalls and lost and drifting clocks; aborted echo run then noise run at SETTLE 0 and 1; guard assertion on every counted symbol | 1,658 passed, 0 failed per mode on the full vectors, every case; reflectograms and noise records of the two modes identical | 3a47feb, `make engine-full` in `make release`, `runs/release-3a47feb.md` (the same on 7eefe74); `make engine-test` 480 per mode in CI |
| Top-level bench at full size on the pins: twelve ports, every record read over Ethernet, symbol load during a front-end outage, then the noise run of every port | 559 passed, 0 failed, bit exact with the model, round trip 37 samples on every port; the nine noise cases alone 180, 41, 47, 74, 187, 79, 81, 55 and 100 passed, 0 failed | 3a47feb, `make top-full` in `make release`, `runs/release-3a47feb.md` (82.05 ms and 3,898 requests on 7eefe74) |
| Top-level short bench in CI: noise run over Ethernet, receive-disabled ports (N4) | 72 passed, 0 failed; 7 planted errors caught | e26695f, `make top-smoke` in `bash .ci/run`; 489e697, `make top-noise-selftest` (the 8 of `make top-noise-full-selftest` were caught with the bench of 94ef9ed on an earlier host port) |
| Top-level noise cases of specification 20.2 (transient, noise reference, abort, lost front end, domain resets, diagnostics) | on the full vectors, each alone from reset: 180, 41, 47, 74, 187, 79, 81, 55 and 100 passed, 0 failed; on the short vectors 714 passed, 0 failed | 7eefe74 (RTL of 0eb55ac) and 556641e, `make top-full` in `make release`; e30fad9 and a77403b, `make top-noise-full` |
| Run end after the last write has reached the SDRAM (review row F7), now the end of every command | engine bench silicon mode on the full vectors 1,658 passed, 0 failed; core bench with writes in flight after the last command of five runs, a sequencer without the waits caught by the writes cases | 3a47feb, `make engine-full` in `make release`; `make core-test` (in CI) |
| Memory reset, RESULT, length table, TRAIN_LOG2 and DQ enable faults (review rows F8 to F12) | core bench cases for the memory reset, RESULT and table faults, each failing on the tree before; link bench train-log2 46 passed (19 failed before); I/O register check 38 of 38 SDRAM pins (16 failed before); top-full memory reset case 81 passed | 3a47feb, `make core-test link-test pack-check io-registers-selftest` (in CI), `make top-full` in `make release` |
| SDRAM reset with a row open (review row F6) | resets in a read and in a write burst with no model violation at a tRAS(max) below the power-up wait; quiet first power-up; the old sequence planted is caught by 4 checks | 0567e2d, `make mem-test` (in CI) |
| Registered copies of the client ports' crossing flags | proved equal to the flags in every step for two synchronizer depths, each of three planted next values fails the proof; the FIFO bench compares them in every cycle, planted fault caught | 0567e2d, `make formal formal-selftest mem-test` (in CI) |
| Sequencer rules, abort swept around the STORE_MEAS done (E11) | core bench passes, planted sequencer caught | 4943797, `make core-test` |
| Host block read with the trace and reference stores | 419.0 Mb/s against 396 Mb/s | 7eefe74 (RTL of 0eb55ac), `make rates` in `make release`; the same on 81803b6 and 556641e (418.9 Mb/s on c3ab2a9, `runs/host-read-rate.md`) |
| Full-length rates with a noise run | 169 passed, 0 failed: lane load 98.141% on each lane in the echo and in the noise run, 0 nonzero TX words at the pins during the noise run, trace ring without a break, block read 539.5 Mb/s during noise averaging | 7eefe74 (RTL of 0eb55ac), `make rates` in `make release`; the same on 81803b6 and 556641e (`runs/rates.md` for the figures of release 1.0) |
| Host port benches | early-reply bench from the specification alone 75 passed, every check failed by a planted input; host port bench 116 passed; 19 of 19 planted bugs caught | 556641e, `make eth-early-test eth-test`; 3bc79a8, `make eth-mutants`; `make eth-early-plants` on the tree before 1f66d59 |
| Memory host-client side out of context | host_clk 178.3 to 194.3 MHz against 166.7 on seeds 1 to 3, every clock met | 0eb55ac, `make mem-ooc`; 7eefe74 in `make release`, the same figures |
| Host port out of context at four thirds of its clocks | rgmii_txc 170.15 to 182.08 MHz, rgmii_rxc 178.8 to 194.3 MHz against 166.69 on seeds 1 to 4 | 7eefe74 (RTL of 0eb55ac) and 556641e, `make eth-ooc` in `make release` |
| DELAYF tap range | tolerated 10 to 75 ps; worst case at 10, 18, 25, 32 and 75 ps: 1,286 passed each over 50 relocks | 7eefe74 (RTL of 0eb55ac), 556641e and c3ab2a9, `make link-review-full`, `runs/link-tap-range.md` |
| Link diagnostics | each loss cause provoked at the link and monitor ports and cleared, and over the bus on the pins | 326772d, `make link-test`; 7eefe74 (RTL of 0eb55ac) and 556641e, `make top-full` case diagnostics (100 passed) |
| Units out of context | lane 95.6, averager 104.1, post-processing 84.3, trace 127.7/129.9 MHz against 72; one link 133.7, left pair 134.0/126.2 MHz against 94.2 | 7eefe74 (RTL of 0eb55ac) and 556641e, `make lane-ooc dsp-ooc trace-ooc link-ooc` in `make release` |
| Line coverage of the RTL over the benches | 95.9% of 4,413 lines, no problem | 8e0a27c, `make coverage` from a clean clone (`runs/release-3a47feb.md`) |
| Four-state run of the top level (Icarus) | no unknown on any control pin after reset, 11 passed | 71c20bf, `make four-state` |
| Gate-level smoke, whole short bench on the synthesized netlist | 67 passed, 0 failed on the whole netlist (the noise monitors that read internal signals are left out); the planted netlist fault fails 1 check | ace7570 (RTL of 3a47feb), `make gate-smoke gate-smoke-selftest` from a clean clone |
| Image resources | 63,830 TRELLIS_COMB (76%), 47,444 FF, 164 EBR, 96 MULT18 | 3a47feb, `make release-image`, `runs/pnr-3a47feb.md` |
| Whole image placed and routed, four seeds | every clock and hold met on seeds 7, 11, 23 and 42: core_clk 64.1 to 67.5 MHz, mem_clk 126.2 to 137.6, eth_tx_clk 146.1 to 158.8, eth_rx_clk 158.4 to 173.3, fe_sclk 98.8 to 118.5; nextpnr reports no hold violation; every crossing bounded; every SDRAM output and DQ enable from I/O logic | 3a47feb, `make release-image` in `make release`, `runs/pnr-3a47feb.md` |
| Bitstream | packed from seed 7, 1,728,477 bytes, not committed | 3a47feb, `make release-image` in `make release` |

### Release 1.0 figures

These figures come from d594a27 and the commits named. Rows marked
(old RTL) depend on RTL that has changed since and were not repeated on
this tree.

| Item | Figure | Run |
|------|--------|-----|
| Model bit exact from samples to events, both modes (old RTL) | 263 model tests pass | d594a27, `make model-test` |
| Noise floor follows the symbol count with 36-bit sums | to n = 16, -66.0 dB to -111.0 dB; 30-bit sums stop at n = 15 | cb09d7a, `make model-results` (repeated on d594a27) |
| Calibration quotient width | 16 fraction bits; reflectogram error 1.5 LSB rms from 12 bits on | cb09d7a, `make model-results` |
| Loop length on loops without a bridged tap | 29 of 29 of the old loops, 13 of 14 straight and gauge-change judging loops (the miss, a 2.9 km shorted 0.4 mm loop at the edge of detection, is in the known issues) | d594a27, `make model-results` |
| Unit benches (lane, link, bridge, averager, calibration, reflectogram, loop length, memory, host port, player, trace) (old RTL) | all pass, each check seen to fail on a bad input | f8fceeb (`bash .ci/run`) and d594a27 (`make release`) |
| Data lanes trained against their own eye (old RTL) | 0.6 ns and 1.1 ns of skew on single lanes, early and late, and four lanes apart: 564 checks each over 50 relocks with the same alignment, samples and round trip; every lane with a whole eye in the delay range within 5 taps of its middle (138 checks) | f8fceeb and d594a27, `make link-skew-full` |
| Review cases of the link changes (old RTL) | front end held in reset, idle offsets to -1000 LSB, 10 to 26 ps taps, stopped clock lane with lock held (50 draws), core reset alone (40), bring-up at `TRAIN_LOG2` = 15 | f8fceeb and d594a27, `make link-test`, `make link-review-full` |
| Settings hand-off acknowledged (old RTL) | clock stopped mid hand-off and right after the request, acknowledge held away: 6 runs pass, forced `settings_current` caught | f8fceeb, `make link-test` in `bash .ci/run` |
| One forwarded clock pair per front end | clock pad feeds the PLL and the clock-lane IOLOGIC, 98 ports on 128 pins | d594a27, `make top-pins`, `runs/link-clock-pad.md` |
| Engine bench, every case, full vectors, prototype (54 MHz) and silicon (108 MHz) modes (old RTL) | 1,100 passed, 0 failed in each mode, identical reflectograms, bit exact with the model | d594a27, `make engine-full` |
| Top-level bench at full size on the pins, twelve ports, every record read over Ethernet, symbol load during a front-end outage (old RTL) | 480 passed, 0 failed, bit exact with the model, round trip 37 samples on every port, 68.6 ms simulated in 2 h 2 min | cc6ae0c and cbe0160 (release tree's RTL, bench and model; 480 passed, 68.7 ms), `make top-full`, `runs/bench-full-cbe0160.md` |
| Top-level short bench in CI, with a trace of tap 0 (old RTL) | 33 passed, 0 failed | f8fceeb, `make top-smoke` in `bash .ci/run` |
| Gate-level smoke, whole short bench on the synthesized netlist (old RTL) | 33 passed, 0 failed, 12 min of simulation; every milestone and the trace word count equal to the RTL bench's since the PLL model's lock race was removed | f8fceeb, `make gate-smoke` and `make top-smoke`, `runs/gate-smoke.md` |
| Four-state run of the top level (Icarus) (old RTL) | no unknown on any control pin after reset, 11 passed | f8fceeb and d594a27, `make four-state` |
| Line coverage of the RTL over the benches (old RTL) | 95.8% of 3,896 lines, 29 runs | f8fceeb and f76af5d, `make coverage` |
| Full-length rates: serial bit rate and sample rate at the twelve ports with front-end offsets, kept-symbol rate, lane load, trace at 16 bits per core cycle, RGMII line rate (old RTL) | within 0.10 ppm of 494.592 Mb/s and 35.328 MS/s, 32 of 63 windows kept, lane load 98.141%, 579,789 trace words with no gap at 863.7 Mb/s, 1000.25 Mb/s (0.11 ppm, 98.131% and 579,314 words on d594a27) | f8fceeb, `make rates`, `runs/rates.md` |
| Whole image placed and routed, four seeds (old RTL) | every clock and hold met on seeds 7 (committed), 11, 23 and 42; core_clk 61.2 to 70.7 MHz, mem_clk 120.8 to 136.2 MHz, eth_tx_clk 130.1 to 137.6 MHz, eth_rx_clk 165.1 to 175.2 MHz, fe_sclk 93.0 to 116.6 MHz; nextpnr reports no hold violation; every crossing bounded | d594a27, `make release-image`, `runs/pnr-d594a27.md` |
| Bitstream (old RTL) | packed from seed 7, 1,686,409 bytes | d594a27, `make release-image` |
| Resource use (old RTL) | 74% LUT (62,144 TRELLIS_COMB), 53% FF, 164 of 208 EBR, 88 of 156 MULT18, 4 PLLs | d594a27, `make pack-check` |
| Host port out of context at four thirds of its clocks | rgmii_rxc 182.4 to 200.3 MHz, rgmii_txc 170.6 to 185.9 MHz against 166.7 on seeds 1 to 4 | d594a27, `make eth-ooc` |
| Link, lane, post-processing, averager and trace units out of context (old RTL) | fe_sclk 121.8 MHz (one link) and 117.6/118.8 MHz (two left links) against 94.2; lane 100.3, post-processing 83.6, averager 94.5, trace 127.7 and 129.9 MHz against 72 | d594a27, `make link-ooc lane-ooc dsp-ooc trace-ooc` |
| Clean-clone CI within 20 min (old RTL) | `check: 35 passed, 0 failed` in 12 min 49 s, 9 min 11 s on f8fceeb and 13 min 43 s on 5fce521 (29 min 4 s on 4d98a46, before the planted faults ran beside the tests) | cc6ae0c, `bash .ci/run` |
| Pins | 98 ports, each with site, IO_TYPE, termination; clocks and clock-lane sites checked against the specification | d594a27, `make top-pins` |
| Host protocol model checks | two Murphi models pass, each planted rule change gives its counterexample | d594a27, `make model` |
| Planted faults (old RTL) | 8 active faults caught (M07 to M09 new in this release), 1 shown equivalent by proof | cc6ae0c, `make mutants` in `bash .ci/run` |

### Open and known issues

- eth_tx_clk is met on every seed of 3a47feb with 17% to 27% to spare,
  but its worst paths still cross the top of the die from the host client
  port next to the memory system to the host port (6.85 ns on seed 11,
  `runs/pnr-3a47feb.md`; 7.56 ns on seed 23 of 0eb55ac, and 0.5% to spare
  on one seed of 556641e). A register slice between the port and the host
  engine would remove the dependence on placement; it was not made.
- The release run of 3a47feb failed gate-smoke, four-state, coverage and
  check on benches and a lint rule that the change broke. Each was mended
  and run again alone (`runs/release-3a47feb.md`); `make release` was not
  repeated as a whole on the final tree.
- The core bench holds the sequencer's `mem_writes_idle` low for 500
  cycles after the last command of a measurement, a noise run, a
  reference store and two aborted runs, and requires BUSY to fall within
  8 cycles of its rise, a bound the specification does not give. Every
  command now waits for its own writes, so each run is longer by the
  drain of every command's last burst, not only the last one's (18.5 us
  for the last command in the silicon-mode noise case of the engine
  bench on 0eb55ac); the per-command figure was not measured.
- A command ends after two cycles of `mem_writes_idle` so that the client
  port's abort, which a memory reset raises in the same cycle as the idle
  flag, still fails it. That the two arrive together rests on reading the
  client port's RTL and on the core bench's model of it, not on a proof
  or a bench of the whole memory system. `mem_in_reset` reaches the
  sequencer two to three core cycles after the memory domain enters
  reset, so a command offered in those cycles fails although it lost
  nothing; a CALIBRATE that a reset meets runs to its end and writes its
  result words, which FLAGS then shows without `RESULT` and with
  `POST_ERROR`.
- A link takes `TRAIN_LOG2` only while its supervisor holds the link PLL
  in reset, so a value written after a link has started to lock applies
  from its next relock. A core reset returns the register to 6 while the
  links keep the value they took.
- The first write word's margin (specification 14.9) uses an assumed 1.0
  ns for the output enable beyond the data's clock to output.
- The host block read figure of 418.9 Mb/s depends on when the bench's
  requests meet the engine's write bursts, because the bench host answers
  at once and keeps one phase against them. A host at every phase would
  wait about 1 us more per request, about 400 Mb/s, by an estimate from the
  grant log that no bench measures. `ROUND_CYCLES` (1,500) rests on rounds
  of 10.0 to 11.5 us measured in the rate bench, not on a proof; a longer
  round spoils the early frame and costs a frame time. The Murphi models
  of the host protocol do not model the early reply or the read ahead.
- Specification 15.9 gives no bound on how soon a frame is cut after an
  item fails; the RTL cuts it when the failed item ends, 78 ns to 2 us
  after the abort in the early-reply bench. A read taken ahead for a
  request that runs only register items stays in the client port until
  the next block read or notice discards it.
- The transient guard is checked per link in the engine bench, because
  its link stand-in has no crosstalk, and a lane loaded above one (all
  front ends at +6.25%) was not simulated. The stand-in acknowledges a
  settings change within three core cycles, sooner than a real link.
- The noise floor table (`tests/cases/engine_floor.txt`) regenerates from
  numpy's random stream and transform, compared to 0.002 LSB^2, so
  another numpy build could fail `make noise-floor-check` with no change
  of the model. The noise runs use one seed per quiet line and no clock
  offset. At shift 0 the table lies 0.68 dB above the floor of the
  quietest line, so readings near the floor at shift 0 read low.
- `make model-test` takes about 2 min 12 s, most of it in the n = 16
  conversion test.
- `make release` exits 2 while the loop-length misses below stand,
  because `model-results` fails on them; the release run of 7eefe74
  ended with that target as its only failure. The release summary takes
  a failed target's reason from its own log, so a failed `engine-full`,
  whose FAIL lines are in the logs of its two modes, would show make's
  last error as its reason.
- CI time depends on the load of the machine: `make -j 8 check` took
  23 min 40 s on a quiet machine in the release run of 7eefe74, the
  clean-clone check of ed5703d took 32 min 39 s at a load of about 20,
  and at a load of about 30 (release run of 556641e) a clean-tree
  link-test of the planted-fault run exceeded its 1,200 s limit.

- Loop length misses 2% or 5 m on bridged taps after the three attempts
  that the target allows. The frozen rule (specification 13.4,
  `runs/model-loop-length-lead-lobe.md`) meets 34 of the 35 old loops
  (5 of 6 tapped), 33 of 48 development loops and 21 of 32 judging loops,
  8 of the 18 with a bridged tap (d594a27, `make model-results`, the
  same in the release run of 7eefe74). Double
  taps (1 of 4 judged), taps longer than the rest of the loop (0 of 3,
  flagged `TAP_AMBIGUOUS`), shorted loop ends behind a tap and a tap whose
  end hides in the junction echo miss, every miss printed with its loop.
  One straight judging loop, 2.9 km of 0.4 mm with a shorted end, misses
  at the edge of detection under the old rule as well.
  The review of the rule found that the second branch's reverberation is
  taken as the loop end on plain open single taps (18 of 36 and 20 of 36 of
  a grid of 0.4 and 0.5 mm taps miss, review finding D4), and that shorted
  tap ends break the junction test and are never drawn (D5).
- The LUT estimates of the specification are exceeded. The image of
  0eb55ac packs 64,177 TRELLIS_COMB (77%, 62,144 in release 1.0) against
  about 55,000, and a lane takes 4,259 LUT4 against about 4,000. Lane training costs
  about 2,200 cells per link in failure counters, so a link takes about
  4,770 cells against 2,533 before, and the three links with their twelve
  bridges exceed the 8,400 of the plan. The echo lane (4,628 against about
  4,000 each) and the post-processing unit (13,822 against 9,500) exceed
  theirs too (d594a27, `make lane-ooc dsp-ooc`, `runs/ooc-link-lane-train.md`).
- Data-lane training rests on assumed figures: the converters' idle output
  within +-511 LSB with a random LSB while the transmitters are silent, a
  DELAYF tap of 25 ps, its `DIRECTION` sense and equal delay at tap 0. The
  tap size was not found in the documents at hand; the design tolerates
  10 to 75 ps (specification 4.7). The eye-middle error of 100 ps from the
  dwell's counting noise is a 99-in-100 figure.
- A front end held in reset keeps its link out of ready, and the stall
  watchdog resets that link about every 155 ms, without lost flags. A link
  stuck before it first becomes ready is caught only by that watchdog, not
  by `SETTINGS_TIMEOUT`. `LINK_LOSS_CAUSE` tells the causes apart, but a
  stopped clock reads as a clock loss only when the PLL drops its lock
  before the framing check trips, as the bench's PLL model does; with the
  lock held it reads as a training failure.
- The clock-lane IOLOGIC on the PLL input pad is accepted by nextpnr and
  the Trellis database and packs (`runs/link-clock-pad.md`). It was not
  checked with the vendor's tools or on a device. The IDDR71B bit order is
  assumed, and the IOLOGIC site of each front end is fixed in `selt_top`
  and checked against the LPF.
- nextpnr's hold analysis takes no skew on the global clock network. The
  timing check keeps a script bound with an assumed 0.30 ns of skew for
  flip-flop inputs. Block RAM, multiplier and IOLOGIC inputs have only
  nextpnr's zero-skew check (specification 17.4).
- The serial sides of the 7:1 gearboxes are not timed by nextpnr. The
  receive and transmit budgets (specification 4.7, 4.8) use assumed device
  and board figures, because the family data sheet's 7:1 and edge-clock
  figures were not at hand. SDRAM and RGMII pin budgets use assumed board
  and device figures as well.
- The SDRAM contents are not kept across a memory reset, because the
  power-up wait issues no refresh.
- The DP16KD and MULT18X18D simulation models are the project's own,
  because yosys 0.69 ships those cells as black boxes and no ECP5 memory
  guide was at hand. `make dp16kd-check` finds no difference between the
  gate-level and RTL DP16KD models and a reference on every netlist
  configuration, but all three share one reading of the cell, including
  the old word on a same-edge cross-port read. The project's IOLOGIC model
  declares 5 of the 19 parameters that synthesis writes, and the gate bench
  checks that the others keep their unused values.
- `flow/check_timing.py` finds the edge clocks, dividers and gearboxes by
  their instance names in `selt_top`, and its self-test reads a frozen
  copy of the crossing table, so a change of the live table is exercised
  only by `make pnr` and `make pnr-seeds`.
- The link, hand-off and rate benches read internal signal names and force
  some of them, the hand-off bench has stand-ins for the averagers and the
  post-processing unit, and the rate bench's front-end offsets lengthen the bit
  period (a "+50 ppm" setting lowers the rate). The rate bench's PHY clock
  runs at +250 ppm.
- The trace bench forces the arbiter's trace request low to provoke lost
  words, and reaches into arbiter and controller signals by name. The lost
  count and `TRACE_WORDS` were not driven to saturation, and `WRAPPED` is
  derived from the lost count, which saturates at 65,535.
- A request accepted while a mem_clk reset reaches the client port is
  reported twice over: by the push register in the port's in-flight flag
  and by the request crossing's lost-word abort. The system bench sweeps
  the reset around the push (192 draws, 24 with the request in the push
  register alone) and checks one abort and no read word after it, but
  leaving out either report alone changes nothing at the ports, so only
  the removal of both (planted fault 10) is caught (`make mem-test`). The
  bench reads internal signals to count the window draws and to plant the
  fault, not for its verdicts.
- The Icarus run rewrites 23 lines in 8 files into build-time copies
  (casts of enum conditionals, typed string parameters, an enum typedef in
  a generate block, and constructs of the simulation models), because
  Icarus 13 does not read them as written.
- The cable parameters are the project's own, set to published group-delay
  figures, and were not checked against a measured cable.
- The lane's round-half-up rounding leaves a bias of 2.4 LSB rms per tone,
  which calibration cancels.
