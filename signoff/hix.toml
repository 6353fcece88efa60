include = "signoff/hix.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hix/synth.v"
odb = "build/hix/final.odb"
gds = "build/hix/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every transfer is one 64-byte bucket, so the byte offset within the line is always 0"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 30 bits wide, and the block does not distinguish APB protection types"

# clock-domain crossings
# Shift mode only shifts the chains and is not searched, so the entries are for the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_regs.request_q"]
modes = ["func"]
reason = "four-phase request and acknowledge of an APB register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.second_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "each domain's synchronized reset also resets the register bridge's side in the other domain, through a synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q", "u_regs.core_slverr_q"]
to = ["u_regs.prdata_q", "u_regs.pslverr_q"]
modes = ["func"]
reason = "read data and error are held from the acknowledge until the request falls; the APB side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.strobe_q", "u_regs.address_q"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_strobe", "u_regs.access_address"]
modes = ["func"]
reason = "the access is held from the request until the acknowledge returns; the core side loads it on the synchronized request"

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports: the tester takes a fifth of the chain clock's period on each side, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# in shift the functional ports keep the budgets of their interfaces
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# bump feed points: the M7 straps under each 60 um bump site, as flow/pdn.tcl writes them to
# build/hix/power_sources.toml
sources.VDD = [["M7", 23.360, 25.860], ["M7", 25.088, 25.860], ["M7", 26.816, 25.860], ["M7", 28.544, 25.860], ["M7", 30.272, 25.860], ["M7", 32.000, 25.860], ["M7", 33.728, 25.860], ["M7", 35.456, 25.860], ["M7", 23.360, 145.860], ["M7", 25.088, 145.860], ["M7", 26.816, 145.860], ["M7", 28.544, 145.860], ["M7", 30.272, 145.860], ["M7", 32.000, 145.860], ["M7", 33.728, 145.860], ["M7", 35.456, 145.860], ["M7", 83.328, 85.860], ["M7", 85.056, 85.860], ["M7", 86.784, 85.860], ["M7", 88.512, 85.860], ["M7", 90.240, 85.860], ["M7", 91.968, 85.860], ["M7", 93.696, 85.860], ["M7", 95.424, 85.860], ["M7", 143.360, 25.860], ["M7", 145.088, 25.860], ["M7", 146.816, 25.860], ["M7", 148.544, 25.860], ["M7", 150.272, 25.860], ["M7", 152.000, 25.860], ["M7", 153.728, 25.860], ["M7", 155.456, 25.860], ["M7", 143.360, 145.860], ["M7", 145.088, 145.860], ["M7", 146.816, 145.860], ["M7", 148.544, 145.860], ["M7", 150.272, 145.860], ["M7", 152.000, 145.860], ["M7", 153.728, 145.860], ["M7", 155.456, 145.860]]
sources.VSS = [["M7", 24.064, 85.860], ["M7", 25.792, 85.860], ["M7", 27.520, 85.860], ["M7", 29.248, 85.860], ["M7", 30.976, 85.860], ["M7", 32.704, 85.860], ["M7", 34.432, 85.860], ["M7", 36.160, 85.860], ["M7", 84.032, 25.860], ["M7", 85.760, 25.860], ["M7", 87.488, 25.860], ["M7", 89.216, 25.860], ["M7", 90.944, 25.860], ["M7", 92.672, 25.860], ["M7", 94.400, 25.860], ["M7", 96.128, 25.860], ["M7", 84.032, 145.860], ["M7", 85.760, 145.860], ["M7", 87.488, 145.860], ["M7", 89.216, 145.860], ["M7", 90.944, 145.860], ["M7", 92.672, 145.860], ["M7", 94.400, 145.860], ["M7", 96.128, 145.860], ["M7", 144.064, 85.860], ["M7", 145.792, 85.860], ["M7", 147.520, 85.860], ["M7", 149.248, 85.860], ["M7", 150.976, 85.860], ["M7", 152.704, 85.860], ["M7", 154.432, 85.860], ["M7", 156.160, 85.860]]
