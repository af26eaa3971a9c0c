# Place and route of the front-end links

## 1 Run

The links were synthesized and placed on the device with real pins. The
wrapper `tests/link/ooc/selt_link_ooc.sv` holds `LINKS` copies of
`selt_fe_link`, each with its four `selt_bridge` instances, and stand-ins
for the core side: the settings come from a serial shift register, a
player writes the TX copy while the refill is requested, and a reader per
bridge reads and releases every ready slot. Front end 0 uses bank 7
(`tests/link/ooc/selt_link_ooc.lpf`). The second run adds front end 1 on
the image's bank 6 pins (`tests/link/ooc/selt_link_ooc_left.lpf`). The
stand-in core pins are in bank 0.

`make link-ooc` runs `yosys` (`read_slang` with the ECP5 cell library,
`synth_ecp5`) and `nextpnr-ecp5 --85k --package CABGA554 --speed 7` with
seed 1, once with one link and once with both left links. Each forwarded
clock is constrained at 47.104 MHz, four thirds of 35.328 MHz, so nextpnr
derives 329.8 MHz for the edge clock and 94.2 MHz for feN_sclk. The
stand-in core clock is constrained at 72 MHz. Seeds 2 and 3 of the one-link
netlist were placed by hand, and `ecppack` wrote a bitstream from the
one-link seed 1 result. Outputs are in `build/link/ooc/`.

## 2 Results

The runs are listed below. Fmax is the routed figure of seed 1.

| Run | Netlist                                        | Packs | feN_sclk           | core_clk  |
|-----|------------------------------------------------|-------|--------------------|-----------|
| 1   | clock lane gearbox on the PLL input pad C2     | no    |                    |           |
| 2   | clock lane gearbox on its own pair (H4)        | yes   | 87.06 MHz, fails   | 142.4 MHz |
| 3   | eye centre found by a sequential scan          | yes   | 131.49 MHz         | 135.9 MHz |
| 4   | status from flops, final netlist               | yes   | 130.96 MHz         | 136.3 MHz |
| 5   | both left links, no edge clock bridge          | no    |                    |           |
| 6   | both left links, bridge on front end 0         | yes   | 136.59, 136.80 MHz | 146.8 MHz |

Seeds 2 and 3 of run 4 give 130.84 and 131.53 MHz for feN_sclk and 147.06
and 140.86 MHz for core_clk. The worst feN_sclk path starts at the TX copy
block RAM, which has no output register.

    Info:   clk-to-q  5.05  5.05 Source front_end[0].link.tx_copy.mem.0.1.DOB3
    Info: 5.25 ns logic, 2.38 ns routing
    Info: Max frequency for clock '$glbnet$front_end[0].sclk': 130.96 MHz (PASS at 94.23 MHz)

In run 4 the PLL is at `EHXPLL_UL` and the edge clock on bank 7 ECLK0. The
run uses 1,490 TRELLIS_COMB cells, 974 flip-flops, 18 block RAMs, one
EHXPLLL, one CLKDIVF, one ECLKSYNCB and 10 IOLOGIC sites, stand-ins
included. Synthesized alone, the link takes 659 LUT4, 63 carry cells,
461 flip-flops and 2 block RAMs, and one bridge 90 LUT4, 6 carry cells,
88 flip-flops and 4 block RAMs. Three links and twelve bridges come to
about 3,600 LUT4 with a carry cell counted as two. The crossing paths are
short.

    Info: Max delay posedge $glbnet$core_clk$TRELLIS_IO_IN -> posedge $glbnet$front_end[0].sclk : 2.31 ns
    Info: Max delay posedge $glbnet$front_end[0].sclk -> posedge $glbnet$core_clk$TRELLIS_IO_IN : 1.98 ns

Run 6 places the second PLL at `EHXPLL_LL` and uses both left CLKDIVF and
one of the two ECLKBRIDGECS, with 2,835 TRELLIS_COMB cells and 1,871
flip-flops.

    Info: Promoted 'front_end[0].link.fe_eclk' to bank 7 ECLK1.
    Info: Promoted 'front_end[1].link.fe_eclk' to bank 6 ECLK0.

## 3 Cause and fix

Run 1 stopped in the packer.

    ERROR: IDDR71B 'link.gear[0].receive' D input must be connected only to a top level input

The nextpnr ECP5 packer takes an IDDRX2F or IDDR71B only when its D net is
driven by a top-level input buffer and has no other load. Pad C2 also
drives the PLL input (`ULC_GPLL0T_IN`), so its net has two loads. The same
packer places IDDR71B and ODDR71B only at PIO A or C sites. The clock lane
gearbox now has its own LVDS pair, which the board drives with the same
forwarded clock, while C2 keeps feeding the PLL. Training runs on that
pair, so the skew between the two copies of the clock is trained out with
the rest of the clock path.

In run 2 the eye centre search over the eight stable flags was one
combinational block of about 11.5 ns. It is now a scan of 16 cycles over
the flags, twice round. In run 3 the armed, fault and TX idle flags were
decoded from the link state without a register before their synchronizers
in core_clk, where a decode glitch could be taken. They now leave from
flops.

Run 5 stopped while the edge clocks were routed.

    ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

nextpnr gives each bank's first edge clock the index 0 and places a
CLKDIVF at the site whose index matches its edge clock. Both left links
got index 0 in their own bank and asked for the same left CLKDIVF. The
only way to another index is the side hint that nextpnr takes from an
ECLKBRIDGECS in the clock path, which is index 1 on the left side. Front
end 0 now passes its edge clock through a bridge (`EDGE_BRIDGE`), gets
ECLK1 and the second CLKDIVF.

## 4 Not checked

The edge clock drives only the gearboxes, so nextpnr reports no figure for
it and does not time the 7:1 gearbox or the bridge. Pin setup and hold
and hold timing inside the fabric were not reported. Front end 2 on the
right side and the full image were not placed here. The bitstream was not
loaded on hardware.
