# Irwell-OPC placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IRWELL_STAGE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out [open $::env(IRWELL_REPORT) w]

proc emit {channel text} {
    puts $text
    puts $channel $text
}

emit $out "Irwell-OPC placement: $::env(IRWELL_STAGE), SDC [file tail $::env(SDC_FILE)], estimated parasitics"

# Report slack by clock and corner
foreach corner {slow fast} {
    foreach clock {clk_shader clk_fabric} {
        foreach side {max min} {
            set ends [find_timing_paths -path_group $clock -corner $corner -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [$end slack]}]
            }
            set worst [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay $side] 0]
            set worst_slack [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
            emit $out [format "slack %-5s %-4s %-10s WNS %8s ps  TNS %10.1f ps  failing %6d" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst_slack [sta::time_sta_ui $total] [llength $ends]]
        }
    }
}

# Count cells
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 scan_flops 0 buffers 0 macros 0 taps 0 area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts taps
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    dict incr counts logic
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight]}]
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {[dict get $counts area] / double($dbu * $dbu)}]
emit $out [format "cells %d (flops %d, scan %d, buffers %d), macros %d, taps and fill %d" [dict get $counts logic] \
    [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts buffers] [dict get $counts macros] \
    [dict get $counts taps]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    }
}
emit $out [format "area cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Report the worst shader path
with_output_to_variable path { report_checks -corner slow -path_group clk_shader -fields {fanout cap slew} -digits 1 }
emit $out $path

# Report the arbiter to slice 3 command paths
set to_pins [get_pins slice*3*.u_slice.bank*.u_bank.command_*/D]
emit $out "slice 3 bank command registers: [llength $to_pins]"
with_output_to_variable path [list report_checks -corner slow -to $to_pins -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1]
emit $out $path

# Report every path group
with_output_to_variable path { report_checks -corner slow -digits 1 -format end }
emit $out $path

close $out
