# written by flow/common/power_units.py from run 43, signoff/holbeach_rdc_lp.toml --release, commit d7b1eed, sign-off holbeach_rdc_lp (PASS, release), build/lp/holbeach_rdc/eco/holbeach_rdc.def
table,name,cells,registers,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,clock_pin_mw,clock_tree_mw
class,Total,,,,,,129.617642,100.000,,
class,Internal,,,,,,16.083766,12.409,,
class,Switching,,,,,,6.588425,5.083,,
class,Leakage,,,,,,0.005046,0.004,,
class,Clock network,,,,,,6.127942,4.728,,
class,Sequential,,,,,,12.507243,9.649,,
class,Combinational,,,,,,3.679628,2.839,,
class,Macros,,,,,,107.302829,82.784,,
unit,buffer write sides,4286,712,3.577460,0.175458,0.001175,3.754093,2.896,3.485738,2.719339
unit,buffer read sides,2421,816,2.720502,0.071805,0.000788,2.793095,2.155,2.655929,1.394084
unit,formatter port,2223,406,2.256697,0.361413,0.000494,2.618605,2.020,2.104026,0.655444
unit,bus ranks,1153,288,3.107007,2.282021,0.000401,5.389429,4.158,1.626633,0.637830
unit,ring controller,960,125,0.134792,0.000028,0.000226,0.135046,0.104,0.134760,0.095142
unit,stop controller,1006,128,0.730247,0.041994,0.000190,0.772432,0.596,0.695202,0.227946
unit,reset controller,146,68,0.393544,0.000086,0.000063,0.393693,0.304,0.389347,0.244314
unit,SRAMs,8,0,0.359151,0.001997,0.001276,0.362424,0.280,0.000000,0.042479
unit,partitions,4,0,0.000000,0.000000,0.000000,106.940405,82.505,0.000000,0.090888
unit,clock tree,551,0,2.667052,3.460629,0.000261,6.127942,4.728,0.000000,0.000000
unit,feed-through,2656,0,0.100211,0.192994,0.000154,0.293359,0.226,0.000000,0.000000
unit,other,39658,8,0.037102,0.000000,0.000017,0.037120,0.029,0.036934,0.020476
cell type,scan flip-flops,2551,,,,,12.507243,9.649,,
cell type,clock gates,8,,,,,0.023923,0.018,,
cell type,clock buffers and inverters,543,,,,,6.104019,4.709,,
cell type,logic,4851,,,,,0.292493,0.226,,
cell type,buffers,3555,,,,,2.633592,2.032,,
cell type,delay cells,1403,,,,,0.706006,0.545,,
cell type,port buffers,93,,,,,0.047416,0.037,,
cell type,"ties, diodes and fillers",42056,,,,,0.000121,0.000,,
cell type,SRAMs,8,,,,,0.362424,0.280,,
cell type,partitions,4,,,,,106.940405,82.505,,
master,sg13g2_sdfrbpq_1,2458,,,,,12.074143,9.315,,
master,sg13g2_buf_8,195,,,,,3.350486,2.585,,
master,sg13g2_buf_2,474,,,,,1.965450,1.516,,
master,sg13g2_buf_4,517,,,,,1.941508,1.498,,
master,sg13g2_buf_1,2963,,,,,1.449167,1.118,,
master,sg13g2_dlygate4sd3_1,1132,,,,,0.596099,0.460,,
master,sg13g2_sdfrbpq_2,93,,,,,0.433101,0.334,,
master,RM_IHPSG13_2P_256x32_c2_bm_bist,8,,,,,0.362424,0.280,,
master,sg13g2_dlygate4sd2_1,172,,,,,0.104941,0.081,,
master,sg13g2_inv_1,1338,,,,,0.084938,0.066,,
master,sg13g2_buf_16,41,,,,,0.078416,0.060,,
master,sg13g2_a22oi_1,1072,,,,,0.027711,0.021,,
master,sg13g2_slgcp_1,8,,,,,0.023923,0.018,,
master,sg13g2_inv_2,34,,,,,0.020060,0.015,,
master,sg13g2_nand2_1,343,,,,,0.017020,0.013,,
origin,registers,2551,,,,,12.507243,9.649,,
origin,synthesized logic,6293,,,,,0.255687,0.197,,
origin,clock tree,543,,,,,6.104019,4.709,,
origin,port buffers,397,,,,,0.596306,0.460,,
origin,planned repeaters,342,,,,,1.225702,0.946,,
origin,repair buffers and gates,3220,,,,,1.523874,1.176,,
origin,hold and capture delay,1595,,,,,0.101970,0.079,,
origin,"diodes, fillers and taps",39991,,,,,0.000001,0.000,,
origin,spare cells,128,,,,,0.000012,0.000,,
origin,SRAMs and partitions,12,,,,,0.362424,0.280,,
register group,stop timers,48,48,,,,0.260002,0.201,0.244035,0.083675
register group logic,stop timers,,,,,,0.008420,0.006,,
register group,discard counts,68,68,,,,0.244190,0.188,0.237624,0.083915
register group logic,discard counts,,,,,,0.010630,0.008,,
register group,bus ranks,288,288,,,,2.791659,2.154,1.626633,0.637830
register group logic,bus ranks,,,,,,2.284431,1.762,,
register group,skid buffer,280,280,,,,1.440738,1.112,1.425806,0.445171
register group logic,skid buffer,,,,,,0.274365,0.212,,
register group,SRAM write data and address,320,320,,,,1.653177,1.275,1.641093,1.232145
register group logic,SRAM write data and address,,,,,,0.098748,0.076,,
register group,SRAM read capture,256,256,,,,0.133266,0.103,0.093388,0.326493
register group logic,SRAM read capture,,,,,,0.004176,0.003,,
register group,pointer synchronizers,288,288,,,,1.298824,1.002,1.293330,0.814524
register group logic,pointer synchronizers,,,,,,0.006591,0.005,,
clock,clk_fmt,314,1642,0.956629,1.973076,,2.929705,2.260,0.929782,
clock,clk_ring,35,129,0.052046,0.056517,,0.108563,0.084,0.014262,
clock,clk_smp0,51,195,0.416720,0.334297,,0.751017,0.579,0.118191,
clock,clk_smp1,50,195,0.406198,0.343832,,0.750030,0.579,0.118191,
clock,clk_smp2,47,195,0.395986,0.374004,,0.769989,0.594,0.118191,
clock,clk_smp3,54,195,0.439474,0.378903,,0.818377,0.631,0.118191,
rule,name,2563,,,,,12.869667,9.929,,
rule,clock trace,551,,,,,6.127942,4.728,,
rule,fan-out,8440,,,,,3.020120,2.330,,
rule,fan-in,1226,,,,,0.366137,0.282,,
rule,no register,42292,,,,,0.293371,0.226,,
