# Irwell-OPC post-route Vt swap
# A data pin that the ECO's routed wires drive within 5 ps of its 100 ps limit, or over it, gets a driver of the
# same size in SLVT. The two flavours of a cell share their layout apart from the threshold implant, so the wires
# stay as routed and only the timing changes. On run a0-eco-5, wire50073/A stayed at 102.9 ps at SS: the upsizing
# of its driver before the route found no room within 1 um and was undone. The 5 ps cover sign-off's own
# extraction, which read 98.2 ps at wire49981/A on that run.

# The B0 ECO runs the same pass on its routed database, with B0's constraints and its 75 ps limit: IRWELL_VT_FROM,
# IRWELL_VT_SPEF, IRWELL_VT_TO, IRWELL_VT_LIMIT and IRWELL_VT_REPORT name its stages, limit (ps) and report.

source $::env(SCRIPTS_DIR)/load.tcl
proc vt_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set vt_from [vt_setting IRWELL_VT_FROM 5_4_eco_clock]
set vt_to [vt_setting IRWELL_VT_TO 5_5_eco_vt]
set vt_limit [vt_setting IRWELL_VT_LIMIT 100]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_design $vt_from.odb
set block [ord::get_db_block]

set spef [vt_setting IRWELL_VT_SPEF $::env(OBJECTS_DIR)/$vt_from.spef]
if {![file exists $spef]} {
    error "eco_vt: $spef is missing"
}
read_routed_timing $spef $::env(IRWELL_SDC)
set report [open [vt_setting IRWELL_VT_REPORT $::env(REPORTS_DIR)/$vt_to.txt] w]

# Check that two masters share their layout: size, and every pin's shapes
proc same_layout {from to} {
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
        return 0
    }
    foreach mterm [$from getMTerms] {
        set other [$to findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set others {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $others]} {
            return 0
        }
    }
    return 1
}

# The limit is lowered by the margin for the search only
set_max_transition [expr {$vt_limit - 5}] [current_design]
set before [slew_violator_iterms]
set_max_transition $vt_limit [current_design]
clock_emit $report "eco_vt: [llength $before] pins within 5 ps of their $vt_limit ps limit or over it on the ECO's routed wires"
set swapped 0
set ::vt_swapped [dict create]
set drivers [dict create]
foreach iterm $before {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] > 0} {
        clock_emit $report "eco_vt: $pin is driven by port [[lindex [$net getBTerms] 0] getName], left to its input transition"
        continue
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "eco_vt: no driver for the slew violator $pin"
    }
    if {[$net getSigType] eq "CLOCK"} {
        clock_emit $report "eco_vt: $pin is on clock net [$net getName], left to the tree"
        continue
    }
    dict set drivers [[[$net getFirstOutput] getInst] getName] $pin
}
dict for {name pin} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} {
        clock_emit $report "eco_vt: $name ([$master getName]) drives $pin and is SLVT already, kept"
        continue
    }
    set twin [[ord::get_db] findMaster $faster]
    if {$twin eq "NULL" || ![same_layout $master $twin]} {
        error "eco_vt: $faster is missing or differs in layout from [$master getName]"
    }
    # A faster driver shortens every hold path through it: on run b0-route-2, 529 such swaps left two hold misses
    # of -1.0 ps at FF. A driver whose output has under 5 ps of hold slack is kept.
    set output_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold_slack [get_property [lindex $output_pins 0] slack_min]
    if {$hold_slack ne "" && $hold_slack < 5.0} {
        clock_emit $report [format "eco_vt: %s drives %s and has %.1f ps of hold slack, kept" $name $pin $hold_slack]
        continue
    }
    replace_cell [get_cells $name] $faster
    dict set ::vt_swapped $name [$master getName]
    clock_emit $report "eco_vt: $name [$master getName] to $faster for $pin"
    incr swapped
}
clock_emit $report "eco_vt: $swapped drivers swapped to SLVT"

# List the combinational cells on the worst path of each setup miss at SS, with the output pin on that path
# Path ends die with the next timing update, so the names are read before any swap.
proc setup_miss_cells {block margin} {
    set cells [dict create]
    foreach clock {clk_shader clk_fabric} {
        foreach end [find_timing_paths -path_group $clock -scenes slow -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            foreach point [lrange [[$end path] pins] 1 end] {
                if {[sta::is_clock $point]} break
                if {[$point is_top_level_port] || [sta::pin_direction $point] ne "output"} continue
                set inst [$block findInst [get_full_name [$point instance]]]
                if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
                    dict set cells [$inst getName] [get_full_name $point]
                }
            }
        }
    }
    return $cells
}

# Swap the cells on the worst paths of setup misses at SS to SLVT, in up to three passes
# On run a0-rebuild-1 the ECO's routed database missed setup at SS by up to 30.6 ps on three bank command paths from
# the arbiter, which are chains of buffers across the block. Sign-off then read 10.3 ps less than the flow on a scan
# input path (OCV derates on the clock paths), so the margin is 15 ps. Registers keep their flavour, and a cell whose
# output has under 20 ps of hold slack is kept, so that no hold path gets short.
set setup_margin 15.0
set hold_guard 20.0
for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [setup_miss_cells $block $setup_margin]
    set changed 0
    set guarded 0
    dict for {name pin} $cells {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} continue
        set hold_slack [get_property [get_pins $pin] slack_min]
        if {$hold_slack ne "" && $hold_slack < $hold_guard} {
            incr guarded
            continue
        }
        set twin [[ord::get_db] findMaster $faster]
        if {$twin eq "NULL" || ![same_layout $master $twin]} {
            clock_emit $report "eco_vt: $name ([$master getName]) has no SLVT twin of the same layout, kept"
            continue
        }
        replace_cell [get_cells $name] $faster
        dict set ::vt_swapped $name [$master getName]
        incr changed
    }
    clock_emit $report "eco_vt: setup pass $pass, [dict size $cells] cells on the worst paths of misses under\
        $setup_margin ps at SS, $changed swapped to SLVT, $guarded kept for hold slack under $hold_guard ps"
    if {$changed == 0} break
}

# Undo the swaps that left a hold path short
# The guards above read hold slack before the swaps, and a swap speeds up the cell by more than its guard: on run
# b0-fix-2 the swaps of the drivers and the setup passes left one hold miss of -0.4 ps at FF with B0's constraints
# (the slew pass had swapped a hold buffer, hold53984, an HB4xp67). A swapped cell whose output has under 2 ps of hold
# slack after every swap goes back to its flavour, and the check repeats until none is left. On A0's run a0-port-2
# the Vt stage left 2.5 ps of hold at FF, so no A0 swap goes back.
set hold_floor 2.0
for {set round 1} {$round <= 5} {incr round} {
    set undone 0
    dict for {name master} $::vt_swapped {
        set output_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set hold_slack [get_property [lindex $output_pins 0] slack_min]
        if {$hold_slack eq "" || $hold_slack >= $hold_floor} continue
        replace_cell [get_cells $name] $master
        dict unset ::vt_swapped $name
        clock_emit $report [format "eco_vt: %s back to %s, %.1f ps of hold slack after the swaps" $name $master \
            $hold_slack]
        incr undone
    }
    if {$undone == 0} break
}
clock_emit $report "eco_vt: [dict size $::vt_swapped] cells in SLVT after the hold check"

slack_report $report "after the Vt swap"
hold_report $report "after the Vt swap"
set after [slew_violator_iterms]
clock_emit $report "eco_vt: [llength $after] pins over their limit after the Vt swap"
foreach iterm $after {
    clock_emit $report "eco_vt: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its limit"
}
orfs_write_db $::env(RESULTS_DIR)/$vt_to.odb
orfs_write_sdc $::env(RESULTS_DIR)/$vt_to.sdc
close $report
