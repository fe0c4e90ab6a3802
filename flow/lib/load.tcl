# Session setup shared by the OpenROAD stages

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] rc.tcl]

set level $::env(LEVEL)
set build build/$level
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# Report the session's corners to the constraints. A session of one corner takes its role, as
# sign-off does. A session that loads the slow and the fast corner together takes the role
# slow_fast, whose SRAM derates are set for setup at the slow corner and hold at the fast one
# (constraints/hcm.sram.sdc), since set_timing_derate takes no corner.
proc set_session_corner {} {
    set corners $::session_corners
    if {[llength $corners] == 1} {
        set role [lindex $corners 0]
    } elseif {[lsort $corners] eq {fast slow}} {
        set role slow_fast
    } else {
        error "set_session_corner: no role for the corners $corners"
    }
    foreach {name corner rules} $::kit_corners {
        if {$name eq [lindex $corners 0]} { set ::env(SIGNOFF_CORNER) $corner }
    }
    set ::env(SIGNOFF_ROLE) $role
}

# Read the kit, the macros' run-time views and the level's own blocks
proc read_libraries {{corners {slow fast}}} {
    set names {}
    foreach {name corner rules} $::kit_corners { if {$name in $corners} { lappend names $name } }
    define_corners {*}$names
    set ::session_corners $names
    foreach {name corner rules} $::kit_corners {
        if {$name ni $names} continue
        read_liberty -corner $name [kit_liberty $corner]
        foreach view [level_liberty $name $corner] { read_liberty -corner $name $view }
    }
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach view [level_lefs] { read_lef $view }
}

proc set_parasitics {} {
    foreach corner $::session_corners {
        foreach {name liberty_corner extraction} $::kit_corners {
            if {$name ne $corner} continue
            set_rc_from_rules $corner $::kit_rules_dir/rules.openrcx.sky130A.$extraction.calibre \
                $::kit_corner_lef_dir/sky130_fd_sc_hd__$extraction.tlef
            set_wire_rc -corner $corner -signal -layers $::signal_rc_layers
            set_wire_rc -corner $corner -clock -layers $::clock_rc_layers
        }
    }
}

# Read the level's constraints in the named mode; the flow leaves scan_en free
proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::flow_scan_free 1
    read_sdc constraints/$::level.$mode.sdc
}

proc open_stage {database {corners {slow fast}}} {
    read_libraries $corners
    read_db $database
    set_parasitics
}
