# Views of a hardened level for the level above: abstract LEF or one timing corner

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set view_dir $out_dir/views
set source_stage $::env(SOURCE_STAGE)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $view_dir

# One corner a session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which would hide hold misses at the top.
array set view_libs [list ss $slow_lib tt $typical_lib ff $fast_lib]
array set view_corners {ss slow tt typical ff fast}
if {$view ne "lef"} {
  read_liberty $view_libs($view)
  if {[info exists macro_libs($view_corners($view))]} {
    foreach lib $macro_libs($view_corners($view)) {
      read_liberty $lib
    }
  }
}
read_db $out_dir/$source_stage.odb

# Abstract LEF or timing view
if {$view eq "lef"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp

  # Antenna figures from the layout
  # The writer gives the pins none. Each pin gets the gate area of the cells
  # that its net reaches inside and the diffusion of its diodes and drivers,
  # taken from the cell LEF, so that the level above repairs what is there.
  set antenna [dict create]
  set lef_file [open $cell_lef r]
  set macro ""
  set pin ""
  while {[gets $lef_file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
      dict set antenna $macro/$pin $kind $area
    }
  }
  close $lef_file

  set figures [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $antenna $key GATE]} {
        set gate [expr {$gate + [dict get $antenna $key GATE]}]
      }
      if {[dict exists $antenna $key DIFF]} {
        set diff [expr {$diff + [dict get $antenna $key DIFF]}]
      }
    }
    dict set figures [$bterm getName] [list $gate $diff]
  }

  set in [open $lef.tmp r]
  set lines [split [read $in] "\n"]
  close $in
  set text {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^(\s*)DIRECTION\s} $line -> indent] && [dict exists $figures $pin]} {
      lassign [dict get $figures $pin] gate diff
      if {$gate > 0} {
        lappend text [format "%sANTENNAGATEAREA %.4f ;" $indent $gate]
      }
      if {$diff > 0} {
        lappend text [format "%sANTENNADIFFAREA %.4f ;" $indent $diff]
      }
      incr annotated
      set pin ""
    }
  }
  set inputs [llength [lsearch -all -regexp $lines {^\s*DIRECTION INPUT ;}]]
  puts "Antenna figures on $annotated pins of the abstract ($inputs inputs)"
  if {$annotated < $inputs} {
    error "antenna figures missing on [expr {$inputs - $annotated}] input pins"
  }
  set out [open $lef.tmp w]
  puts -nonewline $out [join $text "\n"]
  close $out
  file rename -force $lef.tmp $lef
} else {
  # Timing view
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }

  # Views of another mode are named after it (iob_group_shift_ss.lib)
  set view_name $design
  if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
  }

  # Parasitics: extracted at the view's corner once routed, else estimated
  if {[string match {[56]_*} $source_stage]} {
    array set view_rules {ss max tt nom ff min}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules($view_rules($view))
    write_spef $view_dir/${view_name}_$view.spef
    read_spef $view_dir/${view_name}_$view.spef
  } else {
    source $rc_tcl
    estimate_parasitics -placement
  }

  # Before the clock tree the clock is ideal, so the arcs leave out the
  # group's insertion delay, and figures at the top that rest on them are
  # estimates. From the tree on, the clock is propagated.
  if {[regexp {^(4_cts|5_|6_)} $source_stage]} {
    set_propagated_clock [all_clocks]
  }

  # Mean clock insertion of the level's registers at this corner, by the
  # clock's transition at the port. The view gives only the range of the
  # insertion (min and max clock tree path), whose midpoint lay 0.13 ns under
  # the group registers' mean at ss in run b10r; the level above balances
  # its trees to the mean, read from this table at the slew of its clock pin.
  if {[regexp {^(4_cts|5_|6_)} $source_stage]} {
    set clock_port [get_ports edge_clk]
    set channel [open $view_dir/${view_name}_$view.insertion.tmp w]
    puts $channel "# clock transition at [get_full_name $clock_port] (ns), mean register insertion (ns), registers"
    foreach slew {0.0 0.1 0.2 0.3 0.4 0.6} {
      set_input_transition $slew $clock_port
      set sum 0.0
      set count 0
      foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
          continue
        }
        set sum [expr {$sum + ($late + $early) / 2}]
        incr count
      }
      if {!$count} {
        error "no register clock pin has an arrival"
      }
      puts $channel [format "%.2f %.4f %d" $slew [expr {$sum / $count}] $count]
    }
    close $channel
    file rename -force $view_dir/${view_name}_$view.insertion.tmp $view_dir/${view_name}_$view.insertion
    set_input_transition 0.0 $clock_port
  }

  set lib $view_dir/${view_name}_$view.lib
  write_timing_model -library_name ${view_name}_$view -cell_name $design $lib.tmp
  file rename -force $lib.tmp $lib
  puts "Timing view: $lib"
}
