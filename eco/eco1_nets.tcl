# Signal nets of the ECO's start database

read_db $::env(ECO1_START)
set nets 0
set stream [open $::env(ECO1_NETS) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $stream [$net getName]
    incr nets
}
close $stream
puts "eco1: $nets signal nets of $::env(ECO1_START) in $::env(ECO1_NETS)"
