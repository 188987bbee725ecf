# ============================================================================
# top.mk  --  device top, core wiring and whole-design lint waivers
# ============================================================================
RTL_FILES  += rtl/top/cluster_stage.sv rtl/top/phy_reset.sv rtl/top/ccu_core.sv rtl/top/bretten_ccu.sv
LINT_WAIVERS = $(sort $(wildcard rtl/*/lint.vlt))
