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
# Read a routed block's parasitics ahead of its constraints, as sign-off
# does, and propagate its clock once it has a tree. Only a block before
# routing is estimated, so a routed one without its SPEF stops here. ASAP7 has one set of extraction
# rules, so the flow's final SPEF serves every corner.
source $::env(LAYER_PARASITICS_FILE)
set placed [string match {[123]_*} $::env(ABSTRACT_SOURCE)]
set routed [string match {[56]_*} $::env(ABSTRACT_SOURCE)]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
}
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc
if {!$routed} {
  estimate_parasitics -placement
}

# Free scan_en, which the functional SDC holds low, so that the view keeps
# the shift arcs of the scan ports for the top's shift mode
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

# Write the mean clock arrival at the block's registers, which the top's
# tree allows for
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set latency [expr {$count > 0 ? $total / $count : 0.0}]
set stream [open $views/$::env(DESIGN_NAME)_latency_$corner.txt w]
puts $stream [format %.1f $latency]
close $stream
utl::report [format "Mean clock arrival at %d registers: %.1f ps" $count $latency]

# Write the timing view, with no source latency, and the LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Make every obstruction the whole die
# The bloated obstructions follow what a stage has drawn: the lane with its
# tree had them from x = 1.080 um and up to y = 92.093 um, the routed lane
# from 0.067 um and up to 92.939 um. The top is placed and routed on the
# first and signed off with the second, whose sign-off macros check found
# them different, and a top routed on the first may use room that the
# routed lane fills. Over the whole die, every stage's LEF is the same.
set die [[ord::get_db_block] getDieArea]
set die_rect [format "RECT %s %s %s %s ;" \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set stream [open $views/$::env(DESIGN_NAME).lef]
set lines [split [read $stream] "\n"]
close $stream
set in_obstruction 0
set rewritten {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\M} $line -> indent]} {
    set line "$indent$die_rect"
  }
  lappend rewritten $line
}
set stream [open $views/$::env(DESIGN_NAME).lef w]
puts -nonewline $stream [join $rewritten "\n"]
close $stream
utl::report "Wrote the $corner view of $::env(DESIGN_NAME) from $::env(ABSTRACT_SOURCE)"
