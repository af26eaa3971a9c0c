====================
Design Review Table
====================

1 Findings
==========

The plan was reviewed twice before design work by reading it against the
requirements. The first round worked rates, buffer depths, crossings,
resources and pins through concrete cases and found seven faults (R1 to
R7). The second round found four more cases (C1 to C4). Each row below
gives the failing case, its severity, the fix and the test or run that
covers it. A row stays open until that test or run exists and passes.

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
     - Link bench relocking at random phases, same alignment and
       captured sample every time. Receive timing budget at the trained
       phase.
     - open
   * - R2
     - A reset of mem_clk alone while calibration read a reference left
       the FIFO half reset, so about 300 tones took stale data with no
       flag. The same held for the trace FIFO on a core reset and the
       request FIFO on an Ethernet receive reset.
     - high
     - A reset of either side clears both sides of every dual-clock
       FIFO and buffer, both ports stay not ready until both sides are
       out of reset and a transfer in flight is aborted with a flag.
     - Each domain reset alone in mid-traffic with an access in the
       first cycle after it ends, in the FIFO, bridge and memory benches
       and the top-level testbench.
     - open
   * - R3
     - With a toggle handshake, a link reset after an even number of
       settings changes left request and acknowledge equal, so the link
       kept the reset value of L and captured 137 samples off.
     - high
     - Every link setting is taken again from the core side at each
       release of the link reset, unconditionally, and the sample
       counter and ready start only after that (specification 4.4).
     - Link bench relocking after odd and even numbers of changes and
       with L written during an outage, checking the latency of all four
       ports.
     - open
   * - R4
     - Silicon mode in the image needed 9.26 ns paths at 66% fill and
       the whole SDRAM bandwidth for trace, and silicon mode at 54 MHz
       overran the bridges.
     - high
     - The image runs prototype mode only, fixed at build time, with
       core_clk at 54 MHz. Silicon mode runs on the engine bench at
       108 MHz.
     - Engine bench runs of both modes over the same kept symbols with
       identical reflectograms. Build check that the image fixes
       prototype mode.
     - open
   * - R5
     - A resent request started a 2^16-symbol measurement again, and a
       late duplicate wrote old register values back.
     - medium
     - The host port keeps the last sequence number and its reply,
       answers a repeat from the stored reply and drops older numbers.
     - Host port bench with a lost reply, a duplicate and a reordered
       pair. Protocol model check.
     - open
   * - R6
     - A 72-bit averaged reference did not fit its 8 KiB slot.
     - medium
     - 16 KiB slots hold the full value in a stored format shared by
       the specification and the model.
     - Reference stored at n = 16 and read back through calibration,
       bit for bit with the model. Noise-floor run including n = 16.
     - open
   * - R7
     - Trace writes and a host block read at line rate needed
       1821 Mb/s of a 1728 Mb/s peak, so about 550 trace words were lost.
     - medium
     - Trace writes have priority, engine and host requests are bounded
       bursts with host reads capped per round, and the trace FIFO covers
       an engine burst, a host burst and a refresh together.
     - Memory bench with trace at full rate while references,
       reflectograms and a host block read run, showing no trace gap.
       SDRAM budget in the specification.
     - open
   * - C1
     - A front end that returned after a symbol load played the old
       symbol, or the load waited for the link in reset and blocked the
       other eight ports.
     - high
     - The player keeps a master copy and refills a link's TX copy
       after every link reset before the link reports ready. A link in
       reset never blocks writes to the others.
     - Link and top-level benches with a symbol load during a clock
       outage.
     - open
   * - C2
     - A restarted host tool numbering from 1 got the reply of an
       earlier run, or its requests were dropped as older.
     - medium
     - Requests carry a session number. A request with a new session
       number is always accepted and clears the kept sequence number and
       reply. One request may be outstanding.
     - Host port bench with a restarted host. Protocol model check.
     - open
   * - C3
     - After a core reset alone the links kept transmitting with the
       old settings while the core reported them stopped.
     - high
     - After every core reset all settings go to each running link
       unconditionally, and no measurement or symbol write for a link is
       allowed until it has acknowledged them.
     - Link bench with a core reset alone.
     - open
   * - C4
     - One velocity register could not give 2% loop length on both
       short and long loops, because the group delay of the cable rises
       at low frequencies and long loops are measured by low tones.
     - medium
     - A delay-to-length table per cable type, derived from the line
       model, replaces the velocity register.
     - Model loop-length run over the full range of lengths, gauges and
       gauge changes with one table per cable and no retuning.
     - open
