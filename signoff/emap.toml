include = ["signoff/emap.limits.toml"]
design = "design.json"

[files]
synth = "build/emap/synth/emap.v"
def = "build/emap/final/emap.def"
gds = "build/emap/final/emap.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/emap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emap_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# core_ready goes to the parser on the west edge, which samples it with its own inputs.
[[timing.port]]
name = "core_ready"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 10

# Clocks, resets and scan ports in the functional mode: drivers and loads only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift keeps the functional port budgets, and the scan ports get 40% of the shift period.
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
