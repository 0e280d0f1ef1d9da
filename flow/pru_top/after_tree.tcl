# Top step after the clock tree

set block [ord::get_db_block]
set ::stage_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set stage_delay $::env(TOP_CLOCK_STAGE_DELAY)

# Time the built tree with the block's own constraints, without their
# derates, since the lane's latency in its views has none
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
unset_timing_derate
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Give the late arrival at a pin, which is the slow corner's
proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Give the mean arrival at the registers below a clock net
proc mean_below {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set total [expr {$total + [arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Put a chain of buffers ahead of a clock input, beside it
proc delay_input {iterm count name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::stage_master ${name}_$step]
    $buffer setLocation [expr {$x - [$::stage_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_${step}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# Delay each tap's plain registers to meet the registers behind its gates
# A plain register has no gate and no gate's tree ahead of it, so each tap's
# plain branch gets as many buffers as the difference of the two branches'
# mean arrivals takes.
foreach net [$block getNets] {
  if {![regexp {^(clock_\S+)_plain_net$} [$net getName] -> tap]} {
    continue
  }
  set gates [$block findNet ${tap}_gates_net]
  if {$gates eq "NULL"} {
    continue
  }
  set plain_driver [[$block findInst ${tap}_plain] findITerm A]
  set difference [expr {[mean_below $gates] - [mean_below $net]}]
  set count [expr {max(0, int(round($difference / $stage_delay)))}]
  delay_input $plain_driver $count ${tap}_delay
  utl::report [format "Tap %s: plain registers %.1f ps ahead of the gated ones, %d buffers" $tap $difference $count]
}
estimate_parasitics -placement

# Trim the passing bus's two channel feeds to one arrival
# The near channel's delay buffers stand together and run faster than the
# trunk's, so the earlier feed gets the difference.
lassign [lmap name $::bus_feeds {$block findNet $name}] near far
set difference [expr {[mean_below $far] - [mean_below $near]}]
set early [expr {$difference > 0 ? $near : $far}]
set count [expr {int(round(abs($difference) / $stage_delay))}]
set driver [lindex [lmap iterm [$early getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
delay_input [$driver findITerm A] $count clock_bus_trim
utl::report [format "Passing-bus channels %.1f ps apart, %d buffers ahead of %s" $difference $count [$early getName]]
estimate_parasitics -placement

# Hang each lane on its column's trunk stop, ahead of the registers by its
# own tree's latency
# A buffer beside the lane's clock pin is fed from the stop through as many
# buffers as the lead leaves between the stop's arrival and the pin. The
# first count stays short, since the buffers slow the stop they load, and a
# second pass adds what the pin still lacks.
set stream [open $::env(LANE_VIEWS)/pru_lane_latency_slow.txt]
set lead [string trim [read $stream]]
close $stream
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set target [expr {$total / $count - $lead}]
foreach entry $::lane_stops {
  lassign $entry iterm stop
  set lane [$iterm getInst]
  set name clock_lane_[regsub -all {[^0-9]} [$lane getName] ""]
  set buffer [odb::dbInst_create $block $::stage_master $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - [$::stage_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $stop
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set driver [lindex [lmap stop_iterm [$stop getITerms] {expr {[$stop_iterm isOutputSignal] ? $stop_iterm : [continue]}}] 0]
  set count [expr {max(0, int(floor(($target - [arrival $driver]) / $stage_delay)) - 1)}]
  delay_input [$buffer findITerm A] $count ${name}_delay
}
estimate_parasitics -placement
foreach entry $::lane_stops {
  lassign $entry iterm stop
  set name clock_lane_[regsub -all {[^0-9]} [[$iterm getInst] getName] ""]
  set count [expr {max(0, int(round(($target - [arrival $iterm]) / $stage_delay)))}]
  delay_input [[[ord::get_db_block] findInst $name] findITerm A] $count ${name}_trim
}
estimate_parasitics -placement
foreach entry $::lane_stops {
  lassign $entry iterm stop
  utl::report [format "Clock at %s/core_clk: %.1f ps, %.1f ps wanted" [[$iterm getInst] getName] [arrival $iterm] $target]

  # Warn where the trunk reaches a lane too late for its lead, which more
  # register-delay buffers at the centre (TOP_CLOCK_REGISTER_STAGES) cure
  if {[arrival $iterm] > $target + $stage_delay} {
    utl::warn FLW 941 [format "%s is clocked %.1f ps late for its lead" [[$iterm getInst] getName] [expr {[arrival $iterm] - $target}]]
  }
}

# Repair as at the lane
source $::env(PROJECT_ROOT)/flow/lib/after_tree.tcl

# Repair hold on the shift paths from one scan flop to the next
# The tree's repair held scan_en low (clock.tcl). This pass frees it and
# leaves its own paths out, since sign-off holds it constant in both modes,
# so that only the paths into the scan inputs are added.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
