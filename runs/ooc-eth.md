# Host port out of context

`make eth-ooc` synthesizes `selt_eth_host` with `synth_ecp5` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` on seeds 1 to 4, two at a
time on the same netlist. The clocks are set at four thirds of their own frequency: eth_rx_clk
(`rgmii_rxc`) and eth_tx_clk (`phy_clk125`, reported as `rgmii_txc`) at 166.7 MHz, core_clk at
72 MHz. IDDRX1F, ODDRX1F and DELAYG pack only onto package pins, so this run places the bench
models of them in the fabric, and the pin timing is not part of it. The target fails when a
clock misses its figure or a seed gives no routed timing.

## 1 Result

The table gives the routed figures before and after the changes below. The figures before
were taken again on the unchanged sources with the present RAM wrappers. They differ from the
earlier record (140.1, 147.8 and 144.9 MHz for eth_tx_clk on seeds 1 to 3) by placement noise.

| Clock      | Target    | Seed | Before    | After     |
|------------|-----------|------|-----------|-----------|
| eth_tx_clk | 166.7 MHz | 1    | 147.7 MHz | 156.5 MHz |
|            |           | 2    | 130.4 MHz | 156.5 MHz |
|            |           | 3    | 143.4 MHz | 153.3 MHz |
|            |           | 4    | 141.5 MHz | 154.3 MHz |
| eth_rx_clk | 166.7 MHz | 1    | 194.5 MHz | 188.2 MHz |
|            |           | 2    | 188.4 MHz | 190.8 MHz |
|            |           | 3    | 196.2 MHz | 182.0 MHz |
|            |           | 4    | 175.0 MHz | 195.3 MHz |
| core_clk   | 72.0 MHz  | 1    | 164.6 MHz | 154.0 MHz |
|            |           | 2    | 172.6 MHz | 182.9 MHz |
|            |           | 3    | 183.9 MHz | 192.3 MHz |
|            |           | 4    | 166.4 MHz | 158.7 MHz |

eth_tx_clk still misses the four-thirds target on every seed. On all four seeds the worst path
is now a block RAM output into the output register of its own wrapper, with no logic between.

```
seed 1 'rgmii_txc': 156.54 MHz (FAIL at 166.69 MHz)
  clk-to-q  5.05  5.05 Source ring.frames.mem.0.0.DOB7
  routing   1.34  6.39 Net ring.frames.read_word[7]
seed 3 'rgmii_txc': 153.26 MHz (FAIL at 166.69 MHz)
  clk-to-q  5.05  5.05 Source engine.reply_buffer.mem.0.0.DOB8
  routing   1.48  6.53 Net engine.reply_buffer.read_word[8]
```

The worst crossing paths stay between 1.06 and 1.32 ns. The resources stay below the budget
of 3,800 LUT and 6 EBR.

| Resource   | Before | After | Budget |
|------------|--------|-------|--------|
| LUT4       | 3,019  | 2,995 | 3,800  |
| TRELLIS_FF | 2,460  | 2,493 |        |
| DP16KD     | 3      | 3     | 6      |

## 2 Cause and fixes

Before the changes the worst path on seeds 1 and 3 ran from the parser byte through six LUT
levels to a parse enable (6.77 and 6.97 ns), on seed 2 through six levels to the enable of the
frame verdict (7.67 ns), and on seed 4 from the reply buffer output (5.05 ns clock to output)
through a LUT that yosys places behind a single-clock RAM to emulate read-before-write
(7.07 ns). That LUT is added whenever yosys cannot prove that the read and write ports of one
clock never meet at one address. Both engine buffers now take a read enable that is the
inverse of their write enable, which proves it, and the engine never reads a buffer that it
is writing. The LUT is gone from all three RAMs.

All three RAMs now set `OUTPUT_REG`, and each read pipeline takes the extra cycle. A ring byte
reaches the request parser three cycles after its read, so up to three bytes past the end of a
frame are read and then given back by the release. The item fetch waits three cycles per byte,
and the transmitter addresses the reply buffer three bytes ahead instead of two.

The table gives the logic paths that the reports showed and the change that cut each.

| Path                                             | Change                                                                |
|--------------------------------------------------|-----------------------------------------------------------------------|
| parser byte compares into the ARP and IP checks  | compares made a cycle ahead on the ring output, flags beside the byte |
| item check on its last byte                      | length and range checked on byte 9, item verdict on byte 10           |
| frame verdict in one cycle                       | compares and sums over six check steps, verdict in flops              |
| transmit byte select into the CRC                | a feed stage builds the next byte one cycle ahead in a flop           |
| load and hold select on the 336 header flops     | header shifts every cycle and loads on a registered strobe            |
| opcode compare into the register command enables | new DECODE state registers the opcode flags                           |
| status compares on the reply header              | `status_ok` flag set in DECIDE                                        |
| `bus_waiting` and `mem_rd_ready` state decode    | both driven from flops                                                |
| ring frame-ready compare into the idle state     | `rd_frame_ready` registered in the ring                               |

The wrapper output register does not shorten the RAM path, because it is a fabric flop. Yosys
maps every inferred DP16KD with `REGMODE_B = "NOREG"` and has no way to ask for the EBR output
register, so the 5.05 ns clock to output stays and leaves 0.95 ns of route to the first flop
at 166.7 MHz. A bare 1024 x 16 wrapper with the same flop routes at 5.99 ns (166.8 MHz) with
the flop one tile from the EBR, and the full design routes it in 1.3 to 1.5 ns. No change in
the host port sources can close this path.

A trial run checked the fix in the wrapper. A build copy of `selt_ram_sdp` and `selt_ram_2clk`
that instantiates DP16KD with `REGMODE_B = "OUTREG"` when `OUTPUT_REG` is set (0.84 ns clock
to output in nextpnr's database) was placed with the host port sources of each step. The copy
is not part of the sources and was not simulated. The table gives eth_tx_clk on seeds 1 to 4
through the steps, with the present wrappers and with the trial copy. A dash marks a step that
was not placed.

| Step                                                 | Present wrappers (MHz)        | EBR output register (MHz)     |
|------------------------------------------------------|-------------------------------|-------------------------------|
| before                                               | 147.7 / 130.4 / 143.4 / 141.5 | -                             |
| `OUTPUT_REG`, read pipelines, collision-free enables | 147.8 / 151.6 / 151.9 / 149.7 | 166.3 / 152.4 / 163.0 / 166.7 |
| transmit feed stage, six check steps                 | -                             | 157.8 / 157.8 / 157.8 / 152.1 |
| status and opcode flags, decodes from flops          | 142.1 / 155.5 / 155.4 / 148.3 | -                             |
| registered frame-ready                               | 145.9 / 149.7 / 150.5 / 143.0 | 178.4 / 185.7 / 172.3 / 172.9 |
| parser compares ahead, item verdict over three bytes | 159.1 / 155.2 / 153.3 / 149.7 | 153.4 / 165.5 / 167.7 / 159.7 |
| DECODE state                                         | -                             | 152.5 / 171.1 / 164.8 / 167.6 |
| header without hold enable (final)                   | 156.5 / 156.5 / 153.3 / 154.3 | 179.9 / 178.2 / 176.9 / 188.1 |

The trial swings by up to 26 MHz between steps, because most of each path is routing and the
wide enables (the 64-bit register command, the 336-bit header) were placed far apart. With
those two enables cut, the final trial passes on all four seeds with 6% to 13% to spare. Its
worst paths end at the reply buffer write data on seeds 2 to 4 and at the parser index enable
on seed 1, 5.32 to 5.65 ns.

## 3 Checks

`make eth-lint` is clean and `make eth-test` gives 61 passed, 0 failed. `make eth-mutants`
catches all seven of its mutants. Planted errors in the new pipelines each failed the bench:
the reply read two bytes ahead (31 failed checks), item bytes taken a cycle early (16), ring
bytes taken a cycle early (32), the byte feed started a cycle early (34), the block range check
dropped (2) and the ARP target address check dropped (1). A seed given as `x` made
`make eth-ooc` stop with "seed x: no routed timing", so a seed that does not route cannot pass
unseen.

## 4 Not checked

eth_tx_clk fails at 166.7 MHz on all four seeds until the wrapper maps `OUTPUT_REG` onto the
EBR output register. The bench sends no IPv4 header with a wrong version byte, so dropping that
check went unnoticed by it (61 passed), before and after these changes. Hold time, the RGMII
pin timing and the routed delay of the crossings in the full image were not checked by this
run.

## 5 Session-open rule

The closed port after a reset adds a quiet-time counter of 25 bits, the OPEN bit, two decision
flags and a one-byte COUNT compare to the engine. `make eth-ooc` was run again on seeds 1 to 4.
The sources before the change were placed again with the same flow and gave the figures of
Section 1 exactly, so the table compares like with like.

| Clock      | Target    | Seed | Before    | After     |
|------------|-----------|------|-----------|-----------|
| eth_tx_clk | 166.7 MHz | 1    | 156.5 MHz | 153.1 MHz |
|            |           | 2    | 156.5 MHz | 148.1 MHz |
|            |           | 3    | 153.3 MHz | 155.1 MHz |
|            |           | 4    | 154.3 MHz | 150.2 MHz |
| eth_rx_clk | 166.7 MHz | 1    | 188.2 MHz | 193.6 MHz |
|            |           | 2    | 190.8 MHz | 201.4 MHz |
|            |           | 3    | 182.0 MHz | 191.8 MHz |
|            |           | 4    | 195.3 MHz | 183.8 MHz |
| core_clk   | 72.0 MHz  | 1    | 154.0 MHz | 173.8 MHz |
|            |           | 2    | 182.9 MHz | 196.4 MHz |
|            |           | 3    | 192.3 MHz | 178.0 MHz |
|            |           | 4    | 158.7 MHz | 172.4 MHz |

The worst eth_tx_clk path on every seed is still a block RAM output into the output flop of its
own wrapper with no logic between. The new logic is not on it, and the spread comes from where
the placer puts that flop.

```
seed 2 'rgmii_txc': 148.06 MHz (FAIL at 166.69 MHz)
  clk-to-q  5.05  5.05 Source ring.frames.mem.0.0.DOB2
  routing   1.71  6.75 Net ring.frames.read_word[2]
seed 4 'rgmii_txc': 150.15 MHz (FAIL at 166.69 MHz)
  clk-to-q  5.05  5.05 Source engine.request_buffer.mem.0.0.DOB4
  routing   1.61  6.66 Net engine.request_buffer.read_word[4]
```

eth_tx_clk meets its own 125 MHz on every seed with at least 18% to spare and still misses the
four-thirds target, as before. The table gives the resources from the yosys and nextpnr reports.

| Resource              | Before | After | Budget |
|-----------------------|--------|-------|--------|
| LUT4 (yosys)          | 2,021  | 2,009 |        |
| CCU2C (yosys)         | 409    | 415   |        |
| TRELLIS_COMB (packed) | 3,237  | 3,241 | 3,800  |
| TRELLIS_FF            | 2,493  | 2,507 |        |
| DP16KD                | 3      | 3     | 6      |

The trial wrapper with the EBR output register was not placed with these sources. Hold time,
the RGMII pin timing and the crossings in the full image were not checked by this run.

## 6 EBR output register

The FPGA variants of `selt_ram_sdp` and `selt_ram_2clk` now build a RAM with `OUTPUT_REG` set
from DP16KD tiles with `REGMODE_B = "OUTREG"` (`selt_ebr_sdp`), so the wrapper's output flop is
the EBR output register and the 5.05 ns clock to output of the array stays inside the block.
Read latency and read enable are those of the generic variant: the array read is taken when
`rd_en` is high, and the output register loads every cycle. The sources were the working tree
on top of commit 5f2ecb7, with only the wrapper change for this unit. `make eth-ooc` was run on
seeds 1 to 4, and the figures before are those of the unchanged sources placed again with the
same flow, which repeat Section 5 exactly.

| Clock      | Target    | Seed | Before    | After     |
|------------|-----------|------|-----------|-----------|
| eth_tx_clk | 166.7 MHz | 1    | 153.1 MHz | 182.6 MHz |
|            |           | 2    | 148.1 MHz | 185.5 MHz |
|            |           | 3    | 155.1 MHz | 189.1 MHz |
|            |           | 4    | 150.2 MHz | 177.5 MHz |
| eth_rx_clk | 166.7 MHz | 1    | 193.6 MHz | 202.1 MHz |
|            |           | 2    | 201.4 MHz | 195.5 MHz |
|            |           | 3    | 191.8 MHz | 181.6 MHz |
|            |           | 4    | 183.8 MHz | 198.7 MHz |
| core_clk   | 72.0 MHz  | 1    | 173.8 MHz | 180.7 MHz |
|            |           | 2    | 196.4 MHz | 175.7 MHz |
|            |           | 3    | 178.0 MHz | 159.1 MHz |
|            |           | 4    | 172.4 MHz | 182.3 MHz |

eth_tx_clk now meets the four-thirds target on every seed with 6% to 13% to spare, and every
clock of the unit passes, so `make eth-ooc` ends without error. No path from a block RAM is
among the worst paths. The worst eth_tx_clk paths are engine logic of three to five LUT levels
into the reply buffer write data, the reply write pointer enable and the item parser, 5.29 to
5.63 ns, of which 3.9 to 4.2 ns is routing.

```
seed 1 'rgmii_txc': 182.58 MHz (PASS at 166.69 MHz)
  clk-to-q  0.46  0.46 Source engine.bus_waiting_..._TRELLIS_FF_Q.Q
  ...       5 LUT levels, 1.50 ns logic, 3.98 ns routing
  setup     0.00  5.48 Source engine.reply_wr_data_TRELLIS_FF_Q_11.DI
seed 4 'rgmii_txc': 177.53 MHz (PASS at 166.69 MHz)
  5 LUT levels, 1.50 ns logic, 4.13 ns routing, 5.63 ns into engine.reply_wr_data
```

The worst crossing paths stay between 1.03 and 1.30 ns. The 33 fabric output flops of the three
RAMs move into the EBR, as the following table shows.

| Resource              | Before | After | Budget |
|-----------------------|--------|-------|--------|
| LUT4 (yosys)          | 2,009  | 2,011 |        |
| CCU2C (yosys)         | 415    | 415   |        |
| TRELLIS_COMB (packed) | 3,241  | 3,243 | 3,800  |
| TRELLIS_FF            | 2,507  | 2,474 |        |
| DP16KD                | 3      | 3     | 6      |

The three RAMs fit one DP16KD each: the frame ring as 2048 x 9, the request buffer as 2048 x 9
with one bit unused, and the reply buffer as 1024 x 18. A wider RAM takes tiles side by side at
the width its depth allows. A RAM deeper than 16,384 words, or one with an `INIT_FILE`, keeps
the inferred memory with a fabric output flop.

The device leaves a read of the word written on the same edge undefined, where the inferred
single-clock RAM returned the old word. Both engine buffers read only while they do not write,
and the ring reader ignores words it has not been told are complete, so no instance relies on
it. The behavioural model `rtl/sim/ecp5/DP16KD.sv` returns the old word in that case and
covers only the modes the tiles use, and it stops the simulation on any other use.

Not checked by this run: the routed delay between the host port and the memory client port of
the whole image, which only a whole-image place and route shows, hold time, the RGMII pin
timing and the crossings of the whole image. The DP16KD model was written from the primitive's
port list and the address and byte-enable layout of the yosys block RAM mapping, as the sysMEM
usage guide was not at hand, and it was compared with the generic wrappers in a comparison
simulation of eleven shapes that is not part of the repository, not with the device.

## 7 Early reply and read ahead

The early reply and the read ahead of specification Section 15.9 add to the engine a held-word
count, the start rule, the receiver's item notice and its crossing, a discard path, a write
register for block words beside the header write register, and a command register beside the
request FIFO of the register master. The transmitter gains the starve test and the spoiled FCS.
`make eth-ooc` ran on seeds 1 to 4 on the working tree with these sources, and on an export of
the commit they start from (e7d9a7c) with the same flow for the figures before.

| Clock      | Target    | Seed | Before    | After     |
|------------|-----------|------|-----------|-----------|
| eth_tx_clk | 166.7 MHz | 1    | 180.2 MHz | 177.9 MHz |
|            |           | 2    | 185.9 MHz | 174.5 MHz |
|            |           | 3    | 182.1 MHz | 173.6 MHz |
|            |           | 4    | 170.6 MHz | 176.0 MHz |
| eth_rx_clk | 166.7 MHz | 1    | 200.3 MHz | 178.7 MHz |
|            |           | 2    | 199.5 MHz | 177.9 MHz |
|            |           | 3    | 195.5 MHz | 184.6 MHz |
|            |           | 4    | 182.4 MHz | 194.0 MHz |
| core_clk   | 72.0 MHz  | 1    | 173.7 MHz | 191.2 MHz |
|            |           | 2    | 173.3 MHz | 167.3 MHz |
|            |           | 3    | 177.8 MHz | 180.5 MHz |
|            |           | 4    | 159.8 MHz | 166.5 MHz |

Every clock meets its target on every seed, eth_tx_clk with 4% to 7% to spare. The first
netlists of the change reached only 156.7 to 173.7 MHz on eth_tx_clk. Four changes brought it
back, each placed on all four seeds:

| Path in the reports                                        | Change                                                        |
|------------------------------------------------------------|---------------------------------------------------------------|
| start rule sum and compare into the start flag             | sum and compare in two register stages                        |
| item header address adders behind the item-start enable    | header addresses added every cycle from `item_base`           |
| one write port mux for block words and header words        | block words in a write register of their own                  |
| request FIFO ready and clear into the engine's command valid | command register beside the request FIFO                      |

The item header addresses had first been loaded at the start of each item, which put 40 more
flops on that enable, and it was the worst path of seeds 1 and 2 at 163.7 and 154.2 MHz. The
register response is also taken a cycle late in the engine. The worst eth_tx_clk paths are now engine
control of four and five LUT levels, 5.62 to 5.76 ns.

The following table gives the resources of seed 1.

| Resource              | Before | After | Budget |
|-----------------------|--------|-------|--------|
| LUT4 (nextpnr)        | 2,989  | 3,402 |        |
| TRELLIS_COMB (packed) | 3,235  | 3,684 | 3,800  |
| TRELLIS_FF            | 2,475  | 2,858 |        |
| DP16KD                | 3      | 3     | 6      |

The transmitter now reads the reply buffer while the engine writes it. It takes only words that
the engine wrote on an earlier edge, the held count, so no read meets a write of the same word
on one edge, and the reply buffer keeps the read enable of the transmitter alone.

Not checked by this run: the whole image, hold time and the pin timing. An earlier variant with
a second read ahead at the copy of the frame placed at 3,848 TRELLIS_COMB, over the budget, and
was dropped, because the receiver's notice covers the case that it served.
