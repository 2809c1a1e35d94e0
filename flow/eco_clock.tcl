# Irwell-OPC post-route clock and hold pass
# The ECO's clock steps add buffers on placement estimates, and the routed wires to them can be far longer than the
# straight line. On run a0-rebuild-1 five clock pins were over 75 ps at SS after the ECO, every one the input of a
# buffer that the ECO had added: clkeco_8/A at 99.96 ps, and the inputs of four buffers of the port-register chains
# (clkport_62/A at 91.2 ps on about 110 um of wire for a 56 um straight line, and three at 77 ps). This pass repairs
# the clock nets once more on the extraction of the ECO's routed database, as the ECO does, and routes the new
# buffers. Their names start clkfix_, so that they differ from the ECO's. The SDC's driving cell drives the clock
# ports, so the nets of the ports are judged as well: on run a0-clock-1 the clk_shader port net drove the two root
# buffers at 96.1 and 83.0 ps at SS, and this pass now puts a buffer halfway between the pin and the farthest load
# (clock_port_buffer). The pass then delays the sinks of clk_shader that stand more than 70 ps before the latest on
# the extraction (clock_window_repair), whose buffers are named clkfixw_.
# Last, it repairs hold on the same parasitics: the ECO's hold repair times the clock nets that its own port and
# clock steps create on placement estimates, and on run a0-eco-6 the routed tree moved those leaves apart (3 hold
# misses at FF after the ECO's route, worst -8.6 ps). Every net is then extracted apart from the new ones of this
# pass. The pass routes once, and writes the database unchanged when it changed nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_routed_design 5_4_eco.odb
set block [ord::get_db_block]

# The ECO writes this SPEF from its routed database after writing the database, so the two match
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
    error "eco_clock: $spef is missing"
}
read_routed_timing $spef $::env(IRWELL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(REPORTS_DIR)/5_4_eco_clock.txt w]

# List the clock pins over 75 ps at either corner
proc clock_slow_pins {channel label} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [pin_slew [iterm_pin $iterm]]
            if {$slew > 75.0} {
                clock_emit $channel [format "eco_clock: %s %s/%s %.2f ps on %s" $label [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $slew [$net getName]]
                incr count
            }
        }
    }
    clock_emit $channel "eco_clock: $count clock pins over 75 ps $label"
    return $count
}
slack_report $report "before the clock pass"
hold_report $report "before the clock pass"
set slow_before [clock_slow_pins $report "before the clock pass"]

eco_snapshot
clock_net_repair $report fix

# Time the new clock nets on estimates and every other net on the extraction, then bring the early sinks into the
# window (clock_window_repair in flow/clock_report.tcl)
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
clock_window_repair $report fix $spef

# Count what a step changed since the snapshot
# The window step may also move a buffer to another net, or remove one, without adding a cell.
proc eco_clock_count {report label} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        switch [eco_kind $inst] {
            added { incr added }
            resized { incr resized }
        }
    }
    set changed [dict size [eco_changed_nets]]
    clock_emit $report "eco_clock: $added cells added, $resized resized and $changed nets changed $label"
    return [expr {$added + $resized + $changed}]
}
eco_clock_count $report "by the clock steps"

# Repair hold on the extraction and on the estimates of the clock steps' new nets
hold_report $report "before the hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose

# Route the new cells, or keep the database as it is when there were none
if {[eco_clock_count $report "by the clock pass with its hold repair"] > 0} {
    eco_place $report

    # Stop before the route when asked, keeping the placed edits
    if {[info exists ::env(IRWELL_ECO_STOP)] && $::env(IRWELL_ECO_STOP) eq "route"} {
        write_db $::env(IRWELL_ECO_PLACED)
        clock_emit $report "eco_clock: stopped before the route, placed database $::env(IRWELL_ECO_PLACED)"
        close $report
        exit
    }
    eco_route $report $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt
} else {
    global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_clock.sdc

# Report on the new wires
eco_extract $::env(OBJECTS_DIR)/5_4_eco_clock.spef
slack_report $report "after the clock pass"
hold_report $report "after the clock pass"
clock_slow_pins $report "after the clock pass"
clock_window_line $report "after the clock pass" [clock_sink_times]
repair_count $report
close $report
