# Frozen start of the retry-timer ECO, written by scripts/eco/frozen_toml.py from the edit's list of
# removed cells; make eco-final writes it again when the list changes.
[frozen]
start = "build/hte/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "FILLER*",
  "u_learn.u_cam.prescaler*", "u_learn.u_cam.scale*", "u_learn.u_cam.timeout_scale*", "u_regs.scale_q*",
  "eco_clock_leaf_*",
  "_44100_", "_53026_", "_53031_", "_53053_", "_53056_", "_53057_",
  "_53061_", "_53066_", "_53068_", "_53070_", "_53071_", "_53087_",
  "_53088_", "_53089_", "_53090_", "_53091_", "_53092_", "_53093_",
  "_53094_", "_53095_", "_53096_", "_53097_", "_53098_", "_64146_",
  "_64147_", "_64148_", "_64149_", "_64150_", "_64151_", "_64152_",
  "_64153_", "_64154_", "_64155_", "_64156_", "_64157_", "_64158_",
  "_64159_", "_64160_", "_64161_", "_64162_", "_64163_", "_64164_",
  "_64165_", "_64166_", "_64167_", "_64168_", "_64169_", "_64170_",
  "_64171_", "_64172_", "_64173_", "_64174_", "_64175_", "_64180_",
  "_64181_", "_64185_", "_64188_", "_64191_", "_64195_", "_64199_",
  "_64202_", "_64207_", "_64208_", "_64213_", "_64216_", "_64254_",
  "_64257_", "_64260_", "_64261_", "_64262_", "_64263_", "_64265_",
  "_64268_", "_64271_", "_64274_", "_64279_", "_64281_", "_64282_",
  "_64284_", "_64285_", "_64287_", "_64288_", "_64289_", "_64313_",
  "_64314_", "_64317_", "_64318_", "_64319_", "_64321_", "_64322_",
  "_64324_", "_64325_", "_64328_", "_64329_", "_64331_", "_64332_",
  "_64333_", "_64336_", "_64339_", "_64341_", "_64342_", "_64343_",
  "_64347_", "_64351_", "_64353_", "_64354_", "_64355_", "_64359_",
  "_64365_", "_64366_", "_64369_", "_64374_", "_64377_", "_64381_",
  "_64384_", "_64386_", "_64387_", "_64388_", "_64389_", "_64390_",
  "_64393_", "_64396_", "_64398_", "_64399_", "_64402_", "_64403_",
  "_64405_", "_64406_", "_64407_", "_64425_", "_64426_", "_64428_",
  "_64429_", "_64431_", "_64432_", "_64435_", "_64438_", "_64439_",
  "_64440_", "_64441_", "_64444_", "_64446_", "_64447_", "_64452_",
  "_64453_", "_64454_", "_64455_", "_64456_", "_64459_", "_64460_",
  "_64461_", "_64465_", "_64469_", "_64471_", "_64472_", "_64473_",
  "_64477_", "_64478_", "_64479_", "_64480_", "_64481_", "_64482_",
  "_64483_", "_64484_", "_64485_", "_64487_", "_64488_", "_64492_",
  "_64495_", "_64496_", "_64499_", "_64501_", "_64502_", "_64504_",
  "_64505_", "_64506_", "_64507_", "_64508_", "_64509_", "_64510_",
  "_64511_", "_64513_", "_64514_", "_64518_", "_64519_", "_64523_",
  "_64545_", "_64546_", "_64547_", "_64549_", "_64550_", "_64553_",
  "_64556_", "_64557_", "_64558_", "_64561_", "_64564_", "_64569_",
  "_64572_", "_64576_", "_64580_", "_64582_", "_64583_", "_64584_",
  "_64588_", "_64590_", "_64591_", "_64592_", "_64596_", "_64600_",
  "_64602_", "_64603_", "_64607_", "_64610_", "_64612_", "_64613_",
  "_64617_", "_64620_", "_64622_", "_64623_", "_64624_", "_64627_",
  "_64630_", "_64632_", "_64633_", "_64634_", "_64635_", "_64637_",
  "_64638_", "_64639_", "_64643_", "_64646_", "_64647_", "_64649_",
  "_64650_", "_64651_", "_64655_", "_64666_", "_64669_", "_64672_",
  "_64675_", "_64678_", "_64681_", "_64685_", "_64689_", "_64691_",
  "_64692_", "_64693_", "_64697_", "_64723_", "_64726_", "_64729_",
  "_64730_", "_64731_", "_64732_", "_64733_", "_64735_", "_64736_",
  "_64740_", "_64741_", "_64745_", "_64749_", "_64753_", "_64755_",
  "_64756_", "_64759_", "_64760_", "_64762_", "_64763_", "_64764_",
  "_64768_", "_64771_", "_64772_", "_64779_", "_64782_", "_64784_",
  "_64785_", "_64786_", "_64787_", "_64788_", "_64791_", "_64792_",
  "_64793_", "_64794_", "_64797_", "_64800_", "_64805_", "_64809_",
  "_64810_", "_64811_", "_64812_", "_64814_", "_64815_", "_64816_",
  "_64818_", "_64819_", "_64820_", "_64830_", "_64831_", "_64832_",
  "_64834_", "_64835_", "_64838_", "_64839_", "_64840_", "_64841_",
  "_64842_", "_64845_", "_64848_", "_64850_", "_64851_", "_64856_",
  "_64859_", "_64861_", "_64862_", "_64863_", "_64867_", "_64870_",
  "_64874_", "_64875_", "_64878_", "_64882_", "_64883_", "_64887_",
  "_64890_", "_64895_", "_64898_", "_64899_", "_64900_", "_64901_",
  "_64904_", "_64907_", "_64910_", "_64914_", "_64915_", "_64916_",
  "_64917_", "_64919_", "_64920_", "_64921_", "_64925_", "_64927_",
  "_64928_", "_64929_", "_64933_", "_64936_", "_64937_", "_64949_",
  "_64951_", "_64952_", "_64955_", "_64958_", "_64959_", "_64960_",
  "_64961_", "_64964_", "_64965_", "_64966_", "_64967_", "_64970_",
  "_64973_", "_64975_", "_64976_", "_64977_", "_64978_", "_64980_",
  "_64981_", "_64982_", "_64986_", "_64989_", "_64990_", "_64992_",
  "_64993_", "_64996_", "_64997_", "_65001_", "_65003_", "_65004_",
  "_65005_", "_65007_", "_65008_", "_65011_", "_65014_", "_65015_",
  "_65016_", "_65018_", "_65021_", "_65026_", "_65030_", "_65034_",
  "_65038_", "_65040_", "_65041_", "_65042_", "_65046_", "_65048_",
  "_65049_", "_65052_", "_65053_", "_65057_", "_65060_", "_65064_",
  "_65067_", "_65071_", "_65072_", "_65073_", "_65074_", "_65077_",
  "_65078_", "_65079_", "_65080_", "_65083_", "_65086_", "_65088_",
  "_65089_", "_65090_", "_65091_", "_65096_", "_65100_", "_65103_",
  "_65104_", "_65106_", "_65107_", "_65108_", "_65112_", "load_slew72784",
  "load_slew72785", "load_slew77489", "load_slew77591", "load_slew77593",
]
reason = "The fillers are taken out for the edit and put back after it. The 87 new registers of the tick scale and the prescaler hang on clock leaf buffers of their own (eco_clock_leaf_*), siblings of the west block's register leaves. The other names are the cells of release 1.0 that only the changed registers read, removed with the cones that replace them (430 cells)."
