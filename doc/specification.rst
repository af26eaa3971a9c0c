=====================================================
SELT Engine and Prototype Image Specification
=====================================================

1 Design
========

The single-ended line test (SELT) engine measures the echo of one known
2048-sample DMT symbol on each of twelve VDSL2 lines. It transforms each
captured symbol per tone, averages it coherently, removes the front end by
open-short-load calibration and inverse-transforms the corrected reflection
into a reflectogram with an event list and a loop length.

The engine is written for silicon. Memories, clock gates and dividers are
reached only through wrappers, each with an FPGA variant and a generic
variant. A read of ``selt_ram_sdp`` from the address written at the same
edge returns the old word, in both variants. The prototype image places the engine on an LFE5U-85F, speed grade
7, CABGA554, together with three LVDS front-end links, a 256-Mbit SDRAM, a
trace unit and a gigabit Ethernet host port.

The engine boundary is a per-port sample stream, a 32-bit register bus, a
reference memory port and a trace tap bus. The interface
document give the signals.

The bit-exact model in ``model/selt`` computes every engine result with the
arithmetic of this specification. Where this document and the model
disagree, the RTL follows the model and the document is corrected.

2 Modes and Clocks
==================

2.1 Modes
---------

The engine has two modes that differ only in which captured symbols are
used and in the core clock frequency. The arithmetic is identical, so the
same kept symbols give the same results bit for bit.

The following table gives the two modes.

=============== ============ ==================================== ==============
Mode            core_clk     Kept symbols                          Used in
=============== ============ ==================================== ==============
Silicon         108 MHz      every captured window                 engine bench
Prototype       54 MHz       windows starting with counter bit 11  image, benches
                             equal to zero
=============== ============ ==================================== ==============

The image is built in prototype mode only. The mode is a build parameter
(``SILICON_MODE``) and is readable in the ``BUILD`` register. A build of
the image with silicon mode set stops at elaboration.

2.2 Clocks
----------

The clocks of the image are listed below. Sections 4.5 and 17.1 give the
PLL settings.

=============== =============== ======================================================
Clock           Frequency       Use
=============== =============== ======================================================
core_clk        54 MHz          engine, register bus, trace taps
mem_clk         108 MHz         SDRAM controller, arbiter, trace writer
feN_eclk        247.296 MHz     edge clock of front end N (N = 0, 1, 2)
feN_sclk        70.656 MHz      link logic of front end N, bridge write side
eth_rx_clk      125 MHz         MAC receive
eth_tx_clk      125 MHz         MAC transmit
=============== =============== ======================================================

One converter sample takes exactly two feN_sclk cycles. Logic at the sample
rate runs on feN_sclk with a sample phase signal (``sample_phase``), which
is 0 in the cycle that carries bits 13 to 7 of a sample and 1 in the cycle
that carries bits 6 to 0.

3 Symbol Timing and Round-Trip Latency
======================================

3.1 Sample counter
------------------

Each link holds a 12-bit sample counter that advances once per sample.
The counter starts at zero in the first sample after the link has taken
its settings (Section 4.4). The TX symbol boundary is at counter modulo
2048 equal to zero. The transmitter sends test-symbol sample
``s[counter mod 2048]`` on every enabled port.

3.2 Capture window
------------------

The capture window of every port starts at counter modulo 2048 equal to
the round-trip register ``ROUND_TRIP`` (L, 0 to 2047), which is common to
all ports, and spans 2048 consecutive samples. Sample i of the window is
the receive sample taken at counter value ``start + i``. In prototype mode
a window is kept when counter bit 11 is zero at its start. In silicon mode
every window is kept.

3.3 Latency
-----------

The round-trip latency is the number of samples from the TX symbol
boundary to the receive sample that carries the echo of TX sample 0 for
a zero-delay echo. It is the sum of the fixed pipeline depths of the link
and the front end's own latency. It depends on no core state, no lane
schedule and no reset other than the link's own. L is set by the host to
this latency so that the window is aligned to the symbol. Because the
echo is periodic, any other L gives a cyclic shift of the captured symbol
and a linear phase on every tone, which calibration removes only if L is
the same for the references and the measurement.

3.4 Speed Bridge
----------------

Each port has a speed bridge ``selt_bridge`` from the link clock to
core_clk. It holds two symbol slots of 2048 16-bit samples (4096 x 16 in
four block RAMs). The link writes every sample of a capture window with
its window index and the kept flag of that window. A kept window that
starts while the next slot is free is written into it, and the slot
becomes ready when sample 2047 has been written. The slots are filled and
read in turn. A kept window that finds the next slot still full is
dropped and sets the sticky ``overrun`` flag. A window whose index
sequence breaks, because the link stopped or was reset in mid-window,
never becomes ready, and the next window reuses its slot.

The lane always sees the oldest ready slot. Its ports are listed below.

================ ======= ======================================================
Port             Width   Meaning
================ ======= ======================================================
core_time        16      shared core_clk counter, the same for all bridges
slot_ready       1       the oldest slot holds a complete kept window
slot_stamp       16      ``core_time`` 2 to 4 cycles after its last write
rd_en, rd_addr   1, 11   read sample ``rd_addr`` of the oldest ready slot
rd_data          16      sign-extended sample, 2 cycles after ``rd_en``
slot_release     1       free the oldest slot, ignored when none is ready
overrun          1       sticky, a kept window was dropped
slot_abort       1       the bridge is held in reset, a read in progress is lost
================ ======= ======================================================

A release shows on ``slot_ready`` and ``slot_stamp`` in the next cycle.
A reset of either side clears both sides. Each side leaves reset three
cycles of its own clock after both resets are released, so ``slot_ready``
stays low until both sides are out of reset. A write or a release in
those three cycles is ignored. The link never sends a window that early,
because it trains and aligns after every reset of its own.

4 Front-End Link
================

4.1 Serial format
-----------------

Each front end sends 14-bit two's complement samples on one LVDS pair per
port and direction, seven bits per feN_sclk frame, MSB first, at
494.592 Mb/s. The forwarded clock is at the sample rate (35.328 MHz) with
seven bit times high and seven low. A high clock lane marks the first
half of a sample (bits 13 to 7). The image forwards its own TX clock in
the same format, generated from the same edge clock.

4.2 Phase training
------------------

The front end's PLL gives feN_eclk at 247.296 MHz (bit rate divided by
two) with a dynamic phase in steps of one eighth of a VCO period
(253 ps at a 494.592 MHz VCO). The link deserializes the clock lane with
its own 7:1 gearbox, steps the phase over one bit time and records at each
step whether the clock lane word is stable and equal to all ones or all
zeros for a programmable number of frames. It then takes the middle of
the longest stable run and holds it. Section 4.3 follows.

4.3 Word alignment
------------------

After phase training the link pulses the CLKDIVF ``ALIGNWD`` input until
the clock lane reads ``1111111`` then ``0000000`` on consecutive frames.
Alignment shifts the shared feN_sclk, never a single lane, so the TX
framing is tied to the front end's clock as well. The result is the same
after every relock. After alignment the link trains every data lane
against its own eye (Section 4.7) and only then waits for settings.

4.4 Settings and ready
----------------------

The link holds the settings ``ROUND_TRIP``, the TX and RX port enables and
the kept-symbol rule. At every release of the link reset, and after every
core reset, the core side sends all settings to the link unconditionally
and refills the link's TX copy of the symbol from the player's master
copy. The sample counter starts and the link reports ready only after the
link has acknowledged the settings and the refill. Any later settings
change is carried by the same handshake and is put in force at a symbol
boundary. The link acknowledges a request only once its settings are in
force (when the sample counter starts at bring-up, at the symbol boundary
for a later change), so an acknowledge tells the core side that the
change has taken effect. A link that does not acknowledge within
``SETTINGS_TIMEOUT`` is reset as a lost link (Section 4.6).

4.5 Implementation
------------------

The link ``selt_fe_link`` is built from the ECP5 primitives below. The
forwarded clock pad feeds both the PLL and the clock lane gearbox. In the
device the pad's input wire reaches the PLL reference mux and the
IOLOGIC of the same site by fixed connections, so the PLL input keeps its
dedicated path and no setting of one load excludes the other. nextpnr
packs an IDDR71B only when it is the single load of its pad, so the clock
lane gearbox is instantiated as the IOLOGIC cell itself in 7:1 receive
mode and placed on the pad's site by the ``CLOCK_LANE_BEL`` parameter.
The site must move with the pin, which ``flow/check_pins.py`` checks
against the LPF. The two links on the left side
need edge clocks 0 and 1 with their own CLKDIVF. nextpnr gives edge clock
1 only to a clock that passes an ECLKBRIDGECS, so one of the two left
links is built with ``EDGE_BRIDGE`` set, which inserts the bridge between
the PLL and the ECLKSYNCB.

=============== ================================== ===========================
Primitive       Setting                            Use
=============== ================================== ===========================
EHXPLLL         CLKI_DIV 1, CLKFB_DIV 7,           VCO 494.592 MHz, CLKOP is
                CLKOP_DIV 2, CLKOS_DIV 2,          the feedback, CLKOS is
                dynamic phase on CLKOS             feN_eclk
ECLKBRIDGECS    only with ``EDGE_BRIDGE``          selects edge clock 1
ECLKSYNCB       STOP from the supervisor           edge clock start and stop
CLKDIVF         DIV 3.5                            feN_sclk, word alignment
DELAYF          DEL_MODE USER_DEFINED,             RX data lane delay between
                DEL_VALUE 0, dynamic               pad and IDDR71B, one per
                LOADN, MOVE, DIRECTION             lane (Section 4.7)
IOLOGIC         MODE IDDRXN, IDDRXN.MODE IDDR71,   clock lane 7:1 receive on
                BEL ``CLOCK_LANE_BEL``             the PLL input pad
IDDR71B         4 RX data lanes                    7:1 receive, A or C sites
ODDR71B         TX clock, 4 TX data lanes          7:1 transmit, A/B pairs
=============== ================================== ===========================

The following table gives the clock lane site of each front end and the
PLL that takes the same pad. Both reference inputs of each PLL
(``REFCLK0`` and ``REFCLK1`` of its reference mux) reach the pad, and
which one is used is nextpnr's choice, so no index is fixed here.

========= ===== =================== ======================
Front end Pad   ``CLOCK_LANE_BEL``  PLL
========= ===== =================== ======================
0         C2    X0/Y11/IOLOGICA     ULC, X1/Y4/EHXPLL_UL
1         W2    X0/Y92/IOLOGICC     LLC, X2/Y94/EHXPLL_LL
2         C25   X126/Y11/IOLOGICA   URC, X125/Y4/EHXPLL_UR
========= ===== =================== ======================

Phase training starts from the PLL's reset phase. At each of eight steps
the link waits 32 feN_sclk cycles and then observes ``2 * 2^TRAIN_LOG2``
frames. A step is stable when every clock lane word is the complement of
the one before, which holds at any word alignment and fails when a bit is
sampled on an edge. The longest run of stable steps is taken cyclically,
so a run that crosses the end of the sweep keeps its physical position.
Its middle is a step from 0 to 14 counted from the reset phase, where 8
and above lie one bit later. The link moves the phase there with further
single steps and holds it. Training fails when no step is stable. With
``TRAIN_LOG2`` = 4 it takes about 560 feN_sclk cycles.

Each ``ALIGNWD`` pulse holds CLKDIVF for one feN_eclk period, which moves
the frame boundary by two bits, so seven pulses visit every position. The
link pulses, waits 32 cycles and checks ``2 * 2^TRAIN_LOG2`` frames for
``1111111`` and ``0000000`` in turn. It gives up after 14 pulses. After
alignment a frame is bad when its clock lane word differs from the
expected one or is not the complement of the word before it, and four bad
frames in a row are a link fault. A clock lane stopped at a constant
level therefore faults within four frames, even while the PLL keeps
LOCK.

The sample counter, TX read and capture window follow Section 3. The TX
copy (2048 x 14, ``selt_ram_2clk``) is written in core_clk and read one
frame ahead in feN_sclk. A port whose TX enable is clear sends zero. The
fixed pipeline delays are listed below. They were measured in the link
testbench (first lock of the ``relock`` run of ``make link-test`` on
58d95b8) with the testbench front end's default board delays.

============================= ================================ ============
From                          To                               Delay
============================= ================================ ============
feN_sclk edge that starts     TX clock rising edge of s[k] at  29.9 ns,
counter value k               the pins                         2.11 cycles
start of a sample's slot at   window output of that sample     98.7 ns,
the front end, where it sends                                  6.98 cycles
the sample's first bit
============================= ================================ ============

With the testbench front end, which takes each decoded TX sample into its
converter at its next slot, the round trip is the front end's echo delay
plus 4 samples, the same on all four ports and after every relock.

Each data lane is sampled through its own DELAYF at the tap and bit
offset found by lane training, and the receive budget is given with it in
Section 4.7. The RX delay in the table above includes the one sample by
which the window stream waits for the lane samples (Section 4.7).

4.6 Link Reset and Clock Loss
-----------------------------

A supervisor in core_clk owns the PLL reset, the edge clock STOP, the
CLKDIVF and gearbox reset and the release of the feN_sclk reset. The
supervisor, its clock monitor and the status synchronizers are reset by
the link's own reset only. A core reset resets the core side (the
settings handshake, the session level, the refill and both lost flags),
so the link keeps its PLL, phase, alignment and lane training and only
runs the settings session again (Section 17.2). A link reset, for example
from the stall watchdog, leaves the lost flags set. The supervisor's
states are listed below.

=========== ======================================================== ============
State       Action                                                   Leaves after
=========== ======================================================== ============
RESET       PLL, CLKDIVF and gearboxes in reset, STOP high           64 cycles
LOCK        PLL out of reset, waits for LOCK                         LOCK, or
                                                                     2^20 cycles
                                                                     to RESET
UNRESET     releases CLKDIVF and the gearboxes, edge clock stopped   16 cycles
START       releases STOP                                            16 cycles
CHECK       waits for one complete clock monitor window              monitor
UP          releases the feN_sclk reset                              a fault or a
                                                                     settings
                                                                     time-out
=========== ======================================================== ============

The clock monitor counts both edges of feN_sclk divided by 16 over 512
core_clk cycles and expects 83 at 54 MHz, within 10%. A lost LOCK, a
monitor count out of range and a link fault (phase training failed, no
alignment, lane training failed, framing lost) all return the supervisor
to RESET and set the lost flags in ``link_status``, and so does a
settings handshake that overruns ``SETTINGS_TIMEOUT`` (below). A front
end that loses its clock therefore retrains and realigns by itself when
the clock returns.

A change of the link's ``FE_RESET`` bit (interface document,
``LINK_CONTROL``) in either direction returns the supervisor to RESET
without setting the lost flags, so the link relocks and trains again on
the front end's new output. A core reset that clears a set ``FE_RESET``
bit is such a change. A link whose front end is held in reset sees quiet
lanes and stays in lane training (Section 4.7), so it does not report
ready.

Settings cross to feN_sclk with a four-phase request and acknowledge. The
20-bit payload register in core_clk has no reset and changes only while
the request is low and acknowledged low, so a core reset never changes it
under a capture. Every bring-up, after a release of the link reset or a
core reset, runs the steps below.

1. The link trains, aligns and waits. A request that is already high is
   acknowledged and discarded, and only after the request has been seen
   low is the link armed.
2. While the link is not running, the core side raises
   ``txcopy_refill_req``. The player writes addresses 0 to 2047 in order,
   repeating while the request is high, and the request drops after a
   complete pass.
3. When the link is armed and the refill is complete, the core side takes
   the current settings into the payload and raises the request.
4. The link takes the payload. At the next first-half frame it puts the
   payload in force, starts the sample counter, reports running and
   raises the acknowledge, all in the same feN_sclk cycle.
5. The core side drops the request and the link then drops the
   acknowledge. ``link_ready`` rises when the handshake is idle.

The core side holds a session level that is low from a core reset until
the link has left the running state. A link that sees it low stops the
counter, silences its transmitters and waits again, keeping its trained
phase and alignment, so a core reset alone ends with the register file's
reset settings in every link. TX copy writes are taken while the link is
not running or while all its TX enables are clear and no change is
pending, which the link shows on ``txcopy_accept``.

A settings change while running is taken into a holding register and put
in force in the sample after counter modulo 2048 equals 2047. The link
raises the acknowledge in that same cycle, so an acknowledge always means
that the change is in force. A change taken in the boundary cycle itself
waits for the next boundary. A window in progress finishes with the
settings of its start. Changes that arrive on ``cfg_update`` while a
handshake runs are kept as pending and sent together in the next
handshake, with the settings current at its request.

The core side gives the sequencer ``settings_current``, which is high
while the link is ready, no change is pending or arriving on
``cfg_update``, and the handshake is idle (request low, acknowledge seen
low). The last request has then been acknowledged, so every setting that
the core side has been given is in force in the link.

A handshake must return to idle within ``SETTINGS_TIMEOUT`` core cycles
of its request, a parameter of ``selt_link_control`` whose value is
derived below. A timer counts while the supervisor is in UP and the
request or the synchronized acknowledge is high, and it restarts with each
handshake. When it reaches the bound, the supervisor returns to RESET and
sets the lost flags as for a link fault. ``link_ready`` and
``settings_current`` fall, the clock monitor's ``fe_running`` falls with
them, and the sequencer flags the link's ports and aborts their
measurement as for a lost clock.

The longest legal handshake is a request taken in a boundary cycle, which
waits a whole symbol. The supervisor's clock monitor accepts 75 edges
against an expected 83.7, and with its resolution of one edge a clock
11.6% slow can pass, which stretches the symbol. The crossing steps are
the request into feN_sclk and its take (4 feN_sclk cycles), the
acknowledge into core_clk (3), the request dropped (1), the low request
into feN_sclk and the acknowledge dropped (4 feN_sclk cycles) and the low
acknowledge into core_clk (3). The following table derives the bound.

=================================================== ===============
Item                                                Core cycles
=================================================== ===============
one symbol (4096 feN_sclk cycles) at 70.656 MHz     3130.4
one symbol with feN_sclk 11.6% slow                 3542.4
crossing steps with feN_sclk 11.6% slow             13.9
longest legal handshake                             3556.3
``SETTINGS_TIMEOUT``                                4096
margin                                              539.7 (15.2%)
=================================================== ===============

The status bits of ``link_status`` are listed below. Bits 8 to 15 hold
the result of the last completed lane scan (Section 4.7). They are clear
from a link reset or a relock until a scan has completed, and they reach
core_clk through the same synchronizers as bits 0 to 4.

====== ===================================================================
Bit    Meaning
====== ===================================================================
0      PLL LOCK
1      phase trained
2      word aligned
3      armed, waiting for settings
4      running, sample counter started
5      ``txcopy_refill_req``
6      link lost since it was last ready
7      link lost since the last ``status_clear`` or core reset
8-11   data lane 0 to 3 trained, with an eye that passed (Section 4.7)
12-15  data lane 0 to 3 quiet, no failing sample at any tap
====== ===================================================================

A lane with both bits clear has failed training, which is a link fault,
or has not completed a scan since the link was released. The link
reports ready only with bits 8 to 11 all set.

The link keeps the cause of its last loss as a code on ``loss_cause``, in
core_clk. A loss of the supervisor is classified in the cycle in which it
leaves UP, by the first row of the table below whose condition holds then.
The clock monitor of Section 16.4 reports its own resets of the link on
``watchdog_cause``, and the link records those codes in the same way.

==== ================= ==================================================
Code Cause             Recorded when
==== ================= ==================================================
0    none              never a loss since the core reset or the last
                       clear
1    clock loss        the supervisor leaves UP with LOCK low or with a
                       monitor window out of range, or the clock monitor
                       resets a ready link whose clock it finds absent
2    settings time-out the supervisor leaves UP because a handshake
                       overran ``SETTINGS_TIMEOUT``
3    training failure  the supervisor leaves UP on a link fault (phase
                       training failed, no alignment, lane training
                       failed or framing lost)
4    stall             the clock monitor resets a link that has not been
                       ready for its stall time with the clock present
==== ================= ==================================================

A later loss overwrites the code, and a link that becomes ready again
keeps it. A pulse of ``cause_clear`` (one core cycle, from the host)
sets it to 0, and a loss in the same cycle wins. A loss of the supervisor
wins against a clock monitor report in the same cycle. A core reset sets
the code to 0. A change of ``FE_RESET``, a link reset through the
``RESET`` register and a relock that fails in LOCK or CHECK are no loss
and leave the code. A link fault counts as a training failure only when LOCK
and the monitor are good in that cycle. A forwarded clock that stops is
therefore reported as a clock loss when LOCK falls before the framing
check trips. The testbench's PLL model drops LOCK two reference periods
after the last edge, before the framing fault. A clock lane that stops
while the PLL holds LOCK, which the ``lock-held`` review case provokes,
is reported as a training failure, because the link cannot tell it from
a broken clock lane. How soon the device's PLL drops LOCK on a lost
reference is not known.

The diagnostic ports of ``selt_fe_link`` are listed below. All are in
core_clk.

================== ===== ======== =============================================
Port               Dir   Width    Meaning
================== ===== ======== =============================================
``cause_clear``    in    1        clears ``loss_cause``, one cycle per host
                                  write
``watchdog_cause`` in    3        code of a clock monitor reset, nonzero only
                                  in the first cycle of the reset
``loss_cause``     out   3        cause of the last loss, table above
``lane_result``    out   4 x 16   one lane word per data lane (Section 4.7)
================== ===== ======== =============================================

4.7 Data Lane Training
----------------------

Each RX data lane passes a DELAYF between its pad and its IDDR71B. After
word alignment, while the image's transmitters are silent, the link steps
the delay of all four data lanes together over the DELAYF range and
judges every second tap on the front end's idle samples. Each lane is then
set to the middle of its longest eye, and the lane's bit offset against
the clock-lane framing is found in the same scan. Every sample is taken
from a short bit history at that offset and leaves the link at a fixed
cycle, so the round trip does not depend on a lane's skew or on its tap.
The clock lane keeps its phase training and word alignment (Sections 4.2
and 4.3), so the feN_sclk and TX framing stay tied to the front end's
clock.

The training rests on the figures below. Those marked assumed are not
taken from a data sheet and must be confirmed on the board.

===================================================== ============================
Figure                                                Value
===================================================== ============================
converter idle output, transmitters silent (assumed)  within +-511 LSB, random LSB
DELAYF settings (``DEL_VALUE`` 0 to 127)              128
DELAYF delay per tap (assumed)                        25 ps
DELAYF at tap 0 against the clock lane (assumed)      same delay
``MOVE`` rising edge, ``DIRECTION`` low (assumed)     one tap more delay
gearbox setup plus hold (assumed)                     240 ps
peak jitter of clock and data, each side (assumed)    80 ps
===================================================== ============================

The number of settings is that of the seven-bit ``DELAY.DEL_VALUE``
field of every IOLOGIC in the Project Trellis ECP5 database (PIC tile
bits), which also holds that field at 0 on an input without a DELAYF.

The tap figure must lie between 10 ps and 75 ps (derived below). A
smaller tap shortens the delay range and with it the shortest chosen eye,
until no margin is left at the chosen tap. A larger tap leaves too few
taps in one bit time for the eye length test.

Samples are 14-bit two's complement, MSB first, with bits 13 to 7 in the
first-half frame and bits 6 to 0 in the second. Line bit positions p are
counted from the first bit of the first-half word of sample n (p = 0), so
the second-half word holds p = 7 to 13 and the next first-half word
p = 14 to 20. For each candidate offset o = 0 to 13, the window of 14 bits
at p = o to o + 13 fails for one sample unless its top four bits
(p = o to o + 3) are all equal. An idle sample within +-1023 LSB has bits
13 to 10 equal, so the offset m of the lane's MSB never fails. One bit
early (o = m - 1) brings the previous sample's random LSB into the top
bits and fails about every second sample, while m + 1 and later offsets
still pass for small samples. The link evaluates all offsets at every
first-half frame from the lane's last three words (p = 0 to 20 of the
previous sample) and counts the failures of each offset over a dwell of
N = 2^L samples, where L is ``TRAIN_LOG2`` limited to the range 6 to 10.
An offset passes a tap when it failed in fewer than N/4 samples of the
dwell.

An offset o starts a run when it passes while o - 1 (modulo 14) fails. A
tap is valid when exactly one of the offsets 13, 0, 1 and 2 starts a run,
and the offset s of a valid tap is that start, which is the lane's MSB
position. Within the skew allowance the scan finds the MSB only at these
four offsets (m = -1 to 2, below). Runs that start at other offsets are
ignored, because an idle output with a large mean and little noise can
hold a group of four lower bits constant, which starts a second run four
or more bits after the MSB. A tap with no passing offset, or with all 14,
is invalid.

The scan observes every second tap and runs the steps below.

1. ``LOADN`` is held low for two cycles, which sets every lane to tap 0.
2. At each tap t = 0, 2, 4 to 126 the link waits 8 feN_sclk cycles,
   observes N samples and records s(t) of every lane, or that the tap is
   invalid. ``MOVE`` then pulses high twice for two cycles with
   ``DIRECTION`` low, which moves every lane two taps up.
3. An eye is a maximal run of consecutive observed taps that are valid
   with the same s, and its length is twice its number of observed taps.
   The link keeps the longest eye of each lane, and of two eyes of equal
   length the one at the lower taps.
4. If a lane failed (below), training fails. If every lane has trained,
   each lane's tap is the middle of its eye, the eye's first tap plus
   half its length minus 1, and its sample offset is the eye's s. The
   link loads tap 0 again, moves each lane up to its tap one tap per
   ``MOVE`` pulse, and training ends.
5. Otherwise a lane is quiet. The link waits 4096 feN_sclk cycles and
   repeats the whole scan from step 1 for every lane.

The criterion reads only the top bits, which carry no transition inside a
sample, so s changes where the bit edge between two samples crosses the
sampling point. Near that edge the gearbox reads the neighbouring bit in
part of the samples, and the offset at the start of the run then fails in
about half of those. The tap keeps its s while fewer than about half the
samples read the neighbouring bit and takes the next s beyond that. The
same threshold decides both ends of an eye, so both lie at the mean bit
edge, whatever the width of the edge zone. An eye is therefore one bit
time long, and its middle is the middle of the data eye. Where the count
is close to N/4, s may alternate from one observed tap to the next, which
shortens the eye at that end only. This holds while offset m + 1 passes
as well, that is for idle samples within +-511 LSB. From 512 to 1023 LSB
the lane still trains, but at the edge where the gearbox reads the
following bit offset m then fails in every such sample, so that end of
the eye moves in by up to half the edge zone. The budget below does not
cover this, and a scan with a mean of +960 LSB put a lane at the late
end of the allowance 229 ps off its eye middle (the ``lanes`` case of
``selt_link_review_tb`` with ``+fe_dc_offset_lsb=960``, working tree on
top of 58d95b8). A lane whose idle samples lie beyond +-1023 LSB in a
quarter of the dwell or more has no valid tap, and its training fails.

Inside an eye offset m - 1 fails in about half the samples. When it
fails in fewer than N/4 by chance, the tap reads as s = m - 1 and splits
the eye. With a random LSB this happens with a probability of 1.1e-2 per
observed tap and lane at N = 16, 1.2e-5 at N = 64 and 2.1e-9 at
N = 128, which is why L is at least 6. Both the reset value of
``TRAIN_LOG2`` and the testbench value 4 give L = 6. With 4 lanes and 40
observed taps in each chosen eye, about one training in 500 then sees a
split eye. The chosen tap then lies off the middle.

Training of a lane that is not quiet fails when its longest eye is
shorter than 24 taps. The link then reports a link fault and the supervisor returns to RESET
(Section 4.6). A lane on which no
offset failed in any sample at any tap carries no transitions, for
example while the front end is held in reset or sends a constant. Such a
lane is quiet. It does not fail the link, but it keeps the link in lane
training, which repeats the scan until every lane has trained. The link
therefore never reports ready with a lane that has not trained. A front
end held in reset for longer than the stall time of Section 16.4 has its
link reset by the stall watchdog, which does not set the lost flags.

A scan observes 64 taps for 8 + 2N + 2 feN_sclk cycles each, spends 8
cycles on each step and ends with at most 4 x 126 cycles of final moves.
That is about 9,860 cycles (140 us) at L = 6 and 132,700 cycles (1.88 ms)
at L = 10. The limit of 10 keeps the longest bring-up, at
``TRAIN_LOG2`` = 15, inside the stall time of 2^22 core cycles (77.7 ms,
Section 16.4). That bring-up is the PLL lock time-out of 2^20 core cycles
(19.4 ms), phase training (7.4 ms), 15 alignment checks (13.9 ms) and the
lane scan (1.9 ms), 42.6 ms in all, where an unlimited lane scan would
take 119 ms by itself.

The offset s is read as an MSB position m = -1 (s = 13), 0, +1 or +2
bits from the clock-lane framing. At each first-half frame the link takes
sample n of every lane from its history at p = m to m + 13. At m = -1
this needs the last bit of the word before sample n, and at m = 2 the
first two bits of the word after it, so the take reads the last four
words (p = -7 to 20). The sample is registered
there and leaves on the window stream in the next second-half frame,
together with the window index and kept flag that the clock-lane framing
gave sample n one sample earlier. The window stream is therefore one
sample (two feN_sclk cycles) later than the framing for every lane, tap
and offset, and the round trip in samples is that of Section 4.5.

The range of m follows from the skew allowance. A lane whose data lags
the clock lane's sampling point by d, and whose DELAYF adds a further
25 ps per tap, is sampled in the eye of offset m where m is the nearest
integer to (d + 25 t) / 2022 ps. The eye of offset m spans
d + 25 t = 2022 m - 1011 ps to 2022 m + 1011 ps, and the scan covers d to
d + 3150 ps. Eye 1 lies entirely inside the scan for d = -117 to
+1011 ps and eye 0 for d up to -1011 ps. Between these the longer part
wins, and the choice moves from m = 0 to m = 1 at d = -564 ps, where both
parts are 1575 ps long. Above d = 1011 ps eye 1 is cut at its start. It
stays the longer part up to d = 1458 ps, and within the counting noise
eye 2 can win from d = 1333 ps. For d from -1226 to +1353 ps (the
allowance plus the clock lane's phase error) the chosen eye therefore has
m = 0, 1 or 2, and the history adds m = -1 as a spare early position.
Beyond these four positions no tap is valid, so a lane trains wherever a
part of eye -1 to 2 of at least 24 taps lies in the scan. At 25 ps that
holds for d from about -5.4 ns to +4.3 ns. A lane lagging by 5 ns sees
55 ps of eye 2 and fails its training.

The receive budget at the chosen tap is derived below. The shortest
chosen eye sets the worst distance from the eye's middle to a bit edge,
because a cut eye loses length on its cut side only. Each measured eye
end lies near the mean bit edge, off by the dwell's counting noise. The
edge zone, where the gearbox can read the neighbouring bit, is taken as
400 ps wide (the assumed gearbox window and the jitter on both sides of
the edge). Across that zone the count of the run's first offset crosses
N/4 at N = 64 within 100 ps of the mean edge in 99 of 100 scans, so the
eye middle moves by at most 100 ps. The observation of every second tap
puts each measured end up to two taps inside the true one, which moves
the middle by at most one tap. The margin is what is left on each side
after these errors, half the assumed gearbox window and the jitter. It
must also cover the drift of the DELAYF delay after training, which is
not tracked.

===================================================== ============
Item                                                  Value
===================================================== ============
bit time                                              2022 ps
DELAYF tap (assumed)                                  25 ps
delay range, 126 taps                                 3150 ps
lane skew allowed against the clock lane              +-1100 ps
clock lane phase error, one step early to half late    -253 to +126 ps
shortest chosen eye within the allowance              1575 ps
distance from the eye's middle to a bit edge          787 ps
eye middle error from the dwell's counting noise      100 ps
eye middle error from the two-tap observation         25 ps
half the gearbox setup plus hold (assumed)            120 ps
peak jitter of clock and data (assumed)               80 ps
margin each side at the chosen tap                    462 ps
===================================================== ============

A near tie can go to the shorter of two parts, for example eye 2 cut to
1470 ps at d = +1353 ps against eye 1 cut to 1680 ps. The shorter part
wins only when the counting noise has moved the shared edge at least
80 ps into the longer one, which moves the shorter part's middle 40 ps
away from that edge. Its middle then lies at least 775 ps from the edge
before the observation error, more than the 687 ps that the table keeps
after the counting noise.

The clock lane's trained phase is the lower of the two middle steps of
an even stable run, and each end of the run is quantized to a whole step,
so the phase error runs from one step early to half a step late. The
relock and skew benches measured -224 to +84 ps over 264 locks (make
link-test on 58d95b8). An early clock lane adds to the lag of every data
lane.

The tap limits follow from the same figures. Every position from m = -1
to 2 trains and no tap outside them is valid, so a longer range only adds
eye parts that train. While 126 taps span less than two bit times
(4044 ps, 32.1 ps per tap), the range splits into two equal parts at one
bit edge when d is 1011 ps less 63 taps, which lies in the allowance for
every such tap, and the shortest chosen eye is half the range, 63 taps. Its
middle lies 31.5 taps from a bit edge. That distance less 100 ps, one tap
and the 200 ps of gearbox window and jitter stays positive from
300 / 30.5 = 9.8 ps per tap up, which gives the lower limit of 10 ps. From
32.1 ps per tap a whole eye of 2022 ps lies in the scan at m = -1 to 2 for
every d in the allowance. The eye must still show 12 observed taps, that
is 24 taps, after the counting noise has taken up to 100 ps from each
end, so 24 taps must fit in 2022 - 200 = 1822 ps. That gives the upper
limit of 1822 / 24 = 75.9 ps, which is taken as 75 ps. The assumed 25 ps
lies 2.5 times above the lower limit and 3 times below the upper one.

The following table gives the margin each side at the chosen tap, worked
as in the budget above, across the tap range.

========= ============ ===================== ============
DELAYF    Delay range  Shortest chosen eye   Margin
tap       126 taps                           each side
========= ============ ===================== ============
10 ps     1260 ps      630 ps                5 ps
18 ps     2268 ps      1134 ps               249 ps
25 ps     3150 ps      1575 ps               462 ps
32 ps     4032 ps      2016 ps               676 ps
75 ps     9450 ps      2022 ps               636 ps
========= ============ ===================== ============

The training result of each lane is held in the link (``lane_tap``,
``lane_offset``, ``lane_trained`` and ``lane_quiet`` of
``selt_link_lane_train``). The trained and quiet flags reach bits 8 to 15
of ``link_status`` (Section 4.6), and the whole result reaches core_clk
as one lane word per data lane on ``lane_result``, laid out as in the
following table.

====== ==============================================================
Bits   Field
====== ==============================================================
6-0    DELAYF setting of the lane, 0 to 126
7      zero
10-8   MSB position m, two's complement, from -1 (7) to 2
13-11  zero
14     quiet
15     trained
====== ==============================================================

A quiet lane reads tap 0 and m = 0. A lane whose training failed reads
the middle and position of its longest eye with both flags clear, until
the relock clears the word. The words are zero from 8 core cycles after
the supervisor enters RESET, and from a link reset, until the first scan
after the release has ended. They change only at the end of a scan, so
they are constant while the link is ready, and a core reset keeps them
with the training. Tap and offset cross from feN_sclk bit by bit through
two flops like the flags, and a word is taken in core_clk only when two
successive synchronized samples agree, so it never mixes two scans. The
DELAYF controls are driven from feN_sclk registers, so training adds no
new pair of clocks.

4.8 Transmit Timing
-------------------

The TX clock and the four TX data lanes of a link leave ODDR71B
gearboxes on the same feN_eclk and feN_sclk, on A/B pairs of one bank.
The TX clock carries the frame pattern of Section 4.1, so its edges are
aligned with the data bit boundaries at the pins, as on the receive side.
The front end must therefore sample each TX lane at its own bit centre,
for example with a trained phase as in Section 4.2. The budget below gives
the window that the image leaves at the front end's pins. No figure of it
is taken from the family data sheet, because the 7:1 output skew was not
found there, so every device and board figure is assumed.

===================================================== ============
Item                                                  Value
===================================================== ============
bit time                                              2022 ps
data to TX clock skew at pins, each side (assumed)    200 ps
board skew, TX pair to TX clock, each side (assumed)  100 ps
peak jitter of feN_eclk, each side (assumed)          80 ps
data valid window at the front end's pins             1262 ps
===================================================== ============

The front end's setup plus hold time and its own sampling error must fit
in the 1262 ps window. The round trip of Section 3 holds only if the front
end takes each TX sample into its converter at a fixed slot after the TX
clock's first-half frame, which the testbench front end does (Section
4.5).

5 Test Symbol
=============

The test symbol is a flat DMT symbol on tones 2 to 1022 (34.5 kHz to
17.63 MHz at 17.25 kHz spacing). Tone k (k = 2 to 1022) has unit amplitude
and the Newman phase ``pi * (k - 2)^2 / 1021``. The sum is scaled so that
its largest sample magnitude is 7372 (0.9 of full scale) and rounded half away from
zero. The crest factor is 3.74 dB. The samples are generated by
``model/selt/tables.py`` into ``tests/cases/test_symbol.hex``. The host
loads the symbol into the player, so another symbol can be used without a
change to the image.

6 Arithmetic Rules
==================

Every engine value is a two's complement integer. The rules below apply
throughout. The model implements round and saturate in
``model/selt/fixed.py``, truncation as an arithmetic shift and the division
in ``model/selt/calibration.py``.

============================ ====================================================
Rule                         Definition
============================ ====================================================
Round                        add 2^(s-1), then arithmetic shift right by s
Saturate to W bits           clamp to -(2^(W-1) - 1) .. 2^(W-1) - 1 (symmetric)
Truncate                     arithmetic shift right (toward minus infinity)
Divide                       quotient of magnitudes, truncated, sign applied after
============================ ====================================================

A saturation anywhere in a unit sets that unit's sticky overflow flag for
the port concerned.

7 Echo Transform
================

7.1 Algorithm
-------------

The echo transform is a 2048-point decimation-in-frequency radix-2^2
transform of one real sample per cycle, implemented as a single-delay
feedback pipeline. The input is the 14-bit sample. Its internal data
width is 18 bits for each of the real and imaginary parts. The stages are
numbered 0 to 10. Stages 2p and 2p+1 form pair p (p = 0 to 4) and stage
10 is a final radix-2 stage.

For pair p the block size is M = 2048 / 4^p and the quarter size is
Q = M / 4. Within each block of M consecutive values:

1. Stage 2p forms ``a + b`` and ``a - b`` of elements n and n + M/2.
2. Stage 2p+1 multiplies the element n + Q of the lower half by -j and
   forms ``a + b`` and ``a - b`` of elements n and n + Q of each half.
3. The element in quarter q at offset r (0 to Q-1) is rotated by
   ``W_M^(r * e(q))`` with e = (0, 2, 1, 3) and W_M = exp(-j 2 pi / M).

Stage 10 forms ``a + b`` and ``a - b`` of each pair of elements. The
output is in bit-reversed order, so output position p holds bin
``bitrev11(p)``.

7.2 Scaling and rounding
------------------------

A scaled stage rounds both butterfly outputs by one bit (Section 6). The
echo transform lane scales stages 3, 5 and 7. Every butterfly output and
every rotation output saturates to 18 bits. A rotation multiplies by the
18-bit twiddle (Q2.16, one equals 65536), forms the exact complex product
and rounds it by 16 bits. Rotations by 1 and -j are exact and need no
multiplier.

The twiddle table holds ``W_2048^m`` for m = 0 to 2047, with each part
rounded half away from zero from ``65536 cos`` and ``-65536 sin``. It is
generated by ``model/selt/tables.py`` into ``rtl/rom/twiddle_2048.hex`` as
one 36-bit word per entry (real part in bits 35 to 18).

7.3 Output
----------

The lane passes bins 0 to 1023 to the averager of the symbol's port with
their tone index and port tag, in bit-reversed order, so no reorder memory
is needed. These are the even output positions. Bins 1024 to 2047 are
dropped. With the test symbol at the ADC input through a unit echo, every
used tone has a magnitude of about 27,150, which leaves a headroom of
13.7 dB to saturation. The headroom holds for broadband echoes only. A
single tone saturates above an amplitude of 1023 LSB (-18 dBFS) at the
ADC, and a symbol of fewer than 64 tones at full scale saturates as well.
Saturation sets the port's sticky overflow flag.

7.4 Lane schedule
-----------------

Lane l (0 to 3) serves ports l, l + 4 and l + 8. Three symbols take 6144
cycles of the 6260.9 that one prototype kept-symbol period gives at
54 MHz (two symbols of 57.97 us), a load of 98.1%. The scheduler serves
the oldest ready bridge slot first and skips ports whose front end is
flagged.

7.5 Implementation
------------------

The transform core ``selt_fft_sdf`` is a single-delay feedback pipeline
of eleven butterfly stages with feedback delays of 1024 down to 1 values.
Delays of 64 values and more are held in block RAM through
``selt_ram_sdp``, the shorter ones in registers. A rotator follows every
pair. Pairs 0 to 3 use four 18 x 18 multipliers each, with a register at
every multiplier input and output, and read their twiddles from the first
quarter of the twiddle table (m = 0 to 511, ``rtl/lane/twiddle_512.hex``)
through ``selt_rom``. The other quarters follow exactly from
``W^(m + 512 q) = (-j)^q W^m``. Pair 4 multiplies by 46341 with shifts and
adds. The transform uses 9 block RAMs and 16 multipliers, and the power
stage of the lane (Section 21.4) two more, so one lane uses 18.

A stage or rotator that cannot leave the 18-bit range for samples of
``INPUT_W`` bits has no saturation logic, which leaves the results
unchanged. The bound is kept on the complex magnitude. It doubles in an
unscaled stage, grows by at most 65537/65536 in a rotation and by 0.71
for each rounding. With the 14-bit samples of the lane, stages 0 to 3 and
the rotators of pairs 0 and 1 need none. The parameters of the core are
listed below.

============== ============ ==================================================
Parameter      Lane value   Meaning
============== ============ ==================================================
SCALE_MASK     0x0A8        bit s set: stage s halves its outputs
REAL_INPUT     1            ``in_im`` is taken as zero, the first delay is real
INPUT_W        14           samples must fit this many bits
TAG_W          2            width of ``in_tag`` and ``out_tag``
TWIDDLE_FILE   (default)    quarter twiddle table read by ``selt_rom``
============== ============ ==================================================

The core moves one step (an advance) for every sample it takes. A symbol
is the sample taken with ``in_first`` and the 2047 valid samples after it.
A first flag inside a symbol is ignored, and valid samples outside a
symbol without a first flag are dropped. While no symbol is open and
output is still owed, ``in_flush`` advances the pipeline with zero
samples, so the last symbol drains without a following one. A new symbol
may start in any cycle. Output position p of a symbol is loaded 2078
advances after sample p was taken and holds bin ``bitrev11(p)``.

The ports of the core are listed below.

================ ======= ======================================================
Port             Width   Meaning
================ ======= ======================================================
in_valid         1       sample present
in_first         1       first sample of a symbol
in_flush         1       advance between symbols (the lane holds it high)
in_re, in_im     18 each signed sample (``in_im`` unused when ``REAL_INPUT``)
in_tag           TAG_W   carried to the outputs of the symbol
out_valid        1       one output position
out_position     11      position p in bit-reversed order
out_first        1       p = 0
out_last         1       p = 2047
out_re, out_im   18 each signed output
out_tag          TAG_W   tag of the symbol
out_overflow     1       saturation in this symbol so far, complete at out_last
busy             1       a symbol is open or output is owed
overflow         1       sticky, any saturated symbol since reset
================ ======= ======================================================

The lane ``selt_echo_lane`` starts a slot in the cycle after it is chosen
and reads it in 2048 consecutive cycles, so slots that are ready follow
each other with no idle cycle. The three bridges share one ``rd_addr``
bus and ``rd_en`` selects the port, and only the low 14 bits of
``rd_data`` are used. A slot is chosen in the last read cycle of
the previous one or in any idle cycle. The stamps are compared modulo
2^16 and equal stamps go to the lower port. A port is not chosen from the
start of its read until 4 cycles after its release, so its bridge must
show the release on ``slot_ready`` and ``slot_stamp`` within 4 cycles. A
port flagged during its read is read to the end. The lane timing is given
below, counted from the cycle of ``rd_en`` for sample 0 of a slot.

=========================== =========== =====================================
Event                       Cycle       Note
=========================== =========== =====================================
slot chosen                 -1          ``noise_shift`` sampled for the slot
``rd_en``, sample 0         0
sample 0 taken by the core  3           2 cycles bridge latency, 1 register
``slot_release``            2050        after the last sample has returned
``tone_first`` (tone 0)     2084        then one tone every second cycle
``tone_last`` (tone 1023)   4130
``lane_overflow`` set       4131        transform saturation, sticky per
                                        port until reset
``lane_overflow`` set       i + 4       input saturation of sample i
                                        (Section 21.3)
``tone_overflow``           4131        the symbol saturated, input shift
                                        included, one cycle
=========================== =========== =====================================

The tone stream leaves the lane through the ports below. ``tone_i``,
``tone_q`` and ``tone_power`` belong to the tone that ``tone_valid`` marks
in the same cycle.

=================== ===== ====== ============================================
Signal              Dir   Width  Meaning
=================== ===== ====== ============================================
``noise_shift``     in    2      input shift s, sampled in the cycle in
                                 which a slot is chosen (Section 21.3)
``tone_valid``      out   1      one tone of bins 0 to 1023
``tone_port``       out   4      port of the symbol
``tone_index``      out   10     tone k, tones follow in bit-reversed order
``tone_i``          out   18     real part of X[k], signed
``tone_q``          out   18     imaginary part of X[k], signed
``tone_power``      out   35     P[k] of Section 21.4, unsigned
``tone_first``      out   1      tone 0, the first of the symbol
``tone_last``       out   1      tone 1023, the last of the symbol
``tone_overflow``   out   1      one cycle after ``tone_last``, with
                                 ``tone_port``: the symbol saturated in
                                 its input shift or its transform
``lane_overflow``   out   3      sticky saturation flag per slot port
=================== ===== ====== ============================================

The lane keeps the input saturation of each symbol in a queue of two
flags from its last sample until the transform's last output position
(2047) of that symbol, where it is joined with the transform's own flag
for the symbol into ``tone_overflow``. The sticky ``lane_overflow`` is
kept for the trace tap and is not a run result.

The input shift sits between the bridge word and the transform's input
register and adds no cycle. The squares of Section 21.4 are formed by two
MULT18X18D that take the transform's output register as their input
register, and the sum is registered with the tone outputs, so the power
stage adds one cycle to the tone stream.

8 Coherent Averager
===================

8.1 Accumulation
----------------

Each port's averager holds 1024 tones of 36-bit I and Q sums (1024 x 72)
and takes the tones of its own port from the lane, one tone per cycle.
After ``avg_start`` it skips ``avg_settle`` complete symbols (0 to 255) and
then accumulates 2^n symbols, with n = ``avg_log2`` from 0 to 16. A symbol
counts from its first tone (``tone_first``), so a symbol in progress at
``avg_start`` is ignored. The first accumulated symbol is written into the
sums and every later one is added tone by tone:

.. code-block:: text

   S[k] = sat36(S[k] + X[k])

X[k] is the lane output of Section 7 and sat36 is the symmetric saturation
of Section 6. A saturation sets the port's sticky ``avg_overflow`` flag,
which ``avg_start`` clears. ``avg_done`` is asserted after the last tone of
the last symbol and stays asserted until the next ``avg_start``. Symbols
that arrive after that are not added. After ``avg_abort`` the sums are
not used.

8.2 Headroom
------------

The lane output is saturated to 18 bits, so every tone satisfies
``|X[k]| <= 2^17 - 1``. The following table gives the largest sum that this
allows.

===== ==================== ==============
n     Largest ``|S|``      Signed width
===== ==================== ==============
0     131,071              18 bits
4     2,097,136            22 bits
8     33,554,176           26 bits
12    536,866,816          30 bits
16    8,589,869,056        34 bits
===== ==================== ==============

A sum of legal lane outputs therefore never saturates, and
``avg_overflow`` stays clear for every n up to 16. The flag and the two
spare bits are kept for the quiet-line noise mode. With the test symbol
through a unit echo a tone is about 27,150 (Section 7.3), so a full-scale
reference tone at n = 16 reaches about 1.78e9, which is 32 bits with the
sign.

8.3 Normalization
-----------------

Sums taken with different n are brought to the scale of n = 16 before
calibration:

.. code-block:: text

   Xn[k] = S[k] << (16 - n)

The shift is exact and Xn fits in 34 bits. The n of each sum comes from
the averager for the measurement and from the stored record for a
reference (Section 9.1).

8.4 Implementation
------------------

Each port has its own ``selt_averager``. Its sums are held in a 1024 x 72
simple dual-port RAM (``selt_ram_sdp``, 4 EBR) with I in bits 71 to 36 and
Q in bits 35 to 0. A tone of the port is read, added and written back in a
four-cycle loop: input register, RAM read, RAM output register, add and
saturate with the write. The averager takes one tone per cycle. The same
tone can come back only one symbol (1024 tones) later, because every
symbol carries each tone once in the same bit-reversed order, so the loop
needs no bypass.

The power sums of Section 21.5 use the same RAM and the same loop, with a
second adder beside the I and Q adders. The mode latched at ``avg_start``
travels with each tone through the loop, so a tone still in the loop when
the next ``avg_start`` comes is written in the mode in which it was taken.

The following table gives the averager ports besides the lane tone stream
of Section 7.3.

===================== ===== ====== ============================================
Signal                Dir   Width  Meaning
===================== ===== ====== ============================================
``avg_start``         in    1      pulse, latches ``avg_mode``, ``avg_settle``
                                   and ``avg_log2``
``avg_mode``          in    1      0 coherent sums, 1 power sums (Section 21.5)
``avg_settle``        in    8      complete symbols skipped
``avg_log2``          in    5      n, a value above 16 is taken as 16
``avg_abort``         in    1      pulse, clears ``avg_busy`` and ``avg_done``
``avg_busy``          out   1      from ``avg_start`` to the last tone
``avg_done``          out   1      held until the next ``avg_start``
``avg_overflow``      out   1      sticky, cleared by ``avg_start``
``tone_overflow``     in    1      lane flag of the symbol that just ended
``avg_lane_overflow`` out   1      sticky, a counted symbol saturated in the
                                   lane, cleared by ``avg_start``
``avg_log2_used``     out   5      n of the last start, for the stored record
``rd_en``             in    1      read one tone of the sums
``rd_tone``           in    10     tone to read
``rd_valid``          out   1      two cycles after ``rd_en``, low when refused
``rd_data``           out   72     {I, Q}, or ``{21'b0, SP}`` in power mode,
                                   two cycles after ``rd_en``
===================== ===== ====== ============================================

The averager takes ``tone_overflow`` in the cycle after the last tone of
a symbol of its port, where the lane gives it (Section 7.5). The flag of a
counted symbol sets ``avg_lane_overflow`` two cycles later, so for the
last symbol of a run it follows ``avg_done`` by one cycle. ``avg_start``
clears it from the next cycle on. A flag that arrives in the cycle of
``avg_start`` or in the cycle before belongs to a symbol of the previous
run and is not taken. Flags of settle symbols, of a symbol open at
``avg_start`` and of symbols after ``avg_done`` are ignored.

A read shares the RAM read port with the accumulation, which has no
backpressure. A read issued in a cycle in which the averager takes a tone
of its port is refused and returns with ``rd_valid`` low, and the reader
issues it again. A read during accumulation returns each tone either
before or after the current symbol was added, so the order between a read
and an update of the same tone is free.

A build parameter ``SUM_W`` (36) sets the sum width and ``POWER_W`` (51)
the power sum width. The word is 2 ``SUM_W`` bits wide, and ``POWER_W``
must lie between 35 and 2 ``SUM_W``, which elaboration checks. The benches
run a copy with ``SUM_W`` = 22 and ``POWER_W`` = 40 next to the full one
to exercise saturation, which legal lane outputs cannot reach at full
width (Sections 8.2 and 21.5).

9 Stored Formats
================

9.1 Sum record
--------------

A reference or a measurement is stored as the full 36-bit sums, so storage
adds no rounding of its own. A record holds 8 words of 16 bits per tone,
and tone t occupies words 8t to 8t + 7 of the slot. The following table
gives the words of one tone.

====== ===================================================================
Word   Contents
====== ===================================================================
0      I[15:0]
1      I[31:16]
2      I[35:32] in bits 3 to 0, bits 15 to 4 equal to I[35]
3      Q[15:0]
4      Q[31:16]
5      Q[35:32] in bits 3 to 0, bits 15 to 4 equal to Q[35]
6      ``avg_log2`` in bits 4 to 0, round trip L in bits 15 to 5
7      bit 0 ``avg_overflow`` at the time of the store, bits 15 to 1 zero
====== ===================================================================

The engine writes the same words 6 and 7 for every tone. L is the value
of ``ROUND_TRIP`` at the start of the store. Settings change only while
the sequencer is idle (Section 16.2), so this is the L with which the
sums were captured. A reader takes I[35:32] and Q[35:32] from bits 3 to
0 of words 2 and 5 and takes ``avg_log2`` and L from tone 0.

9.2 Gamma record
----------------

The corrected reflection of Section 10 is stored as 4 words per tone, tone
t at words 4t to 4t + 3, as given in the following table.

====== ===================================================================
Word   Contents
====== ===================================================================
0      re[15:0]
1      re[17:16] in bits 1 and 0, bits 15 to 2 equal to re[17]
2      im[15:0]
3      im[17:16] in bits 1 and 0, bits 15 to 2 equal to im[17]
====== ===================================================================

9.3 Reflectogram record
-----------------------

The reflectogram of Section 11 is stored as 2 words per sample in natural
order, sample n at words 2n and 2n + 1. Word 0 holds r[15:0] and word 1
holds r[17:16] in bits 1 and 0 with bits 15 to 2 equal to r[17].

9.4 Address map
---------------

Every address in the following table is a 16-bit word address in the
SDRAM. A port's slots do not overlap any other record.

======================= ============================== ===============
Record                  First word                     Words used
======================= ============================== ===============
Reference (standard s)  (3 x port + s) x 8192          8192
Measurement sums        0x048000 + port x 8192         8192
Gamma                   0x060000 + port x 4096         4096
Reflectogram            0x06C000 + port x 4096         4096
======================= ============================== ===============

The standard number s is 0 for open, 1 for short and 2 for load. A noise
run stores its noise record (Section 21.6) in the measurement slot.

10 Calibration
==============

10.1 Correction
---------------

Calibration removes the front end with the averaged responses of the open,
short and load standards of the port (O, S and L) and the measurement M.
The ideal standards are +1, -1 and 0, so with D = M - L, A = O - L and
B = S - L the corrected reflection of a tone is

.. code-block:: text

   Gamma = D (A - B) / ((A + B) D - 2 A B)

Every step is exact integer arithmetic up to the denominator shift of step
5 below, and Gamma is stored with ``GAMMA_FRAC`` fraction bits (Q2.16 by
default, one equals 65536).

10.2 Algorithm
--------------

Each tone t from 0 to 1023 is computed as follows. Products are exact
complex products.

1. The four sums are normalized (Section 8.3) to On, Sn, Ln and Mn.
2. ``D = Mn - Ln``, ``A = On - Ln`` and ``B = Sn - Ln``.
3. ``num = D (A - B)`` and ``den = (A + B) D - 2 A B``.
4. The tone is masked when ``max(|den.re|, |den.im|) < 2^DEN_FLOOR``.
   Tone 0 is always masked. A masked tone has Gamma = 0 and sets no
   saturation flag.
5. The shift k is the smallest k >= 0 for which both parts of
   ``den >> k`` lie within +-(2^17 - 1). Then ``den_k = den >> k`` and
   ``num_k = sat36(num >> k)``. Both shifts truncate.
6. ``p = den_k.re^2 + den_k.im^2``.
7. The two parts of Gamma are

   .. code-block:: text

      Gamma.re = sat18(divq(num_k.re den_k.re + num_k.im den_k.im, p))
      Gamma.im = sat18(divq(num_k.im den_k.re - num_k.re den_k.im, p))
      divq(x, p) = sign(x) floor(|x| 2^GAMMA_FRAC / p)

   The quotient is formed by the divider wrapper. p is never zero for a
   tone that is not masked, because den is then nonzero and keeps at least
   one bit after the shift.

10.3 Widths
-----------

The following table gives the signed width of each value. The widths hold
for every legal input, because the normalized sums are bounded by
Section 8.2.

=============================== ============ ==============================
Value                           Width        Note
=============================== ============ ==============================
On, Sn, Ln, Mn                  34
D, A, B                         35
A + B, A - B                    36
num                             71
den                             72
k                               7 unsigned   0 to 55
den_k                           18           symmetric
num_k                           36           saturated
num_k den_k sums                54
p                               35 unsigned
Gamma                           18           saturated, Q2.16 by default
=============================== ============ ==============================

10.4 Settings and results
-------------------------

The following table gives the settings of the calibration.

=============== ========== ========= =====================================
Setting         Width      Default   Meaning
=============== ========== ========= =====================================
``DEN_FLOOR``   7          48        mask floor exponent, 0 to 75
``GAMMA_FRAC``  parameter  16        fraction bits of Gamma
=============== ========== ========= =====================================

Because ``|den| < 2^71``, a floor of 71 or more masks every tone. The
default of 48 lies between the driven and the empty tones. With the front
end of ``model/selt/line.py``, tones 2 to 1022 of the test symbol give den
of 61 or 62 bits, while tones 1 and 1023, which the symbol does not drive,
give 36 to 48 bits for 4 to 20 LSB of converter noise and n of 0 or 6.

The following table gives the results of one calibration of a port.

==================== ======= ===============================================
Result               Width   Meaning
==================== ======= ===============================================
``mask_count``       10      masked tones among 1 to 1023
``mask_flag``        1       ``mask_count`` is not zero
``cal_overflow``     1       a saturation of num_k or Gamma in an unmasked
                             tone
``round_trip_error`` 1       the references and the measurement differ in L
                             (Section 10.7)
==================== ======= ===============================================

10.5 Precision
--------------

Truncating den to 18 bits and the quotient to ``GAMMA_FRAC`` bits leaves an
error of about 2 LSB of Gamma against the same formula in floating point.
The following table gives the Gamma error over tones 2 to 1022 for 1 km of
0.4 mm cable through the front end of ``model/selt/line.py``.

============ ============ ================ ================
Noise        n            Error rms        Error max
============ ============ ================ ================
none         2 or 6       14.6 LSB         38 LSB
4 LSB        2            53.6 LSB         214 LSB
4 LSB        6            13.2 LSB         32 LSB
4 LSB        10           3.7 LSB          10 LSB
============ ============ ================ ================

Without noise every kept symbol repeats the same lane rounding error, so
averaging cannot remove it. Converter noise decorrelates that error, and
the Gamma error then falls with the square root of the symbol count.

10.6 Implementation
-------------------

Calibration runs in ``selt_calibration``, one tone at a time, on a
sequential datapath around one 35 x 35 multiplier (4 MULT18X18D) and four
72-bit accumulators. The twelve real products of D A, D B and A B are
accumulated into num = DA - DB and den = DA + DB - 2AB, so the sums A + B
and A - B are never formed. The following table gives the steps of one
tone.

==================== ============ ==========================================
Step                 Cycles       Work
==================== ============ ==========================================
Normalize            4            one standard per cycle through two shifters
Differences          1            D, A and B, 35 bits
Products             18           12 products, 5 pipeline cycles
Floor                1            mask test on den
Shift                0 to 13      by 8 while den >> 7 is out of range, then by 1
Saturate             1            num_k and den_k
Quotient terms       16           10 products for the two numerators and p
Divide               2 x 19       real part, then imaginary part (2 x 2
                                  with the generic divider)
Output               2            Gamma, mask and flags
==================== ============ ==========================================

A tone takes at most 97 cycles with the FPGA divider and 61 cycles with
the generic one (calibration bench, ``make dsp-test`` on 1c90ae1). Every
operand of the multiplier fits 35 bits, so it is built from four signed
18 x 18 partial products with their own output registers, and num_k
enters the quotient terms as two parts. The operands and the partial
products pass one more register each, because the placer puts the
multiplier blocks far from both the operand selection and the sum, and
each of these routes needs a cycle of its own (Section 18.1). The range
tests of the shift and of sat36 look at the bits above the limit, and the
floor test compares den with a mask decoded from ``DEN_FLOOR``, so no
test needs a carry chain. The decoded mask is registered in the
calibration engine and follows ``cfg_den_floor`` by one cycle, because
the setting comes from the register file across the die. Settings change
only while the sequencer is idle, and a ``CALIBRATE`` reads 384 words
before its first floor test, so the extra cycle changes no result.

The normalized sums are kept to 34 bits. A record whose sums lie outside
Section 8.2 therefore wraps, while the model computes with unbounded
integers. A stored ``avg_log2`` above 16 is taken as 16, where the model
rejects the record.

The divider wrapper ``selt_div`` divides an unsigned dividend by an
unsigned divisor. Its quotient is floor(dividend / divisor) when that is
below 2^QUOTIENT_W, and otherwise all ones with ``overflow`` set, which
includes a zero divisor. The FPGA variant is a radix-2 restoring divider
whose first step tries the divisor at weight 2^QUOTIENT_W, so ``done``
follows ``start`` by QUOTIENT_W + 2 cycles. The generic variant divides
in one cycle. Both give the same quotient and flag, and a user waits for
``done``. The following table gives the ports.

=============== ===== ============== =======================================
Signal          Dir   Width          Meaning
=============== ===== ============== =======================================
``start``       in    1              takes the operands, ignored while busy
``dividend``    in    DIVIDEND_W     unsigned
``divisor``     in    DIVISOR_W      unsigned
``busy``        out   1              FPGA variant only, 0 in the generic one
``done``        out   1              pulse, quotient and flag valid
``quotient``    out   QUOTIENT_W     held until the next start
``overflow``    out   1              quotient saturated
=============== ===== ============== =======================================

Calibration uses DIVIDEND_W = 53 + ``GAMMA_FRAC``, DIVISOR_W = 35 and
QUOTIENT_W = 17, so saturation to 18 bits is the divider's own overflow.

``selt_postproc`` takes the commands of the sequencer one at a time. The
following table gives the memory traffic of each command, with the times
seen on the bench behind a memory that stalls at random.

================ ================================================= ==========
Command          Bursts                                            Cycles
================ ================================================= ==========
``STORE_REF``    32 writes of 256 words from the averager sums     9,900
``STORE_MEAS``   32 writes of 256 words from the averager sums     9,900
``CALIBRATE``    192 reads of 128 words, 16 + 16 writes of 256     139,800
``STORE_NOISE``  32 writes of 256 words from the power sums        9,900
================ ================================================= ==========

The command codes on ``cmd_op`` are 0 for ``STORE_REF``, 1 for
``STORE_MEAS``, 2 for ``CALIBRATE`` and 3 for ``STORE_NOISE``, whose
record is given in Section 21.6. The following table splits one
``CALIBRATE`` of 139,812 cycles by the state of ``selt_postproc``, as
counted by the post-processing bench with the FPGA divider behind the
stalling memory (``make dsp-test`` on 1c90ae1).

=================== ========== =============================================
State               Cycles     Parts
=================== ========== =============================================
``LOAD_CHUNK``      34,610     64 chunks of 3 x 128 words, 541 per chunk
``CALIBRATE``       90,442     1024 tones, 88.3 per tone on average, at most 97
``CALIBRATE_DRAIN`` 27         last tone
``GAMMA_WRITE``     5,759      16 writes of 256 words
``REFLECTOGRAM``    8,904      transform, events and 16 writes of 256 words
``LENGTH``, rest    70         loop length and result words
=================== ========== =============================================

The loads and the tones do not overlap, so a faster divider would save at
most 36 cycles per tone (about 37,000 per port).

A store reads the port's sums through the averager read mux one tone
ahead of the words it writes. ``CALIBRATE`` reads the three references in
chunks of 16 tones, one 128-word burst per standard, unpacks them into a
64 x 72 staging RAM (2 EBR) and takes the measurement from the port's
averager. Gamma goes into the Gamma store of Section 11.5, and after the
last tone the Gamma record is written from there.

A ``mem_abort`` during a burst ends the command with ``cmd_error``. The
unit first lets the tone in the calibration engine and a running
transform finish, so the next command starts clean. ``cmd_ready`` stays
low in reset and in the first cycle after it.

10.7 Round-trip check
---------------------

The correction holds only when the references and the measurement were
captured with the same L, because any other L shifts the captured symbol
cyclically (Section 3.3). A core reset, for example, sends the reset
value of ``ROUND_TRIP`` to every link while the references in the SDRAM
keep theirs. ``CALIBRATE`` therefore compares the L in word 6 of tone 0
of the open, short and load records with ``ROUND_TRIP`` as taken at the
start of the command (``cfg_round_trip``). The measurement comes from the
averager, and its L is the current one because settings change only
while the sequencer is idle.

The comparison is made after the first chunk of the three references has
been read, before any tone enters the calibration engine. When any of
the three differs, the command writes no Gamma or reflectogram record and
finds no events or length, so it ends after three reads of 128 words.
The Gamma and reflectogram records of the port keep their previous
contents. The twenty result words are written, words 0 to 18 as zero and
word 19 with ``round_trip_error`` in bit 21 and bits 20 to 16 zero, and
the command ends with ``cmd_error``. After a normal calibration bit 21 is
zero. The host stores the references again at the current L to recover.

The post-processing unit takes L on the following port.

======================= ====== ==============================================
Port                    Width  Meaning
======================= ====== ==============================================
``cfg_round_trip``      11     ``ROUND_TRIP`` as sent to the links, written
                               into every sum record and compared by
                               ``CALIBRATE``
======================= ====== ==============================================

11 Reflectogram, Events and Loop Length
=======================================

11.1 Window
-----------

Gamma is tapered over the tones before the inverse transform:

.. code-block:: text

   Gw[k] = sat18(round16(Gamma[k] w[k]))      k = 0 to 1023

round16 is the rounding of Section 6 by 16 bits. The window is a half-Hann
taper that falls to zero toward tone 1024, with a sin^2 rise over the
lowest twelve tones so that the masked DC tone and the weak tones below the
test symbol do not leave a step:

.. code-block:: text

   w[k] = round_away(65536 h[k] (1 + cos(pi k / 1024)) / 2)
   h[k] = sin^2(pi k / 24) for k < 12, otherwise 1

round_away rounds half away from zero. The table is generated by
``model/selt/tables.py`` into ``rtl/rom/window_1024.hex``, one 18-bit
unsigned entry per line. Over the tones the taper makes the response to a
single reflection a Hann pulse with a main lobe of plus or minus two
samples.

11.2 Transform
--------------

The windowed values are extended to a 2048-point Hermitian sequence:

.. code-block:: text

   x[k]        = conj(Gw[k])     k = 0 to 1023
   x[1024]     = 0
   x[2048 - k] = Gw[k]           k = 1 to 1023

The sequence passes through the transform of Section 7 with stages 0 to 8
scaled and stages 9 and 10 unscaled (``REFLECTOGRAM_SCALE_MASK`` = 0x1FF).
Scaling every stage left the far end of 3 km of 0.4 mm cable at about
2 LSB, so the last two stages keep their growth. A short at the port can
then saturate, which is flagged. The reflectogram is the real
part of the output, r[n] = Re(y[p]) with n = bitrev11(p), 18 bits. The
imaginary part is zero apart from rounding and is dropped. A saturation in
the window product or in the transform sets ``refl_overflow``.

r is the windowed impulse response of the reflection in Q2.16, so a flat
reflection of +1 at zero distance gives r[0] = 129,540 with this window,
which is w[0] + 2 (w[1] + ... + w[1023]) = 66,322,468 divided by 2^9 for the
nine scaled stages.
One sample of round trip is 28.3 ns. With every stage scaled (mask 0x7FF)
and the plain half-Hann window, the far end of 3 km of 0.4 mm cable was
about 2 LSB on a near-end tail of 15 LSB, which is why the mask and the
window rise were chosen. With the present mask the reflectogram differs
from the same computation in double precision by 1.5 LSB rms for
``GAMMA_FRAC`` = 16 (``make model-results``, quotient-width run).

11.3 Events
-----------

An event is a local extremum of r above a distance-dependent threshold.
Sample n is a candidate when ``max(SEARCH_START, 1) <= n <= min(SEARCH_STOP,
2046)``. With a = r[n - 1], b = r[n] and c = r[n + 1], a candidate is an
event when ``|b| >= T[n >> 5]`` and either of these holds:

* maximum: b > 0, b > a and b >= c,
* minimum: b < 0, b < a and b <= c.

A flat top of two or more equal samples therefore gives one event, at its
first sample. The position is interpolated to 1/16 sample:

.. code-block:: text

   delta    = trunc(8 (a - c) / (a - 2b + c))
   position = 16 n + delta

trunc rounds toward zero. The denominator is never zero for an event, and
delta always lies in -8 to 8.

Rounding on the broad echo of a long loop gives many small extrema of one
polarity, which would fill the eight event slots before the loop end. An
extremum of the same polarity as the last event and at most
``MERGE_DISTANCE`` samples after it therefore replaces that event when its
magnitude is larger and is dropped otherwise. The distance is measured from
the last event as replaced. Any other extremum is a new event. The engine
reports the first eight events in increasing n and counts every event.
Once a ninth event has been found, no later extremum can replace the
eighth. The following table gives the event settings and results.

=================== ======== ===============================================
Name                Width    Meaning
=================== ======== ===============================================
``SEARCH_START``    11       first sample searched
``SEARCH_STOP``     11       last sample searched
``MERGE_DISTANCE``  8        merge distance in samples, 48 after reset
``T[0..63]``        18       threshold table, unsigned, one entry per 32
                             samples
``position``        16       unsigned, 1/16 sample
``amplitude``       18       r[n], signed
``polarity``        1        0 for a maximum, 1 for a minimum
``event_count``     8        events found after merging, saturating at 255
=================== ======== ===============================================

Unused entries of the eight are zero. The search needs r in natural order
and three samples of history, so it runs at one sample per cycle.

11.4 Loop length
----------------

The loop length is read from a delay-to-length table per cable type, which
the host loads. Entry i holds a position p_i, a length l_i in decimetres
and a slope s_i computed by the host, with positions rising, and the lead
lobe offset d_i with its slope e_i that the loop-end rule of Section 13.4
uses behind a bridged tap. For the position p of the loop end, entry i is
the last with p_i <= p, or entry 0 when p lies below p_0:

.. code-block:: text

   length_dm = l_i + (((p - p_i) s_i + 2^15) >> 16)

The shift is arithmetic, so a position below p_0 extrapolates entry 0. The
following table gives the table fields.

=========== ============ ==================================================
Field       Width        Meaning
=========== ============ ==================================================
p_i         16           position in 1/16 sample, unsigned
l_i         16           length in decimetres, unsigned
s_i         18           decimetres per 1/16 sample in Q.16, below 2^17
d_i         16           lead lobe to peak in 1/16 sample at p_i, unsigned,
                         zero when the entry has no lobe data
e_i         16           change of d_i per 1/16 sample in Q.16, unsigned
=========== ============ ==================================================

The table holds 1 to 16 entries. The loop end is chosen by the rule of
Section 13.4, and the table contents are derived as Section 13.5 gives.

11.5 Implementation
-------------------

``selt_reflectogram`` keeps Gamma in a 1024 x 36 store (2 EBR) written by
the calibration engine. A run reads the store and the window ROM,
registers both words, forms the window products in two MULT18X18D and
feeds the Hermitian sequence of
Section 11.2 to ``selt_fft_sdf`` (``REFLECTOGRAM_SCALE_MASK``) at one
sample per cycle, then flushes the transform. The transform output is
written back into the same store, because output positions 2m and
2m + 1 hold samples n = bitrev11(2m) and n + 1024, which form one word at
address n. The reorder to natural order therefore needs no memory of its
own, and Gamma must be written to the SDRAM before the run. The samples
are then read out in natural order, one every two cycles, because each
goes to the SDRAM as two words. A run takes about 8,900 cycles.

``selt_event_search`` takes the samples as a stream with backpressure. It
holds the stream for two cycles at the start of every block of 32
candidates to read that block's threshold, which is taken as unsigned.
Each taken sample is registered at the search input and completes the
test of the candidate before it in the next cycle, because the samples
come from the reflectogram store across the unit. The search therefore
ends one cycle after its last sample, with the same events as without
the register. It
tracks the last event, also past the eighth, for the merge rule of
Section 11.3, keeps the eight reported events with their neighbours a and
c, and interpolates them after the last sample through a ``selt_div``
with a 4-bit quotient. The search sees one sample every two cycles here,
because it runs in step with the SDRAM write.

``selt_loop_length`` applies the loop-end rule of Section 13.4 to the
reported events. It reads the event thresholds, finds the strongest event
and the last candidate in two passes with one multiplier, then scans the
event pairs for a junction and the events after it for a resolved loop
end, one event per cycle. For a lead lobe it scans the table for the
lobe's entry, reads word 3 of that entry and forms the offset in the
length multiplier. A second table scan then gives the length. The table
scan stops at the first entry whose position does not rise above the one
before, or after 16 entries, so an unused entry must hold a position of
zero. Without an event no length is reported. A run with eight events and
two full table scans takes fewer than 180 cycles.

The thresholds and the length table are read from the register file's
table RAM, one word per cycle with one cycle of latency. The following
table gives the word addresses.

=============== ============================================================
Word            Contents
=============== ============================================================
0 to 63         T[i] in bits 17 to 0
64 + 4i         p_i in bits 15 to 0
65 + 4i         l_i in bits 15 to 0
66 + 4i         s_i in bits 16 to 0
67 + 4i         d_i in bits 15 to 0, e_i in bits 31 to 16
=============== ============================================================

After a calibration the unit writes 20 words per port into the register
file's result RAM. The following table gives the words.

=============== ============================================================
Word            Contents
=============== ============================================================
2e (e = 0..7)   event e: position in bits 15 to 0, polarity in bit 16
2e + 1          event e: amplitude, sign-extended
16              ``event_count`` in bits 7 to 0, events reported in bits 11
                to 8, length valid in bit 12, ``tap_ambiguous`` in bit 13
17              ``length_dm``, signed, zero when not valid
18              ``mask_count`` in bits 9 to 0
19              bit 16 ``cal_overflow``, bit 17 ``mask_flag``, bit 18
                ``refl_overflow``, bit 19 overflow flag of a reference
                record, bit 20 ``avg_overflow`` of the measurement,
                bit 21 ``round_trip_error`` (Section 10.7), bit 22
                ``NOISE_REFERENCE`` (Section 21.6)
=============== ============================================================

Unreported events are written as zero. The register file fills bits 15 to
0 of word 19 with its own port flags.

The following table gives the settings that ``selt_postproc`` takes from
the register file.

======================= ====== ==============================================
Port                    Width  Meaning
======================= ====== ==============================================
``cfg_den_floor``       7      ``DEN_FLOOR``
``cfg_search_start``    11     ``SEARCH_START``
``cfg_search_stop``     11     ``SEARCH_STOP``
``cfg_merge_distance``  8      ``MERGE_DISTANCE``
``table_rd_en``         1      out, table read
``table_rd_addr``       7      out, word address of the table above
``table_rd_data``       32     in, one cycle after ``table_rd_en``
``result_wr_en``        1      out, result word write
``result_wr_port``      4      out, port
``result_wr_index``     5      out, word 0 to 19
``result_wr_data``      32     out, result word
======================= ====== ==============================================

``GAMMA_FRAC``, ``SCALE_MASK`` and the window ROM file are build
parameters of ``selt_postproc``.

12 Test Vectors
===============

12.1 Generator
--------------

The model writes stimulus and expected results for the RTL benches:

.. code-block:: text

   python3 -m model.selt.vectors --out DIR [--case NAME] [--short] [--seed N] [--no-noise]
   python3 -m model.selt.vectors --out DIR --verify

``--case`` selects one of ``lane``, ``averager``, ``calibration``,
``reflectogram`` and ``engine`` and may be repeated. Without it every case
is written. ``--short`` keeps few symbols and small n for CI, and every
symbol still has 2048 samples. The noise-mode parts of the lane, averager
and engine cases (Section 12.4) are written by default, and
``--no-noise`` leaves them out. They draw from a random generator of
their own, so the other files are the same with and without them.
``--verify`` reads a written folder back, recomputes every expected file
from the stimulus files with the model and fails on any difference.
``make vectors-short`` writes and checks the short set in
``build/vectors/short``, and ``make vectors`` adds the full
set in ``build/vectors/full``.

Every file is readable by ``$readmemh``. A file starts with one comment
line and then holds one value per line, in hexadecimal with as many digits
as its width needs. A negative value is written in two's complement of the
field width. Where a line holds several fields they are concatenated with
the first named field in the most significant bits. ``manifest.json`` in
the same folder lists every file, its case settings and the expected flags
and counts.

12.2 Files
----------

The following table gives the files of each case. PP is the two-digit port
number, STD is one of ``open``, ``short``, ``load`` and ``line`` (no
reference file is written for ``line``), and NAME
is the sub-case name from the manifest. The engine case uses NAME
``eng_pPP`` for its results and ``eng`` for its threshold table.

=============================== ======= =======================================
File                            Width   Line contents
=============================== ======= =======================================
``lane_in_pPP.hex``             16      receive sample, sign-extended, 2048
                                        lines per symbol
``lane_out_pPP.hex``            46      {tone[9:0], I[17:0], Q[17:0]} in lane
                                        output order, 1024 lines per symbol
``NAME_in.hex`` (averager)      46      as ``lane_out``, settle symbols first
                                        and one extra symbol after the last
``NAME_sum.hex`` (averager)     72      {I[35:0], Q[35:0]}, tones 0 to 1023
``NAME_open.hex``, ``_short``,  16      sum record image (Section 9.1)
``_load``
``NAME_meas.hex``               72      {I[35:0], Q[35:0]}, averager read port
``NAME_gamma.hex``              16      Gamma record image (Section 9.2)
``NAME_mask.hex``               1       mask of tones 0 to 1023
``NAME_detail.hex``             115     {k[6:0], den_k.re, den_k.im, num_k.re,
                                        num_k.im}, zero for masked tones
``NAME_threshold.hex``          18      T[0] to T[63]
``NAME_windowed.hex``           36      {Gw.re, Gw.im}, tones 0 to 1023
``NAME_r.hex``                  16      reflectogram record image (Section 9.3)
``NAME_events.hex``             35      {polarity, amplitude[17:0],
                                        position[15:0]}, eight lines
``eng_pPP_STD_fir.hex``         32      echo FIR taps from delay 0
``eng_pPP_STD_echo.hex``        16      one period of the echo, 2048 lines
``eng_pPP_STD_ref.hex``         16      expected reference record
=============================== ======= =======================================

Every sum record image carries in word 6 the ``round_trip`` of its case
entry in the manifest (Section 9.1), which is also the L of the
measurement, so every case passes the check of Section 10.7. The
calibration case uses L = 37 and L = 2047 and the engine case L = 37.
``--verify`` reports a record whose L differs from its entry as a
mismatch.

12.3 Cases
----------

The following table gives what each case covers.

=============== ============================================================
Case            Contents
=============== ============================================================
lane            noisy echoes of the test symbol per port, with one constant
                full-scale symbol on the last port to saturate the lane
averager        random and full-scale tone streams at several n and settle
                counts, with one symbol past the end that must be ignored
calibration     a synthetic front end with a different n per standard, the
                same sums with a floor inside the used tones, and full-range
                random sums with hand-made tones that mask, saturate num_k
                and saturate Gamma
reflectogram    a calibrated synthetic line, noise that saturates
                ``event_count``, and full-scale Gamma
engine          all twelve ports from an integer echo FIR per standard,
                through capture, averaging, storage, calibration,
                reflectogram and events
=============== ============================================================

In the engine case the echo of the standard STD is

.. code-block:: text

   e[i] = sat14(round(sum_j h[j] x[(i - j) mod 2048], q))

with x the test symbol, h the FIR, q the ``fir_shift`` of the manifest and
round the rounding of Section 6. The receive sample at counter value c is
e[(c - L) mod 2048], so every kept window of either mode equals e and both
modes give the expected results.

The noise-mode files of the lane and averager cases (Section 12.4) also
drive two unit benches. ``make lane-noise-test`` and ``make dsp-test``
run them on the short set in CI, and ``make lane-noise-full`` and
``make dsp-power-full`` on the full set.

The lane bench holds lane 0 with bridge models for ports 0, 4 and 8. It
queues every slot of a step at once, with stamps in the order of the
step, so the lane reads them back to back in that order, and it resets
the lane before each step. In every step, tone n of a slot must leave the
lane 2084 + 2n cycles after the slot's first read, and P must equal the
square sum of the I and Q of its own cycle. At the end of a step, each
port's ``lane_overflow`` must equal the OR of the manifest's ``overflow``
over the port's slots. A flag must rise i + 4 cycles after the first read
of a slot whose sample i is the first that the shift saturates, and 4131
cycles after it for a transform saturation. The following table gives the
steps.

============ ================================ ================================
Step         Slots                            Further checks
============ ================================ ================================
coherent     ``lane_in`` of ports 0, 4 and 8  I and Q against ``lane_out``, P
             at shift 0                       equal to I^2 + Q^2 of the
                                              expected tone
shift s      the symbols of                   I, Q and P against
             ``lane_noise_in_sS`` at shift s, ``lane_noise_out_sS``
             the edge symbol alone on port 8
shift change seven slots of the four shifts,  every symbol at the shift in
             with new shifts that take effect force in the cycle before its
             in the last read cycle of a      first read, I, Q and P against
             slot, in the first read cycle of the file of that shift
             the next slot and at read
             address 1001
============ ================================ ================================

The averager bench holds two averagers of port 5, the full one and the
narrow copy of Section 8.4. Every run starts at tone 300 of a symbol of
the port, which must not count, and puts symbols of ports 1 and 9 between
those of the port, with a free cycle after every tone in every second
symbol. After each run every tone is read back and ``avg_done``,
``avg_busy``, ``avg_log2_used`` and ``avg_overflow`` of both copies are
checked. The expected power sum of the narrow copy is min(SP, 2^40 - 1),
with its flag set when SP exceeds 2^40 - 1, where SP is the exact sum of
the entry's P values. In power mode the narrow copy reads
``{4'b0, SP[39:0]}`` in its 44-bit word. The bench first checks that the
exact sums give the entry's own file. A coherent sum is checked in the
narrow copy only while every partial sum of the run fits its 22 bits. The
following table gives the steps.

=================== ============================== ============================
Step                Stimulus                       Further checks
=================== ============================== ============================
runs                ``avg_a``, ``pwr_a``,          every tone against
                    ``avg_b``, then every other    ``NAME_sum``
                    entry
power then coherent ``pwr_a``, then a coherent     every tone reads
                    ``avg_start`` in the cycle     ``{21'b0, SP}`` as the power
                    after its last counted tone    run stored it
coherent then power ``avg_a``, then a power        every tone reads
                    ``avg_start`` in the cycle     ``{21'b0, S[50:0]}`` of the
                    after its last counted tone,   coherent word S, then
                    then ``pwr_b``                 ``pwr_b`` against its sums
abort               ``avg_abort`` at tone 500 of   ``avg_busy`` and
                    the second symbol of a power   ``avg_done`` low after the
                    run, then nine symbols of the  abort and after the symbols,
                    port                           the next ``pwr_a`` run
                                                   against its sums
=================== ============================== ============================

Throughout the averager bench, a read goes out in one cycle of four, to a
random tone or to one that has just entered the loop. A served read must
return the tone's sum before or after the current symbol was added, as
the latched mode shows it. A refused read must fall in the cycle of a
tone of the port at the lane ports or in the cycle after it. Each bench
runs again with each planted expected-value error of its ``+bad`` list
and must fail the check concerned (``lane-noise-test`` and
``dsp-power-selftest``).

12.4 Noise-mode vectors
-----------------------

The noise-mode parts add the files in the following table, in the format
of Section 12.1. S is the input shift (0 to 3).

=============================== ======= =======================================
File                            Width   Line contents
=============================== ======= =======================================
``lane_noise_in_sS.hex``        16      receive sample, 2048 lines per symbol
``lane_noise_out_sS.hex``       81      {tone[9:0], I[17:0], Q[17:0],
                                        P[34:0]} in lane output order, 1024
                                        lines per symbol
``NAME_in.hex`` (power)         81      as ``lane_noise_out``, settle symbols
                                        first and one extra symbol after the
                                        last
``NAME_sum.hex`` (power)        72      ``{21'b0, SP[50:0]}``, tones 0 to 1023
``eng_pPP_noise_in.hex``        16      the port's quiet-line symbols, 2048
                                        lines each
``eng_pPP_noise_rec.hex``       16      expected noise record (Section 21.6)
=============================== ======= =======================================

The manifest holds the lane files under ``lane.noise``, keyed by S, with
per-symbol lists ``input_saturated`` (the input shift saturated) and
``overflow`` (input shift or transform saturated). Power entries of the
averager case carry ``"mode": "power"`` and their ``power_w``. The engine
case holds ``engine.noise`` with n, ``settle``, the shift, L, the number
K of symbols per port and, per port, the quiet line, the expected
``lane_overflow`` and ``avg_overflow`` and ``record_lane_overflow``, the
lane overflow of the counted symbols that word 7 of the record carries in
bit 4. ``--verify`` also checks word 7 of every tone against these flags.
The following table gives the contents.

=============== ============================================================
Case            Noise-mode contents
=============== ============================================================
lane            at each shift, a symbol of the radio and of the white-120
                line of Section 21.9 (the full set adds xtalk and white-q),
                then an edge symbol of white-140 whose samples 100 to 102
                are (8191 >> S) + 1, -(8192 >> S) and 8191 >> S, so two
                saturate and the largest passing value follows. At S = 0
                they are -8192, 8191 and -8191, which pass. The radio
                symbol saturates the transform at S = 3
averager        random 18-bit tones at n = 2 with one settle symbol and
                ``POWER_W`` = 51, and full-scale tones at ``POWER_W`` = 40,
                which hold at n = 5 and saturate at n = 6. The full set adds
                random tones at n = 8 in both widths and full-scale tones at
                n = 6 and 51 bits
engine          a noise run of all twelve ports at the default shift with
                L = 37. Port p carries the quiet line p mod 5 in the order
                of the table of Section 21.9. The second symbol of port 11
                holds the edge samples of S = 2, so its lane overflow is set,
                and so is bit 4 of word 7 of its record because every symbol
                is counted. No other port saturates
=============== ============================================================

In the engine case the receive stream of a port is built from its K
symbols s_0 to s_(K-1). The sample at counter value c, counted from 0
without a restart, is sample (c - L) mod 2048 of symbol s_j, with

.. code-block:: text

   j = ((floor((c - L) / 2048)) mod 2K) div 2

so every symbol fills two windows in a row. Prototype mode keeps every
second window and silicon mode keeps every window, so in both modes any
2^n counted windows hold each symbol exactly 2^n / K times when 2K
divides 2^n, whatever the settle count and the start of the averaging. The
expected record is therefore the same in both modes, and ``--verify``
checks it in both. The short set uses K = 2, n = 2 and ``SETTLE`` = 1,
the full set K = 4, n = 4 and ``SETTLE`` = 2.

13 Line Model and Loop Length
=============================

The synthetic line generator in ``model/selt/line.py`` produces the receive
samples of one port for a loop or a calibration standard. The loop-length
rule in ``model/selt/length.py`` selects the loop end from the event list
of Section 11.3 and converts its position with the table of Section 11.4.

13.1 Cable model
----------------

Every cable section uses the parametric two-port model (BT0 form) of ETSI
TR 101 830-2, Spectral management on metallic access networks, Part 2:
Technical methods for performance evaluations, clause on cable models. Per
metre, with w = 2 pi f and c the speed of light:

.. code-block:: text

   Zs = j w Linf + Rs0 (1 - qs qx + sqrt(qs^2 qx^2 + 2 x (qs^2 + x qy) / (qs^2 / qx + x qy)))
   Yp = j w C0 ((1 - qc) (1 + j w / wd)^(-2 phi / pi) + qc)
   x = j w / ws,  Linf = Z0inf / (c eta_vf),  C0 = 1 / (c eta_vf Z0inf)
   qs = 1 / (qH^2 qL),  ws = qH^2 4 pi Rs0 / mu0,  wd = 2 pi fd

The parameter values are the project's own and are not taken from a table
of that document. Rs0 is the loop resistance of copper at the nominal
conductor diameter, and eta_vf, qL and qH were chosen so that the 0.4 mm
pair has a group delay of 5.4, 5.0 and 4.8 us/km at 200 kHz, 1 MHz and
2 MHz. The following table gives the values.

======= ======= ======== ============ ===== ===== ==== ==== ===== ===== =====
Gauge   Z0inf   eta_vf   Rs0          qL    qH    qx   qy   qc    phi   fd
======= ======= ======== ============ ===== ===== ==== ==== ===== ===== =====
0.4 mm  125 ohm 0.740    0.2744 ohm/m 3.0   0.30  1    0    0.95  0.03  1 MHz
0.5 mm  120 ohm 0.750    0.1756 ohm/m 3.0   0.30  1    0    0.95  0.03  1 MHz
======= ======= ======== ============ ===== ===== ==== ==== ===== ===== =====

The following table gives the secondary figures that result.

============================== ============ ============
Figure                         0.4 mm       0.5 mm
============================== ============ ============
Group delay at 200 kHz         5.42 us/km   5.29 us/km
Group delay at 1 MHz           4.98 us/km   4.84 us/km
Group delay at 2 MHz           4.83 us/km   4.72 us/km
Attenuation at 100 kHz         7.9 dB/km    5.7 dB/km
Attenuation at 1 MHz           25.2 dB/km   23.2 dB/km
Attenuation at 10 MHz          122.7 dB/km  106.8 dB/km
abs(Z0) at 35 kHz              206 ohm      177 ohm
abs(Z0) at 1 MHz               146 ohm      138 ohm
============================== ============ ============

13.2 Loops
----------

A loop is a chain of sections from the calibration plane outward. A
bridged tap is a stub in parallel at a point of the chain, with an open,
shorted or resistive end. The far end of the loop is open, shorted or a
resistance. A section of length l has the chain matrix

.. code-block:: text

   [ cosh(g l)        Z0 sinh(g l) ]
   [ sinh(g l) / Z0   cosh(g l)    ]

with Z0 = sqrt(Zs / Yp) and g = sqrt(Zs Yp). A tap is a shunt element
whose admittance is the input admittance of the stub. The input admittance
Y of the whole chain gives the reflection against the 100 ohm reference:

.. code-block:: text

   Gamma = (1 - 100 Y) / (1 + 100 Y)

The cable's own impedance differs from 100 ohm, most of all at the lowest
tones, so every loop also shows a near-end reflection whose tail decays
over several hundred samples of the reflectogram.

13.3 Front end and converters
-----------------------------

The front end is a two-port between the converters and the calibration
plane. The line driver and its back-match resistance drive the line
through a transformer and a coupling capacitor. A hybrid subtracts a
replica of the drive that does not match the line, so a direct near-end
echo remains for every load. The receive path has a second-order low-pass,
a first-order high-pass and a converter delay. The measured echo per tone
is

.. code-block:: text

   E = e00 + e01 Gamma / (1 - e11 Gamma)
   e11 = (Zsrc - 100) / (Zsrc + 100)
   e01 = H v (1 - e11^2) / 2
   e00 = H (v (1 - e11) / 2 - rho)

Zsrc and v are the source impedance and the open-circuit voltage ratio at
the calibration plane, rho is the replica ratio and H is the receive path.
The standards are ideal (+1, -1 and 0). The following table gives the
element values, referred to the line side.

=========================== ============== ===========================
Element                     Value          Note
=========================== ============== ===========================
Back-match resistance       92 ohm         in series with the driver
Winding resistance          3 ohm
Leakage inductance          0.25 uH        in series
Magnetizing inductance      0.8 mH         shunt
Winding capacitance         40 pF          shunt
Coupling capacitor          220 nF         in series, line side
Replica ratio               0.45           first-order roll-off at 30 MHz
Receive low-pass            22 MHz         Butterworth, second order
Receive high-pass           10 kHz         first order
Converter delay             3.3 samples
Receive gain                1.5
=========================== ============== ===========================

With these values an open standard gives a largest echo sample of about
6,300, inside the 14-bit range.

The echo of one symbol period is an integer FIR with 24-bit taps:

.. code-block:: text

   h[j] = round(2^q irfft(E)[j])          j = 0 to 2047
   e[i] = sat14(round(sum_j h[j] x[(i - j) mod 2048], q))

x is the test symbol, which is the 14-bit DAC input itself, so the DAC adds
no rounding of its own. q is the largest shift that keeps every tap within 24
bits, and the convolution and rounding are those of Section 12.3
(``line.echo_fir`` and ``capture.periodic_echo``). Converter noise is
Gaussian with a given rms in LSB and a given seed. It is added to the FIR
sum at its own resolution, that is scaled by 2^q, before the rounding, so
the converter step sees echo plus noise and its error averages out over
symbols. Without noise the samples equal the FIR echo exactly. A converter
clock offset of a given ppm evaluates E at tone frequencies scaled by
1 + ppm x 1e-6, so every delay counted in samples scales by the same
factor.

13.4 Loop-end rule
------------------

The loop end is chosen among the reported events in two stages. The first
stage finds the last strong echo C. For an event at position p, T(p) is the
threshold entry ``T[(p >> 4) >> 5]`` of Section 11.3, and the stage has
three steps:

1. The strongest event s is the one with the largest ``|a| / T(p)``. Event
   i replaces the current s when ``|a_i| T(p_s) > |a_s| T(p_i)``, so the
   first of equal events is kept.
2. Event i is a candidate when ``4 |a_i| T(p_s) >= 3 |a_s| T(p_i)``.
3. C is the candidate with the largest position. Without events there is
   no loop length.

Because the thresholds follow the far-end amplitude of the cable (Section
13.5), ``|a| / T(p)`` compares reflections as if they were at the same
distance. Multiple echoes between the near and the far end and the side
lobes of the far-end echo stay below 3/4 of the loop end. On a straight
loop C is the loop end.

A bridged tap splits the line into two branches of the same impedance, so
the junction reflects -1/3 and passes 2/3 into each branch. With a round
trip of j to the junction and branch delays x and y beyond it, a tap with
open branch ends returns the echoes in the following table. The amplitudes
hold for a lossless cable, and each echo also carries the loss of its own
path.

============================== =============== ============
Echo                           Round trip      Amplitude
============================== =============== ============
Junction                       j               -1/3
First branch end               j + x           4/9
Second branch end              j + y           4/9
Reverberation in each branch   j + 2x, j + 2y  -4/27 each
Both branch ends, two paths    j + x + y       16/27
============================== =============== ============

A shorted end changes the sign of every echo that it returns. The
thresholds remove the loss of the path, so the echo through both branch
ends is 4/3 as significant as a branch end and becomes C. The second stage
recognizes that echo and steps back to the loop end:

1. The junction is the first pair of neighbouring events (J, B) with J a
   minimum, B a maximum, ``a_B <= -a_J`` and B before C. Without a
   junction, C is the loop end. The delay of the first branch is
   ``x = p_B - p_J``. The amplitude test keeps out the lead lobe of an
   open end, which is at most about 2/3 of its peak. A short tap with
   little loss can return up to 4/3 of the junction echo and is then not
   found.
2. When ``p_C < p_J + 2x - 128``, C is the second branch end itself and
   is the loop end.
3. Otherwise C is taken as the echo through both branch ends, and the loop
   end lies near ``p_C - x``. The first event after J, other than C, with
   the polarity of C and within 128 (8 samples) of ``p_C - x`` is the loop
   end. This also covers a tap that ends close to the loop end, where
   both branch ends merge into B.
4. Otherwise the echo of the loop end overlaps the echo through both
   ends. The event just before C is taken as the lead lobe of the loop-end
   echo when it has the opposite polarity, lies after B and its table
   entry i has a nonzero lobe offset d_i (Section 11.4). With q its
   position, the loop end is ``q + d_i + (((q - p_i) e_i + 2^15) >> 16)``
   when that lies between ``p_C - x - 128`` and ``p_C + 128``.
5. Otherwise the loop end is ``p_C - floor(11 x / 16)``.

The length is then read from the table of Section 11.4 at the position of
the loop end, which is extrapolated below p_0 when it lies there. The
result flag ``tap_ambiguous`` is set whenever a junction is found, because
an open tap and an open loop end of one cable return the same echoes. The
reflectogram therefore gives both branch delays but not which branch is
the tap. The rule takes the first branch as the tap, so a tap longer than
the rest of the loop reads as the distance to the junction plus the tap.

An open end of a long loop returns a broad pulse whose peak follows a
negative lead lobe, at 25 samples before the peak at 600 m and 80 samples
at 2.4 km on 0.4 mm cable. Where x is shorter than that pulse, the loop end
and the echo through both ends form one peak. On the development loops of
Section 13.6 this peak lies between 0.5 and 0.8 of x beyond the loop end.
The lead lobe of the overlap belongs to the earlier echo, which is the loop
end, so step 4 measures from it. The lobe lies below the threshold up to
about 550 m, where step 5 takes 11/16 of x, the middle of that range.

The products of the first stage need at most 38 bits and take two passes
over the eight events with one 18 x 18 multiplier. The second stage reuses
the length multiplier for the lobe offset, and its positions are signed
and 20 bits wide.

13.5 Thresholds and tables
--------------------------

Each cable type has its own threshold table and delay-to-length table,
generated by ``python3 -m model.selt.length`` (``make length-tables``) into
``tests/cases/length_table_0p4mm.json`` and
``tests/cases/length_table_0p5mm.json``. The generator measures straight
loops of the cable through the integer engine, with O, S and L references
and the measurement at n = 6, 1 LSB rms of converter noise, prototype mode
and a round trip of 137 samples. The reflectogram uses the window and the
scale mask of Section 11, and the event search starts at sample 8.

Threshold entry e covers samples 32e to 32e + 31 and is the largest of
three values:

* a quarter of the far-end peak of an open loop whose echo lies at the
  last sample of the entry,
* 1.5 times the largest ``|r|`` of a 9 km loop (no far-end echo) in the
  entry from sample 8,
* 6 LSB.

The second value keeps the near-end tail out of the events. The third lies
above the reflectogram noise between two measurements of one loop, which is
0.7 LSB rms and at most 4 LSB over 1600 samples.

The delay-to-length table is fitted to the loop-end positions of 31 open
loops from 30 m to 3.5 km. Breakpoints are placed from the shortest loop outward,
and each segment is extended while every point it covers stays within half
the limit of Section 13.6 (1% or 2.5 m). The 0.4 mm table has 6 entries and
the 0.5 mm table has 4. On 0.4 mm cable the length per sample of round trip
falls from 2.93 m at 50 m to 2.55 m at 3 km, because a long loop returns
only its lowest tones, which travel slowest. A single velocity therefore
cannot meet the limit over the whole range.

The lobe offsets come from the same 31 loops. Where the loop-end event
follows a minimum by less than a fifth of its own position, the minimum is
a lead lobe, with its position q and its distance to the peak. The 0.4 mm
loops give 12 lobes from 650 m and the 0.5 mm loops 17 from 550 m. Each
table entry holds a least-squares line over the lobes in its position range
(p_i up to the next p_i), or over all lobes when it holds fewer than two. d_i
is that line at p_i and e_i its slope in Q.16, both rounded and limited to
0 to 65,535.

The rule expects each echo to give one event. In a long loop the far-end
echo is a broad pulse with several local extrema from the reflectogram
rounding, which the merging of Section 11.3 folds into one event.

13.6 Results
------------

The loop-length limit is 2% of the true length or 5 m, whichever is
larger. ``make model-results`` runs three sets of loops through the integer
engine with n = 6 and 1 LSB rms of converter noise, each loop at a
converter clock offset of 0 or plus or minus 50 ppm:

* 35 loops from 50 m to 3 km (``python3 -m model.experiments.loop_length``),
  straight 0.4 mm and 0.5 mm loops with open, shorted and resistive ends,
  gauge changes and six bridged taps,
* 48 development loops drawn with seed 41000
  (``python3 -m model.experiments.loop_dev``),
* 32 judging loops drawn with seed 73100
  (``python3 -m model.experiments.loop_judge``, ``make loop-judge``).

``model/experiments/loop_draw.py`` draws the last two sets by kind. The
loop-end rule of Section 13.4 was set on the first two sets and fixed
before the judging loops were drawn. The following table gives the loops
within the limit on the working tree on top of commit 155b02f.

=============================== ========== ============ ==========
Loops                           35 loops   Development  Judging
=============================== ========== ============ ==========
Straight and gauge changes      29 of 29   14 of 14     13 of 14
Single taps                     5 of 5     12 of 14     5 of 8
Double taps                     none       2 of 8       1 of 4
Taps ending near the loop end   none       5 of 6       2 of 3
Taps longer than the rest       0 of 1     0 of 6       0 of 3
All                             34 of 35   33 of 48     21 of 32
=============================== ========== ============ ==========

A tap longer than the rest of the loop reads as the junction plus the tap,
as Section 13.4 states, with ``tap_ambiguous`` set. The rule looks only
behind the first junction, so most double taps miss. Shorted loop ends
behind a tap cause four of the judging misses. Their trailing lobe can
become the last strong echo, an open tap end and a shorted loop end at one
delay cancel, and the shorted loop end itself can lie beyond twice the tap
delay when the echo through both ends stays below the candidate level. The
straight judging miss is 2.9 km of 0.4 mm cable with a shorted end, whose
echo stays under the threshold floor. With the rule of the first stage
alone the same sets give 29 of 35, 22 of 48 and 17 of 32.

The averaged noise floor follows the symbol count up to n = 16 with 36-bit
sums (``python3 -m model.experiments.noise_floor``). With an open-standard
echo and 2 LSB rms of noise, every one of 65,536 symbols transformed, the
floor against an independent mean of 65,536 symbols falls from -66.0 dB at
n = 0 to -111.0 dB at n = 16, within 0.3 dB of noise alone and the
variance of that mean. Narrower sums saturate first. A 30-bit sum stops the
floor at n = 15 and a 31-bit sum at n = 16, and 32 bits or more follow it
to n = 16 with this echo, whose largest tone uses 16 bits. A tone at the
lane's full scale needs 34 bits at n = 16 (Section 8.2).

The lane rounds half up, which leaves a bias on every tone that averaging
keeps. It is 2.4 LSB rms over the used tones and up to 20 LSB at the lowest
tones, -79.6 dB against the mean tone. The bias is the same in every sum of
noisy symbols, so it cancels in D, A and B of Section 10.

Gamma from calibration follows the quotient width until the 18-bit field
saturates (``python3 -m model.experiments.quotient_width``). The following
table gives the error against the same quotient in double precision over
the 35 loops, with Gamma brought to 16 fraction bits for the reflectogram.

================ ================= ================= ================
``GAMMA_FRAC``   Gamma error rms   r error rms       Within the limit
================ ================= ================= ================
8                -50.0 dB          11.0 LSB          31 of 35
12               -74.0 dB          1.5 LSB           34 of 35
16               -96.6 dB          1.5 LSB           34 of 35
17               -100.0 dB         1.5 LSB           33 of 35
18               -32.6 dB          120 LSB           30 of 35
================ ================= ================= ================

From 12 bits the reflectogram error is that of the transform's own
rounding. At 17 bits the field holds only +-1, and from 18 bits it clips
real reflections. ``GAMMA_FRAC`` = 16 is therefore kept. The loop at 3 km
of 0.4 mm cable lies at the edge of detection and passes or misses with the
rounding (33 of 35 at 13 and 17 bits). The last column was run with the
loop-end rule of Section 13.4 on the working tree on top of commit 155b02f.

14 SDRAM
========

14.1 Design
-----------

One 256-Mbit x16 SDR SDRAM holds the stored records of Section 9 and the
trace ring. Its controller, arbiter and three client ports run on mem_clk
at 108 MHz. The engine port crosses from core_clk and the host port from
eth_tx_clk (``host_clk``), each through ``selt_mem_client_port``.
The trace writer port crosses from core_clk inside the arbiter. Every
crossing is a ``selt_fifo_async`` with the reset rule of Section 14.8.

The controller closes the row after every burst (close per burst). The
three clients stream long bursts into unrelated regions, so a following
burst would rarely hit the open row. Closing keeps every burst at a fixed
cost, needs no per-bank state and lets a refresh start as soon as a burst
ends. A burst uses the full-page mode of the device. One READ or WRITE
command starts it, a BURST TERMINATE ends it after the requested words and
a PRECHARGE of all banks closes the row. A request of 1 to 256 words that
crosses the end of a 512-word row is split into two bursts.

14.2 Word map
-------------

A 24-bit word address is split as row, bank and column, so consecutive
rows of 512 words rotate through the four banks. The following table gives
the split.

============== ========== ===================
Field          Bits       Device lines
============== ========== ===================
Row            23 to 11   A12 to A0 at ACTIVE
Bank           10 to 9    BA1, BA0
Column         8 to 0     A8 to A0 at READ or WRITE
============== ========== ===================

The stored records use the map of Section 9.4, words 0x000000 to
0x07BFFF. The trace ring runs from 0x080000 to 0xFFFFFF (16,252,928
words) and wraps to 0x080000. A trace burst never crosses a 256-word
boundary, so it never crosses the end of the ring.

14.3 Device timing
------------------

The figures come from the data sheet "256Mb: x4, x8, x16 SDRAM"
(MT48LC16M16A2), Table 12, Electrical Characteristics and Recommended AC
Operating Conditions, for the -6A and -7E grades, and from its Features
list and address table. The controller uses the slower grade of each
figure and CAS latency 3, which both grades allow at 108 MHz (tCK(3) at
least 6 ns and 7 ns). One mem_clk cycle is 9.259 ns. The following table
gives the figures and the cycles used.

================ ========== ========== ============== ================
Parameter        -6A        -7E        Used           Cycles
================ ========== ========== ============== ================
tRCD             18 ns      15 ns      18 ns          2 (18.5 ns)
tRP              18 ns      15 ns      18 ns          2 (18.5 ns)
tRC              60 ns      60 ns      60 ns          7 (64.8 ns)
tRAS min         42 ns      37 ns      42 ns          5 (46.3 ns)
tWR              12 ns      14 ns      14 ns          2 (18.5 ns)
tRFC             60 ns      66 ns      66 ns          8 (74.1 ns)
tRRD             12 ns      14 ns      14 ns          one bank open
tAC (CL 3)       5.4 ns     5.4 ns     5.4 ns         pin budget
tOH              3.0 ns     3.0 ns     3.0 ns         pin budget
tAS, tCMS, tDS   1.5 ns     1.5 ns     1.5 ns         pin budget
tAH, tCMH, tDH   0.8 ns     0.8 ns     0.8 ns         pin budget
tREF             64 ms      64 ms      8192 rows      768 per refresh
================ ========== ========== ============== ================

tMRD is taken as 2 clock cycles and the power-up wait as 100 us. Neither
figure was found in the tables searched, so both are assumed, and the
controller waits 200 us (21,600 cycles) after its reset before the first
command. The benches shorten this wait to 300 cycles.

14.4 Commands
-------------

After reset the controller holds CKE low for one cycle, then issues
COMMAND INHIBIT for the power-up wait, PRECHARGE ALL, two AUTO REFRESH and
LOAD MODE REGISTER with 0x037 (full page, sequential, CAS latency 3, burst
writes). A reset of mem_clk alone repeats the whole sequence. CKE is low
and DQM high while the controller is in reset, and DQM stays high until
the mode register is loaded. A full-page write burst that a reset cuts
short is not ended by the reset and resumes when CKE returns, so it writes
nothing more and the PRECHARGE ALL comes at least tWR after its last
written word.

A reset can arrive while a row is open, and the 200 us wait would keep it
open beyond tRAS(max). A reset that follows a completed initialization
therefore issues one PRECHARGE ALL T_WR + 6 cycles (8 cycles, 74 ns) after
the reset ends, with DQM high since the reset, and then completes the wait
and the whole sequence as above. The cycles are counted from the first
mem_clk edge at which the controller is out of reset to the edge that
registers the command at its outputs. The first initialization after
configuration issues no command before its wait, because a flag that only
configuration clears marks the controller as initialized. A reset held for
longer than tRAS(max) is not covered. The controller testbench sets the
tRAS(max) of its SDRAM model to 2.6 us, above the 259 cycles (2.40 us) for
which the longest burst holds its row and below the shortened power-up
wait of 300 cycles (2.78 us), so a row that a reset leaves open through
the wait is flagged. The power-up wait issues no refresh, so the SDRAM
contents are not kept across a reset of mem_clk, and the stored-reference
marks are cleared by it (interface, Section 2.4).

A burst of N words in one row takes the following cycles, counted from the
ACTIVE command. Writes and reads have the same pattern.

=========== ============================================================
Cycle       Command
=========== ============================================================
0           ACTIVE
2           READ or WRITE, first word (write data in the same cycle)
2 to N + 1  one word per cycle
N + 2       BURST TERMINATE (DQM high on a write)
N + 3       PRECHARGE ALL, at least 5 cycles after ACTIVE
N + 5       next ACTIVE or AUTO REFRESH, at least 7 cycles after ACTIVE
=========== ============================================================

A burst therefore costs N + 5 cycles, 261 cycles for 256 words. A read
word leaves the input register 7 cycles after its column cycle: two
register stages to the pin, CAS latency 3, the capture edge one cycle
after the data edge and the hand-over register of the input cell.

A refresh is due every 768 cycles (7.11 us). It is issued before the next
burst is taken and costs 10 cycles. A burst already taken delays it by at
most 266 cycles, so every span of eight refresh intervals stays below
8 x 7.8125 us and any 64 ms holds at least 8,184 refreshes. The SDRAM
model checks this rule.

14.5 Bandwidth budget
---------------------

The peak is 108 Mword/s, 1,728 Mb/s. The trace needs 16 bits per core_clk
cycle, 54 Mword/s or 864 Mb/s. The following table gives the share of the
mem_clk cycles at the worst trace burst length of 128 words.

========================= ==================================== ===========
Use                       Arithmetic                           Cycles/s
========================= ==================================== ===========
Trace                     54.0 M words x (128 + 5) / 128       56.11 M
Refresh                   108 M / 768 x 10                     1.41 M
Left for engine and host  108 M - 56.11 M - 1.41 M             50.48 M
Engine and host words     50.48 M x 256 / 261                  49.51 M
========================= ==================================== ===========

With the trace running, the engine and the host share 49.5 Mword/s
(792 Mb/s) in 256-word bursts. A host block read at gigabit line rate
needs 957 Mb/s of payload (59.8 Mword/s), so it is throttled to what is
left, about 396 Mb/s while the engine also streams. Without the trace the
host and the engine share the whole 1,728 Mb/s.

The system testbench measured, over 60 us windows at the client ports,
a host read rate of 887 Mb/s and an engine rate of 768 Mb/s without the
trace, and 478 Mb/s and 490 Mb/s with the trace at 864 Mb/s, with no trace
word lost. The engine rate counts the words it wrote and read.

14.6 Trace FIFO depth
---------------------

A trace burst is requested when 128 words are stored and takes what is
stored, up to 256 words. The worst wait of a request is a burst of each
other client and a refresh, each of which may have been taken just before
it. The following table gives the wait in mem_clk cycles.

================================== =========================================
Item                               Cycles
================================== =========================================
Longest engine burst               256 + 5, + 5 when split at a row end: 266
Longest host burst                 266
Refresh                            10
Level and request registers        4
Total wait                         546
================================== =========================================

The trace adds 0.5 word per mem_clk cycle, so 273 words arrive during the
wait, on top of the 128 that raised the request. With 4 words of crossing
delay the level peaks at 405 words. The FIFO has 1,024 words, one block
RAM of 1024 x 18, and stops taking words at 1,023, which leaves 618
words. A full FIFO drops the word,
counts it in ``trace_lost`` and sets the sticky ``trace_gap``. The trace
is never held back and never stalls the engine.

14.7 Arbitration
----------------

The arbiter grants one burst whenever the controller is ready, by these
rules:

1. A trace burst when 128 words are stored, or when fewer are stored and
   no word has arrived for 512 cycles.
2. Otherwise the engine and the host alternate, one burst each per round.
   A host block read is capped at one burst of at most 256 words per
   round, so it waits behind every engine burst.
3. A client is offered only when its whole burst can run without a stall:
   every write word is already in its FIFO, or its read FIFO has room for
   every read word.
4. A refresh that is due is served before the next grant.

14.8 Resets
-----------

Every dual-clock FIFO clears both of its sides when either side is reset.
The reset side raises a busy level at once, so the other side stops being
ready within three of its clock cycles, and then runs a four-phase request
and acknowledge with the other side. Both pointers are zeroed only while
the other side is known to be clear, so no side sees a pointer jump while
it is active. Both ports stay not ready until both sides are out of reset
and the handshake has ended. A side whose own reset did not start the
clear pulses its abort output once if its user had a transfer in flight
or a word was lost.

The following table gives the outcome of each domain reset alone. The
system testbench checks the engine and host outcomes, not the trace
flags.

================ =========================================================
Reset            Outcome
================ =========================================================
mem_clk          Controller reinitializes the SDRAM. The engine and the
                 host get ``abort`` for any transfer in flight, a read
                 delivers no word after its abort, and a write is left
                 partly done. Trace words in the FIFO are lost and set
                 ``trace_gap``.
core_clk         The engine side and the trace side clear. A read burst
                 already running is dropped at the mem_clk side, a write
                 burst is finished with DQM high. The host port is
                 undisturbed.
host reset       The host port clears in the same way. The engine is
                 undisturbed.
================ =========================================================

A write counts as in flight until its completion toggle, sent after its
last word reached the pins, has come back to the client side.

14.9 Pin timing
---------------

The SDRAM clock leaves through an ODDRX1F on the PLL output
``sdram_pll_clk``, which must lag mem_clk by 6.656 ns (two VCO periods and
seven eighths of one at a 432 MHz VCO). Commands, addresses, DQM and write
data leave through ODDRX1F cells on mem_clk, and read data is captured by
IDDRX1F cells on mem_clk four cycles after the READ leaves the pin. Each
DQ output enable leaves from the tristate register (OFS1P3BX) in the I/O
logic of its own pin, loaded on the edge that sends the WRITE with the
first data word, so no fabric route lies between the enable and the pad
and the first word's delay is fixed like that of the others. The pack
check of the image (``flow/check_io_registers.py``) fails when any SDRAM
output or enable is not driven from I/O logic. The following table gives
the budget. Figures marked assumed are not taken
from a data sheet and must be replaced by the figures of the ECP5 and
ECP5-5G Family Data Sheet, External Switching Characteristics, and of the
board.

============================================ ============== ===========
Figure                                       Value          Source
============================================ ============== ===========
mem_clk period T                             9.259 ns
SDRAM clock lag                              6.656 ns       PLL setting
Clock to data output skew, both ways         0.7 ns         assumed
Clock output and board there and back, K     1.5 to 3.5 ns  assumed
Output enable to driven pin, beyond the data 1.0 ns         assumed
Input register setup at the pin              0.5 ns         assumed
Input register hold at the pin               1.0 ns         assumed
============================================ ============== ===========

The margins follow from the figures of Section 14.3, as given in the
following table.

================== =================================== ==========
Check              Arithmetic                          Margin
================== =================================== ==========
Command setup      6.656 - 0.7 - 1.5                   4.46 ns
First write word   6.656 - 0.7 - 1.0 - 1.5             3.46 ns
Command hold       9.259 - 6.656 - 0.7 - 0.8           1.10 ns
Read data setup    2T - 6.656 - 3.5 - 5.4 - 0.5        2.46 ns
Read data hold     6.656 + 1.5 + 3.0 - T - 1.0         0.90 ns
================== =================================== ==========

At a lag of 4.630 ns (half a cycle) the read data hold margin would be
-1.13 ns, which is why the SDRAM clock does not sit at 180 degrees.

14.10 Trace capture
-------------------

The trace unit (``selt_trace``) records one 16-bit word per core_clk cycle
from a selected tap into the trace ring of Section 14.2, through the trace
writer port of the arbiter. It never holds the engine back. A word that
meets a full trace FIFO is dropped and counted (Section 14.6).

Each tap is registered in core_clk next to its source. The registered taps
are gathered by a tree of three registered multiplexer levels, 32 to 8,
8 to 2 and 2 to 1, so the tree can be spread over the die. A word pushed
into the trace FIFO in core cycle t therefore holds the tap signal of
cycle t - 4. The select is taken into the first level directly, so a
change of ``TRACE_SELECT`` reaches the words three cycles later. Signals
of other clock domains are not tapped.

The following table gives the taps. Fields narrower than 16 bits are
right-aligned with zeros above them unless a sign extension is given.

===== ======================================================================
Tap   Signal
===== ======================================================================
0     core cycle count (``core_time``), bits 15 to 0
1-12  port p = tap - 1, the bridge word that the lane reads
      (``bridge_rd_data``), sample in bits 13 to 0, sign-extended
13    lane 0 output, I bits 17 to 2
14    lane 0 output, Q bits 17 to 2
15    lane 1 output, I bits 17 to 2
16    lane 1 output, Q bits 17 to 2
17    lane 2 output, I bits 17 to 2
18    lane 2 output, Q bits 17 to 2
19    lane 3 output, I bits 17 to 2
20    lane 3 output, Q bits 17 to 2
21    lane outputs: bits 3 to 0 ``tone_valid``, 7 to 4 ``tone_first``, 11 to
      8 ``tone_last``, 15 to 12 ``tone_port`` of lane 0
22    lane 0 tone index in bits 9 to 0, overflow of any lane in bit 15
23    engine SDRAM client write word (``engine_wr_data``)
24    engine SDRAM client read word (``engine_rd_data``)
25    engine SDRAM client handshake: bit 0 ``req_valid``, 1 ``req_ready``,
      2 ``req_write``, 3 ``wr_valid``, 4 ``wr_ready``, 5 ``rd_valid``, 6
      ``rd_ready``, 7 ``abort``, bits 15 to 8 request length bits 7 to 0
26    sequencer and post-processing: bits 3 to 0 sequencer state, 4
      ``cmd_valid``, 5 ``cmd_ready``, 7 to 6 ``cmd_op``, 11 to 8
      ``cmd_port``, 12 ``cmd_done``, 13 ``cmd_error``, 14 busy
27    averager read: bits 9 to 0 tone, bit 15 any ``avg_rd_en``
28    register bus: bit 0 request valid, 1 request ready, 2 write, 3
      response valid, 4 response error, bits 15 to 5 address bits 12 to 2
29    lane 0 power P (Section 21.4), bits 34 to 19
30    lane 0 power P, bits 18 to 3
31    noise path: bit 0 noise run in progress (``BUSY`` of a noise run),
      bits 2 and 1 the shift ``noise_shift`` that the sequencer gives the
      lanes, bit 3 ``avg_mode`` that the sequencer gives the averagers, bit
      4 transient guard running, bit 5 ``avg_overflow`` of port 0
===== ======================================================================

The control and status fields are given in the interface document,
Section 2.8. A trace is started by writing ``ENABLE`` from 0 to 1. The
unit then waits until every word of the previous trace has been written
to the SDRAM, restarts the ring at 0x080000 through a request and
acknowledge with the mem_clk side, clears its word count, ``GAP`` and the
lost count, and records from the next cycle on. Word k of the trace (k
from 0) is at SDRAM word 0x080000 + (k mod 16,252,928). The trace ends
when ``ENABLE`` is written 0 or when ``TRACE_LIMIT`` words have been
recorded, whichever comes first, and ``ENABLE`` then reads 0. A limit of
zero records until stopped, and the ring then wraps. ``DRAINED`` is set
once the trace has ended and the trace FIFO has been empty for 16 core
cycles. The host must wait for it before it reads the last words.

A dropped word is not written, so the words after it move up by one in
the ring and ``GAP`` tells that the count of words and their positions no
longer match the core cycles. A reset of mem_clk alone restarts the ring
at 0x080000 and sets ``GAP``, so the positions after it are not defined
until the next start. A reset of core_clk ends the trace and clears the
unit.

``selt_trace`` holds the tap tree, the trace registers and the start
sequence, on core_clk and the core reset. The tap registers are placed in
``selt_top`` beside their sources: tap 0 with the ``core_time`` counter,
taps 1 to 12 in the bridge generate block, taps 13 to 20 in the lane
generate block, taps 21 and 22 behind the lanes, taps 23 to 25 at the
memory system, tap 26 at the sequencer, tap 27 at the averagers, tap 28
at the register file, taps 29 and 30 beside lane 0 and tap 31 at the
sequencer.

The restart request crosses to mem_clk and its acknowledge back through
``selt_sync``. Each is driven straight from a register, so neither can
glitch into its synchronizer. The arbiter acknowledges once the read side of the trace
FIFO is active and empty and no trace burst runs or is due, and loads
0x080000 into the trace address in the same cycle. ``trace_gap`` and
``trace_lost`` are cleared in the core cycle in which the request and the
acknowledge are both high, which is the cycle before word 0. ``DRAINED``
and the wait before a restart use the write-side count of the trace FIFO,
registered once in the arbiter. That count reads full while either side
of the FIFO is in reset, so no trace starts before the FIFO can take
words. A cancel while the request is raised holds the request until its
acknowledge, so the handshake stays four-phase. The ring is then restarted
and the cancelled start reads as an empty trace, with ``TRACE_WORDS``,
``GAP`` and the lost count zero. A cancel during the wait for the previous
trace leaves the counts of that trace.

The following table gives the resources of ``selt_trace`` placed out of
context at 72 MHz, where it reaches 127.7 MHz and 129.9 MHz on two seeds.
The LUT figure counts two LUT4 per CCU2C carry cell.

==================== ======= ==========================================
Resource             Used    Contents
==================== ======= ==========================================
LUT4                 794     tree multiplexers, limit compare, counters
Flip-flop            255     tree levels 176, registers and state 79
EBR                  0
Tap flip-flop        502     taps 0 to 30 of 16 bits, tap 31 of 6 bits,
                             in ``selt_top``
==================== ======= ==========================================

14.11 Client port read path
---------------------------

Read words pass four stages between the arbiter and the client of a
``selt_mem_client_port``. The following table gives them.

=========== ========== ====== =============================================
Stage       Clock      Words  Contents
=========== ========== ====== =============================================
Store       mem_clk    512    one block RAM with its output register,
                              written at the SDRAM rate
Queue       mem_clk    3      registers ahead of the crossing
Crossing    both       16     ``selt_fifo_async`` in distributed RAM
Output      client     2      output word and a spare
=========== ========== ====== =============================================

A word is fetched from the store only when the queue has room for it and
for the fetches still in the read pipeline, because the output register
of the block RAM delivers a word two cycles after its fetch. The 5.05 ns
clock to output of the block RAM therefore ends in its own register, and
no block RAM output reaches the client clock. The client's ``rd_ready``
steers only the output word and the spare, and the crossing moves a word
whenever the spare is empty, so a client that takes every word gets one
per cycle.

Rule 3 of Section 14.7 counts the room of the store, 512 words less the
words it holds, the words of granted bursts still to come and two spare
words. A clear of the port (Section 14.8) empties the store, the queue
and the output registers, and ``rd_valid`` is held low while the port is
not active, so a read still delivers no word after its abort. The first
word of a burst reaches ``rd_valid`` about 95 ns (10.3 mem_clk cycles)
after the arbiter delivers it, with a 125 MHz client clock and two
synchronizer stages.

The host client port synchronizes the status and the pointers of its
three crossings in three stages (``SYNC_STAGES`` = 3), the engine port in
two. The host port's crossings span the top of the die between the
memory system and the host port, and with two stages the last stage of
the request crossing's status sat next to the memory system and fed the
request push next to the host port, which missed eth_tx_clk on three
seeds (``runs/pnr-c3ab2a9.md``). The third stage adds one eth_tx_clk
cycle to each status and pointer and lets the placer put it beside the
logic it feeds. Every ``selt_fifo_async`` decodes the gray pointer that
it receives with one XOR reduction per bit, which synthesis maps to a
shallow tree rather than one chain through all bits.

The status flags of a crossing sit beside its storage, which is next to
the memory system, and the client logic of the host port sits across the
die. Each ``selt_fifo_async`` therefore gives the values that its write
ready, write active and read active flags take at the next edge of their
clock (``wr_ready_next``, ``wr_active_next``, ``rd_active_next``). The
client port loads a register of its own clock from them, one for the
request crossing's ready and one for the three crossings' active flags
together, and its ``req_ready``, ``rd_valid``, ``wr_ready``, counters and
output registers use these copies. A copy equals its flag in every cycle,
so the port's behaviour is unchanged and only the long route moves in
front of a register. The next-value outputs need the last stage of each
write-side status synchronizer inside the FIFO, so ``SYNC_STAGES`` must
be at least 2.

15 Host Port
============

15.1 Design
-----------

The host port gives a host computer the register bus and SDRAM block
reads over UDP on IPv4, through an RGMII PHY at 1000 Mb/s full duplex. It
answers ARP requests for its own address and a request protocol on one
UDP port, and it drops every other frame. The frame formats, opcodes and
limits are given in the interface document, Section 4.

The port runs in three clock domains. The receive side of the MAC runs on
eth_rx_clk, the PHY's RXC. Everything else on the Ethernet side runs on
eth_tx_clk, the PHY's 125 MHz reference, which is free-running while the
link is down. The register bus runs on core_clk.

The following table gives the blocks of ``selt_eth_host`` and their clocks.

======================= ============ =============================================
Block                   Clock        Contents
======================= ============ =============================================
``selt_eth_rgmii_rx``   eth_rx_clk   DELAYG and IDDRX1F on RXD and RX_CTL
``selt_eth_mac_rx``     eth_rx_clk   preamble and SFD, FCS check, address filter,
                                     64 to 1522 bytes, first item notice
``selt_eth_rx_ring``    both         2048 x 9 frame ring, commit or discard per frame
``selt_eth_engine``     eth_tx_clk   copy, ARP and IPv4/UDP checks, repeat rule,
                                     item execution, kept state
``selt_eth_mac_tx``     eth_tx_clk   reply and ARP frames, FCS, 12-byte gap
``selt_eth_rgmii_tx``   eth_tx_clk   ODDRX1F on TXD, TX_CTL and TXC
``selt_eth_reg_master`` both         request and response FIFOs to core_clk
======================= ============ =============================================

A frame that passes the MAC checks is committed to the ring. The engine
copies one committed frame at a time into its request buffer (2048 x 8)
and checks the IPv4 header checksum, the UDP checksum when it is not
zero, the lengths and the request format while it copies. The items of a
request that runs are executed in order, and their results are written to
the reply buffer (1024 x 16), which then holds the stored reply. The
transmitter sends the reply from that buffer. The engine takes no new
frame while the transmitter is busy, because the next request would
overwrite the reply buffer under it (Section 15.4). A reply whose last
item is a block read can start on the line before that read has ended
(Section 15.9).

The following table gives the ports of ``selt_eth_host``. The register bus
follows the shared register bus contract and the memory ports follow the
client side of ``selt_mem_client_port``, which ``selt_top`` instantiates.

======================== ===== ============ ======================================
Port                     Dir   Clock        Use
======================== ===== ============ ======================================
``rgmii_rxc``            in                 PHY receive clock, eth_rx_clk
``rgmii_rxd[3:0]``       in    eth_rx_clk   receive data, both edges
``rgmii_rx_ctl``         in    eth_rx_clk   RX_DV on the rising edge, RX_DV xor
                                            RX_ER on the falling edge
``phy_clk125``           in                 PHY 125 MHz reference, eth_tx_clk
``rgmii_txc``            out   eth_tx_clk   transmit clock, edge-aligned
``rgmii_txd[3:0]``       out   eth_tx_clk   transmit data, both edges
``rgmii_tx_ctl``         out   eth_tx_clk   TX_EN on both edges
``eth_rx_rst_n``         in    eth_rx_clk   domain reset, released synchronously
``eth_tx_rst_n``         in    eth_tx_clk   domain reset, released synchronously
``core_clk``             in                 register bus clock
``core_rst_n``           in    core_clk     domain reset, released synchronously
``reg_req_*``            both  core_clk     register request, one outstanding
``reg_rsp_*``            both  core_clk     register response, ready while waiting
``mem_req_*``            both  eth_tx_clk   block read request, write always 0
``mem_rd_valid``,        in,   eth_tx_clk   block read words, always taken while
``mem_rd_ready``,        out,               a read is in flight
``mem_rd_data[15:0]``    in
``mem_wr_*``             both  eth_tx_clk   unused, valid and data held low
``mem_abort``            in    eth_tx_clk   the read in flight was aborted
======================== ===== ============ ======================================

15.2 Repeat rule
----------------

The port keeps the session and sequence number of the last request that
ran, together with its reply and a valid bit. A reset of eth_tx_clk clears
the valid bit, and the port is then closed until a request with the
``OPEN`` bit of its header set opens a session. Sequence numbers are
compared in serial number arithmetic modulo 2^16, with d = (sequence -
kept sequence) mod 2^16. The following table gives the outcome of a
request that passes every frame check.

=================================== =============================================
Condition                           Outcome
=================================== =============================================
nothing kept, ``OPEN`` clear        answered ``SESSION_CLOSED`` with ``FRESH``,
                                    not run
nothing kept, ``OPEN`` set, within  answered ``SESSION_CLOSED`` with ``FRESH``,
the quiet time                      not run
nothing kept, ``OPEN`` set, after   run with ``FRESH``, session opened
the quiet time
session differs from the kept one   run, kept sequence and reply replaced
same session, d = 0                 answered from the stored reply, not run
same session, 1 <= d <= 32767       run
same session, d >= 32768            dropped without reply
=================================== =============================================

A request that is run replaces the kept session, sequence and reply only
after its last item and its reply header are written. A request with a
valid header and a bad item list runs with status ``BAD_REQUEST`` and no
item, so its repeats get the same reply. All items of a request are
executed even when an earlier item fails.

A ``SESSION_CLOSED`` reply is built in the reply buffer, which holds no
stored reply while nothing is kept, and it leaves the kept state alone.
Every retry of a request on a closed port is answered afresh, so a lost
``SESSION_CLOSED`` reply is never followed by one without ``FRESH``.
``FRESH`` is written into the stored reply, so a repeat of the reply to
the opening request carries it as well.

The ``OPEN`` bit is ignored while a session is kept. An opening request
with the kept session number is a retry or a late duplicate of a request
of that session, so it follows the repeat rule. A retry of the opening
request is answered from its stored reply and a late duplicate of it is
dropped, where treating it as a new session would run either one again.

The quiet time lasts ``QUIET_CYCLES`` cycles of eth_tx_clk from the end
of the reset, 25,000,000 cycles or 200 ms, which is twice the datagram
lifetime of Section 15.3. It keeps a duplicate of an opening request sent
before the reset from reopening the session at its old sequence number,
because a duplicate of a later request of the session would then run
again.

15.3 Host rules
---------------

The repeat rule alone does not make a request run at most once. Model
checking (Section 15.4) found four cases in which a correct port runs a
request twice or answers it with another request's reply. The host
software must keep the rules in the following table. The maximum datagram
lifetime on the host link is taken as 100 ms, which holds for a direct
cable or a switched LAN without routers.

==== ================================================ ================================
Rule Host obligation                                  Case it prevents
==== ================================================ ================================
H1   wait 200 ms after the last datagram of a session a late request of the old session
     before the first request of a new session        runs again after the new one
H2   never reuse the previous session number (keep    the first request of the new
     a counter across runs)                           session gets the old reply
H3   issue at most 32,768 requests in any 100 ms      an old duplicate looks newer
                                                      after the sequence wraps
H4   one host at a time                               two sessions alternate, so each
                                                      looks new to the port
H5   the opening request changes nothing (COUNT 0 or  an opening request retried
     reads that clear no flag)                        across a port reset runs again
==== ================================================ ================================

A request that ran before a reset of the eth_tx_clk domain is not run
again, because its retry is answered ``SESSION_CLOSED``. The host must
take such a request as run at most once with an unknown outcome, then
open a new session under H1 and H2. An opening request answered
``SESSION_CLOSED`` is retried until the quiet time has passed.

The host can miss a reset in one case. A reset falls between the run of
the opening request and the arrival of its reply, the retry runs again
with ``FRESH``, and the reply of the first run reaches the host first.
Nothing runs twice in that case because of H5.

15.4 Protocol model checking
----------------------------

Two Murphi models in ``model/murphi`` were checked with Rumur
(``make model``, outside CI). The message model has one host that opens
each session with an opening request and can restart with a new session,
a network that loses, duplicates, delays and reorders datagrams, and the
port with the repeat rule, one port reset and the quiet time. The quiet
time in the model ends only once no request sent before the reset is in
flight. Every request after the opening one swaps its own identity into
one register and returns the old value, so a reply can be matched to the
execution that made it. It checks that no request runs twice, that no
request runs after a newer one, that every reply taken by the host is the
reply of its own request with its own data, that ``FRESH`` on every reply
taken by the host says whether its run found nothing kept, that the
stored reply belongs to the kept request, and that the host can always
finish or close its session (a Rumur liveness property). The pipeline
model steps the engine cycle by cycle through copy, decision, execution,
reply header, kept state update and transmission, with the receive ring,
a receive reset, one eth_tx_clk reset with its quiet time and the reply
buffer shared with the transmitter. It checks every decision against the
repeat rule applied atomically, that a repeat always finds a complete
stored reply with the ``FRESH`` flag of its run, and that the transmitter
reads only the reply of the request it was started for.

The following table gives the model sizes and the results of the run.

============== ======================================== ========== ============ ======
Model          Size                                     States     Rules        Time
============== ======================================== ========== ============ ======
host_protocol  sequence modulo 4, 3 sessions, 6         328,450    2,162,092    6 s
               requests per session, 3 datagrams
               in flight, 1 port reset
host_pipeline  sequence modulo 4, 2 sessions, ring of   1,241,556  43,061,364   51 s
               2 frames, copy 1, execute 2, transmit 4
               cycles, 1 eth_tx_clk reset
============== ======================================== ========== ============ ======

Each host rule and each port rule was removed in turn, and each removal
gave a counterexample. Removing the closed state gives the repeat rule
that the port had before it, under which a retry after a port reset runs
again. Rumur does not return the same trace on every run, so the
following table gives the shortest trace of two runs of ``make model``,
together with the testbench case that replays each one on the RTL.

===================== ====== ================================== ============================
Rule removed          Steps  Counterexample                     Testbench case
===================== ====== ================================== ============================
H1 quiet restart      16     a request of session 2 is still in late request of an earlier
                             flight when the host restarts, the session runs again, as
                             first request of session 3 runs,   specified
                             then the late one runs after it
H2 fresh session      7      restart reuses the kept session,   reused session and sequence
                             its opening request gets the old   answered from the stored
                             reply                              reply
H3 lifetime bound     19     an old duplicate arrives after the sequence exactly half the
                             sequence has wrapped and is taken  space ahead dropped, just
                             as the reply of a newer request    under half runs
H5 quiet opening      6      an opening request runs, the port  opening request retried
request                      is reset, its retry runs again     across a port reset runs
                                                                again, as specified
closed port           8      a request runs, the port is reset  retry after a port reset
(rule before)                before its reply, the retry runs   answered closed and fresh,
                             again                              not run again
quiet time            10     a duplicate of the opening request opening request in the quiet
                             from before the reset reopens the  time answered closed
                             session, a duplicate of the next
                             request runs again
``FRESH`` stored      5      the reply to the opening request   retry after a lost fresh
(message model)              is lost, its retry is answered     reply keeps the fresh flag
                             without ``FRESH``
``FRESH`` stored      16     the opening request runs with      as above
(pipeline model)             ``FRESH``, and its repeat is sent
                             from the stored reply without it
closed reply kept     5      a ``SESSION_CLOSED`` reply sets    next request of the old
(pipeline model)             the kept state                     session answered closed
transmitter stall     10     the next request executes while    long reply intact while the
                             the reply is on the wire and       next request waits
                             overwrites it
===================== ====== ================================== ============================

The H1, H2 and H5 cases show the port doing what the rule says, which is
the hazard that the host rule removes. The other cases check that the RTL
keeps the rule.

The models leave out the frame checks (a damaged frame is a lost one),
ARP, the item list (one register swap per request), the early reply and
the read ahead (Section 15.9), the register and
memory crossings, a second concurrent host (covered by H4, which
behaves as H1 without the quiet time), resets of core_clk and mem_clk,
more than one port reset, and sequence numbers wider than two bits. The
message model takes the reset as instantaneous, so a reply is lost in a
reset only as the network loses it.

15.5 Resets
-----------

Each domain reset alone has the effect given in the following table. Both
sides of the frame ring and of the register FIFOs are cleared when either
side is reset, and neither side is ready until both are out of reset.

=============== ============================================= =================================
Reset           Effect                                        Transfer in flight
=============== ============================================= =================================
eth_rx_clk      MAC receive and the frame ring cleared        a frame being received or copied
                                                              is lost and never run
eth_tx_clk      engine, kept state, reply buffer,             items already run stay run, no
                transmitter, ring and register FIFOs          reply is sent, and a retry is
                cleared, port closed                          answered ``SESSION_CLOSED``
core_clk        register FIFOs cleared                        the item ends with status
                                                              ``BUS_RESET``, the access may or
                                                              may not have been made
mem_clk         handled by the memory client port             block read ends with
                                                              ``MEM_ABORT``, missing words zero
=============== ============================================= =================================

A register item started while core_clk is in reset ends at once with
``BUS_RESET``. A block read waits while the memory client port is not
ready. The eth_rx_clk, core_clk and mem_clk resets leave the kept state
alone, so a retry after any of them is answered from the stored reply.

15.6 Crossings
--------------

The following table gives the crossings of the host port.

===================== ======================= ===============================================
From                  To                      Method
===================== ======================= ===============================================
eth_rx_clk            eth_tx_clk              frame ring in ``selt_ram_2clk``, committed and
                                              read pointers in Gray code stepped by one per
                                              cycle through ``selt_sync``
eth_rx_clk            eth_tx_clk              first item of the frame being received, held
                                              in registers for at least 79 byte times and
                                              announced by a toggle through ``selt_sync``
eth_tx_clk            core_clk                ``selt_fifo_async``, 65 bits, 2 deep
core_clk              eth_tx_clk              ``selt_fifo_async``, 33 bits, 2 deep
eth_tx_clk            mem_clk                 ``selt_mem_client_port``
===================== ======================= ===============================================

15.7 RGMII timing budget
------------------------

The RGMII specification (version 2.0, timing table) asks for TskewT of
-0.5 to 0.5 ns at a transmitter that does not delay its clock, and for a
receiver that accepts data 1.0 ns before and after its clock edge
(TsetupR and TholdR), which a clock delayed from data by 1.0 to 2.6 ns
(TskewR) gives. The PHY is set to add its internal delay in both
directions and then drives data at least 1.0 ns either side of RXC. Figures
marked (a) are assumed for the board or the device and must be confirmed.

The following table gives the receive budget at one IDDRX1F edge (half
period 4.0 ns).

====================================================== ===========
Item                                                   Value
====================================================== ===========
Data valid before RXC at the PHY pins                  1.0 ns
Data valid after RXC at the PHY pins                   1.0 ns
Trace mismatch, RXC against RXD (a)                    0.1 ns
RXC tree insertion delay less DELAYG data delay (a)    0 +/- 0.3 ns
IDDRX1F setup or hold (a)                              0.3 ns
Setup margin                                           0.3 ns
Hold margin                                            0.3 ns
====================================================== ===========

The data delay is ``DATA_DELAY_TAPS`` = 100 DELAYG steps, taken as 25 ps
each (a), to match an RXC insertion delay of 2.5 ns (a) from the PCLK pin
to the IOLOGIC. Both figures must be taken from the routed image before
the first board test.

The transmit side sends TXC from an ODDRX1F edge-aligned with TXD and
TX_CTL, and the PHY delays TXC internally. The following table gives the
transmit budget against TskewT.

====================================================== ===========
Item                                                   Value
====================================================== ===========
Allowed skew at the PHY input (TskewT)                 +/- 0.5 ns
ODDRX1F output skew in one bank (a)                    +/- 0.2 ns
Trace mismatch, TXC against TXD (a)                    +/- 0.1 ns
Margin                                                 0.2 ns
====================================================== ===========

15.8 Resources and timing
-------------------------

Out of context the host port uses 3,684 LUT4 (the packed TRELLIS_COMB
count), 2,858 flip-flops, 3 EBR (ring, request buffer and reply buffer)
and no multiplier, against a budget of 3,800 LUT and 6 EBR. Each clock was
timed at four thirds of its frequency on seeds 1 to 4. The following table
gives the routed figures of ``make eth-ooc`` on the working tree with the
early reply of Section 15.9, recorded in ``runs/ooc-eth.md``.

=========== ========== ================= ==========
Clock       Target     Seeds 1 to 4      Result
=========== ========== ================= ==========
eth_tx_clk  166.7 MHz  173.6 to 177.9    met
eth_rx_clk  166.7 MHz  177.9 to 194.0    met
core_clk    72.0 MHz   166.5 to 191.2    met
=========== ========== ================= ==========

The three RAMs of the port have their output registered. The FPGA variant
of the RAM wrappers builds such a RAM from DP16KD blocks with the EBR output
register enabled (``REGMODE_B`` = OUTREG), because yosys does not use that
register when it infers a block RAM, and the 5.05 ns clock to output of the
bare RAM limited eth_tx_clk to 148.1 to 155.1 MHz before.

15.9 Early reply
----------------

A reply of 1,472 bytes takes 12.3 us on the line, and while the trace runs
and the engine streams, the bursts of its block reads arrive one host round
apart (Section 14.5). The port therefore starts a reply whose last item is
a block read before that read has ended, and it asks for the first block
read of a request while the request frame is still arriving, so that the
request meets the arbiter as early as it can.

The receiver announces the first item of a frame at frame byte 57, before
the FCS has arrived, when the frame is addressed to the port's MAC address,
has the IPv4 type, the request magic and a nonzero ``COUNT``, and its first
item is a block read with bits 31 to 24 of its address zero. An idle engine
reads the announced item at once when its length is 1 to 256 words (the
read ahead). Its words wait in the memory client port. When the request
runs and its first item is the same block read, that item takes them. A
read taken ahead for another item, or for a request that does not run (a
damaged or failed frame, a repeat, an older sequence, a closed port or a
bad request), is discarded before the item is read again or the next frame
is taken, the engine taking its words or waiting for the abort. A frame
that the receiver announces and then drops, such as one with a bad FCS,
never reaches the engine, so an idle engine that receives the next notice
while a read taken ahead still waits discards that read first and then
reads the newly announced item. A read taken ahead is a read of the SDRAM
only and changes nothing there.

A request that runs gets its reply header first, with status OK, and each
block read gets its item header before its words. The engine counts the
reply words that the buffer holds from word 0 without a gap (the held count
h). The reply starts early when the engine executes the last item, that
item is a block read, no item has failed and

    c + 2h + 48 >= ROUND_CYCLES

holds, where c counts eth_tx_clk cycles since the first word of the
previous block read arrived, or since the request was decided or a register
item ended, whichever came last. A frame started then reads reply word w
about 48 + 2w cycles later, so it reaches the first missing word no earlier
than ROUND_CYCLES after the previous burst began.

``ROUND_CYCLES`` is 1,500 cycles (12.0 us), a parameter of
``selt_eth_host``. While the trace runs, Section 14.5 leaves the engine and
the host 50.48 M of the 108 M mem_clk cycles per second, so a round of one
host and one engine burst of 261 cycles takes 1,117 cycles (10.3 us) on
average. A round in which the trace is served once more than on average
adds a trace burst of 128 words (133 cycles), and a refresh adds 10 cycles,
1,260 cycles or 11.7 us in all. The remaining 0.3 us covers the spread of
the first word's latency. The rate bench measured host rounds of 10.0 to
11.5 us with the trace running and the engine storing references
(``runs/host-read-rate.md``). A longer round spoils the early frame, and the
reply then follows as the table below gives.

The transmitter reads an early frame only up to the held count. When it
would read a word beyond it, or when an item fails while the frame is on
the line, it ends the frame at once and sends the CRC uninverted in place
of the FCS, so the frame fails every FCS check and may be shorter than 64
bytes. After the last item the engine waits until the frame has left, and
a spoiled frame is followed by the whole reply from the buffer. The
following table gives what leaves the port.

=============================================== =============================================
Case                                            Frames sent
=============================================== =============================================
the early frame reaches its last word           the reply
the early frame meets a word not yet held       a spoiled frame, then the reply
an item fails while the early frame is sent     a spoiled frame, then the reply with
                                                ``ITEM_ERROR``
eth_tx_clk reset while the frame is sent        the frame is cut, no reply (Section 15.5)
=============================================== =============================================

The kept state is replaced after the last item, as Section 15.2 gives, and
an early frame that is not spoiled holds exactly the bytes of the stored
reply, so the repeat rule and its outcomes are unchanged. The engine takes
no frame until the early frame, or the reply sent after it, has left.

16 Sequencer and Control
========================

16.1 Measurement sequence
-------------------------

The sequencer runs one measurement at a time over a port mask. It plays
the test symbol on the active ports, waits out the transient guard of
Section 21.2, lets every averager skip ``SETTLE`` kept symbols and
accumulate 2^n more, stops the transmitters and then gives the
post-processing unit, port by port, either STORE_REF(port, standard) or
STORE_MEAS(port) followed by CALIBRATE(port). A noise run (Section 21)
silences every transmitter instead and gives STORE_NOISE(port). A masked
port whose receive enable is clear is dropped at the start of every run
(Section 21.10). The registers and the order of the steps are given in
the interface document, Section 3.1.

Post-processing ends a store command when the engine's memory client port
has taken its last word, which can still wait in the port's write FIFO
and in the SDRAM controller for several microseconds while the trace and
the host share the SDRAM. The host's reads take another client port, so
a read could overtake that word. The sequencer therefore ends a run only
once the engine client port reports no write in flight (``wr_idle``, a
write counts until its completion toggle of Section 14.8 has returned),
and a memory reset, which aborts the writes, ends the wait as well. The
same wait ends every command, so the next command starts only after the
last one's writes are in the SDRAM.

A memory reset loses the SDRAM contents (Section 14.4) and clears every
reference mark, and it can fall between two bursts of a command, where no
transfer of the engine is in flight to be aborted. The sequencer therefore
fails a command when ``mem_in_reset`` rises between its offer and its end
or when the engine client port reports an aborted transfer (``abort``) in
that time, and before it offers a CALIBRATE it checks the port's reference
marks again. The outcome for the host is given in the interface document,
Section 3.1. A command offered while the memory is already in reset waits
at the client port, loses nothing and does not fail.

A front end that stops being ready while the sequencer waits for the
settings, during the transient guard or while its ports are averaging,
has those ports aborted at their averagers and removed from the run, and
the other ports finish. Once every averager is done, a loss no longer
affects the run, because the sums are held in core_clk. A port whose
front end is lost during post-processing is therefore still stored and
calibrated.

A removed port also loses its transmit enable, so a front end that
returns during the run takes its settings with its transmitters off and
stays silent until the run ends. The loss itself changes what the other
lines receive as crosstalk, and the run does not guard against it.

``ABORT`` ends the run after the command in progress. An abort during a
STORE_MEAS ends the run without the CALIBRATE of that port, which is
marked ``ABORTED``. An abort that reaches the sequencer in the cycle of
the STORE_MEAS's ``cmd_done`` counts as one during it, so that port gets
no CALIBRATE either. An abort that arrives between two commands, before the
next one is offered to post-processing, ends the run without it.

16.2 Settings to the links
--------------------------

Each link takes its settings (L, TX and RX enables, the kept-symbol rule)
through a request and acknowledge handshake. The link's own core side
sends all of them unconditionally after every release of the link reset
and after every core reset, and the link reports ready only after it has
taken them and its TX copy has been refilled. The sequencer also pulses
``cfg_update`` to every link after a core reset and whenever a link
becomes ready, so a link never runs with settings older than the register
file.

A later change (the transmit enables at the start and end of a run, or a
host write of a settings register while idle) is put in force by the link
at a symbol boundary and acknowledged only then (Section 4.6). The
sequencer counts a link as changing while its wanted settings differ from
those last sent, while it pulses ``cfg_update`` to the link and in the
cycle in which the link becomes ready. After that the link's own
``settings_current`` covers the change. A link is settled when it is
ready, not changing and current. Because of the pulse at ready, a link
that has just returned is settled only after one more handshake. The
following rules use it.

* A run leaves its first step only when every running link is settled,
  whether or not it carries an active port, so the transmit enables of
  the whole image are in force when the transient guard of Section 21.2
  begins. A transmitter of another line reaches the measured lines as
  crosstalk, and a link without active ports can still be taking the
  stop of an aborted run. A link's change waits at most one
  symbol and the handshake crossings (Section 4.6). When a handshake is
  already in flight, or a link has just returned and takes the handshake
  of the pulse at ready first, the change follows it, so the wait is at
  most two symbols and two handshake crossings, about 6290 core cycles.
  The averagers start when the guard has run out.
* ``SYMBOL_WRITE_ALLOWED`` is set only while the sequencer is idle, no
  transmitter is enabled by a run and every running link is settled.
* A link that has not acknowledged within ``SETTINGS_TIMEOUT`` (Section
  4.6) is reset by its supervisor and stops being ready.
  The run then drops its ports as for a lost clock (Section 16.1), and
  neither a run nor ``SYMBOL_WRITE_ALLOWED`` waits on it any longer.

16.3 Test-symbol player
-----------------------

The player holds the master copy of the symbol (2048 x 14 bits, one block
RAM pair) and writes the TX copy of every link. A host write goes to the
master and, in the same cycle, to every ready link. It waits until every
ready link accepts writes, and a link that is not ready never blocks it.

A link asks for a refill after each release of its reset
(``txcopy_refill_req``). The player then reads the master from address 0
to 2047 and writes each word to that link only, one word per cycle, and
the link counts the in-order pass before it reports ready. A returning
front end therefore plays the current symbol. Host symbol accesses wait
during a pass (at most 2050 cycles). A pass is abandoned when the request
falls and is run again in full on the next request. Links are served one
at a time, the lowest requesting index first.

16.4 Front-end supervision
--------------------------

Each link supervises its own forwarded clock, PLL lock, training and
alignment, and retrains after a loss without a reload of the device. The
clock monitor in core_clk checks each link independently. Bit 3 of a
counter on ``fe_sclk`` is synchronized into core_clk, and both of its
edges are counted over 16384 core cycles. The expected count is
70.656 MHz / 8 x 16384 / 54 MHz = 2680, and a window within 2680 +- 168
(6.25%) is good. Three good windows make the clock present, and two bad
windows in a row make it absent.

The monitor resets a link for 256 core cycles when the link reports ready
while its clock is absent or its lock, training or alignment is lost, and
when a link with its clock present has not become ready for 2^22 core
cycles (77.7 ms). It then waits another 2^22 cycles before it can act
again. Because the reset is a timed pulse, a link can always release its
PLL and restart the clock that the monitor counts. The longest bring-up
of a link, at ``TRAIN_LOG2`` = 15, takes 42.6 ms (Section 4.7), well
inside the 2^22 cycles. A link whose front end is held in reset, or has a
quiet lane for another reason, never becomes ready, so the monitor resets
it once in every 2 x 2^22 cycles.

The monitor gives the reason for each reset on ``watchdog_cause`` in the
first cycle of the reset, and the link records it as its loss cause
(Section 4.6). The codes are 4 for a link that has not become ready
within the stall time with its clock present and the board PLL locked,
and 1 for a ready link whose clock the monitor finds absent. A ready link
that has lost its lock, training or alignment with the clock present
gets no code, because the link records that loss itself in the same
cycle. In every other cycle the output is 0.

17 Clocks, Resets and Crossings
===============================

17.1 Board PLL
--------------

The board PLL (EHXPLLL at the LRC corner) is fed by the 27 MHz oscillator
on its dedicated input W25. Its feedback comes from CLKOP. The following
table gives its settings.

=============== ======= ===================================================
Parameter       Value   Result
=============== ======= ===================================================
CLKI_DIV        1       phase detector at 27 MHz
CLKFB_DIV       2       CLKOP = 27 x 2 = 54 MHz (core_clk)
CLKOP_DIV       8       VCO = 54 x 8 = 432 MHz
CLKOS_DIV       4       CLKOS = 108 MHz (mem_clk)
CLKOS2_DIV      4       CLKOS2 = 108 MHz (SDRAM clock pin)
CLKOP_CPHASE    7       zero phase
CLKOS_CPHASE    3       zero phase
CLKOS2_CPHASE   5       two VCO periods after CLKOS
CLKOS2_FPHASE   7       seven eighths of a VCO period more, 6.656 ns in all
=============== ======= ===================================================

All figures lie inside the limits of the ECP5 and ECP5-5G Family Data
Sheet (sysCLOCK PLL timing): phase detector input 3.125 to 400 MHz, VCO
400 to 800 MHz, output 3.125 to 400 MHz, dividers 1 to 128. Because
CLKOS and CLKOS2 share the divider, their phase difference is exactly the
difference of their phase settings, 2 7/8 VCO periods (6.656 ns, 259
degrees), which is the lag that the SDRAM pin budget of Section 14.9
needs.

17.2 Resets
-----------

Every domain has its own reset, asserted asynchronously and released
through a three-flop synchronizer (``selt_reset_sync``) in its own clock.
The reset button and the lock of the board PLL form the power-on reset,
which resets every domain. Each domain can also be reset alone through
the ``RESET`` register. A software reset is stretched to 16 core cycles
and driven from a core_clk flop, so its assertion never glitches. The
Ethernet reset is issued 4096 core cycles (75.9 us) after the response to
its write, so the reply leaves the PHY first. Link resets stay in core_clk
because each link synchronizes its own and sequences its PLL, edge clock
and divider from it. Each memory client port passes its client's reset
through one more synchronizer of the client clock, because the host port
and the memory system sit at opposite ends of the top edge, and the
release from the Ethernet domain's synchronizer reached the host port's
crossings next to the memory system in 8.52 ns on seed 42 of a77403b
against the 8.0 ns of eth_tx_clk (``runs/pnr-a77403b.md``). The client
side of a port therefore leaves reset three cycles after its client.

The following table gives what a reset of each domain alone does.

====== ========================================== ==============================
Domain Cleared                                    Not affected
====== ========================================== ==============================
core   sequencer, player, averagers, lanes,       board PLL, memory domain,
       post-processing, register settings and     serial side, PLL, supervisor,
       status, read sides of the bridges (both    training and alignment of
       sides of every bridge slot are emptied),   every link, Ethernet host
       core sides of the links. Every link then   port, register bus slave,
       takes all settings again and is refilled   SDRAM contents, symbol master
       before it is ready. Stored reference       copy and TX copies
       marks are cleared. A link whose
       ``FE_RESET`` is cleared by the reset
       relocks (Section 4.6)
mem    SDRAM controller and arbiter, memory side  engine state except the
       of every client FIFO. A transfer in        reference marks, which are
       flight is aborted with a flag to its       cleared, so references must
       client, and both sides of each FIFO are    be stored again. A command
       emptied                                    of a run that the reset
                                                  meets fails with
                                                  ``POST_ERROR``, and a
                                                  measurement gives no
                                                  CALIBRATE to a port whose
                                                  marks it cleared, so no
                                                  port reports ``RESULT``
                                                  from lost references
eth    receive, transmit and core sides of the    engine, memory domain
       Ethernet host port, which is the
       register bus master
feN    link N: its supervisor, PLL, gearing,      other links, every other
       training, and the write sides of its four  domain
       bridges. Its
       ports are flagged and aborted as for a
       lost clock, and it retrains and is
       refilled on release
====== ========================================== ==============================

During a core reset every register outside the always-accessible group
answers with an error, and from the response to a write of ``RESET.CORE``
until the engine is out of reset as well. No port accepts a transfer while
the logic behind it is in reset.

17.3 Crossings
--------------

The following table gives every clock crossing of the image, with N from 0
to 2. Resets are counted with the pair of clocks that they cross.
``flow/check_timing.py`` reads this table and looks up the worst routed
path of each pair in the timing report of every seed. A pair marked
bounded must be present, and its worst path must be shorter than one
period of the faster of the two clocks, so that every bit of a gray
pointer or a held payload reaches its synchronizer within one cycle of
the destination. A pair marked bounded, source period carries only levels
that its source holds for many of its own cycles and whose effect the
link checks before it goes on (``ALIGNWD``, ``STOP`` and ``RST``), so its
worst path must be shorter than one period of the source clock, and the
edge clock's 4.04 ns period does not apply. A pair marked none cannot
appear in the report, for the reason given. A crossing in the report that is missing from the table
fails the check.

==================== ==================== ============================================= ===================
From                 To                   Method                                        Routed path
==================== ==================== ============================================= ===================
feN_sclk             core_clk             bridge slot-full and overrun toggles, link    bounded
                                          status and the clock monitor tap through two
                                          flops, link reset into the bridge read-side
                                          ``selt_reset_sync``. Samples pass through the
                                          bridge dual-clock RAM, read only after the
                                          slot toggle
core_clk             feN_sclk             settings payload held stable and taken by a   bounded
                                          request and acknowledge handshake,
                                          acknowledged once in force, bounded by
                                          ``SETTINGS_TIMEOUT``. ``TRAIN_LOG2`` is
                                          taken into a core_clk register only while
                                          the link supervisor holds the link PLL in
                                          reset, so it never changes while the link
                                          is out of reset, and passes two flops
                                          that the link reset clears. Slot release
                                          toggles through two flops, gearbox and
                                          monitor resets. The TX copy
                                          dual-clock RAM is written only while the
                                          transmitter is stopped or in a refill
feN_sclk             feN_eclk             CLKDIVF ``ALIGNWD`` pulse, after which the    bounded, source
                                          link waits 32 cycles before it reads the      period
                                          clock lane
core_clk             feN_eclk             ECLKSYNCB ``STOP`` and CLKDIVF ``RST`` from   bounded, source
                                          the link supervisor, each held for 16 cycles  period
                                          before the next step
core_clk             mem_clk              gray-pointer FIFOs of the engine client port  bounded
                                          and the trace FIFO with their request and
                                          acknowledge handshakes, trace ring restart
                                          request through two flops, memory reset
mem_clk              core_clk             the same FIFOs and handshakes, write-done     bounded
                                          toggle, trace ring restart done and memory
                                          reset state through two flops
core_clk             eth_tx_clk           request and response FIFOs of the register    bounded
                                          master, Ethernet reset
eth_tx_clk           core_clk             the same FIFOs, host port reset state through bounded
                                          two flops
core_clk             eth_rx_clk           Ethernet reset into ``selt_reset_sync``       bounded
eth_rx_clk           core_clk             receive ring reset state through two flops    bounded
mem_clk              eth_tx_clk           gray-pointer FIFOs of the host client port    bounded
                                          and their handshakes
eth_tx_clk           mem_clk              the same FIFOs and handshakes                 bounded
eth_rx_clk           eth_tx_clk           receive ring write pointer (gray) through two bounded
                                          flops, receive ring reset
eth_tx_clk           eth_rx_clk           receive ring read pointer (gray) through two  bounded
                                          flops, receive ring reset
board PLL lock       core_clk             two flops                                     none, PLL outputs
                                                                                        are not timed
feN PLL lock         core_clk             two flops in the link supervisor              none, PLL outputs
                                                                                        are not timed
button_n pin         core_clk             power-on ``selt_reset_sync``                  none, pin input
==================== ==================== ============================================= ===================

17.4 Timing Checks
------------------

``flow/check_timing.py`` checks the log and the timing report of nextpnr
for every seed. The following table gives how each clock and each
gearbox interface of the image is timed, with N from 0 to 2.

========================= ===================================== ==================================
Clock or interface        Timed by                              Checked
========================= ===================================== ==================================
core_clk, mem_clk         nextpnr, setup and hold               54 and 108 MHz met on nets
                                                                ``core_clk`` and ``mem_clk``
eth_rx_clk, eth_tx_clk    nextpnr, setup and hold               125 MHz met on nets ``rgmii_rxc``
                                                                and ``phy_clk125``
feN_sclk                  nextpnr, setup and hold, with the     70.67 MHz derived and met on net
                          constraint derived through the PLL    ``fe_sclk[N]``
                          and CLKDIVF
SDRAM pin clock           no register pair in the image, pin    reported with no interior paths
                          budget of Section 14.9
feN_eclk                  no timing domain in nextpnr, because  247.3 MHz derived for
                          no register is timed against it       ``g_link[N].link.fe_eclk``, and
                                                                its promotion to an edge clock
                                                                of the bank
IDDR71B and ODDR71B words nextpnr in feN_sclk, against the      35 received and 35 transmitted
                          IOLOGIC CLK pin with nextpnr's fixed  bits per link in the report
                          figures (setup 0.1 ns, hold 0)
IDDR71B serial input      receive budget of Section 4.7 at each not in the routed report
                          lane's trained tap, with assumed
                          gearbox window, jitter and DELAYF tap
ODDR71B serial output     transmit budget of Section 4.8. Data  not in the routed report
                          and TX clock leave through ODDR71B on
                          one edge clock, so their skew is that
                          of the output buffers and the board
                          (assumed)
CLKDIVF ``ALIGNWD``,      asynchronous endpoints in nextpnr,    routed delay within one period of
``RST`` and ECLKSYNCB     bounded as crossings (Section 17.3)   the source clock
``STOP``
========================= ===================================== ==================================

nextpnr derives the edge clock frequency from the PLL settings. A
FREQUENCY preference on an edge clock net is accepted, but it replaces
the derived figure and changes no path, so the LPF has none. The transfer
from ECLK to SCLK inside each gearbox follows from the CLKDIVF division of
the same ECLKSYNCB output and is not timed by nextpnr. The 7:1 rate of
494.592 Mb/s is 65% of the 756 Mb/s at which the ECP5 and ECP5-5G
High-Speed I/O Interface technical note works its 7:1 alignment example
(BW_ALIGN module). The family data sheet limits of the edge clock and the
7:1 gearboxes were not at hand, so the figures of the Section 4.7 and 4.8
budgets stay assumed.

Hold comes from the minimum-delay analysis of nextpnr, which runs with
its timing report after routing. nextpnr prints the number of hold and
minimum-delay violations with the ten worst paths, and no such line when
there are none. The check fails on such a line, on a nonzero error count
of nextpnr and on a log without the report after routing (slack
histogram, error count and normal end). The minimum arrival of each
endpoint in the report, which only this analysis fills in, shows that it
ran.

nextpnr takes a route delay of zero for every net on the global network,
so its analysis sees no skew between two registers on one global clock.
Clocks routed in the fabric carry their routed delay. Every flip-flop
input must therefore arrive at least 0.30 ns (assumed global skew) after
its hold time from the Trellis speed grade 7 data (DI 0.268 ns, M
0.269 ns, CE 0.133 ns, LSR 0).

nextpnr relates two clocks that share a driver through fabric logic and
applies the delay between them with the wrong sign, for setup and hold
alike. In a test design (``make timing-demo``) a clock delayed by eight
LUTs captured data about 1.3 ns inside its hold time with no violation
reported, while the opposite path, which is safe, was reported. The image
derives no clock in the fabric, and the check fails on any clock-to-clock
delay in the log.

18 Pin and Bank Plan
====================

The pins are listed in the interface document, Section 1. They follow
four rules, which ``flow/check_pins.py`` checks against the package data
of the Trellis database for every pin of the LPF:

1. Every front end sits in one bank of one side, left or right (front end
   0 in bank 7, 1 in bank 6, 2 in bank 2), because its mezzanine
   connector is there.
2. Every LVDS output uses the A pin of an A/B pair of a left or right
   bank with VCCIO 2.5 V, because only those pairs have true LVDS output
   buffers. LVDS inputs use the true pin (A or C) of a pair whose
   complement is free.
3. Each front-end forwarded clock enters on the GPLL0 input pair of its
   corner (C2 ULC, W2 LLC, C25 URC), the oscillator on W25 (LRC), the
   PHY reference on A12 (PCLKT0_0) and the RGMII receive clock on E11
   (PCLKT0_1).
4. Each single-ended standard matches the VCCIO of its bank (LVCMOS25 at
   2.5 V, LVCMOS33 at 3.3 V).

A front end needs 5 transmit pairs, 4 receive pairs and its clock input
pair, which also feeds the clock lane gearbox (Section 4.5). Bank 7 and
bank 2 each hold 8 A/B pairs, of which the clock input takes one and the
transmitters five, so the 4 receive pairs go to C/D pairs. Bank 6 has 12
A/B pairs, and its clock input is itself a C/D pair (W2/W3). The image
has 98 ports on 128 pins: 63 for the front ends, 16 for the PHY, 39 for
the SDRAM, 8 LEDs, the oscillator and the button. ``flow/check_pins.py``
also checks that the ``CLOCK_LANE_BEL`` of each link in ``selt_top`` is
the IOLOGIC of its ``fe_rx_clk`` pad.

18.1 Floorplan
--------------

The image is placed without region constraints. The four block RAMs of
the memory system are bound to sites of the EBR row at Y22, next to the
memory system and the SDRAM bank, by ``flow/place_memory.py``, a
pre-place script of nextpnr that fails when a cell is missing. With 164
of the 208 block RAMs in use, the placer put the engine port's write FIFO
RAM at X64/Y46 on seed 7 of 2d1ed3a, 24 rows from the memory system, and
mem_clk missed at 95.6 MHz on its read side (``runs/pnr-2d1ed3a.md``).
Every other cell is placed by the tool, which puts each unit next to the
pins and hard blocks that it uses. A region would take placement freedom
from the lanes and the post-processing unit, which hold most of the
placed cells and multipliers. The coordinates below are tile columns X (0 at the left
edge) and rows Y (0 at the top edge) of the 126 by 95 tile grid.

The following table gives the placement of seed 7 of 0eb55ac (``make
pnr-seeds``, ``flow/placement_units.py`` on the routed netlist, picture
``runs/pnr-0eb55ac.png``). Extents run from the 10th to the 90th
percentile of the unit's cells.

==================== ======= ============ ============ ================================
Unit                 Cells   X extent     Y extent     Beside
==================== ======= ============ ============ ================================
link 0               5,803   3 to 37      8 to 38      bank 7, left edge, ULC PLL
link 1               5,081   3 to 38      56 to 92     bank 6, left edge, LLC PLL
link 2               6,194   27 to 112    3 to 29      bank 2, right edge, URC PLL
bridges 0 to 7       857     6 to 34      35 to 52     links 0 and 1, left edge
bridges 8 to 11      425     16 to 68     20 to 45     lanes, upper left
lanes 0 to 3         38,600  10 to 101    13 to 86     multiplier rows, centre
averagers 0 to 11    13,526  73 to 116    15 to 60     block RAM rows, right
post-processing      21,242  44 to 121    44 to 91     multiplier rows, lower right
memory system        4,315   47 to 123    11 to 29     bank 1 (SDRAM), top edge
Ethernet host port   5,851   20 to 49     4 to 20      bank 0 (RGMII), top edge
trace taps           315     25 to 97     26 to 43     their source units
trace tree           720     27 to 98     23 to 42     between taps and memory system
control              2,627   17 to 57     24 to 55     register file, sequencer, player
==================== ======= ============ ============ ================================

The links sit at their own banks because the gearboxes, DELAYF, edge
clocks and CLKDIVF are in the I/O ring of that side, and their fabric
logic, about 5,000 cells each with the lane trainers, spreads along the
edge. The four bridges of front end 2 are placed in the upper left with
the others, because their read side and the lanes are there, so the bridge
RAM write side is reached from link 2 across the upper half of the die in
feN_sclk. fe2_sclk is the slowest front-end clock on seed 11 (94.81 MHz
against 70.67). The memory system and the host port share the top edge
with the SDRAM and RGMII banks. The averagers take the block RAM rows of
the right half, and the post-processing unit the multiplier columns of
the lower right. The memory system's 10th percentile reaches X 47
because the host client port's client side, its output registers and
register copies, sits next to the host port.

The trace taps are registered next to their sources, which span X 22 to
90, and the three registered levels of the tap tree (Section 14.10) each
cross part of that span before the last level reaches the trace FIFO in
the memory system at the top edge. Each level is one core_clk register
stage, so a tap far from the memory system costs latency, never a long
combinational path.

19 Resource Plan
================

The following table gives the resource plan of the image next to the
figures of the release image.

=============================== =========== ======= ======= =======
Unit                            Count       LUT     EBR     MULT18
=============================== =========== ======= ======= =======
Front-end link and bridge       3 + 12      8,400   48      0
Test-symbol player              1           800     6       0
Echo transform lane             4           16,000  40      64
Per-tone coherent averager      12          10,800  48      0
Calibration                     1           4,500   6       16
Reflectogram and event search   1           5,000   10      20
Trace capture and SDRAM         1           3,500   6       0
Ethernet host port              1           3,800   6       0
Sequencer, clocks and resets    1           2,000   2       0
Plan total                                  54,800  172     100
Image, synthesized and packed               62,144  164     88
Image with the noise mode, trial            63,906  164     96
Image with the noise mode, 30da8d9          63,934  164     96
Image with the noise mode, 0eb55ac          64,177  164     96
Device                                      83,640  208     156
=============================== =========== ======= ======= =======

The image LUT figure is the packed TRELLIS_COMB count (LUT4 cells and two
per CCU2C carry cell) of the release tree d594a27 (``make pack-check`` in
``make release``), which exceeds the plan by 7,344. The image uses 44,675
of 83,640 flip-flops. Against 76e8fbc (49,681) it grew by 12,463, most of
it in the links: data-lane training adds about 2,200 cells per link in
the per-offset failure counters and its scan logic, so a link with its
lane trainer takes about 4,770 cells (``runs/ooc-link-lane-train.md``).
The loop-end rule for bridged taps grew the loop-length unit from 802 to
1,617 cells. Out of context the trace unit alone takes 794 LUT and 255
flip-flops, and its 32 tap registers sit in ``selt_top``. The player holds one
master copy (2 EBR) and each link its own TX copy (2 EBR), which the plan
counts with the player. The register file adds a 128-word table RAM and a
512-word result RAM (1 EBR each). The board PLL of Section 17.1 is the fourth
PLL, so all four are used.

The trial image of the noise-mode tree (``runs/pnr-noise-trial.md``,
``make pnr-seeds`` on a copy of 2d76600 with an unfinished host port
change) packs 63,906 TRELLIS_COMB (76%) and 46,863 flip-flops. The power
stage takes two multipliers per lane, so the lanes use 72 and the image
96 MULT18. The power sums reuse the averagers' block RAM, so the EBR
count is unchanged. The image of 30da8d9 (``runs/pnr-30da8d9.md``, ``make
pnr-seeds``) packs 63,934 TRELLIS_COMB (76%) and 47,406 flip-flops (57%).
Its client ports keep their read words in a block RAM each, and the
host port's early reply writes its reply buffer from two registers, at no
change of the EBR count. The image of 0eb55ac (``runs/pnr-0eb55ac.md``,
``make pnr-seeds``), which meets every clock on four seeds, packs 64,177
TRELLIS_COMB (77%) and 47,417 flip-flops (57%).

20 Testbenches
==============

20.1 Engine testbench
---------------------

The engine testbench (``tests/engine``) holds the engine of the image
without the serial links and the Ethernet host port. The twelve speed
bridges, the four echo lanes, the twelve averagers, post-processing, the
sequencer, the register file, the player, the clock monitor and the memory
system with its SDRAM controller are the RTL units themselves, and the SDRAM
is the SDRAM model. The bench drives the register bus directly.

A link stand-in per front end takes the settings and the TX copy at the
core-side ports of the link and the refill of Section 4.6. It runs the
sample counter and the capture window of Section 3 in its own feN_sclk and
writes the bridges. A settings change is put in force at the next symbol
boundary, and ``settings_current`` rises at most three core cycles later.
A link raises it only after the whole handshake (Section 4.6), so the
transient guard of Section 21.2 starts no later in the bench than with a
link. At every start of transmission the stand-in compares its TX copy
with the test symbol.

The receive sample of port p at counter value c belongs to the echo of
TX symbol m, the symbol that holds sample c - L with L = 37. It is sample
(c - L) mod 2048 of one of the echoes below of the standard that the bench
has connected, chosen by whether the port sent symbols m - 1 and m.

=========== =========== =====================================================
m - 1 sent  m sent      Echo
=========== =========== =====================================================
yes         yes         e, the periodic echo of Section 12.3
no          yes         first-symbol echo, samples 0 to 2047 of the linear
                        convolution of one symbol with the FIR
yes         no          tail, samples 2048 onwards of the same convolution
no          no          zero
=========== =========== =====================================================

The first-symbol echo and the tail are rounded and saturated as e is, and
before the rounding they add up to e, which ``engine_expect.py`` checks
against the model's e for every port and standard. The line's FIR of
port p has taps up to a delay of 133 + 41p samples, longer than the round
trip, so the first window after the transmitters start lacks a tail of
that many samples and differs from e. The expected results are those of
the model's engine case, with every kept window equal to e, written by
``tests/engine/engine_expect.py`` together with the measurement records,
the loop length for the 0.4 mm delay-to-length table of ``tests/cases``
and the noise run's settings and flags (``engine_noise.txt``).

In the noise cases the stand-in adds the port's quiet-line symbols of
Section 12.4 to every receive sample and saturates the sum symmetrically
to 14 bits. Its own sample count starts at zero with the counter and
never wraps, and sample c of that count carries sample (c - L) mod 2048 of
quiet symbol j = (floor((c - L) / 2048) mod 2K) div 2. Any 2^n counted
windows of either mode then hold each quiet symbol 2^n / K times, so the
expected noise record is the model's whatever windows the RTL's timing
counted, and it is the same in both modes. The transmitters are silent in
a noise run, so a counted window that holds any echo changes the record.

The clocks of the bench are listed below. The front-end clocks also drift
sinusoidally with a period of 0.7 ms.

=============== =============== ===========================================
Clock           Frequency       Offset and drift
=============== =============== ===========================================
core_clk        54 MHz          prototype mode
core_clk        108 MHz         silicon mode, every window kept
mem_clk         108 MHz
fe0_sclk        70.656 MHz      +35 ppm, drift 15 ppm
fe1_sclk        70.656 MHz      -20 ppm, drift 25 ppm
fe2_sclk        70.656 MHz      +55 ppm, drift 10 ppm
=============== =============== ===========================================

The following table gives the cases and their checks, in the order in
which they run. Every echo case compares the stored sum records, the
measurement records, Gamma and the reflectograms word for word in the
SDRAM and the twenty result words of each port through the register bus.
Every noise case compares the noise record of each port of the run word
for word with the model's (Section 21.6), bit 4 of word 7 as a check of
its own, and the port's ``FLAGS`` (``NOISE_RECORD``, ``AVG_OVERFLOW`` and
``LANE_OVERFLOW`` of the counted symbols set as in the vectors' manifest,
no ``RESULT``).

=========== ============================================ ==================================
Case        Stimulus                                     Further checks
=========== ============================================ ==================================
main        symbol load, open, short and load            reference marks, TX copies, no
            references and a measurement on all ports    overrun, SDRAM model timing
stall       front-end clocks tied and links started      the three slots of a lane ready
            together, host block reads with random       within 8 cycles at least 8 times,
            read back-pressure during the measurement    host read data, no overrun
lost        fe1_sclk stops during averaging and returns  ``FRONT_END_LOST`` only, ports 4
            later, then ports 4 to 7 are measured again  to 7 ``LOST`` without ``RESULT``
reset       each domain reset alone in mid-traffic, one  outcomes in the table below
            access in the first core cycle after its
            reset ends
noise       a noise run of all ports on the quiet lines  no overrun, the dump of the
                                                         twelve records
noise_stall the noise run with the clocks tied and host  as in stall
            reads as in stall
noise_lost  fe1_sclk stops while the noise run averages  ``FRONT_END_LOST`` only, ports 4
            and returns later, then ports 4 to 7 have a  to 7 ``LOST`` without ``RESULT``
            noise run again                              or ``NOISE_RECORD``
abort_noise a measurement on the line with the quiet     ``ABORTED`` only for the
            lines present, aborted while it averages,    measurement, shifted echo
            and a noise run started as soon as ``BUSY``  windows saturated in the lanes
            falls, at ``SETTLE`` = 0 and then 1          of every port
echo_settle a noise run of silent lines, then a          the references, a transient in
            measurement on all ports at ``SETTLE`` = 2   the first window on every link
=========== ============================================ ==================================

The reset case runs the measurements on ports 0, 5 and 10. Its expected
outcomes follow Section 17.2 and are listed below. A later case first
writes the settings, the symbol and the three references again.

=============== ======================= ======================= =====================================
Reset           During                  First access            Expected outcome
=============== ======================= ======================= =====================================
feN_sclk        averaging               ``LINK_STATUSN`` read   no error and ready clear, the port of
                                                                that front end ``LOST`` with
                                                                ``FRONT_END_LOST``, the other two
                                                                ports equal to the model
mem_clk         post-processing writes  host block read of 64   all words returned as stored,
                                        words                   ``POST_ERROR``, reference marks clear
register bus    a register read         ``ID`` read             the read in flight is lost, the
                                                                next one answered without error
core_clk        averaging               ``SCRATCH`` read        no error and zero, sequencer idle,
                                                                ``ROUND_TRIP`` zero
=============== ======================= ======================= =====================================

In abort_noise and echo_settle the records and results are those of the
model's steady state, so a noise record that holds echo energy, or a
measurement that averaged the first-symbol transient, fails. The lanes
shift the echo windows that are still queued at the noise run's
``START``, and these saturate in every port's lane before the guard has
run out. They are not counted, so the records and ``FLAGS`` must still
show no lane overflow except on port 11.

Throughout every case ``slot_ready`` must stay low while either side of a
bridge is in reset, the engine memory port must take no request once mem_clk
has been in reset for four core cycles, and ``reg_req_ready`` must stay low
while the register bus is in reset. The transient guard is checked by an
assertion. The stand-in gives each completed kept window its start in its
own sample count and the sample at which its link last changed a transmit
enable before the window's last sample, where the start of a link that
transmits at once counts as a change. The bench matches every lane read to
its window by the slot stamp (Section 3.4) and follows the symbol through
the lane. Every symbol whose first tone leaves the lane while its
averager is started or busy, settle symbols included, must come from a
window that began 2048 samples or more after that change, and a symbol
whose window is not found fails as well.

Prototype mode and silicon mode run the same sequence from the same
files. Every kept window is e in both modes, so both must match the model,
and the dumps of the twelve reflectograms at the end of the run and of
the twelve noise records of the noise case must be identical between the
modes. ``engine-selftest`` runs the bench with one planted expected value
of each kind, and a bench built with ``GUARD_PROTOTYPE`` and
``GUARD_SILICON`` of 64 core cycles on abort_noise and echo_settle. The
short guard must fail the guard assertion and the noise records in both
modes, and in silicon mode also the open references, which are stored at
``SETTLE`` = 1 after silence and hold the first-symbol transient.

20.2 Top-level testbench
------------------------

The top-level testbench (``tests/top``) drives ``selt_top`` on its pins with
the primitive models of ``rtl/sim/ecp5`` and ``rtl/sim/sdram``, three serial
front ends, the SDRAM model behind 0.8 ns of board delay and an Ethernet
host with its PHY on the RGMII pins. Each front end forwards its clock at
+30, -25 and +45 ppm with 30 ps of jitter and per-lane board skew of 350 to
700 ps. It decodes the TX samples from the serial TX lanes and returns the
echo of each port through that port's integer FIR 33 samples later, so the
round trip is 37 samples (Section 4.5) and comes from the real link
pipeline. While the sequencer averages, the first 16 samples of every kept
window at the bridge write ports are matched against the echo at offsets
of -16 to 16 samples, and every active port must show offset 0, so the
round trip is the same 37 samples on all of them.

The host loads the settings, the tables and the test symbol, starts every
run and reads the results back over UDP. The short form reads back part of
the symbol, stores the open references of ports 0, 5 and 10 at n = 1,
checks that these ports play the test symbol and compares the references,
that of port 5 over Ethernet. It also records tap 0 of the trace unit
(Section 14.10) from before that run until after the Ethernet block read,
then checks that the trace drained with no gap and no lost word, that the
ring holds ``TRACE_WORDS`` consecutive counts and that its first 256 words
read the same over Ethernet. The full form stores the three references of
every port, measures every port and compares every record and result word
with the model, reading over Ethernet the result words of every port,
Gamma and the reflectograms of ports 0, 5 and 10 and the sum records of
port 5 (all records with ``+all_ethernet``). It then stops the clock of
front end 2, loads the negated symbol while that link is down, restarts
the clock and checks that all twelve ports play the new symbol.

Once its four transmitters have sent zeros for 64 samples, a front end
returns quiet-line samples on top of the tail of its echoes. Port p sends
the K symbols of ``eng_pPP_noise_in.hex`` of the engine case (Section
12.4), each for two windows in a row, so any 2^n counted windows of a
noise run hold every symbol 2^n / K times and the expected noise record is
``eng_pPP_noise_rec.hex``. The front end places the symbols on the
window grid of its link, which it learns from the test symbol that it
plays: window sample i is the sample that echoes TX sample i. Until it has
seen the symbol played, and from a loss of its clock until it plays it
again, it returns the idle noise of Section 4.7 instead, so lane training
never runs on the nearly constant samples of the white-q line. The bench
forgets the grid of a link before every reset that restarts its sample
counter. ``tests/top/top_expect.py`` checks the engine case's noise
records and that the model refuses port 6's noise record as an open
reference, and writes the noise settings and flags for the bench into
``top_noise.txt``.

Three checks run through every noise run. While the sequencer averages,
every whole kept window at the bridge write ports must equal one of the
port's quiet symbols at offset 0. Each window is followed from the start
of its capture at the bridge write port through its bridge slot and lane
read to its first tone, and the averagers' counting is followed from
``avg_start``, ``avg_settle`` and ``avg_log2``. Every window that an
averager counts, in every run, must have begun at least one symbol after
the last change of any link's transmit enables (Section 21.2), and every
measured port of a noise run must count exactly 2^n windows. No front end
may decode a nonzero TX sample from the ``START`` of a noise run until it
ends.

After the trace, the short form clears bit 3 of ``RX_ENABLE`` and starts
a reference store with ``PORT_MASK`` = 0x008. The run must end at once
with ``RX_DISABLED`` and ``NO_PORT``, port 3 marked ``RX_DISABLED`` and the
reference marks unchanged. A noise run with ``PORT_MASK`` = 0x429 follows
at the n, ``SETTLE`` and shift of the engine case. It must pass the guard
state, end with ``SEQ_ERROR`` = ``RX_DISABLED``, mark ports 0, 5 and 10
``NOISE_RECORD`` with their records, read over Ethernet, equal to the model,
and leave port 3 marked ``RX_DISABLED`` with its measurement slot
unchanged.

After its outage case the full form loads the test symbol again, stores
the open references of ports 0, 5, 6 and 10 once more and runs the
noise-mode cases below. ``+noise_full`` runs the same cases alone on the
short vectors after storing all three references of those ports
(``make top-noise-full``), and ``+noise_case`` with the name in the first column of the table one case. Before a case
in which a front end has no grid, an open reference store on ports 0, 5
and 10 plays the symbol on every front end. A kept slot is compared word
for word with its contents before the run, and a record with the model's
file.

================== ============================================ ============================================
Case               Stimulus                                     Checks
================== ============================================ ============================================
every              noise run of all twelve ports                every record read over Ethernet, FLAGS of
                                                                every port
transient          a measurement of ports 0, 5 and 10 aborted   every noise record, then the measurement
                   while it averages, then ``SETTLE`` = 0 and   records, Gamma, reflectograms and result
                   ``START`` of a noise run in the same         words of ports 0, 5 and 10, each equal to
                   request; a noise run aborted while it        the model's steady state
                   averages, then a measurement of ports 0, 5
                   and 10 at ``SETTLE`` = 0 in the same request
reference          the noise record of port 6 written into its  ``POST_ERROR`` alone, ``NOISE_REFERENCE``,
                   open reference slot in the SDRAM model, then words 0 to 18 zero, Gamma, reflectogram and
                   a measurement of port 6                      references kept, measurement record equal to
                                                                the model, then the open reference stored
                                                                again
abort              ``ABORT`` while the stores run               records on a first run of ports, the other
                                                                ports ``ABORTED`` with their slots kept
lost               clock of front end 1 stopped while the run   ports 4 to 7 ``LOST`` with slots kept,
                   averages and restarted at once               ``FRONT_END_LOST``, the link ready again
                                                                before ``BUSY`` falls (full vectors), the
                                                                other records
link-reset         ``RESET.FE0``, ``RESET.FE1`` and             ``LINK_STATUSn`` read without error and with
                   ``RESET.FE2``, one in each of three noise    ready clear by the first item taken after
                   runs, while the run averages                 the reset, the four ports of the front end
                                                                ``LOST``, the other records
eth-reset          ``RESET.ETH`` while the run averages         the next request starts in the first receive
                                                                cycle after the reset and is answered, every
                                                                record
mem-reset          ``RESET.MEM`` while the stores run, with a   the block read taken in the first cycle in
                   block read of 64 words in the same request   which the port is ready again with its words
                                                                as stored, ``POST_ERROR`` on one port, the
                                                                other records, reference marks clear
core-reset         ``RESET.CORE`` while the run averages        reads during the reset answered with
                                                                ``BUS_ERROR``, the first item taken after it
                                                                reads ``SCRATCH`` as zero without error,
                                                                idle without ``DONE``, ``ROUND_TRIP`` zero,
                                                                ``NOISE_SHIFT`` 2, lane shift zero, every
                                                                slot kept, lane words kept
diagnostics        clock of front end 0 stopped; acknowledge of lane words of every front end, causes 1, 2,
                   front end 1 held low across an ``RX_ENABLE`` 3 and 4 in turn, each kept when the link is
                   write; idle samples of lane 1 of front end 2 ready again, lane 2 word 0x4000 while quiet,
                   offset by 1100 LSB and ``RESET.FE2``; lane 2 one front end's code cleared, then every
                   of front end 0 held at zero and              code
                   ``RESET.FE0``
================== ============================================ ============================================

The host port takes the items of a request one at a time, each after the
response to the one before has crossed back from core_clk, so its reads
cannot be placed in the first cycle after a 16-cycle core or link reset.
The bench sends the ``RESET`` write and four reads of the register in one
request, counts core cycles from the release of the reset to the taking of
each read, and checks that the first read after the release is taken
within 32 cycles and gives the outcome above. The read came 16 cycles
after the core reset and 19 cycles after each link reset in ``make
top-noise-full`` on c3ab2a9 (``runs/bench-noise-c3ab2a9.md``). The engine
testbench makes the access in the first cycle (Section 20.1).

The memory reset's block read waits at the memory port and the Ethernet
reset's request at the PHY, so both are taken in their first cycle. The
memory reset's reply follows the SDRAM's power-up wait of about 250 us,
which outlasts the host's wait of 200 us, so the host sends the request
once more and receives the stored reply (Section 15.2). The refresh
intervals that the SDRAM model finds too long in that wait are counted and
taken out of the closing timing check, as the power-up wait issues no
refresh.

The stall time of Section 16.4 (77.7 ms) is beyond the bench, so the
quiet-lane case ends any back-off left from an earlier reset and presets
the clock monitor's not-ready count 4096 cycles short of the stall time.
The acknowledge is held low by forcing it inside the link. The
fresh-window monitor, the count of averaged windows and the full form's
cases read internal signals, which a netlist does not keep, so they are
left out when ``SELT_GATE_NETLIST`` is defined for the netlist bench. With
``+plant_noise`` the bench plants an error in seven of the new checks of
the short form (``make top-noise-selftest``) and in eight of the full
form's cases (``make top-noise-full-selftest``), and each must fail its
own check.

20.3 Targets
------------

Each bench ends with a line ``N passed, N failed`` and fails on any failed
check. The targets are listed below. The wall times were measured on the
shared machine, with the Verilator build included for the trace and player
benches and left out for the engine and top-level benches (the
``top-smoke`` figure is the simulation alone in the ``check`` of the
release run of c3ab2a9, ``runs/release-c3ab2a9.md``), and the simulated
time is that of one mode.

==================== ===== ============================================= ============ ===========
Target               CI    Contents                                      Wall time    Simulated
==================== ===== ============================================= ============ ===========
``engine-test``      yes   main, noise and abort_noise cases in both     5 min 55 s   43.4 ms
                           modes side by side, short vectors
``engine-full``      no    all cases in both modes, full vectors         17 min 41 s  194.0 ms
``engine-selftest``  no    one planted error per kind of check           2 min 6 s    30.9 ms
``top-smoke``        yes   short form with the trace and noise cases     12 min 36 s  6.8 ms
``top-noise-full``   no    every noise-mode case of Section 20.2 on the  1 h 45 min   57.3 ms
                           short vectors
``top-full``         no    full form, full vectors, ``+all_ethernet``    2 h 2 min    68.6 ms
``top-selftest``     no    short form with planted errors                5 min 14 s   3.8 ms
``trace-test``       yes   trace unit with the memory system, 20 groups  52 s         1.2 ms
``trace-selftest``   yes   one planted error per check group             4 s          1.2 ms
``trace-wrap``       no    16,300,005 words, a whole ring wrap           15 min       302 ms
``player-test``      yes   symbol writes against TX copy refills, with   29 s         1.7 ms
                           four planted errors
``link-selftest``    yes   26 link runs (relock, settings, bridge,       8 min 50 s   per run
                           hand-off, skew, review cases) four at a
                           time, 9 planted inputs, Icarus x-check
``link-skew-full``   no    five skew cases, 50 relocks each, and lane    not timed    per run
                           centring
``link-review-full`` no    review cases with 20 to 50 relocks or resets  not timed    per run
``rates``            no    full-length rate figures of the image in      70 min 47 s  28.1 ms
                           two echo runs and a noise run
``gate-smoke``       no    ``top-smoke`` on the synthesized netlist      27 min 24 s  6.8 ms
``eth-early-test``   yes   early reply and read ahead against a memory   44 s         3 ms
                           busy in rounds, with its build
==================== ===== ============================================= ============ ===========

The ``engine-test`` and ``engine-full`` figures are those of the engine
bench's cases as committed in a8c1990, run on a machine shared with other
jobs, the first with its build. The ``top-full`` figures are those of
cc6ae0c (``runs/bench-full-cbe0160.md``). The ``link-selftest`` figure includes
the builds. The ``gate-smoke`` figure is the simulation alone on the
netlist of 489e697 with the noise cases of the short form, the netlist
bench build taking 23 min 55 s more. The ``top-noise-full`` figure is the
simulation alone on c3ab2a9 (``runs/bench-noise-c3ab2a9.md``). The
``rates`` figure is the simulation alone on d7fa9eb with the rate bench
of d310ed1, which ends with a noise run of every port. The silicon-mode run of ``engine-full``
simulates 64.4 ms.

All cases of the engine bench in prototype mode on the short vectors
simulate 97.8 ms in about 10 minutes. The top-level bench simulates about
1 ms of the image per minute, because every serial bit of the eighteen
receive and fifteen transmit lanes is an event, so ``top-smoke`` exceeds
the four minutes aimed at for a CI target. Its figures were taken with a
board PLL model that drives CLKOS2, which the SDRAM clock pin needs.

21 Quiet-line Noise Mode
========================

21.1 Operation
--------------

A noise run measures the power that reaches each selected port while
every transmitter of the image is silent. It is the third run operation
beside storing a reference and measuring (``OPERATION`` = 2), so echo and
noise runs never overlap. Silence is image-wide, because a test symbol on
any line reaches the measured lines as crosstalk in the cable binder and
through the front ends. The run goes through these steps:

1. The transmit enables of every port of every link are cleared, whatever
   the port mask and ``TX_ENABLE``. The sequencer waits until every ready
   link is settled (Section 16.2), as in every run.
2. The transient guard of Section 21.2 runs out.
3. Every active averager is started in power mode with ``SETTLE`` and
   ``AVG_LOG2`` and the sequencer waits for all of them.
4. Port by port in increasing order, STORE_NOISE(port) writes the noise
   record of Section 21.6 into the port's measurement slot.
5. Once the last record word has reached the SDRAM (Section 16.1),
   ``BUSY`` falls and ``DONE`` is set.

From the ``START`` of a noise run until ``BUSY`` falls the sequencer
gives every lane the input shift ``NOISE_SHIFT`` (Section 21.3) on
``noise_shift``. In echo runs and while idle the shift is zero. A lane
takes the shift at the start of each slot read, so a slot whose read
began before the ``START`` is transformed unshifted. Its first tone leaves
the lane 2084 cycles after the read began (Section 7.5), well before the
guard of Section 21.2 has run out, so it is never averaged. The sequencer
gives the averagers ``avg_mode`` = 1 from the ``START`` of a noise run
and 0 from the ``START`` of an echo run, and holds it until the next
``START``. An ``OPERATION`` of 3 is refused with ``BAD_OPERATION``
(interface document, Section 3.1).

No calibration follows a noise run, and the result words of Section 2.6
of the interface document keep the values of the port's last
calibration, with ``FLAGS.RESULT`` cleared by the ``START``. A port whose
STORE_NOISE ends without ``cmd_error`` gets ``FLAGS.NOISE_RECORD``.

21.2 Fresh windows and the transient guard
------------------------------------------

A window counts towards ``SETTLE`` or the average only when its capture
began at least one symbol after the last transmit change of the image.
A window captured earlier carries the echo of a transmitter state that no
longer holds, or in echo mode lacks the echo tail of the symbol before
it, and is a transient.

The rule is kept by time, not by tagging windows. Both echo and noise
runs start their averagers only after a guard of ``GUARD_CYCLES`` core
cycles that begins when the last link of step 1 is settled. Every window
that began before its link's change came into force at sample c0, and
every window that began in the symbol after it, starts before c0 + 2048
and ends before c0 + 4096. The link acknowledges at c0, so in core time
its last sample is written at most 4096 samples after the acknowledge is
seen. The lane then reads that slot after at most two symbols of lane
work (Section 3.4) and gives its first tone 2084 cycles after the read
begins (Section 7.5). The averager counts a symbol from its first tone,
so none of these windows counts when the guard exceeds the sum below.
The lane wait of two symbols of work holds while the lane's load stays
below one. At the largest converter clock offset that the clock monitor
accepts (+6.25%, Section 16.4) on all three front ends the load exceeds
one in prototype mode (2048 x 3.0625 / 6260.9 = 1.0017), so a slot can
find five slots ahead of it, and the first term shrinks to 5,893 cycles.
The table gives both cases.

============================== ================ ================ ================
Term                           Prototype, at    Prototype, all   Silicon (108)
                               nominal clocks   at +6.25%
============================== ================ ================ ================
4096 samples at 35.328 MS/s    6,261 cycles     5,893 cycles     12,522 cycles
Acknowledge and slot-ready     24 cycles        24 cycles        24 cycles
crossings
Lane wait                      4,096 cycles     10,240 cycles    4,096 cycles
Read start to first tone       2,084 cycles     2,084 cycles     2,084 cycles
Sum                            12,465 cycles    18,241 cycles    18,726 cycles
``GUARD_CYCLES``               32,768           32,768           32,768
============================== ================ ================ ================

The guard lasts 607 us in prototype mode and 303 us in silicon mode. A
clock 6.25% slow stretches the first term by 417 cycles, which the
margin also covers. Tagging each window in its link and skipping tagged
windows in the averager would count the same windows. The guard does it
with no change to the link, bridge, lane or averager data paths, so the
coherent path stays bit exact with release 1.0 and the lane's symbol
tags keep their width. The engine and top-level benches check the rule
with an assertion that reads the capture start of every window that the
averager takes.

``GUARD_CYCLES`` is a parameter of ``selt_sequencer``, 32,768 in both
modes. The sequencer sees the last awaited link settled in cycle t, counts
the guard in cycles t + 1 to t + ``GUARD_CYCLES`` and raises
``avg_start`` in the next cycle. ``SEQ_STATUS`` shows state 8 during the
guard (interface document, Section 3.1), and trace tap 31 shows it in
bit 4. An ``ABORT`` or the loss of a front end during the guard is taken
as during the averaging (Section 21.10).

21.3 Lane input shift
---------------------

In noise mode the lane input takes a left shift of s = ``NOISE_SHIFT``
(0 to 3) bits, saturating:

.. code-block:: text

   x'[i] = sat14(x[i] * 2^s)

sat14 is the symmetric saturation of Section 6 to 14 bits, so the
transform's headroom rules of Section 7.5 hold unchanged. At s = 0 the
sample passes unchanged, -8192 included, because echo runs must stay bit
exact with release 1.0. A noise run at s = 0 therefore reads its samples
as an echo run does. A saturation sets the port's sticky lane overflow
flag four cycles after the sample's read (Section 7.5), as a transform
saturation does. The lane samples ``noise_shift`` in the cycle in which it
chooses a slot and keeps it for the whole read, so a symbol is shifted as
one and a change of the shift during a read applies from the next slot.
The shift lifts the converter's noise above the lane's own rounding
(Section 21.8) and is taken back out in the conversion of Section 21.7.
The default of 2 is set by the floor run of Section 21.9.

21.4 Power path
---------------

Each echo lane squares its own output tone in a registered stage with two
multipliers (MULT18X18D, eight in the image):

.. code-block:: text

   P[k] = X_re[k]^2 + X_im[k]^2

X is the 18-bit lane output of Section 7.3 after its saturation, so
``|X_re|, |X_im| <= 2^17 - 1`` and P < 2^35. P is an exact 35-bit unsigned
value. It leaves the lane beside X with the same tone index, port tag and
first and last flags, in the same cycle as X. The lane computes P for
every tone in both modes. The stage delays the whole tone stream by one
cycle against release 1.0 (Section 7.5) and leaves its values unchanged.

21.5 Power accumulation
-----------------------

The averager latches its mode at ``avg_start`` (``avg_mode``, 0 coherent,
1 power). In power mode it accumulates the power of the counted symbols
tone by tone in the same 1024 x 72 memory:

.. code-block:: text

   SP[k] = min(SP[k] + P[k], 2^51 - 1)

SP is unsigned and ``POWER_W`` = 51 bits wide, held in bits 50 to 0 of the
memory word with bits 71 to 51 zero. 2^16 symbols of P below 2^35 stay
below 2^51, so a sum of legal lane outputs never saturates for n up to
16. A saturation sets the sticky ``avg_overflow`` flag. Settle, count,
``avg_done``, ``avg_abort`` and the read port behave as in Section 8, and
a read returns ``{21'b0, SP[k]}``. The upper bits read as zero whatever
an earlier coherent run left in them. A build parameter sets ``POWER_W``
(Section 8.4). The benches' copy with ``POWER_W`` = 40 holds 32 powers of
2^35 - 1 without saturating and saturates at the 33rd, so it saturates
at n = 6 with full-scale tones and not at n = 5.

Power sums taken with different n are brought to n = 16 by a shift, like
coherent sums:

.. code-block:: text

   PN[k] = SP[k] << (16 - n)

21.6 Noise record
-----------------

STORE_NOISE(port) stores the raw power sums with n, the shift, the round
trip and a mode mark, in the port's measurement slot (Section 9.4) and in
the sum record's layout of 8 words per tone. The following table gives
the words of tone t.

====== ===================================================================
Word   Contents
====== ===================================================================
0      SP[15:0]
1      SP[31:16]
2      SP[47:32]
3      SP[50:48] in bits 2 to 0, bits 15 to 3 zero
4, 5   zero
6      ``avg_log2`` in bits 4 to 0, round trip L in bits 15 to 5
7      bit 0 ``avg_overflow``, bit 1 noise mark (1), bits 3 and 2 the shift
       s, bit 4 ``avg_lane_overflow`` (a counted symbol saturated in the
       lane, input shift included), bits 15 to 5 zero
====== ===================================================================

The post-processing unit writes the record for ``cmd_op`` = 3 in 32
writes of 256 words, as it writes a sum record (Section 10.6). SP is
taken from bits 50 to 0 of the averager's read word and n from its
``avg_log2_used``. L and s are ``cfg_round_trip`` and ``cfg_noise_shift``
as taken at the start of the command, and ``avg_overflow`` is the
averager's flag at the time of the store. The same words 6 and 7 are
written for every tone. The unit takes the shift on the following port.

======================= ====== ==============================================
Port                    Width  Meaning
======================= ====== ==============================================
``cfg_noise_shift``     2      ``NOISE_SHIFT``, written into word 7 of every
                               tone of a noise record
======================= ====== ==============================================

A sum record (Section 9.1) has bit 1 of word 7 clear. ``CALIBRATE`` reads
word 7 of tone 0 of the open, short and load records with its first
chunk, where it also takes their L (Section 10.7), and before any tone
enters the calibration engine. A reference that carries the noise mark is
refused, and the command ends as a round-trip refusal does. It writes no
Gamma or reflectogram record, so both keep their previous contents, finds
no events or length and ends after three reads of 128 words with
``cmd_error``. The twenty result words are written, words 0 to 18 as zero
and word 19 with ``NOISE_REFERENCE`` in bit 22 and bits 21 to 16 zero.
A noise reference is therefore reported alone, also when its L differs
from ``ROUND_TRIP``. Bit 21 of word 19 already holds the round-trip error
of Section 10.7, which is why the flag takes bit 22. On the
``cmd_error`` the sequencer sets ``FLAGS.POST_ERROR`` and
``SEQ_ERROR.POST_ERROR``. The reference records are not changed, and the
host stores the reference again to recover. The host reads noise records
by block read.

In the model, ``noise.pack_noise_record`` and ``noise.unpack_noise_record``
write and read this layout. The sum record reader ``refstore.unpack_sums``
raises ``refstore.NoiseReference`` on a record with the noise mark. The
engine model's calibration catches it and returns the port's result with
``noise_reference`` set and nothing written, as it returns a round-trip
mismatch. Calibrating a port whose averager last ran in power mode raises
``engine.NoiseRunSums`` in the model, because no calibration follows a
noise run.

21.7 Conversion to dBm/Hz
-------------------------

The host and the model convert the record of tone k to the quiet-line
noise density at the line side of the front end. The constants are stated
once, in the following table.

=============== ============================ ===================================
Symbol          Value                        Meaning
=============== ============================ ===================================
N               2048                         samples per symbol
f_s             35.328 MS/s                  converter sample rate
df              f_s / N = 17.25 kHz          tone spacing
V_LSB           1.0 V / 8192 = 122.07 uV     converter step, full scale +-1.0 V
G_RX            1.5                          receive gain from line to converter
R               100 ohm                      line reference impedance
G_LANE          1/64                         power gain of the lane, three
                                             scaled stages of 1/2 each
=============== ============================ ===================================

The mean lane output power of tone k is P[k] = PN[k] / 2^16 in LSB^2. It
holds the line's noise and the engine's floor F_s[k], the expected lane
output power of the converter's quantization and of the lane's rounding
at the record's shift s (Section 21.8). The floor is subtracted before the
logarithm, and what is left is clamped at 1/16 of the floor:

.. code-block:: text

   P_L[k] = P[k] - F_s[k]     when P[k] - F_s[k] >= F_s[k] / 16
   P_L[k] = F_s[k] / 16       otherwise, and tone k is below the floor

F_s[k] is read from the floor table of Section 21.8 in the column of the
shift that word 7 of the record holds. A tone below the floor is reported
with that mark at the value of its clamp, 12 dB under its floor. At the
default shift the mean floor measured on the white-q and white-140
samples of Section 21.9 differs from the table's by 4% or less
(Section 21.8), so a remainder smaller than 1/16 of the floor is not taken
as a measurement of the line.

Divided by G_LANE and by 4^s, P_L[k] is the expected squared magnitude of
the unscaled 2048-point transform of the line's noise at the converter in
LSB^2. The one-sided density of a real signal is twice that squared
magnitude over N^2 df, so

.. code-block:: text

   S_V[k] = 2 P_L[k] / (G_LANE 4^s) (V_LSB / G_RX)^2 / (N^2 df)   V^2/Hz
   NOISE[k] = 10 log10(S_V[k] / R / 1 mW)                          dBm/Hz

With P[k] in place of P_L[k] the same formulas give the reading before the
subtraction. For white converter noise of sigma LSB that reading is S_V =
2 sigma^2 V_LSB^2 / (G_RX^2 f_s), so sigma = 1 LSB reads -144.3 dBm/Hz.
Tone k lies at k df. The conversion does not remove the receive path's
frequency response (Section 13.3), so quiet lines in the model are given
at the converter input, referred to the line by G_RX alone. Tone 0
carries the converters' offset and is not reported. In the model,
``noise.line_noise_dbm`` gives NOISE[k] and the tones below the floor, and
``noise.to_dbm_per_hz`` gives the reading before the subtraction.

21.8 Engine floor
-----------------

The converter's quantization noise is 1/12 LSB^2 per sample, which is
2048 / 64 / 12 = 2.67 LSB^2 per tone at the lane output at s = 0 and 4^s
times that at shift s. The lane's scaled stages and rotators add their own
rounding error, which the input shift does not scale. The engine's floor
at shift s is the reading of a line that carries only the converter's
quantization noise, referred to the converter input. It is measured in
the model as the power of the difference between the engine's transform
of the shifted samples and 2^s times an exact transform of the converter
samples, plus 1/12 LSB^2, and it must lie within 1 dB of 1/12 LSB^2 at
the default shift. The samples are 256 symbols of the white-q line of
Section 21.9, and the floor is the mean over tones 1 to 1023.

The following table gives the floor measured by ``make noise-mode`` on the
working tree on top of commit 0e59e8e, in dB above 1/12 LSB^2
(-155.05 dBm/Hz). The white-q column is the judged figure. The white-140
column repeats the measurement on busier samples, and the table column is
the mean of the floor table below over tones 1 to 1023.

===== ============ ============ ============ ======================
Shift White-q      White-140    Floor table  Band 0, white-q
===== ============ ============ ============ ======================
0     6.68 dB      7.46 dB      7.36 dB      16.40 dB
1     2.71 dB      3.26 dB      3.24 dB      10.02 dB
2     0.90 dB      1.07 dB      1.06 dB      5.25 dB
3     0.24 dB      0.29 dB      0.29 dB      2.00 dB
===== ============ ============ ============ ======================

At the default shift the floor is 0.90 dB above 1/12 LSB^2, within its
limit by 0.10 dB. In the same run the lane's rounding adds 11.9 to
12.2 LSB^2 per tone at its output on the white-140 samples at every
shift, and 9.2 to 9.9 LSB^2 on the white-q samples, which are small and,
once shifted, leave more of the roundings exact. The floor table's mean
less its quantization part is 11.8 LSB^2. Between 46% and 54% of the
rounding error is a fixed error of the round-half-up rule, the same in
every symbol, so averaging keeps it. It lies mostly on tones 1 to 31 and
reaches 390 LSB^2 on tones 1 to 3 on the white-140 samples. At the
default shift the table holds 440 LSB^2 on those tones against a mean of
54.5 LSB^2, and the floor of band 0 is 4.9 dB above the mean floor.

The conversion of Section 21.7 subtracts F_s[k] from the generated floor
table ``tests/cases/engine_floor.txt``. Its first line names its generator
(``python3 -m model.selt.quiet --floor``), and each further line holds the
tone k (0 to 1023) and F_0[k] to F_3[k] in LSB^2 of mean lane output
power, with three decimals. F_s[k] is the mean over 4096 symbols of the
squared magnitude of the difference between the lane's output and 2^s
times an exact transform of the same converter samples, plus
4^s x 2.67 LSB^2 for the quantization. The samples are white Gaussian
noise of 1 LSB rms at the converter input (seed 52017), rounded by the
converter and the same at every shift. Noise that busy gives the lane's
rounding the statistics of the lines whose readings depend most on the
floor, those 6 to 12 dB above it. ``make noise-floor`` writes the table,
and ``make noise-floor-check``, part of ``make check``, generates it again
and fails on any difference.

The table is given per tone because one constant per shift cannot remove
the fixed error. Band 0 of white-140 carries 1366 LSB^2 of line noise per
tone at the lane output at the default shift. With the mean floor of
54.5 LSB^2 subtracted it would keep 116 LSB^2 of floor and read 0.35 dB
high.

21.9 Quiet lines and model runs
-------------------------------

The line generator's quiet lines add noise at the converter input before
its rounding (Section 13.3), with no echo. Levels are given as line-side
densities through G_RX. The following table gives the lines.

========= ===============================================================
Line      Noise
========= ===============================================================
white-q   Gaussian, sigma 0.29 LSB (1/12 LSB^2), the converter's own step
white-140 Gaussian, -140 dBm/Hz flat
white-120 Gaussian, -120 dBm/Hz flat
xtalk     Gaussian, -150 dBm/Hz at 1 MHz rising as f^1.5 to -131.4 dBm/Hz
          at 17.25 MHz, and -150 dBm/Hz below 1 MHz
radio     white-140 plus a sine of 40 LSB at 1.0123 MHz and a sine of
          200 LSB at 7.0417 MHz, neither on a tone. The second saturates
          the transform at s = 3 and not at s = 2
========= ===============================================================

The model runs below judge the noise mode. Each reports its figures
with the run that made them in ``runs/``.

* Conversion: a white noise of known density, generated with constants
  typed into the test and not taken from the engine's code, reads within
  0.1 dB on every tone 1 to 1023 at n = 16 after the conversion of
  Section 21.7, with no tone below the floor.
* Band accuracy: on every quiet line at the default shift, at n = 8 and
  n = 16, the mean over each band of 32 tones of the converted noise
  (Section 21.7, floor removed) is within 0.3 dB of the true density
  wherever the truth is at least 6 dB above the engine's floor, every
  miss printed with its line and band. The noise mode uses no time
  window, so an interferer that is not periodic in the symbol leaks into
  its neighbours with the rectangular window's skirt. A sine of peak
  amplitude A at f0 gives tone k the mean power

  .. code-block:: text

     A^2 / 4 |D(k - f0 / df)|^2 + A^2 / 4 |D(k + f0 / df)|^2
     |D(x)| = |sin(pi x) / sin(pi x / N)|,  |D(0)| = N

  in the unscaled-transform domain of Section 21.7 (LSB^2), where D is
  the Dirichlet kernel of N points. The second term is the sine's image
  at -f0. The cross term of the two averages out, because the sine's
  phase moves from symbol to symbol. Bands in which the predicted leakage
  exceeds the truth less 6 dB are reported separately against truth plus
  predicted leakage.
* Leakage: the model's prediction agrees within a relative 1e-6 on every
  tone 0 to 1023 with the mean over 16 evenly spread phases of a float
  transform of each sine of the radio line.
* Spread: on white-120 the per-tone spread of PN, relative to its mean,
  follows 1/sqrt(2^n) within 10% from n = 0 up to where the sum width
  stops it, charted for ``POWER_W`` = 51 and for a narrower sum that
  saturates.
* Floor: the engine's floor of Section 21.8 at each shift 0 to 3, and at
  the default shift within 1 dB of 1/12 LSB^2.

The quiet lines are generated by ``model/selt/quiet.py``. A sine's
amplitude is its peak value at the converter input, and its phase at
sample 0 is drawn from the seed. The xtalk noise is shaped in the
frequency domain in blocks of 32 symbols, so no window spans two blocks.
A band's reading and truth are mean powers over its tones, from tone 1 in
the lowest band. The truth is the density of the added noise alone,
without the converter's own step. A band is judged against the floor
measured on the white-q samples (Section 21.8) at the default shift,
averaged over the band, and not against the floor table, which lies
higher, so no band leaves the judged set because of the table. In the
model, ``quiet.predicted_leakage`` gives the predicted leakage at the lane
output, that is times G_LANE 4^s. The spread is the standard deviation of
PN over tones 1 to 1023 divided by its mean, and the narrower sum is 30
bits wide. The n = 8 figures come from a stream of their own, and the
n = 16 and spread figures from one stream of 2^16 symbols per line
(``python3 -m model.experiments.noise_mode``, ``make noise-mode``, part of
``make model-results``).

The following table gives the figures of that run on the working tree on
top of commit 0e59e8e.

=================================== ====================== ===========================
Run                                 Limit                  Result
=================================== ====================== ===========================
Conversion, tones 1 to 1023, n = 16 0.1 dB                 largest error 0.051 dB
Floor at s = 0, 1, 2, 3             1 dB at s = 2          6.68, 2.71, 0.90, 0.24 dB
Band accuracy, n = 8                0.3 dB                 93 of 93 judged bands
Band accuracy, n = 16               0.3 dB                 93 of 93 judged bands
Skirt bands (radio), n = 8 and 16   0.3 dB                 32 of 32 at each n
Leakage prediction, radio sines     1e-6 relative          1.2e-11
Spread, ``POWER_W`` = 51            10%, n = 0 to 16       every n, ratio 0.96 to 1.07
Spread, 30-bit sum                  10% until it saturates n = 0 to 12, saturated
                                                           after 7,568 symbols
Radio line, 200 LSB sine            saturates at s = 3     at s = 3 only
                                    only
=================================== ====================== ===========================

Every judged band meets its limit. The largest error of a judged band is
0.12 dB (white-120, band 15, n = 8), and of a band less than 12 dB above
the floor 0.05 dB. The same sums converted without the subtraction of the
floor give 89 of 93 judged bands at each n. They miss on the lowest band
of white-140 and on bands 3 to 5 of xtalk, 0.33 to 0.69 dB high, because
a band 6 dB above the floor then reads 0.97 dB high. The white-q line
lies at the floor and is not judged. Its converter samples are zero
except for the 8.3% at +-1 where the added noise exceeds 0.5 LSB, so
they hold 0.083 LSB^2 in all, not the 1/12 LSB^2 of noise plus 1/12
LSB^2 of quantization that the table assumes. After the subtraction 1021
of its 1023 tones are below the floor at n = 16. On white-140 samples
instead of white-q the floor at the default shift is 1.07 dB, so its
margin depends on how busy the samples are.

21.10 Events during a noise run
-------------------------------

The following table gives the outcome of each event that can meet a noise
run. Where it is the same as for an echo run, the echo run's rule is
named.

==================================== ========================================
Event                                Outcome
==================================== ========================================
Front end lost or relocked in steps  its active ports are aborted, removed
1 to 3                               and marked ``LOST`` (Section 16.1). On
                                     return the link takes the run's
                                     settings, with every transmitter off,
                                     so the other lines stay quiet
Front end lost in step 4             no effect, the sums are in core_clk
``ABORT``                            stops the run after the command in
                                     progress, ports without a stored record
                                     are marked ``ABORTED``, and the
                                     transmitters stay off
Core reset                           the run ends with the sequencer's reset;
                                     the lane shift returns to zero and no
                                     record is stored for the ports not yet
                                     stored
Memory reset                         a STORE_NOISE in flight is aborted with
                                     ``POST_ERROR``, as a STORE_MEAS is
Ethernet reset                       no effect on the run
Link reset (``RESET.FEn``)           as a lost front end
Settings write                       rejected with ``SETTINGS_REJECTED``
                                     while ``BUSY``
Symbol write                         rejected with ``SYMBOL_REJECTED``,
                                     because the sequencer is not idle
Reference store or measurement       cannot meet it, because runs never
                                     overlap; a ``START`` while ``BUSY`` sets
                                     ``START_BUSY``
Host block read of the measurement   allowed; a word read while STORE_NOISE
slot                                 writes it returns the old or the new
                                     word, the order is free
==================================== ========================================

A masked port whose ``RX_ENABLE`` bit is clear captures no window, so its
averager would never finish. Every run, of each operation, drops such a
port at its start, marks it ``RX_DISABLED`` and sets
``SEQ_ERROR.RX_DISABLED``, as it drops a port whose front end is lost.
A port whose front end is lost as well is marked with both flags, and a
run left with no port ends with ``NO_PORT`` (interface document, Section
3.1).
