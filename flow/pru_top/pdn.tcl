# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine and the middle of each lane row's supply pins
set spine_ly 0
set spine_uy 1e9
set north_middle {}
set south_middle {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pru_lane"} {
    continue
  }
  set box [$inst getBBox]
  set pins [[$inst findITerm VDD] getBBox]
  set middle [expr {([ord::dbu_to_microns [$pins yMin]] + [ord::dbu_to_microns [$pins yMax]]) / 2.0}]
  if {[$inst getOrient] eq "R0"} {
    set spine_uy [expr {min($spine_uy, [ord::dbu_to_microns [$box yMin]])}]
    lappend north_middle $middle
  } else {
    set spine_ly [expr {max($spine_ly, [ord::dbu_to_microns [$box yMax]])}]
    lappend south_middle $middle
  }
}
if {[llength [lsort -unique $north_middle]] != 1 || [llength [lsort -unique $south_middle]] != 1} {
  utl::error FLW 930 "The lanes of a row do not share one supply-pin middle"
}

# Centre an M8 pair on each lane row's pin middle
# Sign-off's drop analysis draws a block's current at the middle of each of
# its pin shapes, so every lane M5 strap is fed there by a stack of each net
# one strap width away. The pitch is the distance between the two rows'
# middles over the whole number of pitches nearest TOP_M8_PITCH, which puts
# two pairs in the spine, clear of both lane rows' pin edges.
set m8_width $::env(TOP_M8_WIDTH)
set m8_spacing $::env(TOP_M8_SPACING)
set rows_apart [expr {[lindex $north_middle 0] - [lindex $south_middle 0]}]
set m8_pitch [expr {$rows_apart / round($rows_apart / $::env(TOP_M8_PITCH))}]
set core_ly [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_first [expr {[lindex $south_middle 0] - ($m8_spacing + $m8_width) / 2.0}]
set m8_offset [expr {fmod($m8_first - $core_ly, $m8_pitch)}]

# Interleave the M9 straps evenly, a VDD strap on the die's centre line
# The bump grids are centred on the die, and each net's M9 pitch divides
# the bump pitch, so every bump lands on a strap of its own net.
set die [[ord::get_db_block] getDieArea]
set die_middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2.0}]
set core_lx [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_pitch $::env(TOP_M9_PITCH)
set m9_width $::env(TOP_M9_WIDTH)
set m9_offset [expr {fmod($die_middle - $m9_pitch / 2.0 - $core_lx + 10 * $m9_pitch, $m9_pitch)}]

# Build the spine rails and straps and the M8 and M9 mesh
# The supply pins are the M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the stacked cuts apart, since pdngen's default arrays break the
# deck's cut spacing above M5
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks from M8 onto the lanes' M5 supply straps
# Each stack is held to TOP_STACK_ROWS cut rows, because its M6 pad blocks
# the M6 tracks across the whole lane row (see the routing plan's count).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells pru_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
utl::report [format "Spine power from %.3f to %.3f um, M8 pitch %.3f um, offset %.3f um, pairs on %.3f and %.3f um" \
  $spine_ly $spine_uy $m8_pitch $m8_offset [lindex $south_middle 0] [lindex $north_middle 0]]
