# Irwell-OPC repair after global route
# The global route stage repairs slew first and hold last, so the hold buffers that it adds drive their nets without a
# slew repair: on run a0-route-3's extracted wires, hold56755/Y stood at 233 ps at SS against 100 ps. Its hold repair
# also aimed at 5 ps over zero, and the extracted wires took up to 10.7 ps of that away (scan_in[27] to
# slice[0].u_slice.write_data[13]/SI at -5.7 ps at FF). So slew is repaired once more, then hold with a 10 ps margin,
# and the changed nets are routed again. Setup keeps its own margin, since repair_timing does not trade it for hold.

set hold_margin 10
set block [ord::get_db_block]

# The same order as the stage's own repair: each repair, then legalization and the changed nets routed
proc grt_legalize {name} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
set before [llength [$block getInsts]]
repair_design_helper
grt_legalize grt_slew
set after_design [llength [$block getInsts]]
set saved $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $hold_margin
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $saved
grt_legalize grt_hold
set after_hold [llength [$block getInsts]]
puts [format "grt: slew repair added %d cells, hold repair at %d ps added %d cells" \
    [expr {$after_design - $before}] $hold_margin [expr {$after_hold - $after_design}]]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -violators

# The guides were written before this step
write_guides $::env(RESULTS_DIR)/route.guide
