# pru_lane scan shift constraints

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold the clock-tree slew to 75 ps at every corner. Sign-off allows 60 ps at
# TT, and a clock buffer's output slew is about 1.5 times larger at SS.
set_max_transition -clock_path 75 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high. A flow that repairs hold on the chains sets SCAN_EN_FREE instead, because a clock gate whose test enable is held at 1 passes no clock edge in OpenSTA
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads, as the top's flops drive and capture every lane port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Shift every port with 4 ns outside, as at the top
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
