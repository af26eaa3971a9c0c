# Out-of-context run of one echo lane

## 1 Run

One `selt_echo_lane` (lane mask, real 14-bit input, FPGA wrappers) was
synthesized with `yosys` (`read_slang`, `synth_ecp5 -top selt_echo_lane`)
and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 72`.
The static placer and seed 1 were used, except that run 3 used the HeAP
placer and runs 6 and 10 seed 2. Runs 1 to 7 used the script
`flow/ooc/lane/lane.ys`. `make lane-ooc` now runs the same commands from
`mk/lane.mk` into `$(BUILD)/lane/ooc/` and repeats run 9 on the final
source. It stops before placement unless the synthesis statistics show
exactly 18 MULT18X18D.

## 2 Results

The figures of each run are given below. LUT4 is the `nextpnr` total, in
which every carry cell counts as two LUT4.

| Run | Netlist                                     | LUT4  | FF    | EBR | MULT18 | Fmax (routed) |
|-----|---------------------------------------------|-------|-------|-----|--------|---------------|
| 1   | bit-test saturation                         | 5,819 | 4,855 | 9   | 16     | 103.58 MHz    |
| 2   | rounding carry after the product sums       | 5,083 | 4,865 | 9   | 16     | 102.95 MHz    |
| 3   | as run 2, HeAP placer                       | 5,083 | 4,865 | 9   | 16     | 101.61 MHz    |
| 4   | no saturation where the range allows it     | 4,706 | 4,849 | 9   | 16     | 108.86 MHz    |
| 5   | two-operand sums, limits as register resets | 4,143 | 4,839 | 9   | 16     | 95.86 MHz     |
| 6   | as run 5, seed 2                            | 4,143 | 4,839 | 9   | 16     | 92.80 MHz     |
| 7   | final source                                | 4,154 | 4,839 | 9   | 16     | 100.32 MHz    |
| 8   | run 7 repeated on 8793ee8                   | 4,154 | 4,839 | 9   | 16     | 100.32 MHz    |
| 9   | input shift and power stage                 | 4,259 | 5,003 | 9   | 18     | 94.64 MHz     |
| 10  | as run 9, seed 2                            | 4,259 | 5,003 | 9   | 18     | 98.52 MHz     |

The worst path of run 5 runs from the stage 6 output register through the
-j negation, the sum and the difference carry chains and the saturation
of stage 7 into its delay register.

    Info: 4.14 ns logic, 6.29 ns routing
    Info: Max frequency for clock 'clk': 95.86 MHz (PASS at 72.00 MHz)

Run 7 differs from run 5 only in the order of declarations and in
comments, which moved the mapping by 11 LUT4. Its worst path runs from the
product sum register of the pair 3 rotator through the rounding carry and
the saturation into the rotator output register.

    Info: 3.15 ns logic, 6.82 ns routing
    Info: Max frequency for clock 'clk': 100.32 MHz (PASS at 72.00 MHz)

## 3 Cause and fix

The first netlist, never placed, had 3,590 LUT4 and 1,540 carry cells
(about 6,670 LUT4 in the `nextpnr` count). The saturation of each of the
44 butterfly outputs and 10 rotator outputs was written as two magnitude
compares, and each compare became a 21-bit carry chain. The range check
now looks at the top bits and the -2^17 pattern (run 1).

`yosys` builds a sum with a third operand, such as a rounding constant or
the +1 of a halving difference, as a compressor in LUTs. The product sums
of the rotators now have two operands and the rounding carry (bit 15) is
added in the saturation stage. The W_8 rotation carries its rounding half
as 256 x 128 in the u + 128 operand, and its -(re + im) reuses the
negated real part. A halving stage forms (a - b + 1) / 2 as
(a + b + 1) / 2 - b (runs 2 and 5).

The range of the lane's 14-bit samples is followed through the pipeline on
the complex magnitude. Stages 0 to 3 and the rotators of pairs 0 and 1
cannot saturate and have no saturation logic (run 4). The remaining
saturations test the negative limit first, which `yosys` turns into a
synchronous reset of the register behind, so each output bit is one LUT4
instead of a LUT5 (run 5). A delayed copy of the delay address in place
of the +2 adder on the read address was also tried. It added 450 FF of
collision logic in the block RAM mapping and was taken back. A register in
front of the block RAM write data (10 LUT4 fewer, 162 FF more) and an
accumulated twiddle exponent (10 LUT4 more) were taken back as well.

## 4 Noise mode

Runs 8 to 10 were made on the working tree over commit 8793ee8, whose
lane landed in 2d76600 (the later per-symbol flag of that commit was not
timed out of context), run 8 on
a copy of the committed lane source and runs 9 and 10 with the noise-mode
lane of Section 21 of the specification. The lane gained the input shift
of 0 to 3 bits with its saturation, in front of the transform's input
register, and the power stage P = I² + Q² behind the transform. Each
square maps to one MULT18X18D, as the synthesis statistics of run 9 show.

         18   MULT18X18D

The following table compares run 8 with run 9.

| Figure          | Run 8      | Run 9     | Change |
|-----------------|------------|-----------|--------|
| LUT4            | 4,154      | 4,259     | +105   |
| TRELLIS_COMB    | 4,628      | 4,737     | +109   |
| FF              | 4,839      | 5,003     | +164   |
| MULT18X18D      | 16         | 18        | +2     |
| Fmax, seed 1    | 100.32 MHz | 94.64 MHz | -5.7%  |

The synthesis statistics grow by 18 CCU2C for the 35-bit power adder and
by 69 LUT4 for the input shift, its saturation and the overflow flags.
The extra registers are the power sum, the two squares and the one-cycle
delay of the tone outputs. The worst path of run 9 is the path of run 5,
from the stage 6 output register through the stage 7 sums into its delay
register, so the loss against run 8 comes from placement, not from the
new logic. Seed 2 (run 10) gives 98.52 MHz against 92.80 MHz in run 6.

    Info: 4.20 ns logic, 6.36 ns routing
    Info: Max frequency for clock 'clk': 94.64 MHz (PASS at 72.00 MHz)

## 5 Open points

The noise-mode lane meets 72 MHz with at least 3.3 ns of slack on both
seeds. It is 259 LUT4 (6.5%) over the budget of about 4,000 per lane in
run 9, 154 of them already in run 7. The halving stages 3, 5 and 7 now
chain two carry chains, which set the worst path of runs 5 and 9. Seeds 3
and 4 were not run, the slack of the power stage itself was not reported
on its own, and the lane was not placed together with the rest of the
image.
