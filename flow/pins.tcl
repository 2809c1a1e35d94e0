# Irwell-OPC pin placement

source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(die) die_llx die_lly die_urx die_ury
lassign $::floorplan(core) core_llx core_lly core_urx core_ury
set ::pin_used [dict create]

# Read a layer's tracks in microns
proc layer_tracks {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set dbu [$block getDbUnitsPerMicron]
    return [lmap value $coordinates { expr {double($value) / $dbu} }]
}

foreach layer {M4 M5 M6 M7} {
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set ::pin_tracks($layer) [layer_tracks $layer [expr {$direction eq "VERTICAL" ? "x" : "y"}]]
    set ::pin_width($layer) [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
}

# Put a pin on the nearest free track
proc put_pin {name layer edge position} {
    lassign $::floorplan(die) die_llx die_lly die_urx die_ury
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "pins: port $name not found"
    }
    set tracks $::pin_tracks($layer)
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] < $position} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    set best ""
    for {set step 0} {$step < 40} {incr step} {
        foreach index [list [expr {$low - $step}] [expr {$low + $step - 1}]] {
            if {$index < 0 || $index >= [llength $tracks]} continue
            if {[dict exists $::pin_used $layer,$edge,$index]} continue
            if {$best eq "" || abs([lindex $tracks $index] - $position) < abs([lindex $tracks $best] - $position)} {
                set best $index
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "pins: no free $layer track near $position for $name"
    }
    # Keep a free track either side
    foreach index [list [expr {$best - 1}] $best [expr {$best + 1}]] {
        dict set ::pin_used $layer,$edge,$index 1
    }
    set along [lindex $tracks $best]
    set width $::pin_width($layer)
    set depth 0.24
    switch $edge {
        north { set location [list $along [expr {$die_ury - $depth / 2}]]; set size [list $width $depth] }
        south { set location [list $along [expr {$die_lly + $depth / 2}]]; set size [list $width $depth] }
        west  { set location [list [expr {$die_llx + $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins over a span on alternate layers
proc spread_pins {names layers edge low high} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        put_pin $name [lindex $layers [expr {$index % 2}]] $edge [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Place the shader clock at the north centre
put_pin clk_shader M7 north [expr {($die_llx + $die_urx) / 2}]

# Place write-back control at the north-west end
set control_low [expr {$core_llx + 1.0}]
set control_high [expr {$core_llx + $::floorplan(control_width) - 1.0}]
spread_pins [concat wb_valid [bus wb_addr 10]] {M5 M7} north $control_low $control_high

# Interleave operand and write-back bits under their slice
set pitch $::floorplan(slice_pitch)
set lane_bits [expr {512 / $::floorplan(slices)}]
set desc_bits [expr {64 / $::floorplan(slices)}]
for {set slice 0} {$slice < $::floorplan(slices)} {incr slice} {
    set west [expr {$core_llx + $::floorplan(control_width) + $slice * $pitch}]
    set desc_names [bus opd_desc 64]
    set names [lrange $desc_names [expr {$slice * $desc_bits}] [expr {($slice + 1) * $desc_bits - 1}]]
    if {$slice == 0} {
        set names [linsert $names 0 opd_valid]
    }
    spread_pins $names {M5 M7} north [expr {$west + 0.5}] [expr {$west + 4.0}]
    set low [expr {$west + 4.5}]
    set slot [expr {($pitch - 5.0) / $lane_bits}]
    for {set offset 0} {$offset < $lane_bits} {incr offset} {
        set bit [expr {$slice * $lane_bits + $offset}]
        set start [expr {$low + $offset * $slot}]
        put_pin "opd_src0\[$bit\]" M5 north [expr {$start + 0.125 * $slot}]
        put_pin "opd_src1\[$bit\]" M7 north [expr {$start + 0.375 * $slot}]
        put_pin "opd_src2\[$bit\]" M5 north [expr {$start + 0.625 * $slot}]
        put_pin "wb_data\[$bit\]" M7 north [expr {$start + 0.875 * $slot}]
    }
}

# Place issue, reset and scan pins on the west edge
set west_names [concat rst_shader_n iss_valid [bus iss_desc 64] iss_ready iss_credit_valid [bus iss_credit_tag 6] \
    scan_en scan_mode]
for {set chain 0} {$chain < 32} {incr chain} {
    lappend west_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_low [expr {$core_lly + $::floorplan(uniform_stack_height) + $::floorplan(halo) + 1.0}]
spread_pins $west_names {M4 M6} west $west_low [expr {$core_ury - 1.0}]

# Place preload pins at the south-west end
set south_names [concat clk_fabric rst_fabric_n pre_valid pre_last [bus pre_data 64] pre_credit]
set south_low [expr {$core_llx + $::floorplan(uniform_width) + $::floorplan(halo) + 0.5}]
spread_pins $south_names {M5 M7} south $south_low [expr {$core_llx + $::floorplan(control_width) - 0.5}]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "pins: placed [llength [$block getBTerms]] ports"
