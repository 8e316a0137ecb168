include = "signoff/qsr_slice.limits.toml"
design = "designs/qsr_slice.json"

[files]
synth = "build/flow/qsr_slice/results/1_synth.v"
odb = "build/flow/qsr_slice/final/6_final.odb"
gds = "build/flow/qsr_slice/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qsr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsr_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
