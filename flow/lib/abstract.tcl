# Block abstract

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# Load one corner only, because with several loaded every view gets the
# slow corner's clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read the constraints without set_driving_cell
# write_timing_model would count the clock port's driver into every arc.
set source [open $::env(BLOCK_SDC)]
set sdc [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set stream [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $stream $line
  }
}
close $source
close $stream
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Write the timing view, with no source latency, and the LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
utl::report "Wrote the $corner view of $::env(DESIGN_NAME) from $::env(ABSTRACT_SOURCE)"
