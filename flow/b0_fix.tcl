# Irwell-OPC B0 later repair rounds, on the extraction of the routed ECO
# The first round times the nets that it makes on placement estimates. On run b0-route-3 that left 15 data pins over
# 75 ps at SS on the routed wires after the Vt swap (wire49941/A at 94.9 ps, on a 40 um net that a BUFx2 of the
# ECO drove), and one of those nets ran 38 um beside a leaf clock net on the next M2 track: it coupled 3.7 fF onto
# it, and the farthest flop clock pin there went from 47.7 to 60.7 ps at TT. This round reads the last round's
# extraction, resizes and buffers the nets still over the limit less the margin, repairs hold again, routes the
# nets that changed, and routes the nets that coupled onto clock nets again at twice the minimum spacing.
# B0_FROM names the routed database that it starts from (b0_eco, the first round), B0_TO the one that it writes
# (b0_fix), and B0_COUPLING_BASE the extraction against which coupling onto clock nets is compared (A0's). The third
# round starts from b0_fix and compares with the first round's extraction, so that it routes again only the nets
# whose coupling the second round raised. A round that finds nothing to change writes its database again as it was.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from b0_eco
set to b0_fix
if {[info exists ::env(B0_FROM)]} {
    set from $::env(B0_FROM)
    set to $::env(B0_TO)
}
read_db $::env(RESULTS_DIR)/$from.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] b0_common.tcl]
set block [ord::get_db_block]
set report [open $::env(B0_REPORT) w]
set spef $::env(OBJECTS_DIR)/$from.spef
if {![file exists $spef]} {
    error "$to: $spef is missing"
}
set coupling_base $::env(B0_SPEF)
if {[info exists ::env(B0_COUPLING_BASE)]} {
    set coupling_base $::env(B0_COUPLING_BASE)
}

b0_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
clock_emit $report "$to: $from.odb with $spef and $::env(B0_SDC)"
slack_report $report "before the round"
hold_report $report "before the round"
clock_emit $report "$to: [dict size [slow_drivers]] drivers of nets over the limit before the round"

# List the nets whose coupling onto a clock net grew by more than 1 fF from the base extraction
# scripts/spef_coupling.py compares the base extraction with the last round's and writes the aggressor, the clock
# net, and the coupling now and in the base, in fF.
set clock_list $::env(OBJECTS_DIR)/b0_clock_nets.txt
set file [open $clock_list w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $file [$net getName]
    }
}
close $file
set coupling $::env(REPORTS_DIR)/b0_coupling.txt
clock_emit $report [exec python3 [file join [file dirname [info script]] .. scripts spef_coupling.py] \
    --base $coupling_base --spef $spef --clock-nets $clock_list --threshold 1.0 --out $coupling]
set aggressors [dict create]
set file [open $coupling]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
        error "$to: unparsed coupling line: $line"
    }
    lassign $line name clock now before
    # The SPEF may escape a bracket that the database does not, or the other way round
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "$to: no net $name in $from.odb"
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set aggressors $name $net
    clock_emit $report "$to: $name couples $now fF onto $clock (base $before fF)"
}
close $file

eco_snapshot
eco_read_home $::env(B0_START)
b0_freeze $report

# Route the aggressors again at twice the minimum spacing
# The rule stays on them through the route (eco_route keeps the rules named in ::eco_kept_rules). A pin of each is
# connected again inside the incremental global route, so that it gives them new guides, and eco_route tears up
# their wires with the changed nets (::eco_extra_nets).
if {[dict size $aggressors] > 0} {
    # A later round reads a database that already holds the rule
    set rule [$block findNonDefaultRule b0_coupling]
    if {$rule eq "NULL"} {
        create_ndr -name b0_coupling -spacing {M2:M7 *2}
        set rule [$block findNonDefaultRule b0_coupling]
    }
    lappend ::eco_kept_rules b0_coupling
    dict for {name net} $aggressors {
        $net setNonDefaultRule $rule
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        lappend ::eco_extra_nets $net
    }
}
clock_emit $report "$to: [dict size $aggressors] nets routed again at twice the minimum spacing"

b0_resize $report $::env(B0_SLEW_MARGIN)
remove_fillers
set restored [legalize_resized]
clock_emit $report "$to: resized cells legalized, $restored of them back at their old size for want of room\
    or for the 2 um bound"
b0_parasitics $spef

# Buffer the nets that no drive could fix, and repair hold on the new delays
set before [llength [$block getInsts]]
repair_design -slew_margin [expr {100.0 * $::env(B0_SLEW_MARGIN) / 75.0}] -match_cell_footprint -verbose
clock_emit $report "$to: [expr {[llength [$block getInsts]] - $before}] buffers added for transition,\
    [dict size [slow_drivers]] slow drivers left"
clock_emit $report "$to: [b0_upsize_estimated 75.0 $::env(B0_ESTIMATE_MARGIN)] drivers of this round's nets upsized"
clock_emit $report "$to: [b0_hold_repair $::env(B0_HOLD_MARGIN) $::env(B0_SETUP_MARGIN)] cells added by\
    repair_timing -hold"
b0_edit_report $report $to "after the repair"
repair_count $report

# Write the database again, with its wires and fill, when the round changed nothing
set edits 0
foreach inst [$block getInsts] {
    if {![eco_is_physical [$inst getMaster]] && [eco_kind $inst] ne "unchanged"} {
        incr edits
    }
}
if {$edits == 0 && [dict size $aggressors] == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    clock_emit $report "$to: nothing to change, $from.odb written again as $to.odb"
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$to.sdc
    orfs_write_db $::env(RESULTS_DIR)/$to.odb
    close $report
    exit
}

b0_place_and_route $report $to $::env(REPORTS_DIR)/${to}_drc.rpt

# Take the rule off again; the wires keep the spacing that it gave them
dict for {name net} $aggressors {
    $net setNonDefaultRule NULL
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/$to.sdc
orfs_write_db $::env(RESULTS_DIR)/$to.odb
close $report
