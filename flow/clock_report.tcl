# Irwell-OPC clock and slack reports

proc clock_emit {channel text} {
    puts $text
    puts $channel $text
    flush $channel
}

# List the clock pins of flops and SRAMs

# Load a routed database for timing, without the stage's SDC
# The stage's SDC holds input delays with a reference pin, the register that was nearest the mean clock arrival when
# it was written. The constraints, read again on the extraction (read_routed_timing), pick the pin anew, and OpenSTA
# crashes once an input delay with a reference pin is replaced (sign-off's SDC helper says so). On run a0-preload-4
# the ECO stopped so (signal 11 while seeding arrivals, twice), as the pin picked on the routed wires differed from
# the stage's. The constraints are therefore the only SDC that these sessions read, as in the B0 ECO.
proc load_routed_design {odb} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
    source $::env(LAYER_PARASITICS_FILE)
}

# Time a routed database: both corners from its extraction, then the constraints with the tree built
# The port budgets count from the register clock pin nearest the mean clock arrival, which sign-off's SDC helper
# (at_mean_arrival) picks when the constraints are read. Read before the extraction, it picks from arrivals without
# wires: on run b0-fix-2 the Vt stage so picked slice[2].u_slice.bank[1].u_bank.read_data[62] and read -0.4 ps of
# hold at FF on wb_data[324]. Read after it, the pin is slice[3].u_slice.operand[227], that path has +8.3 ps, and
# the worst hold at FF is +5.0 ps, as sign-off read. Each corner reads the file on its own, so that the fast corner
# is not timed with the slow one's annotation.
proc read_routed_timing {spef sdc} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $sdc]
    set_propagated_clock [all_clocks]
}

proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sinks [get_pins -quiet "[$inst getName]/clk"]
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
            lappend sinks [get_pins -quiet "[$inst getName]/CLK"]
        }
    }
    return $sinks
}

# Read a pin's rising clock arrival at each corner as {clock,corner seconds}
proc clock_arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set key $clock,$corner
        set time [$path arrival]
        if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
        }
    }
    $paths finish
    return $found
}

# Report insertion and skew over every sink
# Insertion is the late arrival, and skew the spread of late arrivals, SRAMs included.
proc clock_report {channel label} {
    clock_emit $channel "clock tree $label (late arrivals, every flop and SRAM)"
    sta::worst_slack_cmd max
    set late {}
    set kinds {}
    foreach pin [clock_sinks] {
        if {$pin eq ""} continue
        set kind [expr {[string match */clk [get_full_name $pin]] ? "sram" : "flop"}]
        dict for {key time} [clock_arrivals $pin max] {
            dict lappend late $key $time
            dict lappend kinds $key,$kind $time
        }
    }
    foreach clock {clk_shader clk_fabric} {
        foreach corner {slow fast} {
            set key $clock,$corner
            if {![dict exists $late $key]} {
                clock_emit $channel [format "clock %-10s %-4s no sinks reached" $clock $corner]
                continue
            }
            set times [dict get $late $key]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set line [format "clock %-10s %-4s sinks %5d  insertion %6.1f ps  earliest %6.1f ps  skew %6.1f ps" $clock \
                $corner [llength $times] [sta::time_sta_ui $high] [sta::time_sta_ui $low] [sta::time_sta_ui [expr {$high - $low}]]]
            if {[dict exists $kinds $key,sram]} {
                set srams [dict get $kinds $key,sram]
                append line [format "  SRAMs %d at %.1f to %.1f ps" [llength $srams] \
                    [sta::time_sta_ui [tcl::mathfunc::min {*}$srams]] [sta::time_sta_ui [tcl::mathfunc::max {*}$srams]]]
            }
            clock_emit $channel $line
        }
    }
}

# Sort hold misses and near misses by endpoint kind
proc hold_report {channel label} {
    foreach corner {slow fast} {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 30]
        set counts [dict create]
        foreach end $ends {
            set pin [$end pin]
            set name [get_full_name $pin]
            if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
                set kind sram
            } elseif {[string match */SI $name]} {
                set kind scan
            } elseif {[string match */D $name]} {
                set kind data
            } else {
                set kind other
            }
            set slack [sta::time_sta_ui [$end slack]]
            set bucket [expr {$slack < 0 ? "<0" : ($slack < 5 ? "0-5" : ($slack < 10 ? "5-10" : ($slack < 20 ? "10-20" : "20-30")))}]
            dict incr counts $kind,$bucket
        }
        clock_emit $channel "hold $label, $corner: endpoints by slack in ps"
        clock_emit $channel [format "  %-6s %7s %7s %7s %7s %7s" kind <0 0-5 5-10 10-20 20-30]
        foreach kind {sram scan data other} {
            set row [format "  %-6s" $kind]
            foreach bucket {<0 0-5 5-10 10-20 20-30} {
                append row [format " %7d" [expr {[dict exists $counts $kind,$bucket] ? [dict get $counts $kind,$bucket] : 0}]]
            }
            clock_emit $channel $row
        }
    }
}

# Report slack by clock and corner
proc slack_report {channel label} {
    clock_emit $channel "slack $label"
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach clock {clk_shader clk_fabric} {
                set ends [find_timing_paths -path_group $clock -scenes $corner -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
                set total 0.0
                foreach end $ends {
                    set total [expr {$total + [$end slack]}]
                }
                set worst [lindex [find_timing_paths -path_group $clock -scenes $corner -path_delay $side] 0]
                set worst_slack [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
                clock_emit $channel [format "slack %-4s %-5s %-10s WNS %8s ps  TNS %10.1f ps  failing %6d" $corner \
                    [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst_slack [sta::time_sta_ui $total] [llength $ends]]
            }
        }
    }
}

# Count cells that repair added
proc repair_count {channel} {
    set block [ord::get_db_block]
    set counts [dict create]
    set areas [dict create]
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set total [expr {$total + $area}]
        if {[regexp {^(hold|clkbuf|clkdelay|clkload|delaybuf|rebuffer|split|clone|wire|max_cap|max_length)} [$inst getName] -> kind]} {
            dict incr counts $kind
            dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
        }
    }
    clock_emit $channel [format "cells: area %.1f um2 without macros, taps and fill" $total]
    foreach kind [lsort [dict keys $counts]] {
        clock_emit $channel [format "cells: %-10s %6d  %8.1f um2  %5.1f%% of cell area" $kind [dict get $counts $kind] \
            [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $total}]]
    }
}

# Group clock loads by place
# The farthest load from the driver at (from_x, from_y) not yet grouped starts a group, which takes every load within
# span of it (Manhattan, database units). Returns the groups as lists of iterms.
proc clock_load_groups {iterms from_x from_y span} {
    set groups {}
    while {[llength $iterms]} {
        set seed ""
        set best -1
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$distance > $best} {
                set best $distance
                set seed $iterm
            }
        }
        lassign [$seed getAvgXY] found seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        lappend groups $group
        set iterms $rest
    }
    return $groups
}

# Give the centre of a group of iterms, in database units
# Put a clock buffer at (x, y) in dbu, driven by a net, and move the given loads of that net onto its output
proc clock_buffer_loads {net master name output_name x y loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

proc clock_group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}


# Read a pin's worst slew, rising or falling, in the SDC's unit (ps)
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

# Put a buffer halfway between a clock port and the farthest load of its net, driving every load
# The port's driver is the SDC's driving cell outside the block, so a larger driver cannot be had, and the wire sets
# the slew: on run a0-clock-1 the BUFx4 at clk_shader drove the two root buffers, 62 and 130 um from the pin, at
# 96.1 and 83.0 ps at SS. On run a0-port-1 a buffer 4 um from the pin drove them over the same 150 um of M5 to M7
# (3.55 kOhm, 24 fF) at 110.6 ps. Halfway to the farthest load, the port's wire and the buffer's longest branch are
# each about half as long.
proc clock_port_buffer {channel net port worst master name net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far_x $pin_x
    set far_y $pin_y
    set farthest -1
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set far_x $x
            set far_y $y
        }
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ($pin_x + $far_x) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ($pin_y + $far_y) / 2))}]
    set loads [$net getITerms]
    clock_buffer_loads $net $master $name $net_name $x $y $loads
    clock_emit $channel [format "eco: port %s at %.1f ps, its %d loads behind %s at (%.1f, %.1f)" [$port getName] \
        $worst [llength $loads] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair the clock nets over 75 ps, and return how many there were
# The tree was sized on placement estimates, and global routing made some of its nets long: on run a0-route-4 seven
# nets drove pins at 91 to 123 ps at SS, of 150 to 280 um of wire on M5 to M7, or of 77 um on M2 and M3. The slow
# loads of such a net are grouped, each group within 40 um. A group whose centre lies 10 um or more from the driver
# gets a buffer halfway to it, which drives that group alone, so that each half carries half the wire; the changed
# net is routed again from the global route, which keeps clock nets on M5 and above. A group nearer than that gets
# the largest driver. A net that a clock port drives gets one buffer for all its loads (clock_port_buffer). The property
# is in the SDC's unit (ps). The buffers are named clk<prefix>_N and their nets
# clknet_<prefix>_N.
proc clock_net_repair {channel prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    set clock_limit 75.0
    set slow_load 70.0
    set clock_upsized 0
    set clock_buffers 0
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        # A net without an output pin is driven by a clock port, whose driver is the SDC's driving cell
        set port ""
        if {[$net getFirstOutput] eq "NULL"} {
            set inputs {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend inputs $bterm
                }
            }
            if {[llength $inputs] != 1} continue
            set port [lindex $inputs 0]
        }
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
            lappend slow_nets [list $net $worst $slow $port]
        }
    }
    foreach item $slow_nets {
        lassign $item net worst slow port
        if {$port ne ""} {
            clock_port_buffer $channel $net $port $worst $clock_master "clk${prefix}_$clock_buffers" \
                "clknet_${prefix}_$clock_buffers"
            incr clock_buffers
            continue
        }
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
            set name "clk${prefix}_$clock_buffers"
            clock_buffer_loads $net $clock_master $name "clknet_${prefix}_$clock_buffers" \
                [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}] $group
            incr clock_buffers
            clock_emit $channel [format "eco: %s at %.1f ps, %d slow loads %.1f um away behind %s" [$net getName] $worst \
                [llength $group] $distance $name]
        }
        if {$upsize && [[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_SL" && [string match BUFx* [[$driver getMaster] getName]]} {
            replace_cell [get_cells [$driver getName]] BUFx24_ASAP7_75t_SL
            incr clock_upsized
            clock_emit $channel [format "eco: %s at %.1f ps, %s upsized to BUFx24" [$net getName] $worst [$driver getName]]
        }
    }
    clock_emit $channel "eco: [llength $slow_nets] clock nets over $clock_limit ps, $clock_buffers buffers added, $clock_upsized drivers upsized"
    return [llength $slow_nets]
}

# List the pins over their transition limit as database iterms
# The timer names an instance as written in the netlist, and the database escapes its brackets.
proc slew_violator_iterms {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set block [ord::get_db_block]
    set iterms {}
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set slash [string last / $pin]
        # A port's own slew comes from the driver that the SDC gives it, outside the block
        if {$slash < 0 && [$block findBTerm $pin] ne "NULL"} {
            puts "slew violator at port $pin, driven from outside the block, left"
            continue
        }
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "no instance for the slew violator $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "no pin for the slew violator $pin"
        }
        lappend iterms $iterm
    }
    return $iterms
}

# Read the late and early arrivals at SS of every flop and SRAM clock pin of clk_shader, in ps, as {pin late early}
# The constraints derate late cell and wire delays by 1.05 and early ones by 0.95 (environment.sdc); the times are
# divided by those, so that they are those of the project's clock check, which times the tree without derates and
# takes the skew from the latest late arrival to the earliest early one. On run a0-depth-1's ECO database the early
# arrival of a sink stood 5 to 16 ps before its late one there.
proc clock_sink_times {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {}
    foreach pin [clock_sinks] {
        if {$pin eq ""} continue
        set late [clock_arrivals $pin max]
        set early [clock_arrivals $pin min]
        if {![dict exists $late clk_shader,slow]} continue
        if {![dict exists $early clk_shader,slow]} {
            error "clock_sink_times: no early arrival at [get_full_name $pin]"
        }
        lappend found [list $pin [expr {[sta::time_sta_ui [dict get $late clk_shader,slow]] / 1.05}] \
            [expr {[sta::time_sta_ui [dict get $early clk_shader,slow]] / 0.95}]]
    }
    if {![llength $found]} {
        error "clock_sink_times: no clk_shader sink reached"
    }
    return $found
}

# Report the latest and earliest of the sink times, and return the latest
proc clock_window_line {channel label sinks} {
    lassign [lindex [lsort -real -index 1 $sinks] end] last latest
    lassign [lindex [lsort -real -index 2 $sinks] 0] first - earliest
    clock_emit $channel [format "window: %s, %d sinks, latest %.1f ps (%s), earliest %.1f ps (%s), spread %.1f ps" \
        $label [llength $sinks] $latest [get_full_name $last] $earliest [get_full_name $first] [expr {$latest - $earliest}]]
    return $latest
}

# Delay the sinks of clk_shader that stand too far before the latest, on the routed extraction
# The specification holds every sink, SRAMs included, within 80 ps of skew and 350 ps of insertion, and the project's
# clock check measures them on the extraction. The tree was balanced on placement estimates, which were up to 38 ps
# off at a sink: on run a0-depth-1's routed extraction, before the ECO, seven preload, uniform and reset-synchronizer
# registers stood at 256 ps and sixteen bank command registers at 260 to 270 ps, against a latest sink at 360.8 ps
# (late arrivals). After the late moves (clock_window_late), the latest sink is the cap, which no move may pass. Each
# sink whose early arrival stands more than 70 ps before the cap (10 ps inside the limit) moves, with the other such sinks of its clock net, behind a BUFx2 at their centre, which
# drives them alone. The passes repeat on the new arrivals (the new nets on placement estimates, every other net on the
# extraction): a group still early gets another buffer ahead, and a group that a buffer took to within 5 ps of the cap
# gets its buffer upsized (BUFx4, BUFx6f, BUFx12), or, past BUFx12 or in the last pass, put back on its old net. A
# trial on the extraction before run a0-depth-1's ECO, where thousands of sinks stood under the floor, took the latest
# sink from 360.8 to 375.4 ps with BUFx2 alone: a BUFx2 with 20 registers on it adds far more than one with two. A
# latest sink over 350 ps after the late moves is reported and left. Returns the number of buffers added;
# they are named clk<prefix>w_N and their nets clknet_<prefix>w_N.
proc clock_window_remove {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
# Hang the buffers that drive sinks later than 345 ps (5 ps inside the limit) from the net ahead of their driver
# Only a buffer whose driver is a buffer too moves, so that it skips one buffer stage (about 20 ps at SS) and keeps
# its loads. On run a0-depth-1's ECO extraction the latest sink was slice[1].u_slice.bank[1]'s SRAM at 348.9 ps,
# behind clkeco_1, which the ECO's clock repair had put beside that SRAM chain's last buffer, clkbuf_sram_5_0.
# Returns the number of buffers moved.
proc clock_window_late {channel sinks} {
    set moved [dict create]
    foreach sink $sinks {
        lassign $sink pin time
        if {$time <= 345.0} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {[dict exists $moved [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set input [$buffer findITerm A]
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
        set above [[[$parent getInst] findITerm A] getNet]
        set skipped [$parent getInst]
        set between [$parent getNet]
        clock_emit $channel [format "window: %s at %.1f ps; %s moved from %s to %s, ahead of %s" [get_full_name $pin] $time \
            [$buffer getName] [$between getName] [$above getName] [$skipped getName]]
        $input disconnect
        $input connect $above
        dict set moved [$buffer getName] 1
        # A skipped buffer left without loads goes
        if {[llength [$between getITerms]] == 1} {
            clock_emit $channel "window: [$skipped getName] drives nothing now, removed"
            odb::dbInst_destroy $skipped
            odb::dbNet_destroy $between
        }
    }
    return [dict size $moved]
}
proc clock_window_repair {channel prefix spef} {
    set block [ord::get_db_block]
    set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set added 0
    set last 4
    for {set pass 0} {$pass <= $last} {incr pass} {
        set sinks [clock_sink_times]
        set latest [clock_window_line $channel "pass $pass" $sinks]
        if {$pass == 0 && [clock_window_late $channel $sinks]} {
            estimate_parasitics -placement
            foreach corner {slow fast} {
                read_spef -corner $corner $spef
            }
            set sinks [clock_sink_times]
            set latest [clock_window_line $channel "pass $pass, after the late moves" $sinks]
        }
        if {$pass == 0} {
            set cap $latest
            set floor [expr {$cap - 70.0}]
            if {$cap > 350.0} {
                clock_emit $channel [format "window: latest sink %.1f ps over the 350 ps insertion limit, left" $cap]
            }
        }
        # Group the early sinks by clock net, and find the window buffers that took their sinks near the cap
        set early [dict create]
        set near [dict create]
        foreach sink $sinks {
            lassign $sink pin time early_time
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$early_time < $floor} {
                dict lappend early [$net getName] $iterm
            } elseif {$time > $cap - 5.0} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match "clk${prefix}w_*" [[$driver getInst] getName]]} {
                    dict set near [[$driver getInst] getName] $time
                }
            }
        }
        if {![dict size $early] && ![dict size $near]} break
        dict for {name time} $near {
            set buffer [$block findInst $name]
            set next [expr {[lsearch -exact $sizes [[$buffer getMaster] getName]] + 1}]
            if {$pass == $last || $next >= [llength $sizes]} {
                clock_window_remove $buffer
                clock_emit $channel [format "window: %s took a sink to %.1f ps, removed" $name $time]
            } else {
                replace_cell [get_cells $name] [lindex $sizes $next]
                clock_emit $channel [format "window: %s took a sink to %.1f ps, upsized to %s" $name $time [lindex $sizes $next]]
            }
        }
        if {$pass < $last} {
            set master [[ord::get_db] findMaster [lindex $sizes 0]]
            dict for {name loads} $early {
                # A net that a removed buffer drove is gone; its sinks wait for the next pass
                set net [$block findNet $name]
                if {$net eq "NULL"} continue
                lassign [clock_group_centre $loads] x y
                clock_buffer_loads $net $master "clk${prefix}w_$added" "clknet_${prefix}w_$added" $x $y $loads
                clock_emit $channel [format "window: %d sinks of %s behind clk%sw_%d" [llength $loads] $name $prefix $added]
                incr added
            }
        } elseif {[dict size $early]} {
            clock_emit $channel "window: [dict size $early] nets with sinks under the floor left after the last pass"
        }
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    set kept 0
    foreach inst [$block getInsts] {
        if {[string match "clk${prefix}w_*" [$inst getName]]} {
            incr kept
        }
    }
    clock_emit $channel "window: $added buffers added, $kept kept"
    return $kept
}
