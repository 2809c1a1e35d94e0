# Flow constraints with a misspelt port and an unconstrained reset (must fail the placement checks)
source constraints/irwell_opc.sdc
set_false_path -hold -from [get_ports rst_shadr_n]
unset_input_delay -clock clk_shader [get_ports rst_shader_n]
