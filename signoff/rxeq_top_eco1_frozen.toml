# Written by flow/scripts/eco_patch.tcl: what ECO 1 changes in the released top, for [frozen]
[frozen]
except = [
  "_00000_",
  "_00004_",
  "_00006_",
  "_00017_",
  "_00018_",
  "_00019_",
  "_00020_",
  "_00021_",
  "_00022_",
  "_00025_",
  "_00029_",
  "_00031_",
  "_00034_",
  "_00038_",
  "_00041_",
  "_00042_",
  "_00059_",
  "_01504_",
  "_01545_",
  "_01547_",
  "_01548_",
  "_01552_",
  "_01564_",
  "_01565_",
  "_01566_",
  "_01567_",
  "_01568_",
  "_01573_",
  "_01574_",
  "_01601_",
  "_01603_",
  "_01606_",
  "_01613_",
  "_01633_",
  "_01651_",
  "_01654_",
  "_01666_",
  "_01670_",
  "_01671_",
  "_01672_",
  "_01673_",
  "_01674_",
  "_01675_",
  "_01678_",
  "_01681_",
  "_01683_",
  "_01686_",
  "_01695_",
  "_01697_",
  "_01701_",
  "_01702_",
  "_01704_",
  "_01705_",
  "_01721_",
  "_01723_",
  "_01724_",
  "_01725_",
  "_01728_",
  "_01729_",
  "_01730_",
  "_01731_",
  "_01732_",
  "_01733_",
  "_01738_",
  "_01739_",
  "_01740_",
  "_01741_",
  "_01742_",
  "_01755_",
  "_01756_",
  "_01758_",
  "_01769_",
  "_01770_",
  "_01772_",
  "_01773_",
  "_01775_",
  "_01776_",
  "_01777_",
  "_01778_",
  "_01782_",
  "_01793_",
  "_01797_",
  "_01805_",
  "_01808_",
  "_01810_",
  "_01883_",
  "_01884_",
  "_01885_",
  "_01886_",
  "_01887_",
  "_01888_",
  "_01889_",
  "_01890_",
  "_01891_",
  "_01892_",
  "_01893_",
  "_01909_",
  "_01911_",
  "_01912_",
  "_01913_",
  "_01914_",
  "_01915_",
  "_01916_",
  "_01919_",
  "_01920_",
  "_01921_",
  "_01922_",
  "_01923_",
  "_01924_",
  "_01949_",
  "_01955_",
  "_01956_",
  "_01996_",
  "_01997_",
  "_02001_",
  "_02010_",
  "_02020_",
  "_02021_",
  "_02022_",
  "_02023_",
  "_02025_",
  "_02034_",
  "_02036_",
  "_02041_",
  "_02043_",
  "_02072_",
  "_02075_",
  "_02076_",
  "_02081_",
  "_02148_",
  "_02150_",
  "_02155_",
  "_02162_",
  "_02187_",
  "_02192_",
  "_02205_",
  "_02230_",
  "_02232_",
  "_02249_",
  "_02262_",
  "_02263_",
  "_02268_",
  "_02269_",
  "_02279_",
  "_02281_",
  "_02288_",
  "_02305_",
  "_02306_",
  "_02307_",
  "_02308_",
  "_02309_",
  "_02310_",
  "_02311_",
  "_02312_",
  "_02313_",
  "_02314_",
  "_02319_",
  "_02320_",
  "_02321_",
  "_02322_",
  "_02323_",
  "_02324_",
  "_02325_",
  "_02326_",
  "_02327_",
  "_02328_",
  "_02329_",
  "_02526_",
  "_02529_",
  "_02551_",
  "_02552_",
  "_02553_",
  "_02554_",
  "_02555_",
  "_02556_",
  "_02778_",
  "_02785_",
  "_02791_",
  "_02793_",
  "_02795_",
  "_03170_",
  "_03265_",
  "_03278_",
  "_03281_",
  "_03305_",
  "_03548_",
  "_03618_",
  "_03755_",
  "_03756_",
  "_03757_",
  "_03758_",
  "_03794_",
  "_03855_",
  "_03879_",
  "_03890_",
  "_03902_",
  "_03903_",
  "_03904_",
  "_03905_",
  "_03911_",
  "_03912_",
  "_03913_",
  "_03914_",
  "_03915_",
  "_03916_",
  "_03917_",
  "_03918_",
  "_03919_",
  "_03920_",
  "_03921_",
  "_03922_",
  "_03923_",
  "_03924_",
  "_03925_",
  "_03926_",
  "_04002_",
  "_04035_",
  "_04036_",
  "_04037_",
  "_04038_",
  "_04039_",
  "_04042_",
  "_05577_",
  "_05724_",
  "_05725_",
  "_05734_",
  "_05740_",
  "_05767_",
  "_05770_",
  "_05773_",
  "_05892_",
  "_05906_",
  "_05907_",
  "_05909_",
  "_05916_",
  "_05923_",
  "_05924_",
  "_05926_",
  "_07209_",
  "_07211_",
  "_07214_",
  "_07215_",
  "_07217_",
  "_07221_",
  "_07222_",
  "_07242_",
  "_07245_",
  "_07249_",
  "_07253_",
  "_07259_",
  "_07262_",
  "_07264_",
  "_07272_",
  "_07273_",
  "_07274_",
  "_07275_",
  "_07281_",
  "_07376_",
  "_07378_",
  "_07395_",
  "_07403_",
  "_07414_",
  "_07502_",
  "_07522_",
  "_07619_",
  "_07673_",
  "_07702_",
  "_07835_",
  "_07889_",
  "_07966_",
  "_07970_",
  "_07985_",
  "_08055_",
  "_08057_",
  "_08059_",
  "_08114_",
  "_08117_",
  "_08118_",
  "_08119_",
  "_08121_",
  "_08122_",
  "_08123_",
  "_08124_",
  "_08125_",
  "_08126_",
  "_08127_",
  "_08128_",
  "_08143_",
  "_08154_",
  "_08155_",
  "_08156_",
  "_08157_",
  "_08158_",
  "_08187_",
  "_08188_",
  "_08189_",
  "_08195_",
  "_08196_",
  "_08197_",
  "_08199_",
  "_08200_",
  "_08202_",
  "_08218_",
  "_08241_",
  "_08244_",
  "_08246_",
  "_08247_",
  "_08261_",
  "_08283_",
  "_08284_",
  "_08286_",
  "_08287_",
  "_08288_",
  "_08289_",
  "_08326_",
  "_08327_",
  "_08328_",
  "_08329_",
  "_08359_",
  "_08361_",
  "_08362_",
  "_08363_",
  "_08364_",
  "_08365_",
  "_08367_",
  "_08368_",
  "_08403_",
  "_08404_",
  "_08405_",
  "_08406_",
  "_08420_",
  "_08422_",
  "_08436_",
  "_08437_",
  "_08438_",
  "_08448_",
  "_08449_",
  "_08450_",
  "_08451_",
  "_08452_",
  "_08466_",
  "_08481_",
  "_08482_",
  "_08490_",
  "_08491_",
  "_08492_",
  "_08493_",
  "_08494_",
  "_08496_",
  "_08532_",
  "_08580_",
  "_08590_",
  "_08592_",
  "_08596_",
  "_08599_",
  "_08600_",
  "_08601_",
  "_08691_",
  "_08695_",
  "_08722_",
  "_08727_",
  "_08732_",
  "_08743_",
  "_08744_",
  "_08766_",
  "_08771_",
  "_08775_",
  "_08781_",
  "_08784_",
  "_08805_",
  "_08808_",
  "_08811_",
  "_08812_",
  "_08820_",
  "_08823_",
  "_08829_",
  "_08899_",
  "_08916_",
  "_08917_",
  "_08919_",
  "_08920_",
  "_08923_",
  "_08924_",
  "_08925_",
  "_08926_",
  "_08927_",
  "_08942_",
  "_08943_",
  "_08959_",
  "_08960_",
  "_08961_",
  "_08962_",
  "_08963_",
  "_08964_",
  "_08990_",
  "_09011_",
  "_09013_",
  "_09015_",
  "_09017_",
  "_09018_",
  "_09032_",
  "_09047_",
  "_09048_",
  "_09049_",
  "_09050_",
  "_09051_",
  "_09067_",
  "_09082_",
  "_09083_",
  "_09084_",
  "_09085_",
  "_09086_",
  "_09100_",
  "_09115_",
  "_09116_",
  "_09117_",
  "_09118_",
  "_09119_",
  "_09120_",
  "_09121_",
  "_09122_",
  "_09123_",
  "_09124_",
  "_09160_",
  "_09161_",
  "_09162_",
  "_09193_",
  "_09194_",
  "_09225_",
  "_09226_",
  "_09257_",
  "_09258_",
  "_09272_",
  "_09287_",
  "_09288_",
  "_09289_",
  "_09290_",
  "_09291_",
  "_09305_",
  "_09320_",
  "_09321_",
  "_09322_",
  "_09323_",
  "_09324_",
  "_09609_",
  "_09610_",
  "_09614_",
  "_09713_",
  "_09716_",
  "_09737_",
  "_09779_",
  "_09784_",
  "_09787_",
  "_09789_",
  "_09806_",
  "_09807_",
  "_09818_",
  "_09840_",
  "_09858_",
  "_09865_",
  "_09867_",
  "_09886_",
  "_09933_",
  "_09934_",
  "_09940_",
  "_09958_",
  "_09975_",
  "_09996_",
  "_10000_",
  "_10041_",
  "_10050_",
  "_10083_",
  "_10093_",
  "_10100_",
  "_10102_",
  "_10112_",
  "_10113_",
  "_10124_",
  "_10133_",
  "_10134_",
  "_10135_",
  "_10136_",
  "_10137_",
  "_10138_",
  "_10139_",
  "_10141_",
  "_10143_",
  "_10146_",
  "_10147_",
  "_10151_",
  "_10152_",
  "_10153_",
  "_10155_",
  "_10156_",
  "_10157_",
  "_10159_",
  "_10160_",
  "_10161_",
  "_10163_",
  "_10164_",
  "_10168_",
  "_10169_",
  "_10170_",
  "_10176_",
  "_10177_",
  "_10178_",
  "_10180_",
  "_10184_",
  "_10185_",
  "_10186_",
  "_10188_",
  "_10192_",
  "_10194_",
  "_10199_",
  "_10201_",
  "_10203_",
  "_10209_",
  "_10214_",
  "_10215_",
  "_10216_",
  "_10217_",
  "_10218_",
  "_10222_",
  "_10223_",
  "_10231_",
  "_10232_",
  "_10234_",
  "_10239_",
  "_10240_",
  "_10241_",
  "_10242_",
  "_10243_",
  "_10244_",
  "_10245_",
  "_10246_",
  "_10247_",
  "_10248_",
  "_10249_",
  "_10250_",
  "_10288_",
  "_10289_",
  "_10294_",
  "_14295_",
  "_14296_",
  "_19267_",
  "_19268_",
  "_19269_",
  "_19296_",
  "_19298_",
  "_19299_",
  "_19300_",
  "_19338_",
  "_19339_",
  "_19341_",
  "_19342_",
  "_19343_",
  "_19390_",
  "_19391_",
  "_19428_",
  "_19433_",
  "_19472_",
  "_19474_",
  "_19508_",
  "_19509_",
  "_19510_",
  "_19511_",
  "_19514_",
  "_19551_",
  "_19553_",
  "_19586_",
  "_19597_",
  "_19598_",
  "_19600_",
  "_19631_",
  "_19640_",
  "_19641_",
  "_19643_",
  "_19779_",
  "_19781_",
  "_20207_",
  "_20210_",
  "_20211_",
  "_20214_",
  "_20215_",
  "_20216_",
  "_20217_",
  "_20218_",
  "_20219_",
  "_20220_",
  "_20236_",
  "_20237_",
  "_20258_",
  "_20260_",
  "_20261_",
  "_20262_",
  "_20263_",
  "_20264_",
  "_20265_",
  "_20314_",
  "_20318_",
  "_20320_",
  "_20350_",
  "_20352_",
  "_20354_",
  "_20386_",
  "_20388_",
  "_20390_",
  "_20420_",
  "_20422_",
  "_20424_",
  "_20425_",
  "_20426_",
  "_20427_",
  "_20428_",
  "_20429_",
  "_20430_",
  "_20431_",
  "_20432_",
  "_20433_",
  "_20471_",
  "_20472_",
  "_20504_",
  "_20505_",
  "_20537_",
  "_20538_",
  "_20570_",
  "_20571_",
  "_20601_",
  "_20602_",
  "_20603_",
  "_20604_",
  "_20605_",
  "_20635_",
  "_20636_",
  "_20637_",
  "_20638_",
  "_20639_",
  "_21609_",
  "_21664_",
  "_21665_",
  "_21666_",
  "_21667_",
  "_21668_",
  "_21669_",
  "_21670_",
  "_21671_",
  "_21673_",
  "_21674_",
  "_21677_",
  "_21678_",
  "_21724_",
  "_21725_",
  "acc_rsp_rdata[195]",
  "acc_rsp_rdata[204]",
  "clknet_leaf_10_clk_spine_4_8_1_out",
  "clknet_leaf_9_clk_spine_4_8_1_out",
  "eco1_19413_Y",
  "eco1_19417_Y",
  "eco1_19419_Y",
  "eco1_19425_Y",
  "eco1_19480_Y",
  "eco1_19482_Y",
  "eco1_19483_Y",
  "eco1_19487_Y",
  "eco1_19492_Y",
  "eco1_19493_Y",
  "eco1_19546_Y",
  "eco1_19548_Y",
  "eco1_19550_Y",
  "eco1_19600_Y",
  "eco1_19601_Y",
  "eco1_19643_Y",
  "eco1_19645_Y",
  "eco1_19649_Y",
  "eco1_19687_Y",
  "eco1_19688_Y",
  "eco1_19691_Y",
  "eco1_19724_Y",
  "eco1_19725_Y",
  "eco1_19727_Y",
  "eco1_19728_Y",
  "eco1_19729_Y",
  "eco1_19730_Y",
  "eco1_19762_Y",
  "eco1_19763_Y",
  "eco1_19775_Y",
  "eco1_19798_Y",
  "eco1_19799_Y",
  "eco1_19800_Y",
  "eco1_19801_Y",
  "eco1_19810_Y",
  "eco1_19833_Y",
  "eco1_19834_Y",
  "eco1_19835_Y",
  "eco1_19836_Y",
  "eco1_19955_Y",
  "eco1_19957_Y",
  "eco1_19960_Y",
  "eco1_19961_Y",
  "eco1_19963_Y",
  "eco1_19964_Y",
  "eco1_19966_Y",
  "eco1_19967_Y",
  "eco1_19969_Y",
  "eco1_19970_Y",
  "eco1_19972_Y",
  "eco1_19973_Y",
  "eco1_19975_Y",
  "eco1_19976_Y",
  "eco1_19977_Y",
  "eco1_19979_Y",
  "eco1_19980_Y",
  "eco1_19981_Y",
  "eco1_19982_Y",
  "eco1_19983_Y",
  "eco1_19984_Y",
  "eco1_19986_Y",
  "eco1_19987_Y",
  "eco1_19988_Y",
  "eco1_19989_Y",
  "eco1_19990_Y",
  "eco1_19991_Y",
  "eco1_19992_Y",
  "eco1_19993_Y",
  "eco1_19994_Y",
  "eco1_20001_Y",
  "eco1_20002_Y",
  "eco1_20005_Y",
  "eco1_20121_Y",
  "eco1_20445_Y",
  "eco1_20446_Y",
  "eco1_20447_Y",
  "eco1_20448_Y",
  "eco1_20449_Y",
  "eco1_20450_Y",
  "eco1_20451_Y",
  "eco1_20452_Y",
  "eco1_20453_Y",
  "eco1_20454_Y",
  "eco1_20455_Y",
  "eco1_20456_Y",
  "eco1_20457_Y",
  "eco1_20458_Y",
  "eco1_20459_Y",
  "eco1_20479_Y",
  "eco1_20480_Y",
  "eco1_20481_Y",
  "eco1_20483_Y",
  "eco1_20484_Y",
  "eco1_20485_Y",
  "eco1_20486_Y",
  "eco1_20487_Y",
  "eco1_20488_Y",
  "eco1_20489_Y",
  "eco1_20491_Y",
  "eco1_20513_Y",
  "eco1_20515_Y",
  "eco1_20516_Y",
  "eco1_20517_Y",
  "eco1_20518_Y",
  "eco1_20519_Y",
  "eco1_20543_Y",
  "eco1_20544_Y",
  "eco1_20545_Y",
  "eco1_20546_Y",
  "eco1_20547_Y",
  "eco1_20548_Y",
  "eco1_20549_Y",
  "eco1_20550_Y",
  "eco1_20582_Y",
  "eco1_20583_Y",
  "eco1_20585_Y",
  "eco1_20615_Y",
  "eco1_20616_Y",
  "eco1_20618_Y",
  "eco1_20620_Y",
  "eco1_20650_Y",
  "eco1_20651_Y",
  "eco1_20653_Y",
  "eco1_20655_Y",
  "eco1_20685_Y",
  "eco1_20686_Y",
  "eco1_20688_Y",
  "eco1_20690_Y",
  "eco1_20720_Y",
  "eco1_20721_Y",
  "eco1_20723_Y",
  "eco1_20724_Y",
  "eco1_20725_Y",
  "eco1_20726_Y",
  "eco1_20727_Y",
  "eco1_20728_Y",
  "eco1_20729_Y",
  "eco1_20730_Y",
  "eco1_20731_Y",
  "eco1_20732_Y",
  "eco1_20764_Y",
  "eco1_20765_Y",
  "eco1_20798_Y",
  "eco1_20799_Y",
  "eco1_20831_Y",
  "eco1_20832_Y",
  "eco1_20864_Y",
  "eco1_20865_Y",
  "eco1_20895_Y",
  "eco1_20896_Y",
  "eco1_20897_Y",
  "eco1_20898_Y",
  "eco1_20928_Y",
  "eco1_20929_Y",
  "eco1_20930_Y",
  "eco1_20931_Y",
  "eco1_21761_Y",
  "eco1_21762_Y",
  "eco1_21763_Y",
  "eco1_21770_Y",
  "eco1_21774_Y",
  "eco1_21775_Y",
  "eco1_21776_Y",
  "eco1_21777_Y",
  "eco1_21781_Y",
  "eco1_21782_Y",
  "eco1_21785_Y",
  "eco1_21787_Y",
  "eco1_21788_Y",
  "eco1_21790_Y",
  "eco1_21792_Y",
  "eco1_21793_Y",
  "eco1_21799_Y",
  "eco1_21800_Y",
  "eco1_21801_Y",
  "eco1_21803_Y",
  "eco1_21805_Y",
  "eco1_21806_Y",
  "eco1_21807_Y",
  "eco1_21808_Y",
  "eco1_21809_Y",
  "eco1_21810_Y",
  "eco1_21811_Y",
  "eco1_21812_Y",
  "eco1_21814_Y",
  "eco1_21815_Y",
  "eco1_21816_Y",
  "eco1_21817_Y",
  "eco1_21818_Y",
  "eco1_21819_Y",
  "eco1_21820_Y",
  "eco1_21821_Y",
  "eco1_21822_Y",
  "eco1_21824_Y",
  "eco1_21825_Y",
  "eco1_21827_Y",
  "eco1_21828_Y",
  "eco1_21829_Y",
  "eco1_21831_Y",
  "eco1_21832_Y",
  "eco1_21833_Y",
  "eco1_21837_Y",
  "eco1_21839_Y",
  "eco1_21840_Y",
  "eco1_21841_Y",
  "eco1_21842_Y",
  "eco1_21843_Y",
  "eco1_21844_Y",
  "eco1_21845_Y",
  "eco1_21846_Y",
  "eco1_21857_Y",
  "eco1_21863_Y",
  "eco1_21864_Y",
  "eco1_21865_Y",
  "eco1_21868_Y",
  "eco1_21869_Y",
  "eco1_21873_Y",
  "eco1_21874_Y",
  "eco1_21875_Y",
  "eco1_21876_Y",
  "eco1_21877_Y",
  "eco1_21878_Y",
  "eco1_21879_Y",
  "eco1_21881_Y",
  "eco1_21882_Y",
  "eco1_21883_Y",
  "eco1_21885_Y",
  "eco1_21886_Y",
  "eco1_21887_Y",
  "eco1_21888_Y",
  "eco1_21901_Y",
  "eco1_21904_Y",
  "eco1_21914_Y",
  "eco1_21918_Y",
  "eco1_21919_Y",
  "eco1_21920_Y",
  "eco1_21921_Y",
  "eco1_21922_Y",
  "eco1_21923_Y",
  "eco1_21925_Y",
  "eco1_21926_Y",
  "eco1_21927_Y",
  "eco1_21928_Y",
  "eco1_21929_Y",
  "eco1_21930_Y",
  "eco1_21931_Y",
  "eco1_21932_Y",
  "eco1_21933_Y",
  "eco1_21934_Y",
  "eco1_21935_Y",
  "eco1_21936_Y",
  "eco1_21937_Y",
  "eco1_21938_Y",
  "eco1_21939_Y",
  "eco1_21940_Y",
  "eco1_21941_Y",
  "eco1_21942_Y",
  "eco1_21943_Y",
  "eco1_21944_Y",
  "eco1_21945_Y",
  "eco1_21946_Y",
  "eco1_21954_Y",
  "eco1_21955_Y",
  "eco1_21956_Y",
  "eco1_21957_Y",
  "eco1_21958_Y",
  "eco1_21959_Y",
  "eco1_21960_Y",
  "eco1_21961_Y",
  "eco1_21962_Y",
  "eco1_21963_Y",
  "eco1_21964_Y",
  "eco1_21965_Y",
  "eco1_21966_Y",
  "eco1_21967_Y",
  "eco1_21968_Y",
  "eco1_21970_Y",
  "eco1_21971_Y",
  "eco1_21972_Y",
  "eco1_21973_Y",
  "eco1_21974_Y",
  "eco1_21976_Y",
  "eco1_21977_Y",
  "eco1_21978_Y",
  "eco1_21979_Y",
  "eco1_21980_Y",
  "eco1_22022_Y",
  "eco1_22023_Y",
  "eco1_22024_Y",
  "eco1_22025_Y",
  "eco1_22026_Y",
  "eco1_inverted__01671_",
  "eco1_inverted__01729_",
  "eco1_inverted__01730_",
  "eco1_inverted__01731_",
  "eco1_inverted__01732_",
  "eco1_inverted__01733_",
  "eco1_inverted__01911_",
  "eco1_inverted__01912_",
  "eco1_inverted__01913_",
  "eco1_inverted__01914_",
  "eco1_inverted__01915_",
  "eco1_inverted__01924_",
  "eco1_inverted__08126_",
  "eco1_inverted__08287_",
  "eco1_inverted__08361_",
  "eco1_inverted__08942_",
  "eco1_inverted__09018_",
  "eco1_inverted__09051_",
  "eco1_inverted__09086_",
  "eco1_inverted__09119_",
  "eco1_inverted__10102_",
  "eco1_inverted__10112_",
  "eco1_inverted__10124_",
  "eco1_inverted__10133_",
  "eco1_inverted__10138_",
  "eco1_inverted__10143_",
  "eco1_inverted__10147_",
  "eco1_inverted__10151_",
  "eco1_inverted__10152_",
  "eco1_inverted__10156_",
  "eco1_inverted__10159_",
  "eco1_inverted__10164_",
  "eco1_inverted__10178_",
  "eco1_inverted__10185_",
  "eco1_inverted__10201_",
  "eco1_inverted__10218_",
  "eco1_inverted__10223_",
  "eco1_inverted__10246_",
  "eco1_inverted__10249_",
  "eco1_u_core_regs.window_high[0]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_high[1]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_high[2]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_high[3]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_high[4]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_high[5]$_SDFFE_PP1P__QN",
  "eco1_u_core_regs.window_hit$_DFFE_PP__QN",
  "eco1_u_core_regs.window_low[0]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_low[1]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_low[2]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_low[3]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_low[4]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_low[5]$_SDFFE_PP0P__QN",
  "eco1_u_core_regs.window_refused$_DFFE_PP__QN",
  "net11906",
  "net11909",
  "net11916",
  "net11917",
  "net11919",
  "net11921",
  "net11922",
  "net11923",
  "net11925",
  "net11927",
  "net11928",
  "net11929",
  "net11933",
  "net11934",
  "net11935",
  "net11937",
  "net11957",
  "net11959",
  "net11960",
  "net11962",
  "net11965",
  "net11966",
  "net12049",
  "net12054",
  "net12055",
  "net12057",
  "net12058",
  "net12059",
  "net12060",
  "net12061",
  "net12062",
  "net12068",
  "net12138",
  "net12235",
  "net12236",
  "net12237",
  "net12238",
  "net12239",
  "net12240",
  "net12263",
  "net12266",
  "net12268",
  "net12269",
  "net12276",
  "net12277",
  "net12350",
  "net12351",
  "net12363",
  "net12385",
  "net13204",
  "net13234",
  "net13244",
  "net13299",
  "net13300",
  "net13301",
  "net13302",
  "net13303",
  "net13304",
  "net13305",
  "net13307",
  "net13308",
  "net13309",
  "net13310",
  "net13383",
  "net13395",
  "net13426",
  "net13432",
  "net13695",
  "net13701",
  "net13703",
  "net13713",
  "net13715",
  "net13724",
  "net13730",
  "net13760",
  "net13816",
  "net13825",
  "net13826",
  "net13837",
  "net13846",
  "net13853",
  "net13857",
  "net13865",
  "net13869",
  "net13873",
  "net13881",
  "net13897",
  "net14094",
  "net14102",
  "net14174",
  "net14182",
  "net14190",
  "net14206",
  "net14207",
  "net14210",
  "net14211",
  "net14212",
  "net14213",
  "net14214",
  "net14216",
  "net14218",
  "net14219",
  "net14239",
  "net14240",
  "net14241",
  "net14242",
  "net14246",
  "net14339",
  "net14428",
  "net14501",
  "net14511",
  "net14512",
  "net14513",
  "net14514",
  "net14515",
  "net14516",
  "net14517",
  "net14518",
  "net14522",
  "net14523",
  "net14525",
  "net14528",
  "net14531",
  "net14532",
  "net14533",
  "net14536",
  "net14537",
  "net14539",
  "net14540",
  "net14541",
  "net14542",
  "net14543",
  "net14545",
  "net14546",
  "net14549",
  "net14554",
  "net14555",
  "net14556",
  "net14612",
  "net14659",
  "net14661",
  "net14662",
  "net14685",
  "net14687",
  "net14700",
  "net14712",
  "net14718",
  "net14732",
  "net14780",
  "net14784",
  "net14788",
  "net14800",
  "net14804",
  "net14813",
  "net14821",
  "net14845",
  "net14846",
  "net14849",
  "net14854",
  "net14863",
  "net14866",
  "net14868",
  "net14870",
  "net1489",
  "net14919",
  "net14920",
  "net14921",
  "net14922",
  "net14924",
  "net14928",
  "net14929",
  "net14930",
  "net14931",
  "net14932",
  "net14965",
  "net14966",
  "net1497",
  "net15149",
  "net15157",
  "net15178",
  "net15180",
  "net15182",
  "net15327",
  "net15936",
  "net16432",
  "net16819",
  "net16862",
  "net16956",
  "net17118",
  "net17469",
  "net17666",
  "net17784",
  "net17939",
  "net17947",
  "net18014",
  "net18048",
  "net18171",
  "net18471",
  "net18472",
  "net20",
  "place12272",
  "scan_en",
  "tile_dec_sym[89]",
  "tile_dec_sym[94]",
  "tile_dec_sym[99]",
  "u_core_regs.window_high[0]$_SDFFE_PP1P_",
  "u_core_regs.window_high[1]$_SDFFE_PP1P_",
  "u_core_regs.window_high[2]$_SDFFE_PP1P_",
  "u_core_regs.window_high[3]$_SDFFE_PP1P_",
  "u_core_regs.window_high[4]$_SDFFE_PP1P_",
  "u_core_regs.window_high[5]$_SDFFE_PP1P_",
  "u_core_regs.window_hit$_DFFE_PP_",
  "u_core_regs.window_low[0]$_SDFFE_PP0P_",
  "u_core_regs.window_low[1]$_SDFFE_PP0P_",
  "u_core_regs.window_low[2]$_SDFFE_PP0P_",
  "u_core_regs.window_low[3]$_SDFFE_PP0P_",
  "u_core_regs.window_low[4]$_SDFFE_PP0P_",
  "u_core_regs.window_low[5]$_SDFFE_PP0P_",
  "u_core_regs.window_refused$_DFFE_PP_",
  "wire18475",
  "wire18476",
]
