# Irwell-OPC post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_routed_design 5_3_fillcell.odb
set block [ord::get_db_block]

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
read_routed_timing $spef $::env(IRWELL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
slack_report $report "before the ECO"
hold_report $report "before the ECO"
slew_report $report "before the ECO"

eco_snapshot

# Bring the groups of port registers to their clock's mean arrival
# Sign-off holds the registers on port paths within 50 ps of their clock's mean arrival at every corner. The tree
# builder balances a gate's own subtree only coarsely against the free branches: on run a0-route-4 the operand
# registers behind slice 0's output gate arrived 60 ps after the mean of the port registers of clk_shader at SS (the
# gate hangs from a leaf of the clk_shader tree, and three buffer levels follow it), and slice 1's 47 ps before it.
# Each port register belongs to a group: the clock gate above it, or else the driver of its clock net. A group more
# than 30 ps after the mean is hung from a net up its clock path through a chain of BUFx12, spread evenly from that
# net's driver to the group's clock input; the net and the length of the chain are those that bring the group
# nearest the mean. A group more than 30 ps before the mean gets a chain on its own net. The first buffer and the
# wires are counted at 30 ps and each further buffer at 25 ps: a trial of this step on run a0-route-4 measured 26 ps
# for a BUFx12 halfway along 79 um at SS. Nets over the 75 ps clock limit are not used, and no hop of a chain is
# longer than 60 um. On run a0-eco-5 this step hung slice 0's write-back gate from clknet_split_2_2 (102.9 ps at
# its loads, split later by the clock repair): the stage's estimate put those registers 10 ps after the mean and
# sign-off 47 ps, with one of them 51.0 ps after, the only port register over the window.

# Find the registers on port paths: those that capture from an input or launch to an output, in functional operation
# Scan ports are left out, since the functional mode holds them constant. Names are the database's.
proc port_registers {} {
    set scan [get_ports {scan_en scan_mode scan_in* scan_out*}]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {$port ni $scan} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {$port ni $scan} {
            lappend outputs $port
        }
    }
    # The paths of one search are read before the next, which frees them
    set regs [dict create]
    foreach search {to from} {
        if {$search eq "to"} {
            set paths [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 20 \
                -unique_paths_to_endpoint]
        } else {
            set paths [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1]
        }
        foreach path $paths {
            foreach end {startpoint endpoint} {
                set pin [get_property $path $end]
                if {[get_property $pin is_port]} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                    dict set regs [$inst getName] 1
                }
            }
        }
    }
    return $regs
}
proc gate_registers_below {net} {
    set out {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            # The tree's dummy loads (clkload*) drive nothing
            set below [[$load findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend out {*}[gate_registers_below $below]
            }
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            lappend out $load
        }
    }
    return $out
}
# Read a net's worst slew at its loads
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [pin_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
    }
    return $worst
}
# Put a chain of BUFx12 between a clock net and a clock input, spread evenly from the net's driver to the input
proc clock_chain {source clock_pin count first} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    lassign [[$source getFirstOutput] getAvgXY] found from_x from_y
    lassign [$clock_pin getAvgXY] found to_x to_y
    $clock_pin disconnect
    set net $source
    for {set k 1} {$k <= $count} {incr k} {
        set index [expr {$first + $k - 1}]
        set buffer [odb::dbInst_create $block $master "clkport_$index"]
        $buffer setSourceType TIMING
        $buffer setLocation [expr {int($from_x + ($to_x - $from_x) * $k / ($count + 1.0))}] \
            [expr {int($from_y + ($to_y - $from_y) * $k / ($count + 1.0))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "clknet_port_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
}
proc clock_pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "eco: no clock arrival at $name"
    }
    return $arrival
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc register_clock {name} {
    set keys [dict keys [clock_arrivals [get_pins $name/CLK] max]]
    if {[llength $keys] == 0} {
        error "eco: no clock reaches $name"
    }
    return [lindex [split [lindex $keys 0] ,] 0]
}
# Report the port registers' arrivals by clock, and return each clock's mean
proc port_skew_report {channel port_regs label} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach reg $port_regs {
        dict lappend arrivals [register_clock $reg] [clock_pin_arrival $reg/CLK]
    }
    set means [dict create]
    dict for {clock values} $arrivals {
        set centre [mean $values]
        dict set means $clock $centre
        clock_emit $channel [format "port registers %s, %s: %d at %.1f ps mean, %+.1f to %+.1f ps from it" $label $clock \
            [llength $values] $centre [expr {[tcl::mathfunc::min {*}$values] - $centre}] \
            [expr {[tcl::mathfunc::max {*}$values] - $centre}]]
    }
    return $means
}
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set port_regs [dict keys [port_registers]]
set port_means [port_skew_report $report $port_regs "before the ECO"]

# Hang the late groups earlier, and return how many buffers this added
# The buffers are numbered on from first; the means are each clock's mean arrival of its port registers.
proc port_skew_repair {channel port_regs port_means first} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    sta::worst_slack_cmd max
    # Group the port registers
    set group_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach reg [gate_registers_below [[$inst findITerm GCLK] getNet]] {
            dict set group_of [$reg getName] [$inst getName]
        }
    }
    set groups [dict create]
    foreach reg $port_regs {
        if {[dict exists $group_of $reg]} {
            dict lappend groups [dict get $group_of $reg] $reg
            continue
        }
        set driver [[[[$block findInst $reg] findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend groups [[$driver getInst] getName] $reg
        }
    }

    set port_buffers $first
    dict for {name regs} $groups {
        set anchor [$block findInst $name]
        set arrivals {}
        foreach reg $regs {
            lappend arrivals [clock_pin_arrival $reg/CLK]
        }
        set clock [register_clock [lindex $regs 0]]
        set excess [expr {[mean $arrivals] - [dict get $port_means $clock]}]
        if {abs($excess) <= 30.0} continue
        set clock_pin [$anchor findITerm [expr {[string match ICG* [[$anchor getMaster] getName]] ? "CLK" : "A"}]]
        if {$clock_pin eq "NULL"} {
            error "eco: $name ([[$anchor getMaster] getName]) drives port registers and has no clock input"
        }
        set anchor_arrival [clock_pin_arrival "$name/[[$clock_pin getMTerm] getName]"]
        set old_net [$clock_pin getNet]

        # An early group waits behind a chain on its own net
        if {$excess < 0} {
            set count [expr {int(round(-$excess / 25.0))}]
            clock_chain $old_net $clock_pin $count $port_buffers
            clock_emit $channel [format "eco: %s, %d port registers %.1f ps before the mean; %d buffers put before its clock input, about %+.1f ps from the mean" \
                $name [llength $regs] [expr {-$excess}] $count [expr {$excess + 25.0 * $count}]]
            incr port_buffers $count
            continue
        }

        # A late group is hung from a net up its clock path, through as many buffers as bring it nearest the mean
        # Nets over the 75 ps clock limit are passed over: their far loads arrive well after the driver, and the
        # clock repair splits them.
        set net $old_net
        set best ""
        for {set level 0} {$level < 5} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            if {[net_slew $net] > 75.0} continue
            set driver_arrival [clock_pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            set gain [expr {$anchor_arrival - $driver_arrival - 30.0}]
            if {$gain <= 0} continue
            set count [expr {max(1, 1 + int(round(($gain - $excess) / 25.0)))}]
            set left [expr {$excess - $gain + 25.0 * ($count - 1)}]
            lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
            lassign [$clock_pin getAvgXY] found to_x to_y
            set span [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
            if {$span > 60.0 * ($count + 1)} continue
            if {$best eq "" || abs($left) < abs([lindex $best 1])} {
                set best [list $net $left $count $driver_arrival $span]
            }
        }
        if {$best eq "" || abs([lindex $best 1]) > abs($excess) - 10.0} {
            clock_emit $channel [format "eco: %s, %d port registers %.1f ps after the mean, kept: no net up its clock path brings it nearer" \
                $name [llength $regs] $excess]
            continue
        }
        lassign $best source left count driver_arrival span
        clock_chain $source $clock_pin $count $port_buffers
        clock_emit $channel [format "eco: %s, %d port registers %.1f ps after the mean; clock input at %.1f ps moved from %s to %s (driver %.1f ps, %.1f um away) through %d buffers, about %+.1f ps from the mean" \
            $name [llength $regs] $excess $anchor_arrival [$old_net getName] [$source getName] $driver_arrival $span $count $left]
        incr port_buffers $count
    }
    return [expr {$port_buffers - $first}]
}
set moved [port_skew_repair $report $port_regs $port_means 0]
clock_emit $report "eco: $moved buffers put in the clock paths of port registers"

# Repair the clock nets over 75 ps on the extracted wires (clock_net_repair in flow/clock_report.tcl)
clock_net_repair $report eco

# Time the edited clock nets on estimates, and every other net on the extraction
# The resizer works only on parasitics that are current. The new and split nets keep the estimate, and every net
# whose pins did not change keeps the extracted figures.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
slew_report $report "after the clock repair"
port_skew_report $report $port_regs "after the clock repair (estimate on the new nets)"

# Repair slew and hold on the extracted wires
# The slew margin keeps data pins a few ps clear of the 100 ps limit at SS. On run a0-eco-4 two nets of 38 um
# between wire buffers (wire50074 to wire50073, wire49922 to wire49921) still drove 107 and 101 ps after the route,
# so the buffers that drive a data pin over the limit before the repair are upsized to BUFx6f as well. A buffer
# that finds no room within 1 um goes back to its size when the edits are placed.
set slow_drivers [dict create]
foreach iterm [slew_violator_iterms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^BUFx[234]} [[$driver getMaster] getName]]} {
        dict set slow_drivers [$driver getName] 1
    }
}
repair_design -slew_margin 10 -verbose
foreach name [dict keys $slow_drivers] {
    if {[$block findInst $name] eq "NULL"} continue
    replace_cell [get_cells $name] BUFx6f_ASAP7_75t_SL
    clock_emit $report "eco: $name upsized to BUFx6f for a data pin over 100 ps"
}
slew_report $report "after the slew repair"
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
eco_extract $::env(OBJECTS_DIR)/5_4_eco.spef
slack_report $report "after the ECO"
hold_report $report "after the ECO"
slew_report $report "after the ECO"
port_skew_report $report $port_regs "after the ECO"
repair_count $report
close $report
