# Parasitics for the ECO timing

set odb $::env(ECO_TIMING_ODB)
set rules $::env(ECO_TIMING_RULES)
set rc_script $::env(ECO_TIMING_RC)
set spef $::env(ECO_TIMING_SPEF)
foreach file [list $odb $rules $rc_script] {
  if {![file readable $file]} {
    puts "eco-timing: FAIL no $file"
    exit 1
  }
}
puts "eco-timing: extracting [file tail $odb] with $rules"
read_db $odb

# Give each cut layer the via resistance of the kit's RC script
# The technology LEF gives the vias none, and the extractor reads the
# resistance from the cut layer. Values in the script are in kilohms.
set tech [ord::get_db_tech]
set stream [open $rc_script]
set cuts 0
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {!$cuts} {
  puts "eco-timing: FAIL $rc_script gives no via resistance"
  exit 1
}
puts "eco-timing: $cuts cut layers take their resistance from [file tail $rc_script]"

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "eco-timing: wrote $spef"
