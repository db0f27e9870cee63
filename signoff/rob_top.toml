# Enschede-ROB top level
include = ["signoff/rob_top.limits.toml", "signoff/rob_top.power.toml"]
design = "designs/rob_top.json"

[files]
synth = "build/flow/rob_top/1_synth.v"
odb = "build/flow/rob_top/6_final.odb"
gds = "build/flow/rob_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "rob_slice"
lef = "build/flow/rob_slice/views/rob_slice.lef"
gds = "build/flow/rob_slice/6_final.gds"
lib = { slow = "build/flow/rob_slice/views/rob_slice_slow.lib", typical = "build/flow/rob_slice/views/rob_slice_typical.lib", fast = "build/flow/rob_slice/views/rob_slice_fast.lib" }

# Test ports in functional mode, at the shift budget's share of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock and asynchronous resets: drivers only
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the slices' scan inputs reach only scan flop SI pins, which scan_en, held low in the functional mode, deselects"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers in their own domains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is two 32-byte beats of an incrementing burst"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read fetches one aligned 64-byte block, so the six low address bits are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"
