# Irwell-OPC clocks

# Shift mode runs both clocks at the tester's 10 ns
set shader_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set fabric_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]

create_clock -name clk_shader -period $shader_period [get_ports clk_shader]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_shader]
set_clock_uncertainty -setup 35 [get_clocks clk_fabric]
set_clock_uncertainty -hold 5 [get_clocks {clk_shader clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Bound crossings between the clocks
set crossing_bound [expr {min($shader_period, $fabric_period)}]

# The clocks are asynchronous, and every crossing goes through a synchronizer or a flag-qualified holding register.
# Each is bounded by the shorter period, so data settles within one receiving cycle of its flag, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_shader] -to [get_clocks clk_fabric]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_shader]
set_false_path -hold -from [get_clocks clk_shader] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_shader]
