# Irwell-OPC functional mode

set sdc_mode func
source constraints/clocks.sdc

# Hold scan off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/irwell_opc.sdc
