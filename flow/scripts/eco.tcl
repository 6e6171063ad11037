# Timing and electrical ECO on the routed database, one corner a session
#
# A fast session repairs hold, a slow session slew, capacitance, setup and
# hold. Each places only the cells that it adds or resizes, and routes only
# the nets on their pins, in this session or, where the level holds its
# trunk wires (eco_hold_wires), in a scratch session of its own. The
# parasitics come from the SPEF of the stage's report session: a database
# written in a session that ran the extractor lost the router's patches
# (run b7, 599 met3 minimum-area errors) and then stopped the router with
# DRT-1010 on untouched nets (run b8).

source flow/scripts/open_corner.tcl
source flow/scripts/clock_procs.tcl
set source_stage $::env(SOURCE_STAGE)
set stage $::env(STAGE)
read_db $out_dir/$source_stage.odb
set spef_stage $source_stage
set block [ord::get_db_block]
set reports $report_dir/$stage
# Names of new cells and nets must not begin with a digit, which the Verilog
# netlist cannot carry unescaped (5_eco1_clock_... stopped every netlist
# reader in run r10's sign-off).
set name_prefix [regsub {^[0-9]+_} $stage {}]

# Diodes where a new route breaks the antenna rule, each round with its own
# route, then the database and the record of what changed
# Pad registers are held in place through the diode rounds where the level
# asks (route_hold_pad_registers), as in the route stage (flow/scripts/route.tcl).
proc finish_route {changed} {
  global block reports diode_cell out_dir stage route_hold_pad_registers
  set held {}
  if {[info exists route_hold_pad_registers] && $route_hold_pad_registers} {
    foreach pin [concat [get_fanout -from [get_ports -quiet pad_i*] -endpoints_only -flat] \
        [get_fanin -to [get_ports -quiet {pad_o* pad_t*}] -startpoints_only -flat]] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getPlacementStatus] eq "PLACED" && [regexp {__s?e?df} [[$inst getMaster] getName]] && $inst ni $held} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $reports.drc.rpt -verbose 1
    incr rounds
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_antennas -report_file $reports.antennas.txt
  global_connect
  write_db $out_dir/$stage.odb
  set channel [open $out_dir/$stage.changed w]
  puts $channel $changed
  close $channel
  tee -file $reports.area.txt report_design_area
}

read_spef $out_dir/$spef_stage.$corner.spef

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_dont_use $dont_use
# Wire figures for the nets that the repair makes or changes
source $rc_tcl
set_placement_padding -masters $tie_master -left 1 -right 1
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_summary {label} {
  global corner
  puts [format "%s at %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d slew and %d capacitance violations" \
    $label $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_summary "Routed"

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
set ::reroute_nets {}

# Buffer pairs on setup paths
# Where the level asks (eco_merge_buffer_pairs), a buffer that a buffer
# drives alone on a path under the setup margin at ss is taken out, and the
# first buffer takes the larger of the two sizes. The level may set its own
# margin (eco_merge_margin_ns), and another for the paths through some pins
# (eco_merge_through_pins, eco_merge_through_margin_ns). In run r14 pad_i[7]'s top
# wire passed the port buffer and a buf_12 from placement's repair beside
# it (0.009 pF between them) before the pad corner's repeater: 0.98 ns
# against the 0.8 ns of the pad budgets, setup -0.035 ns at ss, and sizing
# found nothing. The nets of a removed buffer that remain are routed again.
# This comes ahead of the incremental global route, which stops on a
# removed buffer (GRT-0703).
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "timing"}]
set merge_margin [expr {[info exists eco_merge_margin_ns] ? $eco_merge_margin_ns : $eco_setup_margin_ns}]
if {$step ne "clock" && $corner eq "slow" && [info exists eco_merge_buffer_pairs] && $eco_merge_buffer_pairs} {
  set merged 0

  # Cells along each path, by name, since a later search frees the paths
  proc path_cells {paths} {
    set lists {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
      lappend lists $cells
    }
    return $lists
  }
  set cell_lists [path_cells [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $merge_margin]]
  if {[info exists eco_merge_through_pins]} {
    set through [get_pins -quiet $eco_merge_through_pins]
    if {[llength $through]} {
      lappend cell_lists {*}[path_cells [find_timing_paths -path_delay max -through $through \
        -group_path_count [llength $through] -endpoint_path_count 1 -slack_max $eco_merge_through_margin_ns]]
    }
  }
  foreach names $cell_lists {
    set cells {}
    foreach name $names {
      set cell [get_cells -quiet $name]
      if {$cell ne ""} {
        lappend cells $cell
      }
    }
    for {set index 1} {$index < [llength $cells]} {incr index} {
      set first [lindex $cells [expr {$index - 1}]]
      set second [lindex $cells $index]
      set first_master [get_property $first ref_name]
      set second_master [get_property $second ref_name]
      if {![regexp {__buf_(\d+)$} $first_master -> first_drive] || ![regexp {__buf_(\d+)$} $second_master -> second_drive]} {
        continue
      }
      # Antenna diodes on the net between them do not count as loads. In
      # run r31 a diode beside place9688 kept pad_i[54]'s port buffer and
      # its buf_6 apart, and the pad path missed setup by 0.104 ns at ss
      # (trial e31b).
      set between [get_nets -of_objects [get_pins -of_objects $first -filter "direction == output"]]
      set between_pins [lsearch -all -inline -not -glob [lmap pin [get_pins -of_objects $between] {get_property [get_cells -of_objects $pin] ref_name}] *__diode_*]
      if {[llength $between_pins] != 2} {
        continue
      }
      # A port keeps its own buffer.
      set second_nets {}
      set at_port 0
      foreach pin [get_pins -of_objects $second] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend second_nets [get_full_name $net]
          if {[llength [get_ports -quiet -of_objects $net]]} {
            set at_port 1
          }
        }
      }
      if {$at_port} {
        continue
      }
      set second_name [get_full_name $second]
      remove_buffers [list $second]
      if {[$block findInst $second_name] ne "NULL"} {
        error "ECO at $corner: buffer $second_name was not taken out"
      }
      foreach net_name $second_nets {
        if {[$block findNet $net_name] ne "NULL"} {
          lappend ::reroute_nets $net_name
        }
      }
      if {$second_drive > $first_drive} {
        replace_cell $first [lindex [get_lib_cells */$second_master] 0]
      }
      puts "ECO at $corner: buffer $second_name ($second_master) taken out after [get_full_name $first] ($first_master, now [get_property $first ref_name])"
      incr merged
      break
    }
  }
  puts "ECO at $corner: $merged buffer pairs merged"
}

global_route -start_incremental
if {$step eq "clock"} {
  # Clock leaves padded by their measured arrival on this extraction, one
  # step a round, towards the level's window
  if {[info exists eco_clock_window_ns]} {
    set clock_balance_window_ns $eco_clock_window_ns
  }
  set balance_rounds 1
  set balance_prefix $name_prefix
  set balance_word_tiers [expr {![info exists eco_balance_roots] || $eco_balance_roots}]
  source $clock_balance_tcl

  # Clock leaves over the slew target
  # The tree builder can hang a far sink on a leaf of distant registers: in
  # run r5 SRAM 3's second clock pin sat 350 um from the sequencer leaf that
  # drives it, and that leaf's 21 registers saw 0.33 ns of clock slew at ss
  # in sign-off. The far sinks of such a leaf get a buffer of their own
  # beside the leaf, which drives the long wire in its place. A copy of the
  # leaf on the leaf's own input net instead hung the wire on the route
  # stage's clkbuf_2 pad ahead of the leaf, whose slew rose to 0.98 ns
  # (run b13).
  # SRAM clock pins are left out. In run r28 three leaves were split for
  # one SRAM pin each: the new buffer beside the leaf drove the same long
  # wire, the pins kept 0.24 to 0.30 ns of slew, and the extra stage made
  # SRAM 2's clk0 the bank's latest sink (5.186 ns at ss, skew 0.740 ns).
  # The register clock slew limit does not apply to them.
  if {[info exists eco_clock_slew_ns]} {
    set slow_leaves [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $eco_clock_slew_ns} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {[regexp {__clkbuf_\d+$} [get_property $cell ref_name]] && [string match clkbuf_* [get_full_name $cell]]} {
        dict lappend slow_leaves [get_full_name $cell] $pin
      } else {
        puts [format "Clock slew %.3f ns at %s, driven by %s, which is no leaf of the tree builder" \
          $slew [get_full_name $pin] [get_full_name $cell]]
      }
    }

    set split 0
    dict for {leaf slow_pins} $slow_leaves {
      set leaf_net [get_nets -of_objects [get_pins $leaf/X]]
      set registers {}
      set branches {}
      set others {}
      foreach pin [driven_pins $leaf_net] {
        set cell [get_cells -of_objects $pin]
        # The tree builder's dummy loads are clkbuf cells with no output
        # net, so they are told from branches by name. Taken as a branch in
        # run r33, one became the target of a register move and stopped the
        # ECO on a null net.
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          lappend others $pin
        } elseif {[get_property $pin is_register_clock]} {
          lappend registers $pin
        } elseif {[string match clkload* [get_full_name $cell]]} {
          lappend others $pin
        } elseif {[regexp {__clkbuf_\d+$} [get_property $cell ref_name]]} {
          lappend branches $cell
        }
      }

      # Registers on a branch net
      # The tree builder can hang a register on the net that feeds its
      # leaves. In run r28 core_rdata[9] sat on such a net with seven
      # leaves spread over 400 x 380 um. Splitting that net put a stage
      # ahead of seven leaves, and the register still read 0.29 ns. A slow
      # register on a branch net moves to the output of the nearest leaf on
      # that net instead, one stage later like the registers around it.
      if {[llength $branches]} {
        foreach pin $slow_pins {
          lassign [pin_centre $pin] x y
          set nearest {}
          foreach branch $branches {
            lassign [box_centre [[sta::sta_to_db_inst $branch] getBBox]] branch_x branch_y
            set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
              set nearest [list $branch $distance]
            }
          }
          set target [get_nets -of_objects [get_pins [get_full_name [lindex $nearest 0]]/X]]
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect [sta::sta_to_db_net $target]
          lappend ::reroute_nets [get_full_name $leaf_net] [get_full_name $target]
          puts [format "Clock branch %s: %s moved to leaf %s, %.0f um away" \
            $leaf [get_full_name $pin] [get_full_name [lindex $nearest 0]] [lindex $nearest 1]]
        }
        continue
      }

      # Far registers of a leaf
      # The new buffer goes to the far register nearest the far registers'
      # centroid, so that it drives short wires. Beside the leaf, in run
      # r28, it left 0.298 ns at its far sinks.
      lassign [box_centre [[$block findInst $leaf] getBBox]] leaf_x leaf_y
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $registers {
        lassign [pin_centre $pin] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $eco_leaf_reach_um} {
          lappend far $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      # SRAM pins and dummy loads far from a leaf
      # In trial e29 the nine registers of one leaf lay within 50 um of it
      # and read 0.29 ns, because the same net ran 90 um and more to SRAM 3's
      # clock pin and to a dummy load of the tree builder. Those loads go to
      # a copy of the leaf beside it, on the leaf's input net, so that they
      # keep their number of stages.
      if {![llength $far]} {
        set far_others {}
        foreach pin $others {
          lassign [pin_centre $pin] x y
          if {abs($x - $leaf_x) + abs($y - $leaf_y) > $eco_leaf_reach_um} {
            lappend far_others $pin
          }
        }
        if {![llength $far_others]} {
          puts [format "Clock leaf %s: %d registers over %.2f ns with no load beyond %.0f um, left as it is" \
            $leaf [llength $slow_pins] $eco_clock_slew_ns $eco_leaf_reach_um]
          continue
        }
        set name ${name_prefix}_twin[incr split]
        add_buffer [get_property [get_cells $leaf] ref_name] $name [list $leaf_x $leaf_y] $far_others
        set twin_input [[$block findInst $name] findITerm A]
        $twin_input disconnect
        $twin_input connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $leaf/A]]]
        lappend ::reroute_nets [get_full_name $leaf_net] [get_full_name [get_nets -of_objects [get_pins $leaf/A]]]
        puts [format "Clock leaf %s: %d SRAM pins and dummy loads beyond %.0f um moved to %s on the leaf's input net" \
          $leaf [llength $far_others] $eco_leaf_reach_um $name]
        continue
      }
      set centre_x [expr {$sum_x / [llength $far]}]
      set centre_y [expr {$sum_y / [llength $far]}]
      set site {}
      foreach pin $far {
        lassign [pin_centre $pin] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$site eq "" || $distance < [lindex $site 2]} {
          set site [list $x $y $distance]
        }
      }
      set name ${name_prefix}_far[incr split]
      add_buffer [get_property [get_cells $leaf] ref_name] $name [lrange $site 0 1] $far
      puts [format "Clock leaf %s: %d registers beyond %.0f um moved to %s at (%.1f, %.1f) um" \
        $leaf [llength $far] $eco_leaf_reach_um $name [lindex $site 0] [lindex $site 1]]
    }
  }

  # Level's own clock work on the extraction
  if {[info exists eco_clock_tcl]} {
    source $eco_clock_tcl
  }
} elseif {$corner eq "fast"} {
  if {[sta::worst_slack -min] < $eco_hold_margin_ns} {
    repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization $max_utilization
  }
} else {
  # In run b9 most of the slew misses were this repair's clkbuf_1 repeaters,
  # each left with 0.5 to 0.75 mm of wire, so the weakest buffers are left
  # out here.
  # The repair is undone where it costs setup below the margin. In run r7
  # a repeater for a tap-0 output at 0.750 ns of slew took 0.14 ns from the
  # group's pad input path, and sizing won back only part of it.
  # A level may leave its slew and capacitance misses to the route stage
  # (eco_electrical_repair in its settings).
  if {$electrical > 0 && (![info exists eco_electrical_repair] || $eco_electrical_repair eq "1")} {
    set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1}
    set wire_limit [expr {[info exists route_max_wire_length_um] ? "-max_wire_length $route_max_wire_length_um" : ""}]
    set electrical_setup [sta::worst_slack -max]
    odb::dbDatabase_beginEco $block
    repair_design -slew_margin 20 -cap_margin 20 -max_utilization $max_utilization {*}$wire_limit
    odb::dbDatabase_endEco $block
    set repaired_setup [sta::worst_slack -max]
    if {$repaired_setup < min($electrical_setup, $eco_setup_margin_ns) - 0.005} {
      odb::dbDatabase_undoEco $block
      puts [format "ECO at %s: electrical repair undone, setup WNS %.3f ns after it against %.3f ns, now %.3f ns with %d slew and %d capacitance violations" \
        $corner $repaired_setup $electrical_setup [sta::worst_slack -max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    }
  }

  # Drivers of nets over the slew limit, sized up in place
  # A level that leaves out the electrical repair (eco_electrical_repair
  # drivers) still sizes up each buffer that drives a pin over the slew
  # limit, to the smallest buffer with at least twice its drive. In run r14
  # the bank's misses were the antenna diodes of three nets across the
  # centre channel, each driven by a buf_4 from placement's repair. Sizing
  # adds no net, so the scratch route takes only those nets and the
  # neighbours that legalisation moves.
  if {$electrical > 0 && [info exists eco_electrical_repair] && $eco_electrical_repair eq "drivers"} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set violators [utl::teeStringEnd]
    set drivers [dict create]
    foreach line [split $violators \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    # Logic cells over the limit at their own output
    # A logic cell with no larger size is slow at its output when its
    # inputs are slow. In run r28 the a222oi_1 _5308_ read 0.83 ns at its
    # output with 45 um of wire, its inputs at 0.49 to 0.63 ns from
    # placement's repeaters; a buffer after it still read 0.77 ns (trial
    # e28). The buffers that drive its inputs over 0.4 ns are sized up.
    foreach cell [dict keys $drivers] {
      if {[regexp {__buf_\d+$} [get_property [get_cells $cell] ref_name]]} {
        continue
      }
      foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[get_nets -quiet -of_objects $input] eq ""} {
          continue
        }
        set slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
        if {$slew <= 0.4} {
          continue
        }
        foreach feeder [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
          set feeder_cell [get_full_name [get_cells -of_objects $feeder]]
          puts [format "ECO at %s: %s input %s at %.3f ns, driven by %s" $corner $cell [get_full_name $input] $slew $feeder_cell]
          dict set drivers $feeder_cell 1
        }
      }
    }

    foreach cell [dict keys $drivers] {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {^(.*__buf_)(\d+)$} $master -> stem drive]} {
        puts "ECO at $corner: $cell ($master) drives a pin over the slew limit and is no buffer, left as it is"
        continue
      }
      set larger ""
      foreach size {2 4 6 8 12 16} {
        if {$size >= 2 * $drive} {
          set larger $stem$size
          break
        }
      }
      if {$larger eq ""} {
        set larger ${stem}16
      }
      if {$larger eq $master} {
        puts "ECO at $corner: $cell ($master) drives a pin over the slew limit and is the largest buffer"
        continue
      }
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$larger] 0]
      puts "ECO at $corner: $cell sized from $master to $larger for the slew limit"
    }
  }

  # Macro outputs over their capacitance limit
  # repair_design leaves a net that an SRAM output drives as it is
  # (u_eye_ram1's dout0[5] at 30.24 fF against 27.56 fF in sign-off, run
  # r5), so such a net gets a buffer at the macro's pin. Where the level
  # gives a load limit for a macro's outputs (eco_macro_output_load_pf, by
  # master), the ECO also measures each such output's load itself, since the timer here does
  # not always hold a macro's output bus to the Liberty's limit: it passed
  # SRAM 3's dout0[14] at 28.55 fF, which sign-off failed against 27.56 fF
  # (trial e31c).
  set macro_pins {}
  if {[sta::max_capacitance_violation_count] > 0} {
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set violators [utl::teeStringEnd]
    foreach line [split $violators \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        lappend macro_pins $name
      }
    }
  }
  if {[info exists eco_macro_output_load_pf]} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $eco_macro_output_load_pf $master]} {
        continue
      }
      set load_limit [dict get $eco_macro_output_load_pf $master]
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        utl::redirectStringBegin
        report_net -digits 5 [get_full_name $net]
        set listing [utl::redirectStringEnd]
        if {![regexp {Total capacitance: (?:\S+-)?(\S+)} $listing -> load]} {
          error "ECO at $corner: no load in the report of [get_full_name $pin]'s net"
        }
        if {$load > $load_limit} {
          lappend macro_pins [get_full_name $pin]
          puts [format "ECO at %s: %s drives %.5f pF, over %.5f pF" $corner [get_full_name $pin] $load $load_limit]
        }
      }
    }
  }
  set buffered 0
  foreach name [lsort -unique $macro_pins] {
    set pin [get_pins $name]
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] \
      -location [pin_centre $pin] -buffer_name ${name_prefix}_macro[incr buffered] -net_name ${name_prefix}_macro${buffered}_net
    puts "ECO at $corner: $name over its capacitance limit, buffered by ${name_prefix}_macro$buffered"
  }

  if {[sta::worst_slack -max] < $eco_setup_margin_ns || [sta::worst_slack -min] < 0.0} {
    # Rebuffering builds its trees from global routes, which the routed
    # database does not hold for every pin (RSZ-0074), so setup is mended by
    # sizing, pin swaps and cloning. Buffer removal inside repair_timing
    # stopped the session with a segmentation fault on the routed bank
    # (run r14), so it stays off.
    repair_timing -setup -hold -setup_margin $eco_setup_margin_ns -hold_margin 0.0 \
      -max_utilization $max_utilization -skip_buffer_removal -skip_buffering
  }
}

timing_summary "Repaired"

proc changed_cells {} {
  global before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  return $changed
}
set changed [changed_cells]
puts "ECO at $corner: [llength $changed] cells new or resized: $changed"

# Nets over the antenna ratio are routed again where the level holds the
# other wires, so that the route's diode rounds reach them.
set hold_wires [expr {[info exists eco_hold_wires] && $eco_hold_wires}]
set antenna_nets {}
if {$hold_wires && [check_antennas -report_file $reports.antennas_before.txt]} {
  set channel [open $reports.antennas_before.txt r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name] && [$block findNet $name] ne "NULL"} {
      lappend antenna_nets $name
    }
  }
  close $channel
  lappend ::reroute_nets {*}$antenna_nets
  puts "ECO at $corner: [llength $antenna_nets] nets over the antenna ratio: $antenna_nets"
}

# A repair that gains nothing is not worth a route.
set gained [expr {$step eq "clock" || [llength $antenna_nets] || $electrical > [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  || [sta::worst_slack -max] >= $routed_setup + 0.005 \
  || ($routed_hold < $eco_hold_margin_ns && [sta::worst_slack -min] >= $routed_hold + 0.002)}]
if {!$gained || (![llength $changed] && ![llength $::reroute_nets])} {
  puts "ECO at $corner: nothing gained, so the database is left as it is"
  set channel [open $out_dir/$stage.changed w]
  close $channel
  exit
}

# Legalisation of the new and resized cells alone
# Every other cell is locked and then given back its own status, so taps
# and the tree stay where they were. The old ECO set every locked cell to
# PLACED afterwards, the taps among them, and the next legalisation moved
# taps and left 253 cells over 15 um from one.
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# New cells go into gaps that leave a free site on each side. Abutted by
# the legaliser, a new clock buffer left a neighbour's pin with no access
# point, and the router stopped (DRT-1231) however widely it rerouted.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_gap {row x width} {
  global taken site_width
  set origin [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  set row_box [$row getBBox]
  set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set best {}
  set start [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span x0 x1
    set low [expr {$start + $site_width}]
    set high [expr {min($x0, [$row_box xMax]) - $site_width - $width}]
    if {$high >= $low} {
      set want [expr {min(max($x, $low), $high)}]
      set want [expr {$origin + ($want - $origin + $site_width - 1) / $site_width * $site_width}]
      if {$want <= $high && ($best eq "" || abs($want - $x) < abs([lindex $best 0] - $x))} {
        set best [list $want $y]
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}
foreach name $changed {
  set inst [$block findInst $name]
  if {[dict exists $before $name] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > 6 * [$site getHeight]} {
      continue
    }
    set gap [free_gap $row $x $width]
    if {[llength $gap] && ($best eq "" ||
        abs([lindex $gap 0] - $x) + abs([lindex $gap 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y))} {
      set best [concat $gap [list $row]]
    }
  }
  if {[llength $best]} {
    $inst setOrient [[lindex $best 2] getOrient]
    $inst setLocation [lindex $best 0] [lindex $best 1]
    dict lappend taken [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
  }
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose
set changed [changed_cells]

# Nets on the changed cells' pins lose their wires and are routed again.
# Nets around them keep theirs.
set nets [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::reroute_nets {
  dict set nets $name [$block findNet $name]
}
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [dict values $nets]
puts "ECO at $corner: [dict size $nets] nets to route"

# Where the level holds its trunk wires, the nets are routed in a scratch
# session of their own (eco_route.py) and spliced back (eco_splice.py,
# eco_load.tcl). This session leaves its DEF, the list of nets to route and
# the supply rules, which a DEF does not keep.
if {$hold_wires} {
  write_def $out_dir/$stage.held.def
  set channel [open $out_dir/$stage.route_nets w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  set channel [open $out_dir/$stage.connect.tcl w]
  foreach rule [$block getGlobalConnects] {
    if {[$rule getRegion] ne "NULL"} {
      error "ECO at $corner: a supply rule by region is not carried through the DEF"
    }
    puts $channel [list add_global_connection -net [[$rule getNet] getName] \
      -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern]]
  }
  close $channel
  set channel [open $out_dir/$stage.changed w]
  puts $channel [concat $changed $::reroute_nets]
  close $channel
  exit
}
global_route -end_incremental -congestion_report_file $reports.congestion.rpt

# In a new session on the routed bank the router finds no access point at
# some reset pins of nets that it routes again (DRT-1231), even with nothing
# else changed (run b10). Such a net loses its wires too and the route runs
# again: on a copy of b10 two such nets went, and the third route ended
# clean. Routing every net again instead took the south word trunk on a
# detour of 8,343 um against 1,980 um (run b10e), so that is not done.
set attempts [expr {[info exists eco_route_attempts] ? $eco_route_attempts : 12}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports.drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error "ECO at $corner: the router stopped ($message)"
  }
  if {$attempt >= $attempts} {
    error "ECO at $corner: the router still stopped at $pin (DRT-1231) after $attempt routes"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
    error "ECO at $corner: the router stopped at $pin, which is not in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "ECO at $corner: the router stopped at $pin, whose net [$net getName] was routed afresh"
  }
  puts "ECO at $corner: DRT-1231 at $pin, so net [$net getName] is routed again too"
  odb::dbWire_destroy [$net getWire]
  lappend ::reroute_nets [$net getName]
}

finish_route [concat $changed $::reroute_nets]
