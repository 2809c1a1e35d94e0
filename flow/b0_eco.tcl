# Irwell-OPC B0 hold and transition ECO

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_START)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set report [open $::env(B0_REPORT) w]
set hold_margin $::env(B0_HOLD_MARGIN)
set setup_margin $::env(B0_SETUP_MARGIN)
set slew_margin $::env(B0_SLEW_MARGIN)

# Time A0's extracted wires
# Placement estimates go first, so that every net the ECO makes or changes is estimated again, while the nets in
# A0's extraction keep its figures.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(B0_SPEF)
}

# Read the B0 constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
clock_emit $report "b0: $::env(B0_START) with $::env(B0_SPEF) and $::env(B0_SDC)"
slack_report $report "before the ECO"
hold_report $report "before the ECO"
eco_snapshot

# Keep the clock tree and the macros as they are
set frozen [dict create]
set frozen_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set frozen [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[sta::is_clock $pin]} {
            dict set frozen [$inst getName] 1
            lappend frozen_nets [$pin net]
        }
    }
}
set_dont_touch [concat [get_cells [dict keys $frozen]] $frozen_nets]
clock_emit $report "b0: [dict size $frozen] clock cells and macros and [llength $frozen_nets] clock nets kept"

# List the nets whose pins are over their transition limit, by driver
proc slow_drivers {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name limit]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [sta::is_clock $pin]} continue
        foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $limit
        }
    }
    return $drivers
}

proc net_pins {net} {
    return [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc dont_use {name} {
    foreach pattern $::env(B0_RESIZE_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# List a cell's other drives and flavours, the same drive in the other flavour first
proc candidates {master} {
    if {![regexp {^(.+)x(p?\d+p?\d*f?)_ASAP7_75t_(S?L)$} $master -> base drive]} {
        return {}
    }
    set ports [lsort [lmap port [get_lib_pins */$master/*] {get_property $port name}]]
    set found {}
    foreach cell [get_lib_cells */${base}x*] {
        set name [get_property $cell name]
        if {$name eq $master || [dont_use $name]} continue
        if {![regexp "^${base}x(p?\\d+p?\\d*f?)_ASAP7_75t_(S?L)\$" $name -> size vt]} continue
        if {[lsort [lmap port [get_lib_pins */$name/*] {get_property $port name}]] ne $ports} continue
        lappend found [list [expr {$size eq $drive ? 0 : 1}] [get_property $cell area] [expr {$vt eq "L" ? 0 : 1}] $name]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 2 -integer [lsort -index 1 -real $found]]] {lindex $item 3}]
}

# Fix slow nets by a Vt swap or a larger drive
# A swap within a flavour pair keeps the footprint, so it is tried first. A candidate must bring every pin of the net
# under the limit less the margin and keep the driver's own inputs under the limit. Two passes catch the fan-in nets
# that a larger input pin slows.
set resized [dict create]
foreach pass {1 2} {
    dict for {name limit} [slow_drivers] {
        set driver [get_pins $name]
        set instance [$driver instance]
        if {[dict exists $::frozen [get_full_name $instance]]} continue
        set master [get_property $instance ref_name]
        set net [$driver net]
        set fanin {}
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![sta::is_clock $pin] && [$pin net] ne ""} {
                set fanin [concat $fanin [net_pins [$pin net]]]
            }
        }
        set chosen ""
        foreach cell [candidates $master] {
            replace_cell $instance $cell
            if {[worst_slew [net_pins $net]] <= $limit - $slew_margin && [worst_slew $fanin] <= $limit} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $instance $master
            continue
        }
        set instance_name [get_full_name $instance]
        if {![dict exists $resized $instance_name]} {
            dict set resized $instance_name $master
        }
    }
}
set swaps 0
dict for {name master} $resized {
    if {[regsub {_S?L$} $master ""] eq [regsub {_S?L$} [get_property [get_cells $name] ref_name] ""]} {
        incr swaps
    }
}
clock_emit $report "b0: [dict size $resized] cells resized for transition, $swaps of them by a Vt swap alone"

remove_fillers
set restored [legalize_resized]
clock_emit $report "b0: resized cells legalized, $restored of them back at their old size for want of room"

# Estimate the wires again and read A0's extraction back
# The resizer works only on parasitics that are current, and replace_cell leaves them stale. The resized cells kept
# their nets, so A0's extraction still holds for every net.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(B0_SPEF)
}

# Name each hold cell hold<N>, after the flow's own
set hold_number 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number > $hold_number} {
        set hold_number $number
    }
}

# List the hold misses with the drivers along their worst paths
# Path ends die with the next timing update, so everything is read from them before any property.
proc hold_misses {margin} {
    set misses [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack >= $margin} continue
        set drivers {}
        foreach point [lrange [[$end path] pins] 1 end] {
            if {[sta::is_clock $point]} break
            if {[$point is_top_level_port] || [sta::pin_direction $point] eq "output"} {
                lappend drivers [get_full_name $point]
            }
        }
        dict set misses [get_full_name [$end pin]] [list [expr {$margin - $slack}] $drivers]
    }
    return $misses
}

proc object {name} {
    set found [get_pins -quiet $name]
    return [expr {$found eq "" ? [get_ports $name] : $found}]
}

# Choose the drivers that several hold misses share
# A driver on the worst paths of several misses takes one cell for all of them, where its setup slack at SS is three
# times the largest shortfall plus the margin: a hold cell's late delay at SS is up to 2.7 times its early one at FF.
# Misses that share nothing are left to the repair below, which buffers them at their own nets.
set misses [hold_misses $hold_margin]
set covers [dict create]
dict for {endpoint item} $misses {
    foreach driver [lindex $item 1] {
        dict lappend covers $driver $endpoint
    }
}
set setup [dict create]
dict for {point ends} $covers {
    if {[llength $ends] > 1} {
        dict set setup $point [get_property [object $point] slack_max]
    }
}
set open [dict keys $misses]
set plan {}
while {1} {
    set best ""
    set best_count 1
    dict for {point ends} $covers {
        set ends [lmap endpoint $ends {expr {$endpoint in $open ? $endpoint : [continue]}}]
        if {[llength $ends] <= $best_count} continue
        set need [tcl::mathfunc::max {*}[lmap endpoint $ends {lindex [dict get $misses $endpoint] 0}]]
        if {[dict get $setup $point] < 3.0 * $need + $setup_margin} continue
        set best $point
        set best_count [llength $ends]
        set best_ends $ends
    }
    if {$best eq ""} break
    lappend plan [list $best $best_ends]
    set open [lmap endpoint $open {expr {$endpoint in $best_ends ? [continue] : $endpoint}}]
}
clock_emit $report "b0: [dict size $misses] hold misses under $hold_margin ps, [llength $plan] drivers shared by\
    [expr {[dict size $misses] - [llength $open]}] of them"

# Insert a hold cell after each shared driver, the smallest that closes its misses
# A cell too short is swapped for the next size in place, and its name is the one that insert_buffer returns,
# since the name given is only a base. On run a0-eco-6's database, an earlier version took a short cell out by its
# given name, which found no cell, and remove_buffers with an empty list works on every buffer of the block: the
# global router stopped (GRT-0703). A chain grows by one more HB4 while any of its misses is still short. The swaps
# keep the cell's nets, and the wires are estimated again below.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc worst_hold {ends} {
    set worst 1e30
    foreach endpoint $ends {
        set worst [expr {min($worst, [get_property [object $endpoint] slack_min])}]
    }
    return $worst
}
set shared_cells 0
foreach item $plan {
    lassign $item point ends
    set where [list -net [get_nets -of_objects [object $point]]]
    for {set chain 0} {$chain < 4 && [worst_hold $ends] < $hold_margin} {incr chain} {
        incr hold_number
        set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] {*}$where \
            -buffer_name hold$hold_number -net_name net_hold$hold_number]]
        foreach size [lrange $delay_cells 1 end] {
            if {[worst_hold $ends] >= $hold_margin} break
            replace_cell [get_cells $name] $size
        }
        incr shared_cells
        set where [list -load_pins [get_pins $name/A]]
    }
}
clock_emit $report "b0: $shared_cells hold cells after [llength $plan] shared drivers"
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(B0_SPEF)
}

# Buffer the nets that no drive could fix
set before [llength [$block getInsts]]
repair_design -slew_margin [expr {100.0 * $slew_margin / 75.0}] -match_cell_footprint -verbose
set slew_buffers [expr {[llength [$block getInsts]] - $before}]
clock_emit $report "b0: $slew_buffers buffers added for transition, [dict size [slow_drivers]] slow drivers left"

# Repair the other hold misses at their own nets
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint -verbose
set hold_repair [expr {[llength [$block getInsts]] - $before}]
clock_emit $report "b0: $hold_repair cells added by repair_timing -hold, [dict size [hold_misses 0]] hold misses left"

# Report the repair on A0's wires and the new nets' estimates
set kinds [dict create added 0 resized 0]
foreach inst [$block getInsts] {
    dict incr kinds [eco_kind $inst]
}
clock_emit $report "b0: [dict get $kinds added] instances added, [dict get $kinds resized] resized"
slack_report $report "after repair"
hold_report $report "after repair"
repair_count $report

# Place the added cells, the resized ones within 1 um an axis, and check every move against 2 um
eco_place $report

# Stop before the route when asked
# The database then keeps A0's wires on unchanged nets and none on the new ones.
if {[info exists ::env(B0_STOP)] && $::env(B0_STOP) eq "route"} {
    write_db $::env(B0_LEGALIZED)
    clock_emit $report "b0: stopped before the route, legalized database $::env(B0_LEGALIZED)"
    close $report
    exit
}

# Route the changed nets and write the filled database for the Vt swap on its extraction
eco_route $report $::env(REPORTS_DIR)/b0_route_drc.rpt
write_sdc -no_timestamp $::env(RESULTS_DIR)/b0_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/b0_eco.odb
close $report
