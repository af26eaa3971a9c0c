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

## Not run

This run used the PLL model from before f8fceeb, whose LOCK output could
change in the same time step as a core_clk edge (`runs/gate-smoke.md`).
