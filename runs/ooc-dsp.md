# ooc-dsp - averager and post-processing out of context

`make dsp-ooc` synthesizes `selt_averager` and `selt_postproc` with `synth_ecp5`
(FPGA wrappers) and places and routes each with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 72 --seed 1`.
The target of 72 MHz is four thirds of the 54 MHz core clock. `selt_postproc` contains
the calibration engine, the reflectogram unit with its own `selt_fft_sdf`, the event
search, the loop-length lookup, the staging RAM and the averager read mux.

## Averager

The first run missed the target. The path went from the block RAM output through the
bank mux and the 37-bit add into the saturation and the write data:

    Info:   clk-to-q  5.05  5.05 Source sums.mem.0.2.DOB13
    ERROR: Max frequency for clock 'clk': 59.49 MHz (FAIL at 72.00 MHz)

The RAM output is now registered before the adder, which makes the read-to-write loop
four cycles. A tone returns only one symbol later, so the loop still needs no bypass.
The following table gives both runs.

| Run | Change              | Fmax      | COMB | FF  | EBR | MULT18 |
|-----|---------------------|-----------|------|-----|-----|--------|
| 1   | first version       | 59.5 MHz  | 604  | 446 | 4   | 0      |
| 2   | RAM output register | 104.3 MHz | 602  | 566 | 4   | 0      |

The budget is 900 LUT and 4 EBR per averager, so twelve averagers take about 7,200 LUT
and 48 EBR.

### Power accumulation

Runs 3 to 5 were made on the working tree over commit 8793ee8, whose
averager landed in 2d76600 with a per-symbol lane flag added that was not
timed out of context. Run 4 is
`make dsp-ooc DSP_OOC_TOPS=selt_averager` with the power sums of Section 21.5 of the
specification, run 5 places the same netlist with `--seed 2`, and run 3 uses the same
commands on a copy of the committed averager. The power sum adds a 52-bit adder with its saturation beside the I and Q
adders, a 35-bit power field in each of the three loop stages, the mode bit and a mask
on the read data. The loop keeps its four cycles and its one RAM.

| Run | Change                     | Fmax      | COMB | FF  | EBR | MULT18 |
|-----|----------------------------|-----------|------|-----|-----|--------|
| 3   | run 2 repeated on 8793ee8  | 94.5 MHz  | 600  | 566 | 4   | 0      |
| 4   | power mode                 | 99.6 MHz  | 734  | 674 | 4   | 0      |
| 5   | as run 4, seed 2           | 101.3 MHz | 734  | 674 | 4   | 0      |

Synthesis reports 27 CCU2C and 76 LUT4 more than in run 3. The worst path of run 4 runs
from the RAM output register through the add into the write data register.

    Info:   clk-to-q  0.46  0.46 Source old_sums_TRELLIS_FF_Q_16.Q
    Info: 4.48 ns logic, 5.56 ns routing
    Info: Max frequency for clock 'clk': 99.59 MHz (PASS at 72.00 MHz)

Twelve power averagers take about 8,800 COMB against the budget of 10,800 LUT, 1,600
more than in coherent form.

## Post-processing unit

The changes in the table below brought the unit from 45 MHz to the target. The first path ran from the
loop-length state through an operand mux, a subtraction and a multiplier into the
event choice (22 ns). Its multipliers now have registered operands and products. The
second went through a reference address computed as port x 3, which synthesis had put
into a MULT18X18D. It is now a shift and add. The third and fourth started at the
Gamma store, whose 5 ns clock-to-output fed the event search compare directly. The
reflectogram output is now registered, with the next word read while the current
sample is presented.

    Info: Max frequency for clock 'clk': 77.27 MHz (PASS at 72.00 MHz)
    Info: Max frequency for clock 'clk': 76.63 MHz (PASS at 72.00 MHz)

The final critical path is the Gamma store through the window multiplier into its
product register: 5.05 ns clock-to-output, 0.21 ns bank mux, 3.50 ns multiplier and
4.3 ns routing.

| Run | Change                                          | Fmax     | COMB   | FF    | EBR | MULT18 |
|-----|-------------------------------------------------|----------|--------|-------|-----|--------|
| 1   | first version                                   | 45.2 MHz | 15,504 | 8,679 | 17  | 24     |
| 2   | loop-length registers, range tests, one divider | 68.4 MHz | 13,687 | 8,654 | 17  | 27     |
| 3   | shift-add reference address, reorder in store   | 64.9 MHz | 13,519 | 8,681 | 15  | 26     |
| 4   | registered reflectogram output                  | 78.5 MHz | 13,002 | 8,699 | 15  | 26     |
| 5   | calibration partial products, event merging     | 76.4 MHz | 13,101 | 8,802 | 15  | 26     |
| 6   | constant multiply by shift and add              | 76.6 MHz | 12,904 | 8,804 | 15  | 24     |

Run 5 and run 6 also carry the lane's current `selt_fft_sdf`, which changed between
runs.

### Noise record and long core_clk routes

Runs 7 to 10 were made on the working tree over commit 8793ee8 (the
post-processing unit landed in 2d76600 with one more input, the lane flag
of the noise record, that was not timed out of context) with the
commands of `make dsp-ooc`, runs 8 and 10 with `--seed 2`. Runs 7 and 8 take
`selt_postproc` as committed. Runs 9 and 10 add `STORE_NOISE` and the refusal of a
noise reference (specification 21.6) and the two registers below. Run 9 is the
`selt_postproc` part of `make dsp-ooc` itself.

| Run | Change                                    | Fmax     | COMB   | FF    | EBR | MULT18 |
|-----|-------------------------------------------|----------|--------|-------|-----|--------|
| 7   | run 6 repeated on 8793ee8                 | 83.6 MHz | 13,822 | 9,043 | 15  | 24     |
| 8   | as run 7, seed 2                          | 83.6 MHz | 13,822 | 9,043 | 15  | 24     |
| 9   | noise record, floor mask and search input | 85.6 MHz | 13,845 | 9,151 | 15  | 24     |
| 10  | as run 9, seed 2                          | 85.2 MHz | 13,845 | 9,151 | 15  | 24     |

Out of context the worst path of runs 9 and 10 lies inside the reflectogram
transform, and that of runs 7 and 8 in the loop-length table scan. The registers
are aimed at routes that only the whole image shows. On seed 7 of the release 1.0
image (`make release` on d594a27) core_clk kept 13%, on this path:

    Info:   clk-to-q  0.46  0.46 Source clkrst.status_sync.chain_TRELLIS_FF_DI_Q_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
    Info:    routing  5.42  5.88 Net clkrst.status_sync.chain_..._TRELLIS_FF_CE_4_Q[2] (73,33) -> (114,89)
    Info:      setup  0.00 16.33 Source postproc.calibration.masked_TRELLIS_FF_Q.CE
    Info: 2.86 ns logic, 13.48 ns routing

The cell name comes from the net that drives the register's clock enable, not
from the register. A fresh synthesis of 8793ee8 gives the seven source flip-flops
the source line of the settings block of `selt_regfile`, so the route starts at
the `DEN_FLOOR` register, crosses the die and decodes the setting into the 72-bit
floor mask in front of the `masked` flag. Seed 23 showed the same route at
14.14 ns. The clock and reset unit is not on it and was left unchanged. The mask is
now decoded into a register in `selt_calibration`. Seeds 11 and 42 ended in the
event search, where the reflectogram output register fed the candidate compare,
the merge test and the event slot enables in one cycle (15.24 ns on seed 42, 10.67
ns of it routing). Each taken sample is now registered at the search input and
tested in the next cycle.

The image was synthesized again from 8793ee8 with only the three changed units of
runs 9 and 10, the new shift input of `selt_postproc` tied to zero, and placed and
routed with `flow/pnr.sh` on the four seeds and `flow/check_timing.py`. The table
below gives core_clk in MHz and its worst path.

| Seed | Release 1.0 | Worst path                             | After | Worst path                                           |
|------|-------------|----------------------------------------|-------|------------------------------------------------------|
| 7    | 61.22       | `DEN_FLOOR` to `masked`, 16.33 ns      | 66.57 | event search stream handshake, 15.02 ns              |
| 11   | 69.97       | search input to event slots, 14.29 ns  | 66.61 | calibration operand to a far multiplier, 15.01 ns    |
| 23   | 70.71       | `DEN_FLOOR` to `masked`, 14.14 ns      | 69.67 | event test to event slots, 14.35 ns                  |
| 42   | 65.63       | search input to event slots, 15.24 ns  | 68.50 | table RAM to the loop-length offset, 14.60 ns        |

On the routed seed 7 the `masked` enable now arrives at 10.74 ns and the event slot
enables at 12.18 ns. The new worst path of seed 7 runs from the search's sample
count through its ready, the word valid of the post-processing unit and the memory
client's ready back to the search's take. That of seed 42 starts at the 4.85 ns
clock-to-output of the register file's table RAM and ends in `selt_loop_length`. On
seed 11 the placer put a MULT18X18D of the calibration engine at (18,58), far from its
operand and product registers near (115,77) and (95,74), so 11.06 ns of the 15.01 ns are
routing, and core_clk fell from 69.97 MHz to 66.61 MHz there. The slowest of the four
seeds rose from 61.22 MHz to 66.57 MHz. Every clock passes on the four seeds, and
`flow/check_timing.py` passes each, with no hold violation from nextpnr.
Synthesis of the image maps 1,009 fewer LUT4, 128 fewer L6MUX21 and 108 more
flip-flops, and seed 7 packs 60,873 TRELLIS_COMB and 44,783 TRELLIS_FF against
62,144 and 44,675.

Neither register changes a result. `make dsp-test` passes every bench, the
post-processing bench bit exact with the model, and a `CALIBRATE` there takes
136,084 cycles against 136,082, one of them in the reflectogram state. `make
engine-test` passes 356 checks in each mode with identical reflectograms, on the
working tree that also holds the noise-mode changes of the other units. The noise
record and the refusal are checked by their own bench, `tb_postproc_noise` in `make
dsp-test`, against the words of specification 21.6 (35 checks). Planted faults in a
copy of `selt_postproc` (noise mark cleared, shift moved by one bit, bit 51 of the
averager word taken into word 3, refusal removed, flag in bit 21) each failed it.

## Resources against the budget

Synthesis of each module alone (yosys only, COMB counted as LUT4 plus two per CCU2C)
splits the final figure as follows.

| Part                                  | COMB   | FF    | EBR | MULT18 | Budget                         |
|---------------------------------------|--------|-------|-----|--------|--------------------------------|
| `selt_calibration`                    | 4,236  | 1,893 | 0   | 4      | 4,500 LUT, 6 EBR, 16 MULT18    |
| staging, read mux, command control    | 1,760  | 1,018 | 2   | 0      | (calibration)                  |
| `selt_fft_sdf` (reflectogram scaling) | 4,355  | 4,811 | 10  | 16     | 5,000 LUT, 10 EBR, 20 MULT18   |
| reflectogram window, store, reorder   | 370    | 223   | 3   | 2      | (reflectogram and events)      |
| `selt_event_search`                   | 961    | 601   | 0   | 0      | (reflectogram and events)      |
| `selt_loop_length`                    | 802    | 278   | 0   | 2      | (reflectogram and events)      |

Calibration with its staging and control takes about 6,000 LUT and 2 EBR against 4,500
LUT and 6 EBR. The reflectogram and events take about 6,500 LUT, 13 EBR and 20 MULT18
against 5,000 LUT, 10 EBR and 20 MULT18, and the transform core alone takes 4,355 LUT
and 10 EBR. The budgets are not met, and the place-and-route total of 12,904 COMB and
15 EBR stands against 9,500 LUT and 16 EBR for both.

## Not run

Apart from run 5 of the averager and runs 8 and 10 of the post-processing unit no other
seed was placed out of context, and hold timing was not examined out of context. The
averager has not been placed together with the rest of the image, and the
post-processing unit was not placed again with the power-mode averager. The image runs of
the post-processing section hold the committed top level and averager, not the noise mode
of the rest of the working tree, and no bitstream was packed from them.
