include = "signoff/hdmb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hdmb/1_synth.v"
odb = "build/hdmb/6_final.odb"
gds = "build/hdmb/6_final.gds"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hdmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdmb_shift.sdc"]

# Drivers and loads
# North: the neighbour's BUFx4 port buffer over about 15 um of abutting wire.
[[timing.port]]
name = ["m2s_*", "s2m_*", "d2h_*", "h2d_*", "dmem_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# West: about 100 um of wire to the accelerator, the register host and the test logic.
[[timing.port]]
name = ["dev_*", "reg_*", "core_rst_n", "cfg_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# Clocks come from a leaf buffer of the chip's tree at the pin.
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Scan shift from a 100 MHz tester, 40% of the period on each side. In test mode the tester drives
# scan_en and the resets too.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "core_rst_n", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the functional ports keep the budgets of the functional mode.
[[timing.port]]
name = ["m2s_*", "s2m_*", "d2h_*", "h2d_*", "dmem_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["dev_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Functional mode: chain tails timed like the other west pins of their clock.
[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
        "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]",
        "scan_out[14]"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Fixed and unused port fields
# The channel widths follow the CXL and fabric formats, and the bridge uses less than they carry
# (interface specification, sections on each channel).
[[allow]]
what = "constant_output"
names = ["d2h_req_opcode", "d2h_req_nt", "s2m_drs_opcode", "s2m_ndr_opcode"]
reason = "the bridge issues only RdOwnNoData on D2H Req, MemData on DRS and Cmp on NDR, all without the non-temporal hint"

[[allow]]
what = "constant_output"
names = ["s2m_drs_meta_field", "s2m_drs_meta_value", "s2m_ndr_meta_field", "s2m_ndr_meta_value"]
reason = "every DRS and NDR carries meta field No-Op, since the bridge keeps no meta state"

[[allow]]
what = "constant_output"
names = ["d2h_req_cqid[9]", "d2h_req_cqid[10]", "d2h_req_cqid[11]", "dev_recall_id[3]", "dev_recall_id[4]",
         "dmem_rreq_tag[6]", "dmem_rreq_tag[7]", "dmem_wreq_tag[6]", "dmem_wreq_tag[7]"]
reason = "identifier bits above what is used: the CQID and recall ID count 8 flip entries in fields sized for 32, and each device-memory channel has 64 tags in an 8-bit field"

[[allow]]
what = "unread_input"
names = ["m2s_req_opcode", "m2s_req_snp_type", "m2s_req_meta_field", "m2s_req_meta_value", "m2s_rwd_snp_type",
         "m2s_rwd_meta_field", "m2s_rwd_meta_value"]
reason = "every Req is served as a read and every RwD as a write, and snoop type and meta fields are not used (specification, Open points)"

[[allow]]
what = "unread_input"
names = ["h2d_rsp_data", "h2d_rsp_pre"]
reason = "a GO for RdOwnNoData carries no data, so only the response opcode and CQID are read"

[[allow]]
what = "unread_input"
names = ["m2s_rwd_poison"]
reason = "the device-memory write channel has no poison bit (specification, Open points)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# Clock-domain crossings
# Register-port handshake between cfg_clk and core_clk
# The registers go by their instance names in the netlists, which end in _reg.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.cfg_request_q_reg"]
reason = "request level from the cfg side, two stages in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.core_ack_q_reg"]
reason = "acknowledge level from the core side, two stages in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_we_reg", "u_reg_cdc.hold_addr[*]_reg", "u_reg_cdc.hold_wdata[*]_reg"]
reason = "holding registers, loaded before the request level rises and copied by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata_q[*]_reg"]
reason = "read data, registered before the acknowledge rises and taken by the cfg side on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "port resets, asserted asynchronously and released through hdmb_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets as timed inputs"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "chains are swapped in and stitched by location after global placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"
