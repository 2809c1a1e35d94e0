# Irwell-OPC scan flop swap

source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Find the flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set clock([$inst getName]) [scan_clock_port [[$inst findITerm CLK] getNet]]
    }
}

# Find synchronizer first stages
# A first stage takes a reset port, or a flop on the other clock, straight into D.
set first_stages {}
foreach inst $flops {
    set source [scan_data_source [[$inst findITerm D] getNet]]
    lassign $source kind origin
    if {$kind eq "port" && [string match rst_* $origin]} {
        lappend first_stages $inst
    } elseif {$kind eq "inst" && [scan_is_flop $origin]} {
        set origin_clock [scan_clock_port [[$origin findITerm CLK] getNet]]
        if {$origin_clock ne "" && $origin_clock ne $clock([$inst getName])} {
            lappend first_stages $inst
        }
    }
}

# Keep synchronizer stages plain
# Every stage that feeds only the next one stays out of the chains, so that the synchronizer keeps its shape.
set plain [dict create]
foreach stage $first_stages {
    while {1} {
        set loads [scan_net_loads [[$stage findITerm QN] getNet]]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        if {![string match *dbITerm* $load] || [$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D"} break
        if {![scan_is_flop [$load getInst]]} break
        dict set plain [$stage getName] 1
        set stage [$load getInst]
    }
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace DFFHQNxN by SDFHxN under the same name
# A new instance is made, since swapMaster refuses masters with different pin lists (ODB-0045).
set swapped 0
foreach inst $flops {
    if {[dict exists $plain [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    regsub {^DFFHQN} $master_name SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan: [llength $flops] flops, [llength $first_stages] synchronizer first stages, [dict size $plain] stages kept plain, $swapped swapped"
foreach name [lsort [dict keys $plain]] {
    puts "scan: kept plain $name"
}
