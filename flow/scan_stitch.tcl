# Irwell-OPC scan chain stitching

source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

# Group scan flops by clock
set groups [dict create clk_shader {} clk_fabric {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $groups $port]} {
        error "scan: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $port [list $x $y $inst]
}

# Cut flops into bands by height
# Each band runs east along its lower half and back west along its upper half, so chains start and end near the scan pins.
proc snake_bands {flops count} {
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    set total [llength $flops]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set homeward [lsort -integer -decreasing -index 0 [lrange $members $half end]]
        lappend chains [lmap flop [concat $outward $homeward] { lindex $flop 2 }]
    }
    return $chains
}

set chains [concat [snake_bands [dict get $groups clk_shader] 30] [snake_bands [dict get $groups clk_fabric] 2]]

# Remove dead tie cells and port buffers
proc drop_dead_driver {net} {
    while {$net ne "NULL" && $net ne ""} {
        if {[llength [$net getBTerms]] > 0} return
        set driver [scan_net_driver $net]
        if {[llength [$net getITerms]] > [expr {$driver eq "" ? 0 : 1}]} return
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set clock [expr {$index < 30 ? "clk_shader" : "clk_fabric"}]
    set net [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out connect $net
    if {$old ne "NULL"} {
        drop_dead_driver $old
    }
    set line [format "chain %2d %-10s %5d flops  %s .. %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan: $line"
    puts $report $line
    incr index
}
close $report
