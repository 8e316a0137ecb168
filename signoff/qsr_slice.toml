include = "signoff/qsr_slice.limits.toml"
patience = 4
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

# PORT BUDGETS
# Derived from the top's in the plan: the context port gets the top's 450 ps
# plus 50 ps for its port buffer, the north ports half the cycle, and the scan
# pins the top's 3.0 ns plus 500 ps of wire in shift.
[[timing.port]]
name = "ctx_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.500]
output_ns = [0.0, 3.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# The restore lane's half rules need halves that the top never sends, so a bench of
# the slice alone drives them at the slice's ports
[[extra_bench]]
top = "qsr_lane_tb"
files = ["tb/qsr_tb_pkg.sv", "tb/qsr_lane_tb.sv"]
plusargs = ["+seed=7"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["seq_record_count[5]"]
reason = "the count is sized for a shadow of 48 entries; at SHADOW_DEPTH 16 a SAVE takes at most 16 records, so its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset from the top, where test_mode bypasses the synchronisers, so the pin reaches no logic here; it stays in the slice's port list with the other test pins"
