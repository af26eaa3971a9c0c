====================
Design Review Table
====================

1 Findings
==========

The plan was reviewed twice before design work by reading it against the
requirements. The first round worked rates, buffer depths, crossings,
resources and pins through concrete cases and found seven faults (R1 to
R7). The second round found four more cases (C1 to C4). The changes that
design work made to the plan (Section 2) were reviewed in the same way,
with only the requirements, the plan and the list of changes, and that
round found eight faults (A1 to A8). Use of the image against the board
found one more (A9). The changes that followed (one clock pair per front
end, data-lane training, the settings acknowledge and the loop-end rule
for bridged taps) were reviewed again in the same way, and that round
found ten faults (D1 to D10). The plan of the quiet-line noise mode was
reviewed in the same way before its design and found five faults (N1 to
N5). The change that followed was reviewed by one reader who had no part
in it, with the requirements, the plan and the change, and that round
found ten faults (E1 to E10); testing one of its fixes found one more
(E11). A review of release 1.0 as it landed found four more (F1 to F4),
an independent bench of the early reply found one more (F5), and the
top-level noise cases found one more (F6), and the full engine bench of
the release checks one more (F7). A review of release 1.1 found five more
(F8 to F12).
Each row gives the failing case, its severity, the fix and the test or
run that covers it. A row stays open
until that test or run exists and passes.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The edge clock was aligned to the forwarded clock, so every
       sampling edge sat on a data transition and word alignment could
       settle one bit off after a relock, moving the latency.
     - high
     - The edge clock comes from a PLL output with dynamic phase. The
       link sweeps it over one bit on the clock lane, takes the middle of
       the stable region and holds it (specification 4.2).
     - Link bench relocking 50 times at random phases with the same
       word alignment and latency every time (make link-test, relock
       run, 413 checks). The receive budget at the trained phase is in
       specification 4.5 with assumed gearbox figures.
     - closed
   * - R2
     - A reset of mem_clk alone while calibration read a reference left
       the FIFO half reset, so about 300 tones took stale data with no
       flag. The same held for the trace FIFO on a core reset and the
       request FIFO on an Ethernet receive reset.
     - high
     - A reset of either side clears both sides of every dual-clock
       FIFO and buffer, both ports stay not ready until both sides are
       out of reset and a transfer in flight is aborted with a flag.
     - Each side of the dual-clock FIFO, the bridge and the memory system
       reset alone in mid-traffic with an access in the first cycle
       after it (make mem-test, make link-test), Ethernet and core resets
       in the host port bench (make eth-test) and memory aborts in the
       post-processing bench (make dsp-test). The engine bench's reset
       cases, each front end, the memory, the register bus and the core
       reset alone in mid-traffic with an access in the first cycle after
       it, pass in both modes (make engine-full, 1,100 checks each on
       commit 76e8fbc).
     - closed
   * - R3
     - With a toggle handshake, a link reset after an even number of
       settings changes left request and acknowledge equal, so the link
       kept the reset value of L and captured 137 samples off.
     - high
     - Every link setting is taken again from the core side at each
       release of the link reset, unconditionally, and the sample
       counter and ready start only after that (specification 4.4).
     - Link settings bench: relocks after odd and even numbers of
       changes, L written during an outage, checking the latency of all
       four ports (make link-test, 60 checks).
     - closed
   * - R4
     - Silicon mode in the image needed 9.26 ns paths at 66% fill and
       the whole SDRAM bandwidth for trace, and silicon mode at 54 MHz
       overran the bridges.
     - high
     - The image runs prototype mode only, fixed at build time, with
       core_clk at 54 MHz. Silicon mode runs on the engine bench at
       108 MHz.
     - Engine bench in prototype mode at 54 MHz and silicon mode at
       108 MHz over the same kept symbols, identical reflectograms that
       match the model (make engine-test). Build check that silicon mode
       stops elaboration of the image (make top-mode-check).
     - closed
   * - R5
     - A resent request started a 2^16-symbol measurement again, and a
       late duplicate wrote old register values back.
     - medium
     - The host port keeps the last sequence number and its reply,
       answers a repeat from the stored reply and drops older numbers.
     - Host port bench with a lost reply, a duplicate and a reordered
       pair (make eth-test). Two protocol models pass (make model).
     - closed
   * - R6
     - A 72-bit averaged reference did not fit its 8 KiB slot.
     - medium
     - 16 KiB slots hold the full value in a stored format shared by
       the specification and the model.
     - Post-processing bench with references stored at n = 16 and read
       back through calibration, bit for bit with the model (make
       dsp-test). Noise-floor run to n = 16 (make model-results).
     - closed
   * - R7
     - Trace writes and a host block read at line rate needed
       1821 Mb/s of a 1728 Mb/s peak, so about 550 trace words were lost.
     - medium
     - Trace writes have priority, engine and host requests are bounded
       bursts with host reads capped per round, and the trace FIFO covers
       an engine burst, a host burst and a refresh together.
     - Memory system bench with trace at 864 Mb/s while the engine
       and a host block read run, 0 trace words lost (make mem-test).
       Top-level short bench tracing the core cycle count through a
       reference store and an Ethernet block read, with no gap, no lost
       word and 71,824 consecutive counts in the ring (make top-smoke).
       Budget in specification 14.5.
     - closed
   * - C1
     - A front end that returned after a symbol load played the old
       symbol, or the load waited for the link in reset and blocked the
       other eight ports.
     - high
     - The player keeps a master copy and refills a link's TX copy
       after every link reset before the link reports ready. A link in
       reset never blocks writes to the others.
     - Link settings bench with an outage in the middle of the TX copy
       refill (make link-test), the player refill in the core bench
       (make core-test) and the player bench (make player-test). The
       full-size top-level bench loads a new symbol while front end 2 has
       no clock, and all twelve ports play it after the return (make
       top-full, 480 checks passed on commits 5f2ecb7, 76e8fbc,
       cbe0160 and cc6ae0c, runs/bench-full-cbe0160.md).
     - closed
   * - C2
     - A restarted host tool numbering from 1 got the reply of an
       earlier run, or its requests were dropped as older.
     - medium
     - Requests carry a session number. A request with a new session
       number is always accepted and clears the kept sequence number and
       reply. One request may be outstanding.
     - Host port bench with a restarted host starting at 1 (make
       eth-test). Protocol model (make model).
     - closed
   * - C3
     - After a core reset alone the links kept transmitting with the
       old settings while the core reported them stopped.
     - high
     - After every core reset all settings go to each running link
       unconditionally. The row was first closed on the text that no
       measurement or symbol write for a link is allowed until it has
       acknowledged them, but the RTL did not do that. A running link
       acknowledged a change at once and applied it at the next symbol
       boundary, and the sequencer only waited a fixed 8192 core cycles
       with the link running. Now the link acknowledges only once the
       change is in force, the sequencer waits for each used link's
       ``settings_current`` before averaging and before it allows a
       symbol write, and a link that has not acknowledged within
       ``SETTINGS_TIMEOUT`` (4096 core cycles) is reset and flagged as
       lost (specification 4.6 and 16.2).
     - Link settings bench with a core reset alone, after which the
       links take the reset settings and go silent (make link-test).
       Hand-off bench with the sequencer, register file and player on a
       real link: the front-end clock stopped in the middle of a
       hand-off and right after the request, and an acknowledge held
       away while running and while idle until ``SETTINGS_TIMEOUT``
       (make link-test, runs handoff-middle, handoff-request,
       handoff-ack, handoff-hold-run, handoff-hold-all and
       handoff-hold-idle; a bench with ``settings_current`` forced high
       must fail, bad-current).
     - closed
   * - C4
     - One velocity register could not give 2% loop length on both
       short and long loops, because the group delay of the cable rises
       at low frequencies and long loops are measured by low tones.
     - medium
     - A delay-to-length table per cable type, derived from the line
       model, replaces the velocity register.
     - Model loop-length run over 35 loops with one table per cable
       and no retuning (make model-results): 29 meet 2% or 5 m, the six
       bridged-tap loops miss (finding A2).
     - closed
   * - A1
     - Training ran on a second copy of the forwarded clock, which
       reached the device through a fan-out buffer. A buffer delay of
       0.6 ns leaves 0.41 ns of the 2.022 ns bit on one side of the data
       eye, and 1.011 ns or more samples every data lane one bit late
       while the clock lane still reads clean.
     - high
     - The copy is gone, the clock lane is received on the PLL input pad
       itself (A9), and each data lane is trained against its own eye by
       a DELAYF scan on quiet-line samples with its own bit offset
       (specification 4.7). Samples leave the link at a fixed cycle
       whatever the tap and offset.
     - Link skew bench with 0.6 ns and 1.1 ns on single data lanes, early
       and late, and four lanes skewed apart, at 80 ps of jitter, with the
       same word alignment, samples and round trip after every relock
       (make link-test, runs skew-early-0p6, skew-late-0p6,
       skew-early-1p1, skew-late-1p1 and skew-mixed, 8 relocks each;
       make link-skew-full, 50 relocks each). A lane 5 ns late fails
       training (bad-lane-skew must fail).
     - closed
   * - A2
     - On a bridged tap the second-order echoes (tap end then loop end)
       return 16/27 of an open end at the loop length plus the tap
       length. They are the strongest and last event, so the loop-end
       rule reports that sum.
     - high
     - The loop-end rule finds the first junction and its branch end,
       takes a last strong echo at or beyond twice the branch delay as
       the echo through both branch ends, and steps back to the loop end
       by a resolved event, by the lead lobe of the loop-end echo or by
       11/16 of the branch delay (specification Section 13.4). Every
       length read behind a junction sets TAP_AMBIGUOUS.
     - make model-results: 34 of the 35 loops (5 of 6 tapped), 33 of 48
       development loops and 21 of 32 judging loops (8 of 18 tapped)
       within 2% or 5 m (runs/model-loop-length-lead-lobe.md). Double
       taps, taps longer than the rest of the loop and shorted ends
       behind a tap still miss. make dsp-test, loop_length bench, 600
       cases bit for bit.
     - open
   * - A3
     - A tap end and the loop end 18 samples apart with one polarity are
       merged into one event, so the loop end can be lost.
     - medium
     - Merging is kept, because it folds the rounding extrema of long
       echoes. A tap end and loop end merged into one event are taken as
       the first branch end and confirmed by the echo through both ends
       at twice its delay (specification Section 13.4, step 3).
     - Taps ending close to the loop end in make model-results: 5 of 6
       development loops and 2 of 3 judging loops. The misses have a
       shorted loop end that cancels the open tap end
       (runs/model-loop-length-lead-lobe.md).
     - open
   * - A4
     - A request that the port ran just before its own reset is run again
       when the host retries it, because the reset cleared the kept
       session.
     - medium
     - After a port reset, answer every request with FRESH set and run
       none until the host opens a session explicitly.
     - Host port bench with a reset between the run of a request and its
       reply, a lost FRESH reply and session opening (make eth-test).
       Protocol models with the port reset (make model).
     - closed
   * - A5
     - A core reset alone sends the reset value of L to every link, so
       the next measurement is 37 samples off its references with no
       flag to the host.
     - medium
     - Keep L with each stored reference so that calibration refuses a
       mismatch. A count of core resets readable by the host was not
       added.
     - Post-processing bench with references stored at one L and
       CALIBRATE at another, nothing written and the error raised (make
       dsp-test). Model tests of the rule (make model-test). The sequencer
       also clears its stored-reference marks on a core reset.
     - closed
   * - A6
     - A host symbol write during a link's refill leaves the returning
       link with a mix of two symbols.
     - medium
     - The player holds host symbol requests not ready while a refill
       pass runs. A link that has finished its refill takes later writes
       with the ready links until it reports ready itself, and a write
       waits while such a link takes its settings. A load that straddles
       a refill therefore ends with the same symbol in every copy.
     - Player bench against three link controls with writes before a
       refill, in its first cycle, with refill words 0, 1024 and 2047,
       after the pass, after ready and between two passes, checking the
       hold, the write to every ready link in the master's cycle and
       every copy against the symbol (make player-test, 78 checks). The
       player before the fix lost writes at the returning link in 8 of
       the 11 cases.
     - closed
   * - A7
     - A tone above 1023 LSB (-18 dBFS) or a symbol of fewer than 64
       tones overflows the 18-bit transform.
     - medium
     - Every butterfly and rotation saturates symmetrically and sets the
       port's sticky overflow flag, in the model and the RTL. The
       per-tone limit is stated in the specification (7.3).
     - Transform bench with full-scale tones (make lane-test) and the
       model tests of the saturation flag.
     - closed
   * - A8
     - The calibration time per port (136,000 cycles) did not reconcile
       with 93 cycles per tone, and the 18-bit denominator limits Gamma
       to about -93 dB relative error.
     - low
     - The specification gives the per-port cycle count with its parts.
       The quotient-width run shows that the reflectogram error stops at
       the transform's own rounding from 12 fraction bits, below the
       denominator's limit.
     - Post-processing bench cycle count of CALIBRATE split by state,
       136,082 cycles with 84.6 per tone on average and at most 93
       (make dsp-test, specification 10.6), and the quotient-width run
       (make model-results, commit cb09d7a).
     - closed
   * - A9
     - The pin plan gave each front end a second LVDS pair carrying a
       copy of its forwarded clock, but the board has one forwarded
       clock pair per front end and no fan-out buffer, so the image did
       not fit the mezzanine connectors.
     - high
     - The forwarded clock pad feeds both its PLL (dedicated reference
       path) and the clock-lane gearbox, which is instantiated as the
       IOLOGIC cell of the pad's own site because nextpnr packs an
       IDDR71B only as the single load of its pad (specification 4.5,
       the Trellis database records in ``runs/link-clock-pad.md``).
     - make top-pins (98 ports, the clock-lane site checked against the
       LPF), make top-pins-selftest (bad-site case), whole image routed
       and packed with ecppack, the clock-lane IOLOGIC read back with
       ecpunpack (``runs/link-clock-pad.md``), make link-test and
       make top-smoke on the new pins.
     - closed
   * - D1
     - A front end held in reset sends a constant, so every lane read as
       quiet and kept tap 0 and offset 0, and the link went ready. After
       the reset was released nothing retrained, and a lane 1.1 ns late
       read every sample one bit wrong with no flag.
     - high
     - A quiet lane keeps the link in lane training, which rescans every
       4096 feN_sclk cycles without a link reset, so the link is ready only
       when all four lanes have trained. Every change of ``FE_RESET``
       relocks the link. ``LINK_STATUS`` shows the trained and quiet flags
       of each lane (specification 4.7, interface 2.4).
     - Review bench, front end held in reset through bring-up and released
       with lanes 1.1 ns early and late, bit-exact samples and the same
       round trip after the release (make link-test, run review-fe-reset).
       Data held with no LSB activity must fail (bad-quiet).
     - closed
   * - D2
     - An idle output beyond +-127 LSB (a DC offset of +130 LSB) fails
       every offset at every tap, so training fails and the link cycles
       through RESET for good.
     - medium
     - An offset needs only its top four bits equal, and it passes a tap
       when it failed in fewer than a quarter of the dwell's samples. The
       budget assumes idle output within +-511 LSB, and training fails
       beyond +-1023 LSB (specification 4.7).
     - Review bench with idle offsets of +300, +500 and +1000 LSB and
       lanes at +-1.1 ns (make link-test, runs review-dc-300, review-dc-500
       and review-dc-1000), and beyond the limit the specified training
       failure (review-idle-beyond; bad-review-idle must fail).
     - closed
   * - D3
     - Inside the uncertain zone at a bit edge offset m fails only now
       and then while m + 1 still passes, so the zone joined the later
       eye. Eyes were measured about 200 ps early, the worst margin was
       about 385 ps against 569 ps in the budget, and a lane 1.1 ns late
       lost trainings with 26 to 28 ps taps.
     - medium
     - Both ends of every eye are taken where the offset's failure count
       crosses a quarter of the dwell, so the eye middle has no bias. The
       lane dwell is 2^6 to 2^10 samples and every second tap is observed.
       The budget gives 462 ps of margin each side. An eye at offset 2 is
       also a valid late position, which widens the tolerated tap to 10 ps
       to 75 ps (specification 4.7, row F3).
     - Review bench in the worst case (lane at the late end of the
       allowance, clock lane a step early) with DELAYF taps of 10, 18, 25,
       32 and 75 ps (make link-test, runs review-tap-10 to review-tap-75;
       make link-review-full, 50 relocks each, 1286 passed each).
     - closed
   * - D4
     - The loop-end rule takes the reverberation in the second branch of
       a plain single tap (junction plus twice the rest of the loop) as
       the last strong echo. 600 m + 100 m open tap + 400 m of 0.4 mm
       reads 1298.6 m for 1000 m, and 18 of 36 (0.4 mm) and 20 of 36
       (0.5 mm) open single taps of a grid miss.
     - high
     - None within this release. The three attempts that the loop-length
       target allows were used on the rule of specification 13.4, and
       the judging set was drawn after it was frozen. The miss stays in
       the known issues with its figures.
     - make model-results and make loop-judge: single taps 5 of 8 in the
       judging set (``runs/model-loop-length-lead-lobe.md``).
     - open
   * - D5
     - A shorted tap end breaks the junction test (the tap end reads as
       a minimum paired with the loop end), and the loop generator never
       draws a shorted or resistive tap end. 400 m + 150 m shorted tap +
       500 m of 0.4 mm reads 1061.3 m for 900 m.
     - medium
     - None within this release, for the reason of D4. Section 13.4
       states that the rule assumes open tap ends.
     - Not covered by a judged run. Listed in the known issues.
     - open
   * - D6
     - A run may wait two symbols for settled links, not one, when a
       handshake is already in flight or a link has just returned.
     - low
     - Specification 16.2 states two symbols (about 6290 core cycles).
     - Text only. Each handshake stays within ``SETTINGS_TIMEOUT``
       (make link-test, handoff runs).
     - closed
   * - D7
     - The clock-lane table gave reference inputs REFCLK1 and REFCLK0 for
       front ends 0 and 1, the reverse of the routed image, and the RX
       delay was said to start at the pins.
     - low
     - Specification 4.5 says that the reference input index is the
       router's choice and gives the delay from the front end's send
       time.
     - Text only, against the routed image of ``runs/link-clock-pad.md``.
     - closed
   * - D8
     - ``TRAIN_LOG2`` = 15 makes the lane scan (about 119 ms) longer than
       the 2^22-cycle stall watchdog, so every bring-up is cut once.
     - low
     - The lane dwell is capped at 2^10 samples, so the longest bring-up
       (``TRAIN_LOG2`` = 15) takes 42.6 ms against the 77.7 ms watchdog
       (specification 4.7, 16.4).
     - Review bench with ``TRAIN_LOG2`` = 11 (make link-test, run
       review-dwell-limit) and 15 (make link-review-full, run
       review-bring-up-15).
     - closed
   * - D9
     - With the PLL still locked, a stopped clock lane held at one level
       matched the expected word every other frame, so the four-in-a-row
       framing fault never completed and the link stayed ready.
     - medium
     - A frame is bad unless its word is the expected one and the
       complement of the word before, so a constant clock lane faults in
       four frames (the count had also stopped at three, now four).
     - Review bench with clock outages while the PLL holds its lock, 10
       draws in make link-test and 50 in make link-review-full (run
       review-lock-held), and a framing case (review-framing). The relock
       bench's lock-held run (relock-lock-held) passes as well.
     - closed
   * - D10
     - A core reset alone reset every link supervisor, so each link's PLL
       relocked and retrained, contrary to specification 17.2.
     - medium
     - The supervisor, its clock monitor and the status synchronizers run
       on the link's own reset. A core reset keeps each link's PLL,
       training and alignment and repeats only the settings session.
     - Review bench with a core reset alone in mid-traffic, trained phase,
       lane taps and alignment unchanged and an access in the first cycle
       after the reset (make link-test, run review-core-reset, 6 resets;
       make link-review-full, 40).
     - closed
   * - N1
     - An echo run aborted and followed at once by a noise run at
       ``SETTLE`` = 1 counted a window captured while the transmitters
       were on, which waited in a bridge slot and reached the averager
       after ``avg_start``, so the next window, holding the echo tail,
       was averaged as noise. In silicon mode an echo run at the default
       ``SETTLE`` averaged its first window after the transmitters
       started, which lacks the echo tail of the symbol before it.
     - high
     - Every run waits a transient guard of 32,768 core cycles after the
       last link has acknowledged its transmit change before it starts
       the averagers, so no window captured less than one symbol after
       the change reaches them (specification 21.2). The plan tagged the
       windows in the links; the guard counts the same windows without a
       change to the data paths.
     - Engine bench cases abort_noise (an echo run aborted while it
       averages, then a noise run at once at SETTLE 0 and 1) and
       echo_settle (a measurement at SETTLE 2 after silence), in both
       modes, against the model's steady-state records, with a link
       stand-in that echoes only what was sent (a tail of 133 + 41p
       samples against a 37-sample round trip), and an assertion on every
       counted symbol that its window began at least 2048 samples after
       its link's last transmit change (make engine-test, make
       engine-full, 1658 passed per mode; a 64-cycle guard is caught by
       the assertion and the records). Top-level case on the pins: an
       aborted measurement followed in the same request by a noise run
       at ``SETTLE`` = 0 and back, every record equal to the model's
       steady state, with a monitor that follows every counted window
       from its capture to its tone (make top-noise-full on c3ab2a9, case
       transient passed; runs/bench-noise-c3ab2a9.md).
     - closed
   * - N2
     - The noise conversion divided by 4.3125 kHz, the tone spacing of an
       8192-point symbol, so every reading was 6.02 dB high.
     - high
     - The tone spacing is 35.328 MHz / 2048 = 17.25 kHz, stated once in
       specification 21.7.
     - Model test of the conversion against white noise of known density
       with constants typed into the test, every tone 1 to 1023 within
       0.1 dB at n = 16, and a check that 4.3125 kHz would read 6.02 dB
       off (make model-test, test_noise_conversion); the judging run reads
       0.051 dB at most (make noise-mode, runs/model-noise-mode.md).
     - closed
   * - N3
     - The lane's own rounding (about 9.8 LSB^2 per tone at its output)
       exceeds the converter's quantization noise (2.67 LSB^2), so a line
       at the converter's floor read 6.7 dB high, and unbiased rounding
       would double the variance of each one-bit rounding.
     - medium
     - A saturating input shift of 0 to 3 bits in noise runs
       (``NOISE_SHIFT``, default 2), taken back out in the conversion
       (specification 21.3, 21.8).
     - Floor run at shifts 0 to 3: 6.68, 2.71, 0.90 and 0.24 dB over the
       converter's own, within 1 dB at the default (make noise-mode);
       lane noise bench with every shift, the saturation and its flag
       (make lane-noise-test, 198 checks).
     - closed
   * - N4
     - ``RX_ENABLE`` = 0xFF7, ``PORT_MASK`` = 0x008 and ``START`` left the
       sequencer waiting in its averaging step until ``ABORT``, because
       port 3 captures no window.
     - medium
     - Every run drops a masked port whose receive enable is clear at its
       start, marks it ``RX_DISABLED`` and sets ``SEQ_ERROR.RX_DISABLED``
       (specification 21.10).
     - Core bench case: that run ends at once with ``NO_PORT`` and
       ``RX_DISABLED`` and no command, and with port 0 also in the mask
       port 0 is stored and port 3 flagged (make core-test, planted
       expectation caught). Top-level short bench over Ethernet: the
       store of port 3 alone ends at once with ``RX_DISABLED`` and
       ``NO_PORT``, and a noise run of ports 0, 3, 5 and 10 marks port 3
       ``RX_DISABLED`` with its slot kept and measures the others (make
       top-smoke in CI, 72 passed; make top-noise-selftest catches the
       planted ``SEQ_ERROR``).
     - closed
   * - N5
     - The plan's resource figures were stale: eight more multipliers per
       lane in one section and two in another, and closure judged at 66%
       fill against the 74% that the release image packs.
     - low
     - Sections 2, 9 and 10 of the plan and Section 19 of the
       specification restated from the built figures.
     - Image of 30da8d9: 63,934 TRELLIS_COMB (76%), 96 of 156 MULT18,
       164 EBR, in the resource table of specification 19
       (runs/pnr-30da8d9.md).
     - closed
   * - E1
     - The band-accuracy rule judged the reading against the true noise,
       but the reading is the truth plus the engine's floor, so a band
       6 dB above the floor read 0.97 dB high and 8 bands missed 0.3 dB.
     - high
     - The conversion removes the engine's floor per shift and tone, a
       generated table of the model (specification 21.7, 21.8); the
       target is unchanged.
     - make noise-mode: 93 of 93 judged bands within 0.3 dB at n = 8 and
       at n = 16, before 89 of 93; make noise-floor-check regenerates the
       table in CI (runs/model-noise-mode.md).
     - closed
   * - E2
     - ``FLAGS.LANE_OVERFLOW`` copied the lane's flag, which is sticky
       from reset, so a window discarded by the guard (an echo window
       shifted by 4 after an aborted echo run) flagged the noise run and
       every later run of that lane's ports.
     - medium
     - The lane flags each symbol, input shift included, with its last
       tone; the averager keeps a flag for the symbols it counts, cleared
       by ``avg_start``; ``FLAGS.LANE_OVERFLOW`` and bit 4 of word 7 of the
       noise record take it (specification 7.5, 8.4, 21.6).
     - Lane noise bench, ``tone_overflow`` of every symbol against the
       model with two flags in flight (make lane-noise-test, 321 passed);
       averager power bench, flag only for counted symbols and cleared by
       ``avg_start`` (make dsp-test, 99 passed); core bench
       ``FLAGS.LANE_OVERFLOW`` per run (make core-test); engine bench
       abort_noise and echo_settle, word 7 bit 4 and ``FLAGS`` (make
       engine-test).
     - closed
   * - E3
     - The interface listed ``NOISE_REFERENCE`` in bit 21 of ``FLAGS``,
       where post-processing keeps the round-trip error.
     - medium
     - ``FLAGS`` bit 21 is ``ROUND_TRIP_ERROR`` and bit 22
       ``NOISE_REFERENCE`` (interface 2.6).
     - Post-processing noise bench, refusal with the flag in bit 22 and a
       planted flag in bit 21 caught (make dsp-test, postproc_noise).
     - closed
   * - E4
     - The leakage prediction of a sine gave only the term at +f0, while
       a real sine also leaks from its image at -f0; every band of the
       radio line would miss when computed from the text.
     - medium
     - Both terms, with the kernel normalized to N at zero, in the
       unscaled-transform domain (specification 21.9).
     - Leakage check against a floating-point transform of each sine,
       relative error 1.2e-11, and a planted omission of the image term
       fails 39 of 64 skirt bands (make noise-mode).
     - closed
   * - E5
     - With all three front ends at the +6.25% that the clock monitor
       accepts, a lane in prototype mode is loaded above one, a slot can
       wait behind five, and a stale window could start 18,241 cycles
       after the acknowledge, beyond a guard of 16,384.
     - low
     - ``GUARD_CYCLES`` is 32,768 in both modes (specification 21.2).
     - The bound is recomputed in specification 21.2, and the engine
       bench's guard assertion passes at the bench's offsets (the nearest
       counted window began 14,373 samples after a change in prototype
       mode). No bench runs a lane loaded above one.
     - closed
   * - E6
     - A port removed by a lost front end kept its transmit enable, so the
       front end transmitted again on its return while the other ports
       were still averaging.
     - low
     - A removed port loses its transmit enable (specification 16.1).
     - Core bench: front end 2 lost while averaging and returning while
       ports 0 and 1 still average, its transmit enables zero from the
       loss until ``BUSY`` falls (make core-test).
     - closed
   * - E7
     - The floor text gave about 12 LSB^2 of lane rounding, which would
       fail the 1 dB floor limit at the default shift; the model gives
       about 9.8.
     - low
     - Specification 21.8 gives the model's figure with its run.
     - make noise-mode (runs/model-noise-mode.md).
     - closed
   * - E8
     - The refusal of a noise reference cannot be reached through the
       interface, because no run stores a noise record as a reference,
       and a ``POWER_W`` above 51 would cut the record's sum.
     - low
     - The refusal is tested with a record planted in the memory model;
       the record takes bits 50 to 0, and ``POWER_W`` is 51 in every build
       that stores records.
     - Post-processing noise bench with a planted noise reference (make
       dsp-test, postproc_noise). Top-level case: port 6's noise record
       written into its open reference slot in the SDRAM model, then a
       measurement ends with ``POST_ERROR`` and ``NOISE_REFERENCE`` and
       the slots kept (make top-noise-full, case reference).
     - closed
   * - E9
     - An ``ABORT`` during STORE_MEAS still issued the CALIBRATE of that
       port, about 136,000 cycles, although the run stops after the
       command in progress.
     - low
     - The sequencer ends the run after the STORE_MEAS and marks the port
       ``ABORTED`` (specification 16.1).
     - Core bench: an abort during a STORE_MEAS and in the cycle of its
       done, no CALIBRATE, the port ``ABORTED`` without ``RESULT`` (make
       core-test).
     - closed
   * - E11
     - An abort that arrived one cycle after a STORE_MEAS's done, with
       the sequencer between two commands, still issued the CALIBRATE of
       that port and marked it ``RESULT``.
     - low
     - The sequencer ends the run when an abort is pending and no command
       is offered yet (specification 16.1).
     - Core bench sweep: an ``ABORT`` reaching the sequencer one, two
       and three cycles after the STORE_MEAS done, with no CALIBRATE in
       the gap and the port ``ABORTED`` without ``RESULT``; a sequencer
       copy without the abort test between commands fails the case (make
       core-test).
     - closed
   * - E10
     - Stale text: the interface's settings bullet still waited only for
       front ends with an active port, the resource section still showed
       64 lane multipliers and 29 trace taps, and no rows existed for N1
       to N5.
     - low
     - Interface 2.2, specification 14.10 and 19 and this table corrected.
     - Document change only.
     - closed
   * - F1
     - A host block read while the trace runs and the engine stores
       references reached 305.0 Mb/s against the 396 Mb/s host share,
       because the host port sent a reply only after its last item and
       took the next request only after the reply had left.
     - medium
     - The host port starts a reply whose last item is a block read
       before that read ends, spoiling the frame if it would meet a word
       not yet read, and reads the first block read ahead on the
       receiver's notice (specification 15.9).
     - make rates: 418.9 Mb/s with the trace and reference stores, 99 of
       99 figures (runs/host-read-rate.md, three attempts); make eth-test
       112 passed, 15 of them for the early reply; independent bench from
       the specification, make eth-early-test 75 passed, every check failed
       by a planted input (make eth-early-plants).
     - closed
   * - F2
     - eth_tx_clk kept 4% to 10% in the image, always on the host read
       FIFO of the memory client port, whose block RAM output was on the
       path to its reader.
     - medium
     - Read words wait in a block RAM with its output register on the
       mem_clk side and cross through a register FIFO into an output word
       and a spare (specification 14.11); the host client port's crossings
       synchronize in three stages, the client side uses registered copies
       of the crossings' ready and active flags, loaded from their next
       values, and takes its reset through a synchronizer of its own
       (specification 14.11, 17.2).
     - make mem-ooc on 0eb55ac: host_clk 178.3 to 194.3 MHz against
       166.7 on three seeds. make pnr-seeds on 0eb55ac: eth_tx_clk 132.3
       to 153.1 MHz on seeds 7, 11, 23 and 42, every clock and hold met
       (runs/pnr-0eb55ac.md); 110.8 to 120.8 MHz on 30da8d9. The copies
       are proved equal to the flags (make formal).
     - closed
   * - F3
     - The assumed 25 ps DELAYF tap lay above the 24.7 ps limit, so a lane
       at the late end of the skew allowance with the clock lane a step
       early could fail training and cost a relock (1 failed training in
       10 relocks at 26 ps before the change).
     - medium
     - An eye at offset 2 is a valid late position, and the tolerated tap
       is 10 ps to 75 ps (specification 4.7).
     - Review bench in that worst case at 10, 18, 25, 32 and 75 ps, 50
       relocks each with no failed training and the same samples and
       round trip (make link-review-full, 1286 passed each;
       runs/link-tap-range.md).
     - closed
   * - F4
     - core_clk kept 13% on seed 7 on a 13.48 ns route into the
       calibration's floor mask and on the route from the reflectogram
       into the event search.
     - low
     - The floor mask and the event search's input sample are registered
       at their destination (specification 10.6, 11.5).
     - make dsp-test passes with the added cycle. The event search's
       ready and the calibration's multiplier operands and partial
       products gained registers after the trial images
       (runs/pnr-2d1ed3a.md), and the memory system's block RAMs are bound
       next to it (specification 18.1). The image of 0eb55ac keeps
       core_clk at 65.0 to 68.7 MHz (20% to 27%) and mem_clk at 126.6 to
       135.4 MHz on all four seeds with every other clock met
       (runs/pnr-0eb55ac.md).
     - closed
   * - F5
     - A read taken ahead on the receiver's notice for a frame that the
       receiver then dropped (bad FCS) stayed pending, and the next frame
       with the same first block read took its words, so a resend after
       the memory had changed returned the old words.
     - high
     - An idle engine that receives a new notice while a read taken ahead
       waits discards that read before it reads the new item
       (specification 15.9).
     - make eth-early-test, case 5: a bad-FCS request, a memory change and
       the resend, and a request of another session with the same first
       block read, each with the new words; failed on the tree before the
       fix.
     - closed
   * - F6
     - A memory reset that arrives while a bank is open leaves it open
       through the controller's power-up wait of about 200 us, beyond
       tRAS(max), because the sequence issues its first PRECHARGE ALL
       after the wait.
     - low
     - A reset that follows a completed initialization issues PRECHARGE
       ALL T_WR + 6 cycles after it ends, with DQM high, and then runs the
       whole power-up sequence; the first power-up after configuration
       stays quiet through its wait (specification 14.4).
     - Controller bench (make mem-test): resets in a read and in a write
       burst with the model's tRAS(max) below the shortened wait, the
       close, the quiet first power-up and DQM checked; the old behaviour
       planted as fault 7 is caught by 4 checks. Top-level memory reset
       case (make top-noise-full on a77403b): 714 passed, 0 failed, with
       no tRAS violation (2 checks failed on c3ab2a9,
       runs/bench-noise-c3ab2a9.md).
     - closed
   * - F7
     - A run ended as soon as post-processing had handed its last store
       word to the engine's memory client port. The word could still wait
       in the port's write FIFO behind the trace for microseconds, so a
       host block read issued after ``DONE`` could overtake it. In silicon
       mode the engine bench read port 11's noise record 463 ns after the
       run ended and found its last 122 words missing.
     - medium
     - The client port reports ``wr_idle`` once every accepted write has
       reached the SDRAM pins, and the sequencer sets ``DONE`` only then
       (specification 16.1, interface 3.1). A memory reset, which aborts
       the writes, ends the wait.
     - make engine-full on 556641e: 1,656 passed, 2 failed in silicon
       mode (the same on 30da8d9). On 0eb55ac: 1,658 passed, 0 failed in
       silicon mode, the run ending 18.5 us later. make engine-full in
       make release of 7eefe74 (RTL of 0eb55ac): 1,658 passed, 0 failed
       in each mode, the modes' records identical
       (runs/release-7eefe74.md). make core-test on 4dad4e8: the core bench holds
       mem_writes_idle low after the last command of five runs, and a
       sequencer without the wait fails 17 checks.
     - closed
   * - F8
     - A memory reset that fell between two bursts of a command, where no
       transfer of the engine was in flight, was seen neither by
       post-processing nor by the sequencer. A CALIBRATE read the rest of
       its references from the re-initialized SDRAM and its port reported
       ``RESULT``, a reset while the run averaged gave every port a
       CALIBRATE without references, and a reference store cut by the
       reset set its mark afterwards.
     - high
     - A command ends only once its writes have reached the SDRAM. It
       fails with ``POST_ERROR`` when ``mem_in_reset`` rises or the engine
       client port reports an aborted transfer between its offer and its
       end, and a measurement gives no CALIBRATE to a port whose marks are
       clear (specification 16.1 and 17.2, interface 3.1).
     - make core-test: reset inside a CALIBRATE, reset while averaging,
       reset between the bursts of a reference store, a transfer lost
       after the done of a STORE_MEAS and of a STORE_NOISE, and a command
       offered during a reset that must not fail; each failed on the
       sequencer before the change. Three planted sequencers (level in
       place of the rise, abort ignored, no reference check) are caught.
       make top-full on 3a47feb: memory reset case 81 passed, 0 failed,
       one port failed (runs/release-3a47feb.md).
     - closed
   * - F9
     - A reference store set ``FLAGS.RESULT``, so a host that read the
       result words after a store took the last calibration's words as
       new.
     - medium
     - Only a CALIBRATE that ends without error sets ``RESULT``. A port
       whose reference was stored in the run is still not marked
       ``ABORTED`` (interface 3.1).
     - make core-test: FLAGS 0x000 after a reference store, and an ABORT
       during a three-port store that marks only the port without its
       reference; both failed before the change.
     - closed
   * - F10
     - The length table stored the whole written word, so bits that
       interface 2.5 does not list read back as written.
     - low
     - The register file stores P and LEN in bits 15 to 0, SL in bits 16
       to 0 and LB whole.
     - make core-test: P, LEN, SL and LB of entries 0 and 15 with every
       unlisted bit set; P, LEN and SL failed before the change.
     - closed
   * - F11
     - ``TRAIN_LOG2`` crossed into each link bit by bit, so a write during
       training could give the link one feN_sclk cycle with any value from
       0 to 15 and cut a phase step or a lane dwell short.
     - medium
     - Each link takes ``TRAIN_LOG2`` into a core_clk register only while
       its supervisor holds the link PLL in reset, so the value is stable
       whenever the link clock runs (specification 17.3).
     - make link-test, run train-log2: four bring-ups with TRAIN_LOG2
       changed during the phase sweep, the lane scan and word alignment,
       its bits skewed four cycles apart. The value the link uses never
       changes out of reset and is never an unwritten one, and every dwell
       has its length; 19 checks failed before the change.
     - closed
   * - F12
     - The sixteen SDRAM DQ output enables came from fabric flip-flops
       through general routing, outside the pin budget, so the first word
       of a write burst depended on a route that changed with the seed.
     - medium
     - Each enable leaves from the tristate register of its pin's I/O
       logic, and the pad is instantiated so that the register drives it
       directly (specification 14.9).
     - make pack-check: flow/check_io_registers.py found the sixteen
       enables routed through the fabric on the tree before the change
       and passes all 38 SDRAM pins after it; make io-registers-selftest
       shows the check failing on fabric-driven enables and outputs.
       The routed image of 3a47feb passes the check on seeds 7, 11, 23
       and 42 with every clock met (runs/pnr-3a47feb.md).
     - closed

2 Changes to the Plan
=====================

The following changes were made to the plan during design. Each has its
reason in the specification section named.

.. list-table:: Changes to the plan
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Reason
     - Section
   * - The memory system's four block RAMs are bound to the EBR row next
       to it.
     - With 164 of 208 block RAMs in use the placer moved one of them 24
       rows away, and mem_clk missed on its read side.
     - 18.1
   * - The host port starts a reply before its last block read ends and
       reads the first block read ahead on the receiver's notice.
     - The SDRAM time and the wire time of a block read added, and the host
       share of 396 Mb/s was missed.
     - 15.9
   * - Windows captured less than one symbol after a transmit change are
       kept out of every run by a timed guard after the last acknowledge,
       not by tags from the links.
     - The guard counts the same windows with no change to the link,
       bridge, lane or averager data paths, so the coherent path stays
       bit exact with release 1.0.
     - 21.2
   * - The noise conversion removes the engine's own floor per shift and
       tone, from a table that the model generates.
     - The reading is the line's noise plus that floor, which otherwise
       biases every band near the floor.
     - 21.7, 21.8
   * - The averagers' lane flag replaces the lane's sticky flag in
       ``FLAGS.LANE_OVERFLOW``.
     - Windows discarded by the guard or the settle count must not flag a
       run.
     - 7.5, 8.4
   * - A data lane's eye at offset 2 is a valid late position.
     - The assumed DELAYF tap lay outside the tolerated range.
     - 4.7
   * - The clock lane of each front end is deserialized by the IOLOGIC
       of the forwarded clock's own pad, which also feeds the PLL. A
       second clock pair, used before, is not needed.
     - The board has one forwarded clock pair per front end. The
       place-and-route tool's packer accepts an IDDR71B only on a pad
       with no other load, while the device connects the pad to both the
       IOLOGIC and the PLL reference mux by fixed wires.
     - 4.5
   * - Each receive data lane has a DELAYF and is trained against its own
       eye on quiet-line samples after word alignment.
     - Board skew between a data lane and the forwarded clock is not held
       within the eye left at the clock lane's trained phase.
     - 4.7
   * - A link acknowledges a settings change only once it is in force, and
       the sequencer waits for that acknowledge.
     - A fixed wait gave no proof that a change had been taken, and a link
       that never took it went unflagged.
     - 4.6, 16.2
   * - The loop-end rule looks behind the first bridged-tap junction and
       sets ``TAP_AMBIGUOUS``.
     - On a bridged tap the strongest and last echo is the one through
       both branch ends.
     - 13.4
   * - Front end 0's edge clock passes through an ECLKBRIDGECS.
     - Both left links otherwise ask for the same CLKDIVF.
     - 4.5
   * - Each link holds its own TX copy, refilled from the player's master
       copy after every link reset.
     - A link that returns after a symbol load must not play the old
       symbol, and a link in reset must not block the others.
     - 4.4
   * - Host requests carry a session number.
     - A restarted host tool that numbers from 1 must neither get stale
       replies nor be locked out.
     - 15
   * - A delay-to-length table per cable type replaces the velocity
       register, and the event search merges nearby extrema.
     - The group delay of the cable depends on frequency, and long loops
       are measured by their lowest tones.
     - 11.3, 13
   * - The SDRAM also holds the measurement sums and the corrected
       reflection of every port.
     - The host reads them back for comparison with the model.
     - 9
