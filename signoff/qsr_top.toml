include = "signoff/qsr_top.limits.toml"
design = "designs/qsr_top.json"

[files]
synth = "build/flow/qsr_top/results/1_synth.v"
odb = "build/flow/qsr_top/final/6_final.odb"
gds = "build/flow/qsr_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsr_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "qsr_slice"
lef = "build/flow/qsr_slice/views/qsr_slice.lef"
gds = "build/flow/qsr_slice/final/6_final.gds"
lib = { slow = "build/flow/qsr_slice/views/qsr_slice_slow.lib", fast = "build/flow/qsr_slice/views/qsr_slice_fast.lib", typical = "build/flow/qsr_slice/views/qsr_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronised into its own domain"
