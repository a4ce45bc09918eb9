# ============================================================================
# frozen.toml -- frozen layout of release 1.0.1 for the BUFFER_PEAK ECO
# ============================================================================
# Written by eco/frozen.py from the ECO's list of swept cells
# (build/eco/build/flow/reports/peak_removed_cells.txt). Do not edit.

[frozen]
start  = "build/flow/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The nine BUFFER_PEAK flops are new sinks of the clock tree, each on the \
nearest ungated leaf net of clk. The other names are the cells of release 1.0.1 that \
the ECO swept: the old fan-in cones of access_rdata[7:0] and their repair buffers, \
which drive nothing once the copied cones feed those registers."""
except = [
  "u_regs.buffer_peak*",
  "u_regs.read_peak_reg",
  "_71870_",
  "_71872_",
  "_71873_",
  "_71874_",
  "_71875_",
  "_71876_",
  "_71877_",
  "_71878_",
  "_71879_",
  "_71880_",
  "_71881_",
  "_71882_",
  "_71883_",
  "_71884_",
  "_71885_",
  "_71886_",
  "_71887_",
  "_71888_",
  "_71889_",
  "_71890_",
  "_71891_",
  "_71894_",
  "_71895_",
  "_71896_",
  "_71897_",
  "_71899_",
  "_71900_",
  "_71901_",
  "_71903_",
  "_71904_",
  "_71905_",
  "_71907_",
  "_71911_",
  "_71912_",
  "_71913_",
  "_71914_",
  "_71917_",
  "_71918_",
  "_71919_",
  "_71920_",
  "_71921_",
  "_71922_",
  "_71923_",
  "_71925_",
  "_71926_",
  "_71928_",
  "_71931_",
  "_71932_",
  "_71933_",
  "_71934_",
  "_71935_",
  "_71936_",
  "_71937_",
  "_71938_",
  "_71939_",
  "_71941_",
  "_71942_",
  "_71943_",
  "_71944_",
  "_71945_",
  "_71947_",
  "_71948_",
  "_71949_",
  "_71950_",
  "_71951_",
  "_71952_",
  "_71953_",
  "_71954_",
  "_71956_",
  "_71957_",
  "_71959_",
  "_71962_",
  "_71963_",
  "_71964_",
  "_71965_",
  "_71966_",
  "_71967_",
  "_71968_",
  "_71969_",
  "_71970_",
  "_71971_",
  "_71972_",
  "_71973_",
  "_71974_",
  "_71975_",
  "_71976_",
  "_71977_",
  "_71978_",
  "_71979_",
  "_71980_",
  "_71981_",
  "_71982_",
  "_71983_",
  "_71984_",
  "_71985_",
  "_71986_",
  "_71987_",
  "_71988_",
  "_71989_",
  "_71990_",
  "_71991_",
  "_71992_",
  "_71996_",
  "_71997_",
  "_71998_",
  "_72000_",
  "_72001_",
  "_72003_",
  "_72004_",
  "_72005_",
  "_72006_",
  "_72008_",
  "_72009_",
  "_72010_",
  "_72012_",
  "_72013_",
  "_72014_",
  "_72015_",
  "_72016_",
  "_72017_",
  "_72018_",
  "_72019_",
  "_72020_",
  "_72021_",
  "_72022_",
  "_72023_",
  "_72024_",
  "_72025_",
  "_72026_",
  "_72027_",
  "_72028_",
  "_72029_",
  "_72032_",
  "_72033_",
  "_72035_",
  "_72036_",
  "_72037_",
  "_72038_",
  "_72039_",
  "_72041_",
  "_72042_",
  "_72043_",
  "_72044_",
  "_72045_",
  "_72046_",
  "_72047_",
  "_72048_",
  "_72049_",
  "_72050_",
  "_72051_",
  "_72052_",
  "_72053_",
  "_72054_",
  "_72055_",
  "_72057_",
  "_72058_",
  "_72059_",
  "_72060_",
  "_72061_",
  "_72062_",
  "_72063_",
  "_72064_",
  "_72065_",
  "_72066_",
  "_72067_",
  "_72068_",
  "_72070_",
  "_72071_",
  "_72072_",
  "_72073_",
  "_72074_",
  "_72075_",
  "_72076_",
  "_72077_",
  "_72078_",
  "_72079_",
  "_72080_",
  "_72081_",
  "_72082_",
  "_72083_",
  "_72084_",
  "_72091_",
  "_72092_",
  "_72093_",
  "_72094_",
  "_72095_",
  "_72097_",
  "_72098_",
  "_72099_",
  "_72100_",
  "_72101_",
  "_72103_",
  "_72104_",
  "_72105_",
  "_72106_",
  "_72107_",
  "_72108_",
  "_72115_",
  "_72116_",
  "_72117_",
  "_72118_",
  "_72119_",
  "_72120_",
  "_72121_",
  "_72127_",
  "_72128_",
  "_72129_",
  "_72130_",
  "_72131_",
  "_72132_",
  "_72133_",
  "_72134_",
  "_72135_",
  "_72136_",
  "_72137_",
  "_72138_",
  "_72139_",
  "_72140_",
  "_72141_",
  "_72142_",
  "_72143_",
  "_72144_",
  "_72145_",
  "_72146_",
  "_72147_",
  "_72148_",
  "_72149_",
  "_72150_",
  "_72151_",
  "_72152_",
  "_72153_",
  "_72154_",
  "_72155_",
  "_72156_",
  "_72157_",
  "_72158_",
  "_72162_",
  "_72163_",
  "_72165_",
  "_72167_",
  "_72168_",
  "_72170_",
  "_72171_",
  "_72172_",
  "_72173_",
  "_72174_",
  "_72175_",
  "_72176_",
  "_72177_",
  "_72178_",
  "_72179_",
  "_72180_",
  "_72181_",
  "_72182_",
  "_72183_",
  "_72184_",
  "_72185_",
  "_72186_",
  "_72187_",
  "_72188_",
  "_72189_",
  "_72190_",
  "_72191_",
  "_72192_",
  "_72193_",
  "_72194_",
  "_72195_",
  "_72196_",
  "_72197_",
  "_72198_",
  "_72199_",
  "_72200_",
  "_72201_",
  "_72202_",
  "_72203_",
  "_72204_",
  "_72209_",
  "_72210_",
  "_72211_",
  "_72212_",
  "_72213_",
  "_72214_",
  "_72215_",
  "_72216_",
  "_72217_",
  "_72218_",
  "_72219_",
  "_72220_",
  "_72221_",
  "_72222_",
  "_72223_",
  "_72224_",
  "_72225_",
  "_72226_",
  "_72227_",
  "_72228_",
  "_72229_",
  "_72230_",
  "_72231_",
  "_72232_",
  "_72233_",
  "_72234_",
  "_72235_",
  "_72236_",
  "_72240_",
  "_72241_",
  "_72242_",
  "_72243_",
  "_72248_",
  "_72249_",
  "_72251_",
  "_72252_",
  "_72253_",
  "_72254_",
  "_72255_",
  "_72260_",
  "_72261_",
  "_72262_",
  "_72263_",
  "_72264_",
  "_72265_",
  "_72266_",
  "_72267_",
  "_72268_",
  "_72269_",
  "_72270_",
  "_72271_",
  "_72272_",
  "_72273_",
  "_72274_",
  "_72275_",
  "_72276_",
  "_72277_",
  "_72278_",
  "_72279_",
  "_72280_",
  "_72281_",
  "_72282_",
  "_72283_",
  "_72289_",
  "_72294_",
  "_72297_",
  "_72301_",
  "_72304_",
  "_72305_",
  "_72307_",
  "_72308_",
  "_72311_",
  "_72312_",
  "_72313_",
  "_72314_",
  "_72315_",
  "_72316_",
  "_72317_",
  "_72318_",
  "_72319_",
  "_72320_",
  "_72321_",
  "_72322_",
  "_72323_",
  "_72324_",
  "_72325_",
  "_72326_",
  "_72327_",
  "_72328_",
  "_72329_",
  "_72330_",
  "_72331_",
  "_72336_",
  "_72337_",
  "_72338_",
  "_72339_",
  "_72340_",
  "_72341_",
  "_72342_",
  "_72343_",
  "_72344_",
  "_72345_",
  "_72346_",
  "_72347_",
  "_72348_",
  "_72349_",
  "_72350_",
  "_72354_",
  "_72355_",
  "_72356_",
  "_72357_",
  "_72358_",
  "_72359_",
  "_72360_",
  "_72361_",
  "_72362_",
  "_72363_",
  "_72364_",
  "_72365_",
  "_72366_",
  "_72367_",
  "_72368_",
  "_72369_",
  "_72370_",
  "_72375_",
  "_72376_",
  "_72377_",
  "_72379_",
  "_72380_",
  "_72381_",
  "_72382_",
  "_72383_",
  "_72390_",
  "_72391_",
  "_72392_",
  "_72395_",
  "_72396_",
  "_72397_",
  "_72398_",
  "_72399_",
  "_72400_",
  "_72401_",
  "_72402_",
  "_72403_",
  "_72404_",
  "_72405_",
  "_72406_",
  "_72407_",
  "_72408_",
  "_72409_",
  "_72410_",
  "_72411_",
  "_72412_",
  "_72413_",
  "_72414_",
  "_72417_",
  "_72418_",
  "_72419_",
  "_72420_",
  "_72421_",
  "_72422_",
  "_72423_",
  "_72424_",
  "_72425_",
  "_72426_",
  "_72427_",
  "_72428_",
  "_72429_",
  "_72431_",
  "_72432_",
  "_72433_",
  "_72434_",
  "_72435_",
  "_72436_",
  "_72443_",
  "_72444_",
  "_72445_",
  "_72447_",
  "_72448_",
  "_72449_",
  "_72450_",
  "_72451_",
  "_72452_",
  "_72453_",
  "_72458_",
  "_72459_",
  "_72460_",
  "_72461_",
  "_72462_",
  "_72463_",
  "_72464_",
  "_72465_",
  "_72466_",
  "_72467_",
  "_72468_",
  "_72469_",
  "_72470_",
  "_72471_",
  "_72472_",
  "_72473_",
  "_72474_",
  "_72475_",
  "_72476_",
  "_72477_",
  "_72478_",
  "_72479_",
  "_72480_",
  "_72481_",
  "_72482_",
  "_72483_",
  "_72484_",
  "_72485_",
  "_72486_",
  "_72487_",
  "_72488_",
  "_72490_",
  "_72492_",
  "_72493_",
  "_72494_",
  "_72495_",
  "_72502_",
  "_72503_",
  "_72504_",
  "_72505_",
  "_72506_",
  "_72509_",
  "_72510_",
  "_72511_",
  "_72512_",
  "_72513_",
  "_72515_",
  "_72516_",
  "_72517_",
  "_72518_",
  "_72519_",
  "_72520_",
  "_72521_",
  "_72522_",
  "_72523_",
  "_72524_",
  "_72525_",
  "_72526_",
  "_72527_",
  "_72528_",
  "_72529_",
  "_72530_",
  "_72531_",
  "_72532_",
  "_72533_",
  "_72534_",
  "_72535_",
  "_72536_",
  "_72537_",
  "_72538_",
  "_72539_",
  "_72540_",
  "_72541_",
  "_72542_",
  "_72543_",
  "_72544_",
  "_72545_",
  "_72546_",
  "_72547_",
  "_72548_",
  "_72549_",
  "_72550_",
  "_72551_",
  "_72552_",
  "_72553_",
  "_72555_",
  "_72556_",
  "_72557_",
  "_72558_",
  "_72559_",
  "_72560_",
  "_72561_",
  "_72562_",
  "_72563_",
  "_72564_",
  "_72565_",
  "_72566_",
  "_72567_",
  "_72569_",
  "_72570_",
  "_72571_",
  "_72572_",
  "_72573_",
  "_72574_",
  "_72575_",
  "_72576_",
  "_72577_",
  "_72579_",
  "_72580_",
  "_72581_",
  "_72582_",
  "_72583_",
  "_72584_",
  "_72585_",
  "_72586_",
  "_72587_",
  "_72590_",
  "_72592_",
  "_72593_",
  "_72599_",
  "_72600_",
  "_72601_",
  "_72602_",
  "_72603_",
  "_72604_",
  "_72607_",
  "_72608_",
  "_72609_",
  "_72611_",
  "_72612_",
  "_72613_",
  "_72614_",
  "_72615_",
  "_72618_",
  "_72621_",
  "_72622_",
  "_72627_",
  "_72628_",
  "_72629_",
  "_72630_",
  "_72631_",
  "_72632_",
  "_72633_",
  "_72634_",
  "_72635_",
  "_72636_",
  "_72637_",
  "_72638_",
  "_72646_",
  "_72647_",
  "_72648_",
  "_72649_",
  "_72650_",
  "_72651_",
  "_72652_",
  "_72655_",
  "_72660_",
  "_72661_",
  "_72662_",
  "_72663_",
  "_72664_",
  "_72665_",
  "_72666_",
  "_72667_",
  "_72668_",
  "_72669_",
  "_72670_",
  "_72671_",
  "_72672_",
  "_72673_",
  "_72674_",
  "_72675_",
  "_72676_",
  "_72677_",
  "_72678_",
  "_72679_",
  "_72680_",
  "_72681_",
  "_72682_",
  "_72683_",
  "_72684_",
  "_72685_",
  "_72686_",
  "_72687_",
  "_72688_",
  "_72691_",
  "_72692_",
  "_72693_",
  "_72694_",
  "_72695_",
  "_72696_",
  "_72703_",
  "_72704_",
  "_72705_",
  "_72707_",
  "_72708_",
  "_72710_",
  "_72711_",
  "_72712_",
  "_72713_",
  "_72714_",
  "_72719_",
  "_72720_",
  "_72721_",
  "_72722_",
  "_72723_",
  "_72724_",
  "_72725_",
  "_72726_",
  "_72727_",
  "_72728_",
  "_72729_",
  "_72730_",
  "_72731_",
  "_72732_",
  "_72733_",
  "_72734_",
  "_72735_",
  "_72736_",
  "_72737_",
  "_72738_",
  "_72739_",
  "_72740_",
  "_72741_",
  "_72742_",
  "_72743_",
  "_72744_",
  "_72745_",
  "_72746_",
  "_72747_",
  "_72748_",
  "_72749_",
  "_72750_",
  "_72751_",
  "_72752_",
  "_72757_",
  "_72758_",
  "_72759_",
  "_72760_",
  "_72761_",
  "_72763_",
  "_72764_",
  "_72766_",
  "_72767_",
  "_72768_",
  "_72769_",
  "_72770_",
  "_72771_",
  "_72772_",
  "_72773_",
  "_72774_",
  "_72775_",
  "_72776_",
  "_72777_",
  "_72778_",
  "_72779_",
  "_72780_",
  "_72781_",
  "_72782_",
  "_72783_",
  "_72784_",
  "_72785_",
  "_72786_",
  "_72787_",
  "_72788_",
  "_72789_",
  "_72790_",
  "_72791_",
  "_72792_",
  "load_slew9971",
  "place3257",
  "place3273",
  "place3278",
  "place3279",
  "place3620",
  "place4103",
  "place4104",
  "place5596",
  "place5838",
  "place5849",
  "place5878",
  "place5879",
  "place5880",
  "place5884",
  "place5904",
  "place5964",
  "place6191",
  "wire9972",
]
