# Settings and libraries for an OpenROAD stage at one corner

# From the clock tree on, each session loads one corner, as sign-off does.
# With both corners loaded, OpenSTA gives the word clock the fast corner's
# latency up to its gate on early paths and the slow corner's on late ones,
# which shows hold misses of up to 0.8 ns that are not there.
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set report_dir $out_dir/reports
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
define_corners $corner
read_liberty -corner $corner [set ${corner}_lib]
if {[info exists macro_libs($corner)]} {
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
