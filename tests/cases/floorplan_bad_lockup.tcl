# Bad floorplan: a partition chain entered without its lockup latch, a tie net named after a
# port, and a cell in the halo beside a partition's link pins

# Removes the lockup latch in front of u_partition_2's scan_in[1], so that the chain runs from a
# top flop straight into the partition, and gives a tie-low net the name of scan_out[0], which
# synthesis gave the top's constant net; the port's own net, which repair may have named after
# the port, takes another name first. Writes the result for the floorplan check, which must fail
# on both.
source flow/lib/load.tcl
read_libraries {slow}
read_db build/hcm/3_place.odb
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_u_partition_2_chain_1]
if {$latch eq "NULL"} { error "case: no latch scan_lockup_u_partition_2_chain_1" }
set before [[$latch findITerm D] getNet]
set after [[$latch findITerm Q] getNet]
set loads [lmap iterm [$after getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
odb::dbInst_destroy $latch
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $before
}
odb::dbNet_destroy $after
puts "case: removed scan_lockup_u_partition_2_chain_1, [llength $loads] loads moved to [$before getName]"

set tie NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_tie_cell} continue
    set net [[$inst findITerm LO] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        set tie $net
        break
    }
}
if {$tie eq "NULL"} { error "case: no tie-low net" }
set old_name [$tie getName]
set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
if {[$port_net getName] eq "scan_out\[0\]"} { $port_net rename "scan_out_0_port" }
$tie rename "scan_out\[0\]"
if {[$tie getName] ne "scan_out\[0\]"} { error "case: the tie-low net kept its name [$tie getName]" }
puts "case: renamed the tie-low net $old_name to scan_out\[0\]"
# A cell of the hub moved into the channel below u_partition_1, 10 um from the middle of its south
# face's pins, where the links need their routing room
set partition [$block findInst u_partition_1]
set xs {}
foreach iterm [$partition getITerms] {
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [[$partition getBBox] yMin]} { lappend xs [$pin xMin] }
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {[[$partition getBBox] yMin] - 10 * [$block getDbUnitsPerMicron]}]
set moved NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $kit_tap_cell && [$inst getPlacementStatus] eq "PLACED"} { set moved $inst; break }
}
$moved setLocation $x $y
puts "case: moved [$moved getName] to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), below u_partition_1's link pins"
write_db build/hcm/floorplan_bad_lockup.odb
