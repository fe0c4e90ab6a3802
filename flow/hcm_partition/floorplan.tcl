# Partition floorplan

source flow/lib/load.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_libraries
read_verilog $build/synth.v
link_design $design_top

# Outline from the core size, with a margin that keeps the rails clear of the pins
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks
set_routing_layers -signal met1-$max_routing_layer -clock $clock_routing_layers

# Swap in scan flops before anything is placed
replace_scan_flops scan_en

# Link rows cross the channels straight: in[p] and the neighbour's out[p] share an x, so
# high_out[p] sits above low_in[p] and high_in[p] above low_out[p].
lassign [layer_track met2] pitch offset
set link_start [snap_to_track [expr {$die_width / 2 - 129 * 2 * $pitch}] $pitch $offset]
set low_pins {}
set high_pins {}
set positions {}
for {set bit 0} {$bit < 129} {incr bit} {
    lappend low_pins "low_in\[$bit\]" "low_out\[$bit\]"
    lappend high_pins "high_out\[$bit\]" "high_in\[$bit\]"
    lappend positions [expr {$link_start + 4 * $bit * $pitch}] [expr {$link_start + (4 * $bit + 2) * $pitch}]
}
place_pins_at $low_pins south met2 $positions
place_pins_at $high_pins north met2 $positions

# Window bits in global wire order from south to north, as the slice register runs in the hub
set window {}
for {set bit 0} {$bit < 446} {incr bit} {
    if {$bit < 64} {
        set wire [expr {$bit + 64}]
        set plane 2
    } elseif {$bit < 255} {
        set wire [expr {$bit - 64}]
        set plane 0
    } else {
        set wire [expr {$bit - 255}]
        set plane 1
    }
    lappend window [list $wire $plane "window_data\[$bit\]"]
}
set window [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $window]] {lindex $entry 2}]
set half [expr {[llength $window] / 2}]

# East edge: run queue at the south end toward the merger, the clock in the middle
set east {}
for {set bit 0} {$bit < 23} {incr bit} { lappend east "run_data\[$bit\]" }
lappend east run_valid run_ready
for {set bit 0} {$bit < 4} {incr bit} { lappend east "scan_in\[$bit\]" "scan_out\[$bit\]" }
lappend east scan_en scan_mode rst_n
lappend east {*}[lrange $window 0 [expr {$half - 1}]]
lappend east window_valid clk window_ready
lappend east {*}[lrange $window $half end]
place_edge_pins $east east met3 [expr {$core_margin_y + 2}] [expr {$die_height - $core_margin_y - 2}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: [lrange $unplaced 0 9]" }

# Well taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell

# Power grid: met1 rails and met4 straps, which are also the supply pins
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_connect -grid core -layers {met1 met4}
pdngen
source flow/lib/report.tcl
check_supplies

# Constraints as read, and the utilization the size gives
set_session_corner
read_constraints func
report_utilization floorplan
write_db $build/2_floorplan.odb
write_sdc $build/2_floorplan.sdc
