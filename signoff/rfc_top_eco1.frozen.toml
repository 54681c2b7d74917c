# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's stages; do not edit
[frozen]
start = "build/rfc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# 205 cells of the old cones, left driving nothing by the patch, then 1301 fillers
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
  "_16914_",
  "_16915_",
  "_16916_",
  "_16917_",
  "_16918_",
  "_16919_",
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
  "_16945_",
  "_16946_",
  "_16947_",
  "_16948_",
  "_16949_",
  "_16950_",
  "_16951_",
  "_16953_",
  "_16954_",
  "_16955_",
  "_16956_",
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
  "_17006_",
  "_17007_",
  "_17008_",
  "_17009_",
  "_17010_",
  "_17011_",
  "_17012_",
  "_17013_",
  "_17014_",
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
  "FILLER_303_2260",
  "FILLER_303_2262",
  "FILLER_303_2264",
  "FILLER_303_2266",
  "FILLER_303_2268",
  "FILLER_303_2270",
  "FILLER_304_2230",
  "FILLER_304_2232",
  "FILLER_304_2234",
  "FILLER_304_2236",
  "FILLER_304_2238",
  "FILLER_304_2240",
  "FILLER_304_2242",
  "FILLER_306_2283",
  "FILLER_306_2285",
  "FILLER_306_2287",
  "FILLER_306_2289",
  "FILLER_306_2291",
  "FILLER_320_2264",
  "FILLER_320_2266",
  "FILLER_320_2268",
  "FILLER_320_2270",
  "FILLER_320_2272",
  "FILLER_325_2492",
  "FILLER_325_2494",
  "FILLER_325_2496",
  "FILLER_325_2498",
  "FILLER_325_2500",
  "FILLER_325_2502",
  "FILLER_329_2439",
  "FILLER_329_2441",
  "FILLER_329_2443",
  "FILLER_329_2445",
  "FILLER_335_2231",
  "FILLER_335_2233",
  "FILLER_335_2235",
  "FILLER_335_2237",
  "FILLER_336_2246",
  "FILLER_336_2248",
  "FILLER_336_2250",
  "FILLER_336_2252",
  "FILLER_338_2333",
  "FILLER_338_2335",
  "FILLER_338_2337",
  "FILLER_340_2304",
  "FILLER_340_2306",
  "FILLER_340_2308",
  "FILLER_340_2310",
  "FILLER_341_2321",
  "FILLER_341_2323",
  "FILLER_341_2325",
  "FILLER_343_2283",
  "FILLER_343_2285",
  "FILLER_343_2287",
  "FILLER_343_2289",
  "FILLER_344_2250",
  "FILLER_344_2252",
  "FILLER_344_2254",
  "FILLER_344_2256",
  "FILLER_344_2258",
  "FILLER_344_2260",
  "FILLER_344_2262",
  "FILLER_344_2278",
  "FILLER_344_2280",
  "FILLER_344_2282",
  "FILLER_344_2284",
  "FILLER_344_2416",
  "FILLER_344_2418",
  "FILLER_344_2420",
  "FILLER_344_2422",
  "FILLER_344_2424",
  "FILLER_344_2426",
  "FILLER_344_2445",
  "FILLER_344_2455",
  "FILLER_345_2232",
  "FILLER_345_2234",
  "FILLER_345_2236",
  "FILLER_345_2238",
  "FILLER_345_2372",
  "FILLER_345_2374",
  "FILLER_345_2376",
  "FILLER_345_2378",
  "FILLER_345_2380",
  "FILLER_345_2382",
  "FILLER_346_2302",
  "FILLER_346_2304",
  "FILLER_346_2306",
  "FILLER_346_2308",
  "FILLER_346_2310",
  "FILLER_346_2312",
  "FILLER_346_2318",
  "FILLER_346_2320",
  "FILLER_346_2322",
  "FILLER_346_2324",
  "FILLER_346_2326",
  "FILLER_346_2328",
  "FILLER_346_2366",
  "FILLER_346_2368",
  "FILLER_346_2370",
  "FILLER_346_2372",
  "FILLER_346_2374",
  "FILLER_346_2376",
  "FILLER_346_2378",
  "FILLER_347_2274",
  "FILLER_347_2276",
  "FILLER_347_2278",
  "FILLER_347_2280",
  "FILLER_347_2307",
  "FILLER_347_2309",
  "FILLER_347_2311",
  "FILLER_347_2315",
  "FILLER_347_2317",
  "FILLER_347_2319",
  "FILLER_347_2321",
  "FILLER_347_2339",
  "FILLER_347_2341",
  "FILLER_347_2343",
  "FILLER_348_2270",
  "FILLER_348_2272",
  "FILLER_348_2274",
  "FILLER_348_2276",
  "FILLER_348_2306",
  "FILLER_348_2308",
  "FILLER_348_2310",
  "FILLER_348_2312",
  "FILLER_348_2314",
  "FILLER_348_2316",
  "FILLER_348_2318",
  "FILLER_349_2218",
  "FILLER_349_2220",
  "FILLER_349_2222",
  "FILLER_349_2224",
  "FILLER_349_2226",
  "FILLER_349_2228",
  "FILLER_349_2244",
  "FILLER_349_2246",
  "FILLER_349_2248",
  "FILLER_349_2250",
  "FILLER_349_2274",
  "FILLER_349_2276",
  "FILLER_349_2278",
  "FILLER_349_2280",
  "FILLER_349_2284",
  "FILLER_349_2286",
  "FILLER_349_2288",
  "FILLER_349_2290",
  "FILLER_349_2292",
  "FILLER_349_2294",
  "FILLER_349_2306",
  "FILLER_349_2308",
  "FILLER_349_2310",
  "FILLER_349_2312",
  "FILLER_349_2314",
  "FILLER_349_2316",
  "FILLER_349_2318",
  "FILLER_349_2333",
  "FILLER_349_2335",
  "FILLER_349_2337",
  "FILLER_349_2339",
  "FILLER_349_2450",
  "FILLER_349_2452",
  "FILLER_349_2454",
  "FILLER_349_2456",
  "FILLER_349_2458",
  "FILLER_349_2460",
  "FILLER_350_2310",
  "FILLER_350_2312",
  "FILLER_350_2314",
  "FILLER_350_2316",
  "FILLER_351_2251",
  "FILLER_351_2253",
  "FILLER_351_2255",
  "FILLER_351_2257",
  "FILLER_351_2259",
  "FILLER_351_2261",
  "FILLER_351_2263",
  "FILLER_351_2265",
  "FILLER_351_2267",
  "FILLER_351_2269",
  "FILLER_351_2306",
  "FILLER_351_2308",
  "FILLER_351_2310",
  "FILLER_351_2328",
  "FILLER_351_2330",
  "FILLER_351_2332",
  "FILLER_351_2336",
  "FILLER_351_2338",
  "FILLER_351_2340",
  "FILLER_352_2265",
  "FILLER_352_2267",
  "FILLER_352_2269",
  "FILLER_352_2271",
  "FILLER_352_2273",
  "FILLER_352_2275",
  "FILLER_352_2308",
  "FILLER_352_2310",
  "FILLER_352_2312",
  "FILLER_353_2300",
  "FILLER_353_2304",
  "FILLER_353_2306",
  "FILLER_353_2308",
  "FILLER_354_2221",
  "FILLER_354_2223",
  "FILLER_354_2225",
  "FILLER_354_2302",
  "FILLER_354_2304",
  "FILLER_354_2306",
  "FILLER_354_2314",
  "FILLER_354_2467",
  "FILLER_354_2469",
  "FILLER_354_2471",
  "FILLER_354_2473",
  "FILLER_354_2475",
  "FILLER_354_2477",
  "FILLER_354_2479",
  "FILLER_355_2255",
  "FILLER_355_2257",
  "FILLER_355_2259",
  "FILLER_355_2261",
  "FILLER_355_2304",
  "FILLER_355_2306",
  "FILLER_355_2308",
  "FILLER_355_2310",
  "FILLER_355_2312",
  "FILLER_355_2323",
  "FILLER_355_2325",
  "FILLER_355_2327",
  "FILLER_355_2448",
  "FILLER_355_2450",
  "FILLER_355_2452",
  "FILLER_355_2454",
  "FILLER_355_2456",
  "FILLER_356_2240",
  "FILLER_356_2242",
  "FILLER_356_2244",
  "FILLER_356_2265",
  "FILLER_356_2267",
  "FILLER_356_2269",
  "FILLER_356_2300",
  "FILLER_356_2302",
  "FILLER_356_2304",
  "FILLER_356_2306",
  "FILLER_356_2353",
  "FILLER_356_2355",
  "FILLER_356_2357",
  "FILLER_357_2224",
  "FILLER_357_2226",
  "FILLER_357_2228",
  "FILLER_357_2230",
  "FILLER_357_2232",
  "FILLER_357_2304",
  "FILLER_357_2306",
  "FILLER_357_2308",
  "FILLER_357_2310",
  "FILLER_358_2194",
  "FILLER_358_2196",
  "FILLER_358_2198",
  "FILLER_358_2200",
  "FILLER_358_2273",
  "FILLER_358_2275",
  "FILLER_358_2277",
  "FILLER_358_2279",
  "FILLER_358_2288",
  "FILLER_358_2290",
  "FILLER_358_2292",
  "FILLER_358_2294",
  "FILLER_358_2296",
  "FILLER_358_2298",
  "FILLER_358_2300",
  "FILLER_358_2304",
  "FILLER_358_2306",
  "FILLER_358_2308",
  "FILLER_358_2322",
  "FILLER_358_2324",
  "FILLER_358_2326",
  "FILLER_358_2328",
  "FILLER_358_2330",
  "FILLER_358_2332",
  "FILLER_358_2334",
  "FILLER_358_2336",
  "FILLER_358_2338",
  "FILLER_358_2340",
  "FILLER_358_2358",
  "FILLER_358_2360",
  "FILLER_358_2362",
  "FILLER_358_2364",
  "FILLER_358_2366",
  "FILLER_358_2368",
  "FILLER_358_2370",
  "FILLER_358_2372",
  "FILLER_358_2374",
  "FILLER_358_2376",
  "FILLER_358_2378",
  "FILLER_359_2271",
  "FILLER_359_2273",
  "FILLER_359_2275",
  "FILLER_359_2277",
  "FILLER_359_2279",
  "FILLER_359_2281",
  "FILLER_359_2283",
  "FILLER_359_2299",
  "FILLER_359_2307",
  "FILLER_359_2309",
  "FILLER_359_2337",
  "FILLER_359_2339",
  "FILLER_359_2341",
  "FILLER_359_2361",
  "FILLER_359_2363",
  "FILLER_359_2365",
  "FILLER_359_2367",
  "FILLER_359_2369",
  "FILLER_359_2371",
  "FILLER_359_2373",
  "FILLER_360_2286",
  "FILLER_360_2288",
  "FILLER_360_2290",
  "FILLER_360_2292",
  "FILLER_360_2315",
  "FILLER_360_2333",
  "FILLER_360_2335",
  "FILLER_360_2337",
  "FILLER_360_2339",
  "FILLER_360_2345",
  "FILLER_360_2347",
  "FILLER_360_2349",
  "FILLER_360_2351",
  "FILLER_360_2366",
  "FILLER_360_2368",
  "FILLER_360_2370",
  "FILLER_360_2372",
  "FILLER_360_2374",
  "FILLER_360_2376",
  "FILLER_360_2424",
  "FILLER_360_2426",
  "FILLER_360_2428",
  "FILLER_360_2480",
  "FILLER_360_2482",
  "FILLER_360_2484",
  "FILLER_360_2486",
  "FILLER_361_2274",
  "FILLER_361_2276",
  "FILLER_361_2278",
  "FILLER_361_2280",
  "FILLER_361_2282",
  "FILLER_361_2284",
  "FILLER_361_2288",
  "FILLER_361_2290",
  "FILLER_361_2292",
  "FILLER_361_2294",
  "FILLER_361_2296",
  "FILLER_361_2298",
  "FILLER_361_2300",
  "FILLER_361_2302",
  "FILLER_361_2335",
  "FILLER_361_2337",
  "FILLER_361_2339",
  "FILLER_361_2396",
  "FILLER_361_2398",
  "FILLER_361_2400",
  "FILLER_361_2402",
  "FILLER_361_2404",
  "FILLER_362_2245",
  "FILLER_362_2247",
  "FILLER_362_2249",
  "FILLER_362_2251",
  "FILLER_362_2253",
  "FILLER_362_2255",
  "FILLER_362_2257",
  "FILLER_362_2259",
  "FILLER_362_2261",
  "FILLER_362_2263",
  "FILLER_362_2265",
  "FILLER_362_2273",
  "FILLER_362_2291",
  "FILLER_362_2327",
  "FILLER_362_2329",
  "FILLER_362_2333",
  "FILLER_362_2335",
  "FILLER_362_2337",
  "FILLER_362_2339",
  "FILLER_363_2232",
  "FILLER_363_2234",
  "FILLER_363_2236",
  "FILLER_363_2238",
  "FILLER_363_2240",
  "FILLER_363_2242",
  "FILLER_363_2246",
  "FILLER_363_2248",
  "FILLER_363_2250",
  "FILLER_363_2252",
  "FILLER_363_2256",
  "FILLER_363_2258",
  "FILLER_363_2260",
  "FILLER_363_2262",
  "FILLER_363_2272",
  "FILLER_363_2274",
  "FILLER_363_2276",
  "FILLER_363_2278",
  "FILLER_363_2280",
  "FILLER_363_2284",
  "FILLER_363_2286",
  "FILLER_363_2288",
  "FILLER_363_2290",
  "FILLER_363_2292",
  "FILLER_363_2294",
  "FILLER_363_2296",
  "FILLER_363_2300",
  "FILLER_363_2302",
  "FILLER_363_2304",
  "FILLER_363_2314",
  "FILLER_363_2349",
  "FILLER_363_2351",
  "FILLER_363_2353",
  "FILLER_363_2355",
  "FILLER_363_2357",
  "FILLER_364_2188",
  "FILLER_364_2190",
  "FILLER_364_2192",
  "FILLER_364_2194",
  "FILLER_364_2196",
  "FILLER_364_2215",
  "FILLER_364_2217",
  "FILLER_364_2219",
  "FILLER_364_2246",
  "FILLER_364_2248",
  "FILLER_364_2250",
  "FILLER_364_2252",
  "FILLER_364_2262",
  "FILLER_364_2264",
  "FILLER_364_2279",
  "FILLER_364_2281",
  "FILLER_364_2283",
  "FILLER_364_2285",
  "FILLER_364_2287",
  "FILLER_364_2291",
  "FILLER_364_2293",
  "FILLER_364_2295",
  "FILLER_364_2297",
  "FILLER_364_2299",
  "FILLER_364_2301",
  "FILLER_364_2303",
  "FILLER_364_2305",
  "FILLER_364_2307",
  "FILLER_364_2309",
  "FILLER_364_2336",
  "FILLER_364_2338",
  "FILLER_364_2340",
  "FILLER_365_2246",
  "FILLER_365_2248",
  "FILLER_365_2250",
  "FILLER_365_2252",
  "FILLER_365_2254",
  "FILLER_365_2256",
  "FILLER_365_2258",
  "FILLER_365_2260",
  "FILLER_365_2262",
  "FILLER_365_2284",
  "FILLER_365_2286",
  "FILLER_365_2288",
  "FILLER_365_2290",
  "FILLER_365_2292",
  "FILLER_365_2294",
  "FILLER_365_2298",
  "FILLER_365_2300",
  "FILLER_365_2302",
  "FILLER_365_2304",
  "FILLER_365_2306",
  "FILLER_365_2310",
  "FILLER_365_2312",
  "FILLER_365_2314",
  "FILLER_365_2316",
  "FILLER_365_2318",
  "FILLER_365_2320",
  "FILLER_365_2322",
  "FILLER_365_2324",
  "FILLER_365_2326",
  "FILLER_365_2328",
  "FILLER_365_2330",
  "FILLER_365_2332",
  "FILLER_366_2253",
  "FILLER_366_2255",
  "FILLER_366_2259",
  "FILLER_366_2261",
  "FILLER_366_2263",
  "FILLER_366_2265",
  "FILLER_366_2267",
  "FILLER_366_2269",
  "FILLER_366_2293",
  "FILLER_366_2295",
  "FILLER_366_2297",
  "FILLER_366_2299",
  "FILLER_366_2356",
  "FILLER_366_2358",
  "FILLER_366_2360",
  "FILLER_367_2238",
  "FILLER_368_2196",
  "FILLER_368_2198",
  "FILLER_368_2200",
  "FILLER_368_2220",
  "FILLER_368_2222",
  "FILLER_368_2224",
  "FILLER_368_2226",
  "FILLER_368_2228",
  "FILLER_368_2230",
  "FILLER_368_2232",
  "FILLER_368_2234",
  "FILLER_368_2236",
  "FILLER_368_2238",
  "FILLER_368_2251",
  "FILLER_368_2253",
  "FILLER_368_2255",
  "FILLER_368_2289",
  "FILLER_368_2291",
  "FILLER_368_2293",
  "FILLER_368_2295",
  "FILLER_368_2297",
  "FILLER_368_2299",
  "FILLER_368_2301",
  "FILLER_369_2212",
  "FILLER_369_2214",
  "FILLER_369_2216",
  "FILLER_369_2232",
  "FILLER_369_2234",
  "FILLER_369_2236",
  "FILLER_369_2238",
  "FILLER_369_2240",
  "FILLER_369_2248",
  "FILLER_369_2250",
  "FILLER_369_2252",
  "FILLER_369_2285",
  "FILLER_369_2287",
  "FILLER_369_2289",
  "FILLER_369_2291",
  "FILLER_369_2297",
  "FILLER_369_2299",
  "FILLER_369_2301",
  "FILLER_369_2303",
  "FILLER_370_2213",
  "FILLER_370_2215",
  "FILLER_370_2217",
  "FILLER_370_2219",
  "FILLER_370_2221",
  "FILLER_370_2223",
  "FILLER_370_2225",
  "FILLER_370_2227",
  "FILLER_370_2229",
  "FILLER_370_2231",
  "FILLER_370_2237",
  "FILLER_370_2239",
  "FILLER_370_2241",
  "FILLER_370_2243",
  "FILLER_370_2245",
  "FILLER_370_2247",
  "FILLER_370_2249",
  "FILLER_370_2332",
  "FILLER_370_2334",
  "FILLER_370_2336",
  "FILLER_370_2338",
  "FILLER_371_2209",
  "FILLER_371_2211",
  "FILLER_371_2213",
  "FILLER_371_2217",
  "FILLER_371_2219",
  "FILLER_371_2221",
  "FILLER_371_2225",
  "FILLER_371_2227",
  "FILLER_371_2229",
  "FILLER_371_2231",
  "FILLER_371_2233",
  "FILLER_371_2235",
  "FILLER_371_2249",
  "FILLER_371_2251",
  "FILLER_371_2253",
  "FILLER_371_2255",
  "FILLER_371_2257",
  "FILLER_371_2259",
  "FILLER_371_2270",
  "FILLER_371_2272",
  "FILLER_371_2274",
  "FILLER_372_2242",
  "FILLER_372_2244",
  "FILLER_372_2246",
  "FILLER_372_2248",
  "FILLER_372_2250",
  "FILLER_372_2252",
  "FILLER_373_2239",
  "FILLER_373_2241",
  "FILLER_373_2243",
  "FILLER_373_2245",
  "FILLER_373_2247",
  "FILLER_373_2249",
  "FILLER_373_2251",
  "FILLER_373_2253",
  "FILLER_373_2255",
  "FILLER_373_2257",
  "FILLER_373_2259",
  "FILLER_373_2270",
  "FILLER_373_2272",
  "FILLER_373_2274",
  "FILLER_373_2276",
  "FILLER_374_2204",
  "FILLER_374_2206",
  "FILLER_374_2208",
  "FILLER_374_2264",
  "FILLER_374_2266",
  "FILLER_374_2268",
  "FILLER_374_2270",
  "FILLER_374_2272",
  "FILLER_374_2274",
  "FILLER_374_2276",
  "FILLER_378_2240",
  "FILLER_378_2242",
  "FILLER_378_2244",
  "FILLER_378_2246",
  "FILLER_378_2248",
  "FILLER_378_2250",
  "FILLER_379_2278",
  "FILLER_379_2280",
  "FILLER_379_2282",
  "FILLER_379_2284",
  "FILLER_379_2286",
  "FILLER_380_2281",
  "FILLER_380_2283",
  "FILLER_380_2285",
  "FILLER_380_2287",
  "FILLER_380_2293",
  "FILLER_380_2295",
  "FILLER_380_2297",
  "FILLER_380_2299",
  "FILLER_380_2301",
  "FILLER_380_2303",
  "FILLER_380_2305",
  "FILLER_382_2237",
  "FILLER_382_2239",
  "FILLER_382_2241",
  "FILLER_382_2243",
  "FILLER_382_2245",
  "FILLER_382_2247",
  "FILLER_382_2249",
  "FILLER_382_2277",
  "FILLER_382_2279",
  "FILLER_382_2281",
  "FILLER_382_2283",
  "FILLER_382_2285",
  "FILLER_385_2249",
  "FILLER_385_2251",
  "FILLER_385_2253",
  "FILLER_389_2209",
  "FILLER_389_2211",
  "FILLER_389_2213",
  "FILLER_389_2257",
  "FILLER_389_2259",
  "FILLER_390_2215",
  "FILLER_390_2217",
  "FILLER_390_2219",
  "FILLER_391_2250",
  "FILLER_391_2252",
  "FILLER_391_2254",
  "FILLER_391_2256",
  "FILLER_391_2260",
  "FILLER_391_2262",
  "FILLER_391_2264",
  "FILLER_391_2266",
  "FILLER_392_2239",
  "FILLER_392_2241",
  "FILLER_392_2243",
  "FILLER_392_2247",
  "FILLER_392_2249",
  "FILLER_392_2253",
  "FILLER_392_2255",
  "FILLER_392_2257",
  "FILLER_392_2259",
  "FILLER_392_2261",
  "FILLER_392_2263",
  "FILLER_392_2265",
  "FILLER_392_2267",
  "FILLER_392_2269",
  "FILLER_392_2271",
  "FILLER_393_2244",
  "FILLER_393_2246",
  "FILLER_393_2248",
  "FILLER_393_2250",
  "FILLER_393_2252",
  "FILLER_393_2254",
  "FILLER_393_2256",
  "FILLER_393_2258",
  "FILLER_393_2260",
  "FILLER_393_2262",
  "FILLER_393_2264",
  "FILLER_393_2266",
  "FILLER_393_2268",
  "FILLER_394_2181",
  "FILLER_394_2183",
  "FILLER_394_2185",
  "FILLER_394_2187",
  "FILLER_394_2189",
  "FILLER_394_2191",
  "FILLER_394_2193",
  "FILLER_394_2195",
  "FILLER_394_2197",
  "FILLER_394_2199",
  "FILLER_394_2240",
  "FILLER_394_2242",
  "FILLER_394_2244",
  "FILLER_394_2246",
  "FILLER_394_2248",
  "FILLER_394_2252",
  "FILLER_394_2254",
  "FILLER_394_2256",
  "FILLER_394_2258",
  "FILLER_394_2260",
  "FILLER_394_2262",
  "FILLER_394_2277",
  "FILLER_394_2279",
  "FILLER_395_2180",
  "FILLER_395_2182",
  "FILLER_395_2184",
  "FILLER_395_2186",
  "FILLER_396_2236",
  "FILLER_396_2238",
  "FILLER_396_2240",
  "FILLER_396_2266",
  "FILLER_396_2268",
  "FILLER_396_2270",
  "FILLER_396_2272",
  "FILLER_396_2296",
  "FILLER_396_2298",
  "FILLER_396_2300",
  "FILLER_396_2302",
  "FILLER_396_2304",
  "FILLER_397_2232",
  "FILLER_397_2234",
  "FILLER_397_2236",
  "FILLER_397_2264",
  "FILLER_397_2266",
  "FILLER_397_2268",
  "FILLER_397_2270",
  "FILLER_397_2272",
  "FILLER_397_2274",
  "FILLER_397_2278",
  "FILLER_397_2280",
  "FILLER_397_2286",
  "FILLER_397_2288",
  "FILLER_397_2290",
  "FILLER_397_2292",
  "FILLER_397_2316",
  "FILLER_397_2318",
  "FILLER_397_2320",
  "FILLER_397_2322",
  "FILLER_397_2334",
  "FILLER_397_2336",
  "FILLER_397_2338",
  "FILLER_398_2252",
  "FILLER_398_2254",
  "FILLER_398_2256",
  "FILLER_398_2258",
  "FILLER_398_2260",
  "FILLER_399_2229",
  "FILLER_399_2231",
  "FILLER_399_2233",
  "FILLER_399_2235",
  "FILLER_399_2237",
  "FILLER_399_2239",
  "FILLER_399_2241",
  "FILLER_399_2243",
  "FILLER_399_2245",
  "FILLER_399_2247",
  "FILLER_399_2249",
  "FILLER_399_2251",
  "FILLER_399_2253",
  "FILLER_399_2261",
  "FILLER_399_2263",
  "FILLER_399_2265",
  "FILLER_399_2267",
  "FILLER_399_2269",
  "FILLER_399_2271",
  "FILLER_399_2273",
  "FILLER_399_2275",
  "FILLER_399_2277",
  "FILLER_399_2279",
  "FILLER_399_2281",
  "FILLER_399_2283",
  "FILLER_399_2285",
  "FILLER_400_2227",
  "FILLER_400_2229",
  "FILLER_400_2231",
  "FILLER_400_2233",
  "FILLER_400_2235",
  "FILLER_400_2237",
  "FILLER_400_2239",
  "FILLER_400_2241",
  "FILLER_400_2243",
  "FILLER_400_2245",
  "FILLER_400_2247",
  "FILLER_400_2249",
  "FILLER_400_2251",
  "FILLER_400_2319",
  "FILLER_400_2321",
  "FILLER_400_2323",
  "FILLER_400_2325",
  "FILLER_401_2161",
  "FILLER_401_2163",
  "FILLER_401_2165",
  "FILLER_401_2167",
  "FILLER_401_2169",
  "FILLER_401_2173",
  "FILLER_401_2175",
  "FILLER_401_2177",
  "FILLER_401_2179",
  "FILLER_401_2181",
  "FILLER_401_2189",
  "FILLER_401_2191",
  "FILLER_401_2193",
  "FILLER_401_2195",
  "FILLER_401_2197",
  "FILLER_401_2199",
  "FILLER_401_2245",
  "FILLER_401_2247",
  "FILLER_401_2249",
  "FILLER_401_2251",
  "FILLER_401_2253",
  "FILLER_401_2255",
  "FILLER_401_2257",
  "FILLER_401_2259",
  "FILLER_401_2261",
  "FILLER_401_2263",
  "FILLER_401_2265",
  "FILLER_401_2267",
  "FILLER_401_2269",
  "FILLER_402_2169",
  "FILLER_402_2171",
  "FILLER_402_2173",
  "FILLER_402_2175",
  "FILLER_402_2177",
  "FILLER_402_2181",
  "FILLER_402_2183",
  "FILLER_402_2185",
  "FILLER_402_2187",
  "FILLER_402_2189",
  "FILLER_402_2246",
  "FILLER_402_2248",
  "FILLER_402_2250",
  "FILLER_402_2252",
  "FILLER_402_2254",
  "FILLER_402_2267",
  "FILLER_402_2269",
  "FILLER_402_2271",
  "FILLER_402_2273",
  "FILLER_402_2285",
  "FILLER_402_2287",
  "FILLER_403_2182",
  "FILLER_403_2184",
  "FILLER_403_2186",
  "FILLER_403_2188",
  "FILLER_403_2190",
  "FILLER_403_2192",
  "FILLER_403_2194",
  "FILLER_403_2196",
  "FILLER_403_2198",
  "FILLER_403_2200",
  "FILLER_403_2202",
  "FILLER_403_2204",
  "FILLER_403_2206",
  "FILLER_403_2208",
  "FILLER_403_2210",
  "FILLER_403_2212",
  "FILLER_403_2214",
  "FILLER_403_2216",
  "FILLER_403_2218",
  "FILLER_404_2192",
  "FILLER_404_2194",
  "FILLER_404_2196",
  "FILLER_404_2198",
  "FILLER_404_2200",
  "FILLER_404_2231",
  "FILLER_404_2233",
  "FILLER_404_2235",
  "FILLER_404_2237",
  "FILLER_404_2239",
  "FILLER_404_2241",
  "FILLER_404_2243",
  "FILLER_404_2245",
  "FILLER_404_2247",
  "FILLER_404_2249",
  "FILLER_404_2251",
  "FILLER_404_2253",
  "FILLER_404_2255",
  "FILLER_404_2265",
  "FILLER_404_2267",
  "FILLER_404_2269",
  "FILLER_405_2183",
  "FILLER_405_2185",
  "FILLER_405_2197",
  "FILLER_405_2199",
  "FILLER_405_2201",
  "FILLER_405_2203",
  "FILLER_405_2205",
  "FILLER_405_2207",
  "FILLER_405_2209",
  "FILLER_405_2211",
  "FILLER_405_2213",
  "FILLER_405_2215",
  "FILLER_405_2217",
  "FILLER_405_2219",
  "FILLER_405_2228",
  "FILLER_405_2230",
  "FILLER_405_2247",
  "FILLER_405_2249",
  "FILLER_405_2251",
  "FILLER_405_2253",
  "FILLER_405_2255",
  "FILLER_406_2200",
  "FILLER_406_2202",
  "FILLER_406_2251",
  "FILLER_406_2253",
  "FILLER_407_2163",
  "FILLER_407_2165",
  "FILLER_407_2167",
  "FILLER_407_2169",
  "FILLER_407_2171",
  "FILLER_407_2173",
  "FILLER_407_2218",
  "FILLER_407_2220",
  "FILLER_407_2222",
  "FILLER_407_2224",
  "FILLER_408_2171",
  "FILLER_408_2173",
  "FILLER_408_2175",
  "FILLER_408_2177",
  "FILLER_408_2179",
  "FILLER_408_2288",
  "FILLER_408_2290",
  "FILLER_409_2183",
  "FILLER_409_2185",
  "FILLER_409_2187",
  "FILLER_409_2189",
  "FILLER_409_2191",
  "FILLER_409_2269",
  "FILLER_409_2271",
  "FILLER_409_2273",
  "FILLER_409_2275",
  "FILLER_409_2277",
  "FILLER_410_2190",
  "FILLER_410_2192",
  "FILLER_410_2194",
  "FILLER_410_2196",
  "FILLER_410_2198",
  "FILLER_410_2200",
  "FILLER_410_2202",
  "FILLER_410_2204",
  "FILLER_410_2206",
  "FILLER_410_2208",
  "FILLER_410_2210",
  "FILLER_410_2212",
  "FILLER_410_2214",
  "FILLER_410_2250",
  "FILLER_410_2252",
  "FILLER_410_2254",
  "FILLER_410_2256",
  "FILLER_410_2295",
  "FILLER_410_2297",
  "FILLER_411_2210",
  "FILLER_411_2212",
  "FILLER_411_2214",
  "FILLER_411_2216",
  "FILLER_411_2218",
  "FILLER_411_2220",
  "FILLER_411_2222",
  "FILLER_411_2224",
  "FILLER_411_2226",
  "FILLER_411_2228",
  "FILLER_411_2230",
  "FILLER_411_2232",
  "FILLER_411_2234",
  "FILLER_411_2262",
  "FILLER_411_2264",
  "FILLER_411_2266",
  "FILLER_411_2268",
  "FILLER_412_2220",
  "FILLER_412_2222",
  "FILLER_412_2224",
  "FILLER_412_2226",
  "FILLER_412_2228",
  "FILLER_412_2230",
  "FILLER_412_2232",
  "FILLER_412_2234",
  "FILLER_412_2236",
  "FILLER_412_2238",
  "FILLER_412_2240",
  "FILLER_412_2242",
  "FILLER_412_2244",
  "FILLER_413_2210",
  "FILLER_413_2212",
  "FILLER_413_2214",
  "FILLER_413_2216",
  "FILLER_413_2218",
  "FILLER_413_2220",
  "FILLER_413_2222",
  "FILLER_413_2224",
  "FILLER_413_2226",
  "FILLER_413_2228",
  "FILLER_413_2230",
  "FILLER_413_2232",
  "FILLER_413_2234",
  "FILLER_415_2219",
  "FILLER_415_2221",
  "FILLER_415_2223",
  "FILLER_415_2225",
  "FILLER_415_2227",
  "FILLER_415_2243",
  "FILLER_415_2245",
  "FILLER_415_2247",
  "FILLER_415_2249",
  "FILLER_417_2179",
  "FILLER_417_2181",
  "FILLER_417_2183",
  "FILLER_417_2187",
  "FILLER_417_2189",
  "FILLER_417_2191",
  "FILLER_417_2276",
  "FILLER_417_2280",
  "FILLER_417_2297",
  "FILLER_417_2299",
  "FILLER_417_2301",
  "FILLER_417_2303",
  "FILLER_418_2185",
  "FILLER_418_2187",
  "FILLER_418_2189",
  "FILLER_418_2191",
  "FILLER_418_2193",
  "FILLER_418_2195",
  "FILLER_418_2197",
  "FILLER_418_2199",
  "FILLER_418_2237",
  "FILLER_419_2177",
  "FILLER_419_2179",
  "FILLER_419_2181",
  "FILLER_419_2205",
  "FILLER_419_2207",
  "FILLER_419_2209",
  "FILLER_419_2211",
  "FILLER_419_2237",
  "FILLER_419_2239",
  "FILLER_419_2241",
  "FILLER_419_2243",
  "FILLER_419_2256",
  "FILLER_420_2225",
  "FILLER_420_2227",
  "FILLER_420_2229",
  "FILLER_420_2233",
  "FILLER_420_2235",
  "FILLER_420_2273",
  "FILLER_420_2285",
  "FILLER_420_2287",
  "FILLER_420_2289",
  "FILLER_420_2291",
  "FILLER_421_2174",
  "FILLER_421_2176",
  "FILLER_421_2178",
  "FILLER_421_2225",
  "FILLER_421_2227",
  "FILLER_421_2229",
  "FILLER_421_2257",
  "FILLER_421_2259",
  "FILLER_421_2261",
  "FILLER_421_2263",
  "FILLER_421_2271",
  "FILLER_421_2273",
  "FILLER_421_2275",
  "FILLER_421_2277",
  "FILLER_422_2183",
  "FILLER_422_2185",
  "FILLER_422_2187",
  "FILLER_422_2191",
  "FILLER_422_2193",
  "FILLER_422_2195",
  "FILLER_422_2199",
  "FILLER_422_2201",
  "FILLER_422_2203",
  "FILLER_422_2207",
  "FILLER_422_2209",
  "FILLER_422_2211",
  "FILLER_422_2257",
  "FILLER_422_2259",
  "FILLER_422_2261",
  "FILLER_422_2263",
  "FILLER_422_2265",
  "FILLER_422_2269",
  "FILLER_422_2271",
  "FILLER_422_2279",
  "FILLER_422_2281",
  "FILLER_422_2283",
  "FILLER_422_2285",
  "FILLER_422_2287",
  "FILLER_422_2295",
  "FILLER_423_2171",
  "FILLER_423_2173",
  "FILLER_423_2175",
  "FILLER_423_2177",
  "FILLER_423_2185",
  "FILLER_423_2187",
  "FILLER_423_2189",
  "FILLER_423_2191",
  "FILLER_423_2193",
  "FILLER_423_2195",
  "FILLER_423_2197",
  "FILLER_423_2199",
  "FILLER_423_2201",
  "FILLER_423_2203",
  "FILLER_423_2205",
  "FILLER_423_2207",
  "FILLER_423_2209",
  "FILLER_423_2211",
  "FILLER_423_2213",
  "FILLER_423_2215",
  "FILLER_423_2237",
  "FILLER_423_2251",
  "FILLER_423_2253",
  "FILLER_423_2266",
  "FILLER_423_2268",
  "FILLER_423_2270",
  "FILLER_423_2272",
  "FILLER_423_2274",
  "FILLER_423_2276",
  "FILLER_423_2278",
  "FILLER_423_2280",
  "FILLER_423_2282",
  "FILLER_423_2284",
  "FILLER_423_2286",
  "FILLER_423_2298",
  "FILLER_423_2300",
  "FILLER_424_2183",
  "FILLER_424_2185",
  "FILLER_424_2187",
  "FILLER_424_2201",
  "FILLER_424_2203",
  "FILLER_424_2205",
  "FILLER_424_2207",
  "FILLER_424_2209",
  "FILLER_424_2211",
  "FILLER_424_2213",
  "FILLER_424_2215",
  "FILLER_424_2233",
  "FILLER_424_2235",
  "FILLER_424_2237",
  "FILLER_424_2239",
  "FILLER_424_2241",
  "FILLER_424_2245",
  "FILLER_424_2247",
  "FILLER_424_2249",
  "FILLER_424_2251",
  "FILLER_424_2253",
  "FILLER_424_2255",
  "FILLER_424_2268",
  "FILLER_424_2270",
  "FILLER_424_2272",
  "FILLER_424_2274",
  "FILLER_424_2276",
  "FILLER_424_2278",
  "FILLER_425_2162",
  "FILLER_425_2164",
  "FILLER_425_2166",
  "FILLER_425_2168",
  "FILLER_425_2174",
  "FILLER_425_2176",
  "FILLER_425_2178",
  "FILLER_425_2180",
  "FILLER_425_2182",
  "FILLER_425_2184",
  "FILLER_425_2186",
  "FILLER_425_2188",
  "FILLER_425_2233",
  "FILLER_425_2235",
  "FILLER_425_2237",
  "FILLER_425_2239",
  "FILLER_425_2241",
  "FILLER_425_2243",
  "FILLER_425_2245",
  "FILLER_425_2247",
  "FILLER_425_2249",
  "FILLER_425_2251",
  "FILLER_425_2270",
  "FILLER_425_2272",
  "FILLER_425_2274",
  "FILLER_426_2159",
  "FILLER_426_2161",
  "FILLER_426_2163",
  "FILLER_426_2165",
  "FILLER_426_2169",
  "FILLER_426_2171",
  "FILLER_426_2173",
  "FILLER_426_2177",
  "FILLER_426_2179",
  "FILLER_426_2181",
  "FILLER_426_2183",
  "FILLER_426_2239",
  "FILLER_426_2241",
  "FILLER_426_2243",
  "FILLER_426_2245",
  "FILLER_426_2247",
  "FILLER_426_2249",
  "FILLER_426_2251",
  "FILLER_426_2253",
  "FILLER_426_2255",
  "FILLER_426_2268",
  "FILLER_426_2270",
  "FILLER_426_2272",
  "FILLER_426_2280",
  "FILLER_426_2282",
  "FILLER_426_2284",
  "FILLER_426_2286",
  "FILLER_426_2288",
  "FILLER_427_2165",
  "FILLER_427_2167",
  "FILLER_427_2169",
  "FILLER_427_2171",
  "FILLER_427_2173",
  "FILLER_427_2202",
  "FILLER_427_2204",
  "FILLER_427_2206",
  "FILLER_427_2208",
  "FILLER_427_2239",
  "FILLER_427_2241",
  "FILLER_427_2243",
  "FILLER_427_2245",
  "FILLER_427_2247",
  "FILLER_427_2249",
  "FILLER_427_2276",
  "FILLER_427_2278",
  "FILLER_427_2280",
  "FILLER_427_2282",
  "FILLER_428_2167",
  "FILLER_428_2169",
  "FILLER_428_2171",
  "FILLER_428_2173",
  "FILLER_428_2200",
  "FILLER_428_2202",
  "FILLER_428_2204",
  "FILLER_428_2206",
  "FILLER_428_2208",
  "FILLER_428_2231",
  "FILLER_428_2233",
  "FILLER_429_2172",
  "FILLER_429_2174",
  "FILLER_429_2176",
  "FILLER_429_2178",
  "FILLER_429_2180",
  "FILLER_429_2184",
  "FILLER_429_2186",
  "FILLER_429_2188",
  "FILLER_429_2190",
  "FILLER_429_2239",
  "FILLER_429_2241",
  "FILLER_429_2243",
  "FILLER_429_2251",
  "FILLER_429_2350",
  "FILLER_429_2352",
  "FILLER_430_2174",
  "FILLER_430_2176",
  "FILLER_430_2178",
  "FILLER_430_2180",
  "FILLER_430_2184",
  "FILLER_430_2186",
  "FILLER_430_2188",
  "FILLER_430_2190",
  "FILLER_430_2194",
  "FILLER_430_2196",
  "FILLER_430_2198",
  "FILLER_431_2175",
  "FILLER_431_2177",
  "FILLER_431_2179",
  "FILLER_431_2181",
  "FILLER_431_2183",
  "FILLER_431_2185",
  "FILLER_431_2187",
  "FILLER_431_2189",
  "FILLER_431_2191",
  "FILLER_431_2193",
  "FILLER_431_2195",
  "FILLER_431_2197",
  "FILLER_431_2199",
  "FILLER_431_2201",
  "FILLER_432_2193",
  "FILLER_432_2195",
  "FILLER_432_2197",
  "FILLER_434_2160",
  "FILLER_434_2162",
  "FILLER_434_2164",
  "FILLER_434_2166",
  "FILLER_434_2197",
  "FILLER_434_2199",
  "FILLER_434_2201",
  "FILLER_434_2203",
  "FILLER_434_2205",
  "FILLER_435_2198",
  "FILLER_435_2200",
  "FILLER_435_2202",
  "FILLER_435_2204",
  "FILLER_436_2194",
  "FILLER_436_2196",
  "FILLER_436_2198",
]
reason = "the old fan-in cones of the changed registers and of the slices' hold pins drive nothing once the patch is in and are removed; fillers give way to the new cells"
