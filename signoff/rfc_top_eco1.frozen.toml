# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's stages; do not edit
[frozen]
start = "build/rfc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# 215 cells of the old cones, left driving nothing by the patch
except = [
  "_13297_",
  "_16206_",
  "_16211_",
  "_16212_",
  "_16213_",
  "_16214_",
  "_16215_",
  "_16216_",
  "_16217_",
  "_16219_",
  "_16220_",
  "_16221_",
  "_16224_",
  "_16226_",
  "_16227_",
  "_16228_",
  "_16231_",
  "_16232_",
  "_16240_",
  "_16241_",
  "_16243_",
  "_16245_",
  "_16246_",
  "_16249_",
  "_16250_",
  "_16252_",
  "_16253_",
  "_16256_",
  "_16257_",
  "_16259_",
  "_16260_",
  "_16263_",
  "_16264_",
  "_16267_",
  "_16268_",
  "_16270_",
  "_16271_",
  "_16274_",
  "_16275_",
  "_16277_",
  "_16278_",
  "_16279_",
  "_16280_",
  "_16282_",
  "_16536_",
  "_16552_",
  "_16558_",
  "_16565_",
  "_16577_",
  "_16578_",
  "_16584_",
  "_16585_",
  "_16596_",
  "_16603_",
  "_16604_",
  "_16605_",
  "_16606_",
  "_16822_",
  "_16823_",
  "_16824_",
  "_16825_",
  "_16826_",
  "_16827_",
  "_16828_",
  "_16829_",
  "_16830_",
  "_16831_",
  "_16832_",
  "_16893_",
  "_16894_",
  "_16895_",
  "_16896_",
  "_16897_",
  "_16898_",
  "_16899_",
  "_16902_",
  "_16903_",
  "_16904_",
  "_16905_",
  "_16906_",
  "_16907_",
  "_16908_",
  "_16909_",
  "_16910_",
  "_16911_",
  "_16912_",
  "_16913_",
  "_16914_",
  "_16915_",
  "_16916_",
  "_16917_",
  "_16918_",
  "_16919_",
  "_16920_",
  "_16921_",
  "_16922_",
  "_16923_",
  "_16924_",
  "_16925_",
  "_16926_",
  "_16927_",
  "_16928_",
  "_16929_",
  "_16930_",
  "_16931_",
  "_16932_",
  "_16933_",
  "_16934_",
  "_16935_",
  "_16936_",
  "_16937_",
  "_16938_",
  "_16939_",
  "_16940_",
  "_16941_",
  "_16942_",
  "_16943_",
  "_16944_",
  "_16945_",
  "_16946_",
  "_16947_",
  "_16948_",
  "_16949_",
  "_16950_",
  "_16951_",
  "_16952_",
  "_16953_",
  "_16954_",
  "_16955_",
  "_16957_",
  "_16958_",
  "_16959_",
  "_16960_",
  "_16961_",
  "_16962_",
  "_16963_",
  "_16964_",
  "_16965_",
  "_16966_",
  "_16967_",
  "_16968_",
  "_16969_",
  "_16970_",
  "_16971_",
  "_16972_",
  "_16973_",
  "_16974_",
  "_16975_",
  "_16976_",
  "_16977_",
  "_16978_",
  "_16979_",
  "_16980_",
  "_16981_",
  "_16982_",
  "_16983_",
  "_16984_",
  "_16985_",
  "_16986_",
  "_16987_",
  "_16988_",
  "_16989_",
  "_16990_",
  "_16991_",
  "_16992_",
  "_16993_",
  "_16994_",
  "_16995_",
  "_16996_",
  "_16997_",
  "_16998_",
  "_16999_",
  "_17000_",
  "_17001_",
  "_17002_",
  "_17003_",
  "_17004_",
  "_17005_",
  "_17006_",
  "_17007_",
  "_17008_",
  "_17009_",
  "_17010_",
  "_17011_",
  "_17012_",
  "_17013_",
  "_17014_",
  "_17015_",
  "_17016_",
  "_17017_",
  "_17018_",
  "_17019_",
  "_17020_",
  "_17021_",
  "_17022_",
  "_17023_",
  "_17024_",
  "_17025_",
  "_17026_",
  "_17027_",
  "_24588_",
  "_24589_",
  "_24590_",
  "_24591_",
  "_24592_",
  "_24593_",
  "_24594_",
  "_24595_",
  "_24596_",
  "_24597_",
  "_24598_",
  "_24599_",
  "_24600_",
  "place4371",
  "place4976",
]
reason = "the old fan-in cones of the changed registers and of the slices' hold pins drive nothing once the patch is in and are removed"
