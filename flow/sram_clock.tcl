# Irwell-OPC SRAM clock connection

set block [ord::get_db_block]

# Find the leaf buffers of the ungated shader tree
set leaves {}
set nets [list [[$block findBTerm clk_shader] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            set drives_flops 1
        }
    }
    set driver [$net getFirstOutput]
    if {$drives_flops && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffers found under clk_shader"
}
puts "cts: [llength $leaves] leaf buffers on the ungated clk_shader tree"

# Give each SRAM a buffer of its own
# Each SRAM gets a copy of a leaf buffer near it, fed from the same net, so that it is clocked with the registers.
# Of the leaves within 40 um of the nearest, the one whose input arrives closest to the median at SS is taken.
proc input_arrival {inst} {
    set arrivals [clock_arrivals [get_pins "[$inst getName]/A"] max]
    return [expr {[dict exists $arrivals clk_shader,slow] ? [dict get $arrivals clk_shader,slow] : 1.0}]
}
sta::worst_slack_cmd max
set inputs [lsort -real [lmap leaf $leaves { input_arrival $leaf }]]
set median [lindex $inputs [expr {[llength $inputs] / 2}]]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set nearest [lindex $ranked 0 0]
    set best ""
    foreach candidate $ranked {
        lassign $candidate distance leaf
        if {$distance > $nearest + $reach} break
        set off [expr {abs([input_arrival $leaf] - $median)}]
        if {$best eq "" || $off < $best_off} {
            set best $leaf
            set best_off $off
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
    $buffer setSourceType TIMING
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s/clk beside %s, %.1f um away, input %.1f ps from the median" $name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [sta::time_sta_ui $best_off]]
    incr index
}
