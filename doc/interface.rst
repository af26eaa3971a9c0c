=====================================================
SELT Prototype Interface
=====================================================

1 Pins
======

1.1 Pin list
------------

The image is placed on an LFE5U-85F in the CABGA554 package. Every port of
``selt_top`` has a pin, an I/O standard and a pull or termination setting
in ``constr/selt_top.lpf``, and ``flow/check_pins.py`` checks each pin
against the package data. A differential port is named by its true pin
(PIO A or C), and its complement is the B or D pin of the same pair.

The following table gives the pins of the board clock, reset and status.

=============== ===== ==== ========== ===================================
Port            Dir   Pin  Standard   Use
=============== ===== ==== ========== ===================================
``osc_clk``     in    W25  LVCMOS25   27 MHz oscillator, LRC_GPLL0T_IN
``button_n``    in    AB24 LVCMOS33   reset button, pull-up, low resets
``led[0]``      out   P23  LVCMOS25   board PLL locked
``led[3:1]``    out   P22  LVCMOS25   front ends 0 to 2 ready
                      P21
                      N23
``led[4]``      out   R23  LVCMOS25   Ethernet host port out of reset
``led[5]``      out   T22  LVCMOS25   measurement running
``led[6]``      out   R21  LVCMOS25   a bridge overran
``led[7]``      out   T23  LVCMOS25   heartbeat, 0.8 Hz
=============== ===== ==== ========== ===================================

The following table gives the front-end pins. Data pair k of front end N
is port 4N + k. Receive pairs have the 100 ohm differential termination
on, transmit pairs use true LVDS output buffers.

====================== ===== =============== =============== ===============
Port                   Dir   Front end 0     Front end 1     Front end 2
====================== ===== =============== =============== ===============
``fe_rx_clk[N]``       in    C2              W2              C25
``fe_rx_data[4N]``     in    C4              U6              C23
``fe_rx_data[4N+1]``   in    B1              W5              B26
``fe_rx_data[4N+2]``   in    E3              R3              E24
``fe_rx_data[4N+3]``   in    E4              T2              E23
``fe_tx_data[4N]``     out   D4              V4              D23
``fe_tx_data[4N+1]``   out   D2              W4              D25
``fe_tx_data[4N+2]``   out   F2              T3              F25
``fe_tx_data[4N+3]``   out   F5              P2              F22
``fe_tx_clk[N]``       out   J6              V1              J21
``fe_reset_n[N]``      out   H4 (LVCMOS25)   U1 (LVCMOS25)   H23 (LVCMOS25)
Bank                         7 (left)        6 (left)        2 (right)
Clock input                  ULC_GPLL0T_IN   LLC_GPLL0T_IN   URC_GPLL0T_IN
====================== ===== =============== =============== ===============

The following table gives the Ethernet PHY pins (bank 0, LVCMOS25).

================== ===== ========== ======================================
Port               Dir   Pin        Use
================== ===== ========== ======================================
``phy_clk125``     in    A12        125 MHz PHY reference, PCLKT0_0
``rgmii_rxc``      in    E11        receive clock, PCLKT0_1
``rgmii_rx_ctl``   in    A10
``rgmii_rxd[3:0]`` in    B10 C10    bits 3 to 0
                         D10 E10
``rgmii_txc``      out   B8
``rgmii_tx_ctl``   out   C8
``rgmii_txd[3:0]`` out   C9 D9      bits 3 to 0
                         D8 E8
``phy_mdc``        out   A8         held low, management not used
``phy_mdio``       inout A9         high impedance, pull-up
``phy_reset_n``    out   B4         low during the power-on reset
================== ===== ========== ======================================

The following table gives the SDRAM pins (bank 1, LVCMOS33, fast slew,
8 mA).

=================== ===== ====================================================
Port                Dir   Pins
=================== ===== ====================================================
``sdram_clk``       out   A23
``sdram_cke``       out   D22
``sdram_cs_n``      out   C21
``sdram_ras_n``     out   D21
``sdram_cas_n``     out   E21
``sdram_we_n``      out   C22
``sdram_ba[1:0]``   out   B21 A22
``sdram_a[12:0]``   out   A21 A19 A18 B19 C19 D19 E19 D18 C18 E17 D17 C17 B17
``sdram_dqm[1:0]``  out   A24 B23
``sdram_dq[15:0]``  inout A17 A16 C16 B16 E16 D16 A15 A14 B14 B13 C14 C13 D14
                          D13 E14 E13
=================== ===== ====================================================

1.2 Bank plan
-------------

The following table gives the VCCIO of every bank and the pins used. LVDS
inputs need no particular VCCIO, but the LVDS outputs of the front ends
need 2.5 V in banks 2, 6 and 7.

==== ====== ====== ====== ===============================================
Bank Side   VCCIO  Used   Contents
==== ====== ====== ====== ===============================================
0    top    2.5 V  16/32  RGMII, MDC, MDIO, PHY reset, PHY clock
1    top    3.3 V  39/40  SDRAM
2    right  2.5 V  21/32  front end 2
3    right  2.5 V  9/48   oscillator, status LEDs
4    bottom 3.3 V  1/14   reset button
6    left   2.5 V  21/48  front end 1
7    left   2.5 V  21/32  front end 0
8    config 3.3 V  0/13   configuration flash (not in the design)
==== ====== ====== ====== ===============================================

Each front end uses 10 pairs and one single-ended pin. Its 5 transmit
pairs take 5 of the 8 A/B pairs of its bank, its clock takes the
dedicated PLL input pair, and its 4 receive pairs take C/D pairs. The
forwarded clock pad feeds both the PLL and the clock lane gearbox
(specification, Section 4.5), so the board needs no second clock pair.
The image has 98 ports on 128 package pins.

2 Register Map
==============

2.1 Access
----------

The register file is the slave of the register bus (32-bit byte address,
32-bit data, core_clk, one transfer outstanding). Every register is 32 bits
wide and word aligned. The address space is 0x0000 to 0x3FFF. Bits not
listed read as zero and are ignored on write. A write to a read-only
register is accepted without effect.

A request gets an error response, with read data zero and no effect, in
these cases:

* the address is not word aligned, is above 0x3FFF or is not listed below,
* the engine is in reset (core domain) and the register is not in the
  always-accessible group (0x0000 to 0x000C),
* a write to a settings register (marked S) while ``SEQ_STATUS.BUSY`` is
  set, which also sets ``SEQ_ERROR.SETTINGS_REJECTED``,
* a write to the symbol window while ``SEQ_STATUS.SYMBOL_WRITE_ALLOWED``
  is clear, which also sets ``SEQ_ERROR.SYMBOL_REJECTED``.

The response is valid in the second core cycle after the cycle in which
the request is taken for a register, the third for a result word and the
fourth for a table or symbol access. A table access also waits while
post-processing reads the table, and a symbol access while a TX copy is
refilled (at most 2050 cycles), while a ready link is taking a settings
change or while a link whose refill has ended takes its settings.

Access types are RO (read only), RW (read and write), W1P (write 1 for a
single pulse, reads 0), W1C (sticky, write 1 to clear) and S (settings
register, RW, written only while the sequencer is idle).

2.2 Host write against hardware update
--------------------------------------

The sequencer and the links never write a host RW register, so only the
sticky bits and the command bits can meet on one address. The outcomes
are fixed as follows.

* A hardware set of a W1C bit in the same cycle as a host clear of it
  leaves the bit set, so no event is lost.
* ``SEQ_CONTROL.START`` while the sequencer is not idle (including its
  last cycle) starts nothing and sets ``SEQ_ERROR.START_BUSY``.
* A write with ``START`` clears ``SEQ_STATUS.DONE`` in the same cycle.
  ``DONE`` is set again at the end of that run.
* ``SEQ_CONTROL.ABORT`` while idle has no effect.
* A result word written by post-processing in the cycle in which the host
  reads it returns the old word.
* A write to ``RESET`` takes effect after its response has been taken.
  From the response until the engine is out of reset, every request to an
  engine register gets an error response.

Settings writes, runs and symbol writes also meet on the settings held in
the front ends. A write that changes ``ROUND_TRIP`` or ``RX_ENABLE``, and
the start and end of a run, which change the transmit enables, are sent
to every ready front end. A front end acknowledges a change only once it
is in force, at its next symbol boundary. That is at most one symbol
(58 us) and the handshake later, and the specification bounds it in its
Section 4.6. The outcomes are fixed as follows.

* A settings write is always complete before a following ``START`` is
  taken, because one transfer is outstanding. The run then waits in its
  first step until every ready front end has acknowledged the last
  change, so the written value and the run's enables are both in force
  before the transient guard and the first averaged symbol.
* A settings write after the write with ``START`` is rejected with
  ``SEQ_ERROR.SETTINGS_REJECTED``, including one that arrives while the
  run still waits for an acknowledge.
* ``SEQ_STATUS.SYMBOL_WRITE_ALLOWED`` is clear from the cycle after a
  settings write that changes ``ROUND_TRIP`` or ``RX_ENABLE`` until every
  ready front end has acknowledged it. A symbol write in that time is
  rejected with ``SEQ_ERROR.SYMBOL_REJECTED``, so the host polls
  ``SYMBOL_WRITE_ALLOWED`` after such a write. A write of
  ``TX_ENABLE`` while idle changes no front end and leaves the bit set.
* A front end that does not acknowledge within the specification's
  ``SETTINGS_TIMEOUT`` is reset as a lost front end. Its lost bits in
  ``LINK_STATUS`` are set, its ports read 1 in ``PORT_FLAGGED``, and a
  run drops its active ports and marks them ``LOST`` (Section 3.1).
  Neither a run nor ``SYMBOL_WRITE_ALLOWED`` waits on it any longer.
* ``LINK_STATUS`` bits 15 to 12 and 20 to 17 give the result of the last
  completed data lane scan of the front end, one bit per lane with lane 0
  in the lowest bit. A trained lane has found its eye. A quiet lane
  showed no transition at any tap, for example while the front end is
  held in reset with ``FE_RESET`` or sends a constant. The link repeats
  the scan while a lane is quiet and reports ready only when all four
  lanes are trained. Both bits of a lane read 0 until a scan has completed
  after the link's last release.

2.3 Always-accessible registers
-------------------------------

The following table gives the registers that work in every reset state
except a reset of the Ethernet domain.

====== ================ ====== ========== =========================================
Offset Name             Access Reset      Fields
====== ================ ====== ========== =========================================
0x0000 ID               RO     0x53454C54 constant "SELT"
0x0004 BUILD            RO     0x010C0300 [0] SILICON_MODE (0 in the image),
                                          [11:8] front ends (3), [23:16] ports
                                          (12), [31:24] revision (1)
0x0008 RESET            W1P    0          [0] CORE, [1] MEM, [2] ETH, [3] FE0,
                                          [4] FE1, [5] FE2: reset that domain.
                                          Read: the same bits show which domains
                                          are in reset now
0x000C CLOCK_STATUS     RO     0          [0] board PLL locked, [3:1] front-end
                                          clock present (0 to 2), [6:4]
                                          front end ready
====== ================ ====== ========== =========================================

2.4 Link and sequencer registers
--------------------------------

The following table gives the registers of the links and of the sequencer.
They are reset by a reset of the core domain.

====== ================ ====== ========== =========================================
Offset Name             Access Reset      Fields
====== ================ ====== ========== =========================================
0x0010 SCRATCH          RW     0          [31:0] free for bus tests
0x0020 ROUND_TRIP       S      0          [10:0] L, window start in samples
0x0024 TX_ENABLE        S      0xFFF      [11:0] port may transmit during a run
0x0028 RX_ENABLE        S      0xFFF      [11:0] port captures
0x002C LINK_CONTROL     S      0x6        [3:0] TRAIN_LOG2, phase training dwell
                                          of 2^(n+1) frames and data lane
                                          dwell of 2^L samples per tap, L = n
                                          limited to 6 to 10, taken by each
                                          link when it next locks, [6:4]
                                          FE_RESET, drives ``fe_reset_n[N]``
                                          low. A change of an FE_RESET bit
                                          relocks and retrains that front end
0x0030 LINK_STATUS0     RO/W1C 0          [0] PLL lock, [1] trained, [2]
0x0034 LINK_STATUS1                       aligned, [3] armed, [4] running, [5]
0x0038 LINK_STATUS2                       refill active, [6] lost since last
                                          ready, [7] lost (sticky), [8] ready,
                                          [9] running as the sequencer sees it (equal to [8]),
                                          [10] clock present, [11] watchdog
                                          reset active, [15:12] data lane 3 to
                                          0 trained, [16] LOST, W1C (clears
                                          [7]), [20:17] data lane 3 to 0 quiet,
                                          [31:24] times ready, saturating
0x0040 SEQ_CONTROL      RW/W1P 0          [0] START (W1P), [1] ABORT (W1P),
                                          [5:4] OPERATION: 0 measure, 1 store
                                          reference, 2 noise, 3 refused, [9:8]
                                          STANDARD: 0 open, 1 short, 2 load
0x0044 SEQ_STATUS       RO/W1C 0          [0] BUSY, [1] DONE (W1C), [2]
                                          SYMBOL_WRITE_ALLOWED, [7:4] state
                                          (Section 3.1), [27:16] ports still
                                          active
0x0048 SEQ_ERROR        W1C    0          [0] START_BUSY, [1] BAD_STANDARD,
                                          [2] BAD_AVG_LOG2, [3] NO_PORT, [4]
                                          NO_REFERENCE, [5] FRONT_END_LOST, [6]
                                          POST_ERROR, [7] ABORTED, [8]
                                          SETTINGS_REJECTED, [9]
                                          SYMBOL_REJECTED, [10] BAD_OPERATION,
                                          [11] RX_DISABLED
0x004C PORT_MASK        S      0          [11:0] ports of the next run
0x0050 AVG_LOG2         S      0          [4:0] n, 2^n symbols averaged, 0 to 16
0x0054 SETTLE           S      2          [7:0] kept symbols skipped first
0x0058 DEN_FLOOR        S      48         [6:0] calibration mask floor exponent
0x005C SEARCH_WINDOW    S      0x07FE0001 [10:0] SEARCH_START, [26:16]
                                          SEARCH_STOP
0x0060 REF_OPEN         RO     0          [11:0] open reference stored, per port
0x0064 REF_SHORT        RO     0          [11:0] short reference stored
0x0068 REF_LOAD         RO     0          [11:0] load reference stored
0x0070 PORT_FLAGGED     RO     0xFFF      [11:0] port's front end not ready
0x0074 MERGE_DISTANCE   S      48         [7:0] event merge distance in samples
0x0078 NOISE_SHIFT      S      2          [1:0] lane input shift s of noise runs
0x00A0 LANE_TRAIN_LO0   RO     0          front end N at 0x00A0 + 8N, lanes 0
0x00A8 LANE_TRAIN_LO1                     and 1: [6:0] lane 0 DELAYF tap,
0x00B0 LANE_TRAIN_LO2                     [10:8] lane 0 MSB position m, two's
                                          complement, [14] lane 0 quiet, [15]
                                          lane 0 trained, [31:16] lane 1 in the
                                          same layout
0x00A4 LANE_TRAIN_HI0   RO     0          front end N at 0x00A4 + 8N, lanes 2
0x00AC LANE_TRAIN_HI1                     and 3 in the layout of LANE_TRAIN_LO
0x00B4 LANE_TRAIN_HI2
0x00B8 LINK_LOSS_CAUSE  RO/W1C 0          front end N in [8N+2:8N]: cause of
                                          its last link loss, 0 none, 1 clock
                                          loss, 2 settings time-out, 3
                                          training failure, 4 stall watchdog.
                                          [8N+7] W1C, reads 0, clears the code
                                          of front end N
====== ================ ====== ========== =========================================

The lane fields hold the lane words of the front end's last completed
data lane scan (specification, Section 4.7) and read 0 until a scan has
completed after the link's last release. They are held in the link, so a
reset of the core domain alone leaves them, as it leaves the link's
training. The causes of ``LINK_LOSS_CAUSE`` are
defined in the specification, Section 4.6. A later loss overwrites the
code, a loss in the same cycle as a host clear leaves the new code, and a
reset of the core domain clears every code.

A reference is marked stored when its STORE_REF command ends without
error (Section 3.1). Every mark is cleared by a change of ``ROUND_TRIP``, by a reset of
the memory domain and by a reset of the core domain, because the stored
references then no longer match the capture or may be lost.

2.5 Tables
----------

The tables are settings (S), held in block RAM with no reset. The
following table gives them.

=============== ====== ================================================
Offset          Name   Contents
=============== ====== ================================================
0x0400 + 4i     T[i]   i = 0 to 63, [17:0] event threshold for samples
                       32i to 32i + 31, unsigned. Reads return bit 17
                       repeated in [31:18]
0x0500 + 16i    P[i]   i = 0 to 15, [15:0] position p_i, 1/16 sample
0x0504 + 16i    LEN[i] [15:0] length l_i in decimetres
0x0508 + 16i    SL[i]  [16:0] slope s_i, decimetres per 1/16 sample, Q.16
0x050C + 16i    LB[i]  [15:0] lead lobe offset d_i in 1/16 sample, zero
                       when the entry has no lobe data, [31:16] its slope
                       e_i per 1/16 sample, Q.16
=============== ====== ================================================

The delay-to-length table ends at the first entry whose position is not
above that of the entry before it. LB[i] is read only behind a bridged
tap (specification Section 13.4).

2.6 Per-port results
--------------------

Port p (0 to 11) has 20 result words at 0x1000 + 0x80 p + 4w. They are
written by post-processing at the end of each CALIBRATE of the port and
are not reset. ``FLAGS.RESULT`` shows whether they belong to the last
run. The following table gives the words.

======= ================ ================================================
Word w  Name             Fields
======= ================ ================================================
2e      EVENT_POSITION   e = 0 to 7, [15:0] position in 1/16 sample,
                         [16] polarity, 0 maximum, 1 minimum
2e + 1  EVENT_AMPLITUDE  [31:0] r[n], sign-extended from 18 bits
16      EVENT_COUNT      [7:0] events found (saturating at 255), [11:8]
                         events reported, [12] loop length valid, [13]
                         TAP_AMBIGUOUS
17      LOOP_LENGTH      [31:0] length in decimetres
18      MASKED_COUNT     [9:0] masked tones among 1 to 1023
19      FLAGS            [0] LOST, [1] ABORTED, [2] AVG_OVERFLOW, [3]
                         NO_REFERENCE, [4] POST_ERROR, [5] RESULT,
                         [8] LANE_OVERFLOW, [9] RX_DISABLED, [10]
                         NOISE_RECORD, [16] CAL_OVERFLOW, [17]
                         MASK_FLAG, [18] REFLECTOGRAM_OVERFLOW, [19]
                         REFERENCE_OVERFLOW, [20] MEASUREMENT_OVERFLOW,
                         [21] ROUND_TRIP_ERROR, [22] NOISE_REFERENCE
======= ================ ================================================

TAP_AMBIGUOUS is set when the loop-end rule found a bridged tap. The
reflectogram does not show which of the two branches behind the junction
is the tap, so LOOP_LENGTH then assumes that the tap is the shorter one.

Bits [10:0] of FLAGS come from the sequencer and the lanes and are valid
for the last run of the port. They are cleared by ``START``.
RX_DISABLED marks a masked port whose ``RX_ENABLE`` bit was clear at the
``START`` (Section 3.1). NOISE_RECORD is set when the last run was a
noise run that stored the port's noise record. LANE_OVERFLOW is set when
a symbol that the port's averager counted in the last run saturated in
its lane, in the transform or, in a noise run, in the input shift.
Windows discarded by the guard or skipped by ``SETTLE`` do not set it. In
a noise run AVG_OVERFLOW reports a saturated power sum.

Bits [31:16] are written with the other words, at the end of each
CALIBRATE, and a ``START`` leaves them. ROUND_TRIP_ERROR is set when a
reference was stored with another L than ``ROUND_TRIP`` (specification
Section 10.7), and NOISE_REFERENCE when one of the port's references
carries the noise mark (specification Section 21.6). In both cases the
calibration is refused, words 0 to 18 are written as zero and POST_ERROR
is set.

2.7 Symbol window
-----------------

The test symbol is held in 2048 words at 0x2000 + 4i (i = 0 to 2047),
[13:0] two's complement sample i. Reads return the sample sign-extended
to 32 bits. A write changes the player's master copy and, in the same
cycle, the TX copy of every ready link and of every link whose refill has
ended but that is not yet ready. A link in reset or in its refill gets the
whole master copy before it becomes ready again. Writes are allowed only
while ``SEQ_STATUS.SYMBOL_WRITE_ALLOWED`` is set, which is while the
sequencer is idle and every running link has acknowledged the last
settings change, so that the change is in force (Section 2.2).

2.8 Trace registers
-------------------

The following table gives the registers of the trace unit. They can be
written while the sequencer runs and are reset by a reset of the core
domain. The ring and the recording rules are given in the specification,
Section 14.10.

====== ================ ====== ========== =========================================
Offset Name             Access Reset      Fields
====== ================ ====== ========== =========================================
0x0080 TRACE_CONTROL    RW     0          [0] ENABLE: a write from 0 to 1 starts a
                                          trace, a write of 0 ends it. Cleared by
                                          the unit when the limit is reached
0x0084 TRACE_SELECT     RW     0          [4:0] tap recorded
0x0088 TRACE_LIMIT      RW     0          [23:0] words to record, 0 for no limit
0x008C TRACE_STATUS     RO     0x2        [0] RECORDING, [1] DRAINED, [2] GAP,
                                          [3] WRAPPED, [4] STARTING (waiting for
                                          the ring restart), [31:16] words lost,
                                          saturating
0x0090 TRACE_WORDS      RO     0          [31:0] words recorded since the start,
                                          saturating, including lost words
====== ================ ====== ========== =========================================

A write of 1 to ``ENABLE`` while it reads 1 has no effect. A write of 0
while ``STARTING`` is set cancels the start, and nothing is recorded. A
cancel while the unit still waits for the previous trace to drain leaves
the counts of that trace. A cancel once the ring restart has been
requested completes the restart, so the trace reads as empty, with
``TRACE_WORDS``, ``GAP`` and the lost count zero.
``TRACE_SELECT`` and ``TRACE_LIMIT`` can change during a trace. A new
limit at or below ``TRACE_WORDS`` ends the trace in the next cycle.

3 Engine Boundary
=================

3.1 Measurement sequence
------------------------

A run is started by a write of ``SEQ_CONTROL`` with ``START`` set. The
sequencer takes ``PORT_MASK``, ``OPERATION``, ``STANDARD`` and, for a
noise run, ``NOISE_SHIFT``. An operation of 3, a standard of 3 (for a
reference store) or an ``AVG_LOG2`` above 16 ends the run at once with
``BAD_OPERATION``, ``BAD_STANDARD`` or ``BAD_AVG_LOG2``, in that order of
precedence, and sets no other error bit. Otherwise the sequencer drops
every masked port whose front end is not ready (``LOST``), every masked
port whose ``RX_ENABLE`` bit is clear (``RX_DISABLED``, which also sets
``SEQ_ERROR.RX_DISABLED``) and, for a measurement, every masked port
without all three references (``NO_REFERENCE``, which also sets
``SEQ_ERROR.NO_REFERENCE``). A port can carry more than one of these
flags. With no port left the run ends at once with ``NO_PORT``. The
port flags ``LOST``, ``RX_DISABLED`` and, for a measurement,
``NO_REFERENCE`` are set for the masked ports whenever a run is refused,
by ``BAD_OPERATION``, ``BAD_STANDARD``, ``BAD_AVG_LOG2`` or ``NO_PORT``.

The run then goes through these steps:

1. The transmitters of the active ports are enabled (``TX_ENABLE`` and
   the mask). The sequencer waits until every ready front end, with or
   without an active port, has acknowledged the last change of its
   settings, which it does at its next symbol boundary, once they are in
   force (Section 2.2).
2. After a guard of 607 us (32,768 core cycles in the image), which keeps
   windows captured before the change out of the average (specification
   Section 21.2), every active averager is started with ``SETTLE`` and
   ``AVG_LOG2`` and the sequencer waits for all of them.
3. The transmitters are stopped.
4. Port by port in increasing order, STORE_REF(port, STANDARD) or
   STORE_MEAS(port) then CALIBRATE(port) is given to post-processing.
   A command ends once post-processing has ended it and its writes have
   reached the SDRAM, and the next one follows.
5. Once every write of the run has reached the SDRAM, ``BUSY`` falls and
   ``DONE`` is set, so a host block read issued after ``DONE`` returns the
   stored records.

A noise run (``OPERATION`` = 2) clears the transmit enables of every
port of every front end in step 1, starts the averagers in power mode in
step 2 and gives STORE_NOISE(port) in step 4. From its ``START`` until
``BUSY`` falls the lanes shift their input by ``NOISE_SHIFT``. A port
whose noise record has been stored gets ``NOISE_RECORD``. The noise
record and its conversion to dBm/Hz are given in the specification,
Section 21, together with the outcome of each event that can meet a
noise run.

A front end that stops being ready during steps 1 and 2 has its active
ports aborted at their averagers, removed from the run and marked
``LOST``, and ``SEQ_ERROR.FRONT_END_LOST`` is set. This includes a front
end that is reset because it did not acknowledge the enables in step 1.
The other ports continue, and a run whose every front end is lost goes
on through steps 3 to 5 with no port left. A loss in steps 3 and 4 has no
effect on the run. ``ABORT`` stops the run after the command in
progress, marks every port without a result, a stored reference or a
stored noise record ``ABORTED`` and sets ``SEQ_ERROR.ABORTED``.

A port gets ``RESULT`` when its CALIBRATE ends without error, so a
reference store and a noise run leave it clear. A command fails when it
ends with ``cmd_error``, when a reset of the memory domain begins between
its offer and its end, or when the engine's memory client port reports a
transfer lost to a memory reset in that time. A failed command marks its
port ``POST_ERROR`` and sets ``SEQ_ERROR.POST_ERROR``, and it stores no
reference mark and no noise record. A measurement gives no CALIBRATE to a
port whose STORE_MEAS failed or whose reference marks are clear by the end
of its STORE_MEAS, as after a memory reset in the run, and marks that port
``POST_ERROR`` too. A command that is offered while the memory domain is
already in reset waits for the memory and does not fail for it.

The following table gives the sequencer states shown in
``SEQ_STATUS`` bits 7 to 4 and in trace tap 26.

===== ============ ========================================================
Code  State        Step
===== ============ ========================================================
0     IDLE         no run, ``BUSY`` clear
1     APPLY        step 1, waiting for the front ends
8     GUARD        step 2, the transient guard
2     AVERAGE      step 2, the averagers run
3     STOP         step 3, one cycle
4     NEXT_PORT    step 4, choosing the next port
5     ISSUE        step 4, command offered to post-processing
6     WAIT_CMD     step 4, command running, then until its writes have
                   reached the SDRAM
7     FINISH       step 5, until the last write has reached the SDRAM,
                   then flags and ``DONE``
===== ============ ========================================================

3.2 Domain resets
-----------------

A write of ``RESET`` resets each selected domain alone for 16 core cycles,
after the response to the write has been taken. The effect of each domain
reset is given in the specification, Section 17.2, and the supervision of
the front ends in its Section 16.4. The reset button and a loss of lock of
the board PLL reset every domain.

4 Host Protocol
===============

4.1 Addressing
--------------

The host port answers on one MAC address, one IPv4 address and one UDP
port, set by the parameters of ``selt_eth_host``. The following table
gives the values of the image.

================ ======================= ==========================
Parameter        Value                   Use
================ ======================= ==========================
``LOCAL_MAC``    02:53:45:4C:54:01       frames to it or to broadcast
``LOCAL_IP``     192.168.1.50            ARP target, IPv4 destination
``LOCAL_PORT``   4660                    UDP destination of requests
``QUIET_CYCLES`` 25,000,000              quiet time after a reset,
                                         200 ms at 125 MHz
================ ======================= ==========================

An ARP request (operation 1, Ethernet and IPv4) for ``LOCAL_IP`` is
answered with an ARP reply to the sender. A request is an IPv4 datagram
without options (header length 5), not fragmented (MF 0, offset 0), of
protocol 17, to ``LOCAL_IP`` and ``LOCAL_PORT``. Its header checksum must
be correct, and its UDP checksum must be correct unless it is zero. Any
other frame is dropped without reply, as is a frame received with RX_ER,
a frame with a bad FCS, a frame shorter than 64 or longer than 1522
bytes, and a frame with a VLAN tag. The reply goes to the MAC address, IPv4 address and UDP port that the
request came from, with source port ``LOCAL_PORT``, DF set, TTL 64,
identification 0 and UDP checksum 0.

4.2 Request
-----------

The request is the UDP payload. Every field is big-endian. The following
table gives the request header.

====== ===== ============ ====================================================
Offset Bytes Field        Value
====== ===== ============ ====================================================
0      2     MAGIC        0x5E17, otherwise the datagram is dropped
2      2     SESSION      chosen by the host per session
4      2     SEQUENCE     advanced by one per new request of the session
6      1     FLAGS        bit 0 OPEN: opens a session, bits 7 to 1 sent as
                          zero and ignored
7      1     COUNT        number of items, 0 to 120
8      12 n  items        item k at offset 8 + 12 k
====== ===== ============ ====================================================

The UDP payload must be exactly 8 + 12 COUNT bytes long. The first
request of a session sets OPEN, and so do its retries. After a reset of
the port every request is answered with ``SESSION_CLOSED`` until a
request with OPEN set arrives after the quiet time. The rule is given in
the specification, Section 15.2. The following table gives the item
format.

====== ===== ============ ====================================================
Offset Bytes Field        Value
====== ===== ============ ====================================================
0      1     OPCODE       see the opcode table
1      1     reserved     ignored
2      2     LENGTH       words of a block read, 1 to 256, otherwise ignored
4      4     ADDRESS      register byte address (bits 1:0 zero) or SDRAM
                          word address (bits 31:24 zero)
8      4     DATA         value of a register write, otherwise ignored
====== ===== ============ ====================================================

The following table gives the opcodes.

====== ============== ======================================================
Opcode Name           Action
====== ============== ======================================================
0x01   REG_READ       one register bus read of ADDRESS
0x02   REG_WRITE      one register bus write of DATA to ADDRESS
0x03   BLOCK_READ     LENGTH SDRAM words from ADDRESS upward, ADDRESS +
                      LENGTH at most 2^24
====== ============== ======================================================

4.3 Reply
---------

The reply is the UDP payload of the answer. The following table gives the
reply header.

====== ===== ============ ====================================================
Offset Bytes Field        Value
====== ===== ============ ====================================================
0      2     MAGIC        0x5E17
2      2     SESSION      copied from the request
4      2     SEQUENCE     copied from the request
6      1     STATUS       see the status table
7      1     FLAGS        bit 0 FRESH: nothing was kept when the request
                          arrived, because the port was reset
8      2     COUNT        items in the reply, COUNT of the request when STATUS
                          is OK or ITEM_ERROR, otherwise 0
10     ...   item results in request order
====== ===== ============ ====================================================

The following table gives the format of one item result.

====== ====== ============ ===================================================
Offset Bytes  Field        Value
====== ====== ============ ===================================================
0      1      OPCODE       copied from the item
1      1      ITEM_STATUS  see the item status table
2      2      BYTES        data bytes that follow: 4, 0 or 2 LENGTH
4      BYTES  DATA         REG_READ value, or the block words in address
                           order, each big-endian
====== ====== ============ ===================================================

The following table gives the request status.

====== ============== ======================================================
Value  Name           Meaning
====== ============== ======================================================
0x00   OK             every item ran without error
0x01   BAD_REQUEST    length, COUNT, opcode, alignment or block range wrong,
                      no item ran
0x02   TOO_LONG       the reply would exceed 1472 bytes, no item ran
0x03   ITEM_ERROR     every item ran, at least one has a nonzero status
0x04   SESSION_CLOSED no session is open since a reset of the port, no
                      item ran
====== ============== ======================================================

The following table gives the item status.

====== ============== ======================================================
Value  Name           Meaning
====== ============== ======================================================
0x00   OK             done
0x01   BUS_ERROR      ``reg_rsp_error``: unmapped, or the target in reset,
                      read value 0
0x02   BUS_RESET      core_clk in reset, the access may or may not have
                      been made, read value 0
0x03   MEM_ABORT      the block read was aborted by a memory reset, words
                      not delivered read as 0
====== ============== ======================================================

4.4 Limits
----------

The reply payload is 10 bytes plus 4 + BYTES per item and may not exceed
1472 bytes, so that the reply fits one 1514-byte frame. One block read
item carries at most 256 words, and one reply at most 725 block words
(three items of 256, 256 and 213 words). Larger reads take several
requests. Requests are taken one at a time, and the next frame is taken
only after the reply has been sent.

4.5 Ordering
------------

The items of one request run in order, each after the previous one has
finished, so a read after a write of the same register returns the
written value. A request runs only after the previous one has finished.
A block read and engine or trace writes to the same SDRAM words meet in
the memory arbiter, and their order there is free, so a block read of a
region that a running measurement writes may return a mix of old and new
words. The repeat rule and its limits are given in the specification,
Sections 15.2 and 15.3.

The averagers have no register window. Their sums reach the host only
through the measurement records that STORE_MEAS writes after averaging has
ended (step 4 of Section 3.1), so a block read of a port's measurement
record while that port still accumulates returns the previous run's record,
and a block read during STORE_MEAS may return a mix of the two runs.
Post-processing reads an averager only after its run has ended, and a read
that meets a tone update in the same cycle is retried (specification 8.4).
