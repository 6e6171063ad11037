# Settings, libraries and corners for an OpenROAD stage

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set report_dir $out_dir/reports
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib

# Views of the macros that a level holds, by corner
foreach corner {slow fast} {
  if {[info exists macro_libs($corner)]} {
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
