include = "signoff/iob_bank.limits.toml"
design = "design.json"
# DRC and LVS of the whole bank with four groups take far longer than a block
patience = 4

[files]
synth = "build/iob_bank/1_synth.v"
odb = "build/iob_bank/6_final.odb"
gds = "build/iob_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iob_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iob_bank.shift.sdc"]

# Word-aligned registers, and a transfer is taken in its setup phase
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit and word aligned, and the slave registers its response in the setup phase, so PENABLE carries nothing it needs"

# Clock-domain crossings
# The config bridge moves one access at a time between pclk and the edge
# clock by a four-phase request and acknowledge. Address, data and the
# response are held until the other side has seen the handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.req", "u_config_sync.ack", "u_config_sync.drain_req", "u_config_sync.drain_ack"]
reason = "single-bit levels of the bridge's four-phase handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.g_status_sync[*].u_busy_sync.d", "u_apb_regs.g_status_sync[*].u_done_sync.d"]
reason = "calibration busy and done levels per group, read as status only"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata"]
to = ["u_core_regs.write", "u_core_regs.addr", "u_core_regs.wdata", "u_core_regs.new_ratio"]
reason = "held on pclk from the request's rise until the acknowledge is seen, and taken on the edge clock only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "u_config_sync.response_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "held on the edge clock while the acknowledge is high, and taken on pclk only once the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["edge_rst_n"]
to = ["u_edge_reset_sync.released", "u_edge_reset_sync.u_sync.meta", "u_edge_reset_sync.stage[2]", "u_edge_reset_sync.stage[3]"]
reason = "edge-clock reset, asserted at once and released through its own synchronizer and two more stages, so the word-clock pulses already in the divider come while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.released", "u_apb_reset_sync.u_sync.meta"]
reason = "APB reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_edge_reset_sync.stage[3]"]
to = ["u_config_sync.core_alive"]
reason = "the core reset clears one pclk flop, core_alive, which holds it low until the first pclk edge after the release, so even a short reset is seen; only a two-flop synchronizer reads core_alive, so every APB-side decision takes the reset at one pclk edge"

[sim]
models = ["tb/iob_delay_cell_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The SRAMs' address and mask pins carry a 0.04 ns transition limit that no
# cell can drive. The flow's run-time view drops it, and the SDC holds every
# pin to 0.75 ns.
[[timing.macro_pin]]
name = ["u_eye_ram*.g_macro.u_sram/addr0*", "u_eye_ram*.g_macro.u_sram/addr1*", "u_eye_ram*.g_macro.u_sram/wmask0*"]
reason = "the Liberty's 0.04 ns limit on address and mask inputs is met by no sky130hd driver; held to the SDC's 0.75 ns"

[[macro]]
name = "iob_group"
lef = "build/iob_group/views/iob_group.lef"
gds = "build/iob_group/6_final.gds"
lib = { slow = "build/iob_group/views/iob_group_ss.lib", typical = "build/iob_group/views/iob_group_tt.lib", fast = "build/iob_group/views/iob_group_ff.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; in functional mode scan_en is 0"
