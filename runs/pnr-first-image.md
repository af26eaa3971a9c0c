# pnr-first-image - first place and route of the whole image

## Run

The whole top level was synthesized with `flow/synth.tcl` and placed and routed with
`flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static`,
no allow-fail or allow-unconstrained option) on seeds 7 (committed) and 11, side by side.
Every unit was present except the trace unit, which is not built in this round and whose
arbiter client is tied off.

The design as committed does not build yet, so the run used three build-local changes, none of
which is in the source tree. The board PLL still had the SDRAM clock at CLKOS2_FPHASE 0 then, which
only moves the SDRAM clock pin and no internal path.

| Change | Reason |
|---|---|
| `ECLKBRIDGECS` between CLKOS and `ECLKSYNCB` of front end 1, both inputs on CLKOS | without it nextpnr gives both left links ECLK0 and stops in packing |
| `host_clk` input on `selt_mem_system`, host client port clocked by `phy_clk125` | the host port's memory client is in eth_tx_clk, the memory system took it in core_clk |
| `--allow-use-before-declare` on `read_slang` | `selt_fifo_async.sv` used `rd_gray` before its declaration at the time |

## Attempts

| Attempt | Netlist | Result |
|---|---|---|
| 1 | committed link | pack fails: `ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI` |
| 2 | bridge on front end 1, CLK1 tied low | pack passes (`Promoted 'g_link[1].link.fe_eclk' to bank 6 ECLK1`), routing fails: `Unable to route edge clock source '$PACKER_GND_NET' to pin ...edge_bridge.CLK1` |
| 3 | bridge with CLK0 and CLK1 on CLKOS | routed, timing below |

The cause of attempt 1 is that nextpnr places a CLKDIVF at the z index of its edge clock and
does not check whether that CLKDIVF is already taken, so two left-side links on ECLK0 collide.
An `ECLKBRIDGECS` on the left side makes nextpnr promote that link's edge clock to ECLK1.
Attempt 3 was first checked on the three links alone (full route, all three `fe_sclk` above
150 MHz) before the whole image was run again. The fix belongs in `selt_fe_link`.

## Synthesis

Yosys 0.69 with `read_slang` and `synth_ecp5` (wide LUTs on, ABC9): 364.9 s wall, 1.54 GB peak
on the shared machine. One earlier ABC9 run of the same flow aborted in `&mfs` after writing its
mapped network (`Assertion 'Lit >= 0' failed`), and Yosys went on with that network.

| Cell | Count |
|---|---|
| LUT4 | 30,974 |
| CCU2C | 8,849 |
| PFUMX / L6MUX21 | 2,582 / 143 |
| TRELLIS_FF | 40,348 |
| DP16KD | 163 |
| MULT18X18D | 91 |
| EHXPLLL | 4 |

## Place and route

Packed use: TRELLIS_COMB 52,826 of 83,640 (63%), TRELLIS_FF 40,348 (48%), DP16KD 163 of 208
(78%), MULT18X18D 91 of 156 (58%), EHXPLLL 4 of 4, 101 I/O. Seed 7 took 43 minutes (static
placer and SA refinement 14 min, router 28.5 min) with two runs sharing a loaded machine.

The following table gives each clock after routing, from `flow/check_timing.py`.

| Clock | Target MHz | Seed 7 MHz | Seed 11 MHz | Result |
|---|---|---|---|---|
| core_clk | 54.00 | 58.30 | 59.30 | pass |
| mem_clk | 108.00 | 94.98 | 93.73 | FAIL |
| phy_clk125 (eth_tx_clk) | 125.00 | 110.46 | 109.88 | FAIL |
| rgmii_rxc (eth_rx_clk) | 125.00 | 152.98 | 169.49 | pass |
| fe_sclk[0] | 70.67 | 100.48 | 101.64 | pass |
| fe_sclk[1] | 70.67 | 112.02 | 125.03 | pass |
| fe_sclk[2] | 70.67 | 105.76 | 101.92 | pass |

Seed 11 gave the same picture (core_clk 59.30 MHz, mem_clk 93.73 MHz, eth_tx_clk 109.88 MHz)
and the same hold result. Every crossing's worst routed path stayed within one period of the faster clock (largest
8.65 ns, core_clk to fe_sclk[0], against 14.15 ns). The hold check found 85,563 register
endpoints with a worst minimum arrival of 0.600 ns (at an RGMII input register) against the
0.30 ns margin. nextpnr 0.11 has no hold analysis of its own, so this bound is the script's,
with an assumed clock skew.

The worst paths of seed 7, from `pnr.log`:

```
mem_clk     10.53 ns  memory.engine_port.read_fifo ... wr_en ... TRELLIS_FF_Q_3.Q
                      -> memory.engine_port.read_fifo ... TRELLIS_FF_Q_1.M    (logic 3.44, routing 6.63, 41 steps)
phy_clk125   9.05 ns  memory.host_port.read_fifo.rd_in_flight ... TRELLIS_FF_Q_3
                      -> memory.host_port.read_fifo.rd_in_flight ... TRELLIS_FF_Q  (logic 2.33, routing 6.26)
core_clk    17.15 ns  Info:   clk-to-q  5.05  5.05 Source postproc.reflectogram.gamma_store.mem.0.0.DOB5
                      Info:      setup  0.00 17.15 Source postproc.events.event_amplitude_TRELLIS_FF_Q_129.CE
```

Both failing clocks fail inside the read FIFOs of the memory client ports
(`selt_fifo_async`): a count or in-flight compare through a carry chain and a wide mux in one
cycle. The core_clk path starts at a block RAM output (5.05 ns clock to output) and ends at the
event search's capture enable, with 1.37 ns of margin.

The placement picture `pnr-first-image.png` (seed 7) colours each tile by the unit of its
cells, from top to bottom in the legend: link (red), bridge (orange), lane (blue), averager
(green), post-processing (purple), memory (light blue), Ethernet (pink), control (olive).
Grey cells belong to no unit, mostly I/O and clock buffers.

![placement](pnr-first-image.png)

## Not met and not checked

mem_clk and eth_tx_clk miss their targets on seed 7, so the image is not timing-closed, and
nextpnr ended with an error for them after writing its outputs. No bitstream was packed. The
run is not from a clean checkout, because of the three build-local changes above. The I/O
timing of the SDRAM and RGMII interfaces is not part of this check.

Followed by `pnr-tree-image.md`, built from the source tree once these changes were in the units.
