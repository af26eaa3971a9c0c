# pnr-5c78634 - whole image, four seeds, with the closed-session host port

## Run

Commit 5c78634 was cloned into a fresh folder and built with
`make pnr-seeds BUILD=<fresh folder>`, as in `runs/pnr-8fc76b4.md`. Since
that run the host port's request engine gained the closed-session rule of
specification 15, the register file holds its bus not ready in reset and the
post-processing unit takes the round-trip setting. Synthesis took 355.0 s
wall. On seed 7 the annealing refinement took 530 s and the router 1651 s,
with four runs sharing the machine with a CI run. Later commits changed
documents only.

## Use

The packed design of seed 7 uses the resources below.

| Resource     | Used   | Device | Share |
|--------------|--------|--------|-------|
| TRELLIS_COMB | 48,860 | 83,640 | 58%   |
| TRELLIS_FF   | 40,964 | 83,640 | 48%   |
| DP16KD       | 163    | 208    | 78%   |
| MULT18X18D   | 88     | 156    | 56%   |
| EHXPLLL      | 4      | 4      | 100%  |

## Timing

The following table gives each clock's routed maximum frequency in MHz from
`flow/check_timing.py`.

| Clock                   | Target | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|-------------------------|--------|--------|---------|---------|---------|
| core_clk                | 54.00  | 65.50  | 60.74   | 65.64 | 63.60 |
| mem_clk                 | 108.00 | 147.43 | 148.66  | 146.91 | 148.92 |
| eth_tx_clk (phy_clk125) | 125.00 | 125.20 | 136.26  | **124.67** | 134.05 |
| eth_rx_clk (rgmii_rxc)  | 125.00 | 173.61 | 170.16  | 184.20 | 172.35 |
| fe_sclk[0]              | 70.67  | 106.80 | 103.72  | 101.27 | 108.32 |
| fe_sclk[1]              | 70.67  | 111.22 | 116.21  | 116.13 | 109.75 |
| fe_sclk[2]              | 70.67  | 102.79 | 95.58   | 106.85 | 106.79 |
| Result                  |        | PASS   | PASS    | FAIL | PASS |

The committed seed and seeds 11 and 42 meet every clock. Seed 23 misses
eth_tx_clk at 124.67 MHz against 125 MHz. On seed 7
eth_tx_clk passes by 0.2 MHz, so that clock has no margin to speak of in
the whole image; its worst path runs from the memory host port's read FIFO
synchronizer into the request FIFO's write side (2.50 ns logic, 5.48 ns
routing). Each crossing's worst routed path stays within one period of the
faster clock (largest on seed 7 6.70 ns, core_clk to fe_sclk[0], against
14.15 ns). The hold bound finds 89,188 register endpoints with a worst
minimum arrival of 0.600 ns against an assumed 0.30 ns of clock skew,
because nextpnr 0.11 has no hold analysis of its own.

The worst same-clock paths of seed 7 from `report.json` are listed below.

```
core_clk    15.27 ns  postproc.reflectogram.gamma_store.mem -> product_im          (logic 8.75, routing 6.52)
fe_sclk[2]   9.73 ns  fe_rx_clk_lane[2] IOL -> g_link[2].datapath.trained          (logic 2.18, routing 7.55)
fe_sclk[0]   9.36 ns  g_link[0].datapath.window_index -> g_bridge[3].buffer.mem    (logic 1.86, routing 7.50)
eth_tx_clk   7.99 ns  memory.host_port.read_fifo sync -> request_fifo.wr_busy      (logic 2.50, routing 5.48)
mem_clk      6.78 ns  memory.arbiter.trace_fifo sync -> trace_fifo.rd_fetch        (logic 1.92, routing 4.87)
```

## Placement

`runs/pnr-5c78634.png` shows seed 7, drawn by `flow/placement_png.py` from
the routed netlist. The legend swatches from the top are link, bridge,
lane, averager, post-processing, memory, Ethernet and control.

## Not checked

SDRAM and RGMII pin timing, the 7:1 gearboxes on the edge clocks and hold
beyond the script's bound are not checked by this run. No bitstream was
packed from it.
