# Layout parasitics

# Read the layout's parasitics from a SPEF, or estimate them at placement
# A flat layout's SPEF may name its divider '|', since '/' is then part of
# the names, so the reader takes the divider that the file declares.
proc read_layout_parasitics {spef} {
  if {$spef eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return
  }
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream

  # Spell the tree builder's names as the SPEF does
  # In a flat layout, names from synthesis keep '/' bare, but the tree
  # builder escapes it in the clknet_ and clkbuf_ names it derives from
  # them. A SPEF with another divider writes '/' bare in every name, so the
  # escaped names are renamed in memory, or their nets stay unannotated.
  if {$divider ne "/"} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if {[regsub -all {\\/} $name / bare] && ![$object rename $bare]} {
        error "cannot rename $name to $bare, which is already taken"
      }
    }
  }

  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
