# ============================================================================
# marjoram_ipf_eco.frozen.toml : frozen layout of release 1.1 against release 1.0, revision A
# ============================================================================
# Written by scripts/eco_except.py from the ECO's cell record (make
# eco-except ECO=1 ECO_EXCEPT_WRITE=--write). The ECO adds the
# patch's gates and the buffers that its repair needed, all named eco_*,
# which no kept item forbids, and removes the 1810 gates of release 1.0
# listed below, which fed only the changed pins. It resizes 0 and
# moves 0 cells of release 1.0.

[frozen]
start  = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the push-serial fix: the gates of release 1.0 whose only loads were the changed pins are removed"
except = [
  "_081678_", "_081687_", "_081692_", "_081699_", "_081706_", "_081710_",
  "_081733_", "_082350_", "_082352_", "_082355_", "_082360_", "_082697_",
  "_082727_", "_082728_", "_082729_", "_082730_", "_083249_", "_083356_",
  "_083357_", "_083360_", "_083361_", "_083365_", "_083366_", "_083367_",
  "_083369_", "_083370_", "_083371_", "_083372_", "_083374_", "_083375_",
  "_083376_", "_083378_", "_083391_", "_083393_", "_083394_", "_083395_",
  "_083517_", "_083521_", "_083523_", "_083528_", "_083529_", "_083533_",
  "_083534_", "_083535_", "_083538_", "_083541_", "_083542_", "_083546_",
  "_083551_", "_083552_", "_083553_", "_083559_", "_083565_", "_083572_",
  "_083578_", "_083579_", "_083580_", "_083583_", "_083584_", "_083585_",
  "_083586_", "_083588_", "_083589_", "_083595_", "_083598_", "_083601_",
  "_083608_", "_083609_", "_083615_", "_083623_", "_083626_", "_083628_",
  "_083632_", "_083633_", "_083636_", "_083637_", "_083641_", "_083642_",
  "_083643_", "_083644_", "_083650_", "_083654_", "_083655_", "_083656_",
  "_083657_", "_083658_", "_083659_", "_083661_", "_083662_", "_083664_",
  "_083665_", "_083666_", "_083667_", "_083669_", "_083673_", "_083674_",
  "_083677_", "_083679_", "_083681_", "_083682_", "_083684_", "_083686_",
  "_083687_", "_083689_", "_083693_", "_083694_", "_084630_", "_084632_",
  "_084643_", "_084645_", "_093436_", "_093437_", "_093440_", "_093441_",
  "_093442_", "_093443_", "_093444_", "_093445_", "_093446_", "_093450_",
  "_093451_", "_093458_", "_093459_", "_093464_", "_093472_", "_093476_",
  "_093486_", "_093487_", "_093488_", "_093489_", "_093494_", "_093495_",
  "_093496_", "_093500_", "_093501_", "_093502_", "_093503_", "_093504_",
  "_093509_", "_093513_", "_093514_", "_093515_", "_093516_", "_093517_",
  "_093522_", "_093542_", "_093543_", "_093544_", "_093546_", "_093547_",
  "_093548_", "_093549_", "_093554_", "_093555_", "_093560_", "_093567_",
  "_093568_", "_093569_", "_093570_", "_093571_", "_093576_", "_093577_",
  "_093580_", "_093581_", "_093582_", "_093583_", "_093588_", "_093589_",
  "_093590_", "_093716_", "_093723_", "_093731_", "_093732_", "_094518_",
  "_094519_", "_094520_", "_094533_", "_094627_", "_095111_", "_095137_",
  "_095142_", "_095143_", "_095144_", "_095149_", "_095155_", "_095156_",
  "_095157_", "_095158_", "_095163_", "_095164_", "_095186_", "_095187_",
  "_095188_", "_095305_", "_095306_", "_095307_", "_095397_", "_095404_",
  "_095434_", "_095546_", "_095571_", "_095586_", "_095605_", "_095606_",
  "_095607_", "_095612_", "_095613_", "_095618_", "_095631_", "_095632_",
  "_095633_", "_095641_", "_095646_", "_095647_", "_095648_", "_095661_",
  "_095662_", "_095663_", "_095669_", "_095670_", "_095676_", "_095687_",
  "_095688_", "_095689_", "_095690_", "_095699_", "_095700_", "_095701_",
  "_095705_", "_095706_", "_095707_", "_095712_", "_095714_", "_095715_",
  "_095719_", "_095736_", "_095737_", "_095739_", "_095740_", "_095741_",
  "_095742_", "_095794_", "_095795_", "_095796_", "_095800_", "_095801_",
  "_095802_", "_095998_", "_096100_", "_096102_", "_096105_", "_096107_",
  "_096110_", "_097061_", "_097072_", "_097192_", "_097193_", "_097194_",
  "_097196_", "_097198_", "_097210_", "_097226_", "_097234_", "_097323_",
  "_097324_", "_097326_", "_097327_", "_097328_", "_097329_", "_097330_",
  "_097331_", "_097332_", "_097333_", "_097334_", "_097335_", "_097336_",
  "_097337_", "_097338_", "_097339_", "_097340_", "_097341_", "_097354_",
  "_097355_", "_097356_", "_097357_", "_097358_", "_097359_", "_097360_",
  "_097361_", "_097362_", "_097368_", "_097369_", "_097370_", "_097371_",
  "_097372_", "_097373_", "_097374_", "_097375_", "_097376_", "_097377_",
  "_097378_", "_097379_", "_097380_", "_097381_", "_097382_", "_097383_",
  "_097384_", "_097398_", "_097399_", "_097400_", "_097401_", "_097402_",
  "_097403_", "_097404_", "_097405_", "_097406_", "_097407_", "_097408_",
  "_097409_", "_097410_", "_097411_", "_097412_", "_097413_", "_097414_",
  "_097415_", "_097416_", "_097417_", "_097418_", "_097419_", "_097420_",
  "_097421_", "_097422_", "_097423_", "_097424_", "_097425_", "_097426_",
  "_097427_", "_097428_", "_097429_", "_097430_", "_097431_", "_097432_",
  "_097433_", "_097434_", "_097435_", "_097436_", "_097437_", "_097438_",
  "_097439_", "_097447_", "_097448_", "_097449_", "_097450_", "_097451_",
  "_097452_", "_097453_", "_097454_", "_097455_", "_097456_", "_097457_",
  "_097458_", "_097459_", "_097460_", "_097461_", "_097462_", "_097463_",
  "_097464_", "_097465_", "_097466_", "_097467_", "_097468_", "_097469_",
  "_097470_", "_097471_", "_097472_", "_097473_", "_097474_", "_097475_",
  "_097476_", "_097477_", "_097478_", "_097479_", "_097480_", "_097481_",
  "_097482_", "_097483_", "_097484_", "_097485_", "_097486_", "_097487_",
  "_097488_", "_097489_", "_097490_", "_097491_", "_097492_", "_097493_",
  "_097494_", "_097495_", "_097496_", "_097497_", "_097498_", "_097499_",
  "_097500_", "_097501_", "_097502_", "_097503_", "_097504_", "_097505_",
  "_097506_", "_097507_", "_097508_", "_097509_", "_097510_", "_097511_",
  "_097512_", "_097513_", "_097514_", "_097515_", "_097516_", "_097517_",
  "_097518_", "_097519_", "_097520_", "_097521_", "_097522_", "_097523_",
  "_097524_", "_097525_", "_097526_", "_097527_", "_097528_", "_097529_",
  "_097530_", "_097531_", "_097532_", "_097533_", "_097534_", "_097535_",
  "_097536_", "_097537_", "_097538_", "_097539_", "_097540_", "_097541_",
  "_097542_", "_097543_", "_097544_", "_097545_", "_097546_", "_097547_",
  "_097548_", "_097549_", "_097550_", "_097551_", "_097552_", "_097553_",
  "_097554_", "_097555_", "_097556_", "_097557_", "_097558_", "_097559_",
  "_097560_", "_097561_", "_097562_", "_097563_", "_097564_", "_097565_",
  "_097566_", "_097567_", "_097568_", "_097569_", "_097570_", "_097571_",
  "_097572_", "_097573_", "_097574_", "_097575_", "_097576_", "_099033_",
  "_099863_", "_100192_", "_100193_", "_100194_", "_100195_", "_100196_",
  "_100197_", "_100198_", "_100199_", "_110018_", "_110039_", "_110161_",
  "_110162_", "_110163_", "_110219_", "_110220_", "_110221_", "_110222_",
  "_110238_", "_110239_", "_110240_", "_110241_", "_110242_", "_110304_",
  "_110308_", "_110316_", "_110319_", "_110320_", "_110415_", "_110416_",
  "_110417_", "_110418_", "_110419_", "_110420_", "_110421_", "_110422_",
  "_110423_", "_110424_", "_110425_", "_110426_", "_110428_", "_110429_",
  "_110430_", "_110431_", "_110432_", "_110433_", "_110434_", "_110435_",
  "_110436_", "_110437_", "_110438_", "_110439_", "_110440_", "_110441_",
  "_110442_", "_110443_", "_110444_", "_110445_", "_110447_", "_110448_",
  "_110456_", "_110458_", "_110459_", "_110460_", "_110461_", "_110462_",
  "_110463_", "_110464_", "_110465_", "_110466_", "_110467_", "_110468_",
  "_110469_", "_110470_", "_110471_", "_110472_", "_110473_", "_110474_",
  "_110475_", "_110476_", "_110582_", "_110583_", "_110584_", "_110588_",
  "_110705_", "_110706_", "_110713_", "_110715_", "_110727_", "_110730_",
  "_110731_", "_110732_", "_110733_", "_110736_", "_110737_", "_110738_",
  "_110739_", "_110740_", "_110741_", "_110742_", "_110743_", "_110748_",
  "_110829_", "_110830_", "_110831_", "_110832_", "_110833_", "_110834_",
  "_110835_", "_110836_", "_110837_", "_110838_", "_110839_", "_110840_",
  "_110841_", "_110842_", "_110843_", "_110844_", "_110845_", "_110846_",
  "_110847_", "_110848_", "_110849_", "_110850_", "_110851_", "_110852_",
  "_110853_", "_110854_", "_110855_", "_110856_", "_110857_", "_110858_",
  "_110870_", "_110871_", "_110872_", "_110873_", "_110874_", "_110891_",
  "_110896_", "_110910_", "_110911_", "_110912_", "_110913_", "_110914_",
  "_110915_", "_110916_", "_110917_", "_110918_", "_110919_", "_110920_",
  "_110921_", "_110922_", "_110923_", "_110924_", "_110925_", "_110926_",
  "_110927_", "_110928_", "_110929_", "_111113_", "_111114_", "_111115_",
  "_111116_", "_111117_", "_111118_", "_111119_", "_111120_", "_111121_",
  "_111122_", "_111123_", "_111124_", "_111125_", "_111126_", "_111127_",
  "_111128_", "_111129_", "_111130_", "_111131_", "_111132_", "_111133_",
  "_111134_", "_111135_", "_111136_", "_111137_", "_111138_", "_111139_",
  "_111140_", "_111141_", "_111142_", "_111143_", "_111144_", "_111145_",
  "_111146_", "_111147_", "_111148_", "_111149_", "_111150_", "_111151_",
  "_111152_", "_111153_", "_111154_", "_111155_", "_111156_", "_111157_",
  "_111158_", "_111159_", "_111160_", "_111161_", "_111162_", "_111163_",
  "_111164_", "_111165_", "_111166_", "_111167_", "_111168_", "_111169_",
  "_111170_", "_111171_", "_111172_", "_111173_", "_111174_", "_111175_",
  "_111176_", "_111177_", "_111178_", "_111179_", "_111180_", "_111181_",
  "_111182_", "_111183_", "_111184_", "_111185_", "_111186_", "_111187_",
  "_111188_", "_111189_", "_111190_", "_111191_", "_111192_", "_111193_",
  "_111209_", "_111210_", "_111217_", "_111219_", "_111220_", "_111221_",
  "_111222_", "_111223_", "_111224_", "_111225_", "_111226_", "_111227_",
  "_111228_", "_111229_", "_111230_", "_111231_", "_111232_", "_111233_",
  "_111234_", "_111235_", "_111236_", "_111237_", "_111238_", "_111239_",
  "_111240_", "_111241_", "_111242_", "_111243_", "_111244_", "_111245_",
  "_111246_", "_111247_", "_111248_", "_111254_", "_111257_", "_111259_",
  "_111260_", "_111262_", "_111263_", "_111264_", "_111265_", "_111267_",
  "_111268_", "_111269_", "_111273_", "_111274_", "_111508_", "_111571_",
  "_111581_", "_111582_", "_111583_", "_111584_", "_112170_", "_112171_",
  "_112174_", "_112175_", "_112176_", "_112177_", "_112178_", "_112179_",
  "_112180_", "_112181_", "_112182_", "_112183_", "_112184_", "_112185_",
  "_112186_", "_112187_", "_112188_", "_112189_", "_112190_", "_112191_",
  "_112192_", "_112193_", "_112194_", "_112195_", "_112204_", "_112205_",
  "_112206_", "_112207_", "_112208_", "_112209_", "_112211_", "_112212_",
  "_112213_", "_112214_", "_112215_", "_112216_", "_112217_", "_112218_",
  "_112219_", "_112220_", "_112221_", "_112222_", "_112223_", "_112224_",
  "_112225_", "_112226_", "_112227_", "_112228_", "_112229_", "_112230_",
  "_112231_", "_112232_", "_112233_", "_112234_", "_112235_", "_112236_",
  "_112237_", "_112238_", "_112239_", "_112240_", "_112241_", "_112242_",
  "_112243_", "_112244_", "_112245_", "_112246_", "_112247_", "_112248_",
  "_112249_", "_112250_", "_112251_", "_112252_", "_112253_", "_112254_",
  "_112255_", "_112256_", "_112257_", "_112258_", "_112259_", "_112260_",
  "_112261_", "_112262_", "_112263_", "_112264_", "_112265_", "_112266_",
  "_112267_", "_112268_", "_112269_", "_112270_", "_112271_", "_112272_",
  "_112273_", "_112274_", "_112275_", "_112276_", "_112277_", "_112278_",
  "_112279_", "_112280_", "_112281_", "_112282_", "_112283_", "_112284_",
  "_112285_", "_112286_", "_112287_", "_112288_", "_112289_", "_112290_",
  "_112291_", "_112292_", "_112293_", "_112294_", "_112295_", "_112296_",
  "_112297_", "_112298_", "_112299_", "_112300_", "_112301_", "_112302_",
  "_112303_", "_112304_", "_112305_", "_112306_", "_112307_", "_112308_",
  "_112309_", "_112310_", "_112311_", "_112312_", "_112313_", "_112314_",
  "_112315_", "_112316_", "_112317_", "_112318_", "_112319_", "_112320_",
  "_112321_", "_112322_", "_112323_", "_112324_", "_112325_", "_112326_",
  "_112327_", "_112328_", "_112329_", "_112330_", "_112331_", "_112332_",
  "_112333_", "_112334_", "_112335_", "_112336_", "_112337_", "_112338_",
  "_112339_", "_112340_", "_112341_", "_112899_", "_113531_", "_113532_",
  "_114253_", "_114254_", "_114310_", "_115167_", "_115393_", "_115480_",
  "_119624_", "_119625_", "_119626_", "_119627_", "_119631_", "_119632_",
  "_119690_", "_119709_", "_119710_", "_119711_", "_119712_", "_119713_",
  "_119714_", "_119715_", "_119716_", "_119717_", "_119718_", "_119719_",
  "_119720_", "_119721_", "_119722_", "_119723_", "_119724_", "_119725_",
  "_119726_", "_119727_", "_119728_", "_119729_", "_119730_", "_119731_",
  "_119732_", "_119733_", "_119734_", "_119735_", "_119736_", "_119737_",
  "_119738_", "_119746_", "_119747_", "_119748_", "_119749_", "_119750_",
  "_119751_", "_119752_", "_119753_", "_119754_", "_119755_", "_119758_",
  "_119759_", "_119760_", "_119761_", "_119762_", "_119763_", "_119764_",
  "_119765_", "_119766_", "_119767_", "_119770_", "_119771_", "_119772_",
  "_119773_", "_119774_", "_119775_", "_119776_", "_119777_", "_119778_",
  "_119783_", "_119784_", "_119785_", "_119786_", "_119787_", "_119788_",
  "_119789_", "_119790_", "_119791_", "_119792_", "_119793_", "_119794_",
  "_119795_", "_119796_", "_119797_", "_119798_", "_119799_", "_119800_",
  "_119801_", "_119803_", "_119804_", "_119805_", "_119806_", "_119807_",
  "_119808_", "_119809_", "_119810_", "_119811_", "_119812_", "_119813_",
  "_119814_", "_119815_", "_119816_", "_119817_", "_119818_", "_119819_",
  "_119820_", "_119821_", "_119822_", "_119823_", "_119824_", "_119825_",
  "_119826_", "_119827_", "_119828_", "_119829_", "_119830_", "_119831_",
  "_119832_", "_119833_", "_119834_", "_119835_", "_119836_", "_119837_",
  "_119838_", "_119839_", "_119840_", "_119841_", "_119842_", "_119843_",
  "_119844_", "_119845_", "_119846_", "_119847_", "_119848_", "_119849_",
  "_119850_", "_119851_", "_119852_", "_119853_", "_119854_", "_119855_",
  "_119856_", "_119857_", "_119858_", "_119859_", "_119860_", "_119861_",
  "_119862_", "_119863_", "_119864_", "_119865_", "_119866_", "_119867_",
  "_119868_", "_119869_", "_119870_", "_119937_", "_119938_", "_119939_",
  "_119940_", "_119941_", "_119942_", "_119943_", "_119944_", "_119945_",
  "_119946_", "_119947_", "_119948_", "_119949_", "_119950_", "_119951_",
  "_119952_", "_119953_", "_119954_", "_119955_", "_119956_", "_119957_",
  "_119958_", "_119959_", "_119960_", "_119961_", "_119962_", "_119963_",
  "_119964_", "_119965_", "_119966_", "_119967_", "_119968_", "_119969_",
  "_119970_", "_119971_", "_119972_", "_119973_", "_119974_", "_119975_",
  "_119976_", "_119977_", "_119978_", "_119979_", "_119980_", "_119981_",
  "_119982_", "_119983_", "_119984_", "_119985_", "_119986_", "_119987_",
  "_119988_", "_119989_", "_119990_", "_119991_", "_119992_", "_119993_",
  "_119994_", "_119995_", "_119996_", "_119997_", "_119998_", "_119999_",
  "_120000_", "_120001_", "_120002_", "_120003_", "_120004_", "_120005_",
  "_120006_", "_120007_", "_120008_", "_120009_", "_120010_", "_120011_",
  "_120012_", "_120013_", "_120014_", "_120015_", "_120016_", "_120017_",
  "_120018_", "_120019_", "_120020_", "_120021_", "_120022_", "_120023_",
  "_120024_", "_120025_", "_120026_", "_120027_", "_120028_", "_120029_",
  "_120030_", "_120031_", "_120032_", "_120033_", "_120034_", "_120035_",
  "_120036_", "_120037_", "_120038_", "_120039_", "_120040_", "_120041_",
  "_120042_", "_120043_", "_120044_", "_120045_", "_120046_", "_120047_",
  "_120048_", "_120049_", "_120050_", "_120051_", "_120052_", "_120053_",
  "_120054_", "_120055_", "_120056_", "_120057_", "_120058_", "_120059_",
  "_120060_", "_120061_", "_120062_", "_120063_", "_120064_", "_120065_",
  "_120066_", "_120067_", "_120068_", "_120069_", "_120070_", "_120071_",
  "_120072_", "_120073_", "_120074_", "_120075_", "_120076_", "_120077_",
  "_120078_", "_120079_", "_120080_", "_120081_", "_120082_", "_120083_",
  "_120084_", "_120085_", "_120086_", "_120087_", "_120088_", "_120089_",
  "_120090_", "_120091_", "_120092_", "_120093_", "_120094_", "_120095_",
  "_120096_", "_120097_", "_120098_", "_120099_", "_120100_", "_120101_",
  "_120102_", "_120103_", "_120104_", "_120105_", "_120106_", "_120107_",
  "_120108_", "_120109_", "_120110_", "_120111_", "_120112_", "_120113_",
  "_120114_", "_120115_", "_120116_", "_120117_", "_120118_", "_120119_",
  "_120120_", "_120121_", "_120122_", "_120123_", "_120124_", "_120125_",
  "_120126_", "_120127_", "_120128_", "_120129_", "_120130_", "_120131_",
  "_120132_", "_120133_", "_120134_", "_120135_", "_120136_", "_120137_",
  "_120138_", "_120139_", "_120140_", "_120141_", "_120142_", "_120143_",
  "_120144_", "_120145_", "_120146_", "_120147_", "_120148_", "_120149_",
  "_120150_", "_120151_", "_120152_", "_120153_", "_120154_", "_120155_",
  "_120156_", "_120157_", "_120158_", "_120159_", "_120160_", "_120161_",
  "_120162_", "_120163_", "_120164_", "_120165_", "_120166_", "_120167_",
  "_120168_", "_120358_", "_120359_", "_120360_", "_120361_", "_120362_",
  "_120363_", "_120364_", "_120365_", "_120366_", "_120367_", "_120368_",
  "_120369_", "_120370_", "_120371_", "_120372_", "_120373_", "_120374_",
  "_120375_", "_120376_", "_120377_", "_120378_", "_120379_", "_120380_",
  "_120381_", "_120382_", "_120383_", "_120384_", "_120385_", "_120386_",
  "_120387_", "_120388_", "_120389_", "_120390_", "_120391_", "_120392_",
  "_120393_", "_120394_", "_120395_", "_120396_", "_120397_", "_120398_",
  "_120399_", "_120400_", "_120401_", "_120402_", "_120403_", "_120451_",
  "_120453_", "_120454_", "_120455_", "_120474_", "_120475_", "_120497_",
  "_120498_", "_120499_", "_120500_", "_120501_", "_120502_", "_120503_",
  "_120504_", "_120505_", "_120506_", "_120507_", "_120508_", "_120509_",
  "_120510_", "_120511_", "_120512_", "_120513_", "_120514_", "_120515_",
  "_120516_", "_120517_", "_120518_", "_120905_", "_120906_", "_120912_",
  "_120913_", "_120914_", "_120915_", "_120916_", "_120917_", "_120941_",
  "_121111_", "_121112_", "_121113_", "_121128_", "_121129_", "_121245_",
  "_121246_", "_121254_", "_121255_", "_121257_", "_121258_", "_121259_",
  "_121260_", "_121261_", "_121262_", "_121263_", "_121264_", "_121265_",
  "_121266_", "_121267_", "_121268_", "_121269_", "_121270_", "_121271_",
  "_121272_", "_121273_", "_121275_", "_121276_", "_121277_", "_121324_",
  "_121325_", "_121326_", "_121327_", "_121328_", "_121329_", "_121330_",
  "_121331_", "_121332_", "_121333_", "_121334_", "_121335_", "_121336_",
  "_121337_", "_121344_", "_121904_", "_121905_", "_121906_", "_121925_",
  "_121981_", "_122075_", "_122076_", "_122188_", "_122342_", "_126127_",
  "_126128_", "_126129_", "_126131_", "_126132_", "_126133_", "_126134_",
  "_126152_", "_126447_", "_126448_", "_126498_", "_126516_", "_126517_",
  "_126519_", "_126520_", "_126521_", "_126522_", "_126523_", "_126524_",
  "_126525_", "_126526_", "_126527_", "_126528_", "_126529_", "_126530_",
  "_126531_", "_126532_", "_126534_", "_126535_", "_126536_", "_126537_",
  "_126538_", "_126539_", "_126540_", "_126541_", "_126542_", "_126543_",
  "_126544_", "_126545_", "_126546_", "_126547_", "_126548_", "_126549_",
  "_126550_", "_126551_", "_126552_", "_126553_", "_126554_", "_126555_",
  "_126556_", "_126568_", "_126569_", "_126570_", "_126571_", "_126572_",
  "_126573_", "_126574_", "_126575_", "_126576_", "_126577_", "_126578_",
  "_126579_", "_126580_", "_126581_", "_126582_", "_126583_", "_126584_",
  "_126585_", "_126586_", "_126587_", "_126588_", "_126589_", "_126590_",
  "_126591_", "_126592_", "_126593_", "_126594_", "_126595_", "_126605_",
  "_126606_", "_126607_", "_126608_", "_126609_", "_126610_", "_126652_",
  "_126656_", "_126657_", "_126659_", "_126974_", "_126975_", "_126976_",
  "_126977_", "_126978_", "_126998_", "_126999_", "_127000_", "_127001_",
  "_127002_", "_127019_", "_127790_", "_130871_", "_130879_", "_130882_",
  "_130883_", "_130884_", "_130885_", "_130886_", "_130887_", "_131274_",
  "_131275_", "_131294_", "_131295_", "_131328_", "_131329_", "_131330_",
  "_131695_", "_131696_", "_131724_", "_131725_", "_131726_", "_131727_",
  "_131728_", "_131729_", "_131730_", "_131731_", "_131732_", "_131733_",
  "_131734_", "_131735_", "_131736_", "_131737_", "_131738_", "_131739_",
  "_131740_", "_131741_", "_131742_", "_131743_", "_131744_", "_131745_",
  "_131746_", "_131747_", "_131748_", "_131749_", "_131750_", "_131751_",
  "_131752_", "_131753_", "_131754_", "_131755_", "_131756_", "_131785_",
  "_131786_", "_132131_", "_132132_", "_132133_", "_132134_", "_132135_",
  "_132136_", "_132145_", "_132146_", "_132147_", "_132148_", "_132150_",
  "_132151_", "_132152_", "_132153_", "_132180_", "_132181_", "_132182_",
  "_132183_", "_132184_", "_132185_", "_132186_", "_132187_", "_132188_",
  "_132189_", "_132190_", "_132191_", "_132192_", "_132193_", "_132194_",
  "_132195_", "_132196_", "_132197_", "_132198_", "_132199_", "_132200_",
  "_132201_", "_132576_", "_132577_", "_132578_", "_132579_", "_132943_",
  "_132948_", "_132964_", "_132965_", "_132966_", "_132967_", "_132968_",
  "_132969_", "_132970_", "_132971_", "_132975_", "_133779_", "_133841_",
  "_133842_", "_133843_", "_133844_", "_133845_", "_133846_", "_133847_",
  "_133848_", "_133849_", "_133850_", "_133851_", "_133852_", "_133853_",
  "_133854_", "_133855_", "_133856_", "_133857_", "_133858_", "_133859_",
  "_133860_", "_133861_", "_133903_", "_133904_", "_133905_", "_133906_",
  "_133907_", "_133908_", "_133909_", "_133910_", "_133911_", "_133912_",
  "_133913_", "_133914_", "_133915_", "_133916_", "_133917_", "_133918_",
  "_134021_", "_134022_", "_134023_", "_134024_", "_134025_", "_134026_",
  "_134027_", "_134028_", "_134029_", "_134030_", "_134031_", "_134032_",
  "_134033_", "_134034_", "_134035_", "_134036_", "_134037_", "_134038_",
  "_134039_", "_134040_", "_134323_", "_134324_", "_134325_", "_134326_",
  "_134327_", "_134328_", "_134329_", "_134330_", "_134331_", "_134332_",
  "_134333_", "_134334_", "_134335_", "_134336_", "_134337_", "_134338_",
  "_134339_", "_134340_", "_134341_", "_134342_", "_134350_", "_134351_",
  "_134352_", "_134353_", "_134354_", "_134355_", "_134356_", "_134357_",
  "_134358_", "_134359_", "_134360_", "_134361_", "_134362_", "_134363_",
  "_134364_", "_134365_", "_134366_", "_134367_", "_134368_", "_134369_",
  "_134370_", "_134371_", "load_slew15405", "rebuffer11359", "rebuffer11650", "rebuffer12008",
  "rebuffer12939", "rebuffer12940", "rebuffer162", "rebuffer16542", "rebuffer16589", "rebuffer18009",
  "rebuffer18010", "rebuffer4765", "rebuffer4933", "rebuffer4938", "rebuffer4939", "rebuffer5012",
  "rebuffer5212", "rebuffer5217", "rebuffer5247", "rebuffer5249", "rebuffer5250", "rebuffer5251",
  "rebuffer5252", "rebuffer5253", "rebuffer5275", "rebuffer5325", "rebuffer5344", "rebuffer5381",
  "rebuffer5478", "rebuffer5479", "rebuffer5512", "rebuffer5534", "rebuffer5535", "rebuffer5693",
  "rebuffer5699", "rebuffer5703", "rebuffer5715", "rebuffer6038", "rebuffer6041", "rebuffer9672",
  "rebuffer9673", "rebuffer9674", "remap17137", "remap17166"
]
