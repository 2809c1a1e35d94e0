# Irwell-OPC scan shift mode

set sdc_mode shift
source constraints/clocks.sdc

# Hold the chains in shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/irwell_opc.sdc
