# pnr-8fc76b4 - whole image, four seeds, from a clean clone

## Run

Commit 8fc76b4 was cloned into a fresh folder and built with
`make pnr-seeds BUILD=<fresh folder>`: `flow/synth.tcl` (yosys 0.69,
`read_slang`, `synth_ecp5`), then `flow/pnr.sh` on seeds 7 (committed), 11,
23 and 42 side by side (nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 7 --placer static`, no allow-fail or allow-unconstrained option),
then `flow/check_timing.py` on each seed. The trace unit is not built and its
arbiter client is tied off. Synthesis took 379.6 s wall. On seed 7 the
annealing refinement took 357 s and the router 922 s, with four runs sharing
the machine.

Later commits changed the host port's request engine (the closed-session
rule of specification 15) and added benches, a proof and checks. This run
does not cover those RTL changes.

## Use

The packed design of seed 7 uses the resources below.

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 48,765 | 83,640 | 58%   |
| TRELLIS_FF   | 40,949 | 83,640 | 48%   |
| DP16KD       | 163    | 208    | 78%   |
| MULT18X18D   | 88     | 156    | 56%   |
| EHXPLLL      | 4      | 4      | 100%  |

## Timing

The following table gives each clock's routed maximum frequency in MHz from
`flow/check_timing.py`, which takes nextpnr's own verdict as well.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 66.14  | 66.67   | 61.46   | 63.55   |
| mem_clk                 | 108.00 | 146.61 | 141.54  | 151.45  | 132.68  |
| eth_tx_clk (phy_clk125) | 125.00 | 136.26 | **121.58** | 128.54 | 127.26 |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 176.80 | 165.84  | 173.10  | 179.18  |
| fe_sclk[0]              | 70.67  | 100.17 | 114.80  | 104.60  | 111.98  |
| fe_sclk[1]              | 70.67  | 112.70 | 106.99  | 101.20  | 118.86  |
| fe_sclk[2]              | 70.67  | 104.23 | 106.20  | 110.42  | 105.04  |
| Result                  |        | PASS   | FAIL    | PASS    | PASS    |

The committed seed and two of the three others meet every clock. Seed 11
misses eth_tx_clk by 3.4 MHz. The worst eth_tx_clk paths run from the
memory host port's read FIFO and the Ethernet receive ring into the request
engine, and they are mostly routing (1.52 ns logic, 5.82 ns routing on seed
7). On every seed each crossing's worst routed path stays within one period
of the faster clock (largest 8.98 ns, core_clk to fe_sclk[0], against
14.15 ns). The hold bound of the script finds 89,146 register endpoints with
a worst minimum arrival of 0.600 ns (an RGMII input register) against an
assumed 0.30 ns of clock skew. nextpnr 0.11 has no hold analysis of its own,
so hold rests on that assumed skew.

The worst same-clock paths of seed 7 from `report.json` are listed below.

```
core_clk    15.12 ns  postproc.reflectogram.gamma_store.mem -> product_im        (logic 8.75, routing 6.37)
fe_sclk[0]   9.98 ns  g_link[0].datapath.window_index -> g_bridge[3].buffer.mem  (logic 1.86, routing 8.12)
fe_sclk[2]   9.59 ns  fe_rx_clk_lane[2] IOL -> g_link[2].datapath.trained        (logic 2.18, routing 7.41)
eth_tx_clk   7.34 ns  memory.host_port.read_fifo.sync_wr_busy -> engine.write_ptr (logic 1.52, routing 5.82)
mem_clk      6.82 ns  memory.engine_port.read_used carry chain                    (logic 2.33, routing 4.49)
```

## Placement

`runs/pnr-8fc76b4.png` shows seed 7, drawn by `flow/placement_png.py` from
the routed netlist. Each colour is one top-level unit.

## Not checked

SDRAM and RGMII pin timing are budgeted in the specification with assumed
figures and are not part of this check. The 7:1 gearboxes on the edge
clocks have no fabric endpoints, so nextpnr reports nothing for them. The
bitstream was packed only in the earlier run of `runs/pnr-tree-image.md`.
