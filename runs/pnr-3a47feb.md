# pnr-3a47feb - image with the SDRAM DQ enables in I/O registers

## Run

Commit 3a47feb was cloned into an empty folder and `make release
RELEASE_JOBS=7` ran there with an empty HOME; its `release-image` target
ran `make pnr-seeds` and packed the bitstream from seed 7. Against
0eb55ac (`runs/pnr-0eb55ac.md`) the tree fails the commands that a
memory reset meets and waits for each command's writes (sequencer), stores
only the listed bits of the length table (register file), holds
`TRAIN_LOG2` in core_clk while each link PLL is in reset (link), and
moves the sixteen SDRAM DQ output enables from fabric flip-flops into the
tristate registers of their pins' I/O logic (PHY). Synthesis took 1,122 s
and the target 89 min, beside the other release targets (load about 20 on
15 cores). The commits after 3a47feb change benches, lint waivers and
make rules only, so this is the image of the later tree as well.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 63,830 | 83,640 | 76%   |
| TRELLIS_FF   | 47,444 | 83,640 | 56%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 64.99  | 64.10   | 66.84   | 67.46   |
| mem_clk                 | 108.00 | 128.40 | 132.61  | 137.61  | 126.23  |
| eth_tx_clk (phy_clk125) | 125.00 | 149.86 | 146.09  | 157.04  | 158.83  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 171.15 | 173.31  | 165.48  | 158.35  |
| fe0_sclk                | 70.67  | 117.59 | 118.51  | 110.19  | 116.21  |
| fe1_sclk                | 70.67  | 99.00  | 111.48  | 104.09  | 103.72  |
| fe2_sclk                | 70.67  | 108.20 | 103.10  | 104.59  | 98.80   |
| Result                  |        | PASS   | PASS    | PASS    | PASS    |

Every clock is met on all four seeds, core_clk with 19% to 25% above its
target, mem_clk with 17% to 27%, eth_tx_clk with 17% to 27% and the
front-end clocks with at least 39%.
nextpnr reports no hold violation on 103,089 flip-flop endpoints, the
script's hold bound passes with 0.471 ns to spare on every seed, and every
crossing is within its bound. The core_clk to feN_sclk crossings, which
now start at the held `TRAIN_LOG2` register among others, reach 9.42 ns
against 14.15 ns (seed 23, front end 2).

```
seed 7  check_timing: PASS (0 errors)
seed 11 check_timing: PASS (0 errors)   eth_tx_clk 6.85 ns: host client port request FIFO -> receive ring read reset (logic 1.52, routing 5.33)
seed 23 check_timing: PASS (0 errors)
seed 42 check_timing: PASS (0 errors)
```

The worst eth_tx_clk path is still one that crosses from the host client
port next to the memory system to the host port (known issue).

## SDRAM pins

`flow/check_io_registers.py` on the packed design and on the routed
design of each seed:

```
check_io_registers: 38 pins (16 tristated), 38 passed, 0 failed
```

Each `sdram_dq` pad shows `TRIMUX_TSREG IOLTO` with its SIOLOGIC in
`TSREG.OUTREGMODE FF` and `MODE IDDRX1_ODDRX1`, so no fabric route lies
between an enable and its pad. On the tree before the change the same
check found the sixteen T inputs driven through a LUT from one fabric
flip-flop (`make pack-check`).

## Placement and bitstream

`runs/pnr-3a47feb.png` shows seed 7. `make bitstream-pack` packed seed 7
into a 1,728,477-byte bitstream, which is not committed. Unit placement
of seed 7 from `flow/placement_units.py` (tile coordinates, 10th to 90th
percentile), selected rows:

```
unit                cells  X mean  Y mean   X 10-90%   Y 10-90%
link 0               5168    12.9    18.0    4-23       5-31
link 1               5161    13.5    72.4    3-31      47-92
link 2               5034    88.2     9.8   62-113      3-19
lane 0               9758    60.4    58.0   36-80      23-91
lane 3               9657    36.8    47.1    6-88      35-62
post-processing     21273    65.1    68.9   21-121     44-88
memory               4020   108.0    17.5   67-123      7-30
Ethernet             6182    44.7     9.9   29-60       3-19
```
