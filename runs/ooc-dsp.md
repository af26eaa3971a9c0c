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

No other seed was placed, hold timing was not examined, and the units have not been
placed together with the rest of the image.
