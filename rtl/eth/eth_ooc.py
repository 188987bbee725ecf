# ============================================================================
# eth_ooc.py  --  clock targets for the out-of-context Ethernet run
# ============================================================================
# Every clock is asked a third above its 125 MHz.
ctx.addClock("clk_sys", 167)
ctx.addClock("clk_rx[0]", 167)
ctx.addClock("clk_rx[1]", 167)
