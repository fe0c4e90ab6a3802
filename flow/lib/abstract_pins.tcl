# The cell pins on each port's net, for the abstract's antenna values (scripts/sram_views.py
# --pins): one line a port, its name and direction, then master/pin for every cell pin on its net

proc write_port_pins {file} {
    set stream [open $file w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            puts $stream "[$bterm getName] SUPPLY"
            continue
        }
        set line [list [$bterm getName] [$bterm getIoType]]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend line "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            }
        }
        puts $stream [join $line " "]
    }
    close $stream
}
