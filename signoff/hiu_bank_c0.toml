# C0: the bank at a 1.000 ns core clock, with its scan order and hold repair
# done again on A0's placement and clock tree
include = "signoff/hiu_bank.limits.toml"
name = "hiu_bank_c0"
design = "designs/hiu_bank.json"

[files]
synth = "build/hiu_bank/1_synth.v"
def = "build/c0/hiu_bank/6_final.def"
gds = "build/c0/hiu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_bank_func.sdc"]
vars = { core_period = "1000" }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Only the chains and the hold repair are new; the tree is A0's, built on
# A0's placement, and its cells stand at B0's places
[frozen]
start = "build/b0/hiu_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "C0 drops into the chip where B0 sits: ports, pin shapes, pin order and outline are B0's, and the clock tree is A0's, built on A0's placement with A0's settings and locked at B0's places, so its cells, places and sinks come through the new scan order and hold repair unmoved"

# Power not above B0's (23.5023 mW, run 23)
[[goal]]
figure = "power_mw"
max = 23.5023

# Clock arrival at the registers within 5 ps of B0's sign-off figures
# (hiu_bank_b0, --only clocks, on release 1.0's layout)
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.2532
max = 0.2632

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.1430
max = 0.1530

[[goal]]
figure = "clock_arrival_ring_clk_func_SS_ns"
min = 0.1937
max = 0.2037

[[goal]]
figure = "clock_arrival_ring_clk_func_FF_ns"
min = 0.1070
max = 0.1170
[[goal]]
figure = "period_ns"
max = 1.0

# The workload runs the core clock at B0's period, as power is judged at it
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "shift"
sdc = ["constraints/hiu_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the bank, from the top's floorplan (doc/plan.rst)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Write, count and clear come from the crossbar and spine registers
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = "cnt_*"
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = "clr_*"
modes = ["func"]
input_pct = [0, 35]

# Done flags cross the spine to the release input register
[[timing.port]]
name = "done*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "wr_credit"
modes = ["func"]
output_pct = [0, 50]

# Map ready gates every link ready across the die
[[timing.port]]
name = "map_ready"
modes = ["func"]
output_pct = [0, 80]

# Read ports go straight to the top's edge, whose budget is 40%
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Ring hops reach a neighbour across the spine or the top's east edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.map_valid"]
to = ["u_sync_map_valid.stage1"]
reason = "map_valid reaches the core through a two-flop synchronizer; its output enables every lookup"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_map_valid.stage2"]
to = ["u_sync_lookups.stage1"]
reason = "the synchronized map_valid returns to the ring as the lookup status through a second two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.error_clear"]
to = ["u_sync_error_clear.stage1"]
reason = "the error clear is a pulse of one ring cycle (4 ns, nearly four core cycles), which the core's synchronizer catches; the core then takes its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_counter.errors"]
to = ["u_sync_errors.stage1"]
reason = "the three sticky error bits are levels that change at most once before software clears them, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.g_entry[*].entry", "u_registers.g_length[*].length"]
to = ["u_map.arrival_*"]
reason = "map entries and box lengths change only while map_valid is 0 and lookups have stopped; the lookup register loads only while the synchronized map_valid is 1"

# Inputs that never change
[[crossing]]
scheme = "static"
from = ["node_id"]
reason = "the top ties node_id to the bank's number"
