# written by eco/1.1/frozen_except.py from the list of changes of the release 1.1 ECO
[frozen]
except = [
  # registers of the link rule of release 1.0, which release 1.1 removes
  "u_link_scheduler.hold_link$_DFF_PP0_",
  "u_link_scheduler.previous_link[0]$_DFFE_PP0P_",
  "u_link_scheduler.previous_link[1]$_DFFE_PP0P_",
  "u_link_scheduler.previous_link[2]$_DFFE_PP0P_",
  "u_link_scheduler.previous_link[3]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[0]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[10]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[11]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[12]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[13]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[14]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[15]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[16]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[17]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[18]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[19]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[1]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[20]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[21]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[22]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[23]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[24]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[25]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[26]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[27]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[28]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[29]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[2]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[30]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[31]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[32]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[33]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[34]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[35]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[3]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[4]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[5]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[6]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[7]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[8]$_DFFE_PP0P_",
  "u_link_scheduler.previous_start[9]$_DFFE_PP0P_",
  "u_link_scheduler.previous_waiting[0]$_DFFE_PP0P_",
  "u_link_scheduler.previous_waiting[1]$_DFFE_PP0P_",
  "u_link_scheduler.previous_waiting[2]$_DFFE_PP0P_",
  "u_link_scheduler.previous_waiting[3]$_DFFE_PP0P_",
  # registers of the link rule of release 1.1, new sinks of the clk_core tree
  "u_link_scheduler.last_start[0]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[1]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[2]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[3]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[4]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[5]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[6]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[7]$_DFFE_PP0P_",
  "u_link_scheduler.last_start[8]$_DFFE_PP0P_",
  "u_link_scheduler.last_waiting$_DFFE_PP0P_",
  # leaf clock buffers whose every sink was one of those registers
  "clkbuf_leaf_271__00564_",
  "clkbuf_leaf_272__00564_",
  "clkbuf_leaf_273__00564_",
  # gates, buffers, delay cells and diodes of the old next state of the changed registers, and those that fed only the removed ones
  "_20029_",
  "_20031_",
  "_20032_",
  "_22814_",
  "_22815_",
  "_23260_",
  "_23262_",
  "_23264_",
  "_23265_",
  "_23266_",
  "_23268_",
  "_23270_",
  "_23271_",
  "_23272_",
  "_23274_",
  "_23276_",
  "_23277_",
  "_23278_",
  "_23279_",
  "_23280_",
  "_23281_",
  "_23282_",
  "_23283_",
  "_23284_",
  "_23286_",
  "_23288_",
  "_23289_",
  "_23290_",
  "_23291_",
  "_23292_",
  "_23294_",
  "_23295_",
  "_23296_",
  "_23297_",
  "_23299_",
  "_23300_",
  "_23301_",
  "_23302_",
  "_23304_",
  "_23305_",
  "_23306_",
  "_23307_",
  "_23309_",
  "_23310_",
  "_23311_",
  "_23312_",
  "_23314_",
  "_23315_",
  "_23316_",
  "_23317_",
  "_23384_",
  "_23385_",
  "_23414_",
  "_23415_",
  "_23416_",
  "_23418_",
  "_23420_",
  "_23421_",
  "_23423_",
  "_23424_",
  "_23425_",
  "_23427_",
  "_23428_",
  "_23429_",
  "_23430_",
  "_23431_",
  "_23433_",
  "_23434_",
  "_23435_",
  "_23436_",
  "_23437_",
  "_23439_",
  "_23440_",
  "_23441_",
  "_23442_",
  "_23443_",
  "_23508_",
  "_23509_",
  "_23510_",
  "_23511_",
  "_23512_",
  "_23513_",
  "_23514_",
  "_23515_",
  "_23516_",
  "_23517_",
  "_23518_",
  "_23519_",
  "_23520_",
  "_23521_",
  "_23522_",
  "_23523_",
  "_23524_",
  "_23525_",
  "_23526_",
  "_23527_",
  "_23528_",
  "_23529_",
  "_23530_",
  "_23729_",
  "_23733_",
  "_23751_",
  "_23752_",
  "_23753_",
  "_23754_",
  "_23755_",
  "_23756_",
  "_23757_",
  "_23758_",
  "_23759_",
  "_23760_",
  "_23761_",
  "_23762_",
  "_23763_",
  "_23764_",
  "_23765_",
  "_23766_",
  "_23767_",
  "_23768_",
  "_23769_",
  "_23770_",
  "_23771_",
  "_23772_",
  "_23773_",
  "_23774_",
  "_23776_",
  "_23777_",
  "_23780_",
  "_23781_",
  "_23782_",
  "_23783_",
  "_23784_",
  "_23785_",
  "_23786_",
  "_23787_",
  "_23788_",
  "_23790_",
  "_23791_",
  "_23793_",
  "_23794_",
  "_23795_",
  "_23796_",
  "_23797_",
  "_23798_",
  "_23799_",
  "_23800_",
  "_23801_",
  "_23803_",
  "_23804_",
  "_23805_",
  "_23806_",
  "_23807_",
  "_23808_",
  "_23809_",
  "_23810_",
  "_23811_",
  "_23812_",
  "_23813_",
  "_23814_",
  "_23815_",
  "_23816_",
  "_23817_",
  "_23818_",
  "_23819_",
  "_23820_",
  "_23821_",
  "_23822_",
  "_23823_",
  "_23824_",
  "_23825_",
  "_23826_",
  "_23827_",
  "_23828_",
  "_23829_",
  "_23830_",
  "_23831_",
  "_23832_",
  "_23833_",
  "_23834_",
  "_23835_",
  "_23836_",
  "_23837_",
  "_23838_",
  "_23839_",
  "_23840_",
  "_23841_",
  "_23842_",
  "_23843_",
  "_23844_",
  "_23845_",
  "_23846_",
  "_23847_",
  "_23848_",
  "_23849_",
  "_23862_",
  "_23863_",
  "_23868_",
  "_23869_",
  "_23877_",
  "_23878_",
  "_23880_",
  "_23881_",
  "_24048_",
  "_24049_",
  "_24050_",
  "_24051_",
  "_24052_",
  "_24053_",
  "_24054_",
  "_24055_",
  "_24056_",
  "_24057_",
  "_24058_",
  "_24059_",
  "_24060_",
  "_24061_",
  "_24062_",
  "_24063_",
  "_24064_",
  "_24065_",
  "_24066_",
  "_24067_",
  "_24068_",
  "_24069_",
  "_24070_",
  "_24071_",
  "_24072_",
  "_24073_",
  "_24074_",
  "_24075_",
  "_24076_",
  "_24077_",
  "_24078_",
  "_24079_",
  "_24080_",
  "_24081_",
  "_24082_",
  "_24083_",
  "_24084_",
  "_24085_",
  "_24086_",
  "_24087_",
  "_24088_",
  "_24089_",
  "_24090_",
  "_24091_",
  "_24092_",
  "_24093_",
  "_24094_",
  "_24095_",
  "_24096_",
  "_24097_",
  "_24098_",
  "_24099_",
  "_24100_",
  "_24101_",
  "_24102_",
  "_24103_",
  "_24104_",
  "_24105_",
  "_24111_",
  "_24112_",
  "_24113_",
  "_24115_",
  "_24116_",
  "_24117_",
  "_24118_",
  "_24119_",
  "_24120_",
  "_24121_",
  "_24122_",
  "_24123_",
  "_24124_",
  "_24125_",
  "_24126_",
  "_24127_",
  "_24128_",
  "_24129_",
  "_24130_",
  "_24131_",
  "_24132_",
  "_24133_",
  "_24134_",
  "_24135_",
  "_24136_",
  "_24137_",
  "_24138_",
  "_24139_",
  "_24140_",
  "_24141_",
  "_24142_",
  "_24143_",
  "_24144_",
  "_24145_",
  "_24146_",
  "_24147_",
  "_24148_",
  "_24149_",
  "_24150_",
  "_24151_",
  "_24152_",
  "_24153_",
  "_24154_",
  "_24155_",
  "_24156_",
  "_24157_",
  "_24158_",
  "_24159_",
  "_24160_",
  "_24161_",
  "_24162_",
  "_24163_",
  "_24164_",
  "_24165_",
  "_24166_",
  "_24167_",
  "_24168_",
  "_24169_",
  "_24170_",
  "_24171_",
  "_24172_",
  "_24173_",
  "_24174_",
  "_24175_",
  "_24176_",
  "_24177_",
  "_24178_",
  "_24179_",
  "_24180_",
  "_24181_",
  "_24182_",
  "_24183_",
  "_24184_",
  "_36354_",
  "_36355_",
  "_36356_",
  "_36357_",
  "_36358_",
  "_36359_",
  "_36360_",
  "_36361_",
  "_36362_",
  "_36363_",
  "_36364_",
  "_36365_",
  "_36366_",
  "_36367_",
  "_36368_",
  "_36369_",
  "_36370_",
  "_36371_",
  "_36372_",
  "_36373_",
  "_36374_",
  "_36375_",
  "_36376_",
  "_36377_",
  "_36957_",
  "_36958_",
  "_36959_",
  "_36960_",
  "_36961_",
  "_36962_",
  "_36963_",
  "_36964_",
  "_36965_",
  "_36966_",
  "_36967_",
  "_37055_",
  "_37056_",
  "_37057_",
  "_37058_",
  "_37061_",
  "_37062_",
  "_37063_",
  "_37064_",
  "_37065_",
  "_37066_",
  "_37067_",
  "_37068_",
  "_37069_",
  "_37070_",
  "_37071_",
  "_37072_",
  "_37073_",
  "_37074_",
  "_37075_",
  "_37076_",
  "_37077_",
  "_37078_",
  "_37079_",
  "_37080_",
  "_37081_",
  "_37082_",
  "_37083_",
  "_37084_",
  "_37085_",
  "_37088_",
  "_37089_",
  "_37090_",
  "_37091_",
  "_37092_",
  "_37093_",
  "_37094_",
  "_37095_",
  "_37096_",
  "_37097_",
  "_37098_",
  "_37099_",
  "_37100_",
  "_37101_",
  "_37104_",
  "_37105_",
  "_37106_",
  "_37107_",
  "_37108_",
  "_37109_",
  "_37110_",
  "_37111_",
  "_37112_",
  "_37113_",
  "_37114_",
  "_37115_",
  "_37116_",
  "_37117_",
  "_37118_",
  "_37119_",
  "_37120_",
  "_37121_",
  "_37122_",
  "_37123_",
  "_37126_",
  "_37127_",
  "_37128_",
  "_37129_",
  "_37130_",
  "_37131_",
  "_37132_",
  "_37133_",
  "_37134_",
  "_37135_",
  "_37136_",
  "_37137_",
  "_37138_",
  "_37139_",
  "_37140_",
  "_37141_",
  "_37142_",
  "_37143_",
  "_37930_",
  "_37931_",
  "_37940_",
  "_37941_",
  "_37942_",
  "_37943_",
  "_37944_",
  "_37945_",
  "_37947_",
  "_37948_",
  "_37968_",
  "_39310_",
  "_39312_",
  "_39313_",
  "_39314_",
  "_39315_",
  "_39316_",
  "_39317_",
  "_39318_",
  "_39319_",
  "_39320_",
  "_39321_",
  "_39322_",
  "_39323_",
  "_39324_",
  "_39325_",
  "_39326_",
  "_39327_",
  "_39328_",
  "_39329_",
  "_39330_",
  "_39331_",
  "_39332_",
  "_39333_",
  "_39334_",
  "_39335_",
  "_39336_",
  "_39337_",
  "_39338_",
  "_39339_",
  "_39340_",
  "_39342_",
  "_39343_",
  "_39344_",
  "_39345_",
  "_39346_",
  "_39347_",
  "_39348_",
  "_39349_",
  "_39350_",
  "_39351_",
  "_39352_",
  "_39353_",
  "_39354_",
  "_39355_",
  "_39356_",
  "_39357_",
  "_39358_",
  "_39359_",
  "_39360_",
  "_39361_",
  "_39362_",
  "_39363_",
  "_39364_",
  "_39365_",
  "_39366_",
  "_39367_",
  "_39368_",
  "_39369_",
  "_39370_",
  "_39371_",
  "_39372_",
  "_39375_",
  "_39376_",
  "_39377_",
  "_39378_",
  "_39379_",
  "_39380_",
  "_39381_",
  "_39382_",
  "_39383_",
  "_39384_",
  "_39385_",
  "_39386_",
  "_39387_",
  "_39388_",
  "_39389_",
  "_39390_",
  "_39391_",
  "_39392_",
  "_39393_",
  "_39394_",
  "_39395_",
  "_39396_",
  "_39397_",
  "_39398_",
  "_39399_",
  "_39400_",
  "_39401_",
  "_39402_",
  "_39403_",
  "_39404_",
  "_39405_",
  "_39406_",
  "_39407_",
  "_39408_",
  "_39409_",
  "fanout3346",
  "fanout3347",
  "fanout3348",
  "fanout3351",
  "fanout3352",
  "fanout3353",
  "fanout3354",
  "fanout3366",
  "fanout3367",
  "fanout3369",
  "fanout3871",
  "fanout3882",
  "fanout3883",
  "fanout3884",
  "fanout3885",
  "fanout3886",
  "fanout4441",
  "fanout4442",
  "fanout5058",
  "fanout5137",
  "fanout9595",
  "fanout9692",
  "fanout9720",
  "fanout9750",
  "load_slew5290",
  "load_slew5318",
  "load_slew5672",
  "rebuffer2126",
  "rebuffer2142",
  "rebuffer2170",
  "rebuffer2171",
  "rebuffer2350",
  "rebuffer2351",
  "rebuffer2352",
  "rebuffer2353",
  "rebuffer2355",
  "rebuffer2408",
  "rebuffer2409",
  "rebuffer2410",
  "rebuffer2411",
  "rebuffer7219",
  "rebuffer7220",
  "rebuffer7221",
  "rebuffer7222",
  "rebuffer7223",
  "rebuffer7333",
  "rebuffer7334",
  "rebuffer7335",
  "rebuffer7389",
  "rebuffer7390",
  "rebuffer7467",
  "rebuffer7468",
  "rebuffer7469",
  "rebuffer7534",
  "rebuffer7535",
  "rebuffer7559",
  "rebuffer8821",
  "scan_en_tree_0_377",
  "scan_en_tree_0_382",
  "scan_en_tree_0_384",
]
