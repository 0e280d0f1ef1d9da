# Lane clock tree

# Take the SRAM clock pins off the clock net before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. The step after the tree hangs each one on the
# register tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    utl::report "Took [$inst getName] off the clock net"
  }
}

# Clock each SRAM ahead of the registers by its input hold time
# The SRAM views ask 50 ps of hold on every input at every corner, which
# otherwise took about 600 hold buffers in the narrow pin channels.
proc macro_clock_lead {master} {
  return $::env(LANE_SRAM_CLOCK_LEAD)
}

# Size the clock gates for the clock-path slew limit
source $::env(PROJECT_ROOT)/flow/lib/size_clock_gates.tcl
