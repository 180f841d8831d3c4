# written by eco/1.1/frozen_except.py from the list of changes of the release 1.1 ECO
[frozen]
except = [
  # registers of the link rule of release 1.0, which release 1.1 removes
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
  # leaf clock buffers whose every sink was one of those registers
  "clkbuf_leaf_271__00564_",
  "clkbuf_leaf_272__00564_",
  "clkbuf_leaf_273__00564_",
  # gates, buffers, delay cells and diodes that fed only the removed registers or the old next state of hold_active and hold_link
  "_20029_",
  "_20031_",
  "_20032_",
  "_23289_",
  "_24115_",
  "_24116_",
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
  "_37940_",
  "_37941_",
  "_37942_",
  "_37943_",
  "_37944_",
  "_37945_",
  "_37947_",
  "_37948_",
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
  "fanout3871",
  "fanout3882",
  "fanout3883",
  "fanout3884",
  "fanout3885",
  "fanout3886",
  "fanout9720",
  "load_slew5672",
  "rebuffer2350",
  "rebuffer2351",
  "rebuffer2352",
  "rebuffer2353",
  "rebuffer2355",
  "rebuffer2408",
  "rebuffer2409",
  "rebuffer2410",
  "rebuffer2411",
  "rebuffer7221",
  "rebuffer7222",
  "rebuffer7223",
  "rebuffer7334",
  "rebuffer7335",
  "rebuffer7534",
  "rebuffer7535",
  "rebuffer8821",
  "scan_en_tree_0_377",
  "scan_en_tree_0_382",
  "scan_en_tree_0_384",
]
