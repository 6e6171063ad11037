include = "signoff/iob_bank.limits.toml"
design = "design.json"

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

[sim]
models = ["tb/iob_delay_cell_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
