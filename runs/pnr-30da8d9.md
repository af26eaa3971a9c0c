# pnr-30da8d9 - image with three-stage host crossings

## Run

Commit 30da8d9 was cloned into an empty folder and `make pnr-seeds` ran
there with an empty HOME, followed by `make bitstream-pack`. Against
c3ab2a9 (`runs/pnr-c3ab2a9.md`) the tree synchronizes the host client
port's crossings in three stages and decodes every gray pointer with one
reduction per bit. Synthesis took 505 s, seeds 7, 23 and 42 ended about
70 min after it and seed 11 about 95 min after it, on a machine shared
with the gate-level, coverage and top-level runs.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 63,934 | 83,640 | 76%   |
| TRELLIS_FF   | 47,406 | 83,640 | 57%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 66.38  | 68.05   | 60.13   | 69.80   |
| mem_clk                 | 108.00 | 127.42 | 119.45  | 132.49  | 117.17  |
| eth_tx_clk (phy_clk125) | 125.00 | 120.77 | 110.80  | 113.59  | 115.73  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 142.23 | 157.51  | 152.44  | 159.52  |
| fe0_sclk                | 70.67  | 116.09 | 119.79  | 115.27  | 121.34  |
| fe1_sclk                | 70.67  | 104.31 | 109.24  | 105.54  | 109.40  |
| fe2_sclk                | 70.67  | 112.02 | 103.56  | 110.99  | 105.76  |
| Result                  |        | FAIL   | FAIL    | FAIL    | FAIL    |

core_clk keeps 11% to 29%, mem_clk 8% to 23% and the front-end clocks at
least 46%. nextpnr reports no hold violation, the script's hold bound
passes with 0.471 ns beyond the hold time at the worst flip-flop, and
every crossing is within its bound (the closest, core_clk to fe1_sclk on
seed 42, 8.83 ns against 14.15 ns). eth_tx_clk misses on every seed.

## Cause

The three-stage synchronizers moved the worst eth_tx_clk path off the
synchronizer outputs, but not away from the request crossing. Its write
side control (`wr_busy`, the settle counter and the ready) sits next to
the memory system at X104 to X112, and its ready gates the host port's
request push, which the engine takes through five more LUTs next to the
host port at X56 to X63.

```
seed 42 phy_clk125  8.64 ns  request_fifo.wr_busy -> wr_ready -> request push -> engine request state  (logic 2.14, routing 6.50)
seed 7  phy_clk125  8.28 ns  request_fifo.wr_busy -> ... -> engine request state                      (logic 2.14, routing 6.14)
seed 23 phy_clk125  8.80 ns  request_fifo.wr_busy -> ... -> engine request state                      (logic 2.14, routing 6.66)
seed 11 phy_clk125  9.02 ns  request_fifo.sync_rd_acknowledge -> ... -> engine request state          (logic 2.14, routing 6.88)
```

The request handshake between the host port's engine and the memory
client port is combinational in both directions, and the two ends sit
across the top of the die. A register slice on that interface in the
host clock (a two-entry buffer whose ready to the engine is a flip-flop)
would cut the path in two, at the cost of one cycle per request. It was
not made in this tree.

## Placement and bitstream

`runs/pnr-30da8d9.png` shows seed 7. `make bitstream-pack` packed seed 7
into a 1,720,229-byte bitstream, which is not committed and, with
eth_tx_clk missed, is not a release result.

## Unit placement

The following table gives the unit placement of seed 7 from
`flow/placement_units.py` (tile coordinates, 10th to 90th percentile).

```
unit                cells  X mean  Y mean   X 10-90%   Y 10-90%
link 0               5262    13.5    17.3    4-23       5-30   
link 1               5620    14.5    65.9    3-33      28-91   
link 2               5097    88.3    11.0   58-114      3-19   
bridge 0               89    15.7    38.8   11-26      35-44   
lane 0               9812    29.5    53.9    9-68      33-76   
lane 1               9656    69.7    74.9   39-96      49-91   
lane 2               9478    82.3    71.3   48-118     52-89   
lane 3               9750    49.8    62.8   15-82      35-84   
averager 0           1077    90.5    24.8   78-112     20-32   
post-processing     21375    72.7    62.1   40-120     39-86   
memory               3817   110.6    18.2   75-123      7-30   
Ethernet             6221    50.4     9.0   29-68       3-17   
trace tree            728    60.8    35.2   27-95      17-47   
trace taps            318    49.4    39.3   24-91      30-45   
control              3405    39.3    26.2   25-56      16-35   
placement_units: 105165 cells in units, 0 without a tile
```

Bridges 1 to 11 and averagers 1 to 11 are left out of the listing for
length. The extents of every bridge lie within X 7 to 62 and Y 28 to 49,
and those of every averager within X 75 to 118 and Y 16 to 68.
