# Irwell-OPC timing repair after the clock tree

# Read the constraints again
# With the tree built, the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(IRWELL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
