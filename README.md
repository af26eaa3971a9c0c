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
