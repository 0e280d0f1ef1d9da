# After the clock tree

set block [ord::get_db_block]

# Hang each macro clock pin that was left off the tree on the leaf net of the
# nearest flop whose clock comes from a port through buffers only, never
# through a clock gate
proc ungated {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set master [$driver getMaster]
  if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [ungated [$iterm getNet]]
    }
  }
  return 0
}
set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $checked [$net getName]]} {
      dict set checked [$net getName] [ungated $net]
    }
    if {[dict get $checked [$net getName]]} {
      lappend leaves [list {*}[$iterm getAvgXY] $net]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set distance 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_found leaf_x leaf_y net
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $net
      }
    }
    $iterm connect $nearest
    utl::report [format "Hung %s/%s on %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
      [$nearest getName] [ord::dbu_to_microns [expr {int($distance)}]]]
  }
}

# Time the built tree with the block's own constraints
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, then legalize the repair
repair_timing_helper
detailed_placement
check_placement -verbose
