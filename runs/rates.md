# rates - full-length rate runs of the image in Verilator

## Run

`make rates` ran the rate bench `tests/top/top_rates_tb.sv` on a clean
export of commit 58d95b8 with the two files of the rate bench added
(`tests/top/top_rates_tb.sv` and `mk/rates.mk`). That commit holds the
link lane training, the settings acknowledge and the loop-length RTL.
The bench drives `selt_top` on its pins with the models and tasks of the
top-level bench (front ends, SDRAM behind 0.8 ns of board delay, Ethernet
host and PHY) and measures with counters and `$realtime`. It prints one
line per figure with its verdict, 82 in all, and ends with the usual
closing line.

The run took 2,187 s of wall time (36 min) for 15.88 ms of simulated
time, on the shared machine at a load of about 11 on 15 cores, next to
`make rates-selftest` on the same export.

```
13067811 ns: trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 579314
15871511 ns: run B, short references, run ended, SEQ_ERROR 0x000
SDRAM model: 2206 refreshes, 0 violations
top bench: 589 requests, 0 without a reply, 15876311 ns simulated
98 passed, 1 failed
rates: wall 2187.20 s
```

Two earlier runs of `make rates`, on the working tree on top of 155b02f
(link and sequencer changes not yet committed) and on the working tree on
top of 22b0e12 (RTL, benches and model equal to those of 58d95b8), ended
with the same 98 passed and 1 failed in 2,580 s and 2,433 s. Every trace,
lane, bridge and Ethernet figure was identical in all three runs, and the
pin figures differed only by the jitter of the front-end model, within
0.11 ppm.

A last export, of commit 56e233c, holds the rate bench as committed in
a4a8d21 together with that commit's link and host port changes. There
`make rates` ended with 98 passed and 1 failed in 2,654 s, and
`make rates-selftest` with 13 passed and 86 failed, every kind caught.
The bridge, lane, RGMII and reply figures were the same as above, and the
pin deviations stayed within 0.11 ppm. The other figures moved slightly
with the changed bring-up timing, as given in the following table.

| Figure                                          | 58d95b8      | 56e233c      |
|-------------------------------------------------|--------------|--------------|
| Trace words, rate at the SDRAM pins             | 579,314, 863.616 Mb/s | 579,416, 863.655 Mb/s |
| Block read payload, trace, engine storing       | 305.4 Mb/s   | 304.9 Mb/s   |
| Host reads at the SDRAM pins, same case         | 512.3 Mb/s   | 512.6 Mb/s   |
| Block read payload, other three cases           | 433.3, 529.6, 439.7 Mb/s | 434.1, 529.4, 439.4 Mb/s |

## Sequence

The bench settings are given in the following table.

| Item                  | Setting                                                              |
|-----------------------|----------------------------------------------------------------------|
| Front-end offsets     | `ppm` of the front-end model +50, -50 and +30 on front ends 0, 1, 2  |
| Board oscillator      | 37.038 ns period, so core_clk is 53.998596 MHz (-26.0 ppm)           |
| PHY reference         | 7.998 ns period, so the RGMII line runs at +250 ppm                  |
| Run A                 | open references of all twelve ports, n = 6, settle 1, trace of tap 0 |
| Run B                 | short references of all twelve ports, n = 1, settle 1, no trace      |
| Pin windows           | 16,384 samples per port (229,376 bits per data pin)                  |
| Bridge windows        | 32 kept windows per port                                             |
| Lane windows          | 48 kept-symbol periods per lane                                      |
| Block read request    | three items of 256, 256 and 213 words, the largest reply (1472 bytes)|

The front-end model lengthens its bit period by `ppm`, so a positive
setting lowers its rates. The +50 setting gives 494.567272 Mb/s, which
is 494.592 Mb/s less 50 ppm. The model has no drift, so the offsets are
static. The meters start 250 us after run A reaches AVERAGE and close
after their windows, all within the averaging of run A. The trace runs
from before the start of run A to after its DONE, through the block reads
of run A. The block reads without the trace follow run A while the engine
is idle, and then run alongside the stores of run B.

## Results

Every expected rate is the specification's figure scaled by the offset of
the bench clock that sets it. The following table gives the results.

| Figure | Specification | Measured | Tolerance | Result |
|--------|---------------|----------|-----------|--------|
| TX bit rate at the 12 TX data pins | 494.592 Mb/s (4.1) | -0.05 to +0.05 ppm from the offset figure | 2 ppm | pass |
| RX bit rate at the 12 RX data pins | 494.592 Mb/s (4.1) | -0.10 to +0.10 ppm | 2 ppm | pass |
| TX sample clock at the 3 TX clock pins | 35.328 MS/s (4.1) | -0.04 to +0.04 ppm | 2 ppm | pass |
| RX sample rate at the 12 window outputs | 35.328 MS/s (2.2, 3.2) | -0.04 to +0.05 ppm | 2 ppm | pass |
| Kept-symbol rate at the 12 bridge write ports | every second symbol (2.1, 3.4) | 32 kept of 63 windows, within 0.01 ppm | 2 ppm | pass |
| Slot releases at the 12 bridge read ports | one per kept symbol | 31 in 3.594 ms on every port, no overrun | 1 slot | pass |
| core_clk at the lanes | 54 MHz (2.2) | 53.998596 MHz, +0.00 ppm | 2 ppm | pass |
| Load of each of the 4 lanes | 98.1%, 6144 of 6260.9 cycles (7.4) | 98.131% (294,912 of 300,529 cycles) | 0.1 point | pass |
| Trace words lost, GAP | none (14.6, 14.10) | 0, GAP 0 | exact | pass |
| Trace words at the SDRAM pins | TRACE_WORDS | 579,314 of 579,314 | exact | pass |
| Trace rate at the SDRAM pins | 16 bits per core cycle, 864 Mb/s (14.5) | 863.616 Mb/s, -0.042% | 0.2% | pass |
| Trace ring | one word per core cycle | 579,314 consecutive counts | exact | pass |
| RGMII line rate at the TX pins | 1000 Mb/s (15.1) | 1000.2501 Mb/s, +0.00 ppm | 2 ppm | pass |
| Payload in a 1472-byte reply at line rate | 957 Mb/s (14.5) | 957.326 Mb/s in 189 replies | 0.1% | pass |
| Block read payload, trace, engine averaging | 396 to 957 Mb/s (14.5) | 433.3 Mb/s | range | pass |
| Block read payload, trace, engine storing | 396 to 957 Mb/s (14.5) | 305.4 Mb/s | range | fail |
| Block read payload, no trace, engine idle | 396 to 957 Mb/s (14.5) | 529.6 Mb/s | range | pass |
| Block read payload, no trace, engine storing | 396 to 957 Mb/s (14.5) | 439.7 Mb/s | range | pass |
| Host reads at the SDRAM pins, each of the four cases | at least 396 Mb/s (14.5) | 959.0, 512.3, 1550.6, 983.2 Mb/s | floor | pass |

The lane lines count `rd_en` cycles between two read starts of the
lane's front end 0 port, so every read lies wholly inside or outside the
window, and each port had 48 reads in it. The expected load with the
bench offsets is 98.135%. The trace rate is taken between the first and
the last trace burst at the pins, which leaves an error of up to one
FIFO level (a few hundred words) in 579,314.

```
PASS port 4 TX bit rate at the pins: 494.616757 Mb/s over 229376 bits, expected 494.616731 Mb/s (494.592 Mb/s at -50 ppm), deviation +0.05 ppm, tolerance 2 ppm, worst edge 0.008 bit from the grid
PASS port 8 kept-symbol rate at the bridge write port: 8624.7412 symbols/s, 32 kept of 63 windows, period 115.9455 us, expected 8624.7413 symbols/s (every second symbol, period 115.9455 us), deviation -0.00 ppm, tolerance 2 ppm
PASS lane 0 load: 98.131%, 294912 busy of 300529 core cycles over 48 kept periods of 6261.0 cycles, reads of ports 0, 4, 8: 48, 48, 48, expected 98.135% (specification 98.1%, 6144 of 6260.9 cycles), tolerance 0.1 points
PASS trace rate at the SDRAM pins: 863.616 Mb/s over 4504 bursts in 10.731 ms, expected 863.978 Mb/s (16 bits per core_clk cycle, 864 Mb/s at 54 MHz), deviation -0.042%, tolerance 0.2%
```

## Miss: block read with the trace while the engine stores

While the trace runs and the engine stores references, a block read
reaches 305.4 Mb/s of payload over Ethernet, below the 396 Mb/s that
Section 14.5 leaves to the host. The memory is not the cause, because the
host reads at the SDRAM pins run at 512.3 Mb/s in the same requests.

```
FAIL block read payload with the trace, engine storing: 305.4 Mb/s, 110200 bytes in 76 requests of 725 words over 2.887 ms, engine writes 437.5 Mb/s at the SDRAM pins, expected 396 to 957 Mb/s (host share with the trace to reply payload at line rate)
PASS host reads at the SDRAM pins with the trace, engine storing: 512.3 Mb/s, 55100 words in 1.721 ms from the first read command to the last burst end of each request, expected at least 396 Mb/s (host share with the trace and the engine streaming)
```

A request takes 38.0 us on average. Its three items take 22.6 us at the
SDRAM pins, from the first read command to the end of the last burst,
and the 1538-byte reply takes 12.3 us on the line. The port sends the
reply only after the last item, and takes the next request only after the
reply has left (interface, Section 4.4), so the item time and the reply
time add. The remaining 3.1 us hold the request frame, the copy of the
request, the crossings before the first and after the last read, and the
bench host's polling step of 100 ns. The same sum gives 433.3 to
529.6 Mb/s in the other three cases, where the items run faster.

A host that keeps a second request waiting in the ring would save only
the request frame, about 1 us of the 38. Sending the reply while the
items run would bring a request close to the item time, about 500 Mb/s
by the same arithmetic. That is a change to the host port, which was not
made, so the figure stays a listed miss.

## Wrong expected figures

`make rates-selftest` runs the short form (n = 4, 2,048 samples, 8 kept
windows, 8 lane periods) with `+bad`, which sets a wrong figure for every
check: the offsets 100 ppm off, every window kept in the bridge and lane
figures, the trace at mem_clk, one lost trace word, one word more at the
pins, a planted break in the ring, a reply payload 1% high, block read
floors of 957 and 2000 Mb/s and one changed data word per request. On
the export of 58d95b8 all 82 figure lines and the four block read data
checks failed, and no figure line passed, in 24 min of wall time. The
same target gave the same result on the working tree on top of 155b02f.

```
13 passed, 86 failed
wrong figure caught: TX bit rate
wrong figure caught: lane . load
wrong figure caught: trace ring
wrong figure caught: block read payload
wrong figure caught: host reads at the SDRAM pins
```

The 13 checks that passed are the bring-up and run checks shared with
the top-level bench (ARP, ID, clocks ready, settings, symbol, SEQ_ERROR,
SDRAM model timing), which this target does not plant. The short form
measured the same block read payloads as the full run to within 1.1 Mb/s,
305.1 Mb/s with the trace while the engine stores.

## Repeated on f8fceeb

`make rates` ran again in a clean clone of f8fceeb, whose PLL model sets
LOCK 1 ps after the reference edge (`runs/gate-smoke.md`). It gave 98
passed and 1 failed, with the same miss. The figures that moved are
listed below.

| Figure                                     | d594a27     | f8fceeb     |
|--------------------------------------------|-------------|-------------|
| largest rate deviation at the pins         | 0.11 ppm    | 0.10 ppm    |
| lane load                                  | 98.131%     | 98.141%     |
| trace words written, no gap                | 579,314     | 579,789     |
| block read with the trace, engine storing  | 304.9 Mb/s  | 305.0 Mb/s  |

```
PASS lane 0 load: 98.141%, 294912 busy of 300499 core cycles over 48 kept periods of 6260.4 cycles
PASS trace rate at the SDRAM pins: 863.671 Mb/s over 4506 bursts in 10.739 ms
FAIL block read payload with the trace, engine storing: 305.0 Mb/s, 110200 bytes in 76 requests of 725 words over 2.891 ms
98 passed, 1 failed
rates: wall 2233.91 s
```

## Signals read inside the image

The pin figures use the pins only. The other figures read the following
`selt_top` nets, because the bridge and lane ports are not on pins:
`fe_sclk`, `window_valid`, `window_index` and `window_kept` (window
output and bridge write port), `core_clk`, `lane_rd_en`, `lane_rd_addr`,
`lane_release` and `bridge_overrun` (bridge read port and lanes). The
bench forces `eth_host.engine.quiet_count` after the Ethernet reset, as
the top-level bench does, and the included top-level bench code reads
`seq_state` for its round-trip capture.

## Not checked

- The RX bit rate at the RX pins measures the front-end model's own
  output. The image's receive rate is shown by the window output figure.
- The front ends have static offsets only, because the front-end model
  has no drift.
- The PHY reference of the bench runs at +250 ppm, beyond the +-100 ppm of
  a gigabit PHY, and the figures are scaled by it.
- The exports were taken with `git archive` rather than cloned. In the
  export of 58d95b8 the two rate bench files were copied in, and they
  were committed unchanged in a4a8d21.

## Early reply and read ahead

The host port now starts a reply whose last item is a block read before that read ends, and it
reads the first block read of a request while the request frame still arrives (specification
Section 15.9). The memory client ports have a new read path (Section 14.11). `make rates` ran
on an export of 43a9f39 with the files of that change, and all 99 figures passed in 2,218 s of
wall time. The record of the change, with the attempts before it, is `runs/host-read-rate.md`.
The following table gives the figures that moved against the run on f8fceeb.

| Figure                                          | f8fceeb      | 43a9f39 and the change |
|-------------------------------------------------|--------------|------------------------|
| largest rate deviation at the pins              | 0.10 ppm     | 0.12 ppm               |
| lane load                                       | 98.141%      | 98.141%                |
| trace words written, no gap                     | 579,789      | 652,676                |
| trace rate at the SDRAM pins                    | 863.671 Mb/s | 863.719 Mb/s           |
| block read, trace, engine averaging             | 433.3 Mb/s   | 542.0 Mb/s             |
| block read, trace, engine storing               | 305.0 Mb/s   | 418.9 Mb/s             |
| block read, no trace, engine idle               | 529.6 Mb/s   | 552.4 Mb/s             |
| block read, no trace, engine storing            | 439.7 Mb/s   | 538.1 Mb/s             |
| host reads at the SDRAM pins, the four cases    | 959.0, 512.3, 1550.6, 983.2 Mb/s | 980.5, 511.5, 1156.4, 983.2 Mb/s |

```
PASS trace rate at the SDRAM pins: 863.719 Mb/s over 5080 bursts in 12.090 ms
PASS block read payload with the trace, engine storing: 418.9 Mb/s, 184150 bytes in 127 requests of 725 words over 3.517 ms
SDRAM model: 2489 refreshes, 0 violations
top bench: 797 requests, 0 without a reply, 17887929 ns simulated
99 passed, 0 failed
rates: wall 2218.16 s
```

The trace runs longer than before, because run A's stores take longer while the host takes its
turn in more rounds (engine writes 364.1 against 437.5 Mb/s at the pins in the storing case). The host reads at the pins without the trace and engine idle fell
from 1550.6 to 1156.4 Mb/s: that figure spans each request from its first read command to its
last burst end, and the first burst now starts before the frame has been checked, so the span
holds the checks and the wait for the second item's request.

The bench waits for the storing phase by reading `SEQ_STATUS` until the sequencer leaves its
averaging states. The sequencer of the noise mode has a guard state (8) before averaging, in
which a short-form run of the bench read the status, took the run as past its stores and made
no request, so two figures failed with 0 requests. The wait now covers state 8 as well.

`make rates` also ran on a copy of the working tree that held the uncommitted changes of the
top-level bench at the time, and passed all 99 figures with the same block read payloads in
2,340 s. Not run: `make rates-selftest`.

## Noise run

The rate bench now ends with a noise run of all twelve ports
(`OPERATION` = 2, `NOISE_SHIFT` at its default of 2, n = 6 and the
`SETTLE` of run A), traced with tap 0 as run A is. It starts after run B
once `SYMBOL_WRITE_ALLOWED` shows that run B's transmitters have stopped.
The bridge and lane meters start again 250 us after the run reaches
AVERAGE, over the windows of run A (32 kept windows per port, 48 kept
periods per lane), and 24 block reads of the new trace run in the same
averaging. The bench reads the TX data pins at the bit centres, timed
from the rising edge of each TX clock, and counts every nonzero word from
the write of `START` until it has read `DONE`. In run A the same decoder
keeps 2048 words of each port, which must be one period of the test
symbol, so a decoder that read only zeros would fail there.

`make rates` ran on the working tree on top of d7fa9eb, whose RTL and
top-level bench files are those of c3ab2a9, with the rate bench files
(`tests/top/top_rates_tb.sv`, `mk/rates.mk`) changed and other
uncommitted edits in the specification and the design review, which no
bench reads. It passed all 169 figures and checks in 4,247 s of wall time
for 28.1 ms of simulated time, on the shared machine at a load of about
20. An earlier run of the same bench, which differed only in the text of
three printed strings, gave the same figures in 3,803 s on c3ab2a9
itself. The figures of runs A and B equal those of the run on 43a9f39
above, with the pin deviations within 0.12 ppm. The expected figures of
the noise run are those of the echo run, because the lanes read every
kept symbol on the same schedule in both modes (Sections 7.4 and 21.4),
and a port whose TX enable is clear sends zero (Sections 4.5 and 21.1).
The following table gives the noise run's figures.

| Figure | Specification | Measured | Tolerance | Result |
|--------|---------------|----------|-----------|--------|
| Kept-symbol rate at the 12 bridge write ports | every second symbol (3.2, 3.4) | 32 kept of 63 windows, -0.01 to +0.00 ppm | 2 ppm | pass |
| Slot releases at the 12 bridge read ports | one per kept symbol | 31 in 3.594 ms on every port, no overrun | 1 slot | pass |
| Load of each of the 4 lanes | 98.1%, 6144 of 6260.9 cycles (7.4) | 98.141% (294,912 of 300,499 cycles) | 0.1 point | pass |
| Nonzero TX words at the 12 TX data pins, `START` to `DONE` | none (4.5, 21.1) | 0 of 1,435,272, 1,435,416 and 1,435,304 words on front ends 0, 1, 2 in 10.157 ms | exact | pass |
| TX words read in run A | one period of the test symbol (3.1) | 2048 of 2048 on every port | exact | pass |
| Trace words lost, GAP | none (14.6, 14.10) | 0, GAP 0 | exact | pass |
| Trace words at the SDRAM pins | `TRACE_WORDS` | 550,353 of 550,353 | exact | pass |
| Trace rate at the SDRAM pins | 864 Mb/s (14.5) | 863.649 Mb/s, -0.038% | 0.2% | pass |
| Trace ring | one word per core cycle | 550,353 consecutive counts | exact | pass |
| Block read payload, trace, noise run averaging | 396 to 957 Mb/s (14.5) | 539.5 Mb/s | range | pass |
| Host reads at the SDRAM pins, same case | at least 396 Mb/s (14.5) | 963.5 Mb/s | floor | pass |

The word counts match 4 x 35.328 MS/s at each front end's offset over the
counted span to within 5 words, because a word of each port can fall at
either end of the span.

```
PASS noise run, lane 0 load: 98.141%, 294912 busy of 300499 core cycles over 48 kept periods of 6260.4 cycles
PASS noise run, front end 1 TX words at the pins: 0 nonzero of 1435416 words (ports 4 to 7: 0, 0, 0, 0) over 10.157 ms from the START write until DONE was read
PASS noise run, trace rate at the SDRAM pins: 863.649 Mb/s over 4279 bursts in 10.194 ms
PASS noise run, block read payload with the trace, engine averaging: 539.5 Mb/s, 34800 bytes in 24 requests of 725 words over 0.516 ms
28054829 ns: noise run, every port, run ended, SEQ_ERROR 0x000
28121829 ns: noise run, trace ended, TRACE_STATUS 0x00000002, TRACE_WORDS 550353
SDRAM model: 3928 refreshes, 0 violations
top bench: 1041 requests, 0 without a reply, 28121829 ns simulated
169 passed, 0 failed
rates: wall 4246.57 s
```

`make rates-selftest` on the same tree ended with 33 passed and 136
failed, no figure line passed, and every one of the 29 kinds was caught.
The 20 checks that passed beyond the 13 of the earlier runs are the noise
run's bring-up, state, `SEQ_ERROR` and `NOISE_RECORD` checks. A kind is
now matched from the start of its line, so a line of the noise run cannot
stand in for the same kind in run A. With +bad the noise run expects one
nonzero TX word per front end and the negated test symbol in run A. A
short-form run of a copy of the bench that drove the TX pins to 0x040 for
2022 ps during the noise run's averaging failed exactly one line, and
passed the other 168:

```
FAIL noise run, front end 1 TX words at the pins: 1 nonzero of 650304 words (ports 4 to 7: 0, 0, 1, 0) over 4.602 ms
```

Not checked: the noise records themselves, which the top-level bench
compares with the model, and the power sums during the run. The words
are read at the bit centres of the bench's own decoder, so a TX glitch
shorter than half a bit time between two centres would not be counted.
