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
    "_062445_", "_062459_", "_062460_", "_062473_",
    "_062474_", "_062477_", "_062488_", "_062489_",
    "_062501_", "_062503_", "_062504_", "_062507_",
    "_062508_", "_062516_", "_062517_", "_062528_",
    "_062534_", "_062558_", "_062559_", "_062562_",
    "_062574_", "_062589_", "_062594_", "_062598_",
    "_062601_", "_062603_", "_062604_", "_062605_",
    "_062618_", "_062619_", "_062620_", "_062632_",
    "_062633_", "_062634_", "_062647_", "_062648_",
    "_062651_", "_062652_", "_062653_", "_062658_",
    "_062659_", "_062662_", "_062663_", "_063013_",
    "_063015_", "_063016_", "_063017_", "_063018_",
    "_063019_", "_063020_", "_063022_", "_063023_",
    "_063024_", "_063030_", "_063031_", "_063032_",
    "_063033_", "_063034_", "_063037_", "_063038_",
    "_063040_", "_063041_", "_063042_", "_063045_",
    "_063046_", "_063047_", "_063048_", "_063049_",
    "_063050_", "_063051_", "_063054_", "_063055_",
    "_063056_", "_063058_", "_063059_", "_063060_",
    "_063061_", "_063062_", "_063063_", "_063064_",
    "_063065_", "_063066_", "_063067_", "_063069_",
    "_063070_", "_063071_", "_063072_", "_063073_",
    "_063074_", "_063075_", "_063076_", "_063077_",
    "_063078_", "_063080_", "_063081_", "_063082_",
    "_063083_", "_063084_", "_063086_", "_063087_",
    "_063089_", "_063090_", "_063091_", "_063093_",
    "_063094_", "_063095_", "_063096_", "_063097_",
    "_063098_", "_063099_", "_063100_", "_063101_",
    "_063102_", "_063104_", "_063105_", "_063106_",
    "_063107_", "_063108_", "_063109_", "_063110_",
    "_063111_", "_063112_", "_063113_", "_063115_",
    "_063116_", "_063117_", "_063118_", "_063119_",
    "_063120_", "_063121_", "_063122_", "_063123_",
    "_063124_", "_063126_", "_063128_", "_063129_",
    "_063130_", "_063131_", "_063132_", "_063133_",
    "_063134_", "_063135_", "_063136_", "_063139_",
    "_063141_", "_063142_", "_063143_", "_063144_",
    "_063145_", "_063146_", "_063148_", "_063149_",
    "_063150_", "_063156_", "_063157_", "_063158_",
    "_063159_", "_063160_", "_063163_", "_063164_",
    "_063166_", "_063167_", "_063168_", "_063171_",
    "_063172_", "_063173_", "_063174_", "_063175_",
    "_063176_", "_063177_", "_063180_", "_063181_",
    "_063182_", "_063184_", "_063185_", "_063186_",
    "_063187_", "_063188_", "_063189_", "_063190_",
    "_063191_", "_063192_", "_063193_", "_063195_",
    "_063196_", "_063197_", "_063198_", "_063199_",
    "_063200_", "_063201_", "_063202_", "_063203_",
    "_063204_", "_063206_", "_063207_", "_063208_",
    "_063209_", "_063210_", "_063212_", "_063213_",
    "_063215_", "_063216_", "_063217_", "_063219_",
    "_063220_", "_063221_", "_063222_", "_063223_",
    "_063224_", "_063225_", "_063226_", "_063227_",
    "_063228_", "_063230_", "_063231_", "_063232_",
    "_063233_", "_063234_", "_063235_", "_063236_",
    "_063237_", "_063238_", "_063239_", "_063241_",
    "_063242_", "_063243_", "_063244_", "_063245_",
    "_063246_", "_063247_", "_063248_", "_063249_",
    "_063250_", "_063252_", "_063254_", "_063255_",
    "_063256_", "_063257_", "_063258_", "_063259_",
    "_063260_", "_063261_", "_063262_", "_063265_",
    "_063267_", "_063268_", "_063269_", "_063270_",
    "_063271_", "_063272_", "_063274_", "_063275_",
    "_063276_", "_063282_", "_063283_", "_063284_",
    "_063285_", "_063286_", "_063289_", "_063290_",
    "_063292_", "_063293_", "_063294_", "_063297_",
    "_063298_", "_063299_", "_063300_", "_063301_",
    "_063302_", "_063303_", "_063306_", "_063307_",
    "_063308_", "_063310_", "_063311_", "_063312_",
    "_063313_", "_063314_", "_063315_", "_063316_",
    "_063317_", "_063318_", "_063319_", "_063321_",
    "_063322_", "_063323_", "_063324_", "_063325_",
    "_063326_", "_063327_", "_063328_", "_063329_",
    "_063330_", "_063332_", "_063333_", "_063334_",
    "_063335_", "_063336_", "_063338_", "_063339_",
    "_063341_", "_063342_", "_063343_", "_063345_",
    "_063346_", "_063347_", "_063348_", "_063349_",
    "_063350_", "_063351_", "_063352_", "_063353_",
    "_063354_", "_063356_", "_063357_", "_063358_",
    "_063359_", "_063360_", "_063361_", "_063362_",
    "_063363_", "_063364_", "_063365_", "_063367_",
    "_063368_", "_063369_", "_063370_", "_063371_",
    "_063372_", "_063373_", "_063374_", "_063375_",
    "_063376_", "_063378_", "_063380_", "_063381_",
    "_063382_", "_063383_", "_063384_", "_063385_",
    "_063386_", "_063387_", "_063388_", "_063391_",
    "_063393_", "_063394_", "_063395_", "_063396_",
    "_063397_", "_063398_", "_063400_", "_063401_",
    "_063402_", "_063408_", "_063409_", "_063410_",
    "_063411_", "_063412_", "_063415_", "_063416_",
    "_063418_", "_063419_", "_063420_", "_063423_",
    "_063424_", "_063425_", "_063426_", "_063427_",
    "_063428_", "_063429_", "_063432_", "_063433_",
    "_063434_", "_063436_", "_063437_", "_063438_",
    "_063439_", "_063440_", "_063441_", "_063442_",
    "_063443_", "_063444_", "_063445_", "_063447_",
    "_063448_", "_063449_", "_063450_", "_063451_",
    "_063452_", "_063453_", "_063454_", "_063455_",
    "_063456_", "_063458_", "_063459_", "_063460_",
    "_063461_", "_063462_", "_063464_", "_063465_",
    "_063467_", "_063468_", "_063469_", "_063471_",
    "_063472_", "_063473_", "_063474_", "_063475_",
    "_063476_", "_063477_", "_063478_", "_063479_",
    "_063480_", "_063482_", "_063483_", "_063484_",
    "_063485_", "_063486_", "_063487_", "_063488_",
    "_063489_", "_063490_", "_063491_", "_063493_",
    "_063494_", "_063495_", "_063496_", "_063497_",
    "_063498_", "_063499_", "_063500_", "_063501_",
    "_063502_", "_063504_", "_063506_", "_063507_",
    "_063508_", "_063509_", "_063510_", "_063511_",
    "_063512_", "_063513_", "_063514_", "_063517_",
    "_063519_", "_063520_", "_063521_", "_063522_",
    "_063523_", "_063524_", "_063526_", "_063527_",
    "_063528_", "_063534_", "_063535_", "_063536_",
    "_063537_", "_063538_", "_063541_", "_063542_",
    "_063544_", "_063545_", "_063546_", "_063549_",
    "_063550_", "_063551_", "_063552_", "_063553_",
    "_063554_", "_063555_", "_063558_", "_063559_",
    "_063560_", "_063562_", "_063563_", "_063564_",
    "_063565_", "_063566_", "_063567_", "_063568_",
    "_063569_", "_063570_", "_063571_", "_063573_",
    "_063574_", "_063575_", "_063576_", "_063577_",
    "_063578_", "_063579_", "_063580_", "_063581_",
    "_063582_", "_063584_", "_063585_", "_063586_",
    "_063587_", "_063588_", "_063589_", "_063590_",
    "_063591_", "_063592_", "_063593_", "_063595_",
    "_063596_", "_063597_", "_063598_", "_063599_",
    "_063601_", "_063602_", "_063604_", "_063605_",
    "_063606_", "_063608_", "_063609_", "_063610_",
    "_063611_", "_063612_", "_063613_", "_063614_",
    "_063615_", "_063616_", "_063617_", "_063630_",
    "_063632_", "_063633_", "_063634_", "_063635_",
    "_063636_", "_063637_", "_063638_", "_063639_",
    "_063640_", "_063643_", "_063645_", "_063646_",
    "_063647_", "_063648_", "_063649_", "_063650_",
    "_063652_", "_063653_", "_063654_", "_063660_",
    "_063661_", "_063662_", "_063663_", "_063664_",
    "_063667_", "_063668_", "_063670_", "_063671_",
    "_063672_", "_063675_", "_063676_", "_063677_",
    "_063678_", "_063679_", "_063680_", "_063681_",
    "_063684_", "_063685_", "_063686_", "_063688_",
    "_063689_", "_063690_", "_063691_", "_063692_",
    "_063693_", "_063694_", "_063695_", "_063696_",
    "_063697_", "_063699_", "_063700_", "_063701_",
    "_063702_", "_063703_", "_063704_", "_063705_",
    "_063706_", "_063707_", "_063708_", "_063721_",
    "_063722_", "_063723_", "_063724_", "_063725_",
    "_063727_", "_063728_", "_063730_", "_063731_",
    "_063732_", "_063745_", "_063746_", "_063747_",
    "_063748_", "_063749_", "_063750_", "_063751_",
    "_063752_", "_063753_", "_063754_", "_063756_",
    "_063758_", "_063759_", "_063760_", "_063761_",
    "_063762_", "_063763_", "_063764_", "_063765_",
    "_063766_", "_063769_", "_063771_", "_063772_",
    "_063773_", "_063774_", "_063775_", "_063776_",
    "_063778_", "_063779_", "_063780_", "_063786_",
    "_063787_", "_063788_", "_063789_", "_063790_",
    "_063793_", "_063794_", "_063796_", "_063797_",
    "_063798_", "_070221_", "_070222_", "_093104_",
    "_093153_", "_093157_", "_093159_", "_093160_",
    "_093168_", "_093171_", "_093172_", "_093173_",
    "_093179_", "_093180_", "_093182_", "_093183_",
    "_093189_", "_093194_", "_093196_", "_093198_",
    "_093199_", "_093201_", "_093202_", "_093205_",
    "_093207_", "_093210_", "_093211_", "_093212_",
    "_093213_", "_093214_", "_093215_", "_093216_",
    "_093218_", "_093220_", "_093221_", "_093222_",
    "_093223_", "_093224_", "_093225_", "_093226_",
    "_093227_", "_093228_", "_093230_", "_093232_",
    "_093233_", "_093234_", "_093235_", "_093236_",
    "_093237_", "_093238_", "_093239_", "_093240_",
    "_093241_", "_093242_", "_093243_", "_093244_",
    "_093245_", "_093246_", "_093247_", "_093249_",
    "_093250_", "_093251_", "_093252_", "_093253_",
    "_093254_", "_093255_", "_093256_", "_093258_",
    "_093259_", "_093260_", "_093261_", "_093262_",
    "_093263_", "_093264_", "_093266_", "_093267_",
    "_093268_", "_093269_", "_093270_", "_093271_",
    "_093272_", "_093273_", "_093274_", "_093275_",
    "_093276_", "_093277_", "_093278_", "_093279_",
    "_093280_", "_093281_", "_093282_", "_093283_",
    "_093284_", "_093286_", "_093287_", "_093288_",
    "_093289_", "_093290_", "_093291_", "_093292_",
    "_093293_", "_093294_", "_093295_", "_093296_",
    "_093297_", "_093298_", "_093299_", "_093301_",
    "_093302_", "_093303_", "_093304_", "_093305_",
    "_093306_", "_093307_", "_093308_", "_093309_",
    "_093310_", "_093311_", "_093312_", "_093313_",
    "_093314_", "_093315_", "_093316_", "_093317_",
    "_093318_", "_093319_", "_093320_", "_093321_",
    "_093322_", "_093323_", "_093324_", "_093325_",
    "_093326_", "_093327_", "_093328_", "_093329_",
    "_093330_", "_093332_", "_093333_", "_093334_",
    "_093336_", "_093337_", "_093338_", "_093340_",
    "_093341_", "_093342_", "_093344_", "_093345_",
    "_093347_", "_093348_", "_093349_", "_093350_",
    "_093351_", "_093352_", "_093353_", "_093354_",
    "_093355_", "_093356_", "_093357_", "_093358_",
    "_093359_", "_093360_", "_093361_", "_093381_",
    "_093410_", "_093415_", "_093416_", "_093417_",
    "_093419_", "_093420_", "_093421_", "_093443_",
    "_093454_", "_093455_", "_093456_", "_093457_",
    "_093467_", "_093468_", "_093470_", "_093476_",
    "_093494_", "_093495_", "_093501_", "_093504_",
    "_093506_", "_093507_", "_093508_", "_093509_",
    "_093510_", "_093511_", "_093512_", "_093513_",
    "_093514_", "_093515_", "_093516_", "_093517_",
    "_093518_", "_093519_", "_093520_", "_093521_",
    "_093523_", "_093524_", "_093525_", "_093526_",
    "_093527_", "_093528_", "_093529_", "_093530_",
    "_093531_", "_093532_", "_093533_", "_093534_",
    "_093535_", "_093536_", "_093537_", "_093538_",
    "_093539_", "_093540_", "_093541_", "_093542_",
    "_093543_", "_093544_", "_093546_", "_093548_",
    "_093550_", "_093551_", "_093552_", "_093553_",
    "_093554_", "_093555_", "_093556_", "_093557_",
    "_093558_", "_093559_", "_093560_", "_093561_",
    "_093562_", "_093563_", "_093564_", "_093565_",
    "_093566_", "_093567_", "_093568_", "_093569_",
    "_093571_", "_093572_", "_093573_", "_093574_",
    "_093575_", "_093576_", "_093577_", "_093578_",
    "_093579_", "_093580_", "_093581_", "_093582_",
    "_093583_", "_093584_", "_093586_", "_093588_",
    "_093590_", "_093591_", "_093592_", "_093593_",
    "_093594_", "_093595_", "_093596_", "_093597_",
    "_093598_", "_093599_", "_093600_", "_093601_",
    "_093602_", "_093603_", "_093604_", "_093605_",
    "_093606_", "_093607_", "_093608_", "_093609_",
    "_093610_", "_093611_", "_093612_", "_093613_",
    "_093614_", "_093615_", "_093616_", "_093619_",
    "_093620_", "_093621_", "_093666_", "_093667_",
    "_093668_", "_093669_", "_093670_", "_093673_",
    "_093674_", "_093679_", "_094025_", "_094026_",
    "_094072_", "_094073_", "_094114_", "_094115_",
    "_094116_", "_094156_", "_094157_", "_094158_",
    "_094198_", "_094199_", "_094200_", "_094240_",
    "_094241_", "_094242_", "_094282_", "_094283_",
    "_094284_", "_094324_", "_094325_", "_094326_",
    "_094328_", "_094329_", "_094331_", "_094332_",
    "_094333_", "_094334_", "_094335_", "_094336_",
    "_094337_", "_094339_", "_094340_", "_094341_",
    "_094342_", "_094345_", "_094346_", "_094347_",
    "_094348_", "_094350_", "_094351_", "_094352_",
    "_094353_", "_094354_", "_094355_", "_094356_",
    "_094357_", "_094358_", "_094359_", "_094360_",
    "_094361_", "_094362_", "_094363_", "_094364_",
    "_094365_", "_094366_", "_094368_", "_094370_",
    "_094410_", "_094412_", "_094413_", "_094453_",
    "_094454_", "_094455_", "_094456_", "_094498_",
    "_094499_", "_094539_", "_094540_", "_094541_",
    "_094581_", "_094583_", "_094584_", "_094624_",
    "_094626_", "_094631_", "_094636_", "_094644_",
    "_094645_", "_094649_", "_094654_", "_094659_",
    "_094664_", "_094665_", "_094666_", "_101776_",
    "_101777_", "_101778_", "_101779_", "_101780_",
    "_101781_", "_101782_", "_101783_", "_101784_",
    "_101785_", "_101786_", "_101787_", "_101788_",
    "_101789_", "_101790_", "_101791_", "_101793_",
    "_101794_", "_101795_", "_101797_", "_102232_",
    "_102233_", "_102273_", "_102276_", "_102320_",
    "_102484_", "_102485_", "_102568_", "_102569_",
    "_102570_", "_102571_", "_102572_", "_102574_",
    "_102578_", "_102579_", "_102703_", "_102746_",
    "_102747_", "_102748_", "_102749_", "_102799_",
    "_102800_", "_102801_", "_102803_", "_102805_",
    "_102806_", "_102808_", "_102809_", "_102810_",
    "_102811_", "_102814_", "_102815_", "_102816_",
    "_102818_", "_102819_", "_102827_", "_102828_",
    "_102832_", "_102833_", "_104220_", "_104221_",
    "_104250_", "_104251_", "_104255_", "_104260_",
    "_104288_", "_104289_", "_104290_", "_104291_",
    "_104304_", "_104319_", "_104329_", "_104338_",
    "_104349_", "_104350_", "_104356_", "place4912",
    "place5016", "place5152", "place5153", "place5154",
    "place5155", "place5156", "place5157", "place5158",
    "place5159", "place5160", "place5161", "place5164",
    "place5165", "place5166", "place5167", "place5168",
    "place5169", "place5170", "place5171", "place5265",
    "place5266", "place5267", "place5268", "place5269",
    "place5328", "place5329", "place5330", "place5331",
    "place5337", "place5365", "place5366", "place5367",
    "place5368", "place5369", "place5371", "place5373",
    "place5374", "place5375", "place5376", "place5380",
    "place5381", "place5382", "place5384", "place5385",
    "place5386", "place5387", "place5388", "place5389",
    "place5390", "place5391", "place5392", "place5393",
    "place5394", "place5395", "place5396", "place5397",
    "place5398", "place5401", "place5402", "place5503",
    "place5505", "place5507", "place5508", "place5509",
    "place5510", "place5511", "place5512", "place5513",
    "place5514", "place5515", "place5516", "place5517",
    "place5518", "place5519", "place5520", "place5521",
    "place5522", "place5523", "place5525", "place5526",
    "place5527", "place5528", "place5529", "place5530",
    "place5531", "place5532", "place5535", "place5536",
    "place5538", "place5539", "place5540", "place5541",
    "place5542", "place5543", "place5544", "place5545",
    "place5546", "place5642", "place5643", "place5644",
    "place5645", "place5646", "place5647", "place5648",
    "place5649", "place5650", "place5651", "place5652",
    "place5653", "place5654", "place5655", "place5656",
    "place5657", "place5690", "place5782", "place5783",
    "place5784", "place5785", "place5786", "place5787",
    "place5789", "place5790", "place5791", "place5792",
    "place5793", "place5794", "place5795", "place5796",
    "place5797", "place5798", "place5799", "place5800",
    "place5801", "place5802", "place5806", "place5807",
    "place5808", "place5809", "place5810", "place5811",
    "place5812", "place5813", "place5814", "place5815",
    "place5816", "place5817", "place5818", "place5819",
    "place5821", "place5823", "place5824", "place5825",
    "place5826", "place5828", "place5829", "place5830",
    "place5831", "place5832", "place5833", "place5834",
    "place5835", "place5836", "place5839", "place5840",
    "place5841", "place5842", "place5843", "place5844",
    "place5846", "place5848", "place5849", "place5850",
    "place5851", "place5852", "place5853", "place5854",
    "place6320", "place7020", "place9120", "place9232",
    "rebuffer12684", "rebuffer12694", "u_mover.scan_slot_failed$_DFF_P_", "u_mover.stop_settled$_DFF_P_",
    "u_tracker.answer_parked$_SDFF_PN0_", "u_tracker.scan_entry[0]$_SDFF_PP0_", "u_tracker.scan_entry[1]$_SDFF_PP0_", "u_tracker.scan_entry[2]$_SDFF_PP0_",
    "u_tracker.scan_entry[3]$_SDFF_PP0_", "u_tracker.scan_parked$_SDFF_PN0_", "u_tracker.scan_slot[0]$_DFF_P_", "u_tracker.scan_slot[1]$_DFF_P_",
    "u_tracker.scan_slot[2]$_DFF_P_", "u_tracker.scan_slot[3]$_DFF_P_", "u_tracker.scan_slot[4]$_DFF_P_",
]
reason = "the patch removes the gates that drove only the replaced next-state logic, and its four new scan-entry registers are new sinks of the clock tree"

# own targets of the ECO
# The answer bound is T(k) of the interface specification for the errors run's worst case, which has k = 9
# ERROR answers in its interval. The synthesized change is 769 cells (63,201 against 62,432 in release 1.2).
# The patch copies each changed register's cone from its nearest cut and the sweep takes out the logic that the
# copy replaces, so the patch may remove up to twice the change and add up to three times it, repairs
# included. It may reroute four nets for each cell that it may add, and it moves no start cell.
[[goal]]
figure = "bench_mover_error_answer_cycles"
max = 133

[[goal]]
figure = "cells_added"
max = 2307

[[goal]]
figure = "cells_removed"
max = 1538

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9228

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
