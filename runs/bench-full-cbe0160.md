# bench-full-cbe0160 - full-size top-level bench on the release tree

## Run

Commit cbe0160 was cloned into an empty folder and `make top-full` ran
there. Its `rtl/`, `tests/`, `model/` and `constr/` are those of the
release tree d594a27, so the run covers the link training, the settings
acknowledge and the frozen loop-length rule. The bench drives the
prototype top level on its pins with three front-end models, the SDRAM
model and an Ethernet host, plays the full vectors (n = 4, settle 2) on
all twelve ports, reads every record of every port over Ethernet
(`+all_ethernet`) and compares it with the model, then loads a new
symbol while front end 2 has no clock and checks that all twelve ports
play it after the link returns. The machine also carried two clean-clone
CI runs, a gate-level run and a second full-size run during this one.

## Result

Every run ended without a sequencer error, and every check passed. The
closing lines are listed below.

```
top bench:  full form, n = 4, settle 2, round trip 37
21111 ns: board out of reset
926311 ns: front ends ready
2305011 ns: test symbol loaded
6324211 ns: store open, run ended, SEQ_ERROR 0x000
10370611 ns: store short, run ended, SEQ_ERROR 0x000
14349811 ns: store load, run ended, SEQ_ERROR 0x000
46958611 ns: measure, run ended, SEQ_ERROR 0x000
68660411 ns: store after the outage, run ended, SEQ_ERROR 0x000
SDRAM model: 9629 refreshes, 0 violations
top bench: 3304 requests, 0 without a reply, 68665211 ns simulated
480 passed, 0 failed
- Verilator: $finish at 69ms; walltime 8765.524 s; speed 8.725 us/s
```

The target took 8,915 s from the clean clone, with the model vectors and
the bench build.

## Against 76e8fbc

The table below compares the run with the last complete one, on 76e8fbc
(`runs/bench-full-76e8fbc.md`), which came before the link, hand-off and
loop-length changes.

| Milestone                    | 76e8fbc       | cbe0160       |
|------------------------------|---------------|---------------|
| measure, run ended           | 47,496,211 ns | 46,958,611 ns |
| store after the outage ended | 87,573,611 ns | 68,660,411 ns |
| host requests                | 4,151         | 3,304         |
| checks                       | 480 passed    | 480 passed    |
| simulation speed             | 12.6 us/s     | 8.7 us/s      |

The outage part of the sequence, from the end of the measurement to the
end of the last run, is 18.9 ms shorter than on 76e8fbc, and the whole
run makes 847 fewer host requests. The bench prints no milestone inside
that part, so where the time went was not measured. The same checks ran
and passed.

## Repeated on cc6ae0c

Commit cc6ae0c holds the PLL model whose LOCK output follows the reference
edge by 1 ps (f8fceeb, `runs/gate-smoke.md`) and the memory bench case of
cc6ae0c, which `make top-full` does not use. It was cloned into an empty
folder and `make top-full` ran there, with a clean-clone CI run beside it
for its first 13 minutes. Every check passed again, as listed below. The
first milestones lie one core_clk cycle (18 ns) later than on cbe0160,
as the PLL model change predicts. Later runs end at other times, as the
table below shows. The bench prints no finer milestones, so those shifts
were not traced to their cause.

| Milestone                          | cbe0160        | cc6ae0c        |
|------------------------------------|----------------|----------------|
| board out of reset                 |      21,111 ns |      21,129 ns |
| ARP answered                       |      23,111 ns |      23,129 ns |
| front ends ready                   |     926,311 ns |     926,329 ns |
| test symbol loaded                 |   2,305,011 ns |   2,305,029 ns |
| store open                         |   6,324,211 ns |   6,324,229 ns |
| store short                        |  10,370,611 ns |  10,303,429 ns |
| store load                         |  14,349,811 ns |  14,327,429 ns |
| measure                            |  46,958,611 ns |  46,981,029 ns |
| store after the outage             |  68,660,411 ns |  68,616,129 ns |

```
top bench:  full form, n = 4, settle 2, round trip 37
21129 ns: board out of reset
926329 ns: front ends ready
2305029 ns: test symbol loaded
6324229 ns: store open, run ended, SEQ_ERROR 0x000
10303429 ns: store short, run ended, SEQ_ERROR 0x000
14327429 ns: store load, run ended, SEQ_ERROR 0x000
46981029 ns: measure, run ended, SEQ_ERROR 0x000
68616129 ns: store after the outage, run ended, SEQ_ERROR 0x000
SDRAM model: 9623 refreshes, 0 violations
top bench: 3302 requests, 0 without a reply, 68620929 ns simulated
480 passed, 0 failed
- Verilator: $finish at 69ms; walltime 7336.236 s; speed 9.362 us/s
```

The target took 7,498 s from the clean clone, with the model vectors and
the bench build.
