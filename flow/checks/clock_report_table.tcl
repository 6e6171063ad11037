# Clock arrival table of the bank and its verdict

set out_dir $::env(OUT_DIR)
set corners $::env(CORNERS)
set corner_names {slow ss fast ff}
set insertion_limit 6.0
set skew_limit 0.7
set pad_window 0.15
set forwarded_window 0.3
set reference_window 0.1
set failures {}

proc stats {values} {
  if {![llength $values]} {
    return {0 {} {} {}}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc rows {corner kind} {
  upvar #0 arrivals($corner) found
  if {[dict exists $found $kind]} {
    return [dict get $found $kind]
  }
  return {}
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Sessions
set measured {}
foreach corner $corners {
  set name [dict get $corner_names $corner]
  set file [file join $out_dir func.$corner.clock]
  if {![file readable $file]} {
    lappend failures "$name: the session left no arrivals"
    continue
  }
  set channel [open $file]
  set session [read $channel]
  close $channel
  foreach fault [dict get $session faults] {
    lappend failures "$name: $fault"
  }
  lappend measured $corner
  set arrivals($corner) {}
  foreach row [dict get $session rows] {
    lassign $row kind owner clock time pin
    dict lappend arrivals($corner) $kind [list $owner $clock $time $pin]
  }
}

set lines {}
lappend lines "Clock arrival at the bank's sinks in func mode, in ns from the clock's edge at"
lappend lines "its source, midway between early and late arrival. Flops include the pad and"
lappend lines "fabric port registers, and T is the mean over the I/O registers of the groups."
lappend lines ""
foreach {label variable} {"bank netlist" BANK_NETLIST "group netlist" GROUP_NETLIST "bank SPEF" BANK_SPEF_DIR "group SPEF" GROUP_SPEF_DIR} {
  if {[info exists ::env($variable)]} {
    lappend lines [format "%-14s %s" $label $::env($variable)]
  }
}
lappend lines ""

# Flops by group and clock
set header [format "%-10s %-9s" sinks clock]
foreach corner $measured {
  append header [format " | %-2s %6s %7s %7s %7s" [dict get $corner_names $corner] count min mean max]
}
lappend lines $header
foreach owner {u_group0 u_group1 u_group2 u_group3 top} {
  foreach clock {edge_clk word_clk} {
    set line [format "%-10s %-9s" $owner $clock]
    foreach corner $measured {
      set values {}
      foreach kind {register pad fabric} {
        foreach row [rows $corner $kind] {
          lassign $row row_owner row_clock time
          if {$row_owner eq $owner && $row_clock eq $clock} {
            lappend values $time
          }
        }
      }
      lassign [stats $values] count low mean high
      append line [format " |    %6d %7s %7s %7s" $count [ns $low] [ns $mean] [ns $high]]
    }
    lappend lines $line
  }
}
lappend lines ""

# Group and SRAM clock pins
set header [format "%-34s %-9s" "clock pin" clock]
foreach corner $measured {
  append header [format " %7s" [dict get $corner_names $corner]]
}
lappend lines $header
foreach kind {group_pin sram} {
  set pins {}
  foreach corner $measured {
    foreach row [rows $corner $kind] {
      lassign $row owner clock time pin
      dict set pins $pin clock $clock
      dict set pins $pin $corner $time
    }
  }
  foreach pin [lsort -dictionary [dict keys $pins]] {
    set line [format "%-34s %-9s" $pin [dict get $pins $pin clock]]
    foreach corner $measured {
      append line [format " %7s" [ns [expr {[dict exists $pins $pin $corner] ? [dict get $pins $pin $corner] : ""}]]]
    }
    lappend lines $line
  }
}
lappend lines ""

# I/O registers against the bank's mean arrival T
set header [format "%-10s" "I/O regs"]
foreach corner $measured {
  append header [format " | %-2s %6s %7s %7s %7s %7s" [dict get $corner_names $corner] count min mean max "off T"]
}
lappend lines $header
foreach corner $measured {
  set values {}
  foreach row [rows $corner pad] {
    if {[lindex $row 0] ne "top"} {
      lappend values [lindex $row 2]
    }
  }
  set pad_mean($corner) [lindex [stats $values] 2]
  if {$pad_mean($corner) eq ""} {
    lappend failures "[dict get $corner_names $corner]: no I/O registers found"
  }
}
foreach owner {u_group0 u_group1 u_group2 u_group3 top} {
  set line [format "%-10s" $owner]
  set shown 0
  foreach corner $measured {
    set name [dict get $corner_names $corner]
    set values {}
    set worst_offset ""
    set worst_pin ""
    foreach row [rows $corner pad] {
      lassign $row row_owner clock time pin
      if {$row_owner ne $owner} {
        continue
      }
      lappend values $time
      if {$pad_mean($corner) eq ""} {
        continue
      }
      set offset [expr {$time - $pad_mean($corner)}]
      if {$worst_offset eq "" || abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_pin $pin
      }
    }
    lassign [stats $values] count low mean high
    set offset_text "-"
    if {$worst_offset ne ""} {
      set offset_text [format %+.3f $worst_offset]
    }
    append line [format " |    %6d %7s %7s %7s %7s" $count [ns $low] [ns $mean] [ns $high] $offset_text]
    if {$count} {
      set shown 1
    }
    if {$owner eq "top" || $pad_mean($corner) eq ""} {
      continue
    }
    if {!$count} {
      lappend failures "$name: no I/O registers found in $owner"
    } elseif {abs($worst_offset) > $pad_window} {
      lappend failures [format "%s: I/O registers of %s up to %+.3f ns off T = %.3f ns (%s), limit %.2f ns" \
        $name $owner $worst_offset $pad_mean($corner) $worst_pin $pad_window]
    }
  }
  if {$owner ne "top" || $shown} {
    lappend lines $line
  }
}
set line [format "%-10s" "T"]
foreach corner $measured {
  append line [format " |    %6s %7s %7s %7s %7s" "" "" [ns $pad_mean($corner)] "" ""]
}
lappend lines $line
lappend lines ""

# Top's edge registers against the groups' edge registers
# The pad budgets count from the mean arrival of the edge registers that a
# session times. With the groups as views those are the top's alone, so the
# top's must arrive with the groups' for the bank's own timing of the pad
# ports to agree with flat timing.
lappend lines [format "%-6s %10s %10s %11s" corner "top edge" "group edge" difference]
foreach corner $measured {
  set name [dict get $corner_names $corner]
  set top_values {}
  set group_values {}
  foreach kind {register pad fabric} {
    foreach row [rows $corner $kind] {
      lassign $row owner clock time
      if {$clock ne "edge_clk"} {
        continue
      }
      if {$owner eq "top"} {
        lappend top_values $time
      } else {
        lappend group_values $time
      }
    }
  }
  set top_mean [lindex [stats $top_values] 2]
  set group_mean [lindex [stats $group_values] 2]
  if {$top_mean eq "" || $group_mean eq ""} {
    lappend failures "$name: the top's or the groups' edge registers not measured"
    continue
  }
  set difference [expr {$top_mean - $group_mean}]
  lappend lines [format "%-6s %10.3f %10.3f %11.3f" $name $top_mean $group_mean $difference]
  if {abs($difference) > $reference_window} {
    lappend failures [format "%s: top's edge registers %+.3f ns off the groups' edge registers' mean %.3f ns, limit %.2f ns" \
      $name $difference $group_mean $reference_window]
  }
}
lappend lines ""

# Forwarded word clock against the fabric port registers
lappend lines [format "%-6s %12s %8s %8s %8s %13s %11s" corner "fabric regs" min mean max word_clk_out difference]
foreach corner $measured {
  set name [dict get $corner_names $corner]
  set values {}
  foreach row [rows $corner fabric] {
    lappend values [lindex $row 2]
  }
  lassign [stats $values] count low mean high
  set port [lindex [rows $corner forwarded] 0 2]
  set difference [expr {$count && $port ne "" ? $port - $mean : ""}]
  lappend lines [format "%-6s %12d %8s %8s %8s %13s %11s" $name $count [ns $low] [ns $mean] [ns $high] [ns $port] [ns $difference]]
  if {$difference eq ""} {
    lappend failures "$name: word_clk_out or the fabric port registers not measured"
  } elseif {abs($difference) > $forwarded_window} {
    lappend failures [format "%s: word_clk_out %+.3f ns off the fabric port registers' mean, limit %.2f ns" \
      $name $difference $forwarded_window]
  }
}
lappend lines ""

# Insertion and skew over every flop and SRAM clock pin of both clocks
lappend lines [format "%-6s %8s %10s %10s %10s" corner sinks earliest latest skew]
foreach corner $measured {
  set name [dict get $corner_names $corner]
  set values {}
  set latest_pin ""
  foreach kind {register pad fabric sram} {
    foreach row [rows $corner $kind] {
      lassign $row owner clock time pin
      if {$latest_pin eq "" || $time > $latest} {
        set latest $time
        set latest_pin $pin
      }
      lappend values $time
    }
  }
  lassign [stats $values] count low mean high
  if {!$count} {
    lappend failures "$name: no clock sinks measured"
    continue
  }
  lappend lines [format "%-6s %8d %10.3f %10.3f %10.3f" $name $count $low $high [expr {$high - $low}]]
  if {$high > $insertion_limit} {
    lappend failures [format "%s: insertion %.3f ns at %s, limit %.1f ns" $name $high $latest_pin $insertion_limit]
  }
  if {$high - $low > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns across the bank, limit %.1f ns" $name [expr {$high - $low}] $skew_limit]
  }
}
lappend lines ""

foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "CLOCK FAIL" : "CLOCK PASS"}]

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  if {[string match FAIL* $line] || [string match CLOCK* $line]} {
    puts $line
  }
}
exit [expr {[llength $failures] > 0}]
