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
# the resets too.
[[timing.port]]
name = ["scan_in*", "scan_out*", "core_rst_n", "cfg_rst_n"]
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

# Clock-domain crossings
# Register-port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.cfg_request_q"]
reason = "request level from the cfg side, two stages in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.core_ack_q"]
reason = "acknowledge level from the core side, two stages in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_we", "u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata"]
reason = "holding registers, loaded before the request level rises and copied by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata_q"]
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
