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
variant. The prototype image places the engine on an LFE5U-85F, speed grade
7, CABGA554, together with three LVDS front-end links, a 256-Mbit SDRAM, a
trace unit and a gigabit Ethernet host port.

The engine boundary is a per-port sample stream, a 32-bit register bus, a
reference memory port and a trace tap bus. Section 12 and the interface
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

The clocks of the image are listed below. Section 14 gives the PLL
settings.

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
its own IDDR71B, steps the phase over one bit time and records at each
step whether the clock lane word is stable and equal to all ones or all
zeros for a programmable number of frames. It then takes the middle of
the longest stable run and holds it. Section 4.3 follows.

4.3 Word alignment
------------------

After phase training the link pulses the CLKDIVF ``ALIGNWD`` input until
the clock lane reads ``1111111`` then ``0000000`` on consecutive frames.
Alignment shifts the shared feN_sclk, never a single lane, so the TX
framing is tied to the front end's clock as well. The result is the same
after every relock.

4.4 Settings and ready
----------------------

The link holds the settings ``ROUND_TRIP``, the TX and RX port enables and
the kept-symbol rule. At every release of the link reset, and after every
core reset, the core side sends all settings to the link unconditionally
and refills the link's TX copy of the symbol from the player's master
copy. The sample counter starts and the link reports ready only after the
link has acknowledged the settings and the refill. Any later settings
change is carried by the same handshake and is taken at a symbol
boundary.

5 Test Symbol
=============

The test symbol is a flat DMT symbol on tones 2 to 1022 (34.5 kHz to
17.63 MHz at 17.25 kHz spacing). Tone k (k = 2 to 1022) has unit amplitude
and the Newman phase ``pi * (k - 2)^2 / 1021``. The sum is scaled so that
its largest sample is 7372 (0.9 of full scale) and rounded half away from
zero. The crest factor is 3.74 dB. The samples are generated by
``model/selt/tables.py`` into ``tests/cases/test_symbol.hex``. The host
loads the symbol into the player, so another symbol can be used without a
change to the image.

6 Arithmetic Rules
==================

Every engine value is a two's complement integer. The rules below apply
throughout, and the model implements them in ``model/selt/fixed.py``.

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
13.7 dB to saturation.

7.4 Lane schedule
-----------------

Lane l (0 to 3) serves ports l, l + 4 and l + 8. Three symbols take 6144
cycles of the 6260.9 that one prototype kept-symbol period gives at
54 MHz (two symbols of 57.97 us), a load of 98.1%. The scheduler serves
the oldest ready bridge slot first and skips ports whose front end is
flagged.

8 Coherent Averager
===================

Each port's averager holds 1024 tones of 36-bit I and Q sums (1024 x 72).
A measurement averages 2^n kept symbols, with n = ``AVG_LOG2`` from 0 to
16. The first kept symbol of a measurement is written, the others are
added. A sum that would leave the 36-bit range saturates (Section 6) and
sets the port's sticky overflow flag. With 18-bit transform outputs, the
sums cannot saturate for any n up to 16, because they need at most 34
bits.

The sums are normalized to the per-symbol scale of n = 16 before
calibration, that is shifted left by 16 - n. A normalized value fits in
34 bits and loses no bit of the sum.
