# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the lane rows
set spine_ly 0
set spine_uy 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pru_lane"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_uy [expr {min($spine_uy, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set spine_ly [expr {max($spine_ly, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}

# Build the spine rails and straps and the M8 and M9 mesh
# The M8 straps come in pairs, VSS then VDD, 1 um wide and 1 um apart, each
# pair 3 um tall. Two pairs run over the spine, centred in it, and take the
# spine's M5 straps; the supply pins are the M9 straps. Placed from the
# spine's lower edge, a VSS strap ended 0.13 um below the north lane row,
# the spine's M5 VSS straps ran up to it, and the detailed router left 261
# violations against them at the north row's pins (runs/r08).
set m8_pitch $::env(TOP_M8_PITCH)
set core_ly [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set spine_mid [expr {($spine_ly + $spine_uy) / 2.0}]
set m8_first [expr {$spine_mid - $m8_pitch / 2.0 - 1.0}]
set m8_offset [expr {fmod($m8_first - $core_ly, $m8_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(TOP_M9_PITCH) -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the stacked cuts apart, since pdngen's default arrays break the
# deck's cut spacing above M5
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks from M8 onto the lanes' M5 supply straps
# Each stack is only a few cuts tall, because its M6 and M7 pads block the
# M6 tracks that every top bus needs over the lanes. A full stack under a
# 1 um M8 strap blocked about a fifth of them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells pru_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(TOP_STACK_ROWS)
utl::report [format "Spine power from %.3f to %.3f um, M8 offset %.3f um" $spine_ly $spine_uy $m8_offset]
