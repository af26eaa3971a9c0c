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

## Host request count a cycle late

In the whole image of 5c78634 the worst eth_tx_clk path on seed 7 ran from a clear flop of the
host port's read FIFO through the client port's ready decision, into the request engine of the
host port and back, and on through the carry chains of the in-flight counts (2.50 ns logic,
5.48 ns routing, 7.99 ns). The same path limited host_clk here. The ready output is an AND over
the clear terms and levels of the three FIFOs and the registered limit, so it takes two LUT
levels from the flops. The host's `req_valid` is a flop on the far side of the engine, so the
push crosses the die twice, and each request then had to reach the 11-bit count adders in the
same cycle.

The client port now registers the push (`pushed`, `pushed_write`, `pushed_len` and
`pushed_words`) and adds the request to the counts one cycle later, so the ready path ends in
those flops. The counts plus the registered request equal the counts of the same-cycle update
exactly, and the limits, the write ready and the in-flight flag that the three FIFOs sample at
the start of a clear are judged on that sum. A request pushed in the cycle before a clear is
therefore still seen in flight, and the abort rules of specification Section 14.8 are unchanged.
The FIFO itself is unchanged.

`make mem-ooc` (seed 1) and seeds 2 and 3 by hand were run on a copy of commit 5f2ecb7 before
the change and on the same copy with only the client port and FPGA wrapper changes after it.
The following table gives the routed figures.

| Clock    | Target    | Seed | Before    | After     |
|----------|-----------|------|-----------|-----------|
| host_clk | 166.7 MHz | 1    | 140.9 MHz | 161.2 MHz |
|          |           | 2    | 147.0 MHz | 150.5 MHz |
|          |           | 3    | 153.4 MHz | 156.6 MHz |
| mem_clk  | 144.0 MHz | 1    | 159.2 MHz | 153.6 MHz |
|          |           | 2    | 162.3 MHz | 160.6 MHz |
|          |           | 3    | 152.7 MHz | 163.5 MHz |
| core_clk | 72.0 MHz  | 1    | 138.5 MHz | 151.2 MHz |
|          |           | 2    | 144.5 MHz | 152.7 MHz |
|          |           | 3    | 151.5 MHz | 156.9 MHz |

host_clk still misses the four-thirds target on every seed, by 3% to 10%. No worst path runs
through the request push any more. On seeds 1 and 3 it is the read count update, from the
registered push or from a clear synchronizer of the read FIFO through `rd_valid` and the take,
into the two carry chains of the count (6.20 and 6.38 ns). On seed 2 it is the host write path,
from a clear synchronizer through the write ready and the push into the write count (6.64 ns),
which exists only in this run because the host port never writes.

```
Info: Max frequency for clock 'host_clk': 161.19 MHz (FAIL at 166.72 MHz)
Info:   clk-to-q  0.46  0.46 Source host_req_write_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.20 Source host_port.read_fifo.rd_in_flight_LUT4_Z_C_..._TRELLIS_FF_Q.D
Info: 2.57 ns logic, 3.63 ns routing
```

The worst crossing paths are 1.45 to 2.02 ns. The registered request adds 24 flip-flops and 17
carry cells, as the following table shows.

| Resource              | Before | After | Budget |
|-----------------------|--------|-------|--------|
| LUT4 (nextpnr)        | 2,178  | 2,215 | 3,500  |
| CCU2C (yosys)         | 374    | 391   |        |
| TRELLIS_COMB (packed) | 2,448  | 2,497 |        |
| TRELLIS_FF            | 1,544  | 1,568 |        |
| DP16KD                | 5      | 5     | 6      |

The FIFO RAMs keep the inferred block RAM with a fabric output register. Their output flop
loads only when a word moves to the output, which the EBR output register of the wrapper, loaded
every cycle, cannot hold. The read FIFO of the host port therefore keeps the 5.05 ns clock to
output in host_clk, which limits it to about 160 MHz even when every logic path is shorter. A
read-output enable on `selt_ram_2clk`, mapped onto the DP16KD output clock enable, would let the
FIFO use the EBR output register.

`make mem-test` passes (32 runs). A copy of the client port without the registered push in the
in-flight flag also passed the system bench on seeds 1 to 3. A later bench case sweeps a mem_clk
reset around the push and showed why: a request caught in that window is also reported by the
request crossing's lost-word abort, so either report alone gives the same port behaviour, and only
the removal of both fails the case (planted fault 10, `make mem-test`, 33 runs). The host write path (`wr_valid` into the write count) is
an input of this run only, because the host port never writes. The whole image was not placed
again with these changes, so the effect on the path of the image is inferred from this run and
the eth-ooc run, not measured.

## Host read path with its own output registers

The read FIFO of a client port was one `selt_fifo_async` of 512 words whose block RAM fed a
fabric output flop in the client clock, so its 5.05 ns clock to output stayed on a host_clk path
(specification Section 14.11 gives the new path). Read words now wait in a 512-word store on the
mem_clk side, one block RAM with its output register, pass a queue of three registers and cross
through a 16-word `selt_fifo_async` in distributed RAM into an output word and a spare in the
client clock. Both client ports take the new path. Two more changes closed host_clk. The
client's take now only selects between two addends of the read count, prepared from the request
length at the push, and the limit of 768 owed words is prepared the same way, so no adder sits
behind the push. The wrapper `selt_mem_ooc` ties the host's write inputs to zero, as the image
does: the host port only reads, and the write path of this run, which the image does not have,
had been the worst host_clk path at 152.5 MHz.

`make mem-ooc` now places seeds 1 to 3 side by side and fails when a clock misses or a seed gives
no routed timing. It ran on the working tree, and on an export of commit e7d9a7c with the same
seeds for the figures before.

| Clock    | Target    | Seed | Before    | After     |
|----------|-----------|------|-----------|-----------|
| host_clk | 166.7 MHz | 1    | 152.5 MHz | 182.2 MHz |
|          |           | 2    | 151.1 MHz | 187.1 MHz |
|          |           | 3    | 149.3 MHz | 185.6 MHz |
| mem_clk  | 144.0 MHz | 1    | 155.9 MHz | 152.9 MHz |
|          |           | 2    | 155.8 MHz | 158.7 MHz |
|          |           | 3    | 151.4 MHz | 152.3 MHz |
| core_clk | 72.0 MHz  | 1    | 155.2 MHz | 145.4 MHz |
|          |           | 2    | 158.6 MHz | 141.5 MHz |
|          |           | 3    | 152.3 MHz | 153.1 MHz |

host_clk meets 166.7 MHz on every seed with 9% to 12% to spare. Its worst path runs from the
output word's valid flop through the take into the read count, 5.34 to 5.49 ns. The worst mem_clk
paths are the store's read pointer of the engine port (6.57 ns on seed 3), a write FIFO's block
RAM output (6.54 ns on seed 1) and the controller's command decode (6.30 ns on seed 2).

```
seed 1 'host_clk': 182.15 MHz (PASS at 166.72 MHz)
seed 2 'host_clk': 187.13 MHz (PASS at 166.72 MHz)
seed 3 'host_clk': 185.63 MHz (PASS at 166.72 MHz)
seed 3 'mem_clk': 152.25 MHz (PASS at 144.01 MHz)
```

One intermediate netlist, with the store but with the take still behind an adder and the
request count in its first form, met host_clk on every seed (188.5 to 197.5 MHz) but placed
mem_clk at 143.0 MHz on seed 1, through the trace FIFO, the write mask and the controller's DQM
output (5.27 ns of routing). That path has no client port logic, and the final netlist places it
within its target. The following table gives the resources of seed 1. The block RAM that goes is
the host write FIFO, which is never written once the write inputs are tied, so synthesis drops it.

| Resource              | Before | After | Budget |
|-----------------------|--------|-------|--------|
| LUT4 (nextpnr)        | 2,203  | 2,326 | 3,500  |
| TRELLIS_COMB (packed) | 2,481  | 2,628 |        |
| TRELLIS_FF            | 1,568  | 1,607 |        |
| DP16KD                | 5      | 4     | 6      |
| TRELLIS_RAMW          | 18     | 26    |        |

The first word of a burst now reaches `rd_valid` 95.3 ns after the arbiter delivers it, against
87.3 ns before, measured with a 125 MHz client clock in a build-time bench of the port alone. The
system bench gives the same host and engine rates as before (887 and 767 Mb/s alone, 478 and
489 Mb/s with the trace). `make mem-test` passes (33 runs). It has a new check, host reads taken
by a client that is ready one cycle in three, because no bench client stalled `rd_ready`
before. With the spare register bypassed (the crossing moving a word while the spare is full) it
failed with 500 of 1,024 words delivered and 498 host data errors. The source was restored, and
the bench passed again.

Not checked by this run: the whole image. The eth_tx_clk margin of the image, 4% to 10% on the
host read FIFO on d594a27, is inferred to grow from this run and the host port's own run, not
measured, because the whole image was not placed again.
