include = "signoff/hiu_top.limits.toml"
design = "design.json"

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

[[macro]]
name = "hiu_bank"
lef = "build/hiu_bank/hiu_bank.lef"
gds = "build/hiu_bank/6_final.gds"
lib = { slow = "build/hiu_bank/hiu_bank_slow.lib", fast = "build/hiu_bank/hiu_bank_fast.lib", typical = "build/hiu_bank/hiu_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
