# ------------------------------------------------------------------
# place_memory.py - memory system block RAMs on the top EBR row
# ------------------------------------------------------------------
# nextpnr --pre-place script. The four block RAMs of the memory system are
# bound next to its logic and the SDRAM bank, because with most block RAMs
# of the device in use the placer can move one of them more than 20 rows
# away, and its read side then misses mem_clk.
PLACES = {
    "memory.engine_port.write_fifo.gen_ram.storage.g_inferred.mem.0.0": "X91/Y22/EBR2",
    "memory.engine_port.read_store.g_ebr.ebr.g_tile[0].ebr":            "X116/Y22/EBR1",
    "memory.arbiter.trace_fifo.gen_ram.storage.g_inferred.mem.0.0":      "X98/Y22/EBR1",
    "memory.host_port.read_store.g_ebr.ebr.g_tile[0].ebr":              "X80/Y22/EBR1",
}

for name, bel in PLACES.items():
    try:
        cell = ctx.cells[name]
    except KeyError:
        raise SystemExit("place_memory: no cell " + name)
    cell.setAttr("BEL", bel)
    print("place_memory: {} at {}".format(name, bel))
