# Out-of-context run of one echo lane

## 1 Run

One `selt_echo_lane` (lane mask, real 14-bit input, FPGA wrappers) was
synthesized with `yosys` (`read_slang`, `synth_ecp5 -top selt_echo_lane`,
script `flow/ooc/lane/lane.ys`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 72`.
The static placer and seed 1 were used, except that run 3 used the HeAP
placer and run 6 seed 2. `make lane-ooc` repeats run 7 on the final
source. Outputs are in `build/lane/ooc/`.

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

## 4 Open points

The lane meets 72 MHz with at least 3.1 ns of slack on both seeds. It is
154 LUT4 (3.9%) over the budget of about 4,000 per lane in run 7. The
halving stages 3, 5 and 7 now chain two carry chains, which set the worst
path of run 5. Seeds 3 and 4 were not run, and the lane was not placed together
with the rest of the image.
