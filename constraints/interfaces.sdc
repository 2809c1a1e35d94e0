# Irwell-OPC port budgets

source /opt/signoff/sdc.tcl
set shader [at_mean_arrival clk_shader]
set fabric [at_mean_arrival clk_fabric]

# Issue interface
set issue_inputs [get_ports {iss_valid iss_desc[*]}]
set issue_outputs [get_ports {iss_ready iss_credit_valid iss_credit_tag[*]}]
set_input_delay {*}$shader -max 375 $issue_inputs
set_input_delay {*}$shader -min 0 $issue_inputs
set_output_delay {*}$shader -max 420 $issue_outputs
set_output_delay {*}$shader -min 0 $issue_outputs

# Write-back interface
set writeback_inputs [get_ports {wb_valid wb_addr[*] wb_data[*]}]
set_input_delay {*}$shader -max 420 $writeback_inputs
set_input_delay {*}$shader -min 0 $writeback_inputs

# Operand interface
set operand_outputs [get_ports {opd_valid opd_desc[*] opd_src0[*] opd_src1[*] opd_src2[*]}]
set_output_delay {*}$shader -max 375 $operand_outputs
set_output_delay {*}$shader -min 0 $operand_outputs

# Preload interface
set preload_inputs [get_ports {pre_valid pre_last pre_data[*]}]
set_input_delay {*}$fabric -max 625 $preload_inputs
set_input_delay {*}$fabric -min 0 $preload_inputs
set_output_delay {*}$fabric -max 420 [get_ports pre_credit]
set_output_delay {*}$fabric -min 0 [get_ports pre_credit]

# Resets
# The zero input delays only start the paths to the clocks that synchronize each reset.
set_input_delay -clock clk_shader 0 [get_ports rst_shader_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_input_delay -clock clk_shader 0 -add_delay [get_ports rst_fabric_n]

# Both resets are asynchronous and enter synchronizers (bypassed by scan_mode), so the wire is bounded by the shader
# period and hold is not checked.
set_max_delay $shader_period -ignore_clock_latency -from [get_ports {rst_shader_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_shader_n rst_fabric_n}]

# Scan chains
# Chains 0 to 29 shift on clk_shader, 30 and 31 on clk_fabric. Each port gets half a period in every mode.
set shader_scan_in {}
set shader_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [expr {$chain < 30 ? "shader" : "fabric"}]
    lappend ${domain}_scan_in "scan_in\[$chain\]"
    lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$shader -max [expr {$shader_period / 2}] [get_ports $shader_scan_in]
set_input_delay {*}$shader -min 0 [get_ports $shader_scan_in]
set_output_delay {*}$shader -max [expr {$shader_period / 2}] [get_ports $shader_scan_out]
set_output_delay {*}$shader -min 0 [get_ports $shader_scan_out]
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# Test controls
# scan_en and scan_mode are static in func and shift, where case analysis holds them. The flow gives them a whole
# functional cycle from either clock.
if {$sdc_mode eq "flow"} {
    set test_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$shader -max 0 $test_controls
    set_input_delay {*}$shader -min 0 $test_controls
    set_input_delay {*}$fabric -max 0 -add_delay $test_controls
    set_input_delay {*}$fabric -min 0 -add_delay $test_controls
}
