# Top ECO, last pass: the hold and setup misses that the tree repeater
# passes leave, mended by cells on free sites with the touched nets guided
# along their old wires
#
# The tree passes route some nets in the strips between the lanes and the
# die's edges again over the lanes on M6 (eco_tree.tcl). On the second tree
# pass's top that made pass_in[581] fast enough to miss hold at its
# passing-bus stage by 1.5 to 2.7 ps at sign-off, while the pass's session
# read +5.4 ps at FF; and setup stood at -0.035 ps on scan_in[27]'s path
# through the scan-in tree's BUFx4 stages, which the session read at
# +4.2 ps. Neither pass mends hold, and the setup step buffers only wires.
#
# This pass runs the tree pass's machinery (eco_buffer.tcl, tree mode) with
# no slew buffers and, in place of its setup step:
#   - hold: a BUFx2 ahead of each endpoint under ECO_FIX_HOLD_MARGIN ps of
#     hold at FF or SS whose setup slack at SS is at least 50 ps (the third
#     tree pass's session read -4.0 ps at SS on pass_in[16], another port
#     net that it routed over a lane), on a free site
#     beside the load; both halves take the old net's wire as guides;
#   - setup: on each path under ECO_FIX_SETUP_MARGIN ps at SS, the buffer
#     with the longest stage (its delay and its output wire's) that finds a
#     free site within 8 um, then 16 um, of where it stood becomes a BUFx8,
#     or failing that a BUFx6f, of its threshold flavour there; its two nets
#     take both old wires as guides, with a box on M2 from the new site to
#     the old.
# Cells of the lanes, ports and the clock network are left alone.

namespace eval eco_fix {
  variable hold_margin [expr {[info exists ::env(ECO_FIX_HOLD_MARGIN)] ? $::env(ECO_FIX_HOLD_MARGIN) : 8.0}]
  variable setup_margin [expr {[info exists ::env(ECO_FIX_SETUP_MARGIN)] ? $::env(ECO_FIX_SETUP_MARGIN) : 8.0}]
  # Setup slack that a hold buffer's endpoint keeps at least, in ps
  variable setup_keep 50.0
  variable hold_cell BUFx2_ASAP7_75t_R
  variable count 0
}

# A free site for a cell of this width near a point, on the repeater pass's
# rules within its reach: {x y orient}, or nothing
proc eco_fix::site_near {x y width net_name} {
  set saved $::eco_buffer::blocking
  set found {}
  foreach rule $::eco_buffer::rules {
    set ::eco_buffer::blocking $rule
    set found [eco_buffer::free_site $x $y $width $net_name]
    if {$found ne ""} {
      break
    }
  }
  set ::eco_buffer::blocking $saved
  return $found
}

proc eco_fix::hold_buffers {} {
  variable hold_margin
  variable setup_keep
  variable hold_cell
  variable count
  eco_buffer::prepare
  set width [[[ord::get_db] findMaster $hold_cell] getWidth]
  set paths 0
  set added 0
  set skipped 0
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {$pin ni $ends} {
        lappend ends $pin
      }
    }
  }
  foreach pin $ends {
    incr paths
    if {[$pin is_top_level_port]} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] getType] eq "BLOCK" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_keep} {
      utl::report [format "Hold: %s keeps its net, its setup slack is %s ps" [get_full_name $pin] $setup]
      incr skipped
      continue
    }
    lassign [eco_slew::point_of $iterm] px py
    set site [site_near $px $py $width [$net getName]]
    if {$site eq ""} {
      utl::warn ECO 21 "Hold: no site beside [get_full_name $pin]"
      incr skipped
      continue
    }
    lassign $site sx sy orient
    set ::eco_buffer::last_shapes [eco_buffer::wire_shapes $net]
    set old_name [$net getName]
    set name hold_buffer_$count
    incr count
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] -buffer_name $name -net_name ${name}_net
    set buffer ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    if {$buffer eq ""} {
      error "eco_fix: hold buffer $name is not found"
    }
    eco_buffer::place_on_site $buffer $old_name [list $sx $sy $orient M2 $px $py]
    utl::report [format "Hold: %s ahead of %s (setup slack %.1f ps)" [$buffer getName] [get_full_name $pin] $setup]
    incr added
  }
  utl::report [format "Hold: %d endpoints under %.1f ps at FF or SS: %d buffers inserted, %d left" $paths $hold_margin $added $skipped]
}

proc eco_fix::upsize_setup {} {
  variable setup_margin
  eco_buffer::prepare
  set done [dict create]
  set paths 0
  set resized 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    incr paths
    # The buffers on the path by their stage: from input to the next input
    set stages {}
    set points [get_property $path points]
    for {set i 0} {$i + 2 < [llength $points]} {incr i} {
      set in [get_property [lindex $points $i] pin]
      set out [get_property [lindex $points [expr {$i + 1}]] pin]
      if {[$in is_top_level_port] || [$out is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $out]
      if {$cell ne [get_cells -of_objects $in] || ![string match BUFx* [get_property $cell ref_name]]} {
        continue
      }
      set stage [expr {[get_property [lindex $points [expr {$i + 2}]] arrival] - [get_property [lindex $points $i] arrival]}]
      lappend stages [list $stage $out]
    }
    set upsized 0
    foreach entry [lsort -real -decreasing -index 0 $stages] {
      lassign $entry stage out
      set iterm [sta::sta_to_db_pin $out]
      set inst [$iterm getInst]
      if {$upsized || [dict exists $done [$inst getName]]} {
        break
      }
      set master [[$inst getMaster] getName]
      regexp {^BUFx(\d+)} $master - strength
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set output [$iterm getNet]
      set input ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set input [$term getNet]
        }
      }
      foreach drive {8 6f} {
        if {[string trimright $drive f] <= $strength} {
          continue
        }
        regsub {^BUF[^_]*} $master BUFx$drive stronger
        set width [[[ord::get_db] findMaster $stronger] getWidth]
        set site ""
        foreach reach [list $::eco_buffer::reach 16.0] {
          set saved $::eco_buffer::reach
          set ::eco_buffer::reach $reach
          set site [site_near $cx $cy $width [$output getName]]
          set ::eco_buffer::reach $saved
          if {$site ne ""} {
            break
          }
        }
        if {$site eq ""} {
          continue
        }
        dict set done [$inst getName] 1
        set ::eco_buffer::last_shapes [concat [eco_buffer::wire_shapes $input] [eco_buffer::wire_shapes $output]]
        replace_cell [get_cells -of_objects $out] [lindex [get_lib_cells */$stronger] 0]
        eco_buffer::place_on_site $inst [$output getName] [list {*}$site M2 $cx $cy]
        utl::report [format "Setup: %s (%s, a %.1f ps stage) becomes a %s" [$inst getName] $master $stage $stronger]
        incr resized
        set upsized 1
        break
      }
      if {!$upsized} {
        utl::warn ECO 22 "Setup: no site for a stronger buffer near [$inst getName]"
      }
    }
  }
  utl::report [format "Setup: %d paths under %.1f ps at SS: %d buffers upsized" $paths $setup_margin $resized]
}

# Installed once the tree pass has defined its planner and set the slew
# step's plan (eco_buffer.tcl): no slew buffers, and the two steps above in
# place of the setup wires' buffers
namespace eval eco_slew {
  variable plan
}
proc eco_fix::install {args} {
  if {[info commands ::eco_buffer::buffer_setup_wires_as_installed] ne ""} {
    return
  }
  rename ::eco_buffer::buffer_setup_wires ::eco_buffer::buffer_setup_wires_as_installed
  proc ::eco_buffer::buffer_setup_wires {} {
    eco_fix::hold_buffers
    eco_fix::upsize_setup
  }
  proc ::eco_tree::plan {over} {
    utl::report "Fix pass: no slew buffers ([dict size $over] nets over the target keep their wires)"
  }
}
trace add variable ::eco_slew::plan write eco_fix::install

set ::env(ECO_BUFFER_SITES) tree
source $::env(BLOCK_FLOW)/eco_buffer.tcl
