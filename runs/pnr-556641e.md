# pnr-556641e - image of the release run of 556641e

## Run

`make release-image` ran inside `make release RELEASE_JOBS=7` on a clean
clone of 556641e with an empty HOME (`runs/release-556641e.md`). Against
a77403b (`runs/pnr-a77403b.md`) the tree changes only the host engine,
which loads the kept reply's length on every decision. Synthesis took
542 s. The machine carried the other release targets at the same time.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 63,372 | 83,640 | 76%   |
| TRELLIS_FF   | 47,411 | 83,640 | 57%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 63.78  | 64.81   | 68.90   | 68.05   |
| mem_clk                 | 108.00 | 138.54 | 128.57  | 146.59  | 123.44  |
| eth_tx_clk (phy_clk125) | 125.00 | 137.72 | 150.04  | 125.64  | 143.97  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 168.44 | 152.70  | 153.73  | 170.24  |
| fe0_sclk                | 70.67  | 114.31 | 111.96  | 108.93  | 115.96  |
| fe1_sclk                | 70.67  | 107.19 | 101.48  | 100.63  | 106.84  |
| fe2_sclk                | 70.67  | 99.75  | 105.31  | 107.68  | 104.19  |
| Result                  |        | PASS   | PASS    | PASS    | PASS    |

Every clock is met on all four seeds, nextpnr reports no hold violation
(103,008 flip-flop endpoints, the script's bound passes with 0.471 ns to
spare), and every crossing is within its bound, the closest being
core_clk to fe0_sclk on seed 7 at 9.22 ns against 14.15 ns. eth_tx_clk
keeps only 0.5% on seed 23 (7.96 ns, 6.25 ns of it routing), from the
host client port's read output word, placed next to the memory system,
into the host engine's bus wait logic next to the host port. `make bitstream-pack` packed seed 7 into a
1,725,541-byte bitstream, which is not committed.

This tree ends a run before the engine's last write has reached the
SDRAM (review row F7), so it is not the release tree.

## Placement

`runs/pnr-556641e.png` shows seed 7. The following excerpt of
`flow/placement_units.py` on seed 7 leaves out the bridges and averagers
1 to 11.

```
unit                cells  X mean  Y mean   X 10-90%   Y 10-90%
link 0               5729    13.2    20.9    3-29       6-36
link 1               5028    16.5    77.3    3-36      52-92
link 2               5060    81.4    10.2   52-114      3-21
lane 0               9983    57.3    59.5   31-79      16-90
lane 2               9478    88.3    74.5   65-110     52-91
post-processing     21045    63.5    62.8   16-121     40-85
memory               4021   105.6    17.4   59-123      9-28
Ethernet             6146    41.4     9.6   24-59       3-18
control              3336    35.4    32.8   14-53      20-54
```
