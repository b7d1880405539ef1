# ============================================================================
# cts_trial.tcl
# Clock tree trial on a placed layout
# ============================================================================

# TRIAL_DB and TRIAL_SDC name a placement and its constraints, TRIAL_ARGS
# the tree's options and MACRO_CLOCK_AHEAD the early SRAM clocks. The tree
# is built as the flow builds it and priced at the slow corner with the
# timer's default activity, which serves to compare trees, not to sign off.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source [file join [file dirname [info script]] .. flow rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Tree
source [file join [file dirname [info script]] .. flow cts.tcl]
repair_clock_inverters
clock_tree_synthesis {*}$::env(TRIAL_ARGS)

# Price
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_power -corner slow
