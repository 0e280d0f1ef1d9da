# Clock gate drive

# Give every clock gate the drive that CLOCK_GATE_CELL names
# The wrapper instantiates the smallest gate, whose output drives the gated
# subtree's buffers and wire. On the lane of runs/r09 such a net reached
# 133.6 ps of slew at SS, over the clock-path limit. The swap comes before the
# tree, so that the builder balances the gated branches with the final cells.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 940 "No master $::env(CLOCK_GATE_CELL)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::report "Gave $swapped clock gates the drive of $::env(CLOCK_GATE_CELL)"
