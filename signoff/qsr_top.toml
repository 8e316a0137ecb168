include = "signoff/qsr_top.limits.toml"
patience = 4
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

# PORT BUDGETS IN THE OTHER MODE
# In shift the functional ports keep their func budgets, and in func the idle
# scan pins take 500 ps in their own clock. Clocks, resets and the test
# controls have only the driver and load of every other port.
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "doorbell_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "completion_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctx*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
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
