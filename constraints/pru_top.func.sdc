# pru_top functional constraints

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name bus_clk -period 1250 [get_ports bus_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks bus_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the clock-tree slew to 75 ps at every corner. Sign-off allows 60 ps at
# TT, and a clock buffer's output slew is about 1.5 times larger at SS.
set_max_transition -clock_path 75 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, since func is the mission mode. The shift mode times the chains
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pt_valid pt_data* pt_count* pt_last}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only. They are loaded only when the lanes are timed flat
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]
set ring [at_mean_arrival ring_clk]

# AXI4 read port
set axi_inputs [get_ports {axi_arready axi_rdata* axi_rresp* axi_rid* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arid* axi_arvalid axi_rready}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Point output
set_input_delay {*}$core -max 550 [get_ports pt_ready]
set_input_delay {*}$core -min 0 [get_ports pt_ready]
set_output_delay {*}$core -max 550 [get_ports {pt_valid pt_data* pt_count* pt_last}]
set_output_delay {*}$core -min 0 [get_ports {pt_valid pt_data* pt_count* pt_last}]

# Passing bus
set_input_delay {*}$bus -max 550 [get_ports pass_in*]
set_input_delay {*}$bus -min 0 [get_ports pass_in*]
set_output_delay {*}$bus -max 550 [get_ports pass_out*]
set_output_delay {*}$bus -min 0 [get_ports pass_out*]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains by domain: the lanes' chains and the top's core chains, then two bus chains and one ring chain
proc scan_bits {name first last} {
  set bits {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend bits "$name\[$chain\]"
  }
  return [get_ports $bits]
}
set chains [llength [get_ports scan_in*]]
set core_chains [list 0 [expr {$chains - 4}]]
set bus_chains [list [expr {$chains - 3}] [expr {$chains - 2}]]
set ring_chains [list [expr {$chains - 1}] [expr {$chains - 1}]]

# Give the scan ports the budget of their clock's main interface, since they carry no data in func
set_input_delay {*}$core -max 400 [scan_bits scan_in {*}$core_chains]
set_input_delay {*}$core -min 0 [scan_bits scan_in {*}$core_chains]
set_output_delay {*}$core -max 400 [scan_bits scan_out {*}$core_chains]
set_output_delay {*}$core -min 0 [scan_bits scan_out {*}$core_chains]
set_input_delay {*}$bus -max 550 [scan_bits scan_in {*}$bus_chains]
set_input_delay {*}$bus -min 0 [scan_bits scan_in {*}$bus_chains]
set_output_delay {*}$bus -max 550 [scan_bits scan_out {*}$bus_chains]
set_output_delay {*}$bus -min 0 [scan_bits scan_out {*}$bus_chains]
set_input_delay {*}$ring -max 4000 [scan_bits scan_in {*}$ring_chains]
set_input_delay {*}$ring -min 0 [scan_bits scan_in {*}$ring_chains]
set_output_delay {*}$ring -max 4000 [scan_bits scan_out {*}$ring_chains]
set_output_delay {*}$ring -min 0 [scan_bits scan_out {*}$ring_chains]

# Declare the three clocks asynchronous. Keep their paths timed (-allow_paths) so that the bounds below stay in force and an unlisted crossing fails
set_clock_groups -asynchronous -allow_paths -group core_clk -group bus_clk -group ring_clk

# Bound each reset pin's path to its synchronizers to 1 ns. The pins are asynchronous to every clock, so hold is left to the synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n bus_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n bus_rst_n ring_rst_n}]

# Bound ring-to-core paths to 1 ns: the apply request into its synchronizer and the configuration that the shadow load takes while the request is held
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bound core-to-ring paths to 1 ns: the apply acknowledge, the Gray frame count and the busy flag, each into its own synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
