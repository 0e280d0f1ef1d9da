# Cell count at synthesis

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Count cells by kind and threshold voltage
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 macros 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isSequential]} {
    dict incr counts flops
  }
  switch -glob $name {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
}

# Write the counts for the build record
set cells [dict get $counts cells]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "design $::env(DESIGN_NAME)"
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $area]
if {$cells > 0} {
  puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}
close $report
utl::report "Synthesized $::env(DESIGN_NAME): $cells cells, [dict get $counts flops] flops, [dict get $counts macros] macros, [format %.1f $area] um2"
