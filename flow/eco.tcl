# Irwell-OPC post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(IRWELL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Count pins over their transition limit
# The limit is 100 ps on data pins and 75 ps on clock pins, both from the SDC.
proc slew_report {channel label} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    clock_emit $channel "slew $label: [regexp -all {VIOLATED} $text] pins over their limit"
    clock_emit $channel [string trim $text]
}

# Time the routed wires
# The flow's repairs saw estimated wires, so the extraction finds a few hold and slew misses that they left. It is
# read from the SPEF of flow/eco_extract.tcl, because extracting here would rewrite the wires that the route keeps.
set spef $::env(OBJECTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
    error "eco: $spef is missing"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
slack_report $report "before the ECO"
hold_report $report "before the ECO"
slew_report $report "before the ECO"

eco_snapshot

# Repair the clock nets over 75 ps on the extracted wires
# The tree was sized on placement estimates, and global routing made some of its nets long: on run a0-route-4 seven
# nets drove pins at 91 to 123 ps at SS, of 150 to 280 um of wire on M5 to M7, or of 77 um on M2 and M3. The slow
# loads of such a net are grouped, each group within 40 um. A group whose centre lies 10 um or more from the driver
# gets a buffer halfway to it, which drives that group alone, so that each half carries half the wire; the changed
# net is routed again from the global route, which keeps clock nets on M5 and above. A group nearer than that gets
# the largest driver. The property is in the SDC's unit (ps).
proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew]} {
            error "eco: no $property at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set clock_limit 75.0
set slow_load 70.0
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set clock_upsized 0
set clock_buffers 0
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set worst 0.0
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [pin_slew [iterm_pin $iterm]]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slow_load} {
            lappend slow $iterm
        }
    }
    if {$worst > $clock_limit} {
        lappend slow_nets [list $net $worst $slow]
    }
}
foreach item $slow_nets {
    lassign $item net worst slow
    set driver [[$net getFirstOutput] getInst]
    lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
    set upsize 0
    set groups [clock_load_groups $slow $from_x $from_y [expr {40 * $dbu}]]
    foreach group $groups {
        lassign [clock_group_centre $group] to_x to_y
        set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
        if {$distance < 10.0} {
            set upsize 1
            continue
        }
        set name "clkeco_$clock_buffers"
        set buffer [odb::dbInst_create $block $clock_master $name]
        $buffer setSourceType TIMING
        $buffer setLocation [expr {int(($from_x + $to_x) / 2)}] [expr {int(($from_y + $to_y) / 2)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clknet_eco_$clock_buffers"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr clock_buffers
        clock_emit $report [format "eco: %s at %.1f ps, %d slow loads %.1f um away behind %s" [$net getName] $worst \
            [llength $group] $distance $name]
    }
    if {$upsize && [[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_SL" && [string match BUFx* [[$driver getMaster] getName]]} {
        replace_cell [get_cells [$driver getName]] BUFx24_ASAP7_75t_SL
        incr clock_upsized
        clock_emit $report [format "eco: %s at %.1f ps, %s upsized to BUFx24" [$net getName] $worst [$driver getName]]
    }
}
clock_emit $report "eco: [llength $slow_nets] clock nets over $clock_limit ps, $clock_buffers buffers added, $clock_upsized drivers upsized"

# Time the edited clock nets on estimates, and every other net on the extraction
# The resizer works only on parasitics that are current. The new and split nets keep the estimate, and every net
# whose pins did not change keeps the extracted figures.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
slew_report $report "after the clock repair"

# Repair slew and hold on the extracted wires
# The slew margin keeps data pins a few ps clear of the 100 ps limit at SS.
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose

# Place and route the changes
eco_place $report

# Stop before the route when asked, keeping the placed edits for a look at the cells around them
if {[info exists ::env(IRWELL_ECO_STOP)] && $::env(IRWELL_ECO_STOP) eq "route"} {
    write_db $::env(IRWELL_ECO_PLACED)
    clock_emit $report "eco: stopped before the route, placed database $::env(IRWELL_ECO_PLACED)"
    close $report
    exit
}
eco_route $report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Report on the new wires
# The database is written first, since the extraction rewrites its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
slack_report $report "after the ECO"
hold_report $report "after the ECO"
slew_report $report "after the ECO"
repair_count $report
close $report
