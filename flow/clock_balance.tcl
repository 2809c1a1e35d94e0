# Irwell-OPC clock tree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the clock buffers and gates under a port
proc clock_drivers {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend found $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

# Read the worst transition at a net's loads over both corners
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# List the clock nets driven by tree buffers
proc clock_buffer_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lappend found $net
    }
    return $found
}

proc clock_slew_worst {} {
    sta::worst_slack_cmd max
    set worst 0.0
    set worst_net ""
    foreach net [clock_buffer_nets] {
        set slew [clock_net_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
    }
    return [list $worst $worst_net]
}

# Tell whether a clock net lies below the trunk
# Its loads are registers, macros, clock gates, or buffers that the tree builder put below its H-tree (leaf, load,
# delay and SRAM chain buffers). A net that drives an H-tree buffer is a trunk.
proc clock_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
            return 0
        }
    }
    return 1
}

# Repair the clock nets over 75 ps
# The tree builder shares its H-tree leaves out evenly, so where the registers are sparse, as between SRAM columns, a
# leaf net reaches cluster buffers up to 126 um away; repair_design leaves clock nets alone. A driver is first upsized,
# which fixes the nets that are short of drive. On a long net below the trunk, the loads more than 50 um from the
# driver move behind a chain of buffers at most 60 um apart, which ends at their centre. A trunk net is only upsized:
# run a0-route-3 split seven trunk nets, and the leaf balance then delayed 1,016 of 1,340 leaves, with a spread of
# 250 ps on the extracted wires. The trunk is kept short by the tree builder's distance between buffers instead. SRAM
# chains are built to length and left alone. Later passes only upsize, which catches a parent net that an upsized
# child now loads.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set clock_slew_limit 75.0
set reach [expr {50 * $dbu}]
set spacing [expr {40.0 * $dbu}]
set group_span [expr {40 * $dbu}]
set upsized 0
set splits 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach net [clock_buffer_nets] {
        if {[string match clknet_sram_* [$net getName]]} continue
        set slew [clock_net_slew $net]
        if {$slew <= $clock_slew_limit} continue
        set driver [[$net getFirstOutput] getInst]
        set original [[$driver getMaster] getName]
        foreach master {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
            replace_cell [get_cells [$driver getName]] $master
            if {[clock_net_slew $net] <= $clock_slew_limit} break
        }
        if {[clock_net_slew $net] <= $clock_slew_limit} {
            puts [format "cts: %s at %.1f ps, %s upsized to %s" [$net getName] $slew [$driver getName] $master]
            incr upsized
            continue
        }
        replace_cell [get_cells [$driver getName]] $original
        if {$pass > 0 || ![clock_leaf_net $net]} {
            puts [format "cts: %s left at %.1f ps" [$net getName] [clock_net_slew $net]]
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $from_x) + abs($y - $from_y) > $reach} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            puts [format "cts: %s at %.1f ps has no load beyond 50 um" [$net getName] $slew]
            continue
        }
        # Group the far loads: the farthest load not yet grouped starts a group, which takes every far load within
        # the group span of it. Each group gets its own chain, so that no chain end reaches loads on two sides.
        set groups [clock_load_groups $far $from_x $from_y $group_span]
        set moved 0
        set added 0
        set index 0
        foreach group $groups {
            lassign [clock_group_centre $group] to_x to_y
            set length [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $spacing)))}]
            set input $net
            for {set step 1} {$step <= $length} {incr step} {
                set fraction [expr {double($step) / $length}]
                set name "${splits}_${index}_$step"
                set buffer [odb::dbInst_create $block $split_master "clksplit_$name"]
                $buffer setSourceType TIMING
                $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
                    [expr {int($from_y + $fraction * ($to_y - $from_y))}]
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block "clknet_split_$name"]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $output
                set input $output
                incr added
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $input
                incr moved
            }
            incr index
        }
        estimate_parasitics -placement
        puts [format "cts: %s at %.1f ps, %d loads in %d groups moved behind %d buffers" [$net getName] $slew $moved \
            [llength $groups] $added]
        incr splits
    }
}
estimate_parasitics -placement
lassign [clock_slew_worst] slew net
puts [format "cts: %d clock drivers upsized, %d nets split, worst clock transition %.1f ps at %s" $upsized $splits $slew $net]

# Find the latest sink behind each leaf buffer
proc leaf_arrivals {} {
    set found {}
    foreach buffer [clock_drivers clk_shader] {
        set latest ""
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
            set arrivals [clock_arrivals [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] max]
            if {![dict exists $arrivals clk_shader,slow]} continue
            set time [sta::time_sta_ui [dict get $arrivals clk_shader,slow]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        if {$latest ne ""} {
            lappend found [list $buffer $latest]
        }
    }
    return $found
}

# Delay the early leaves
# Leaves more than 30 ps ahead of the 95th percentile get one buffer ahead of them, about 30 ps at SS. The percentile
# keeps a few late leaves from setting the target.
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaves [leaf_arrivals]
set times [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
set target [lindex $times [expr {int(0.95 * ([llength $times] - 1))}]]
set delays 0
foreach leaf $leaves {
    if {[lindex $leaf 1] >= $target - 30.0} continue
    set buffer [lindex $leaf 0]
    set pin [$buffer findITerm A]
    set input [$pin getNet]
    set delay [odb::dbInst_create $block $delay_master "clkdelay_$delays"]
    $delay setSourceType TIMING
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_delay_$delays"]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    $pin disconnect
    $pin connect $net
    [$delay findITerm Y] connect $net
    incr delays
}
puts [format "cts: %d of %d leaves delayed, 95th percentile %.1f ps" $delays [llength $leaves] $target]
