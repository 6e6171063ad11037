# The bank read flat at one mode and corner, with both levels' parasitics

source flow/platform.tcl
sta::set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set session [file join $out_dir $mode.$corner]

# Faults that leave the figures incomplete are listed, and the session goes
# on, so that one run shows all of them.
set faults {}

# Libraries
define_corners $corner
read_liberty -corner $corner [set ${corner}_lib]
foreach macro $sram_macros {
  read_liberty -corner $corner $sram_lib($macro)
}

# Netlists
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design iob_bank

set group_instances {u_group0 u_group1 u_group2 u_group3}
foreach instance $group_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "iob_group"} {
    error "$instance is no iob_group instance in $::env(BANK_NETLIST)"
  }
  if {![llength [get_cells -quiet $instance/*]]} {
    error "$instance is empty: iob_group is not defined in $::env(GROUP_NETLIST)"
  }
}

set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  lappend faults "[llength $black_boxes] instances have no Liberty view ([lrange $black_boxes 0 4])"
}

# Parasitics
# The bank's SPEF is read first. Reading a top-level net replaces whatever
# network that net already has, while a group's SPEF read with -path adds
# its side of each boundary net to the bank's network.
set spef_files [list {} $::env(BANK_SPEF)]
foreach instance $group_instances spef $::env(GROUP_SPEFS) {
  lappend spef_files $instance $spef
}
foreach {instance spef} $spef_files {
  set level [expr {$instance eq "" ? "bank" : $instance}]
  if {$spef eq "" || ![file readable $spef]} {
    lappend faults "no SPEF for $level ($spef)"
    continue
  }
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constraints as after the tree, so that the forwarded clock is defined and
# the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitic annotation
# Every driver with loads must be annotated in full. Each one that is not
# adds a fault, by owner, and the report goes to SESSION.annotation.txt.
# Drivers without loads, such as the tree's dummy loads and unused inputs,
# need none.
proc has_loads {pin} {
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

proc annotation_faults {session} {
  global faults
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set annotation_report [open $session.annotation.txt w]
  puts $annotation_report $annotation
  close $annotation_report
  set missing [dict create]
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partly annotated"}]
      continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![has_loads $pin]} {
      continue
    }
    set owner [expr {[regexp {^(u_group\d+)/} $name -> group] ? $group : "top"}]
    dict incr missing [list $kind $owner]
  }
  set unannotated 0
  dict for {key count} $missing {
    lassign $key kind owner
    lappend faults "$count drivers $kind in $owner"
    incr unannotated $count
  }
  return $unannotated
}
