# Irwell-OPC flat mode constraints

source [file join [file dirname [info script]] handoff_common.tcl]
source $::env(HANDOFF_SETTINGS)

# Read the block at SS alone, as sign-off reads each corner in a session of its own
# The port budgets then count from the register that sign-off picks at SS, where setup binds. With all three corners
# loaded, run a0-preload-4's flat SDC counted wb_valid's budget from another register, whose clock came 3.4 ps later,
# and read setup 3.45 ps under sign-off's.
read_block {SS}

# Read the mode as sign-off does
set mode $::env(HANDOFF_MODE)
read_mode $mode [dict get $handoff_modes $mode sdc] [dict get $handoff_modes $mode vars]

# Write it flat
set flat $::env(HANDOFF_OUT)/irwell_opc_$mode.sdc
write_sdc -no_timestamp -digits 6 $flat
say "wrote $flat"

# Write the views' copy without drivers
# write_timing_model would count an input's driving cell into every arc of that input, the clock's into all.
set file [open $flat]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {!$dropped} {
    error "handoff: $flat sets no driving cell, so the views' copy would equal it"
}
set views $::env(HANDOFF_OUT)/irwell_opc_${mode}_views.sdc
set file [open $views w]
puts $file "# irwell_opc $mode constraints for timing views, without set_driving_cell"
puts -nonewline $file [join $kept \n]
close $file
say "wrote $views without $dropped set_driving_cell commands"
