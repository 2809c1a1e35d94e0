# Irwell-OPC placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(IRWELL_STAGE)]
puts "checks: reading [file tail $::env(SDC_FILE)] on [file tail $::env(IRWELL_STAGE)]"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set failures 0

# Check constraints
puts "checks: check_setup"
with_output_to_variable report { check_setup -verbose }
set report [string trim $report]
if {$report ne ""} {
    puts $report
    puts "checks: FAIL check_setup reports the items above"
    incr failures
} else {
    puts "checks: PASS check_setup is clean"
}

# Check supply pins
# The stored connection rules are applied first, because ORFS connects repair buffers only in its final report.
puts "checks: supply connectivity"
global_connect
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$floating < 10} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr floating
        }
    }
}
if {$floating} {
    puts "checks: FAIL $floating supply pins are not on their net"
    incr failures
} else {
    puts "checks: PASS every supply pin is on VDD or VSS"
}

# Check the grid
# M8 and M9 need a resistance first (PSM-0021). Before legalization cells sit off their rails, so they are legalized
# in this session only, and nothing is written back.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set stage [file tail $::env(IRWELL_STAGE)]
set legalized [expr {[string match 3_5* $stage] || [string match 3_place* $stage]}]
if {!$legalized} {
    detailed_placement
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "checks: FAIL $net grid: $message"
        incr failures
    } else {
        puts "checks: PASS $net grid is connected"
    }
}

# Check legality
if {$legalized} {
    if {[catch {check_placement -verbose} message]} {
        puts "checks: FAIL check_placement: $message"
        incr failures
    } else {
        puts "checks: PASS check_placement"
    }
}

if {$failures} {
    puts "checks: $failures checks failed"
    exit 1
}
puts "checks: all passed"
