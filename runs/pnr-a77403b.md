# pnr-a77403b - image with registered crossing copies

## Run

Commit a77403b was cloned into an empty folder and `make pnr-seeds` ran
there with an empty HOME. Against 30da8d9 (`runs/pnr-30da8d9.md`) the
memory client ports keep registered copies of their request crossing's
ready and of the three crossings' active flags on the client side
(specification 14.11), and the SDRAM controller closes every bank early
in the power-up wait after a reset (specification 14.4). Synthesis took
434 s and the whole target 79 min, with the four seeds side by side, on a machine that also
carried a release run and top-level benches at a load of 20 to 30.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 64,318 | 83,640 | 77%   |
| TRELLIS_FF   | 47,411 | 83,640 | 57%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 63.52  | 65.22   | 63.41   | 69.19   |
| mem_clk                 | 108.00 | 126.79 | 138.89  | 122.50  | 136.37  |
| eth_tx_clk (phy_clk125) | 125.00 | 141.60 | 140.35  | 156.13  | 117.32  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 161.21 | 170.59  | 162.84  | 158.08  |
| fe0_sclk                | 70.67  | 113.96 | 117.45  | 120.32  | 120.21  |
| fe1_sclk                | 70.67  | 108.89 | 108.04  | 104.58  | 109.84  |
| fe2_sclk                | 70.67  | 98.41  | 108.30  | 102.46  | 109.22  |
| Result                  |        | PASS   | PASS    | PASS    | FAIL    |

Seeds 7, 11 and 23 meet every clock with no hold violation and every
crossing bounded. eth_tx_clk, which missed on all four seeds of 30da8d9
(110.8 to 120.8 MHz), keeps 12% to 25% on them, and its worst paths are
now the host port's read crossing (7.06 and 7.13 ns on seeds 7 and 11)
and the host reset release (6.40 ns on seed 23).

## Cause of the seed 42 miss

Seed 42 misses eth_tx_clk on the release of the host reset. The reset
leaves its synchronizer in the clock and reset unit next to the Ethernet
block, passes the inverting LUT in front of the LSR inputs and reaches
the write-side synchronizers of the host port's crossings next to the
memory system, across the top of the die.

```
seed 42 phy_clk125  8.52 ns  eth_tx reset synchronizer -> LSR of host_port.write_fifo.sync_rd_request  (logic 1.02, routing 7.50)
```

e30fad9 gives each client port a reset synchronizer of its own for its
client side, so the release is registered between the two ends
(`runs/pnr-e30fad9.md`).

## Placement

`runs/pnr-a77403b.png` shows seed 7. The following excerpt of
`flow/placement_units.py` on seed 7 leaves out the bridges and averagers
1 to 11.

```
unit                cells  X mean  Y mean   X 10-90%   Y 10-90%
link 0               5240    11.2    19.7    3-20       6-35
link 1               5088    14.8    76.0    3-33      54-92
link 2               5957    76.3    11.7   28-113      3-27
lane 0               9557    45.2    41.7   21-78      14-61
lane 3               9700    74.7    70.1   43-102     45-90
post-processing     21495    82.4    68.5   46-121     39-90
memory               3999   106.6    18.6   63-123     12-30
Ethernet             6175    43.7    10.5   27-59       3-18
control              3355    34.0    33.0   15-55      21-60
```

No bitstream was packed from this run.
