# C0: the top at a 1.000 ns core clock, with its scan order and hold repair
# done again on A0's placement and clock tree
include = "signoff/hiu_top.limits.toml"
name = "hiu_top_c0"
design = "design.json"
# The top's checks run several times longer than a bank's
patience = 3

[files]
synth = "build/hiu_top/1_synth.v"
def = "build/c0/hiu_top/6_final.def"
gds = "build/c0/hiu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_top_func.sdc"]
vars = { core_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The bank's C0 abstract as the top was routed to it (flow/top/bank_abstract.tcl),
# its C0 layout and views, and its own C0 run
[[macro]]
name = "hiu_bank"
lef = "build/c0/hiu_top/hiu_bank.lef"
gds = "build/c0/hiu_bank/6_final.gds"
lib = { slow = "build/c0/hiu_bank/hiu_bank_slow.lib", fast = "build/c0/hiu_bank/hiu_bank_fast.lib", typical = "build/c0/hiu_bank/hiu_bank_typical.lib" }
report = "build/signoff/hiu_bank_c0/report.json"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Only the chains and the hold repair are new; the tree is A0's, built on
# A0's placement, and its cells stand at B0's places
[frozen]
start = "build/b0/hiu_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "C0 drops into the chip where B0 sits: ports, pin shapes, pin order and outline are B0's, and the clock tree is A0's, built on A0's placement with A0's settings and locked at B0's places, so its cells, places and sinks come through the new scan order and hold repair unmoved"

# Area and power recovery against B0 (12,301 um2 and 202.323 mW, run 23)
[[goal]]
figure = "cell_area_um2"
max = 11500

[[goal]]
figure = "power_mw"
max = 202.323

# Clock arrival at the registers within 5 ps of B0's sign-off figures
# (hiu_top_b0, --only clocks, on release 1.0's layout: the mean of its sinks)
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.5654
max = 0.5754

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.3422
max = 0.3522

[[goal]]
figure = "clock_arrival_ring_clk_func_SS_ns"
min = 0.5191
max = 0.5291

[[goal]]
figure = "clock_arrival_ring_clk_func_FF_ns"
min = 0.3120
max = 0.3220

[[goal]]
figure = "period_ns"
max = 1.0

# The workload runs the core clock at B0's period, as power is judged at it
[power]
workload = "test=workload +period_ns=1.0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Unread link bits
[[allow]]
what = "unread_input"
names = ["link*_data[131]", "link*_data[132]", "link*_data[133]", "link*_data[134]"]
reason = "bits 134 to 131 of a link record are seq[6:3]; only seq[2:0] picks the bank, and the crossbar forwards the record without kind and seq (doc/interface.rst), so the upper sequence bits are carried on the port and read by nothing"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.map_valid"]
to = ["u_sync_map_valid.stage1"]
reason = "map_valid reaches the core through a two-flop synchronizer, whose output enables every key lookup and opens the link ports"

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
from = ["errors"]
to = ["u_sync_errors.stage1"]
reason = "the three sticky error bits are levels that change at most once before software clears them, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.g_entry[*].entry"]
reason = "the key table changes only while map_valid is 0 and lookups have stopped; the count unit looks a key up only while the synchronized map_valid is 1"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"
