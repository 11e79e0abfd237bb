# Written by eco/frozen_table.py from the layout ECO's list of removed gates (build/r14/tile/removed.txt);
# the ECO's make rule fails when this file differs from what the script writes.
#
# Release 1.3's final tile without fill is the start. Its ports, pins and outline stay, and no old cell moves.
# The record's reset synchronizer joins the clk_apb tree, and the gates that drive nothing once the changed
# registers take their new cones are removed.
[frozen]
start = "build/r14/tile/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 adds the record's reset synchronizer and the new cones of the drop count and the apb slave, whose old gates drive nothing afterwards"
except = [
  "u_record_reset_sync.*",
  # gates that drive nothing once the changed registers take their new cones
  "_13919_",
  "_13920_",
  "_13921_",
  "_13922_",
  "_13923_",
  "_13924_",
  "_13925_",
  "_13926_",
  "_13927_",
  "_13928_",
  "_13929_",
  "_13930_",
  "_13931_",
  "_13932_",
  "_13933_",
  "_13934_",
  "_13935_",
  "_13936_",
  "_13937_",
  "_13938_",
  "_13939_",
  "_13940_",
  "_13941_",
  "_13942_",
  "_13943_",
  "_13944_",
  "_13945_",
  "_13946_",
  "_13947_",
  "_13948_",
  "_13949_",
  "_13950_",
  "_18805_",
  "_18807_",
  "_18809_",
  "_18811_",
  "_18812_",
  "_18814_",
  "_18815_",
  "_18817_",
  "_18818_",
  "_18820_",
  "_18821_",
  "_18823_",
  "_18824_",
  "_18826_",
  "_18827_",
  "_18829_",
  "_21673_",
  "_21764_",
  "eco1__14629_",
  "eco1__14631_",
  "eco1__14633_",
  "eco1__14635_",
  "eco1__14637_",
  "eco1__14639_",
  "eco1__14641_",
  "eco1__14643_",
  "eco1__14645_",
  "eco1__14647_",
  "eco1__14649_",
  "eco1__14651_",
  "eco1__14653_",
  "eco1__14655_",
  "eco1__14657_",
  "eco1__14659_",
  "eco1__14661_",
  "eco1__14663_",
  "eco1__14665_",
  "eco1__14667_",
  "eco1__14669_",
  "eco1__14671_",
  "eco1__14673_",
  "eco1__14675_",
  "eco1__14677_",
  "eco1__14679_",
  "eco1__14681_",
  "eco1__14683_",
  "eco1__14685_",
  "eco1__14687_",
  "eco1__14689_",
  "eco1__14691_",
  "eco1__14981_",
  "eco1__14994_",
  "eco1__14995_",
  "eco1__15082_",
  "eco1__15103_",
  "eco1__15104_",
  "eco1__15105_",
  "eco1__15106_",
  "eco1__15107_",
  "eco1__15108_",
  "eco1__15109_",
  "eco1__15110_",
  "eco1__15111_",
  "eco1__15112_",
  "eco1__15113_",
  "eco1__15114_",
  "eco1__15115_",
  "eco1__15116_",
  "eco1__15117_",
  "eco1__15118_",
  "eco1__15119_",
  "eco1__15120_",
  "eco1__15121_",
  "eco1__15122_",
  "eco1__15123_",
  "eco1__15125_",
  "eco1__15126_",
  "eco1__15127_",
  "eco1__15128_",
  "eco1__15129_",
  "eco1__15130_",
  "eco1__15131_",
  "eco1__15136_",
  "eco1__15138_",
  "eco1__15139_",
  "eco1__15141_",
  "eco1__15142_",
  "eco1__15144_",
  "eco1__15146_",
  "eco1__15148_",
  "eco1__15150_",
  "eco1__15443_",
  "eco1__15444_",
  "eco1__15445_",
  "eco1__15446_",
  "eco1__15447_",
  "eco1__15448_",
  "eco1__15449_",
  "eco1__15460_",
  "eco1__15461_",
  "eco1__15462_",
  "eco1__15463_",
  "eco1__15464_",
  "eco1__15465_",
  "eco1__15466_",
  "eco1__15467_",
  "eco1__15469_",
  "eco1__15470_",
  "eco1__15471_",
  "eco1__15472_",
  "eco1__15473_",
  "eco1__15474_",
  "eco1__15475_",
  "eco1__15476_",
  "eco1__15477_",
  "eco1__15478_",
  "eco1__15479_",
  "eco1__15480_",
  "eco1__15481_",
  "eco1__15482_",
  "eco1__15483_",
  "eco1__15484_",
  "eco1__15485_",
  "eco1__15486_",
  "eco1__15487_",
  "eco1__15488_",
  "eco1__15489_",
  "eco1__15490_",
  "eco1__15491_",
  "eco1__15492_",
  "eco1__15493_",
  "eco1__15494_",
  "eco1__15495_",
  "eco1__15496_",
  "eco1__15497_",
  "eco1__15498_",
  "eco1__15499_",
  "eco1__15500_",
  "eco1__15501_",
  "eco1__15502_",
  "eco1__15503_",
  "eco1__15504_",
  "eco1__15505_",
  "eco1__15506_",
  "eco1__15507_",
  "eco1__15508_",
  "eco1__15509_",
  "eco1__15510_",
  "eco1__15511_",
  "eco1__15512_",
  "eco1__15513_",
  "eco1__15514_",
  "eco1__15515_",
  "eco1__15516_",
  "eco1__15517_",
  "eco1__15518_",
  "eco1__15519_",
  "eco1__15520_",
  "eco1__15521_",
  "eco1__15522_",
  "eco1__15523_",
  "eco1__15524_",
  "eco1__15525_",
  "eco1__15526_",
  "eco1__15527_",
  "eco1__15528_",
  "eco1__15529_",
  "eco1__15530_",
  "eco1__15531_",
  "eco1__15532_",
  "eco1__15533_",
  "eco1__15534_",
  "eco1__15535_",
  "eco1__15536_",
  "eco1__15537_",
  "eco1__15538_",
  "eco1__15539_",
  "eco1__15540_",
  "eco1__15541_",
  "eco1__15542_",
  "eco1__15543_",
  "eco1__15544_",
  "eco1__15545_",
  "eco1__15546_",
  "eco1__15547_",
  "eco1__15548_",
  "eco1__15549_",
  "eco1__15550_",
  "eco1__15551_",
  "eco1__15552_",
  "eco1__15553_",
  "eco1__15554_",
  "eco1__15555_",
  "eco1__15556_",
  "eco1__15557_",
  "eco1__15558_",
  "eco1__15559_",
  "eco1__15560_",
  "eco1__15561_",
  "eco1__15562_",
  "eco1__15563_",
  "eco1__15564_",
  "eco1__15565_",
  "eco1__15566_",
  "eco1__15567_",
  "eco1__15568_",
  "eco1__15569_",
  "eco1__15570_",
  "eco1__15571_",
  "eco1__15572_",
  "eco1__15573_",
  "eco1__15574_",
  "eco1__15575_",
  "eco1__15576_",
  "eco1__15577_",
  "eco1__15578_",
  "eco1__15579_",
  "eco1__15580_",
  "eco1__15581_",
  "eco1__15582_",
  "eco1__15583_",
  "eco1__15584_",
  "eco1__15585_",
  "eco1__15586_",
  "eco1__15587_",
  "eco1__15588_",
  "eco1__15589_",
  "eco1__15590_",
  "eco1__15591_",
  "eco1__15592_",
  "eco1__15593_",
  "eco1__15594_",
  "eco1__15595_",
  "eco1__15596_",
  "eco1__15597_",
  "eco1__15598_",
  "eco1__15599_",
  "eco1__15600_",
  "eco1__15601_",
  "eco1__15602_",
  "eco1__15603_",
  "eco1__15604_",
  "eco1__15605_",
  "eco1__15606_",
  "eco1__15607_",
  "eco1__15608_",
  "eco1__15609_",
  "eco1__15610_",
  "eco1__15611_",
  "eco1__15612_",
  "eco1__15613_",
  "eco1__15614_",
  "eco1__15615_",
  "eco1__15616_",
  "eco1__15617_",
  "eco1__15618_",
  "eco1__15619_",
  "eco1__15620_",
  "eco1__15621_",
  "eco1__15622_",
  "eco1__15623_",
  "eco1__15624_",
  "eco1__15625_",
  "eco1__15626_",
  "eco1__15627_",
  "eco1__15628_",
  "eco1__15629_",
  "eco1__15630_",
  "eco1__15631_",
  "eco1__15632_",
  "eco1__15633_",
  "eco1__15634_",
  "eco1__15635_",
  "eco1__15636_",
  "eco1__15637_",
  "eco1__15638_",
  "eco1__15639_",
  "eco1__15640_",
  "eco1__15641_",
  "eco1__15642_",
  "eco1__15643_",
  "eco1__15644_",
  "eco1__15645_",
  "eco1__15646_",
  "eco1__15647_",
  "eco1__15648_",
  "eco1__15649_",
  "eco1__15650_",
  "eco1__15651_",
  "eco1__15652_",
  "eco1__15653_",
  "eco1__15654_",
  "eco1__15655_",
  "eco1__15656_",
  "eco1__15657_",
  "eco1__15658_",
  "eco1__15659_",
  "eco1__15660_",
  "eco1__15661_",
  "eco1__15662_",
  "eco1__15663_",
  "eco1__15664_",
  "eco1__15665_",
  "eco1__15666_",
  "eco1__15667_",
  "eco1__15668_",
  "eco1__15669_",
  "eco1__15670_",
  "eco1__15671_",
  "eco1__15672_",
  "eco1__15673_",
  "eco1__15674_",
  "eco1__15675_",
  "eco1__15676_",
  "eco1__15677_",
  "eco1__15678_",
  "eco1__15679_",
  "eco1__15680_",
  "eco1__15681_",
  "eco1__15682_",
  "eco1__15683_",
  "eco1__15684_",
  "eco1__15685_",
  "eco1__15686_",
  "eco1__15687_",
  "eco1__15688_",
  "eco1__15689_",
  "eco1__15690_",
  "eco1__15691_",
  "eco1__15692_",
  "eco1__15693_",
  "eco1__15694_",
  "eco1__15695_",
  "eco1__15696_",
  "eco1__15697_",
  "eco1__15698_",
  "eco1__15699_",
  "eco1__15700_",
  "eco1__15701_",
  "eco1__15702_",
  "eco1__15703_",
  "eco1__15704_",
  "eco1__15705_",
  "eco1__15706_",
  "eco1__15707_",
  "eco1__15708_",
  "eco1__15709_",
  "eco1__15710_",
  "eco1__15711_",
  "eco1__15712_",
  "eco1__15713_",
  "eco1__15714_",
  "eco1__15715_",
  "eco1__15716_",
  "eco1__15717_",
  "eco1__15718_",
  "eco1__15719_",
  "eco1__15720_",
  "eco1__15721_",
  "eco1__15722_",
  "eco1__15723_",
  "eco1__15724_",
  "eco1__15725_",
  "eco1__15726_",
  "eco1__15727_",
  "eco1__15728_",
  "eco1__15729_",
  "eco1__15730_",
  "eco1__15731_",
  "eco1__15732_",
  "eco1__15733_",
  "eco1__15734_",
  "eco1__15735_",
  "eco1__15736_",
  "eco1__15737_",
  "eco1__15738_",
  "eco1__15739_",
  "eco1__15740_",
  "eco1__15741_",
  "eco1__15742_",
  "eco1__15743_",
  "eco1__15744_",
  "eco1__15745_",
  "eco1__15746_",
  "eco1__15747_",
  "eco1__15748_",
  "eco1__15749_",
  "eco1__15750_",
  "eco1__15751_",
  "eco1__15752_",
  "eco1__15753_",
  "eco1__15754_",
  "eco1__15755_",
  "eco1__15756_",
  "eco1__15757_",
  "eco1__15758_",
  "eco1__15759_",
  "eco1__15760_",
  "eco1__15761_",
  "eco1__15762_",
  "eco1__15763_",
  "eco1__15764_",
  "eco1__15765_",
  "eco1__15766_",
  "eco1__15767_",
  "eco1__15768_",
  "eco1__15769_",
  "eco1__15770_",
  "eco1__15771_",
  "eco1__15772_",
  "eco1__15773_",
  "eco1__15774_",
  "eco1__15775_",
  "eco1__15776_",
  "eco1__15777_",
  "eco1__15778_",
  "eco1__15779_",
  "eco1__15780_",
  "eco1__15781_",
  "eco1__15782_",
  "eco1__15783_",
  "eco1__15784_",
  "eco1__15785_",
  "eco1__15786_",
  "eco1__15787_",
  "eco1__15788_",
  "eco1__15789_",
  "eco1__15790_",
  "eco1__15791_",
  "eco1__15792_",
  "eco1__15793_",
  "eco1__15794_",
  "eco1__15795_",
  "eco1__15796_",
  "eco1__15797_",
  "eco1__15798_",
  "eco1__15799_",
  "eco1__15800_",
  "eco1__15801_",
  "eco1__15802_",
  "eco1__15803_",
  "eco1__15804_",
  "eco1__15805_",
  "eco1__15806_",
  "eco1__15807_",
  "eco1__15808_",
  "eco1__15809_",
  "eco1__15810_",
  "eco1__15811_",
  "eco1__15812_",
  "eco1__15813_",
  "eco1__15814_",
  "eco1__15815_",
  "eco1__15816_",
  "eco1__15817_",
  "eco1__15818_",
  "eco1__15819_",
  "eco1__15820_",
  "eco1__15821_",
  "eco1__15822_",
  "eco1__15823_",
  "eco1__15824_",
  "eco1__15825_",
  "eco1__15826_",
  "eco1__15827_",
  "eco1__15828_",
  "eco1__15829_",
  "eco1__15830_",
  "eco1__15831_",
  "eco1__15832_",
  "eco1__15833_",
  "eco1__15834_",
  "eco1__15835_",
  "eco1__15836_",
  "eco1__15837_",
  "eco1__15838_",
  "eco1__15839_",
  "eco1__15840_",
  "eco1__15841_",
  "eco1__15842_",
  "eco1__15843_",
  "eco1__15844_",
  "eco1__15845_",
  "eco1__15846_",
  "eco1__15847_",
  "eco1__15848_",
  "eco1__15849_",
  "eco1__15850_",
  "eco1__15851_",
  "eco1__15852_",
  "eco1__15853_",
  "eco1__15854_",
  "eco1__15855_",
  "eco1__15856_",
  "eco1__15857_",
  "eco1__15858_",
  "eco1__15859_",
  "eco1__15860_",
  "eco1__15861_",
  "eco1__15862_",
  "eco1__15863_",
  "eco1__15864_",
  "eco1__15865_",
  "eco1__15866_",
  "eco1__15867_",
  "eco1__15868_",
  "eco1__15869_",
  "eco1__15870_",
  "eco1__15871_",
  "eco1__15872_",
  "eco1__15873_",
  "eco1__15874_",
  "eco1__15875_",
  "eco1__15876_",
  "eco1__15877_",
  "eco1__15878_",
  "eco1__15879_",
  "eco1__15880_",
  "eco1__15881_",
  "eco1__15882_",
  "eco1__15883_",
  "eco1__15884_",
  "eco1__15885_",
  "eco1__15886_",
  "eco1__15887_",
  "eco1__15888_",
  "eco1__15889_",
  "eco1__15890_",
  "eco1__15891_",
  "eco1__15892_",
  "eco1__15893_",
  "eco1__15894_",
  "eco1__15895_",
  "eco1__15896_",
  "eco1__15897_",
  "eco1__15898_",
  "eco1__15899_",
  "eco1__15900_",
  "eco1__15901_",
  "eco1__15902_",
  "eco1__15903_",
  "eco1__15904_",
  "eco1__15905_",
  "eco1__15906_",
  "eco1__15907_",
  "eco1__15908_",
  "eco1__15909_",
  "eco1__15910_",
  "eco1__15911_",
  "eco1__15912_",
  "eco1__15913_",
  "eco1__15914_",
  "eco1__15915_",
  "eco1__15916_",
  "eco1__15917_",
  "eco1__15918_",
  "eco1__15919_",
  "eco1__15920_",
  "eco1__15921_",
  "eco1__15922_",
  "eco1__15923_",
  "eco1__15924_",
  "eco1__15925_",
  "eco1__15926_",
  "eco1__15927_",
  "eco1__15928_",
  "eco1__15929_",
  "eco1__15930_",
  "eco1__15931_",
  "eco1__15932_",
  "eco1__15933_",
  "eco1__15934_",
  "eco1__15935_",
  "eco1__15936_",
  "eco1__15937_",
  "eco1__15938_",
  "eco1__15939_",
  "eco1__15940_",
  "eco1__15941_",
  "eco1__15942_",
  "eco1__15943_",
  "eco1__15944_",
  "eco1__15945_",
  "eco1__15946_",
  "eco1__15947_",
  "eco1__15948_",
  "eco1__15949_",
  "eco1__15950_",
  "eco1__15951_",
  "eco1__15952_",
  "eco1__15953_",
  "eco1__15954_",
  "eco1__15955_",
  "eco1__15956_",
  "eco1__15957_",
  "eco1__15958_",
  "eco1__15959_",
  "eco1__15960_",
  "eco1__15961_",
  "eco1__15962_",
  "eco1__15963_",
  "eco1__15964_",
  "eco1__15965_",
  "eco1__15966_",
  "eco1__15967_",
  "eco1__15968_",
  "eco1__15969_",
  "eco1__15970_",
  "eco1__15971_",
  "eco1__15972_",
  "eco1__15973_",
  "eco1__15974_",
  "eco1__15975_",
  "eco1__15976_",
  "eco1__15977_",
  "eco1__15978_",
  "eco1__15979_",
  "eco1__15980_",
  "eco1__15981_",
  "eco1__15982_",
  "eco1__15983_",
  "eco1__15984_",
  "eco1__15985_",
  "eco1__15986_",
  "eco1__15987_",
  "eco1__15988_",
  "eco1__15989_",
  "eco1__15990_",
  "eco1__15991_",
  "eco1__15992_",
  "eco1__15993_",
  "eco1__15994_",
  "eco1__15995_",
  "eco1__15996_",
  "eco1__15997_",
  "eco1__15998_",
  "eco1__15999_",
  "eco1__16000_",
  "eco1__16001_",
  "eco1__16002_",
  "eco1__16003_",
  "eco1__16004_",
  "eco1__16005_",
  "eco1__16006_",
  "eco1__16007_",
  "eco1__16008_",
  "eco1__16009_",
  "eco1__16010_",
  "eco1__16011_",
  "eco1__16012_",
  "eco1__16013_",
  "eco1__16014_",
  "eco1__16015_",
  "eco1__16016_",
  "eco1__16017_",
  "eco1__16018_",
  "eco1__16019_",
  "eco1__16020_",
  "eco1__16021_",
  "eco1__16022_",
  "eco1__16023_",
  "eco1__16024_",
  "eco1__16025_",
  "eco1__16026_",
  "eco1__16027_",
  "eco1__16028_",
  "eco1__16029_",
  "eco1__16030_",
  "eco1__16031_",
  "eco1__16032_",
  "eco1__16033_",
  "eco1__22960_",
  "eco1__23085_",
  "eco1__23086_",
  "eco1__23087_",
  "eco1__23089_",
  "eco1__23090_",
  "eco1__23091_",
  "load_slew4444",
  "load_slew4445",
  "load_slew4446",
  "load_slew4447",
  "load_slew4448",
  "rebuffer1582",
  "rebuffer1583",
  "rebuffer1584",
  "rebuffer1585",
  "rebuffer1586",
  "rebuffer1587",
  "rebuffer1588",
  "rebuffer1589",
  "rebuffer1590",
  "rebuffer1591",
  "rebuffer1592",
  "rebuffer1593",
  "rebuffer1594",
  "rebuffer1595",
  "rebuffer1596",
  "rebuffer1597",
  "rebuffer1598",
  "rebuffer1599",
  "rebuffer1600",
  "rebuffer1601",
  "rebuffer1602",
  "rebuffer1603",
  "rebuffer1604",
  "rebuffer1605",
  "rebuffer1606",
  "rebuffer1607",
  "rebuffer1608",
  "rebuffer1609",
  "rebuffer1610",
  "rebuffer1611",
  "rebuffer1612",
  "rebuffer1613",
  "rebuffer1614",
  "rebuffer1615",
  "rebuffer1616",
  "rebuffer1617",
  "rebuffer1618",
  "rebuffer1619",
  "rebuffer1620",
  "rebuffer1621",
  "rebuffer1722",
  "rebuffer1723",
  "rebuffer1724",
  "rebuffer4450",
  "rebuffer983",
]
