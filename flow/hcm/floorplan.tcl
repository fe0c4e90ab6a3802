# Top floorplan

source flow/lib/load.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_libraries
read_verilog $build/synth.v
link_design $design_top
set block [ord::get_db_block]

# Notched outline, drawn as a polygon
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_y1 $core_x0 $core_y1]
initialize_floorplan -site $kit_site -die_area $die -core_area $core
make_tracks

# The core as the rows snapped it
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / 1000.0}]
set core_y0 [expr {[$core_box yMin] / 1000.0}]
set core_x1 [expr {[$core_box xMax] / 1000.0}]
set core_y1 [expr {[$core_box yMax] / 1000.0}]
set_routing_layers -signal met1-$max_routing_layer -clock $clock_routing_layers

# Swap in scan flops before anything is placed
replace_scan_flops scan_en

# The named instances, which must be exactly those of the master
proc instances_of {master names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    if {[lsort $found] ne [lsort $names]} { error "floorplan: instances of $master are [lsort $found], expected $names" }
    return [lmap name $names { [ord::get_db_block] findInst $name }]
}

proc place_fixed {inst x y orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orientation]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Partitions: a column on the west edge in wire order from south to north, all R0
set partitions [instances_of hcm_partition $partition_macros]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
set y [expr {$core_y0 + $halo}]
set channels {}
foreach inst $partitions {
    place_fixed $inst $core_x0 $y [dict get $macro_orientations [$inst getName]]
    lappend channels [expr {$y + $partition_height}]
    set y [expr {$y + $partition_height + $channel}]
}
set channels [lrange $channels 0 2]
set column_top [expr {$y - $channel}]
if {$column_top + $halo > $core_y1 + 0.001} { error "floorplan: the partition column ($column_top um) does not fit" }

# Hub east of the column, then the bitmap column, centred on the middle of the die
set hub_x0 [expr {$core_x0 + $partition_width}]
set bitmap_x [expr {$hub_x0 + $hub_width + $halo}]
set bitmaps [instances_of sky130_sram_1kbyte_1rw1r_32x256_8 $bitmap_macros]
lassign [master_size [lindex $bitmaps 0]] bitmap_width bitmap_height
set column_height [expr {3 * $bitmap_height + 2 * $macro_spacing}]
set y [expr {($die_height - $column_height) / 2}]

foreach inst $bitmaps {
    place_fixed $inst $bitmap_x $y [dict get $macro_orientations [$inst getName]]
    set y [expr {$y + $bitmap_height + $macro_spacing}]
}
if {$bitmap_x + $bitmap_width + $halo > $core_notch_x} { error "floorplan: the bitmap column reaches the notch" }

# Charge macros: one below the bitmaps and three in a column under the notch. The column stands
# no further from the bitmaps than its channel needs, because the charge read-modify-write runs in
# half a cycle from the read port of any charge macro to the write ports of all four.
set charges [instances_of sky130_sram_1kbyte_1rw1r_8x1024_8 $charge_macros]
lassign [master_size [lindex $charges 0]] charge_width charge_height
set charge_places [list [list $bitmap_x [expr {$core_y0 + $halo}]]]
set column_x [expr {max($notch_x, $bitmap_x + $bitmap_width + $column_spacing)}]
for {set index 0} {$index < 3} {incr index} {
    lappend charge_places [list $column_x [expr {$core_y0 + $halo + $index * ($charge_height + $macro_spacing)}]]
}
foreach inst $charges place $charge_places {
    place_fixed $inst {*}$place [dict get $macro_orientations [$inst getName]]
}
set charge_top [expr {$core_y0 + $halo + 3 * $charge_height + 2 * $macro_spacing}]
if {$charge_top + $halo > $core_notch_y} { error "floorplan: the charge column reaches the notch" }

# No rows within the halo of a macro, and none left too short for a tap
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$kit_tap_distance}]

# No logic in the channels narrower than 100 um between macros
source flow/hcm/channels.tcl
block_macro_channels 100.0

# Rows under the south face of the lowest partition and over the north face of the highest. These
# faces carry only the outer links, whose inputs are constant and whose outputs are unused at the
# top, so they need no routing room. Each link input gets a tie cell of its own there, below or
# above its pin: without these rows the tie cells were legalized at the hub's corners, up to
# 526 um from their pins. The rows span only the pins,
# under a soft blockage: over the whole face they were the nearest rows for the APB port buffers
# in the channels, and a hard blockage leaves the tie cells and taps outside any row for the
# legalizer's check.
# The rows keep 3 um from the face: the tap step cuts rows within 2 um of a macro.
# The site of the rows, with its height and width
proc row_site {} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    return [list $site [$site getHeight] [$site getWidth]]
}

# The west end of the nearest row at height y that starts at or east of x, whose rails the rows
# made here join; what names the rows for the error
proc hub_row_start {y x what} {
    set end ""
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] >= $x && ($end eq "" || [$row_box xMin] < $end)} {
            set end [$row_box xMin]
        }
    }
    if {$end eq ""} {
        error "floorplan: no hub row at y [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}] to join $what"
    }
    return $end
}

proc tie_rows {inst face gap} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [row_site] site height width
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set gap [expr {round($gap * $dbu)}]
    if {$face eq "south"} {
        set y0 [$core yMin]
        set y1 [expr {[$box yMin] - $gap}]
    } else {
        set y0 [expr {[$box yMax] + $gap}]
        set y1 [$core yMax]
    }
    # From the span of the face's pins, so that no other cell finds these rows nearer than the hub's
    set pins_x {}
    foreach iterm [$inst getITerms] {
        set pin_box [$iterm getBBox]
        if {($face eq "south" && [$pin_box yMin] <= [$box yMin]) || ($face eq "north" && [$pin_box yMax] >= [$box yMax])} {
            lappend pins_x [$pin_box xMin] [$pin_box xMax]
        }
    }
    # Each row runs east to the hub's row at its height, whose rails join its own to the grid
    set margin [expr {round(10.0 * $dbu)}]
    set x0 [expr {[$core xMin] + (([tcl::mathfunc::min {*}$pins_x] - $margin - [$core xMin]) / $width) * $width}]
    set x1 [expr {[$core xMin] + (([tcl::mathfunc::max {*}$pins_x] + $margin - [$core xMin]) / $width + 1) * $width}]
    set rows {}
    for {set y [$core yMin]} {$y + $height <= $y1} {incr y $height} {
        if {$y < $y0} continue
        set end [hub_row_start $y [$box xMax] "the tie rows of [$inst getName]"]
        set orientation [expr {(($y - [$core yMin]) / $height) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block tie_row_[$inst getName]_[llength $rows] $site $x0 $y $orientation HORIZONTAL \
            [expr {($end - $x0) / $width}] $width
        lappend rows [list $y $orientation]
    }
    if {[llength $rows] < 2} { error "floorplan: no room for two tie rows at the $face face of [$inst getName]" }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "floorplan: %d tie rows at the %s face of %s, (%.2f, %.2f) to (%.2f, %.2f)" [llength $rows] $face \
        [$inst getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    return [lsort -integer -index 0 -[expr {$face eq "south" ? "decreasing" : "increasing"}] $rows]
}
set tie_rows_south [tie_rows [lindex $partitions 0] south 3.0]
set tie_rows_north [tie_rows [lindex $partitions end] north 3.0]

# Rows along the middle of each channel between partitions, at its west end. The west edge's ports
# sit in these channels, whose rows the halos had cut: their buffers were legalized at the hub,
# about 780 um from the ports, and the ports' nets read up to 0.84 ns of slew at the slow corner
# from the driving cell (limit 0.75). The rows take the ports' buffers beside them, and the
# channel's soft blockage keeps other logic out. Each row first runs east to the hub's row at its
# height, so that the grid's rails join its own to the hub's; after the grid is built, the row and
# its taps are cut back to the halo's width short of the first pin on either face, so that the
# links keep their routing room, and the rail stays.
proc channel_rows {bottom band} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [row_site] site height width
    set core [$block getCoreArea]
    set y_low [expr {round($bottom * $dbu)}]
    set y_high [expr {round(($bottom + $::channel) * $dbu)}]
    # The first pin on the faces that border the channel
    set first ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] != $y_low && [$box yMin] != $y_high} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {([$box yMax] == $y_low && [$pin yMax] >= $y_low) || ([$box yMin] == $y_high && [$pin yMin] <= $y_high)} {
                if {$first eq "" || [$pin xMin] < $first} { set first [$pin xMin] }
            }
        }
    }
    if {$first eq ""} { error "floorplan: no pins on the faces of the channel at $bottom um" }
    set x0 [$core xMin]
    set sites [expr {($first - round($::halo * $dbu) - $x0) / $width}]
    set middle [expr {round(($bottom + $::channel / 2.0) * $dbu)}]
    set y0 [expr {$middle - round($band / 2.0 * $dbu)}]
    set y1 [expr {$middle + round($band / 2.0 * $dbu)}]
    set rows {}
    for {set y [$core yMin]} {$y + $height <= $y1} {incr y $height} {
        if {$y < $y0} continue
        set end [hub_row_start $y [expr {$x0 + 1}] "the channel rows"]
        set orientation [expr {(($y - [$core yMin]) / $height) % 2 ? "MX" : "R0"}]
        set name channel_row_[format %.0f $bottom]_[llength $rows]
        odb::dbRow_create $block $name $site $x0 $y $orientation HORIZONTAL [expr {($end - $x0) / $width}] $width
        lappend rows [list $name $sites]
    }
    if {[llength $rows] < 2} { error "floorplan: fewer than two rows in the channel at [format %.2f $bottom] um" }
    puts [format "floorplan: %d rows in the channel at %.2f um, cut back to x %.2f after the grid" [llength $rows] $bottom \
        [expr {($x0 + $sites * $width) / double($dbu)}]]
    return $rows
}

# Cuts each channel row back to its sites, with the taps beyond them
proc cut_channel_rows {rows} {
    set block [ord::get_db_block]
    set removed 0
    foreach entry $rows {
        lassign $entry name sites
        set row ""
        foreach candidate [$block getRows] { if {[$candidate getName] eq $name} { set row $candidate } }
        if {$row eq ""} { error "floorplan: no row $name" }
        set box [$row getBBox]
        set site [$row getSite]
        set x0 [$box xMin]
        set y [$box yMin]
        set orientation [$row getOrient]
        set width [$row getSpacing]
        set end [expr {$x0 + $sites * $width}]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell yMin] == $y && [$cell xMax] > $end && [$cell xMin] < [$box xMax]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x0 $y $orientation HORIZONTAL $sites $width
    }
    puts "floorplan: [llength $rows] channel rows cut back, $removed taps beyond them removed"
}
set channel_row_list {}
foreach bottom $channels { lappend channel_row_list {*}[channel_rows $bottom $channel_row_band] }

# West edge: APB requests in the lowest channel, clocks, resets and scan in the middle one, APB
# answers in the highest. Hits on the notch's inner edges near its corner, points below the merger.
lassign [layer_track met3] pitch offset
proc channel_span {bottom} { return [list [expr {$bottom + 3}] [expr {$bottom + $::channel - 3}]] }
set apb_in [list apb_sel apb_enable apb_write]
for {set bit 0} {$bit < 12} {incr bit} { lappend apb_in "apb_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb_in "apb_wdata\[$bit\]" }
set apb_out [list apb_ready apb_slverr]
for {set bit 0} {$bit < 32} {incr bit} { lappend apb_out "apb_rdata\[$bit\]" }
set middle [list scan_mode scan_en]
for {set bit 0} {$bit < 8} {incr bit} { lappend middle "scan_in\[$bit\]" }
lappend middle presetn pclk rst_n clk
for {set bit 0} {$bit < 8} {incr bit} { lappend middle "scan_out\[$bit\]" }
place_edge_pins $apb_in west met3 {*}[channel_span [lindex $channels 0]]
place_edge_pins $middle west met3 {*}[channel_span [lindex $channels 1]]
place_edge_pins $apb_out west met3 {*}[channel_span [lindex $channels 2]]

set hits [list hit_valid hit_ready]
for {set bit 0} {$bit < 40} {incr bit} { lappend hits "hit_data\[$bit\]" }
dict set pin_edges notch_west [list east $notch_x]
dict set pin_edges notch_south [list north $notch_y]
set notch_west [lrange $hits 0 20]
set notch_south [lrange $hits 21 end]
place_edge_pins $notch_west notch_west met3 [expr {$notch_y + 10}] [expr {$notch_y + 10 + 20 * 2.72}]
place_edge_pins $notch_south notch_south met2 [expr {$notch_x + 10}] [expr {$notch_x + 10 + 20 * 2.76}]

set points [list point_valid point_ready]
for {set bit 0} {$bit < 64} {incr bit} { lappend points "point_data\[$bit\]" }
place_edge_pins $points south met2 [expr {$hub_x0 + 20}] [expr {$hub_x0 + $hub_width - 20}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: [lrange $unplaced 0 9]" }

# Well taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell

# A tie cell of its own for each link input of the outer faces, in the tie rows below or above
# its pin, nearest row first, beside the taps. Each keeps a site of room on both sides.
proc place_link_ties {inst face rows} {
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster $::kit_tie_cell]
    set tie_width [$tie_master getWidth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set box [$inst getBBox]
    set taken {}
    foreach row $rows {
        lassign $row y
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box yMin] == $y && ![[$other getMaster] isBlock]} { dict lappend taken $y [list [$other_box xMin] [$other_box xMax]] }
        }
    }
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin_box [$iterm getBBox]
        if {($face eq "south" && [$pin_box yMin] > [$box yMin]) || ($face eq "north" && [$pin_box yMax] < [$box yMax])} continue
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && [[[$candidate getInst] getMaster] getName] eq $::kit_tie_cell} { set driver $candidate }
        }
        if {$driver eq ""} continue

        # The nearest free place on the site grid, centred on the pin
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set origin [[lindex [$block getRows] 0] getBBox]
        set x_grid [expr {[$origin xMin] + round(($centre - $tie_width / 2 - [$origin xMin]) / double($site_width)) * $site_width}]
        set place ""
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            foreach row $rows {
                lassign $row y orientation
                set x [expr {$x_grid + $shift * $site_width}]
                set low [expr {$x - $site_width}]
                set high [expr {$x + $tie_width + $site_width}]
                set free 1
                foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                    if {[lindex $span 0] < $high && [lindex $span 1] > $low} { set free 0; break }
                }
                if {$free} { set place [list $x $y $orientation]; break }
            }
            if {$place ne ""} break
        }
        if {$place eq ""} { error "floorplan: no place for the tie cell of [$inst getName]/[[$iterm getMTerm] getName]" }
        lassign $place x y orientation
        dict lappend taken $y [list [expr {$x - $site_width}] [expr {$x + $tie_width + $site_width}]]

        set name "tie_[$inst getName]_$count"
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setOrient $orientation
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set tie_net [odb::dbNet_create $block "tied_[$inst getName]_$count"]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
        remove_unloaded_tie $net
        incr count
    }
    if {!$count} { error "floorplan: no tied pins at the $face face of [$inst getName]" }

    puts "floorplan: $count tie cells at the $face face of [$inst getName]"
}
place_link_ties [lindex $partitions 0] south $tie_rows_south
place_link_ties [lindex $partitions end] north $tie_rows_north

# Power grid: met1 rails, met4 and met5 straps over the core, and macro grids that join the
# partitions' met4 pins and the SRAMs' rings from met5
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name partitions -macro -cells hcm_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
pdngen
cut_channel_rows $channel_row_list
source flow/lib/report.tcl
check_supplies

# Constraints as read, and the utilization
set_session_corner
read_constraints func
report_utilization floorplan
write_db $build/2_floorplan.odb
write_sdc $build/2_floorplan.sdc
