# iob_group tree: one tree from the edge_clk pin, through the word-clock gate
# at its root to the word sinks, and trees of their own for the pad
# registers

source flow/iob_group/pad_clock.tcl
set block [ord::get_db_block]

# Pad registers
# The pad budgets count from the edge registers' mean arrival, on the rising
# edge for a delay given on it and on the falling edge for one given with
# -clock_fall. On the tree builder's leaves, shared with core flops, the pad
# registers arrived from 0.054 ns before the mean to 0.035 ns after it (run
# g8), and a register launching on the falling edge paid the tree's slower
# falling edge on top, which cost pad_t[0] its setup at ss. The launch and
# capture registers of each edge get a root buffer in the middle of the pad
# rows, so that the tree builder builds and balances a tree for each set, and
# each root then takes the feed and the cell that land its registers, on
# their own edge, nearest the mean of the other edge.
set capture [register_clocks [get_fanout -from [get_ports pad_i*] -endpoints_only -flat]]
set launch [register_clocks [get_fanin -to [get_ports {pad_o* pad_t*}] -startpoints_only -flat]]
lassign [box_centre [$block getDieArea]] middle_x
set pad_row_y [expr {[tcl::mathop::+ {*}[lmap pin $launch {lindex [pin_centre $pin] 1}]] / [llength $launch]}]
set pad_roots {}
set offset -30
foreach kind {launch capture} {
  foreach edge {rise fall} {
    set pins [by_edge [set $kind] $edge]
    if {![llength $pins]} {
      continue
    }
    set root pad_${kind}_${edge}_root
    add_buffer sky130_fd_sc_hd__clkbuf_16 $root [list [expr {$middle_x + $offset}] $pad_row_y] $pins
    lappend pad_roots [list $root $kind $edge $pins]
    incr offset 20
  }
}
if {[llength [concat $launch $capture]] != [tcl::mathop::+ {*}[lmap root $pad_roots {llength [lindex $root 3]}]]} {
  error "pad registers on neither clock edge"
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set edge_registers [edge_registers]

# Root feed and cell
# Launch registers aim 0.07 ns ahead, since their outputs keep over 0.4 ns
# of hold at ff while their setup at ss is the group's worst path, and
# capture registers, which would lose hold by arriving late, aim at the
# mean.
foreach entry $pad_roots {
  place_root {*}$entry {estimate_parasitics -placement}
}
