# Irwell-OPC routed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_report.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
set mode $::env(IRWELL_MODE)
read_sdc [file join $::env(PROJECT_ROOT) constraints $mode.sdc]

# Annotate both corners from the final extraction
# Each corner reads the file on its own, so that the fast corner is not timed with the slow one's annotation.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    error "report: $spef is missing"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set report [open $::env(IRWELL_REPORT) w]
clock_emit $report "Irwell-OPC routed: 6_final.odb, mode $mode, extracted parasitics"
slack_report $report "in mode $mode"
clock_report $report "in mode $mode"
hold_report $report "in mode $mode"
repair_count $report

# Report the worst paths
foreach corner {slow fast} {
    foreach side {max min} {
        with_output_to_variable path { report_checks -scenes $corner -path_delay $side -fields {fanout cap slew} -digits 1 }
        clock_emit $report $path
    }
}

# Report area and utilization
with_output_to_variable area { report_design_area }
clock_emit $report $area
close $report
