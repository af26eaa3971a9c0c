# ------------------------------------------------------------------
# ooc_clocks.py - clock targets for the memory timing run
# ------------------------------------------------------------------
# four thirds of 108 MHz, 54 MHz and 125 MHz
ctx.addClock("mem_clk", 144)
ctx.addClock("core_clk", 72)
ctx.addClock("host_clk", 166.7)
