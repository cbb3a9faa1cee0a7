include = ["signoff/emap.limits.toml", "signoff/emap.power.toml"]

# The constraint audit of each mode at SS is one single-threaded timer run that traces every
# port before and after the exceptions. It took 44 minutes alone (run r23) and 54 within a whole
# sign-off (r21). A clean-checkout run on another machine was stopped at the default 60 minutes
# where r23 stood after 27, which puts its audit near 100 minutes, so every time-out gets three
# times its default.
patience = 3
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

# The chip's clock tree drives each clock pin with a strong buffer, so that the pin meets the
# 60 ps clock transition.
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

# Resets and scan ports in the functional mode: drivers and loads only.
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

# The header ports keep their functional budgets in shift, as the shift SDC sets them: 40%
# of the functional period before hin_* and 50% after hout_* and core_ready.
[[timing.port]]
name = "hin_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hout_*"
modes = ["shift"]
output_ns = [0.0, 0.355]
load_ff = 10

[[timing.port]]
name = "core_ready"
modes = ["shift"]
output_ns = [0.0, 0.355]
load_ff = 10

# Resets and the rest: drivers and loads only, as in the functional mode.
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asynchronous and enters a two-flop synchroniser in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox_fabric.request"]
reason = "mailbox request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox_core.acknowledge"]
reason = "mailbox acknowledge into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_init.core_ready", "u_mailbox_core.reload"]
reason = "core ready and reload flag, single-bit status read by software"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox_fabric.command", "u_ahb_regs.staging_data"]
reason = "held by the fabric from before the request rises until the acknowledge returns, and taken by the core only under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox_core.answer"]
reason = "held by the core from the acknowledge until the next request, and taken by the fabric only under the synchronised acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ are taken alike, so only bit 1 of HTRANS is read"

# OUTLINE
# The die is fixed at RTL freeze from the scan-inserted netlist at 66% utilization, height 1.5
# times the width. The core spans its width and is set in by one row (0.27 um) at north and
# south, so that the rails, the straps' ends and the cells' own layers of the first and last
# rows stay inside the die.
[[goal]]
figure = "die_width_um"
min = 220.157
max = 220.159

[[goal]]
figure = "die_height_um"
min = 330.209
max = 330.211

[[goal]]
figure = "core_width_um"
min = 220.157
max = 220.159

[[goal]]
figure = "core_height_um"
min = 329.669
max = 329.671

# RECOVERY TARGETS OF RELEASE 1.2
# The block is used four times on the chip, so its power and area are paid four times.
# Release 1.1 drew 173.35 mW over 20,240 um2 of cells (run r25), at the same workload
# activity and memory power.
[[goal]]
figure = "power_mw"
max = 165

[[goal]]
figure = "cell_area_um2"
max = 18700

# COUNTING BENCH
# Both lanes count one locator's events past 2^24 through the ports, which takes each run
# one to three minutes. The command counts an extra bench for the coverage and mutants checks
# alone, and the release bars leave it out, so the release run judges the main bench alone.
[[extra_bench]]
top = "emap_count_tb"
files = ["model/emap_ref.sv", "tb/emap_count_tb.sv"]
plusargs = ["+test=hits", "+test=misses"]
