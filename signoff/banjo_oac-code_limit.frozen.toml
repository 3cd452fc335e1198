# Start cells that the ECO removed or moved, written by scripts/frozen_except.py from build/code_limit/start.def
# and build/code_limit/final.def: 727 removed, 0 resized and moved, 0 moved;
# 1578 cells were added.
[frozen]
reason = "removed (727): the old cones of the changed endpoints, swept once they drove nothing"
except = [
  # removed: the old cones of the changed endpoints, swept once they drove nothing
  "_13593_",
  "_13594_",
  "_13597_",
  "_13718_",
  "_13749_",
  "_13760_",
  "_13770_",
  "_13771_",
  "_13773_",
  "_13774_",
  "_13820_",
  "_13822_",
  "_13823_",
  "_13824_",
  "_13832_",
  "_13834_",
  "_13836_",
  "_13841_",
  "_13844_",
  "_13845_",
  "_13846_",
  "_13849_",
  "_13853_",
  "_13854_",
  "_13855_",
  "_13861_",
  "_13864_",
  "_13868_",
  "_13870_",
  "_13871_",
  "_13872_",
  "_13873_",
  "_13874_",
  "_13875_",
  "_13878_",
  "_13879_",
  "_13883_",
  "_13884_",
  "_13885_",
  "_13893_",
  "_13898_",
  "_13901_",
  "_13902_",
  "_13903_",
  "_13904_",
  "_13909_",
  "_13913_",
  "_13914_",
  "_13918_",
  "_13921_",
  "_13922_",
  "_13925_",
  "_13929_",
  "_13931_",
  "_13932_",
  "_13933_",
  "_13935_",
  "_13936_",
  "_13937_",
  "_13943_",
  "_13946_",
  "_13948_",
  "_13949_",
  "_13951_",
  "_13952_",
  "_13953_",
  "_13956_",
  "_13960_",
  "_13961_",
  "_13962_",
  "_13964_",
  "_13965_",
  "_13966_",
  "_13967_",
  "_13968_",
  "_13969_",
  "_13970_",
  "_13971_",
  "_13972_",
  "_13973_",
  "_13974_",
  "_13975_",
  "_13976_",
  "_13977_",
  "_13978_",
  "_13979_",
  "_13980_",
  "_13981_",
  "_13982_",
  "_13983_",
  "_13984_",
  "_13985_",
  "_13986_",
  "_13987_",
  "_13988_",
  "_13989_",
  "_13990_",
  "_13991_",
  "_13993_",
  "_13994_",
  "_13995_",
  "_13996_",
  "_13997_",
  "_13998_",
  "_13999_",
  "_14000_",
  "_14001_",
  "_14002_",
  "_14003_",
  "_14004_",
  "_14005_",
  "_14006_",
  "_14007_",
  "_14008_",
  "_14009_",
  "_14010_",
  "_14011_",
  "_14012_",
  "_14013_",
  "_14014_",
  "_14015_",
  "_14016_",
  "_14017_",
  "_14019_",
  "_14020_",
  "_14021_",
  "_14022_",
  "_14023_",
  "_14024_",
  "_14025_",
  "_14026_",
  "_14027_",
  "_14028_",
  "_14029_",
  "_14030_",
  "_14031_",
  "_14032_",
  "_14033_",
  "_14034_",
  "_14035_",
  "_14036_",
  "_14037_",
  "_14038_",
  "_14039_",
  "_14040_",
  "_14041_",
  "_14042_",
  "_14043_",
  "_14044_",
  "_14045_",
  "_14046_",
  "_14047_",
  "_14048_",
  "_14049_",
  "_14050_",
  "_14051_",
  "_14052_",
  "_14053_",
  "_14054_",
  "_14055_",
  "_14056_",
  "_14057_",
  "_14058_",
  "_14059_",
  "_14060_",
  "_14061_",
  "_14062_",
  "_14063_",
  "_14065_",
  "_14066_",
  "_14067_",
  "_14068_",
  "_14069_",
  "_14070_",
  "_14071_",
  "_14072_",
  "_14073_",
  "_14074_",
  "_14075_",
  "_14076_",
  "_14077_",
  "_14078_",
  "_14079_",
  "_14080_",
  "_14081_",
  "_14082_",
  "_14083_",
  "_14084_",
  "_14085_",
  "_14086_",
  "_14087_",
  "_14088_",
  "_14089_",
  "_14090_",
  "_14091_",
  "_14092_",
  "_14093_",
  "_14094_",
  "_14095_",
  "_14096_",
  "_14097_",
  "_14098_",
  "_14099_",
  "_14100_",
  "_14101_",
  "_14102_",
  "_14103_",
  "_14104_",
  "_14105_",
  "_14106_",
  "_14107_",
  "_14108_",
  "_14109_",
  "_14110_",
  "_14111_",
  "_14112_",
  "_14113_",
  "_14114_",
  "_14116_",
  "_14117_",
  "_14120_",
  "_14121_",
  "_14122_",
  "_14123_",
  "_14124_",
  "_14125_",
  "_14126_",
  "_14127_",
  "_14128_",
  "_14129_",
  "_14130_",
  "_14131_",
  "_14132_",
  "_14133_",
  "_14134_",
  "_14135_",
  "_14136_",
  "_14137_",
  "_14138_",
  "_14139_",
  "_14140_",
  "_14141_",
  "_14142_",
  "_14143_",
  "_14144_",
  "_14145_",
  "_14146_",
  "_14147_",
  "_14148_",
  "_14149_",
  "_14150_",
  "_14151_",
  "_14152_",
  "_14153_",
  "_14154_",
  "_14155_",
  "_14156_",
  "_14157_",
  "_14158_",
  "_14159_",
  "_14160_",
  "_14161_",
  "_14162_",
  "_14163_",
  "_14164_",
  "_14165_",
  "_14166_",
  "_14167_",
  "_14168_",
  "_14169_",
  "_14170_",
  "_14171_",
  "_14172_",
  "_14173_",
  "_14174_",
  "_14175_",
  "_14176_",
  "_14177_",
  "_14178_",
  "_14179_",
  "_14180_",
  "_14181_",
  "_14182_",
  "_14183_",
  "_14184_",
  "_14185_",
  "_14186_",
  "_14187_",
  "_14188_",
  "_14189_",
  "_14190_",
  "_14191_",
  "_14192_",
  "_14193_",
  "_14194_",
  "_14195_",
  "_14196_",
  "_14197_",
  "_14198_",
  "_14199_",
  "_14200_",
  "_14203_",
  "_14204_",
  "_14205_",
  "_14206_",
  "_14207_",
  "_14208_",
  "_14209_",
  "_14210_",
  "_14211_",
  "_14212_",
  "_14213_",
  "_14214_",
  "_14215_",
  "_14216_",
  "_14217_",
  "_14218_",
  "_14219_",
  "_14220_",
  "_14221_",
  "_14222_",
  "_14223_",
  "_14224_",
  "_14225_",
  "_14226_",
  "_14227_",
  "_14228_",
  "_14229_",
  "_14230_",
  "_14231_",
  "_14233_",
  "_14234_",
  "_14239_",
  "_14240_",
  "_14241_",
  "_14242_",
  "_14243_",
  "_14244_",
  "_14245_",
  "_14250_",
  "_14251_",
  "_14252_",
  "_14253_",
  "_14254_",
  "_14255_",
  "_14258_",
  "_14259_",
  "_14260_",
  "_14261_",
  "_14262_",
  "_14263_",
  "_14264_",
  "_14265_",
  "_14266_",
  "_14267_",
  "_14268_",
  "_14269_",
  "_14270_",
  "_14271_",
  "_14272_",
  "_14273_",
  "_14274_",
  "_14275_",
  "_14276_",
  "_14277_",
  "_14278_",
  "_14279_",
  "_14280_",
  "_14281_",
  "_14282_",
  "_14283_",
  "_14284_",
  "_14285_",
  "_14286_",
  "_14287_",
  "_14288_",
  "_14289_",
  "_14290_",
  "_14291_",
  "_14292_",
  "_14293_",
  "_14294_",
  "_14295_",
  "_14296_",
  "_14297_",
  "_14298_",
  "_14299_",
  "_14300_",
  "_14301_",
  "_14302_",
  "_14303_",
  "_14304_",
  "_14305_",
  "_14306_",
  "_14307_",
  "_17656_",
  "_17659_",
  "_17667_",
  "_17668_",
  "_17670_",
  "_17671_",
  "_17674_",
  "_17675_",
  "_17678_",
  "_17679_",
  "_17680_",
  "_17681_",
  "_17683_",
  "_17684_",
  "_17685_",
  "_17686_",
  "_17687_",
  "_17688_",
  "_17690_",
  "_17691_",
  "_17692_",
  "_17693_",
  "_17695_",
  "_17696_",
  "_17697_",
  "_17698_",
  "_17699_",
  "_17700_",
  "_17702_",
  "_17703_",
  "_17704_",
  "_17705_",
  "_17706_",
  "_17707_",
  "_17709_",
  "_17710_",
  "_17711_",
  "_17712_",
  "_17713_",
  "_17714_",
  "_17716_",
  "_17717_",
  "_17719_",
  "_17720_",
  "_17721_",
  "_17722_",
  "_17724_",
  "_17725_",
  "_17726_",
  "_17727_",
  "_17729_",
  "_17730_",
  "_17731_",
  "_17732_",
  "_17733_",
  "_17734_",
  "_17735_",
  "_17736_",
  "_17737_",
  "_17738_",
  "_17739_",
  "_17740_",
  "_17744_",
  "_17745_",
  "_17749_",
  "_17750_",
  "_17754_",
  "_17755_",
  "_17756_",
  "_17757_",
  "_17760_",
  "_17761_",
  "_17762_",
  "_17763_",
  "_17764_",
  "_17765_",
  "_17766_",
  "_17767_",
  "_17768_",
  "_17769_",
  "_17770_",
  "_17771_",
  "_17772_",
  "_17773_",
  "_17775_",
  "_17776_",
  "_17777_",
  "_17778_",
  "_17779_",
  "_17780_",
  "_17782_",
  "_17783_",
  "_17784_",
  "_17785_",
  "_17786_",
  "_17787_",
  "_17788_",
  "_17789_",
  "_17790_",
  "_17791_",
  "_17792_",
  "_17793_",
  "_17794_",
  "_17795_",
  "_17796_",
  "_17797_",
  "_17798_",
  "_17799_",
  "_17800_",
  "_17801_",
  "_17802_",
  "_17803_",
  "_17804_",
  "_17805_",
  "_17806_",
  "_17807_",
  "_17809_",
  "_17810_",
  "_17811_",
  "_17812_",
  "_17813_",
  "_17814_",
  "_17816_",
  "_17817_",
  "_17819_",
  "_17820_",
  "_17822_",
  "_17824_",
  "_17825_",
  "_17826_",
  "_17827_",
  "_17828_",
  "_17829_",
  "_17832_",
  "_17833_",
  "_17836_",
  "_17837_",
  "_17838_",
  "_17839_",
  "_17841_",
  "_17842_",
  "_17843_",
  "_17844_",
  "_17845_",
  "_17846_",
  "_17847_",
  "_17848_",
  "_17849_",
  "_17850_",
  "_17851_",
  "_17852_",
  "_17854_",
  "_17855_",
  "_17857_",
  "_17858_",
  "_17859_",
  "_17860_",
  "_17861_",
  "_17862_",
  "_17863_",
  "_17864_",
  "_17865_",
  "_17866_",
  "_17867_",
  "_17868_",
  "_17869_",
  "_17870_",
  "_17871_",
  "_17872_",
  "_17873_",
  "_17874_",
  "_17875_",
  "_17876_",
  "_17877_",
  "_17878_",
  "_17879_",
  "_17880_",
  "_17882_",
  "_17883_",
  "_17886_",
  "_17887_",
  "_17889_",
  "_17890_",
  "_17893_",
  "_17895_",
  "_17896_",
  "_17898_",
  "_17899_",
  "_17900_",
  "_17901_",
  "_17902_",
  "_17903_",
  "_17904_",
  "_17905_",
  "_17906_",
  "_17907_",
  "_17909_",
  "_17910_",
  "_17913_",
  "_17914_",
  "_17915_",
  "_17916_",
  "_17917_",
  "_17918_",
  "_17920_",
  "_17921_",
  "_17923_",
  "_17924_",
  "_17925_",
  "_17926_",
  "_17928_",
  "_17929_",
  "_17931_",
  "_17932_",
  "_17934_",
  "_17935_",
  "_17936_",
  "_17937_",
  "_17939_",
  "_17940_",
  "_17941_",
  "_17942_",
  "_17943_",
  "_17944_",
  "_17946_",
  "_17947_",
  "_17948_",
  "_17949_",
  "_17950_",
  "_17951_",
  "_17954_",
  "_17955_",
  "_17957_",
  "_17958_",
  "_17959_",
  "_17960_",
  "_17961_",
  "_25305_",
  "_25308_",
  "_25309_",
  "_25318_",
  "_25319_",
  "_25320_",
  "_25323_",
  "_25324_",
  "fanout12901",
  "fanout12919",
  "fanout8363",
  "rebuffer11083",
  "rebuffer11084",
  "rebuffer11086",
  "rebuffer11088",
  "rebuffer11089",
  "rebuffer5126",
  "rebuffer5127",
  "rebuffer5128",
  "rebuffer5130",
  "rebuffer5132",
  "rebuffer5133",
  "rebuffer5137",
  "rebuffer5138",
  "rebuffer6299",
  "rebuffer6300",
  "rebuffer6301",
  "rebuffer6318",
  "rebuffer6319",
  "rebuffer6320",
  "rebuffer6334",
  "rebuffer6335",
  "rebuffer6336",
  "rebuffer6337",
  "rebuffer6349",
  "rebuffer6350",
  "rebuffer6351",
  "rebuffer6352",
  "rebuffer6353",
  "rebuffer6354",
  "rebuffer6366",
  "rebuffer6367",
  "rebuffer6368",
  "rebuffer6369",
  "rebuffer6370",
  "rebuffer6371",
  "rebuffer6374",
  "rebuffer6375",
  "rebuffer6456",
  "rebuffer6457",
  "rebuffer6458",
  "rebuffer6459",
  "rebuffer6460",
  "rebuffer6461",
  "rebuffer6462",
  "rebuffer6463",
  "rebuffer6464",
  "rebuffer6465",
  "rebuffer7386",
  "rebuffer7550",
  "rebuffer7551",
  "rebuffer7552",
  "rebuffer7553",
  "rebuffer7554",
  "rebuffer7555",
  "rebuffer7556",
  "rebuffer7557",
  "rebuffer7558",
  "rebuffer7559",
  "rebuffer7561",
  "rebuffer7562",
  "rebuffer7603",
  "rebuffer7743",
  "rebuffer7968",
  "rebuffer9085",
  "rebuffer9086",
  "rebuffer9087",
  "rebuffer9088",
  "rebuffer9089",
  "rebuffer9090",
  "rebuffer9091",
  "rebuffer9092",
  "rebuffer9093",
  "rebuffer9094",
  "rebuffer9095",
  "rebuffer9096",
  "rebuffer9207",
  "rebuffer9208",
  "rebuffer9209",
  "rebuffer9241",
  "rebuffer9243",
  "remap9163",
  "remap9164",
  "remap9165",
  "remap9166",
]
