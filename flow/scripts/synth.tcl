# Synthesis of one level to the slow-corner library

yosys -import
package require json

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)

# File list against the design description
set list_file [open $rtl_list r]
set rtl_files [regexp -all -inline {\S+} [read $list_file]]
close $list_file
set json_file [open $design_json r]
set json_files [dict get [json::json2dict [read $json_file]] files]
close $json_file
if {$rtl_files ne $json_files} {
  error "$rtl_list and $design_json list different files"
}

# Kit cells instantiated in the RTL
read_liberty -lib -ignore_miss_dir $slow_lib

# Hardened levels and SRAMs are black boxes, the SRAMs from their Liberty
set black_box_args {}
if {[info exists black_boxes]} {
  foreach macro $sram_macros {
    read_liberty -lib $sram_lib($macro)
  }
  set black_box_args [concat {*}[lmap module $black_boxes {list --blackboxed-module $module}]]
}

read_slang -f $rtl_list --top $design -j $::env(THREADS) \
  --ignore-assertions --ignore-timing --ignore-initial {*}$black_box_args
hierarchy -check -top $design

# read_slang gives each black-box instance its module's local parameters,
# which its views don't have, so the netlist would not link (STA-0171).
if {[info exists black_boxes]} {
  set dump_file $out_dir/black_boxes.il
  foreach module $black_boxes {
    tee -q -o $dump_file dump t:$module
    set dump [open $dump_file r]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]] {
      lappend names $name
    }
    close $dump
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
  file delete $dump_file
}

# Delay-line stages are kit cells that nothing may merge or remove
setattr -set keep 1 t:$delay_cell

synth -top $design -flatten -noabc
opt_clean -purge

# Flops named after their registers
splitnets
yosys rename -wire t:*DFF*

set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# ABC's own Liberty script, which maps for area with delay recovery. Internal
# paths keep several ns of slack at this clock, and the pad paths are set by
# the floorplan, so delay-driven sizing here only adds cells.
abc -liberty $slow_lib {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO

check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
