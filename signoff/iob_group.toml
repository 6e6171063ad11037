include = "signoff/iob_group.limits.toml"
design = "designs/iob_group.json"

[files]
synth = "build/iob_group/1_synth.v"
odb = "build/iob_group/6_final.odb"
gds = "build/iob_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iob_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iob_group.shift.sdc"]

[sim]
models = ["tb/iob_delay_cell_model.sv"]

# Group budgets, derived in doc/spec.rst
[[timing.port]]
name = "pad_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
both_edges = true
against = "mean"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Released on a rising edge, reaches the falling-edge pad registers in half a cycle
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The eye-map SRAM is in the top's RTL that the bench runs around the group
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; in functional mode scan_en is 0"
