# Shared by the group and bank constraints

source /opt/signoff/sdc.tcl

# Word-clock gate outputs, the top's and each group's
proc word_gate_pins {} {
  set gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    if {[regexp {(^|[./])u_word_gate[./]} [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  if {![llength $gates]} {
    error "word_gate_pins: no word-clock gate found"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

# Delay lines at tap 0
proc taps_at_zero {} {
  set turn_pins {}
  set pass_pins {}
  set stop_pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2i_*" *] {
    set name [get_full_name $cell]
    if {![regexp {g_tap\\?\[(\d+)\\?\]\.u_(forward|return)\.} $name -> tap stage]} {
      error "taps_at_zero: $name is no delay-line stage"
    }
    set select [get_pins -of_objects $cell -filter "lib_pin_name == S"]
    if {$stage eq "return"} {
      if {$tap == 0} {
        lappend turn_pins $select
      } else {
        lappend pass_pins $select
      }
    } elseif {$tap > 0} {
      lappend stop_pins $select
    }
  }
  if {![llength $turn_pins]} {
    return
  }

  # Pad budgets are stated with every tap at 0, and calibration absorbs the
  # rest of the line, so each line is timed through its first stage pair only.
  # The selects are held rather than the tap registers, so that the registers,
  # their step logic and their scan paths stay timed.
  set_case_analysis 1 $turn_pins
  # Return stages beyond tap 0 pass the idle chain at tap 0.
  set_case_analysis 0 $pass_pins
  # Forward stages beyond tap 0 are stopped at tap 0.
  set_case_analysis 1 $stop_pins
}

# Clock of the registers behind a scan port: those its input reaches, or
# those its output comes from. A port that reaches none, as before the
# chains are stitched, gives an empty name.
proc scan_port_clock {port} {
  if {![llength [get_nets -quiet [get_full_name $port]]]} {
    return ""
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      foreach clock [get_property $other clocks] {
        lappend found [get_full_name $clock]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    error "scan_port_clock: [get_full_name $port] reaches registers of clocks {$found}"
  }
  return $found
}
