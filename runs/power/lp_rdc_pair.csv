# written by flow/common/power_units.py from run 43, signoff/rdc_pair_lp.toml --release, commit a1c8310, sign-off rdc_pair_lp (PASS, release), build/lp/rdc_pair/eco/rdc_pair.def
table,name,cells,registers,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,clock_pin_mw,clock_tree_mw
class,Total,,,,,,26.735101,100.000,,
class,Internal,,,,,,19.962270,74.667,,
class,Switching,,,,,,6.768532,25.317,,
class,Leakage,,,,,,0.004299,0.016,,
class,Clock network,,,,,,4.618542,17.275,,
class,Sequential,,,,,,17.051358,63.779,,
class,Combinational,,,,,,5.065201,18.946,,
class,Macros,,,,,,0.000000,0.000,,
unit,FIR,3372,280,2.449709,0.968652,0.000567,3.418929,12.788,1.604410,0.508655
unit,interpolator,2913,328,3.098570,0.987395,0.000547,4.086513,15.285,1.856991,0.581851
unit,timing loop,2129,296,2.135867,0.373409,0.000418,2.509695,9.387,1.674440,0.523571
unit,gain loop,1463,114,1.034812,0.404661,0.000245,1.439717,5.385,0.646662,0.215484
unit,Viterbi,1098,184,1.401773,0.548371,0.000231,1.950375,7.295,1.053671,0.325837
unit,asperity detector,3611,1162,4.114142,0.769532,0.001121,4.884795,18.271,3.413892,1.066697
unit,packer,646,180,1.139489,0.064250,0.000168,1.203907,4.503,1.006226,0.312050
unit,sample and mark,258,80,0.506793,0.023960,0.000076,0.530829,1.986,0.433672,0.139420
unit,ring station,1403,254,0.272728,0.000062,0.000310,0.273099,1.021,0.272610,0.116908
unit,loaders,853,236,1.365140,0.000233,0.000277,1.365650,5.108,1.361852,0.486084
unit,word outputs,336,71,0.379424,0.012628,0.000076,0.392128,1.467,0.373397,0.232009
unit,clock tree,792,0,2.002935,2.615376,0.000230,4.618542,17.275,0.000000,0.000000
unit,feed-through,1,0,0.000000,0.000000,0.000000,0.000000,0.000,0.000000,0.000000
unit,other,24084,16,0.060886,0.000003,0.000034,0.060924,0.228,0.054743,0.109977
cell type,scan flip-flops,3201,,,,,17.051358,63.779,,
cell type,clock gates,126,,,,,0.309553,1.158,,
cell type,clock buffers and inverters,666,,,,,4.308989,16.117,,
cell type,logic,13296,,,,,4.497935,16.824,,
cell type,buffers,1450,,,,,0.546179,2.043,,
cell type,delay cells,245,,,,,0.017738,0.066,,
cell type,port buffers,100,,,,,0.003345,0.013,,
cell type,"ties, diodes and fillers",23875,,,,,0.000004,0.000,,
master,sg13g2_sdfrbpq_1,3187,,,,,16.931970,63.332,,
master,sg13g2_buf_2,589,,,,,2.324343,8.694,,
master,sg13g2_buf_8,91,,,,,1.325588,4.958,,
master,sg13g2_inv_1,2403,,,,,0.687962,2.573,,
master,sg13g2_a22oi_1,2422,,,,,0.668373,2.500,,
master,sg13g2_o21ai_1,1664,,,,,0.637596,2.385,,
master,sg13g2_buf_1,1419,,,,,0.626412,2.343,,
master,sg13g2_xnor2_1,773,,,,,0.467646,1.749,,
master,sg13g2_buf_4,57,,,,,0.396447,1.483,,
master,sg13g2_a21oi_1,960,,,,,0.326304,1.221,,
master,sg13g2_slgcp_1,126,,,,,0.309553,1.158,,
master,sg13g2_nand2_1,1263,,,,,0.281132,1.052,,
master,sg13g2_nor2_1,1127,,,,,0.269922,1.010,,
master,sg13g2_nand2b_1,416,,,,,0.234131,0.876,,
master,sg13g2_xor2_1,442,,,,,0.230545,0.862,,
origin,registers,3201,,,,,17.051358,63.779,,
origin,synthesized logic,12542,,,,,4.538933,16.977,,
origin,clock tree,666,,,,,4.308989,16.117,,
origin,port buffers,108,,,,,0.020719,0.077,,
origin,repair buffers and gates,2053,,,,,0.814351,3.046,,
origin,hold and capture delay,324,,,,,0.000727,0.003,,
origin,"diodes, fillers and taps",23809,,,,,0.000000,0.000,,
origin,spare cells,256,,,,,0.000023,0.000,,
register group,asperity residual line,0,0,,,,0.000000,0.000,0.000000,0.000000
register group logic,asperity residual line,,,,,,0.000000,0.000,,
register group,asperity decision line,0,0,,,,0.000000,0.000,0.000000,0.000000
register group logic,asperity decision line,,,,,,0.000000,0.000,,
register group,"held settings, station",136,136,,,,0.146096,0.546,0.145962,0.064779
register group logic,"held settings, station",,,,,,0.000045,0.000,,
register group,"active settings, loaders",136,136,,,,0.785320,2.937,0.784784,0.277768
register group logic,"active settings, loaders",,,,,,0.000151,0.001,,
register group,"active settings, units",136,136,,,,0.799101,2.989,0.779403,0.245345
register group logic,"active settings, units",,,,,,0.000070,0.000,,
register group,status and mark words,250,250,,,,1.113696,4.166,1.100366,0.369164
register group logic,status and mark words,,,,,,0.000104,0.000,,
register group,word and mark counters,52,52,,,,0.281023,1.051,0.273180,0.090288
register group logic,word and mark counters,,,,,,0.000716,0.003,,
clock,clk_ring,71,262,0.048483,0.082679,,0.131162,0.491,0.027709,
clock,clk_smp,721,2939,1.954452,2.532698,,4.487150,16.784,1.691586,
rule,name,3201,,,,,17.051358,63.779,,
rule,clock trace,792,,,,,4.618542,17.275,,
rule,fan-out,14676,,,,,5.046366,18.875,,
rule,fan-in,240,,,,,0.018813,0.070,,
rule,no register,24050,,,,,0.000022,0.000,,
