# Irwell-OPC ECO placement and routing

source [file join [file dirname [info script]] clock_report.tcl]

# Read the instances and nets on a net's pins as one sorted list
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_is_physical {master} {
    return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Record every instance's cell and place, and every net's pins and wire
# The incremental global route starts here, because it has to see every edit that follows.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::eco_pins [dict create]
    set ::eco_wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::eco_pins [$net getName] [eco_net_pins $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set ::eco_wires [$net getName] [list [$wire count] [$wire length]]
        }
    }
    puts "eco: recorded [dict size $::eco_before] instances and [dict size $::eco_pins] nets"

    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
}

# Read every cell's place in a reference database, from which the moves are bounded
# A later repair round starts from a database that an earlier round has changed, and the bound of 2 um holds from
# the reference (A0's final database), not from the snapshot. On run b0-fix-1, the second round moved wire54876
# 1.512 um from the first round's place, 2.484 um from A0's. Without a reference, moves are bounded from the snapshot.
proc eco_read_home {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set ::eco_home [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set ::eco_home [$inst getName] [$inst getLocation]
    }
    odb::dbDatabase_destroy $db
    puts "eco: read the places of [dict size $::eco_home] instances from $path"
}

# Return how far an instance stands from its reference place, in um, or from its snapshot place without a reference
# Cells that neither holds are measured as 0.
proc eco_home_distance {inst} {
    set name [$inst getName]
    if {[info exists ::eco_home] && [dict exists $::eco_home $name]} {
        lassign [dict get $::eco_home $name] x0 y0
    } elseif {[dict exists $::eco_before $name]} {
        lassign [dict get $::eco_before $name] master x0 y0
    } else {
        return 0.0
    }
    lassign [$inst getLocation] x y
    return [expr {(abs($x - $x0) + abs($y - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Put a resized instance back at its old size and place
proc eco_restore {inst} {
    lassign [dict get $::eco_before [$inst getName]] master x y orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setOrient $orient
}

# Sort an instance against the snapshot
proc eco_kind {inst} {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} {
        return added
    }
    lassign [dict get $::eco_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        return resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        return moved
    }
    return unchanged
}

# Legalize with the cells of the given kinds locked, and return the placer's lines
proc legalize {keep displacement} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_kind $inst] in $keep} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::teeStringBegin
    set failed [catch {detailed_placement {*}$displacement} message]
    set log [utl::teeStringEnd]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [list $failed $message $log]
}

# Legalize the resized cells within 1 um in x and in y
# The placer bounds each axis, and the 2 um limit holds for the sum of both moves. A cell that finds no room goes
# back to its old size and place. Each try restores at least one cell; in the B0 ECO on run a0-route-4 the placer
# named two cells, then a third beside them, so up to 20 tries are allowed. With a reference database, a resized
# cell that ends over 2 um from its reference place goes back too, and the rest are legalized again.
proc legalize_resized {} {
    set block [ord::get_db_block]
    set restored 0
    for {set attempt 1} {1} {incr attempt} {
        lassign [legalize {unchanged moved} {-max_displacement {1 1}}] failed message log
        if {!$failed} {
            set far {}
            foreach inst [$block getInsts] {
                if {[eco_kind $inst] eq "resized" && [eco_home_distance $inst] > 2.0} {
                    lappend far $inst
                }
            }
            if {[llength $far] == 0} break
            if {$attempt >= 20} {
                error "eco: [llength $far] resized cells stand over 2 um from their reference place"
            }
            foreach inst $far {
                puts "eco: [$inst getName] would stand [format %.3f [eco_home_distance $inst]] um from its\
                    reference place, back at its old size"
                eco_restore $inst
                incr restored
            }
            continue
        }
        set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $log]
        if {$attempt >= 20 || [llength $names] == 0} {
            error "eco: the resized cells could not be legalized within 1 um an axis: $message"
        }
        foreach {line name} $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [eco_kind $inst] ne "resized"} {
                error "eco: $name could not be legalized and was not resized"
            }
            eco_restore $inst
            incr restored
        }
    }
    return $restored
}
# Place the edits: cells that repair moved go back, added cells go to free sites, resized cells stay within 1 um
# The resizer may move a cell of the routed block that it rebuffers, with its size kept. In the B0 ECO on run
# a0-route-4 the 2 um check then stopped on wire49985, 2.16 um from its place. Back at its place, such a cell is
# unchanged, and its routed wires meet its pins again. The resizer puts a buffer where its wires suggest, which can be
# on a macro or far from a free site, so added cells are placed first with every other cell locked.
proc eco_place {channel} {
    set block [ord::get_db_block]
    set returned 0
    foreach inst [$block getInsts] {
        if {[eco_kind $inst] ne "moved"} continue
        lassign [dict get $::eco_before [$inst getName]] master x y orient
        $inst setLocation $x $y
        $inst setOrient $orient
        incr returned
    }
    clock_emit $channel "eco: $returned cells that repair moved put back at their place"
    remove_fillers
    lassign [legalize {unchanged moved resized} {}] failed message
    if {$failed} {
        error "eco: the added cells could not be placed: $message"
    }
    set restored [legalize_resized]
    clock_emit $channel "eco: resized cells legalized, $restored of them back at their old size for want of room"
    eco_legalize $channel
}

# Legalize new and resized cells around the locked ones
# Every unchanged cell is LOCKED while the placer runs, so that its routed wires still meet its pins. The placer
# may then move only new and resized cells, by at most 2 um in x and in y.
proc eco_legalize {channel} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    remove_fillers

    set locked {}
    set start [dict create]
    foreach inst [$block getInsts] {
        if {[eco_is_physical [$inst getMaster]]} continue
        dict set start [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_kind $inst] eq "unchanged"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    clock_emit $channel "eco: [llength $locked] unchanged cells locked for legalization"
    set failed [catch {detailed_placement -max_displacement 2} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "eco: legalization failed within 2 um: $message"
    }
    check_placement -verbose

    # Count the cells moved from the snapshot, and added cells from where repair put them, and bound the moves from
    # the reference place (the snapshot without a reference)
    set counts [dict create]
    set largest [dict create]
    foreach inst [$block getInsts] {
        if {[eco_is_physical [$inst getMaster]]} continue
        set kind [eco_kind $inst]
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {$kind eq "added"} {
            lassign [dict get $start $name] x0 y0
        } else {
            lassign [dict get $::eco_before $name] master x0 y0
        }
        set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        set distance [expr {$kind eq "added" ? $moved : [eco_home_distance $inst]}]
        dict incr counts $kind
        dict incr counts $kind,moved [expr {$moved > 0}]
        dict incr counts $kind,far [expr {$distance > 2.0}]
        if {![dict exists $largest $kind] || $distance > [lindex [dict get $largest $kind] 0]} {
            dict set largest $kind [list $distance $name]
        }
    }
    foreach kind {unchanged resized moved added} {
        if {![dict exists $counts $kind]} continue
        lassign [dict get $largest $kind] distance name
        clock_emit $channel [format "eco: %-9s cells %6d  moved %5d  over 2 um %3d  largest move %.3f um (%s)" $kind \
            [dict get $counts $kind] [dict get $counts $kind,moved] [dict get $counts $kind,far] $distance $name]
    }

    # Stop if a cell that was there before moved too far
    foreach kind {unchanged resized moved} {
        if {[dict exists $counts $kind] && [dict get $counts $kind,far] > 0} {
            error "eco: [lindex [dict get $largest $kind] 1] ($kind) stands [lindex [dict get $largest $kind] 0] um\
                from its place"
        }
    }
    if {[dict exists $counts unchanged] && [dict get $counts unchanged,moved] > 0} {
        error "eco: [dict get $counts unchanged,moved] unchanged cells moved"
    }
}

# Find the nets whose pins changed
# A net is changed when it is new, when its pins differ from the snapshot, or when it reaches an added, resized or
# moved instance. Its fan-in and fan-out pins are all on it, so they are routed again with it.
proc eco_changed_nets {} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst [$block getInsts] {
        if {[eco_is_physical [$inst getMaster]] || [eco_kind $inst] eq "unchanged"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $changed $name]} continue
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# List the nets to tear up around the nets whose pins lost their access point: the signal nets of up to eight pins
# of the cells within 1 um of their cells or macro pins, and the listed nets
# On run a0-rebuild-1 three tries stopped in turn on neighbouring scan pins of one 2 um cluster, each after the
# last one's net had been torn up alone, so the cluster is routed again. Wider nets, such as scan enables, keep
# their wires.
proc eco_access_neighbours {listed} {
    set block [ord::get_db_block]
    # A macro counts by its pin, not its outline: on run b0-fix-1 an SRAM data net was listed, and its SRAM's
    # outline took 1,098 nets with it.
    set reach [ord::microns_to_dbu 1.0]
    set boxes {}
    foreach net $listed {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
            } else {
                set box [[$iterm getInst] getBBox]
            }
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set neighbours {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pins [lmap iterm [$inst getITerms] {list $iterm [$iterm getBBox]}]
        } else {
            set pins [list [list [$inst getITerms] [$inst getBBox]]]
        }
        foreach pin $pins {
            lassign $pin iterms box
            foreach near $boxes {
                lassign $near x0 y0 x1 y1
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                foreach iterm $iterms {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 8} {
                        dict set neighbours [$net getName] $net
                    }
                }
                break
            }
        }
    }
    foreach net $listed {
        dict set neighbours [$net getName] $net
    }
    return $neighbours
}

# Tear up the changed nets
proc eco_tear_up {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Run the detailed route and collect its own lines
# The router's messages are read back for the marker count of each iteration and for pins without access point.
# IRWELL_ECO_END_ITER ends the route early, so that the marker report of a route that has not converged can be read
# by place; the stage then stops on the markers left.
proc eco_detailed_route {drc_report} {
    set end_iteration 64
    if {[info exists ::env(IRWELL_ECO_END_ITER)]} {
        set end_iteration $::env(IRWELL_ECO_END_ITER)
    }
    utl::teeStringBegin
    set start [clock seconds]
    set failed [catch {
        detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1
    } message]
    set log [utl::teeStringEnd]
    return [list $failed $message $log [expr {[clock seconds] - $start}]]
}

# Route the changed nets and fill the rows again
# Untouched nets keep their wires, and the router's first three iterations route only nets without wires. The
# supply pins of new cells are connected only after the route, as in the flow. With them connected before it, about
# 550 markers stood between the supply and the clock root nets, which those iterations could not move.
proc eco_route {channel drc_report} {
    set block [ord::get_db_block]
    global_route -end_incremental

    set changed [eco_changed_nets]
    # Nets that the caller names in ::eco_extra_nets are routed again with the changed ones
    if {[info exists ::eco_extra_nets]} {
        foreach net $::eco_extra_nets {
            dict set changed [$net getName] $net
        }
    }
    set torn [eco_tear_up [dict values $changed]]

    # Tear up the nets whose pins lost their access point in an earlier run, with their neighbours
    if {[file exists $drc_report.no_access]} {
        set file [open $drc_report.no_access]
        set listed {}
        foreach name [lsort -unique [split [string trim [read $file]] \n]] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend listed $net
            }
        }
        close $file

        set neighbours [eco_access_neighbours $listed]
        dict for {name net} $neighbours {
            incr torn [eco_tear_up [list $net]]
            dict set changed $name $net
        }
        clock_emit $channel "eco: [llength $listed] nets listed for pins without access point, [dict size $neighbours] torn up with their neighbours"
    }

    # Check that every net without wires has guides
    # The incremental global route already strips the wires of the nets it routes again. Any net it strips beyond
    # the changed ones is counted, and a net left with neither wires nor guides would stay open.
    set open 0
    set others 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr open
        if {![dict exists $changed [$net getName]]} {
            incr others
        }
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    clock_emit $channel "eco: [dict size $changed] changed nets, $torn torn up here, $open without wires ($others of them unchanged)"
    if {[llength $unguided] > 0} {
        error "eco: [llength $unguided] nets have neither wires nor guides, for example [lindex $unguided 0]"
    }

    # Check that the kept wires are the routed ones
    # extract_parasitics rewrites every wire of the session's database, and the router then finds a million markers.
    set rewritten {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || ![dict exists $::eco_wires [$net getName]]} continue
        if {[dict get $::eco_wires [$net getName]] ne [list [$wire count] [$wire length]]} {
            lappend rewritten [$net getName]
        }
    }
    if {[llength $rewritten] > 0} {
        error "eco: [llength $rewritten] kept wires differ from the snapshot, for example [lindex $rewritten 0]"
    }

    # Take the tree's non-default rules off before the route
    # The tree's root nets carry a double-spacing rule (CTS_NDR_*). On a kept wire, the router judges the via on a
    # cell pin of such a net by that rule, against the rail beside the pin; in the flow's route, the same via was the
    # pin's access and was not judged so. On run a0-eco-3, 768 of the 809 markers left after iteration 1 were M1 and
    # M2 spacing between the supply rails and the pin vias of these nets, 18 to 27 nm apart as the kit's own rule
    # allows, and no iteration moved them. The wires stay as the flow routed them, at the double spacing.
    # A rule that the caller names in ::eco_kept_rules stays on its nets, which are routed new.
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        if {[info exists ::eco_kept_rules] && [$rule getName] in $::eco_kept_rules} {
            incr kept
            continue
        }
        $net setNonDefaultRule NULL
        incr cleared
    }
    clock_emit $channel "eco: non-default rule taken off $cleared nets, kept on $kept"

    lassign [eco_detailed_route $drc_report] failed message log seconds
    set iteration 0
    foreach {line count} [regexp -all -inline {Number of violations = (\d+)} $log] {
        clock_emit $channel "eco: detailed route iteration $iteration, $count markers"
        incr iteration
    }
    set peak 0
    foreach {line megabytes} [regexp -all -inline {peak = ([0-9.]+) \(MB\)} $log] {
        set peak [expr {max($peak, $megabytes)}]
    }
    clock_emit $channel [format "eco: detailed route took %.1f min, peak %.1f GB" [expr {$seconds / 60.0}] \
        [expr {$peak / 1024.0}]]

    # Record the nets of pins without access point for the next run
    # The router keeps most of its memory after an error. A second route in the same session found twice the supply
    # markers and ran out of memory, so the stage stops instead, and its next run tears these nets up first.
    if {$failed} {
        set names {}
        foreach {text pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
        if {[llength $names] > 0} {
            set file [open $drc_report.no_access a]
            puts $file [join [lsort -unique $names] \n]
            close $file
            error "eco: pins without access point on [join [lsort -unique $names] {, }], listed in $drc_report.no_access for the next run"
        }
        error "eco: detailed route failed: $message"
    }

    if {$iteration == 0} {
        error "eco: the router reported no marker count"
    }
    if {$count != 0} {
        error "eco: the router left $count markers"
    }
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
}

# Extract the routed wires into a SPEF and time both corners on it
# Extraction rewrites every wire of the session's database, so the database is written before this.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
