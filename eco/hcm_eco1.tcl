# ECO 1 netlist patch on the routed top

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/guides.tcl
source flow/lib/antennas.tcl
source flow/lib/scan.tcl
source flow/$level/backend.tcl
source flow/$level/eco.tcl
source eco/eco1_lib.tcl

set build $::env(ECO1_BUILD)
set start_db $::env(ECO1_START)

# The new cells and the release's stay under this density in every bin (eco/eco1_lib.tcl)
set eco1_density 0.5
set started [clock seconds]
open_stage $start_db
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
# What the start holds: wires (a routed top), guides (a globally routed one) and a clock tree. A trial
# on an earlier database does what its stage allows.
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
    if {$routed && $guided} break
}
set tree [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $htree_buffer ? $inst : [continue]} }]]
puts "eco1: start $start_db, [llength [$block getInsts]] cells, routed $routed, global routes $guided, H-tree buffers $tree"

# Read the start's parasitics where it has them, and take the timing before the patch
set_session_corner
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set spef_pattern [expr {[info exists ::env(ECO1_START_SPEF)] ? $::env(ECO1_START_SPEF) : ""}]
if {$spef_pattern eq "" && $routed} {
    extract_and_read $start_db eco1_start
    set spef_pattern $build/eco1_start_@.spef
    puts "eco1: start extracted into $build/eco1_start_*.spef"
} elseif {$spef_pattern ne ""} {
    foreach corner $session_corners { read_spef -corner $corner [string map [list @ $corner] $spef_pattern] }
    puts "eco1: parasitics of the start from [string map {@ *} $spef_pattern]"
} else {
    puts "eco1: the start is not routed; its timing is the placement estimate"
}
lassign [worst_slacks] setup hold setup_tns hold_tns
puts [format "eco1: before, worst setup %.3f ns (TNS %.3f) at slow, worst hold %.3f ns (TNS %.3f) at fast" \
    $setup $setup_tns $hold $hold_tns]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "eco1: before, $slew pins over their slew limit and $cap over their capacitance limit at slow"
set stream [open $build/eco1_before.txt w]
puts $stream [list $setup $setup_tns $hold $hold_tns $slew $cap]
close $stream
set places [cell_places]
set places_start $places
set release_count [dict size $places]

# Read the cones of the changed registers and the new ones
source $build/changes/cones.tcl
set register_names [dict create {*}$eco_registers]
if {[llength $eco_removed_flops]} { error "eco1: the patch removes registers ($eco_removed_flops), which this script does not unstitch" }
set twins [dict create {*}$kit_scan_twins]

# Resolve a net of the cone description in the database, creating the patch's own nets
set new_nets {}
proc cone_net {token} {
    set block [ord::get_db_block]
    set kind [string range $token 0 [expr {[string first : $token] - 1}]]
    set name [string range $token [expr {[string first : $token] + 1}] end]
    switch -- $kind {
        leaf {
            if {[string first / $name] < 0} { return [port_net $name] }
            set iterm [key_iterm $name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
                dict set ::new_nets [$net getName] $net
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco1: no net $name in the database" }
            if {[llength [$net getBTerms]]} { error "eco1: net $name is on a port" }
            return $net
        }
        new {
            set full "eco1_$name"
            if {[dict exists $::new_nets $full]} { return [dict get $::new_nets $full] }
            set net [odb::dbNet_create $block $full]
            if {$net eq "NULL"} { error "eco1: could not create net $full" }
            dict set ::new_nets $full $net
            return $net
        }
        default { error "eco1: cannot connect $token" }
    }
}

set pins_before [net_pins]

# Save the release nets' guides, to put them back after the global route of the patch, so that the
# router keeps their wires (flow/lib/guides.tcl)
if {$guided} { set saved_guides [save_guides] }

# Create the new flops as scan twins, with their outputs on nets of the registers' names
set step_started [clock seconds]
set new_insts {}
set new_flops {}
foreach entry $eco_new_flops {
    lassign $entry name base master pins
    if {![dict exists $twins $master]} { error "eco1: $master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    if {$inst eq "NULL"} { error "eco1: could not create $name" }
    dict set register_names $base $name
    set net [odb::dbNet_create $block [string map {"$" ""} [regsub {\$_[A-Z0-9_]+_$} $name ""]]]
    if {$net eq "NULL"} { error "eco1: a net named after $base is already there" }
    [$inst findITerm Q] connect $net
    dict set new_nets [$net getName] $net
    lappend new_insts $inst
    lappend new_flops [list $inst $pins]
}

# Create the cone cells and connect them
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_$name"]
    if {$inst eq "NULL"} { error "eco1: could not create eco1_$name ($master)" }
    foreach {pin token} $pins {
        [find_iterm $inst $pin] connect [cone_net $token]
    }
    lappend new_insts $inst
}

# Connect the new flops' D pins, and move each changed register's D pin onto its new cone. The old
# nets keep their other loads; what is left without one is swept below.
set orphans {}
set rewired 0
foreach entry $eco_endpoints {
    lassign $entry key token
    if {[string first / $key] < 0} { error "eco1: output port $key changed, which this script does not rewire" }
    set iterm [key_iterm $key]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set orphans [$old getName] $old
    }
    $iterm connect [cone_net $token]
    incr rewired
}
puts "eco1: [llength $eco_new_flops] flops and [llength $eco_cells] cone cells created, $rewired D pins connected"

# Sweep the logic that lost its last load, with the diodes on its nets. Clock-tree cells, taps,
# macros, flops and cells held by dont_touch stay. The repairs used clock buffers on data nets too,
# so a cell is kept as part of the tree by the type of its nets, never by its master.
set removed_cells {}
set removed_nets 0
set pending [dict values $orphans]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$block findNet [$net getName]] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads {}
    set diodes {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set used 1 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set used 1 } }
                if {[llength [[$iterm getNet] getBTerms]]} { set used 1 }
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend pending $input }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach diode $diodes { lappend removed_cells [$diode getName]; odb::dbInst_destroy $diode }
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "eco1: swept [llength $removed_cells] cells and $removed_nets nets left without a load"

# Place each new cell at the mean of its nets, a net counting once at the centre of its release
# pins, and new neighbours at their own places, until the places settle
set anchors {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $anchors [$net getName]]} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[lsearch -exact $new_insts $cell] >= 0} continue
            lassign [iterm_point $other] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs]} {
            dict set anchors [$net getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set positions {}
foreach inst $new_insts { dict set positions $inst {} }
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[dict exists $anchors [$net getName]]} {
                lassign [dict get $anchors [$net getName]] x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ![dict exists $positions $cell] || [dict get $positions $cell] eq ""} continue
                lassign [dict get $positions $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Open room where the new cells go: fill cells within a few sites and a row of each place
set rows [$block getRows]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach inst $new_insts {
    set place [dict get $positions $inst]
    if {$place eq ""} { error "eco1: no place found for [$inst getName]" }
    lassign $place x y
    $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
    $inst setPlacementStatus PLACED
}
puts "eco1: [leave_macros $new_insts $halo] new cells planned on a macro or its halo moved beside it"
puts "eco1: [spread_cells $new_insts $eco1_density] new cells moved to bins under [expr {round(100 * $eco1_density)}]% density"
set filled [llength [lmap inst [$block getInsts] { expr {[is_fill $inst] ? $inst : [continue]} }]]
set fill_removed [open_room $new_insts]
puts "eco1: [llength $fill_removed] fill cells taken out where the new cells go"

# Legalize the new cells with every release cell locked
set skip {}
foreach inst $new_insts { dict set skip [$inst getName] 1 }
lappend fill_removed {*}[legalize $skip $build/eco1_legalize]
set displacement 0.0
foreach inst $new_insts {
    lassign [dict get $positions $inst] x y
    lassign [$inst getLocation] px py
    set displacement [expr {$displacement + abs($px - $x) / 1000.0 + abs($py - $y) / 1000.0}]
}
puts [format "eco1: %d new cells legalized, mean distance from the planned place %.1f um" [llength $new_insts] \
    [expr {$displacement / max(1, [llength $new_insts])}]]

# Hang each new flop on the nearest release flop's clock, reset and scan enable nets
set nearest {}
foreach item $new_flops {
    lassign $item inst pins
    lassign [iterm_point [$inst findITerm Q]] x y
    foreach {pin token} $pins {
        if {![string match group:* $token]} continue
        set group [string range $token 6 end]
        set best ""
        set best_distance 1e30
        foreach name [dict get $eco_reference_groups $group] {
            set candidate [$block findInst $name]
            if {$candidate eq "NULL"} { error "eco1: no reference flop $name" }
            lassign [iterm_point [$candidate findITerm $pin]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
        [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
        if {$pin eq "CLK"} {
            [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
            dict set nearest $inst $best
        }
        puts [format "eco1: clock sink %s/%s on net %s of %s (%.1f um away)" [$inst getName] $pin \
            [[[$best findITerm $pin] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}

# Stitch the new flops of each clock into the chain of the nearest release flop on that clock, behind
# it. A synchronizer stage, a flop whose chain enters a partition next, and a chain end are passed over.
set by_clock {}
foreach item $new_flops {
    set inst [lindex $item 0]
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
set stitched {}
dict for {clock flops} $by_clock {
    set ordered [serpentine $flops 12.0]
    lassign [iterm_point [[lindex $ordered 0] findITerm Q]] x y
    set candidates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $twins] || [lsearch -exact $flops $inst] >= 0} continue
        if {[lsearch -exact $new_insts $inst] >= 0 || [string match *stage_* [$inst getName]]} continue
        lassign [iterm_point [$inst findITerm Q]] cx cy
        lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
    }
    set after ""
    foreach entry [lsort -real -index 0 $candidates] {
        set inst [lindex $entry 1]
        if {[clock_root [$inst findITerm CLK]] ne $clock} continue
        if {[catch {next_scan_load [[$inst findITerm Q] getNet]} next]} continue
        lassign $next kind item
        if {$kind ne "flop" || [string match *stage_* [$item getName]]} continue
        set after $inst
        break
    }
    if {$after eq ""} { error "eco1: no release flop on $clock to stitch the new flops behind" }
    set scd [$item findITerm SCD]
    set net [$scd getNet]
    $scd disconnect
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    $scd connect $net
    puts "eco1: scan, [llength $ordered] new flops on $clock stitched between [$after getName] and [$item getName]"
    lappend stitched $clock [llength $ordered] [$after getName]
}

# Supplies of the new cells. The H-tree's buffers are dont_touch, which global_connect passes over.
proc connect_supplies {} {
    set held [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
    foreach inst $held { $inst setDoNotTouch 0 }
    global_connect
    foreach inst $held { $inst setDoNotTouch 1 }
}
connect_supplies
step_time patch $step_started
write_db $build/eco1_placed.odb
puts "eco1: wrote $build/eco1_placed.odb"
puts "eco1: netlist patch, [llength $new_insts] cells added, [llength $removed_cells] removed, [llength $fill_removed] fill cells taken out"

# Repair slew, capacitance, setup and hold on the patch alone, with the release's ECO margins
# (flow/hcm/eco.tcl). Every release cell and every net that the patch leaves alone is held, so
# that the repairs resize and buffer only the new logic and the nets that it touches.
set step_started [clock seconds]
estimate_parasitics -placement
if {$spef_pattern ne ""} { foreach corner $session_corners { read_spef -corner $corner [string map [list @ $corner] $spef_pattern] } }
lassign [worst_slacks] setup hold setup_tns hold_tns
puts [format "eco1: after the patch, worst setup %.3f ns (TNS %.3f) at slow, worst hold %.3f ns (TNS %.3f) at fast" \
    $setup $setup_tns $hold $hold_tns]
puts "eco1: after the patch, [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit at slow"
report_setup eco1_patch $build/eco1_patch.setup.rpt
set pins_patch [net_pins]

# The new flops' clock, reset and scan enable nets are the tree's and the release's: they are held too
set held_names {}
foreach item $new_flops {
    foreach pin {CLK RESET_B SET_B SCE} {
        set iterm [[lindex $item 0] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set held_names [[$iterm getNet] getName] 1 }
    }
}
set held_nets {}
set free_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {[dict exists $held_names $name] || ([dict exists $pins_before $name] && [dict exists $pins_patch $name]
            && [dict get $pins_before $name] eq [dict get $pins_patch $name])} {
        $net setDoNotTouch 1
        lappend held_nets $net
    } else {
        dict set free_nets $name $net
    }
}

# Release cells are held, except the loads on the free nets, which the resizer must be able to put
# behind a buffer (a held load stops it with RSZ-3006). A release cell that it resizes all the same
# gets its master back after the repair.
set loads {}
dict for {name net} $free_nets {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { dict set loads [[$iterm getInst] getName] 1 } }
}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $skip $name] || [dict exists $loads $name] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set before_repair [cell_places]
# A placed start has no clock tree, so its timing says nothing, and a trial on it skips the repair
if {$tree} {
    foreach port $eco_free_inputs { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    foreach port $eco_free_inputs { set_case_analysis 0 [get_ports $port] }
    # Pin swaps and gate clones would rewire the held release cells' own nets (ODB-0372)
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin
}
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set reverted 0
dict for {name place} $before_repair {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $skip $name]} continue
    if {[[$inst getMaster] getName] ne [lindex $place 3]} {
        $inst swapMaster [$db findMaster [lindex $place 3]]
        incr reverted
    }
}
puts "eco1: repair, $reverted resized release cells given their masters back"

# Legalize the repair's cells and the resized new cells, release cells locked
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 3] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        dict set skip $name 1
    }
}
puts "eco1: repair, [leave_macros $repaired $halo] of its cells moved off the macros and their halos"
puts "eco1: repair, [spread_cells $repaired $eco1_density] of its cells moved to bins under [expr {round(100 * $eco1_density)}]% density"
set opened [open_room $repaired]
lappend fill_removed {*}$opened
puts "eco1: repair, [llength $opened] more fill cells taken out beside its cells"

# The resizer's repeaters on long nets can land in the channels between the macros, whose rows hold
# the port buffers; the legalizer may then look further than its default for a free site
lappend fill_removed {*}[legalize $skip $build/eco1_legalize_repair {600 150}]
puts "eco1: repair, [llength $repaired] cells added or resized"
estimate_parasitics -placement
lassign [worst_slacks] setup hold setup_tns hold_tns
puts [format "eco1: after the repair on the placement estimate of every net, worst setup %.3f ns (TNS %.3f) at slow, worst hold %.3f ns (TNS %.3f) at fast" \
    $setup $setup_tns $hold $hold_tns]
report_check_types -max_slew -max_capacitance -violators > $build/eco1_patch.electrical.rpt
step_time repair $step_started

# Fill the sites left open, where the start was filled
set step_started [clock seconds]
if {$filled} { filler_placement -prefix ECO1_FILL_ $fill_cells }
# The release placed the top's cells with padding on its tie cells alone (flow/hcm/route_antennas.tcl),
# so the check asks for no more
set_placement_padding -global -left 0 -right 0
check_placement -verbose
set_placement_padding -global -left 1 -right 1
connect_supplies
lassign [moved_cells $places_start] moved removed resized
set release_removed [lmap name $removed { expr {$name in $fill_removed ? [continue] : $name} }]
puts "eco1: release cells moved [llength $moved], resized [llength $resized], removed [llength $release_removed] besides [llength $fill_removed] fill cells"
if {[llength $moved]} { error "eco1: release cells moved: [lrange $moved 0 9]" }
if {[llength $resized]} { error "eco1: release cells resized: [lrange $resized 0 9]" }

# Route the touched nets again: their wires go, and their guides come from the incremental route
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
set stream [open $build/eco1_patch.nets w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
# The patch is global-routed in full, with every untouched net's guides put back after. An incremental
# global route (global_route -start_incremental before the patch, -end_incremental here) stopped with
# signal 11 in GlobalRouter::updateDirtyRoutes on this patch of 1,800 cells and 10,900 fill cells.
if {$guided} {
    destroy_wires [dict values $touched]
    foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    # Only the touched nets keep these routes, so congestion elsewhere is left to the restored guides.
    # The hub overflows once the patch is in, and 50 rounds of rerouting sent 240 of the touched nets
    # round the die (run E3: up to 7.1 mm of wire for 0.42 mm between the pins, setup -24 ns after
    # extraction), so the first routes are kept and the router resolves the overflow.
    global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $build/eco1_global_route.congestion.rpt

    # Timing on the global routes of every net; the start's extraction would hide the touched nets'
    # new routes
    estimate_parasitics -global_routing
    lassign [worst_slacks] setup hold setup_tns hold_tns
    puts [format "eco1: at global routing, worst setup %.3f ns (TNS %.3f) at slow, worst hold %.3f ns (TNS %.3f) at fast, %d slew pins" \
        $setup $setup_tns $hold $hold_tns [sta::max_slew_violation_count]]
    report_setup eco1_global_route $build/eco1_global_route.setup.rpt
    set restored [restore_guides $saved_guides $touched]
    puts "eco1: [dict size $touched] nets to route again, $restored keep their guides and wires"
} else {
    puts "eco1: [dict size $touched] nets touched; the start has no global routes, so nothing is routed"
}
step_time fill_and_global_route $step_started

# Cells and nets of the patch, for the later steps and the frozen check
set stream [open $build/eco1_patch.cells w]
foreach name $removed { puts $stream "removed $name" }
foreach inst [$block getInsts] {
    if {![dict exists $places_start [$inst getName]]} { puts $stream "added [$inst getName] [[$inst getMaster] getName]" }
}
close $stream
write_db $build/eco1_patch.odb
puts "eco1: wrote $build/eco1_patch.odb"
step_time total $started
