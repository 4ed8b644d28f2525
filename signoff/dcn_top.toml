include = ["signoff/dcn_top.limits.toml", "signoff/dcn_top.power.$outline.toml"]
design = "designs/dcn_top.json"

[vars]
stage = "6_final"
# The outline, whose bump map gives the power sources: compact, or 1.0 for release 1.0's (make OUTLINE=1.0)
outline = "compact"
slice_views = "build/flow/dcn_slice/views"

[files]
synth = "build/flow/dcn_top/1_synth.v"
odb = "build/flow/dcn_top/$stage.odb"
gds = "build/flow/dcn_top/6_final.gds"

# Ports in the modes that the specification's budgets leave out
# Scan ports keep their shift budget in func mode, and in shift mode every other port keeps the tightest
# functional budget, 400 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[mode]]
name = "func"
sdc = ["flow/constraints/dcn_top.func.sdc", "flow/constraints/dcn_top.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dcn_top.shift.sdc", "flow/constraints/dcn_top.ports.sdc"]

# The slice's memories have no layout, so the deck draws their LEF pins inside each slice
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "dcn_slice"
lef = "$slice_views/dcn_slice.lef"
gds = "build/flow/dcn_slice/6_final.gds"
lib = { slow = "$slice_views/dcn_slice_slow.lib", typical = "$slice_views/dcn_slice_typical.lib", fast = "$slice_views/dcn_slice_fast.lib" }

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The top's SRAMs need no added power: each counts at the larger of its Liberty power and the specification's
# estimate, and Liberty is the larger for both. Its 2.69 mW a clock pin at 1 GHz, plus leakage, gives 2.83 mW
# for fakeram7_256x32 (one clock, estimate 1.8 mW) and 5.52 mW for fakeregfile_128x64 (read and write clocks,
# estimate 2.5 mW), as the power report of run top-signoff-1 reads.

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; functional mode holds both scan controls low"

# Constant outputs
[[allow]]
what = "constant_output"
names = [
  "m_res_tdata[32]", "m_res_tdata[33]", "m_res_tdata[34]", "m_res_tdata[35]", "m_res_tdata[36]", "m_res_tdata[37]", "m_res_tdata[38]", "m_res_tdata[39]",
  "m_res_tdata[40]", "m_res_tdata[41]", "m_res_tdata[42]", "m_res_tdata[43]", "m_res_tdata[44]", "m_res_tdata[45]", "m_res_tdata[46]", "m_res_tdata[47]",
  "m_res_tdata[48]", "m_res_tdata[49]", "m_res_tdata[50]", "m_res_tdata[51]", "m_res_tdata[52]", "m_res_tdata[53]", "m_res_tdata[54]", "m_res_tdata[55]",
  "m_res_tdata[56]", "m_res_tdata[57]", "m_res_tdata[58]", "m_res_tdata[59]", "m_res_tdata[60]", "m_res_tdata[61]", "m_res_tdata[62]", "m_res_tdata[63]",
]
reason = "COLUMNS is 1, so a result beat carries its sum in bits 31:0 and 0 in bits 63:32 (Specification, Formats; Interface, Results)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "both AXI4-Lite responses are always OKAY (Interface, Registers)"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32 bits wide and address bits 1:0 are ignored (Interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[3]",
]
reason = "no register has a writable bit above bit 23, so write data byte 3 and its strobe select nothing (Interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "s_off_tdata[32]", "s_off_tdata[33]", "s_off_tdata[34]", "s_off_tdata[35]", "s_off_tdata[36]", "s_off_tdata[37]", "s_off_tdata[38]", "s_off_tdata[39]",
  "s_off_tdata[40]", "s_off_tdata[41]", "s_off_tdata[42]", "s_off_tdata[43]", "s_off_tdata[44]", "s_off_tdata[45]", "s_off_tdata[46]", "s_off_tdata[47]",
  "s_off_tdata[48]", "s_off_tdata[49]", "s_off_tdata[50]", "s_off_tdata[51]", "s_off_tdata[52]", "s_off_tdata[53]", "s_off_tdata[54]", "s_off_tdata[55]",
  "s_off_tdata[56]", "s_off_tdata[57]", "s_off_tdata[58]", "s_off_tdata[59]", "s_off_tdata[60]", "s_off_tdata[61]", "s_off_tdata[62]", "s_off_tdata[63]",
]
reason = "headers and offset words lie in bits 31:0 of an offset beat, and bits 63:32 are ignored (Interface, Offsets)"

[[allow]]
what = "unread_input"
names = ["s_wgt_tlast", "s_off_tlast"]
reason = "TLAST is ignored on the weight stream, which counts four beats a word, and on the offset stream, whose header gives the strip length (Interface, Weight load and Offsets)"

# Resets
# Both stages of each synchronizer are kept off the chains (SCAN_EXCLUDE), so no chain ends on a first stage.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_sync.first_stage"]
modes = ["func"]
reason = "asynchronous engine reset, sampled by the two-register synchronizer u_core_sync on core_clk (Specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_sync.first_stage"]
modes = ["func"]
reason = "asynchronous register reset, sampled by the two-register synchronizer u_axil_sync on axil_clk, which is core_clk divided by two (Specification, Clocks and resets)"

# Scan data into the slices
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "needs no synchronizer: scan_in is chain data, and in functional mode scan_en is held low, so every scan flop in the slice takes its D input and no register samples scan_in; in shift mode the chains are timed against the shift clock (Specification, Test and Clocks and resets)"

