# ============================================================================
# regs_ooc.py  --  clock targets for the out-of-context register unit run
# ============================================================================
# Every clock is asked a third above its own frequency.
ctx.addClock("clk_sys", 167)
ctx.addClock("clk_core", 107)
ctx.addClock("clk_ref", 53)
ctx.addClock("clk_word[0]", 160)
ctx.addClock("clk_word[1]", 160)
