include = "signoff/hix.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hix/synth.v"
odb = "build/hix/final.odb"
gds = "build/hix/final.gds"

# own target: the answer bound T(k) of the interface specification for the errors run's worst case, which has
# k = 9 ERROR answers in its interval
[[goal]]
figure = "bench_mover_error_answer_cycles"
max = 133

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
sources.VDD = [["M7", 25.040, 25.860], ["M7", 26.576, 25.860], ["M7", 28.112, 25.860], ["M7", 29.648, 25.860], ["M7", 31.952, 25.860], ["M7", 33.488, 25.860], ["M7", 35.024, 25.860], ["M7", 36.560, 25.860], ["M7", 25.040, 145.860], ["M7", 26.576, 145.860], ["M7", 28.112, 145.860], ["M7", 29.648, 145.860], ["M7", 31.952, 145.860], ["M7", 33.488, 145.860], ["M7", 35.024, 145.860], ["M7", 36.560, 145.860], ["M7", 82.704, 85.860], ["M7", 83.472, 85.860], ["M7", 85.008, 85.860], ["M7", 86.544, 85.860], ["M7", 87.312, 85.860], ["M7", 88.848, 85.860], ["M7", 90.384, 85.860], ["M7", 91.152, 85.860], ["M7", 92.688, 85.860], ["M7", 94.224, 85.860], ["M7", 94.992, 85.860], ["M7", 96.528, 85.860], ["M7", 144.400, 25.860], ["M7", 147.216, 25.860], ["M7", 150.032, 25.860], ["M7", 152.848, 25.860], ["M7", 155.664, 25.860], ["M7", 157.776, 25.860], ["M7", 144.400, 145.860], ["M7", 147.216, 145.860], ["M7", 150.032, 145.860], ["M7", 152.848, 145.860], ["M7", 155.664, 145.860], ["M7", 157.776, 145.860]]
sources.VSS = [["M7", 23.504, 85.860], ["M7", 24.272, 85.860], ["M7", 25.808, 85.860], ["M7", 27.344, 85.860], ["M7", 28.880, 85.860], ["M7", 30.416, 85.860], ["M7", 31.184, 85.860], ["M7", 32.720, 85.860], ["M7", 34.256, 85.860], ["M7", 35.792, 85.860], ["M7", 84.240, 25.860], ["M7", 85.776, 25.860], ["M7", 88.080, 25.860], ["M7", 89.616, 25.860], ["M7", 91.920, 25.860], ["M7", 93.456, 25.860], ["M7", 95.760, 25.860], ["M7", 97.296, 25.860], ["M7", 84.240, 145.860], ["M7", 85.776, 145.860], ["M7", 88.080, 145.860], ["M7", 89.616, 145.860], ["M7", 91.920, 145.860], ["M7", 93.456, 145.860], ["M7", 95.760, 145.860], ["M7", 97.296, 145.860], ["M7", 142.288, 85.860], ["M7", 142.992, 85.860], ["M7", 143.696, 85.860], ["M7", 145.104, 85.860], ["M7", 145.808, 85.860], ["M7", 146.512, 85.860], ["M7", 147.920, 85.860], ["M7", 148.624, 85.860], ["M7", 149.328, 85.860], ["M7", 150.736, 85.860], ["M7", 151.440, 85.860], ["M7", 152.144, 85.860], ["M7", 153.552, 85.860], ["M7", 154.256, 85.860], ["M7", 154.960, 85.860], ["M7", 156.368, 85.860], ["M7", 157.072, 85.860]]
