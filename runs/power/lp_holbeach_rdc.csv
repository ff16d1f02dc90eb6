# written by flow/common/power_units.py from run 43, signoff/holbeach_rdc_lp.toml --release, commit 9f42100, sign-off holbeach_rdc_lp (PASS, release), build/lp/holbeach_rdc/eco/holbeach_rdc.def
table,name,cells,registers,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,clock_pin_mw,clock_tree_mw
class,Total,,,,,,129.954397,100.000,,
class,Internal,,,,,,16.292382,12.537,,
class,Switching,,,,,,6.716419,5.168,,
class,Leakage,,,,,,0.005192,0.004,,
class,Clock network,,,,,,6.307745,4.854,,
class,Sequential,,,,,,12.512641,9.628,,
class,Combinational,,,,,,3.831168,2.948,,
class,Macros,,,,,,107.302843,82.570,,
unit,buffer write sides,4757,712,3.580911,0.179062,0.001231,3.761203,2.894,3.485755,2.727274
unit,buffer read sides,2666,816,2.730221,0.076957,0.000841,2.808020,2.161,2.655800,1.396595
unit,formatter port,2282,406,2.260819,0.366970,0.000500,2.628289,2.022,2.103406,0.658348
unit,bus ranks,1228,288,3.177808,2.339906,0.000424,5.518137,4.246,1.626031,0.646217
unit,ring controller,981,125,0.134808,0.000028,0.000229,0.135065,0.104,0.134778,0.094299
unit,stop controller,1010,128,0.730174,0.042424,0.000190,0.772789,0.595,0.695117,0.228363
unit,reset controller,147,68,0.393539,0.000085,0.000060,0.393685,0.303,0.389290,0.245250
unit,SRAMs,8,0,0.359151,0.002011,0.001276,0.362438,0.279,0.000000,0.200461
unit,partitions,4,0,0.000000,0.000000,0.000000,106.940405,82.291,0.000000,0.090329
unit,clock tree,598,0,2.787640,3.519835,0.000270,6.307745,4.854,0.000000,0.000000
unit,feed-through,2650,0,0.100189,0.189129,0.000153,0.289471,0.223,0.000000,0.000000
unit,other,38988,8,0.037122,0.000010,0.000018,0.037150,0.029,0.036930,0.020608
cell type,scan flip-flops,2551,,,,,12.512641,9.628,,
cell type,clock gates,8,,,,,0.023872,0.018,,
cell type,clock buffers and inverters,590,,,,,6.283873,4.835,,
cell type,logic,4830,,,,,0.308631,0.237,,
cell type,buffers,4220,,,,,2.661260,2.048,,
cell type,delay cells,1558,,,,,0.733251,0.564,,
cell type,port buffers,166,,,,,0.127905,0.098,,
cell type,"ties, diodes and fillers",41384,,,,,0.000121,0.000,,
cell type,SRAMs,8,,,,,0.362438,0.279,,
cell type,partitions,4,,,,,106.940405,82.291,,
master,sg13g2_sdfrbpq_1,2455,,,,,12.060219,9.280,,
master,sg13g2_buf_8,191,,,,,3.353928,2.581,,
master,sg13g2_buf_2,482,,,,,2.111313,1.625,,
master,sg13g2_buf_4,490,,,,,1.954370,1.504,,
master,sg13g2_buf_1,3772,,,,,1.574941,1.212,,
master,sg13g2_dlygate4sd3_1,1316,,,,,0.702481,0.541,,
master,sg13g2_sdfrbpq_2,96,,,,,0.452422,0.348,,
master,RM_IHPSG13_2P_256x32_c2_bm_bist,8,,,,,0.362438,0.279,,
master,sg13g2_inv_1,1325,,,,,0.095810,0.074,,
master,sg13g2_buf_16,40,,,,,0.078486,0.060,,
master,sg13g2_a22oi_1,1073,,,,,0.029786,0.023,,
master,sg13g2_dlygate4sd2_1,179,,,,,0.027865,0.021,,
master,sg13g2_slgcp_1,8,,,,,0.023872,0.018,,
master,sg13g2_nand2_1,348,,,,,0.023289,0.018,,
master,sg13g2_nor2_1,221,,,,,0.017553,0.014,,
origin,registers,2551,,,,,12.512641,9.628,,
origin,synthesized logic,6284,,,,,0.410167,0.316,,
origin,clock tree,543,,,,,6.126131,4.714,,
origin,port buffers,397,,,,,0.606292,0.467,,
origin,planned repeaters,342,,,,,1.241923,0.956,,
origin,repair buffers and gates,3121,,,,,1.506327,1.159,,
origin,hold and capture delay,2622,,,,,0.248060,0.191,,
origin,"diodes, fillers and taps",39319,,,,,0.000001,0.000,,
origin,spare cells,128,,,,,0.000012,0.000,,
origin,SRAMs and partitions,12,,,,,0.362438,0.279,,
register group,stop timers,48,48,,,,0.260022,0.200,0.244004,0.083791
register group logic,stop timers,,,,,,0.008402,0.006,,
register group,discard counts,68,68,,,,0.244221,0.188,0.237614,0.083624
register group logic,discard counts,,,,,,0.011373,0.009,,
register group,bus ranks,288,288,,,,2.797310,2.153,1.626031,0.646217
register group logic,bus ranks,,,,,,2.331883,1.794,,
register group,skid buffer,280,280,,,,1.440406,1.108,1.425472,0.447398
register group logic,skid buffer,,,,,,0.272740,0.210,,
register group,SRAM write data and address,320,320,,,,1.653098,1.272,1.641019,1.238682
register group logic,SRAM write data and address,,,,,,0.100382,0.077,,
register group,SRAM read capture,256,256,,,,0.133387,0.103,0.093390,0.323958
register group logic,SRAM read capture,,,,,,0.006323,0.005,,
register group,pointer synchronizers,288,288,,,,1.298921,1.000,1.293415,0.812856
register group logic,pointer synchronizers,,,,,,0.007637,0.006,,
clock,clk_fmt,361,1642,1.077097,2.024555,,3.101651,2.387,0.929782,
clock,clk_ring,35,129,0.052014,0.055041,,0.107055,0.082,0.014262,
clock,clk_smp0,51,195,0.416787,0.337849,,0.754636,0.581,0.118191,
clock,clk_smp1,50,195,0.406003,0.338540,,0.744543,0.573,0.118191,
clock,clk_smp2,47,195,0.396111,0.377907,,0.774018,0.596,0.118191,
clock,clk_smp3,54,195,0.439628,0.385944,,0.825572,0.635,0.118191,
rule,name,2563,,,,,12.875079,9.907,,
rule,clock trace,598,,,,,6.307745,4.854,,
rule,fan-out,8672,,,,,3.068134,2.361,,
rule,fan-in,1871,,,,,0.473551,0.364,,
rule,no register,41615,,,,,0.289482,0.223,,
