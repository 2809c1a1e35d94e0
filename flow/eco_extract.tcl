# Irwell-OPC ECO extraction

source $::env(SCRIPTS_DIR)/load.tcl
# The B0 ECO extracts its own routed database, which IRWELL_EXTRACT_FROM names (the stage, with its SDC).
set from 5_3_fillcell
set sdc 5_route.sdc
if {[info exists ::env(IRWELL_EXTRACT_FROM)]} {
    set from $::env(IRWELL_EXTRACT_FROM)
    set sdc $from.sdc
}
load_design $from.odb $sdc

# Extract the routed wires into a SPEF
# This runs in a session of its own, because extract_parasitics rewrites every routed wire of the database it
# loaded. A router fed those wires found over a million markers in its first pass, so the ECO reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$from.spef
