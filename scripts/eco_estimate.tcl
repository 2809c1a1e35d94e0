# Irwell-OPC B0 ECO figures

# Read the design
foreach path $::env(CHECK_LIBERTY) {
    read_liberty $path
}
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    foreach path $::env(CHECK_LEF) {
        read_lef $path
    }
    if {[info exists ::env(CHECK_DEF)]} {
        read_def $::env(CHECK_DEF)
    } else {
        read_verilog $::env(CHECK_VERILOG)
        link_design eco_probe
    }
}

# Time the middle cell of each probe chain
# The probe netlist gets the block's drive and derates, and no wires, so each delay is that of a chained cell. The
# early delay counts for hold and the late one for the setup that an added cell costs.
if {[info exists ::env(CHECK_VERILOG)]} {
    create_clock -name probe -period 1000 [get_ports clk]
    set_input_delay 0 -clock probe [get_ports d]
    source constraints/environment.sdc
    # Report the paths before reading arrivals, because get_property on a design not yet timed crashes openroad.
    report_checks -path_delay min_max -fields {slew cap} -digits 2
    foreach cell $::env(CHECK_PROBE_CELLS) {
        set delays {}
        foreach side {min max} {
            foreach edge {rise fall} {
                set start [get_property [get_pins ${cell}_1/A] arrival_${side}_$edge]
                set end [get_property [get_pins ${cell}_1/Y] arrival_${side}_$edge]
                lappend delays [format %.2f [expr {$end - $start}]]
            }
        }
        puts "eco_estimate: probe $cell $delays"
    }
    puts "eco_estimate: done"
    exit
}

# Decide whether the clocks are built
# A built tree leaves each clock port with one root buffer. Before the tree the clocks stay ideal, because a
# propagated clock through one port net of thousands of sinks gives hold slacks of several ns.
set block [ord::get_db_block]
set tree_built 1
foreach clock {clk_shader clk_fabric} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "eco_estimate: the block has no $clock port"
    }
    set loads 0
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 4} {
        set tree_built 0
    }
    puts "eco_estimate: root $clock loads $loads"
}

# Load the parasitics
if {[info exists ::env(CHECK_SPEF)]} {
    puts "eco_estimate: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/parasitics.tcl
    estimate_parasitics -placement
}

# Read the mode's constraints
set ::clock_tree_built $tree_built
read_sdc $::env(CHECK_SDC)
puts "eco_estimate: clocks [expr {$tree_built ? "propagated" : "ideal"}]"

# List the failing hold endpoints with the drivers along their worst paths
# Path ends die with the next timing update, so everything is read from them before any property.
set failing {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= 0} continue
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set kind port
    } elseif {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        set kind sram
    } elseif {[string match */SI $name]} {
        set kind scan
    } else {
        set kind data
    }
    set drivers {}
    foreach point [lrange [[$end path] pins] 1 end] {
        if {[sta::is_clock $point]} break
        if {[$point is_top_level_port] || [sta::pin_direction $point] eq "output"} {
            lappend drivers [get_full_name $point]
        }
    }
    lappend failing [list $kind $slack $name $drivers]
}
set points [dict create]
foreach item $failing {
    lassign $item kind slack name drivers
    puts [format "eco_estimate: hold %s %.2f %s" $kind $slack $name]
    puts "eco_estimate: path $name $drivers"
    dict set points $name 1
    foreach driver $drivers {
        dict set points $driver 1
    }
}

# Give the setup slack at every point where a hold cell could go
# The list holds the points of this session and those that the other corners' sessions found.
if {[info exists ::env(CHECK_POINTS)] && [file exists $::env(CHECK_POINTS)]} {
    set handle [open $::env(CHECK_POINTS)]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} {
            dict set points $name 1
        }
    }
    close $handle
}
dict for {name _} $points {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "eco_estimate: no pin or port $name"
    }
    puts "eco_estimate: setup [get_property $object slack_max] $name"
}

# List the pins over their transition limit
with_output_to_variable text { report_check_types -max_slew -violators }
set slow [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        # An output port: OpenSTA finds no net of a port object, so the database names the port's net
        set pin [get_ports $name]
        set kind data
        set net [[[[ord::get_db_block] findBTerm $name] getNet] getName]
    } else {
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        set net [get_full_name [$pin net]]
    }
    puts [format "eco_estimate: slew %s %.2f %.2f %s %s" $kind $slew $limit $name $net]
    if {$kind eq "data"} {
        dict set slow $net $limit
    }
}

# Try a Vt swap, then larger drives, on the driver of each slow data net
# Each trial is undone. A candidate must bring every pin of the net under the limit less the margin, and keep the
# driver's own inputs under it.
proc net_pins {net} {
    set pins [get_pins -quiet -of_objects $net]
    return [concat $pins [get_ports -quiet -of_objects $net]]
}
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc candidates {master} {
    if {![regexp {^(.+)x(p?\d+p?\d*f?)_ASAP7_75t_(S?L)$} $master -> base drive flavour]} {
        return {}
    }
    set ports [lsort [lmap port [get_lib_pins */$master/*] {get_property $port name}]]
    set found {}
    foreach cell [get_lib_cells */${base}x*] {
        set name [get_property $cell name]
        if {$name eq $master || ![regexp "^${base}x(p?\\d+p?\\d*f?)_ASAP7_75t_(S?L)\$" $name -> size vt]} continue
        set skip 0
        foreach pattern $::env(CHECK_DONT_USE) {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip || [lsort [lmap port [get_lib_pins */$name/*] {get_property $port name}]] ne $ports} continue
        # Put the same drive in the other flavour first, because it keeps the footprint.
        set order [expr {$size eq $drive ? 0 : 1}]
        lappend found [list $order [get_property $cell area] [expr {$vt eq "L" ? 0 : 1}] $name]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 2 -integer [lsort -index 1 -real $found]]] {lindex $item 3}]
}
set margin $::env(CHECK_SLEW_MARGIN)
dict for {net limit} $slow {
    set driver ""
    # Only instance pins can drive here: an input port's net has no driver to resize, and get_ports gives port
    # objects, which have no pin direction.
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
        set driver $pin
    }
    if {$driver eq "" || [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} {
        puts "eco_estimate: unsized $net none"
        continue
    }
    set instance [$driver instance]
    set master [get_property $instance ref_name]
    set inputs [lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} continue
        set pin
    }]
    set fanin {}
    foreach pin $inputs {
        set fanin [concat $fanin [net_pins [$pin net]]]
    }
    set chosen ""
    foreach cell [candidates $master] {
        replace_cell $instance $cell
        if {[worst_slew [net_pins [get_nets $net]]] <= $limit - $margin && [worst_slew $fanin] <= $limit} {
            set chosen $cell
            break
        }
    }
    replace_cell $instance $master
    if {$chosen eq ""} {
        puts "eco_estimate: unsized $net $master"
    } else {
        puts "eco_estimate: resized $net [get_full_name $instance] $master $chosen"
    }
}

# Count the instances by kind
set counts [dict create cells 0 macros 0 taps 0 fillers 0 decaps 0]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } elseif {[string match FILLER* $name]} {
        dict incr counts fillers
    } elseif {[string match DECAP* $name]} {
        dict incr counts decaps
    } else {
        dict incr counts cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts "eco_estimate: instances [dict get $counts cells] [dict get $counts macros] [dict get $counts taps]\
    [dict get $counts fillers] [dict get $counts decaps]"
puts [format "eco_estimate: area %.3f" $area]

# Give the area of each cell the ECO would add
foreach name $::env(CHECK_PROBE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_estimate: no master $name"
    }
    puts [format "eco_estimate: master %s %.5f" $name \
        [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
}
puts "eco_estimate: done hold [llength $failing] slew [dict size $slow]"
