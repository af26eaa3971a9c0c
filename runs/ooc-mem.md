# SDRAM subsystem out of context

`make mem-ooc` synthesizes `selt_mem_ooc` with `synth_ecp5` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`. The wrapper
holds the engine and host client ports, the arbiter with the trace FIFO and the controller, with
the controller's registered pin signals as its ports. The ODDRX1F and IDDRX1F cells of
`selt_sdram_phy` pack only next to package pins, so the pin registers are not part of this run
and the pin timing is covered by the budget in the specification, Section 14.9. The clocks are set
at four thirds of their frequency: mem_clk at 144 MHz, core_clk (engine and trace side) at
72 MHz and host_clk (host port side, eth_tx_clk) at 166.7 MHz. Seed 1 is the make target; seeds
2 and 3 were run by hand on the same netlist.

## Result

The table gives the routed figures of the final netlist.

| Clock    | Target     | Seed 1     | Seed 2     | Seed 3     |
|----------|------------|------------|------------|------------|
| mem_clk  | 144.0 MHz  | 159.2 MHz  | 162.3 MHz  | 152.7 MHz  |
| core_clk | 72.0 MHz   | 138.5 MHz  | 144.5 MHz  | 151.5 MHz  |
| host_clk | 166.7 MHz  | 140.9 MHz  | 147.0 MHz  | 153.4 MHz  |

host_clk misses the four-thirds target on every seed and meets its own 125 MHz with 13% to 23% to
spare. Its worst path runs from the busy synchronizer of the request FIFO through the client
port's ready decision into the same-cycle update of the write word count, with `wr_valid` of the
host as an unconstrained input in this run.

The resources are below the budget of trace capture and SDRAM controller, 3,500 LUT and 6 EBR.
The trace capture itself (tap tree) is not built, so it has the difference.

| Resource        | Used  | Budget |
|-----------------|-------|--------|
| LUT4            | 2,178 | 3,500  |
| TRELLIS_FF      | 1,544 |        |
| DP16KD          | 5     | 6      |
| DPR16X4 (RAMW)  | 18    |        |

```
Info:     Total LUT4s:      2178/83640     2%
Info: 	              DP16KD:       5/    208     2%
Info: Max frequency for clock 'host_clk': 140.94 MHz (FAIL at 166.72 MHz)
Info: Max frequency for clock 'core_clk': 138.50 MHz (PASS at 72.00 MHz)
Info: Max frequency for clock  'mem_clk': 159.16 MHz (PASS at 144.01 MHz)
```

The five block RAMs are the trace FIFO (1024 words) and the write and read data FIFOs of the two
client ports (512 words each). The request FIFOs are four deep and sit in distributed RAM. The
worst cross-domain paths are Gray pointers into the first synchronizer stage, 1.31 ns to 1.56 ns
on seed 1.

## Cause and fixes

The first run reached 79.8 MHz. Its worst path ran from a Gray pointer synchronizer through the
Gray decode, the FIFO level subtraction, the trace request comparison and on into the
controller, all in one cycle. The decoded peer pointer is now registered in `selt_fifo_async`
(the FIFO level can only be more pessimistic for it, and the settle time after a clear grew by a
cycle to match), and the arbiter registers the trace level before it decides. Trace bursts stop
at 256-word boundaries, which replaced a 25-bit ring-end comparison by a 9-bit one.

The next limits were the eligibility sums of the client ports (two adders and a comparison on the
FIFO level), the take of a write word decoded from the controller state and fanned out to the
FIFO pop, the ready output decoded from three conditions and used as the enable of the burst
registers, and the block RAM clock-to-output (5.05 ns) in front of the write data register. The
ports now register their levels and precompute the room in a register, count a grant a cycle
late and offer nothing for three cycles after a grant, the controller decides the take a cycle
ahead and accepts requests only in a state of their own, and a RAM-based FIFO has a fabric output
register behind the block RAM.

The table gives mem_clk on seed 1 through the steps.

| Step                                                             | mem_clk    |
|------------------------------------------------------------------|------------|
| first run                                                        | 79.8 MHz   |
| decoded peer pointer registered in the FIFO                      | 94.4 MHz   |
| trace level registered, 256-word trace boundary                  | 112.9 MHz  |
| client port levels registered, request pop without the grant     | 129.6 MHz  |
| write take decided a cycle ahead                                 | 125.8 MHz  |
| grant counted a cycle late                                       | 136.3 MHz  |
| FIFO output register behind the block RAM                        | 133.7 MHz  |
| controller ready state of its own                                | 141.6 MHz  |
| room computed in one register stage                              | 123.1 MHz  |
| room computed over two register stages                           | 154.6 MHz  |
| read room as one signed register                                 | 145.1 MHz  |
| host port on own clock, registered FIFO room and word tests      | 159.2 MHz  |

The one-stage room put the FIFO level arithmetic and the room subtraction into one cycle, and
splitting them gave 154.6 MHz on seed 1. Seed 2 of that netlist reached only 141.1 MHz, with the
read room sum and comparison as its worst path, which led to a room held in one signed register
and compared with the burst length. The host port then moved to eth_tx_clk, and the FIFO ready,
fetch and abort tests on the level arithmetic were registered, which brought host_clk from
124.5 MHz to 140.9 MHz on seed 1. The registered room is judged on the level of the previous
cycle, so the write side of a FIFO now stops being ready once DEPTH - 1 words are stored. The RTL
of the final netlist passes `make mem-test` (31 runs); the intermediate steps were not all
simulated.

## Not covered

The pin registers, the SDRAM clock output and the read capture are not timed by nextpnr here, and
their budget uses assumed ECP5 and board figures. The crossing paths are reported but not
constrained, since nextpnr ignores false paths. The other units of the image are not part of this run.
