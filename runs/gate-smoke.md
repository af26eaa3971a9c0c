# gate-smoke - top-level short bench on the synthesized netlist

## Run

The netlist is made by `flow/synth.tcl` as in CI, written out as Verilog
and simulated in Verilator 5.046 with the top-level bench of
`make top-smoke` around it. `make gate-smoke` now runs the whole short
bench and fails unless the bench's own closing line shows 0 failed. The
reduced form (ARP, ID and BUILD reads) stays as `make gate-smoke-quick`.
`make gate-smoke-selftest` runs the whole short bench on a copy of the
netlist with a planted fault, which must fail it, and `make release` runs
both targets.

Four netlists were run. The first was synthesized from commit 18d8447
at 05:32 UTC, with a working tree that differed only by one untracked
script outside the RTL. The others were synthesized from copies of the
working tree, taken at 06:04 UTC on top of commit 155b02f (38 files
modified, 18 added), at 07:32 UTC on top of commit 58d95b8 (22 files
modified, 9 added) and at 08:25 UTC on top of commit 56e233c (no RTL,
model or bench file modified). A copy was used so that the RTL, the
models and the bench all come from one moment. The last three trees hold
the link's DELAYF lines on the data lanes and the clock lane gearbox as a
bare IOLOGIC cell. The four netlists are compared below.

| Tree                        | Synthesis | Cells  | LUT4   | TRELLIS_FF | DP16KD | MULT18X18D |
|-----------------------------|-----------|--------|--------|------------|--------|------------|
| 18d8447                     | 467.7 s   | 80,801 | 27,528 | 41,743     | 164    | 88         |
| working tree on 155b02f     | 690.5 s   | 85,855 | 30,366 | 43,095     | 164    | 89         |
| working tree on 58d95b8     | 511.8 s   | 93,516 | 34,148 | 44,624     | 164    | 88         |
| 56e233c                     | 479.2 s   | 93,672 | 33,986 | 44,675     | 164    | 88         |

## Cell models

The cells of the netlist are simulated with the models below. Yosys 0.69
ships DP16KD (in `cells_sim.v`) and MULT18X18D and ALU54B (in
`cells_bb.v`) as black boxes with no behaviour, so these two come from
`tests/gate/gate_cells.sv`. No ALU54B is used.

| Cells                                                      | Model                                          |
|------------------------------------------------------------|------------------------------------------------|
| LUT4, PFUMX, L6MUX21, TRELLIS_FF, TRELLIS_DPR16X4          | yosys `ecp5/common_sim.vh`                     |
| CCU2C                                                      | yosys `ecp5/ccu2c_sim.vh`                      |
| $_TBUF_                                                    | yosys `simcells.v`                             |
| DP16KD, MULT18X18D (unregistered only)                     | `tests/gate/gate_cells.sv`                     |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, IDDR71B, ODDR71B, DELAYF | `rtl/sim/ecp5` (top bench models)     |
| IOLOGIC                                                    | `rtl/sim/ecp5` through `tests/gate/gate_iologic.sv` |
| IDDRX1F, ODDRX1F                                           | `rtl/sim/sdram`                                |
| DELAYG                                                     | `tests/top/top_cells.sv`                       |

The first build of the working tree on 155b02f failed with 42 errors,
because synthesis writes all 19 parameters of the IOLOGIC black box of
`flow/iologic_bb.v` into the netlist while the bench model declares only
the five of the receive gearbox. The netlist's IOLOGIC cells are now
renamed to a shell that stops the simulation unless every other
parameter holds its unused value and passes the five on to the model.

## Speed

The old build reached about 1 us of simulated time per wall second, so
the 3.7 ms of the short bench would have taken about an hour. Two causes
were found. Verilator 5.046 joins its generated C++ into one file per
build job (`--output-groups` follows `-j`), so the 260 MB of the netlist
compiled as two files of about 130 MB each. The old target built them
at `-O0`, because an optimized build of the joined files took well over
an hour. At `-O0` none of the small runtime accessors is inlined, and a
150 s profile (perf) of such a build, made on an earlier netlist, put 16%
of the time into two array accessor functions and 16% into the
scheduling of the active region.

With `--output-groups 0` each of the about 180 files compiles on its own.
A 3.5 MB file takes 14 s at `-O1`, and all of the C++ compiles in about
9 min on three jobs. The table below compares the builds. All runs were
single-threaded on the shared machine, whose load average was between 7
and 20.

| Build                                                    | Build wall | Peak   | Speed         | Short bench         |
|----------------------------------------------------------|------------|--------|---------------|---------------------|
| Before: `-O2`, C++ `-O0`, two joined files, `-j 2`       | 754-802 s  | 3.8 GB | 1.0-1.2 us/s  | about 1 h (not run) |
| After: `-O3`, `--x-assign fast`, `--x-initial fast`, C++ `-O1` (slow path `-O0`), one file per split, `-j 3` | 894-956 s | 4.9-5.3 GB | 3.8-5.5 us/s | 10 min 56 s to 15 min 37 s |

The figures before are those of `runs/release-checks-76e8fbc.md`. The
build figures after are those of the last three trees
(`make gate-smoke`). The fastest run is that on 58d95b8 (656 s for
3.57 ms), the slowest that on 56e233c (937 s for 3.57 ms, all of it CPU
time). The whole target, from synthesis to the closing line, took
35 min 14 s on 58d95b8 and 39 min 54 s on 56e233c.

Four threads (`--threads 4`) were tried on the netlist of 18d8447. Run
back to back with the single-threaded build from 0.1 ms to 0.9 ms of
simulated time, they reached 7.6 us/s against 6.5 us/s. That is 17% more
speed for four cores, so the target stays on one thread on the shared
machine.

## Result

All four runs passed every check of the short bench. The lines below
are from the run on 18d8447.

```
21129 ns: board out of reset
23129 ns: ARP answered
926329 ns: front ends ready
2394629 ns: test symbol loaded
3431929 ns: store open on ports 0, 5 and 10, run ended, SEQ_ERROR 0x000
3771729 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 71823
SDRAM model: 505 refreshes, 0 violations
top bench: 153 requests, 0 without a reply, 3780629 ns simulated
33 passed, 0 failed
- Verilator: $finish at 4ms; walltime 931.084 s; speed 4.836 us/s
gate run wall 931.12 s
```

The last three trees gave the same lines, listed below from the run on
58d95b8. Their runs took 11 min 29 s, 10 min 56 s and 15 min 37 s.

```
926329 ns: front ends ready
2305029 ns: test symbol loaded
3223129 ns: store open on ports 0, 5 and 10, run ended, SEQ_ERROR 0x000
3563729 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 65431
SDRAM model: 476 refreshes, 0 violations
top bench: 141 requests, 0 without a reply, 3572629 ns simulated
33 passed, 0 failed
- Verilator: $finish at 4ms; walltime 655.748 s; speed 5.452 us/s
gate run wall 655.77 s
```

The RTL bench (`make top-smoke`) was run on all four trees for
comparison and passed 33 checks each time, with the same lines on the
last three. The gate-level runs left reset 18 ns later,
which is one core_clk cycle. On 18d8447 every later milestone kept that
offset, and on the later trees it grew to 118 ns from the end of the
measurement. The trace word counts differed by one (71,823 against 71,824
and 65,431 against 65,430). The cause, a race in the bench's PLL model, is
given in the next section. The milestones before its fix are listed below.

| Milestone                | RTL, 18d8447 | Netlist, 18d8447 | RTL, later trees  | Netlist, later trees  |
|--------------------------|--------------|------------------|-------------------|-----------------------|
| board out of reset       | 21,111 ns    | 21,129 ns        | 21,111 ns         | 21,129 ns             |
| test symbol loaded       | 2,394,611 ns | 2,394,629 ns     | 2,305,011 ns      | 2,305,029 ns          |
| run ended                | 3,431,911 ns | 3,431,929 ns     | 3,223,011 ns      | 3,223,129 ns          |
| trace ended              | 3,771,711 ns | 3,771,729 ns     | 3,563,611 ns      | 3,563,729 ns          |

## Reset offset

The board PLL model set LOCK inside its process on the rising CLKI edge.
With CLKI_DIV 1, CLKOP_DIV 8 and CLKOP_CPHASE 7, every other rising edge
of core_clk falls on a rising CLKI edge, so LOCK and a core_clk edge
changed in the same time step (1,055,583 ps with
`+ecp5_pll_lock_ps=1000000`). The first stage of the power-on reset
synchronizer (`clkrst.por_sync.chain[0]`) then sees its reset released
and its clock edge at the same instant, and the language leaves the
order open. In the RTL build Verilator folds `button_n & lock` into the
flop, which reads the PLL model's already updated variable and takes the
release on that edge. In the netlist the reset comes through a LUT4
output (`button_n_LUT4_C_Z`), which Verilator updates after the flop in
the same pass, so the flop takes it one edge later. Icarus 13 takes the
later edge for both forms. The earlier test that moved the lock time by
5 ns could not show the race, because LOCK changes only on CLKI edges.

The growth to 118 ns comes from the bench's host model, which polls for a
reply every 100 ns. From the first symbol read after the test symbol load,
a netlist reply that ended 2.7 ns before a poll was taken one poll later.
The one trace word follows from the trace start and stop writes reaching
core_clk a few ns apart.

The cause was found with probe benches that wrap the unchanged top-level
and gate benches and print the reset chain after every core_clk edge.
They were run outside the tree on commit b1da3e0 and are not committed.
Moving every PLL output 1 ns off the CLKI edge (`+ecp5_pll_offset_ps=1000`)
removed the difference, as the table below shows.

| Whole short bench, b1da3e0 | Out of reset | Run ended    | Trace ended  | TRACE_WORDS | Checks |
|----------------------------|--------------|--------------|--------------|-------------|--------|
| RTL, PLL offset 0          | 21,111 ns    | 3,223,011 ns | 3,563,611 ns | 65,430      | 33/0   |
| Netlist, PLL offset 0      | 21,129 ns    | 3,223,129 ns | 3,563,729 ns | 65,431      | 33/0   |
| RTL, PLL offset +1 ns      | 21,112 ns    | 3,245,412 ns | 3,587,312 ns | 66,710      | 33/0   |
| Netlist, PLL offset +1 ns  | 21,112 ns    | 3,245,412 ns | 3,587,312 ns | 66,710      | 33/0   |

Commit f8fceeb delays LOCK and INTLOCK of the model by 1 ps, so LOCK never
changes in the same step as a clock edge. The RTL bench then leaves reset
on the edge that the netlist already took. Both runs on f8fceeb give the
lines below.

```
21129 ns: board out of reset
23129 ns: ARP answered
926329 ns: front ends ready
2305029 ns: test symbol loaded
3223129 ns: store open on ports 0, 5 and 10, run ended, SEQ_ERROR 0x000
3563729 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 65431
SDRAM model: 476 refreshes, 0 violations
top bench: 141 requests, 0 without a reply, 3572629 ns simulated
33 passed, 0 failed
```

The RTL lines are from `make top-smoke` in a clean-clone CI run of
f8fceeb. The netlist lines are from `make gate-smoke` in a clean clone
of f8fceeb (synthesis 496 s, netlist build 868 s, simulation 706 s). The
other benches that use the PLL model were run again on f8fceeb, and the
README gives their results.

## Planted fault

`make gate-smoke-selftest` inverts the data input of the flop that drives
bit 5 of trace tap 0, the core cycle count, in a copy of the netlist,
builds it and runs the whole short bench. Yosys writes the tap array as
one 512-bit net with tap 0 in its top 16 bits, so the flop is found by
its output `trace_tap[501]`, and its data input is bit 5 of the core
cycle counter. The fault changes only the trace words, so the bench runs
to its closing line and only the check of consecutive counts in the trace
ring, near the end of the bench, can see it. The target fails unless that
check fails, the closing line shows exactly one failure and the run is
not a reduced one.

It was run on the netlist of the run below, in an export of e7d9a7c with
the make files of this change (`make gate-smoke-selftest`). The planted
copy differs from the netlist in one line, the data input of
`trace_tap_TRELLIS_FF_Q_11`. Every milestone is that of the unplanted
run, and the ring check fails on every 32nd word. In this run the bench
read its expected results from the netlist folder. The target now writes
them into the folder of each run, because `make release` runs the two
netlist benches side by side, and this form was run only in the reduced
run of `make gate-smoke-quick` (3 passed, 0 failed).

```
gate_plant: data input of trace_tap_TRELLIS_FF_Q_11 inverted
3563729 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 65431
FAIL 3563729 ns: trace ring holds 65431 consecutive counts: 2045 breaks, first at word 17 (e9a0 after e95f)
SDRAM model: 476 refreshes, 0 violations
top bench: 141 requests, 0 without a reply, 3572629 ns simulated
32 passed, 1 failed
gate: inverted trace tap bit caught by the whole short bench
```

The checks of the target were also seen to fail on bad inputs. Applied
to the log of the unplanted run, they fail, and a flop name that no flop
drives (`trace_tap[9999]`) stops the target in `gate_plant.py` with
`0 flops drive trace_tap[9999], expected 1`.

The earlier reduced form is kept as `make gate-smoke-selftest-quick`. It
inverts the data input of the flop that drives bit 0 of the register read
data (`regfile.reg_rsp_rdata[0]`) and runs the reduced form, which must
fail on the ID read. The whole bench is not used with this fault, because
every register poll would then wait for its own time limit. The wait for
the front ends alone is 20 ms of simulated time, about 75 min at the
netlist's speed (not run). The reduced form was run on the first three
netlists, and on each the ID read failed as expected. Synthesis names the
flop differently each time (`_Q_29`, `_Q_1` and `_Q_30`), and the script
finds it by its output net.
The lines below are from the working tree on 58d95b8, whose planted build
took 801 s on three jobs.

```
gate_plant: data input of \regfile.reg_rsp_rdata_TRELLIS_FF_Q_30 inverted
23129 ns: ARP answered
FAIL 25529 ns: ID reads 0x53454c55
1 passed, 1 failed
gate: inverted register read data bit caught
```

## Run on e7d9a7c

The netlist was synthesized from e7d9a7c, whose synthesized RTL is that
of d594a27, with no file of the tree modified when synthesis started
(`make gate-smoke`). The bench was built and run in the working tree,
whose bench, cell model and model files were those of e7d9a7c, and its
expected results were byte for byte those that e7d9a7c writes. The bench
gave the lines of f8fceeb, listed below in part.

```
3223129 ns: store open on ports 0, 5 and 10, run ended, SEQ_ERROR 0x000
3563729 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 65431
SDRAM model: 476 refreshes, 0 violations
top bench: 141 requests, 0 without a reply, 3572629 ns simulated
33 passed, 0 failed
- Verilator: $finish at 4ms; walltime 847.173 s; speed 4.266 us/s
```

The times of both targets are given in the table below. The machine's
load average was between 9 and 26 during the runs. In `make release` the
netlist is made once before the long runs, and the two targets then go
side by side.

| Step                    | `gate-smoke`            | `gate-smoke-selftest`              |
|-------------------------|-------------------------|------------------------------------|
| Synthesis               | 418.7 s                 | netlist of `gate-smoke` reused     |
| Netlist bench build     | 815.2 s (5.3 GB peak)   | 1,117.7 s (5.3 GB peak)            |
| Simulation, 3.57 ms     | 847.2 s                 | 809.8 s                            |
| Whole target            | 2,100.5 s (35 min 1 s)  | 1,932.8 s (32 min 13 s)            |

## DP16KD models

`make dp16kd-check` (in CI, about 30 s) runs the same random traffic
through the gate-level DP16KD model, the RTL bench model
(`rtl/sim/ecp5/DP16KD.sv`) and a reference in the bench, and compares
the outputs at every falling clock edge. The reference follows the port
options that the yosys memory library declares for the cell (NORMAL keeps
the output on a write, WRITETHROUGH shows the new word, READBEFOREWRITE
the old one, a reset clears the output and the output starts at zero).
Because yosys ships no DP16KD model, no vendor model took part.

The configurations come from the netlist. `tests/gate/gate_rams.py`
writes them into `tests/gate/dp16kd_configs.svh` (the parameters without
INITVAL, the tie-offs of the control and low address pins, whether
INITVAL holds data and whether both ports share a clock), and
`make gate-netlist` fails if a netlist holds a configuration that the
file lacks. All four netlists hold the same 11 configurations, which
are listed below.

| Cells | Widths | Output      | Write mode      | Clocks  | Use                        | RTL model   |
|-------|--------|-------------|-----------------|---------|----------------------------|-------------|
| 48    | 4      | NOREG       | READBEFOREWRITE | two     | bridge buffers             | compared    |
| 6     | 9      | NOREG       | READBEFOREWRITE | two     | link TX copies             | compared    |
| 2     | 9      | NOREG       | READBEFOREWRITE | one     | player master              | compared    |
| 1     | 9      | OUTREG on B | NORMAL          | two     | host receive ring          | compared    |
| 1     | 9      | OUTREG on B | NORMAL          | one     | host request buffer        | compared    |
| 4     | 18     | NOREG       | READBEFOREWRITE | two     | memory FIFOs               | compared    |
| 56    | 18     | NOREG       | READBEFOREWRITE | one     | averager sums, FFT delays, Gamma store | compared |
| 1     | 18     | NOREG       | READBEFOREWRITE | two     | window table, read on A    | not covered |
| 1     | 18     | OUTREG on B | NORMAL          | one     | host reply buffer          | compared    |
| 20    | 36     | NOREG       | NORMAL          | two     | twiddle tables (INITVAL)   | not covered |
| 24    | 36     | NOREG       | NORMAL          | one     | FFT delays, staging, result and table registers | not covered |

No output differed. Each configuration ran 20,000 edges of its read
clock, with 11,996 to 39,994 compares and 83 to 865 reads in the same
step as a write by the other port to the same 18-bit row (none on the two
read-only tables).

```
11 passed, 0 failed
```

The RTL model does not cover 36-bit words, INITVAL or reads on port A,
so three configurations (45 cells) are checked against the reference
only. On the RTL model port A reads as unknown, and the model stops on a
reset or a port B write, none of which the netlist uses on the
configurations it covers. Both models and the reference return the old
word when one port reads a word that the other writes on the same edge.
This choice is not confirmed by a device document, because no ECP5
memory guide was at hand. `make dp16kd-selftest` swaps the two byte
enables of an 18-bit write in a copy of each model in turn, and both
were caught (9 passed, 2 failed each time).

## Not run or not checked

The effect of `-O3` and of the two x options was not measured on its own.
Every build after the change had all of them together with C++ `-O1`.
The reference of the DP16KD bench follows the same reading of the cell's
bit order for words below 18 bits as the two models, so an error common
to all three would not show. Only same-width ports are used, and the two
configurations with INITVAL are 18 and 36 bits wide. Each planted
fault is a single flop, one on the trace path for the whole bench and one
on the register read data for the reduced run. No fault was planted in
the engine's data path of the netlist.
