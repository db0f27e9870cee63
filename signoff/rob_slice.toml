# Enschede-ROB slice partition
include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/flow/rob_slice/1_synth.v"
odb = "build/flow/rob_slice/6_final.odb"
gds = "build/flow/rob_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Partition port budgets, against the mean register clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [-1.7, 60.0]
output_pct = [-4.5, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [-0.3, 40.0]
output_pct = [-0.8, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan; after global placement they are stitched by location into eight chains of equal length (to one flop), from scan_in to scan_out in place of the RTL's tie-offs, on the one clock domain with scan_en on every SE"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate for test_mode to hold open; the port stays in the fixed slice port list"

# Slice-level bench: the reset values of the release outputs, which the top
# merges only while rls_valid is 1
[[extra_bench]]
top = "rob_slice_tb"
files = ["tb/rob_slice_tb.sv"]
plusargs = ["+test=idle"]
