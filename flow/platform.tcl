# sky130hd kit files and their run-time copies

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A
set cell_lib_dir $kit_dir/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $kit_dir/libs.ref/sky130_sram_macros
set platform_copies [file normalize $::env(BUILD_DIR)/platform]

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set tracks_tcl $platform_dir/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Corners as sign-off names them
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__${slow_corner}.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__${fast_corner}.lib
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# Extraction rules by RC corner
set rcx_rules(max) $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(nom) $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rcx_rules(min) $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# SRAMs have a typical view only, used at every corner
set sram_macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
foreach macro $sram_macros {
  set sram_lef($macro) $platform_copies/$macro.lef
  set sram_lib($macro) $platform_copies/${macro}_TT_1p8V_25C.lib
}

# Cells
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set delay_cell sky130_fd_sc_hd__mux2i_1
set site unithd

# A flop's mux-D scan twin has the same name with an s in front (dfrtp_1 to
# sdfrtp_1, edfxtp_1 to sedfxtp_1)
set flop_pattern {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$}
set scan_prefix sky130_fd_sc_hd__s

# Probe and low-power cells are never used. The mux2i cells are kept for
# the delay lines, so that every mux2i in a netlist is a tap stage.
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__mux2i_*
}
