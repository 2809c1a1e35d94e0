# Irwell-OPC B0 ECO procedures shared by its two repair rounds

# Keep the clock tree and the macros as they are
# The clock cells and macros are listed in ::frozen, which the resizing below skips, and are kept from the resizer
# with their nets.
proc b0_freeze {channel} {
    set block [ord::get_db_block]
    set ::frozen [dict create]
    set frozen_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set ::frozen [$inst getName] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[sta::is_clock $pin]} {
                dict set ::frozen [$inst getName] 1
                lappend frozen_nets [$pin net]
            }
        }
    }
    set_dont_touch [concat [get_cells [dict keys $::frozen]] $frozen_nets]
    clock_emit $channel "b0: [dict size $::frozen] clock cells and macros and [llength $frozen_nets] clock nets kept"
}

# Time the wires: placement estimates first, so that every net made or changed since is estimated, then the
# extraction for every net it holds
proc b0_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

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

# Give a driver the first candidate cell that brings every pin of its net to the target or under, and keeps the
# driver's own inputs under the limit, and return the old cell; without one, keep the cell and return ""
proc b0_resize_driver {driver target limit} {
    set instance [$driver instance]
    set master [get_property $instance ref_name]
    set net [$driver net]
    set fanin {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![sta::is_clock $pin] && [$pin net] ne ""} {
            set fanin [concat $fanin [net_pins [$pin net]]]
        }
    }
    foreach cell [candidates $master] {
        replace_cell $instance $cell
        if {[worst_slew [net_pins $net]] <= $target && [worst_slew $fanin] <= $limit} {
            return $master
        }
    }
    replace_cell $instance $master
    return ""
}

# Fix slow nets by a Vt swap or a larger drive
# A swap within a flavour pair keeps the footprint, so it is tried first. A candidate must bring every pin of the net
# under the limit less the margin and keep the driver's own inputs under the limit. Two passes catch the fan-in nets
# that a larger input pin slows.
# Returns the number of cells resized.
proc b0_resize {channel slew_margin} {
    set resized [dict create]
    foreach pass {1 2} {
        dict for {name limit} [slow_drivers] {
            set driver [get_pins $name]
            set instance [$driver instance]
            if {[dict exists $::frozen [get_full_name $instance]]} continue
            set master [b0_resize_driver $driver [expr {$limit - $slew_margin}] $limit]
            if {$master eq ""} continue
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
    clock_emit $channel "b0: [dict size $resized] cells resized for transition, $swaps of them by a Vt swap alone"
    return [dict size $resized]
}

# Upsize the drivers of the nets that this round changed, which are timed on placement estimates, until their pins
# are under the limit less estimate_margin, and return the number of cells upsized
# The estimates leave out the coupling of a crowded route. On run b0-fix-1, the second round's buffer wire61476
# (BUFx2) drove net61443 at 56.5 ps on the estimate and at 93.8 ps on the routed extraction (13.6 fF, 10 of them
# coupling), and wire61081's net went from 36.8 to 71.8 ps. Over the 525 nets that its new cells drove, the routed
# transition was 1.00 times the estimate at the median, 1.36 at the 99th percentile and 1.95 at most; over the first
# round's 6,328, 1.26 at the 99th percentile. Only the drive changes, so no net is added. A net whose pins are those
# of the snapshot keeps its extracted wires, and is left alone.
proc b0_upsize_estimated {limit estimate_margin} {
    set block [ord::get_db_block]
    set upsized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $::frozen [$inst getName]]} continue
            set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[worst_slew [net_pins [$driver net]]] <= $limit - $estimate_margin} continue
            if {[b0_resize_driver $driver [expr {$limit - $estimate_margin}] $limit] ne ""} {
                incr upsized
            }
        }
    }
    return $upsized
}

# Repair hold at the misses' own nets, keeping setup slack, and return the number of cells added
proc b0_hold_repair {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint -verbose
    return [expr {[llength [$block getInsts]] - $before}]
}

# Count the added and resized instances against the snapshot, and report slack and hold
proc b0_edit_report {channel prefix label} {
    set kinds [dict create added 0 resized 0]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr kinds [eco_kind $inst]
    }
    clock_emit $channel "$prefix: [dict get $kinds added] instances added, [dict get $kinds resized] resized"
    slack_report $channel $label
    hold_report $channel $label
}

# Place the edits, then stop before the route when B0_STOP is "route", writing the legalized database to
# B0_LEGALIZED; otherwise route the changed nets with the router's markers in drc_report
# A stopped database keeps the earlier wires on unchanged nets and none on the new ones.
proc b0_place_and_route {channel prefix drc_report} {
    eco_place $channel
    if {[info exists ::env(B0_STOP)] && $::env(B0_STOP) eq "route"} {
        write_db $::env(B0_LEGALIZED)
        clock_emit $channel "$prefix: stopped before the route, legalized database $::env(B0_LEGALIZED)"
        close $channel
        exit
    }
    eco_route $channel $drc_report
}
