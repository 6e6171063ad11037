# Run-time copies of the SRAM views

source flow/platform.tcl
file mkdir $platform_copies

proc rewrite {source target substitutions} {
  set in [open $source r]
  set text [read $in]
  close $in
  foreach {pattern replacement} $substitutions {
    set count [regsub -all -line $pattern $text $replacement text]
    puts "[file tail $target]: $count edits for /$pattern/"
    if {$count == 0} {
      error "no match for /$pattern/ in $source"
    }
  }
  set out [open $target.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $target.tmp $target
}

foreach macro $sram_macros {
  # The 0.04 ns limit on address and mask pins is met by no cell, and stops
  # repair_design. The SDC bounds the slew on those nets instead.
  rewrite $sram_dir/lib/[file tail $sram_lib($macro)] $sram_lib($macro) {
    {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} {}
  }

  # The LEF has no antenna figures, so the router would leave long nets into
  # the macro unprotected. Each input is given a small gate area.
  rewrite $sram_dir/lef/$macro.lef $sram_lef($macro) {
    {^(\s*)DIRECTION INPUT ;$} "\\0\n\\1ANTENNAGATEAREA 0.06 ;"
  }
}
