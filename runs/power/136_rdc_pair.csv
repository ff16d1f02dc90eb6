# written by flow/common/power_units.py from run 38, commit 6e79af4, sign-off rdc_pair_eco (PASS, release), build/rdc_pair/capture/rdc_pair.def
table,name,cells,registers,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,clock_pin_mw,clock_tree_mw
class,Total,,,,,,34.366915,100.000,,
class,Internal,,,,,,25.620744,74.551,,
class,Switching,,,,,,8.741888,25.437,,
class,Leakage,,,,,,0.004283,0.012,,
class,Clock network,,,,,,5.450397,15.859,,
class,Sequential,,,,,,23.777108,69.186,,
class,Combinational,,,,,,5.139411,14.955,,
class,Macros,,,,,,0.000000,0.000,,
unit,FIR,3416,280,2.461064,0.975801,0.000570,3.437435,10.002,1.625240,0.506017
unit,interpolator,2934,328,3.118379,0.984092,0.000550,4.103021,11.939,1.877074,0.590890
unit,timing loop,2147,296,2.173439,0.371147,0.000424,2.545011,7.405,1.702390,0.549354
unit,gain loop,1500,114,1.052259,0.399001,0.000249,1.451509,4.224,0.658329,0.208088
unit,Viterbi,1081,184,1.419135,0.538623,0.000229,1.957988,5.697,1.065801,0.320379
unit,asperity detector,4520,1140,10.346275,1.266494,0.001176,11.613945,33.794,6.617829,1.926624
unit,packer,640,180,1.153744,0.061894,0.000169,1.215807,3.538,1.017919,0.320740
unit,sample and mark,258,80,0.516705,0.027888,0.000075,0.544668,1.585,0.440974,0.144111
unit,ring station,1369,254,0.272544,0.000058,0.000307,0.272909,0.794,0.272235,0.109824
unit,loaders,862,236,1.378817,0.000336,0.000278,1.379431,4.014,1.377615,0.583257
unit,word outputs,323,71,0.382617,0.012103,0.000075,0.394796,1.149,0.377044,0.191113
unit,clock tree,882,0,1.345766,4.104449,0.000182,5.450397,15.859,0.000000,0.000000
unit,other,24642,0,0.000000,0.000000,0.000000,0.000000,0.000,0.000000,0.000000
cell type,scan flip-flops,3163,,,,,23.777108,69.186,,
cell type,clock gates,2,,,,,0.012064,0.035,,
cell type,clock buffers and inverters,880,,,,,5.438332,15.824,,
cell type,logic,14017,,,,,4.836676,14.074,,
cell type,buffers,1500,,,,,0.278835,0.811,,
cell type,delay cells,267,,,,,0.016006,0.047,,
cell type,port buffers,101,,,,,0.007894,0.023,,
cell type,"ties, diodes and fillers",24644,,,,,0.000000,0.000,,
master,sg13g2_sdfrbpq_1,3145,,,,,23.632938,68.767,,
master,sg13g2_inv_2,597,,,,,2.235273,6.504,,
master,sg13g2_inv_4,147,,,,,1.546470,4.500,,
master,sg13g2_a22oi_1,2930,,,,,1.090219,3.172,,
master,sg13g2_inv_1,3287,,,,,0.847950,2.467,,
master,sg13g2_o21ai_1,1626,,,,,0.621142,1.807,,
master,sg13g2_buf_4,75,,,,,0.545409,1.587,,
master,sg13g2_xnor2_1,730,,,,,0.443242,1.290,,
master,sg13g2_inv_8,34,,,,,0.419522,1.221,,
master,sg13g2_buf_16,12,,,,,0.320197,0.932,,
master,sg13g2_buf_1,1312,,,,,0.311974,0.908,,
master,sg13g2_a21oi_1,892,,,,,0.292000,0.850,,
master,sg13g2_nor2_1,965,,,,,0.252479,0.735,,
master,sg13g2_nand2_1,1161,,,,,0.252231,0.734,,
master,sg13g2_nand2b_1,431,,,,,0.248983,0.724,,
origin,registers,3163,,,,,23.777108,69.186,,
origin,synthesized logic,13313,,,,,4.666951,13.580,,
origin,clock tree,880,,,,,5.438332,15.824,,
origin,port buffers,107,,,,,0.022654,0.066,,
origin,repair buffers and gates,2199,,,,,0.459484,1.337,,
origin,hold and capture delay,270,,,,,0.002387,0.007,,
origin,"diodes, fillers and taps",24642,,,,,0.000000,0.000,,
register group,asperity residual line,992,992,,,,9.425278,27.425,5.758913,1.664453
register group logic,asperity residual line,,,,,,0.762230,2.218,,
register group,asperity decision line,66,66,,,,0.616290,1.793,0.383080,0.116329
register group logic,asperity decision line,,,,,,0.050852,0.148,,
register group,"held settings, station",136,136,,,,0.145859,0.424,0.145758,0.051621
register group logic,"held settings, station",,,,,,0.000053,0.000,,
register group,"active settings, loaders",136,136,,,,0.794389,2.311,0.794028,0.318968
register group logic,"active settings, loaders",,,,,,0.000153,0.000,,
register group,"active settings, units",136,136,,,,0.800597,2.330,0.788654,0.245576
register group logic,"active settings, units",,,,,,0.000075,0.000,,
register group,status and mark words,250,250,,,,1.122216,3.265,1.112184,0.413186
register group logic,status and mark words,,,,,,0.000106,0.000,,
register group,word and mark counters,52,52,,,,0.286514,0.834,0.276692,0.093288
register group logic,word and mark counters,,,,,,0.000758,0.002,,
clock,clk_ring,48,254,0.049580,0.060223,,0.109803,0.320,0.026863,
clock,clk_smp,834,2909,1.296185,4.044226,,5.340411,15.539,1.674319,
rule,name,3163,,,,,23.777108,69.186,,
rule,clock trace,882,,,,,5.450397,15.859,,
rule,fan-out,15799,,,,,5.134665,14.941,,
rule,fan-in,88,,,,,0.004746,0.014,,
rule,no register,24642,,,,,0.000000,0.000,,
