include = ["signoff/subotica_icp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# about 160,000 placed cells: every tool gets three times its usual time-out
patience = 3

[files]
synth = "build/subotica_icp/results/asap7/subotica_icp/base/1_2_yosys.v"
odb = "build/subotica_icp/results/asap7/subotica_icp/base/6_final.odb"
gds = "build/subotica_icp/results/asap7/subotica_icp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains on the placed database"

[power]
workload = "test=workload"

# ports that the interface specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["m_nrm_tdata[112]", "m_nrm_tdata[113]", "m_nrm_tdata[114]", "m_nrm_tdata[115]", "m_nrm_tdata[116]", "m_nrm_tdata[117]", "m_nrm_tdata[118]", "m_nrm_tdata[119]", "m_nrm_tdata[120]", "m_nrm_tdata[121]", "m_nrm_tdata[122]", "m_nrm_tdata[123]", "m_nrm_tdata[124]", "m_nrm_tdata[125]", "m_nrm_tdata[126]", "m_nrm_tdata[127]"]
reason = "bits 127:112 of the pixel word are zero on output (interface specification, data words)"

[[allow]]
what = "unread_input"
names = ["s_ref_tdata[97]", "s_ref_tdata[98]", "s_ref_tdata[99]", "s_ref_tdata[100]", "s_ref_tdata[101]", "s_ref_tdata[102]", "s_ref_tdata[103]", "s_ref_tdata[104]", "s_ref_tdata[105]", "s_ref_tdata[106]", "s_ref_tdata[107]", "s_ref_tdata[108]", "s_ref_tdata[109]", "s_ref_tdata[110]", "s_ref_tdata[111]", "s_ref_tdata[112]", "s_ref_tdata[113]", "s_ref_tdata[114]", "s_ref_tdata[115]", "s_ref_tdata[116]", "s_ref_tdata[117]", "s_ref_tdata[118]", "s_ref_tdata[119]", "s_ref_tdata[120]", "s_ref_tdata[121]", "s_ref_tdata[122]", "s_ref_tdata[123]", "s_ref_tdata[124]", "s_ref_tdata[125]", "s_ref_tdata[126]", "s_ref_tdata[127]"]
reason = "the reference stream reuses the pixel word: bits 127:112 are ignored on input (interface specification, data words), and the band memories keep no tag of a reference point, bits 111:97 (specification, memories)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage icp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg_sync.stage1", "u_rst_cfg_core_sync.stage1"]
modes = ["func"]
reason = "register port reset, synchronized into clk_cfg and, for the core half of the handshake, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_cfg", "u_regs.ack_core"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-stage icp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.we_cfg", "u_cfg_port.addr_cfg", "u_cfg_port.wdata_cfg"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held by the handshake from the request until the acknowledge, and loaded in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held in clk_core from before the acknowledge, and loaded in clk_cfg only on the synchronized acknowledge"

# scan chains, half the period of each chain's clock; chain 15 is on clk_cfg
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# scan shift keeps the functional budgets of the streams and the register port
[[timing.port]]
name = "s_pt_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_ref_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "m_nrm_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the neighbours' drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
