# pnr-0eb55ac - image of the noise-mode tree, every clock met

## Run

Commit 0eb55ac was cloned into an empty folder and `make pnr-seeds` ran
there with an empty HOME, followed by `make bitstream-pack`. Against
556641e (`runs/pnr-556641e.md`) the memory client ports synchronize their
client reset once more (e30fad9) and report `wr_idle`, which the
sequencer waits for before it ends a run (review row F7). Synthesis took
573 s and the whole target 83 min, with the four seeds side by side, on a
machine that also carried the release run of 556641e and a CI run.

## Use

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 64,177 | 83,640 | 77%   |
| TRELLIS_FF   | 47,417 | 83,640 | 57%   |
| DP16KD       | 164    | 208    | 78%   |
| MULT18X18D   | 96     | 156    | 61%   |

## Timing

The following table gives the routed maximum frequencies in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 64.99  | 67.79   | 68.75   | 67.20   |
| mem_clk                 | 108.00 | 126.61 | 132.71  | 135.37  | 130.34  |
| eth_tx_clk (phy_clk125) | 125.00 | 153.12 | 136.59  | 132.29  | 142.96  |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 174.83 | 172.92  | 162.79  | 165.48  |
| fe0_sclk                | 70.67  | 118.44 | 115.12  | 111.76  | 118.92  |
| fe1_sclk                | 70.67  | 110.88 | 102.05  | 108.65  | 110.17  |
| fe2_sclk                | 70.67  | 106.30 | 94.81   | 102.79  | 102.64  |
| Result                  |        | PASS   | PASS    | PASS    | PASS    |

Every clock is met on all four seeds. core_clk keeps 20% to 27%, mem_clk
17% to 25%, eth_tx_clk 6% to 22% and the front-end clocks at least 34%.
nextpnr reports no hold violation on 103,019 flip-flop endpoints, the
script's hold bound passes with 0.471 ns to spare, and every crossing is
within its bound, the closest being eth_tx_clk to eth_rx_clk on seed 42
at 5.62 ns against 8.00 ns.

The worst eth_tx_clk path of every seed now starts at a flip-flop of the
host client port's read side that the placer put next to the memory
system (X95 on seed 23) and runs through the port's output and request
push logic next to the host port (X53 to X57) into a request register
(6.53 to 7.56 ns, 1.92 ns of it logic). The request handshake and the
crossings' status, which set the worst paths of 30da8d9 and c3ab2a9, and
the host reset release, which set seed 42 of a77403b, no longer appear
among them.

```
seed 23 phy_clk125  7.56 ns  host_port read side (95,9) -> out_free -> request push (55,8) -> request register (56,3)  (logic 1.92, routing 5.64)
seed 11 phy_clk125  7.33 ns  the same family                                                                          (logic 1.92, routing 5.41)
```

## Placement and bitstream

`runs/pnr-0eb55ac.png` shows seed 7. `make bitstream-pack` packed seed 7
into a 1,730,137-byte bitstream, which is not committed. The following
table gives the unit placement of seed 7 from `flow/placement_units.py`
(tile coordinates, 10th to 90th percentile).

```
unit                cells  X mean  Y mean   X 10-90%   Y 10-90%
link 0               5803    13.8    24.1    3-37       8-38
link 1               5081    17.0    79.8    3-38      56-92
link 2               6194    73.2    13.0   27-112      3-29
lane 0               9593    51.2    55.4   28-73      13-86
lane 1               9803    74.7    63.1   60-99      40-81
lane 2               9640    50.2    65.5   10-101     52-77
lane 3               9564    48.8    47.4   15-87      32-66
averager 0           1008    93.6    25.0   88-101     20-33
post-processing     21242    85.8    71.2   44-121     44-91
memory               4315   101.0    17.8   47-123     11-29
Ethernet             5851    33.6    11.0   20-49       4-20
trace tree            720    64.3    32.6   27-98      23-42
trace taps            315    50.8    36.8   25-97      26-43
control              2627    40.2    35.3   17-57      24-55
placement_units: 105556 cells in units, 0 without a tile
```

Bridges and averagers 1 to 11 are left out for length. Every bridge lies
within X 6 to 68 and Y 20 to 52, and every averager within X 73 to 116
and Y 15 to 60.

Not checked by this run: the pin budgets of specification 4.7, 4.8, 14.9
and 15.7, which rest on assumed figures, and the serial sides of the
gearboxes, which nextpnr does not time.
