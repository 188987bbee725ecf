# ============================================================================
# record_ooc.py  --  clock targets for the out-of-context record path run
# ============================================================================
ctx.addClock("clk_sys", 125)
ctx.addClock("clk_core", 80)
