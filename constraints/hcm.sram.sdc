# SRAM timing by corner

# The SRAMs have a typical view only (1.8 V, 25 C). At the slow corner their delays and timing
# checks are scaled by the median slow-to-typical delay ratio of the kit's standard cells, 2.13 at
# ss_100C_1v60, with 5% OCV on top. At the fast corner their early delays are scaled by the
# fast-to-typical ratio, 0.684 at ff_n40C_1v95, less 5%, which is what hold sees. Wherever the
# scaled factor would be milder than the 10% that sign-off asks of a typical-only view, the 10% is
# kept. scripts/liberty_ratio.py measures both ratios.
#
# set_timing_derate takes no corner, so a session that loads the slow and the fast corner together
# (role slow_fast, the implementation flow's) takes the slow corner's late factors, which setup at
# the slow corner reads, and the fast corner's early factors, which hold at the fast corner reads.
# Setup at the fast corner and hold at the slow corner then read stricter factors than their own:
# a larger late factor delays the SRAMs more, and a smaller early factor makes them earlier and
# their hold constraints, all -0.056 ns in the typical view, less negative.
if {![info exists ::env(SIGNOFF_ROLE)]} {
    error "SIGNOFF_ROLE is not set, so the SRAM derate has no corner"
}
switch $::env(SIGNOFF_ROLE) {
    slow {
        set sram_delay_late 2.24
        set sram_delay_early 0.90
        set sram_check_late 2.24
        set sram_check_early 2.24
    }
    slow_fast {
        set sram_delay_late 2.24
        set sram_delay_early 0.65
        set sram_check_late 2.24
        set sram_check_early 1.10
    }
    fast {
        set sram_delay_late 1.10
        set sram_delay_early 0.65
        set sram_check_late 1.10
        set sram_check_early 1.10
    }
    default {
        set sram_delay_late 1.10
        set sram_delay_early 0.90
        set sram_check_late 1.10
        set sram_check_early 1.10
    }
}
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late $sram_delay_late -cell_delay $sram_cells
set_timing_derate -early $sram_delay_early -cell_delay $sram_cells
set_timing_derate -late $sram_check_late -cell_check $sram_cells
set_timing_derate -early $sram_check_early -cell_check $sram_cells

# The SRAMs' address and mask pins are characterised up to 0.04 ns only, which no driver meets at
# the slow corner. The flow's copy of their Liberty drops that limit, and the design's limit of
# 0.75 ns holds them instead, as it holds every other net.
set_max_transition 0.75 [current_design]
