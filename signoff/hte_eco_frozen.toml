# Frozen start of the retry-timer ECO, written by scripts/eco/frozen_toml.py from the edit's list of
# removed cells; make eco-final writes it again when the list changes.
[frozen]
start = "build/hte/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_learn.u_cam.prescaler*", "u_learn.u_cam.scale*", "u_learn.u_cam.timeout_scale*", "u_regs.scale_q*",
  "eco_clock_leaf_*",
  "_43954_", "_44100_", "_53026_", "_53031_", "_53053_", "_53056_",
  "_53057_", "_53061_", "_53066_", "_53068_", "_53070_", "_53071_",
  "_53087_", "_53088_", "_53089_", "_53090_", "_53091_", "_53092_",
  "_53093_", "_53094_", "_53095_", "_53096_", "_53097_", "_53098_",
  "_53217_", "_53218_", "_53219_", "_53220_", "_53221_", "_53222_",
  "_53223_", "_53224_", "_53225_", "_53226_", "_53227_", "_53228_",
  "_53229_", "_53230_", "_53231_", "_53232_", "_53233_", "_53234_",
  "_53235_", "_53236_", "_53237_", "_53238_", "_53239_", "_53240_",
  "_53241_", "_53242_", "_53243_", "_53244_", "_53245_", "_53246_",
  "_53247_", "_53248_", "_64146_", "_64147_", "_64148_", "_64149_",
  "_64150_", "_64151_", "_64152_", "_64153_", "_64154_", "_64155_",
  "_64156_", "_64157_", "_64158_", "_64159_", "_64160_", "_64161_",
  "_64162_", "_64163_", "_64164_", "_64165_", "_64166_", "_64167_",
  "_64168_", "_64169_", "_64170_", "_64171_", "_64172_", "_64173_",
  "_64174_", "_64175_", "_64177_", "_64178_", "_64180_", "_64181_",
  "_64185_", "_64188_", "_64191_", "_64195_", "_64199_", "_64202_",
  "_64207_", "_64208_", "_64213_", "_64216_", "_64222_", "_64224_",
  "_64226_", "_64227_", "_64233_", "_64235_", "_64236_", "_64238_",
  "_64239_", "_64242_", "_64244_", "_64245_", "_64247_", "_64248_",
  "_64249_", "_64250_", "_64253_", "_64254_", "_64257_", "_64260_",
  "_64261_", "_64262_", "_64263_", "_64265_", "_64268_", "_64271_",
  "_64274_", "_64279_", "_64281_", "_64282_", "_64284_", "_64285_",
  "_64287_", "_64288_", "_64289_", "_64293_", "_64295_", "_64296_",
  "_64297_", "_64301_", "_64303_", "_64304_", "_64305_", "_64306_",
  "_64307_", "_64308_", "_64310_", "_64311_", "_64313_", "_64314_",
  "_64317_", "_64318_", "_64319_", "_64321_", "_64322_", "_64324_",
  "_64325_", "_64328_", "_64329_", "_64331_", "_64332_", "_64333_",
  "_64336_", "_64338_", "_64339_", "_64341_", "_64342_", "_64343_",
  "_64347_", "_64351_", "_64353_", "_64354_", "_64355_", "_64359_",
  "_64361_", "_64362_", "_64366_", "_64367_", "_64368_", "_64369_",
  "_64370_", "_64373_", "_64374_", "_64377_", "_64381_", "_64384_",
  "_64386_", "_64387_", "_64388_", "_64389_", "_64390_", "_64393_",
  "_64395_", "_64396_", "_64398_", "_64399_", "_64402_", "_64403_",
  "_64405_", "_64406_", "_64407_", "_64411_", "_64414_", "_64415_",
  "_64418_", "_64419_", "_64421_", "_64422_", "_64423_", "_64424_",
  "_64425_", "_64426_", "_64428_", "_64429_", "_64431_", "_64432_",
  "_64435_", "_64438_", "_64439_", "_64440_", "_64441_", "_64444_",
  "_64446_", "_64447_", "_64452_", "_64453_", "_64454_", "_64455_",
  "_64456_", "_64459_", "_64460_", "_64461_", "_64465_", "_64469_",
  "_64471_", "_64472_", "_64473_", "_64477_", "_64480_", "_64481_",
  "_64483_", "_64484_", "_64485_", "_64486_", "_64487_", "_64488_",
  "_64489_", "_64491_", "_64492_", "_64495_", "_64496_", "_64499_",
  "_64501_", "_64502_", "_64504_", "_64505_", "_64506_", "_64507_",
  "_64508_", "_64509_", "_64510_", "_64511_", "_64513_", "_64514_",
  "_64516_", "_64517_", "_64518_", "_64519_", "_64523_", "_64527_",
  "_64529_", "_64530_", "_64531_", "_64535_", "_64538_", "_64539_",
  "_64541_", "_64542_", "_64543_", "_64544_", "_64545_", "_64546_",
  "_64547_", "_64549_", "_64550_", "_64553_", "_64556_", "_64557_",
  "_64558_", "_64561_", "_64564_", "_64569_", "_64572_", "_64576_",
  "_64580_", "_64582_", "_64583_", "_64584_", "_64588_", "_64590_",
  "_64591_", "_64592_", "_64596_", "_64600_", "_64603_", "_64604_",
  "_64606_", "_64607_", "_64610_", "_64612_", "_64613_", "_64617_",
  "_64620_", "_64622_", "_64623_", "_64624_", "_64627_", "_64630_",
  "_64632_", "_64633_", "_64634_", "_64635_", "_64637_", "_64638_",
  "_64639_", "_64643_", "_64646_", "_64647_", "_64649_", "_64650_",
  "_64651_", "_64655_", "_64659_", "_64662_", "_64663_", "_64665_",
  "_64666_", "_64669_", "_64672_", "_64675_", "_64678_", "_64681_",
  "_64685_", "_64689_", "_64691_", "_64692_", "_64693_", "_64697_",
  "_64701_", "_64703_", "_64704_", "_64705_", "_64709_", "_64713_",
  "_64716_", "_64717_", "_64718_", "_64719_", "_64720_", "_64722_",
  "_64723_", "_64726_", "_64729_", "_64730_", "_64731_", "_64732_",
  "_64733_", "_64735_", "_64736_", "_64740_", "_64741_", "_64745_",
  "_64749_", "_64753_", "_64755_", "_64756_", "_64759_", "_64760_",
  "_64762_", "_64763_", "_64764_", "_64768_", "_64770_", "_64771_",
  "_64772_", "_64773_", "_64774_", "_64775_", "_64776_", "_64778_",
  "_64779_", "_64782_", "_64784_", "_64785_", "_64786_", "_64787_",
  "_64788_", "_64791_", "_64792_", "_64793_", "_64794_", "_64797_",
  "_64800_", "_64805_", "_64809_", "_64810_", "_64811_", "_64812_",
  "_64814_", "_64815_", "_64816_", "_64818_", "_64819_", "_64820_",
  "_64824_", "_64826_", "_64827_", "_64828_", "_64829_", "_64830_",
  "_64831_", "_64832_", "_64834_", "_64835_", "_64838_", "_64839_",
  "_64840_", "_64841_", "_64842_", "_64845_", "_64848_", "_64850_",
  "_64851_", "_64856_", "_64859_", "_64861_", "_64862_", "_64863_",
  "_64867_", "_64870_", "_64873_", "_64874_", "_64875_", "_64878_",
  "_64881_", "_64882_", "_64883_", "_64887_", "_64890_", "_64892_",
  "_64894_", "_64895_", "_64898_", "_64899_", "_64900_", "_64901_",
  "_64904_", "_64907_", "_64910_", "_64914_", "_64915_", "_64916_",
  "_64917_", "_64919_", "_64920_", "_64921_", "_64925_", "_64927_",
  "_64928_", "_64929_", "_64933_", "_64936_", "_64937_", "_64941_",
  "_64945_", "_64948_", "_64949_", "_64951_", "_64952_", "_64955_",
  "_64958_", "_64959_", "_64960_", "_64961_", "_64964_", "_64965_",
  "_64966_", "_64967_", "_64970_", "_64973_", "_64975_", "_64976_",
  "_64977_", "_64978_", "_64980_", "_64981_", "_64982_", "_64986_",
  "_64989_", "_64990_", "_64992_", "_64993_", "_64996_", "_64997_",
  "_65001_", "_65004_", "_65005_", "_65007_", "_65008_", "_65011_",
  "_65014_", "_65015_", "_65016_", "_65018_", "_65021_", "_65026_",
  "_65030_", "_65034_", "_65038_", "_65040_", "_65041_", "_65042_",
  "_65046_", "_65048_", "_65049_", "_65052_", "_65053_", "_65057_",
  "_65060_", "_65061_", "_65063_", "_65064_", "_65067_", "_65071_",
  "_65072_", "_65073_", "_65074_", "_65077_", "_65078_", "_65079_",
  "_65080_", "_65083_", "_65086_", "_65088_", "_65089_", "_65090_",
  "_65091_", "_65096_", "_65100_", "_65103_", "_65104_", "_65106_",
  "_65107_", "_65108_", "_65112_", "_65116_", "_65119_", "load_slew72784",
  "load_slew72785", "load_slew72787", "load_slew77488", "load_slew77489", "load_slew77590", "load_slew77591",
  "load_slew77592", "load_slew77593", "load_slew77594", "load_slew77680", "load_slew77681", "load_slew77683",
  "load_slew77716", "load_slew77717", "load_slew77718",
]
reason = "The 87 new registers of the tick scale and the prescaler hang on clock leaf buffers of their own (eco_clock_leaf_*), siblings of the west block's register leaves. The other names are the cells of release 1.0 that only the changed registers read, removed with the cones that replace them (573 cells)."
