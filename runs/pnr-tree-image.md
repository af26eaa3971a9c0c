# pnr-tree-image - place and route of the image from the source tree

## Run

After the three build-local changes of `pnr-first-image.md` had moved into the units
(`EDGE_BRIDGE` on `selt_fe_link`, `host_clk` on `selt_mem_system`, declaration order in
`selt_fifo_async`), the image was built from the source tree with no change: `make synth`, then
the steps of `make pnr` by hand (`flow/pnr.sh`, `flow/placement_png.py`, `flow/check_timing.py`)
so that two seeds could run side by side. The trace unit is not built and its client is tied off.
The netlist predates the two-cycle `avg_done` guard of the sequencer, a change of a few cells.

`make synth` took 380.5 s wall (1.31 GB peak) on the shared machine. The packed design uses:

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 48,766 | 83,640 | 58% |
| TRELLIS_FF | 40,883 | 83,640 | 48% |
| DP16KD | 163 | 208 | 78% |
| MULT18X18D | 88 | 156 | 56% |
| EHXPLLL | 4 | 4 | 100% |
| CLKDIVF / ECLKBRIDGECS | 3 / 1 | 4 / 2 | |
| I/O | 101 | 365 | 27% |

`pack-check` (nextpnr `--pack-only`, committed LPF) took 20 s. Seed 7 placed in 7.3 min of SA
refinement after the static placer and routed in 20.4 min, with two runs sharing a loaded machine.
Seeds 23 and 42 ran as a second pair after seeds 7 and 11, as `make pnr-seeds` runs them.

## Timing

The following table gives each clock after routing, from `flow/check_timing.py`.

| Clock | Target MHz | Seed 7 (committed) | Seed 11 | Seed 23 | Seed 42 |
|---|---|---|---|---|---|
| core_clk | 54.00 | 59.76 | 64.01 | 64.92 | 66.69 |
| mem_clk | 108.00 | 108.89 | 151.72 | 151.95 | 148.08 |
| eth_tx_clk (phy_clk125) | 125.00 | **124.19** | **125.00 FAIL** | 131.30 | 129.40 |
| eth_rx_clk (rgmii_rxc) | 125.00 | 185.49 | 173.97 | 181.72 | 170.85 |
| fe_sclk[0] | 70.67 | 106.83 | 100.34 | 121.49 | 120.08 |
| fe_sclk[1] | 70.67 | 116.43 | 120.13 | 125.50 | 113.34 |
| fe_sclk[2] | 70.67 | 96.43 | 112.18 | 104.35 | 100.31 |
| Result | | FAIL | FAIL | PASS | PASS |

On seed 11 nextpnr reports `125.00 MHz (FAIL at 125.00 MHz)`, a path that misses by less than the
rounding of the report. `check_timing.py` first passed it, because it compared only the rounded
figures of `report.json`. It now also takes nextpnr's own verdict from the log, and fails it.

Every crossing's worst path stays within one period of the faster clock (largest 9.15 ns, core_clk
to fe_sclk[0], against 14.15 ns). The hold bound finds 88,976 register endpoints, worst minimum
arrival 0.600 ns at an RGMII input register, against 0.30 ns. nextpnr 0.11 has no hold analysis of
its own, so the bound is the script's, with an assumed clock skew.

The worst paths of seed 7, from `report.json`:

```
eth_tx_clk  8.05 ns  eth_host.ring.published_rd ... -> eth_host.ring.alive_sync.d ... (logic 1.47, routing 6.12)
mem_clk     9.18 ns  memory.engine_port.write_fifo.rd_acknowledge -> memory.engine_port.write_fifo.rd_move (logic 1.25, routing 7.48)
core_clk   16.73 ns  postproc.calibration.operand_b -> postproc.calibration.part_hl  (logic 3.50, routing 12.78)
fe_sclk[2] 10.37 ns  g_link[2].link.datapath.window_index -> g_bridge[10].bridge.buffer.mem (routing 8.51)
```

On seed 11 the eth_tx_clk path is in `memory.host_port.request_fifo` (8.00 ns, 21 steps). Both
failing paths are routing-dominated paths in eth_tx_clk near the top edge, between the host
port's frame ring and the host memory client port. The core passes on both seeds with 5.7 and 10.0
MHz to spare. Against the first run, the memory client FIFOs now pass at 108 MHz.

| Clock | pnr-first-image seed 7 | This run seed 7 |
|---|---|---|
| core_clk | 58.30 | 59.76 |
| mem_clk | 94.98 | 108.89 |
| eth_tx_clk | 110.46 | 124.19 |

The placement picture `pnr-tree-image.png` (seed 7) uses the colours of `pnr-first-image.md`: link
red, bridge orange, lane blue, averager green, post-processing purple, memory light blue, Ethernet
pink, control olive.

![placement](pnr-tree-image.png)

Seeds 23 and 42 meet every clock, and nextpnr finished both without an error. The routed seed 42
packs with `ecppack --compress` in 3.4 s (1.5 MB, kept in `build/` only).

## Not met and not checked

eth_tx_clk misses 125 MHz on the committed seed 7 by 0.81 MHz and on seed 11 by less than
0.01 MHz, so the release rule (the committed seed and one other) is not met, although two of the
four seeds close. The committed seed was left at 7, because choosing it after these results would
hide the margin problem. The eth_tx_clk paths between the host port's frame ring and the host
memory client need a register stage or a placement bound before the rule holds. The SDRAM and
RGMII pin timing is not part of this check.
