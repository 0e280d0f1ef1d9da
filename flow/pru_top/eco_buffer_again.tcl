# Top ECO, repeater pass again on the threshold pass's repeater-pass top,
# with slew buffers only where the path through the net has slack to spare
#
# The repeater pass (eco_buffer.tcl) plans its buffers on the halves'
# Steiner estimates. Run a second time on its own top, it read 17 pins over
# the slew limit after its buffers but 49 after its route, and setup fell
# from +3.7 to -56.9 ps on a fill net into lane 3 that it had buffered
# again (run record *The top's repeaters on their own wires*). The halves'
# real wires are longer than their estimates, so a buffer on a net whose
# paths have little slack can turn a slew fix into a setup miss.
#
# This pass runs the repeater pass as it is, with two changes:
#   - a net over the slew limit takes a buffer only where its driver's
#     setup slack at SS, on the extracted wires before the pass, is at
#     least ECO_BUFFER_KEEP_SLACK ps (50 by default); the others keep
#     their wires and stay over the limit;
#   - the setup step buffers no wire (ECO_BUFFER_WIRE is set past any
#     wire's delay by the stage), since its buffers are judged on the same
#     estimates.
#
# On the top of runs/r22 it held back 2 nets, put in 66 buffers and routed
# with no violation, but read -57.2 ps after its route: a buffer on
# net8499, whose wire runs far from the straight way to lane 3's
# fill_data[468], stood near the driver, so that its far half kept 94 of
# the 108 fF and the path gained a stage; that net's driver had 214.5 ps of
# slack before the pass. The slack filter does not catch it; a site
# halfway by wire length would. No other stage takes this pass.

namespace eval eco_again {
  variable keep_slack [expr {[info exists ::env(ECO_BUFFER_KEEP_SLACK)] ? $::env(ECO_BUFFER_KEEP_SLACK) : 50.0}]
  variable held 0
}

# The repeater pass's site for a slew buffer, on a net with slack to spare
proc eco_again::slew_site {net driver loads} {
  variable keep_slack
  variable held
  if {![string match "*_p_odb__dbBTerm" $driver]} {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_again: the driver pin $name is not found"
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $keep_slack} {
      incr held
      utl::report [format "Slew: %s keeps its wires, its driver's setup slack is %.1f ps" [$net getName] $slack]
      return {}
    }
  }
  return [eco_buffer::slew_site $net $driver $loads]
}

# The repeater pass sets the slew step's site procedure as it is read; the
# trace puts this one in its place
namespace eval eco_slew {
  variable locate
}
proc eco_again::redirect {args} {
  if {$::eco_slew::locate ne "eco_again::slew_site"} {
    set ::eco_slew::locate eco_again::slew_site
  }
}
trace add variable ::eco_slew::locate write eco_again::redirect

source $::env(BLOCK_FLOW)/eco_buffer.tcl
