# bench-noise-c3ab2a9 - top-level noise cases on the pins

## Run

Commit c3ab2a9 was cloned into an empty folder, the top-level bench was
built there (`make top-noise-vectors top-noise-vectors-full` and the
bench binary), and two runs of it went side by side with the release
and place-and-route runs of the same commit:

- the noise run of all twelve ports alone on the full vectors (n = 4,
  `SETTLE` = 2, four quiet symbols per port): `top_tb
  +vectors=build/bench/engine/full +noise_full +noise_case=every`;
- every noise-mode case of specification 20.2 on the short vectors
  (n = 2), the form of `make top-noise-full`.

`make top-full`, which runs the echo part at full size and then every
noise case on the full vectors, was not run to its end on this tree: on a
copy of 2d1ed3a it had simulated 16.3 ms of its echo part after 78 min
at a machine load of about 25 and was stopped.

## Results

The noise run of all twelve ports at full length passed every check. Each
port's noise record was read over Ethernet by block read and equal to the
model's file, every counted window began at least one symbol after the
last transmit change, and no front end decoded a nonzero TX sample during
the run.

```
5588629 ns: store open to show the front ends the window grid, run ended, SEQ_ERROR 0x000
10189129 ns: noise run on every port, run ended, SEQ_ERROR 0x000
SDRAM model: 1875 refreshes, 0 violations
top bench: 634 requests, 0 without a reply, 13526429 ns simulated
90 passed, 0 failed
every-full wall 1647.77 s
```

The short-vector run of every case passed 712 checks and failed 2, both
on the SDRAM model's timing in the memory reset case: besides the refresh
intervals of the power-up wait, which the bench excuses, bank 2 stayed
open longer than tRAS(max).

```
51859142 ns: noise run with an Ethernet reset, run ended, SEQ_ERROR 0x000
SDRAM tRAS violation at 53240993537: bank 2 open longer than tRAS(max)
55017942 ns: noise run with a memory reset, run ended, SEQ_ERROR 0x040
FAIL 55080242 ns: memory reset: 1 SDRAM model violations other than refresh intervals
55727542 ns: core reset: first SCRATCH read taken 16 cycles after the reset ends (item 2)
FAIL 57288438 ns: SDRAM model timing: 12 violations, 11 of them in the power-up wait after a memory reset
712 passed, 2 failed
noise-full wall 6301.80 s
```

## Cause of the failure

The memory reset arrives while the stores write. The controller restarts
with its power-up sequence, which waits about 200 us before its first
PRECHARGE ALL, so a bank that was open when the reset came stays open
through that wait, beyond tRAS(max). Whether a bank is open at that
moment depends on the phase of the reset against the write bursts; the
same case on an earlier working tree met the SDRAM model with no
violation besides the refresh intervals. A PRECHARGE ALL at the start of
the power-up sequence would close the bank within tRP. The controller was
not changed, and the failing checks stay in the bench.

## Repeated on 489e697

The noise run of all twelve ports on the full vectors was repeated in a
clean clone of 489e697, which adds the three-stage host crossings and
the gray decode of 30da8d9, and passed the same 90
checks (`top bench: 634 requests, 0 without a reply, 13536429 ns
simulated`, 1,697 s). The short-vector run of every case was repeated
there too, with the same outcome: 712 passed and the same 2 checks of the
memory reset case failed on a tRAS(max) violation.

## Not checked

The remaining noise cases of the full form (transient, reference, abort,
lost, link, Ethernet, memory and core resets, diagnostics) were run only
on the short vectors.
