include = "signoff/hiu_bank.limits.toml"
design = "designs/hiu_bank.json"

[files]
synth = "build/hiu_bank/1_synth.v"
def = "build/hiu_bank/6_final.def"
gds = "build/hiu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiu_bank_func.sdc"]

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
