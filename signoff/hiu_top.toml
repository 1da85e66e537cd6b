include = "signoff/hiu_top.limits.toml"
design = "design.json"
# The top's checks run several times longer than a bank's
patience = 3

[files]
synth = "build/hiu_top/1_synth.v"
def = "build/hiu_top/6_final.def"
gds = "build/hiu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The bank's abstract as the top was routed to it: obstructions clipped to the
# outline, with the bank's own M5 and M6 shapes along the pin edges
# (flow/top/bank_abstract.tcl)
[[macro]]
name = "hiu_bank"
lef = "build/hiu_top/hiu_bank.lef"
gds = "build/hiu_bank/6_final.gds"
lib = { slow = "build/hiu_bank/hiu_bank_slow.lib", fast = "build/hiu_bank/hiu_bank_fast.lib", typical = "build/hiu_bank/hiu_bank_typical.lib" }
# The bank's own A0 run. Named, since B0's bank has the same GDS and its run
# stands beside this one under build/signoff.
report = "build/signoff/hiu_bank/report.json"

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
