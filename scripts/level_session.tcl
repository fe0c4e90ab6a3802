# One corner of a routed level with its extraction

# Sourced by a script that defines fail. open_final and read_signoff_mode need flow/lib/load.tcl.
# open_final opens the level's final database at one corner alone (with several loaded, a view of
# the fast corner would get the slow delays) and reads that corner's extraction.
proc open_final {role} {
    set corner ""
    foreach {name liberty_corner rules} $::kit_corners {
        if {$name eq $role} { set corner $liberty_corner }
    }
    if {$corner eq ""} { fail "corner $role is none of slow, typical, fast" }
    set ::final_spef $::build/6_final_$role.spef
    foreach file [list $::build/6_final.odb $::final_spef] {
        if {![file exists $file] || [file size $file] == 0} { fail "missing or empty $file" }
    }
    open_stage $::build/6_final.odb [list $role]
    set_session_corner
    set ::clock_tree_built 1
    read_spef $::final_spef
    return $corner
}

# Reads a mode's constraints as sign-off reads them, with scan_en held, once the parasitics are
# in, so that the port delays count from the extracted mean arrival; then reads the parasitics
# again after the loads that the constraints set
proc read_signoff_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    if {[catch { read_sdc constraints/$::level.$mode.sdc } message]} {
        fail "reading constraints/$::level.$mode.sdc: $message"
    }
    read_spef $::final_spef
}

# Corners of a block's outline, in dbu, without the closing repeat of the first
proc outline_corners {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [$point getX] [$point getY]]
    }
    if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
    return $corners
}
