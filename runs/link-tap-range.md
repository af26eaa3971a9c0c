# DELAYF tap range and link diagnostics

## 1 Change

Lane training now takes an eye at offset s = 2, the MSB two bits after
the clock-lane framing, as a valid late position. The sample at m = 2
reads line bits p = 2 to 15, which lie inside the four words the take
already keeps, so no word of history was added. A lane fails its
training only when its longest eye is shorter than 24 taps. The derived
tap range of specification 4.7 grows from 10 to 24.7 ps to 10 to 75 ps,
so the assumed 25 ps lies well inside it.

Each link also gives core_clk a lane word per data lane (tap, MSB
position, trained and quiet) and the cause of its last loss, and the
clock monitor reports the reason for each of its resets (specification
4.6, 4.7 and 16.4).

All runs below were made on the working tree on top of e7d9a7c, whose
link, monitor and bench files landed unchanged in 326772d. The
"before" runs used the RTL of e7d9a7c itself with the same review bench.

## 2 Tap range, before and after

Each run puts lane 3 at the late end of the skew allowance with the clock
lane a whole step early (a lag of 1353 ps against the trained clock lane,
set at every lock after phase training), lane 0 at the early end
(-1226 ps) and lane 1 where the delay range splits into two equal eye
parts (`LINK_TAPS` in `mk/link.mk`). Every lock must train all lanes, put
each at the middle of its eye part, capture echo and idle output bit
exactly, keep the round trip of the first lock and never fail a training.

| DELAYF tap | e7d9a7c, 10 relocks                   | working tree, `make link-review-full`, 50 relocks |
|------------|---------------------------------------|---------------------------------------------------|
| 10 ps      | passes (3 relocks)                    | 1286 passed, 0 failed                             |
| 18 ps      | passes (3 relocks)                    | 1286 passed, 0 failed                             |
| 25 ps      | passes, 0 failed trainings            | 1286 passed, 0 failed                             |
| 26 ps      | 1 failed training                     | passes (10 relocks)                               |
| 27 ps      | 8 failed trainings                    | passes (10 relocks)                               |
| 28 ps      | not ready again after relock 2        | passes (10 relocks)                               |
| 30, 32 ps  | never ready, every training fails     | 32 ps: 1286 passed, 0 failed                      |
| 75 ps      | not ready again after relock 1        | 1286 passed, 0 failed                             |

A 50-relock run of e7d9a7c at 25 ps failed no training either, so at the
nominal figure the old limit of 24.7 ps is hit only by counting noise
that the bench did not draw. From 26 ps on the late lane of the old RTL
took eye 2 and failed. On the working tree the late lane took s = 1 in
all 51 locks at 25 ps, s = 2 in all 51 at 32 ps and in 50 of 51 at 75 ps.

    review-tap-25-full: 1286 passed, 0 failed
    lane scans 9850 to 9851 feN_sclk cycles over 51 scans, eye middle error up to 111 ps
    review-tap-75-full: 1286 passed, 0 failed
    lane scans 9850 to 9851 feN_sclk cycles over 51 scans, eye middle error up to 144 ps

The other runs of `make link-test link-review-full link-skew-full` all
passed. `link-test` ends every run with 0 failed, review-tap-10 to 75 at
86 checks each, review-causes at 102. The full skew runs pass 564 checks
each and lane-centre 138, the full review runs lock-held 527, core-reset
728 and bring-up-15 35. `link-review-full` and `link-skew-full` took
10 min 52 s with four runs at a time. The longest CI link run is still
relock, 82 s here, and the five tap runs take about 20 s each.

## 3 Out of context

`make link-ooc` ran with seed 1 and the clocks at four thirds of their
frequency (feN_sclk 94.23 MHz, core_clk 72 MHz). The earlier figures are
those of the release tree in the record "Data lane training, link out of
context and benches", Section 4.

| Run                   | feN_sclk            | core_clk   | TRELLIS_COMB | TRELLIS_FF |
|-----------------------|---------------------|------------|--------------|------------|
| d594a27, one link     | 121.77 MHz          | 148.46 MHz | 4,770        | 1,881      |
| d594a27, left links   | 118.81, 117.61 MHz  | 134.43 MHz | 9,442        |            |
| working, one link     | 133.73 MHz          | 150.92 MHz | 5,010        | 2,088      |
| working, left links   | 134.01, 126.17 MHz  | 145.07 MHz | 9,880        | 4,105      |

Every clock keeps more than a third of margin. The 207 flip-flops more
per link are the 44-bit synchronizer of the taps and offsets and the two
64-bit words of the agreement filter. The worst feN_sclk path still runs
through a lane's failure counters into its run start. The crossings stay
short.

    Info: Max delay posedge $glbnet$core_clk$TRELLIS_IO_IN -> posedge $glbnet$front_end[0].sclk     : 2.73 ns
    Info: Max delay posedge $glbnet$front_end[0].sclk      -> posedge $glbnet$core_clk$TRELLIS_IO_IN: 1.91 ns

## 4 Cause and fix in the benches

A lane set 2.6 ns late trained to s = 2 but captured garbage. The link
bench's front-end model replayed each lane's edges from a queue, and in
Verilator 5 that queue lost every second edge once a lane's delay passed
two bit times, about 4 ns after the model's bit time. A lane at the late
end of the allowance, set 1353 ps behind a clock pin of 2500 ps, reaches
that when the clock lane trains late and the jitter adds up, and one
e7d9a7c run at 27 ps showed 57 wrong samples from it. The model now schedules each edge on its own, never
before the lane's previous edge, and the before runs of Section 2 were
repeated with it.

Two planted bad inputs no longer failed, because a lane 2.1 ns late now
trains correctly at m = 2. `bad-skew` of the relock bench and
`bad-lane-skew` of the skew bench now put a lane 5 ns late, where only
55 ps of eye 2 lies in the scan, and both fail again.

## 5 Faults planted

Each check was seen to fail on a planted fault in a copy of the RTL or
on a bad bench input, and passed again once restored:

- lock loss not taken as a clock loss: the clock stops read 3, 3 checks fail
- settings time-out branch removed: the held acknowledge reads 3
- link fault taken as a clock loss: the failed training reads 1
- monitor stall code removed, or reported outside the first reset cycle,
  or absent-clock code removed: the monitor bench fails 1 check each
- clear before the loss, or watchdog code before the loss: the one-cycle
  checks see cause 1 for 0 cycles
- cause register held through a core reset: the core reset check fails
- code cleared by a link reset or a change of `FE_RESET`: the checks
  after both fail
- lane words not cleared at a relock: 224 stale cycles, 4 early alignments
- offset 13 reported as 5 instead of -1: lane 0 fails at 3 locks
- take at m = 2 removed: port 3 captures wrong samples at 32 ps
- old offset test restored: the link never becomes ready at 32 ps
- `bad-cause-clear` (clear held high) and `bad-lane-word` (bench reads
  the DELAYF tap one high) are in `make link-selftest` and fail there.

## 6 Not run or not checked

The ports are not yet wired in `selt_top` and the register file, so the
top-level benches, the image place and route and the gate-level smoke
test were not run. The DELAYF tap, its direction sense and its delay at
tap 0 stay assumed. How soon the device's PLL drops LOCK on a lost
reference is not known. The bench's PLL model drops it before the framing
check trips, which the clock-loss code relies on, and a clock lane that
stops with LOCK held reads as a training failure.
