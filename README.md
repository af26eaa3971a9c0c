# karlskrona-selt

Pre-silicon prototype of the single-ended line test (SELT) engine of a
VDSL2 central-office chip. The engine plays one known DMT symbol on twelve
lines, transforms and coherently averages the echo per tone, removes the
front end by open-short-load calibration and turns the corrected reflection
into a reflectogram with an event list and a loop length. The repository
holds the engine's SystemVerilog, a bit-exact Python model, the prototype
image for an LFE5U-85F-7 in CABGA554 and their tests.

## Test command

```
make check
```

`.ci/run` checks the tools, installs pytest and numpy and runs
`make -j4 check`. That is `make test` (generated tables, model tests, lint,
every unit bench, the formal proof, pin checks, whole-design synthesis and
pack) followed by the planted-fault run of `scripts/mutants.py`. It needs
yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5,
Icarus Verilog 13, sby with abc and Python 3.11 with numpy, as installed on
the project's machines. A clean-clone run took about 11 minutes.

Full-size results are outside CI:

| Target              | What it makes                                               |
|---------------------|-------------------------------------------------------------|
| `make model-results`| loop length, noise floor and quotient width (about 5 min)   |
| `make length-tables`| delay-to-length and threshold tables per cable              |
| `make pnr-seeds`    | whole image placed and routed on seeds 7, 11, 23 and 42     |
| `make pnr`, `make bitstream` | committed seed 7 and its bitstream                 |
| `make lane-ooc`, `link-ooc`, `dsp-ooc`, `mem-ooc`, `eth-ooc` | units out of context |
| `make model`        | Murphi models of the host protocol (needs Debian's rumur)   |
| `make release`      | every result above from a clean checkout                    |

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

### Met

| Item | Figure | Run |
|------|--------|-----|
| Model bit exact from samples to events, both modes | 244 model tests pass | `make model-test` |
| Noise floor follows the symbol count with 36-bit sums | to n = 16, -66.0 dB to -111.0 dB; 30-bit sums stop at n = 15 | cb09d7a, `make model-results` |
| Calibration quotient width | 16 fraction bits; reflectogram error 1.5 LSB rms from 12 bits on | cb09d7a, `make model-results` |
| Lane, link, averager, calibration, reflectogram, memory, host port benches | all pass, each check seen to fail on a bad input | `make test` |
| Engine bench, prototype (54 MHz) and silicon (108 MHz) modes | identical reflectograms, bit exact with the model | `make engine-test` |
| Whole image placed and routed | seeds 7 (committed), 11 and 42 meet every clock, seed 23 misses eth_tx_clk | 5c78634, `make pnr-seeds`, `runs/pnr-5c78634.md` |
| Resource use (seed 7) | 58% LUT, 48% FF, 163 of 208 EBR, 88 of 156 MULT18, 4 PLLs | 5c78634, `make pnr-seeds` |
| Pins | 101 ports, each with site, IO_TYPE, termination; clocks checked against the specification | `make top-pins` |
| Host protocol model checks | two Murphi models pass | `make model` |
| Planted faults | 5 active faults caught, 1 shown equivalent by proof | `make mutants` |

### Open and known issues

- Loop length meets 2% or 5 m on 29 of 35 synthetic loops (cb09d7a,
  `make model-results`). All six loops with a bridged tap miss, reading
  long by 0.64 to 0.77 of the tap length (review findings A2 and A3).
- The top-level testbench with all twelve ports over Ethernet
  (`make top-full`) has not completed a run, so the main path has not been
  compared with the model at the pins at full size. The short form
  (`make top-smoke`) runs in CI.
- The trace unit is not built. Its arbiter client is tied off.
- eth_tx_clk has almost no margin in the whole image: on 5c78634 seed 7
  passes it at 125.20 MHz and seed 23 misses it at 124.67 MHz
  (`runs/pnr-5c78634.md`). The earlier run of 8fc76b4 missed it on seed 11
  at 121.58 MHz.
- Out of context, eth_tx_clk reaches 148 to 155 MHz and the memory host
  client side 141 to 153 MHz against the 166.7 MHz aim of four thirds of
  the clock (`runs/ooc-eth.md`, `runs/ooc-mem.md`). The remaining path is a
  block RAM's clock to output, because yosys does not use the RAM's own
  output register.
- LUT estimates of the specification are exceeded by the echo lane
  (4,154 against about 4,000 each, `runs/ooc-lane.md`) and by the
  post-processing unit (12,904 against 9,500, `runs/ooc-dsp.md`).
- Hold is judged by a script bound with an assumed 0.30 ns clock skew,
  because nextpnr 0.11 has no hold analysis.
- The data lanes are sampled at the phase trained on a second copy of the
  forwarded clock. A delay of that copy against the data is not trained
  out (review finding A1). The IDDR71B bit order and the gearbox timing
  figures are assumed.
- SDRAM and RGMII pin budgets use assumed board and device figures. The
  SDRAM controller precharges 9.26 ns after a write that a memory reset
  cuts short, against 14 ns of tWR.
- A host symbol write that meets a link's TX copy refill (review finding
  A6) is held off by the player until the refill pass ends. This was read
  from the RTL and has no bench case.
- The settings hand-off to a link has no acknowledge. The sequencer waits
  8192 core cycles.
- Line coverage of the RTL, a gate-level smoke test of the synthesized
  netlist and full-length rate runs in Verilator were not run.
- The cable parameters are the project's own, set to published group-delay
  figures, and were not checked against a measured cable.
- The lane's round-half-up rounding leaves a bias of 2.4 LSB rms per tone,
  which calibration cancels.
