# pnr-2d1ed3a - first image with the noise mode and the early reply

## Run

`make pnr-seeds` ran in a copy of the working tree whose `rtl/`,
`constr/` and `flow/` equal those of commit 2d1ed3a. The copy was taken
before two textual changes of `selt_eth_engine.sv` that Icarus needed (a
loop in place of an aggregate reset and casts on enum conditionals), which
the copy then took as well while synthesis was running; neither changes
the logic. The tree holds the noise mode, the early reply and read ahead
of the host port, the registered host read path of the memory client
ports and the registered ready of the event search. Synthesis took
503 s, and the four seeds side by side 1 h 22 min in all, with top-level
and release runs on the same machine.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 63,360 | 83,640 | 75%   |
| TRELLIS_FF   | 47,126 | 83,640 | 56%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 66.73  | 54.08   | 64.77   | 65.85   |
| mem_clk                 | 108.00 | 95.61  | 118.78  | 126.76  | 123.23  |
| eth_tx_clk (phy_clk125) | 125.00 | 135.03 | 117.74  | 114.68  | 125.24  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 162.68 | 147.67  | 170.10  | 165.04  |
| fe_sclk, slowest of 3   | 70.67  | 97.90  | 89.02   | 95.53   | 97.95   |
| Result                  |        | FAIL   | FAIL    | FAIL    | PASS    |

nextpnr reports no hold violation on any seed, and every crossing is
within its bound (the closest, core_clk to fe2_sclk on seed 23, 10.07 ns
against 14.15 ns).

## Causes

Three path families missed or nearly missed.

```
seed 7  mem_clk     10.46 ns  engine_port.write_fifo status -> write_fifo.rd_move (CE)  (logic 1.71, routing 8.75)
seed 11 phy_clk125   8.49 ns  host_port.write_fifo.sync_rd_busy -> request_fifo storage WRE (logic 1.41, routing 7.08)
seed 23 phy_clk125   8.72 ns  host_port.write_fifo.sync_rd_busy -> request_fifo storage WRE (logic 1.41, routing 7.31)
seed 11 core_clk    18.49 ns  calibration.operand_b -> MULT18X18D -> calibration.part_hl  (logic 3.96, routing 14.53)
```

On seed 7 the engine port's write FIFO RAM sat at X64/Y46, 24 rows below
the memory system, so its read side crossed the die twice in one mem_clk
cycle. The other memory RAMs sat in the row at Y22. On seeds 11 and 23
the host port's request push waited for the status synchronizers of all
three crossings of its client port, which sat next to the memory system,
before it wrote the request queue next to the host port. On seed 11 the
calibration's operand register, multiplier block and product register
were 7.3 ns of routing apart on each side.

## Fixes

Commits 1c90ae1 (one more register on the calibration's operands and
partial products), 1c1ebb5 (request ready without the crossings' status)
and c3ab2a9 (the memory system's four block RAMs bound to the Y22
row by `flow/place_memory.py`) answer these paths. The result is in
`runs/pnr-c3ab2a9.md`.

## Placement

`runs/pnr-2d1ed3a.png` shows seed 7. The bitstream was not packed.
