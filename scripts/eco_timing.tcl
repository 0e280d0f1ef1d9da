# ECO timing at one corner

set label $::env(ECO_TIMING_LABEL)
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set odb $::env(ECO_TIMING_ODB)
set spef $::env(ECO_TIMING_SPEF)
set sdc $::env(ECO_TIMING_SDC)
set out $::env(ECO_TIMING_OUT)
set libs $::env(ECO_TIMING_LIBS)
set session ${label}_${mode}_$corner
file mkdir $out
foreach file [concat [list $odb $spef $sdc] $libs] {
  if {![file readable $file]} {
    puts "eco-timing: FAIL $session: no $file"
    exit 1
  }
}
puts "eco-timing: $session, [file tail $odb] with [file tail $spef] and [file tail $sdc]"

# Read the corner's libraries
# The kit's clock gates lose their rising edge in OpenSTA when SE or ENA is
# held at 1, so each sequential library is read from a copy without the
# condition on the gate's falling arc.
suppress_msg 1212
set mended 0
foreach lib $libs {
  if {![string match *.gz $lib]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      incr mended $count
      set lib [file join $out [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}
if {!$mended} {
  puts "eco-timing: FAIL $session: no clock gate arc was found to mend"
  exit 1
}

# Read the layout and its parasitics
read_db $odb
set stream [open $spef]
set divider /
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
sta::redirect_string_begin
read_spef $spef
set log [sta::redirect_string_end]
sta::set_path_divider /
if {[regexp -line {^(Warning|Error).*} $log problem]} {
  puts "eco-timing: FAIL $session: [file tail $spef] read with '$problem'"
  exit 1
}

# Stop on a driver with loads that the parasitics miss
# Drivers without a load, such as the tree's dummy loads and unread SRAM
# outputs, have no wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "eco-timing: FAIL $session: cannot read the parasitic annotation report"
  exit 1
}
set bare 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    puts "eco-timing: $name drives a load without parasitics"
  } else {
    incr unloaded
  }
}
puts "eco-timing: $session unannotated drivers with loads $bare, without loads $unloaded"
if {$bare} {
  puts "eco-timing: FAIL $session: $bare drivers with loads have no parasitics"
  exit 1
}

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
source $sdc
set_propagated_clock [all_clocks]

# Report worst and total slack, and the failing endpoints
set summary [open [file join $out $session.summary] w]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    puts "eco-timing: FAIL $session: no $check path was timed"
    exit 1
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set line [format "%-10s %-6s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %5d" \
    $label $mode $corner $check $worst $total $failing]
  puts "eco-timing: $line"
  puts $summary $line
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 > [file join $out ${session}_$check.rpt]
}
close $summary
