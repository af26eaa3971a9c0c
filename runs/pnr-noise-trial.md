# Trial image with the quiet-line noise mode, four seeds

## Tree and command

`make pnr-seeds` ran in a copy of the working tree taken on top of
2d76600, which holds the noise mode, the transient guard, the link
diagnostics, the offset-2 lane training and the registered calibration
mask and event-search input. Four files of that copy held an unfinished
change of the host block read and the host read FIFO
(`rtl/eth/selt_eth_engine.sv`, `selt_eth_host.sv`, `selt_eth_mac_tx.sv`,
`rtl/mem/selt_mem_client_port.sv`) that is not in the repository. The
sequencer later gained the abort fix of 43a9f39. Synthesis took 524 s,
and place and route of the four seeds side by side 1 h 33 min in all,
on a machine shared with simulation runs.

## Results

The image packs 63,906 TRELLIS_COMB (76%, 62,144 in release 1.0),
46,863 flip-flops (56%), 164 of 208 EBR and 96 of 156 MULT18X18D
(88 before, two per lane for the power stage). The following table gives
the routed maximum frequencies.

| Clock                    | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|--------------------------|--------|--------|---------|---------|---------|
| core_clk                 | 54.00  | 67.84  | 68.47   | 65.63   | 57.57   |
| mem_clk                  | 108.00 | 108.60 | 117.45  | 118.61  | 132.24  |
| eth_tx_clk (phy_clk125)  | 125.00 | 117.10 | 111.35  | 105.60  | 122.14  |
| eth_rx_clk (rgmii_rxc)   | 125.00 | 176.40 | 169.75  | 162.44  | 161.55  |
| fe_sclk, slowest of three| 70.67  | 102.81 | 105.36  | 98.02   | 104.42  |

nextpnr reports no hold violation on any seed, and the timing check's
script bound passes with 0.471 ns beyond the hold time at the worst
flip-flop. Every crossing is within its bound. `flow/check_timing.py`
fails each seed on eth_tx_clk alone.

## Causes

eth_tx_clk misses on every seed. Its worst paths run from the host read
FIFO and request FIFO status of the memory client port through the
unfinished request logic of the host port, eight LUT levels on seed 7:

```
seed 7   phy_clk125  8.54 ns  memory.host_port.write_fifo.sync_rd_busy -> eth_host.engine.ring_rd_last...  (logic 1.72, routing 6.82)
seed 11  phy_clk125  8.98 ns  eth_host.engine.ether_type -> eth_host.engine.mem_req_len (CE)
seed 23  phy_clk125  9.47 ns  memory.host_port.request_fifo.sync_rd_busy -> eth_host.engine.ring_rd_last...
```

In release 1.0 the same clock reached 130.1 to 137.6 MHz with the RAM
output of the host read FIFO on its worst path. The noise mode adds no
logic in that clock, so the miss belongs to the host port change, which
did not land; the repository keeps the host port of release 1.0.

core_clk passes on every seed. Its worst paths are the calibration's
multiplier operands (seeds 7 and 23) and the event search's candidate
compare into a clock enable (seeds 11 and 42, 17.37 ns on seed 42), so
seed 42 keeps only 6.6% of margin. mem_clk on seed 7 keeps 0.6%, on the
release of the memory reset into the arbiter's restart synchronizer
(9.21 ns, 4.5 ns of it routing).

## Not run

The bitstream was not packed, and the tree that landed (with the host
port of release 1.0 and the abort fix) was not placed and routed.

![placement of seed 7](pnr-noise-trial.png)
