# Irwell-OPC macro placement

source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
lassign $::floorplan(core) core_llx core_lly

# Read the index after a word in a name (slice\[2\], slice_2)
proc name_index {name word} {
    if {[regexp "${word}\[^./\\\\\\\[\]*\\\\?\[\\\[_\]?(\[0-9\]+)" $name -> index]} {
        return $index
    }
    return ""
}

set placed [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        set slice [name_index $name slice]
        set bank [name_index $name bank]
        set key "register,$slice,$bank"
    } elseif {$master eq "fakeram_256x64"} {
        set bank [name_index $name uniform]
        if {$bank eq ""} {
            set bank [name_index $name bank]
        }
        set key "uniform,0,$bank"
    } else {
        continue
    }
    if {![info exists ::floorplan_macro($key)]} {
        error "macros: can't map $name ($master) to a slice and bank"
    }
    if {[dict exists $placed $key]} {
        error "macros: $name and [dict get $placed $key] both map to $key"
    }
    dict set placed $key $name
    lassign $::floorplan_macro($key) x y orient
    set x [expr {$core_llx + $x}]
    set y [expr {$core_lly + $y}]
    puts [format "macros: %-16s %-6s at %9.3f %9.3f  %s" $key $orient $x $y $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

if {[dict size $placed] != [array size ::floorplan_macro]} {
    error "macros: placed [dict size $placed] of [array size ::floorplan_macro] macros"
}
