# pnr-c3ab2a9 - image with the calibration, client port and block RAM fixes

## Run

Commit c3ab2a9 was cloned into an empty folder and `make pnr-seeds` ran
there with an empty HOME, beside the release run of the same commit.
Against the image of 2d1ed3a (`runs/pnr-2d1ed3a.md`) the tree registers
the calibration's multiplier operands and partial products once more,
leaves the crossings' status out of the client port's request ready,
binds the memory system's four block RAMs to the EBR row at Y22 with
`flow/place_memory.py`, and discards a read taken ahead when a new notice
arrives. Synthesis took 516 s. Seeds 11, 23 and 42 ended after about
55 min of place and route. Seed 7 was still routing after 75 min, with
about 20,000 overused wires left, and was stopped once the other three
had shown the result below.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 64,130 | 83,640 | 77%   |
| TRELLIS_FF   | 47,356 | 83,640 | 57%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

The four memory RAMs were placed at the bound sites (X80, X91, X98 and
X116 on row Y22) on every seed.

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|---------|---------|---------|
| core_clk                | 54.00  | 72.95   | 62.33   | 61.12   |
| mem_clk                 | 108.00 | 123.37  | 126.71  | 129.47  |
| eth_tx_clk (phy_clk125) | 125.00 | 122.37  | 120.54  | 119.60  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 167.48  | 156.37  | 155.09  |
| fe_sclk, slowest of 3   | 70.67  | 96.00   | 102.78  | 102.90  |
| Result                  |        | FAIL    | FAIL    | FAIL    |

core_clk and mem_clk now keep 13% to 35% and 14% to 20%. nextpnr reports
no hold violation, and every crossing is within its bound (the closest,
core_clk to fe0_sclk on seed 11, 8.59 ns against 14.15 ns).

## Causes

eth_tx_clk misses on every finished seed, in the host clock halves of the
host client port's crossings.

```
seed 42 phy_clk125  8.36 ns  request_fifo.sync_rd_busy -> request_push -> request_fifo.wr_gray (CE)  (logic 1.08, routing 7.28)
seed 23 phy_clk125  8.30 ns  request_fifo.sync_rd_acknowledge -> request_push -> engine.bus_waiting   (logic 1.73, routing 6.57)
seed 11 phy_clk125  8.17 ns  write_fifo.sync_rd_gray -> gray decode, eight LUTs -> decoded pointer   (logic 2.33, routing 5.84)
```

On seeds 23 and 42 the request crossing's own status synchronizers sat
next to the memory system (X111 to X114) and its write pointer and the
host port's request logic at X56 to X65, and the status reached the push
through three LUTs. On seed 11 the gray decode of the unused write
crossing's read pointer was one chain of eight LUTs. Commit 30da8d9 gives
the host client port's crossings a third synchronizer stage and decodes
each pointer bit with its own reduction (`runs/pnr-30da8d9.md`).

## Placement

`runs/pnr-c3ab2a9.png` shows seed 11. The bitstream was not packed.
