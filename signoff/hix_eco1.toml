include = "signoff/hix.limits.toml"
name = "hix-eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/netlist.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# The ECO starts from release 1.2's final database and keeps its ports, pins, outline, placement and clock tree.
# The except list is written by eco/frozen_except.py --write from the patch's report, and make eco1-frozen holds
# it to that report.
[frozen]
start = "build/hix/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # cells removed and registers added by the patch
    "_062445_", "_062459_", "_062460_", "_062464_",
    "_062473_", "_062474_", "_062488_", "_062489_",
    "_062501_", "_062503_", "_062504_", "_062507_",
    "_062508_", "_062516_", "_062517_", "_062533_",
    "_062534_", "_062537_", "_062546_", "_062574_",
    "_062581_", "_062588_", "_062589_", "_062594_",
    "_062603_", "_062604_", "_062605_", "_062618_",
    "_062619_", "_062620_", "_062631_", "_062632_",
    "_062633_", "_062634_", "_062637_", "_062647_",
    "_062648_", "_062651_", "_062652_", "_062653_",
    "_062654_", "_062655_", "_062658_", "_062659_",
    "_062662_", "_062663_", "_070221_", "_070222_",
    "_070223_", "_093173_", "_093174_", "_093175_",
    "_093176_", "_093177_", "_093182_", "_093214_",
    "_093215_", "_093221_", "_093222_", "_093223_",
    "_093236_", "_093237_", "_093238_", "_093239_",
    "_093240_", "_093241_", "_093243_", "_093244_",
    "_093245_", "_093246_", "_093249_", "_093250_",
    "_093251_", "_093252_", "_093253_", "_093254_",
    "_093255_", "_093272_", "_093273_", "_093274_",
    "_093275_", "_093277_", "_093278_", "_093279_",
    "_093280_", "_093282_", "_093284_", "_093286_",
    "_093287_", "_093298_", "_093299_", "_093301_",
    "_093302_", "_093314_", "_093315_", "_093316_",
    "_093317_", "_093318_", "_093319_", "_093320_",
    "_093321_", "_093322_", "_093323_", "_093324_",
    "_093325_", "_093326_", "_093327_", "_093344_",
    "_093345_", "_093347_", "_093348_", "_093349_",
    "_093350_", "_093351_", "_093352_", "_093353_",
    "_093354_", "_093355_", "_093356_", "_093357_",
    "_093358_", "_093359_", "_093412_", "_093413_",
    "_093416_", "_093417_", "_093419_", "_093420_",
    "_093421_", "_093443_", "_093445_", "_093446_",
    "_093448_", "_093449_", "_093451_", "_093452_",
    "_093456_", "_093457_", "_093460_", "_093461_",
    "_093464_", "_093465_", "_093468_", "_093470_",
    "_093473_", "_093474_", "_093476_", "_093479_",
    "_093480_", "_093482_", "_093483_", "_093488_",
    "_093489_", "_093491_", "_093492_", "_093494_",
    "_093495_", "_093497_", "_093498_", "_093504_",
    "_093506_", "_093507_", "_093508_", "_093509_",
    "_093510_", "_093511_", "_093512_", "_093513_",
    "_093514_", "_093515_", "_093516_", "_093526_",
    "_093527_", "_093528_", "_093529_", "_093534_",
    "_093535_", "_093536_", "_093537_", "_093538_",
    "_093539_", "_093540_", "_093541_", "_093565_",
    "_093566_", "_093567_", "_093568_", "_093569_",
    "_093570_", "_093571_", "_093572_", "_093576_",
    "_093577_", "_093578_", "_093579_", "_093580_",
    "_093581_", "_093582_", "_093583_", "_093584_",
    "_093585_", "_093586_", "_093588_", "_093594_",
    "_093595_", "_093596_", "_093597_", "_093605_",
    "_093606_", "_093607_", "_093608_", "_093609_",
    "_093610_", "_093611_", "_093612_", "_093613_",
    "_093615_", "_093616_", "_093666_", "_093667_",
    "_093668_", "_093669_", "_093670_", "_093671_",
    "_093672_", "_093673_", "_093674_", "_094072_",
    "_094073_", "_094114_", "_094115_", "_094116_",
    "_094156_", "_094157_", "_094158_", "_094198_",
    "_094241_", "_094242_", "_094282_", "_094283_",
    "_094284_", "_094324_", "_094325_", "_094326_",
    "_094368_", "_094369_", "_094370_", "_094375_",
    "_094380_", "_094388_", "_094389_", "_094393_",
    "_094398_", "_094403_", "_094408_", "_094409_",
    "_094410_", "_094412_", "_094413_", "_094453_",
    "_094454_", "_094455_", "_094456_", "_094496_",
    "_094498_", "_094499_", "_094539_", "_094540_",
    "_094541_", "_094542_", "_094543_", "_094544_",
    "_094545_", "_094546_", "_094547_", "_094548_",
    "_094549_", "_094550_", "_094551_", "_094552_",
    "_094553_", "_094554_", "_094555_", "_094556_",
    "_094557_", "_094558_", "_094559_", "_094560_",
    "_094561_", "_094562_", "_094563_", "_094564_",
    "_094565_", "_094566_", "_094567_", "_094568_",
    "_094569_", "_094570_", "_094571_", "_094572_",
    "_094573_", "_094574_", "_094575_", "_094576_",
    "_094577_", "_094578_", "_094579_", "_094580_",
    "_094581_", "_094583_", "_094584_", "_094624_",
    "_094626_", "_094666_", "_101776_", "_101777_",
    "_102232_", "_102233_", "_102273_", "_102276_",
    "_102484_", "_102485_", "_102569_", "_102570_",
    "_102571_", "_102572_", "_102574_", "_102578_",
    "_102703_", "_102746_", "_102747_", "_102748_",
    "_102749_", "_102793_", "_102794_", "_102799_",
    "_102800_", "_102801_", "_102803_", "_102814_",
    "_102815_", "_102816_", "_102826_", "_102827_",
    "_102828_", "_102832_", "_104220_", "_104250_",
    "_104255_", "_104260_", "_104289_", "_104290_",
    "_104304_", "_104319_", "_104329_", "_104338_",
    "_104349_", "_104356_", "place4913", "place5016",
    "place5017", "place5152", "place5153", "place5154",
    "place5155", "place5156", "place5157", "place5158",
    "place5161", "place5164", "place5165", "place5167",
    "place5265", "place5266", "place5267", "place5268",
    "place5337", "place5369", "place5390", "place5391",
    "place5398", "place5515", "place5521", "place5532",
    "place5538", "place5545", "place5642", "place5649",
    "place5657", "place5782", "place5788", "place5789",
    "place5795", "place5796", "place6320", "place6968",
    "u_mover.scan_slot_failed$_DFF_P_", "u_mover.stop_settled$_DFF_P_", "u_tracker.answer_parked$_SDFF_PN0_", "u_tracker.error_first[0]$_SDFF_PN0_",
    "u_tracker.error_first[10]$_SDFF_PN0_", "u_tracker.error_first[11]$_SDFF_PN0_", "u_tracker.error_first[12]$_SDFF_PN0_", "u_tracker.error_first[13]$_SDFF_PN0_",
    "u_tracker.error_first[14]$_SDFF_PN0_", "u_tracker.error_first[15]$_SDFF_PN0_", "u_tracker.error_first[1]$_SDFF_PN0_", "u_tracker.error_first[2]$_SDFF_PN0_",
    "u_tracker.error_first[3]$_SDFF_PN0_", "u_tracker.error_first[4]$_SDFF_PN0_", "u_tracker.error_first[5]$_SDFF_PN0_", "u_tracker.error_first[6]$_SDFF_PN0_",
    "u_tracker.error_first[7]$_SDFF_PN0_", "u_tracker.error_first[8]$_SDFF_PN0_", "u_tracker.error_first[9]$_SDFF_PN0_", "u_tracker.error_found$_SDFF_PN0_",
    "u_tracker.scan_entry[0]$_SDFF_PP0_", "u_tracker.scan_entry[1]$_SDFF_PP0_", "u_tracker.scan_entry[2]$_SDFF_PP0_", "u_tracker.scan_entry[3]$_SDFF_PP0_",
    "u_tracker.scan_parked$_SDFF_PN0_", "u_tracker.scan_slot[0]$_DFF_P_", "u_tracker.scan_slot[1]$_DFF_P_", "u_tracker.scan_slot[2]$_DFF_P_",
    "u_tracker.scan_slot[3]$_DFF_P_", "u_tracker.scan_slot[4]$_DFF_P_",
]
reason = "the patch removes the gates that drove only the replaced next-state logic, and its 30 new registers (the pipelined scan, the registered error-first choice, and the answer and stop flags) are new sinks of the clock tree"

# own targets of the ECO
# The answer bound is T(k) of the interface specification for the errors run's worst case, which has k = 9
# ERROR answers in its interval. The synthesized change is 1,381 cells: the flow's synthesis of the sources with
# both patches has 63,806 cells against release 1.2's 62,425 (build/eco1/guard/synth.v against
# build/hix/synth.v; the first version of the change, with a one-stage scan, had 769).
# The patch copies each changed register's cone from its nearest cut and the sweep takes out the logic that the
# copy replaces, so the patch may remove up to twice the change and add up to three times it, repairs
# included. It may reroute four nets for each cell that it may add, and it moves no start cell.
[[goal]]
figure = "bench_mover_error_answer_cycles"
max = 133

[[goal]]
figure = "cells_added"
max = 4143

[[goal]]
figure = "cells_removed"
max = 2762

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16572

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
