# Irwell-OPC constraints

# Read alone, this file gives the flow's constraints: functional clocks with scan_en and scan_mode left free, so that
# repair also sees the shift paths. The mode files set sdc_mode, read the clocks and apply their case analysis first.
if {![info exists sdc_mode]} {
    set sdc_mode flow
    source constraints/clocks.sdc
}

source constraints/environment.sdc
source constraints/interfaces.sdc
