# Clock tree slew at one corner and mode

# Read the libraries and the layout
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(SLEW_LAYOUT)]} {
  read_db $::env(SLEW_LAYOUT)
} else {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLEW_LAYOUT)
}

# Read the corner's parasitics
source [file join [file dirname [info script]] read_parasitics.tcl]
read_layout_parasitics $::env(SLEW_SPEF)

# Record the clock-path slew limits while the SDC sets them
# A limit given without -clock_path or -data_path binds both paths.
set ::limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $flags || "-data_path" ni $flags} {
    sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
    set edges {rise fall}
    if {"-rise" in $flags && "-fall" ni $flags} {
      set edges rise
    } elseif {"-fall" in $flags && "-rise" ni $flags} {
      set edges fall
    }
    foreach clock $clocks {
      foreach edge $edges {
        dict set ::limits [get_name $clock] $edge [lindex $values 0]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the mode's constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
source $::env(SLEW_SDC)

set results [open $::env(SLEW_RESULTS) w]
dict for {clock edges} $::limits {
  dict for {edge value} $edges {
    puts $results "LIMIT\t$clock\t$edge\t$value"
  }
}

# List the drivers that the SPEF left without parasitics
# The report lists drivers of unannotated nets and of partly annotated ones.
# Its names keep their escapes and get_full_name drops them, so both are
# compared without backslashes.
set unannotated [dict create]
if {$::env(SLEW_SPEF) ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      dict set unannotated [string map {\\ {}} $driver] 1
      puts $results "UNANNOTATED\t$driver"
    }
  }
}

# Arcs that carry a clock on through a cell, by library cell and input pin
proc through_pins {cell pin_name} {
  set key "[get_name $cell]/$pin_name"
  if {![info exists ::through($key)]} {
    set ::through($key) {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [$arcs to] eq "NULL"} {
        continue
      }
      if {[[$arcs from] name] eq $pin_name && [$arcs role] eq "combinational"} {
        lappend ::through($key) [[$arcs to] name]
      }
    }
  }
  return $::through($key)
}

# Walk each clock from its sources through buffers, inverters, gates and
# muxes down to the register, SRAM and block clock pins
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [get_nets -quiet [[$port getNet] getName]]
      puts $results [join [list PIN $name port [get_full_name $source] port [llength [get_property $source clocks]] \
                              [expr {![dict exists $unannotated [string map {\\ {}} [get_full_name $source]]]}] \
                              [get_property $source slew_max_rise] [get_property $source slew_max_fall]] \t]
    } else {
      lappend nets [get_nets -quiet -of_objects $source]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1

    # Mark the net unannotated when the report names its driver
    set annotated 1
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
        set annotated 0
      }
    }

    foreach pin [get_pins -quiet -of_objects $net] {
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance liberty_cell]
      if {[get_property $pin direction] eq "output"} {
        set kind driver
      } elseif {$cell eq "" || $cell eq "NULL"} {
        set kind unknown
      } elseif {[llength [set outputs [through_pins $cell [get_property $pin lib_pin_name]]]]} {
        set kind tree
        foreach output $outputs {
          foreach next [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $output"] {
            lappend nets [get_nets -quiet -of_objects $next]
          }
        }
      } else {
        set kind sink
      }
      puts $results [join [list PIN $name $kind [get_full_name $pin] [get_property $instance ref_name] \
                              [llength [get_property $pin clocks]] $annotated \
                              [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
    }
  }
  puts $results "NETS\t$name\t[dict size $seen]"
}
puts $results "END"
close $results
