# Top settings

set design_top hcm
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# Synthesis: the partition is hardened, the SRAMs are the kit's
set synth_period_ns 12.5
set synth_black_boxes {hcm_partition}
proc synth_macro_liberty {} {
    return [lmap master $::sram_masters { string cat $::kit_sram_dir/lib/${master}_TT_1p8V_25C.lib }]
}

# Views of the SRAMs and the partition. The SRAMs have a typical view only, which the
# constraints derate to each corner. Floorplan and placement may read the placed partition's
# views; the back end reads the routed partition's, from the folder that PARTITION_VIEWS names.
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set partition_views $::env(PARTITION_VIEWS)
} else {
    set partition_views build/hcm_partition
}
proc level_liberty {corner liberty_corner} {
    set views [lmap master $::sram_masters { string cat build/hcm/sram/$master.lib }]
    lappend views $::partition_views/hcm_partition_$corner.lib
    return $views
}
proc level_lefs {} {
    set views [lmap master $::sram_masters { string cat build/hcm/sram/$master.lef }]
    lappend views $::partition_views/hcm_partition.lef
    return $views
}

# Floorplan
set max_routing_layer met5
set clock_routing_layers met4-met5

# Parasitics estimates before routing
set signal_rc_layers {met2 met3}
set clock_rc_layers {met4 met5}

# Placement
set place_density 0.60
set unbuffered_inputs {scan_mode}
set tie_separation 5.0

# Scan: chains never mix the clocks, and pclk has few flops. The partitions' chains join the clk
# chains, with their lengths traced in the placed partition.
set scan_chains {clk 7 pclk 1}
set synchronizer_first_stages {*stage_1*}
set scan_partition_database build/hcm_partition/3_place.odb

# Outline: a 2430 by 2600 um rectangle with its northeast corner notched by 35% of the width
# and 40% of the height for the hit-finder block. The width follows the partition's (734.16 um at
# 50% utilization), the hub and the bitmap column, which must clear the notch.
set die_width 2430.0
set die_height 2600.0
set notch_x [expr {$die_width * 0.65}]
set notch_y [expr {$die_height * 0.60}]
set core_margin_x 9.66
set core_margin_y 10.88

# Macros and their orientations. Port 1 read data is on an SRAM's north edge: the lowest bitmap
# faces north and the highest is mirrored to face south, so that both look toward the middle of
# the hub. Bitmaps are listed from south to north, charge macros in the order they are placed.
set partition_macros {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set bitmap_macros {u_bitmap_y.u_macro u_bitmap_v.u_macro u_bitmap_u.u_macro}
set charge_macros {u_charge_0.u_macro u_charge_1.u_macro u_charge_2.u_macro u_charge_3.u_macro}
set macro_orientations {
    u_partition_0 R0 u_partition_1 R0 u_partition_2 R0 u_partition_3 R0
    u_bitmap_y.u_macro R0 u_bitmap_v.u_macro R0 u_bitmap_u.u_macro MX
    u_charge_0.u_macro R0 u_charge_1.u_macro R0 u_charge_2.u_macro R0 u_charge_3.u_macro R0
}

# Partition column, hub and macro spacing
set channel 40.0
# Rows along the middle of each channel, for the west edge's port buffers (flow/hcm/floorplan.tcl)
set channel_row_band 11.0
set halo 20.0
# The hub gave the partition 30.36 um of its first 330 um, so that the bitmap column keeps its
# place beside the notch
set hub_width 299.64
set macro_spacing 60.0

# The channel between the bitmap column and the charge column carries the scatter's write data
# around the bitmaps to their far faces; at 60 um it overflowed in global routing
set column_spacing 150.0
