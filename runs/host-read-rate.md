# Host block read with the trace and reference stores

## 1 Case

The rate bench (`make rates`) reads 725 SDRAM words per request, three block read items of 256,
256 and 213 words, whose 1,472-byte reply is the largest the host protocol allows. Its host
sends a request, waits for the reply and then reads `SEQ_STATUS` before the next request. While
the trace runs at 864 Mb/s and the engine stores references, the payload must reach the
396 Mb/s host share of specification Section 14.5, a request every 29.3 us. On f8fceeb it
reached 305.0 Mb/s, the one miss of 99 figures.

## 2 Where the time went

A copy of the rate bench that logs every arbiter grant, the host port's engine states and its
transmit enable ran in the short form (`+quick`) on the working tree before any change to the
host port or the memory client port. It gave 305.3 Mb/s in the storing case, as the full run
did. The following table gives the 76 requests of that case, in microseconds from the moment
the request is sent.

| Event                                   | First | Last  | Mean  |
|-----------------------------------------|-------|-------|-------|
| first block read at the client port     | 1.84  | 1.85  | 1.84  |
| first host grant                        | 2.44  | 3.99  | 2.85  |
| second host grant                       | 12.55 | 14.19 | 13.15 |
| third host grant                        | 22.64 | 24.20 | 23.46 |
| reply frame starts                      | 24.92 | 26.49 | 25.74 |
| reply received                          | 37.20 | 38.70 | 38.00 |

Between two host grants the arbiter serves the host burst, a trace visit (two bursts, split at
a 256-word ring boundary), one engine burst and a second trace visit: 10.0 to 10.2 us, or 11.3
to 11.5 us when the trace is served a third time. The host cannot have more than one burst per
round (Section 14.7), so its three bursts take two rounds. The reply started only after the
last word and took 12.3 us, and the next request was taken only after it had left, so the SDRAM
time and the wire time added.

## 3 Attempts

Every attempt keeps the repeat rule and the reply bytes. The following table gives the storing
case with the trace in each, from the short form of the logging copy and, where named, from
`make rates`.

| Attempt | Change                                                    | Storing, trace | Run                        |
|---------|-----------------------------------------------------------|----------------|----------------------------|
| before  |                                                           | 305.3 Mb/s     | short form                 |
| 1       | early reply, `ROUND_CYCLES` 1,500                         | 361.5 Mb/s     | `make rates`, and short form |
| 2       | 1 and a read ahead of the first item at the frame copy, `ROUND_CYCLES` 1,450 | 361.0 Mb/s | short form |
| 3       | read ahead on the receiver's notice, `ROUND_CYCLES` 1,450 | 418.4 Mb/s     | short form                 |
| final   | 3 with `ROUND_CYCLES` 1,500, the copy-time read ahead dropped, timing changes | 418.9 Mb/s | `make rates` |

**Attempt 1.** The reply of a request whose last item is a block read starts before that read
ends, by the start rule of specification Section 15.9, and a frame that would meet a word not
yet read is spoiled and followed by the whole reply. `make rates` ran on an export of e7d9a7c
with the host port and memory files of this change (98 passed, 1 failed).

```
FAIL block read payload with the trace, engine storing: 361.5 Mb/s, 143550 bytes in 99 requests of 725 words over 3.177 ms
PASS block read payload with the trace, engine averaging: 492.0 Mb/s, 34800 bytes in 24 requests of 725 words over 0.566 ms
PASS block read payload without the trace, engine storing: 500.0 Mb/s, 102950 bytes in 71 requests of 725 words over 1.647 ms
98 passed, 1 failed
```

The replies now ended 5.5 to 6.9 us after the last host grant, but the first grant waited longer.
With the host idle the engine takes a burst about every 5.04 us, and the next request reached
the arbiter 0.6 us after one of them had started, so it waited for that burst and a trace
visit. The first grant came 2.1 to 7.8 us after the request (mean 5.9 us) instead of 2.4 to
4.0 us, and a request took 28.0 to 33.8 us (mean 32.1 us).

**Attempt 2.** The engine read the first block read item ahead as it copied the frame, before
the frame checks, so the request reached the arbiter at 1.48 us instead of 1.90 us, and
`ROUND_CYCLES` was set from the average round of Section 14.5 (1,450 cycles). The request still
came 0.22 us after the engine's burst had begun, and the figure stayed at 361.0 Mb/s (mean
32.1 us). The other three cases rose to 510.7, 552.4 and 511.8 Mb/s.

**Attempt 3.** The receiver announces the first item at frame byte 57, before the FCS, and an
idle engine reads it at once. The request reached the arbiter 0.66 us after it was sent, ahead
of the engine's burst, and the first grant came 1.2 to 2.8 us after the request. The following
table gives the 127 requests of the storing case.

| Event                                   | First | Last  | Mean  |
|-----------------------------------------|-------|-------|-------|
| first block read at the arbiter         | 0.65  | 0.67  | 0.66  |
| first host grant                        | 1.19  | 2.76  | 1.61  |
| third host grant                        | 21.40 | 22.95 | 22.24 |
| reply frame starts                      | 14.90 | 16.48 | 15.46 |
| reply received                          | 27.20 | 28.70 | 27.73 |

```
PASS block read payload with the trace, engine storing: 418.4 Mb/s, 184150 bytes in 127 requests of 725 words over 3.521 ms
PASS block read payload with the trace, engine averaging: 541.1 Mb/s
PASS block read payload without the trace, engine idle: 552.4 Mb/s
PASS block read payload without the trace, engine storing: 536.9 Mb/s
99 passed, 0 failed
```

No early frame was spoiled in attempts 1 to 3. The host rounds of the logged runs lay between
10.01 and 11.53 us, which left 1,450 cycles only 0.07 us to spare, so the final version keeps
1,500 cycles (Section 15.9).

**Final.** The read ahead at the frame copy was dropped, because the notice covers the case it
served and it put the port over its LUT budget (`runs/ooc-eth.md`, Section 7), and the timing
changes of that record were made. `make rates` ran on an export of 43a9f39 with the files of
this change and passed every figure (2,218 s of wall time).

```
PASS block read payload with the trace, engine storing: 418.9 Mb/s, 184150 bytes in 127 requests of 725 words over 3.517 ms, engine writes 364.1 Mb/s at the SDRAM pins
PASS block read payload with the trace, engine averaging: 542.0 Mb/s, 34800 bytes in 24 requests of 725 words over 0.514 ms
PASS block read payload without the trace, engine idle: 552.4 Mb/s, 34800 bytes in 24 requests of 725 words over 0.504 ms
PASS block read payload without the trace, engine storing: 538.1 Mb/s, 110200 bytes in 76 requests of 725 words over 1.639 ms
99 passed, 0 failed
rates: wall 2218.16 s
```

The storing case keeps 5.8% above its floor. The engine's writes in that case fell from 437.5 to
364.1 Mb/s at the SDRAM pins, because the host now takes its turn in more rounds.

## 4 Checks

`make eth-test` gives 112 passed, 0 failed, of which 15 checks are new: the three-item reply
starts on the pins before the memory model's last word and matches its words, a held-back last
read gives a frame with a wrong FCS and then the whole reply, an abort of the last read while the
reply is on the wire gives a spoiled frame and then the reply with `ITEM_ERROR`, `MEM_ABORT` and
zero words after the 100th, the retry of each is answered from the stored reply, a dropped block
read request (bad UDP checksum, bad FCS) leaves the next request its own words, and the retry of
a dropped request after the memory has changed returns the new words. The memory model can now
hold back one request, abort one request and change its contents. The existing 97 checks pass
unchanged. `make eth-mutants` catches 19 of 19 planted bugs, five of them new, each of which
fails the bench as listed.

| Planted bug                                            | Failed checks |
|--------------------------------------------------------|---------------|
| early start never taken                                | 7             |
| starved frame sent whole with a good FCS               | 3             |
| failed item not cut from the frame                     | 3             |
| read taken ahead kept after a request that did not run | 1             |
| read taken on a notice kept for another first item     | 9             |

## 5 Not checked and limits

- The figure depends on when the host's requests meet the engine's write bursts. The bench host
  answers at once, so its requests keep one phase against the engine's 5.04 us burst period.
  In attempts 1 and 2 that phase made the first grant wait 4.4 us, in attempt 3 it does not.
  A host whose requests met the engine at every phase would wait about 2 us for its first grant
  on average by the same arbitration, about 1 us more per request than in the final run, or
  about 400 Mb/s. That is an estimate from the grant log, and this bench does not measure it.
- The early start is a bet on the round. A round longer than `ROUND_CYCLES` spoils the frame and
  costs about one more frame time. It did not happen in these runs.
- The Murphi models of the host protocol (Section 15.4) do not model the early reply or the read
  ahead.
- The figures come from the logging copy's short form, except those named `make rates`.
