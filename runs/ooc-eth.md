# Host port out of context

`make eth-ooc` synthesizes `selt_eth_host` with `synth_ecp5` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`. The clocks are set at four
thirds of their own frequency: eth_rx_clk (`rgmii_rxc`) and eth_tx_clk (`phy_clk125`, reported
as `rgmii_txc`) at 166.7 MHz, core_clk at 72 MHz. IDDRX1F, ODDRX1F and DELAYG pack only onto
package pins, so this run places the bench models of them in the fabric, and the pin timing is
not part of it. Seed 1 is the make target; seeds 2 and 3 were run by hand on the same netlist.

## Result

The table gives the routed figures of the final netlist.

| Clock       | Target    | Seed 1     | Seed 2     | Seed 3     |
|-------------|-----------|------------|------------|------------|
| eth_rx_clk  | 166.7 MHz | 201.9 MHz  | 187.0 MHz  | 190.3 MHz  |
| eth_tx_clk  | 166.7 MHz | 140.1 MHz  | 147.8 MHz  | 144.9 MHz  |
| core_clk    | 72.0 MHz  | 157.0 MHz  | 152.1 MHz  | 176.5 MHz  |

The resources of the final netlist are below the budget of 3,800 LUT and 6 EBR.

| Resource   | Used  | Budget |
|------------|-------|--------|
| LUT4       | 3,105 | 3,800  |
| TRELLIS_FF | 2,448 |        |
| DP16KD     | 3     | 6      |
| MULT18X18D | 0     | 0      |

```
Info:     Total LUT4s:      3105/83640     3%
Info: 	              DP16KD:       3/    208     1%
Info: Max frequency for clock 'rgmii_rxc': 201.94 MHz (PASS at 166.69 MHz)
ERROR: Max frequency for clock 'rgmii_txc': 140.08 MHz (FAIL at 166.69 MHz)
```

eth_tx_clk misses the four-thirds target on every seed and meets its own 125 MHz with 12% to
18% to spare. The worst cross-domain paths (Gray pointers and FIFO words into their first
synchronizer stage) are 1.09 to 1.30 ns on seed 1.

## Cause and fixes

The first run failed both Ethernet clocks. Its worst path ran from the block RAM output of the
reply buffer through the transmit byte mux into the CRC, and the DP16KD clock-to-output alone
is 5.05 ns on grade 7, since the wrappers give no output register. Every RAM output now lands in
a flop with no logic in front (the reply word is read two bytes ahead, the ring byte and the
request byte are registered before use), the RAMs are read every cycle so no hold mux sits on
their output, the end of a frame is given back by a byte count instead of a stopped read, and
every check that chained two adders (IP and UDP sums, lengths, reply size, block range) takes
one adder per cycle. The copy decodes its byte position from a one-hot shift register instead of
comparing the byte index with forty constants.

The table gives eth_tx_clk and eth_rx_clk on seed 1 through the main steps.

| Step                                                                  | eth_tx_clk | eth_rx_clk |
|-----------------------------------------------------------------------|------------|------------|
| first run                                                             | 83.3 MHz   | 103.2 MHz  |
| ring byte registered, release by count, ring pointers converted early | 92.1 MHz   | 172.9 MHz  |
| reply word registered two bytes ahead                                 | 121.8 MHz  | 172.8 MHz  |
| register crossing on `selt_fifo_async`, transmit phase flags          | 124.2 MHz  | 164.4 MHz  |
| frame verdict in its own cycle, UDP window flags, ring full flag      | 133.9 MHz  | 201.3 MHz  |
| sums, lengths and header checksum one adder per cycle                 | 148.5 MHz  | 179.6 MHz  |
| one-hot byte position, item counter, RAM outputs straight into flops  | 140.1 MHz  | 201.9 MHz  |

On seed 1 the final worst path runs from the registered ring byte through the field decode of
the copy to the enable of the item count, 7.14 ns with 5.39 ns of routing. On seeds 2 and 3 it
starts at the reply buffer output (5.05 ns), passes the read-during-write LUT that yosys places
behind a single-clock RAM, and ends at the transmit byte flop. The RAM paths can only be
shortened by the EBR output register, which needs an option in `selt_ram_sdp` and
`selt_ram_2clk`. A run with `synth_ecp5 -no-rw-check` removed the read-during-write LUTs and
gave 153.8, 149.0 and 142.0 MHz on seeds 1 to 3, with the RAM output and its routing alone on
the worst paths, still short. The make target keeps the plain `synth_ecp5` of the image flow.

## Not checked here

Hold time, the RGMII pin timing (IDDRX1F, ODDRX1F and DELAYG are fabric models in this run),
and the routed delay of the crossings in the full image were not checked by this run.
