# written by flow/common/power_units.py from run 38, commit af1f3c0, sign-off holbeach_rdc_eco (PASS, release), build/holbeach_rdc/capture/holbeach_rdc.def
table,name,cells,registers,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,clock_pin_mw,clock_tree_mw
class,Total,,,,,,161.797470,100.000,,
class,Internal,,,,,,17.382622,10.743,,
class,Switching,,,,,,6.942315,4.291,,
class,Leakage,,,,,,0.004872,0.003,,
class,Clock network,,,,,,6.566291,4.058,,
class,Sequential,,,,,,13.628267,8.423,,
class,Combinational,,,,,,3.773001,2.332,,
class,Macros,,,,,,137.829911,85.187,,
unit,buffer write sides,3957,712,3.518774,0.164794,0.001087,3.684655,2.277,3.437827,1.955777
unit,buffer read sides,2363,808,3.886039,0.065308,0.000778,3.952125,2.443,3.850005,2.673482
unit,formatter port,2229,406,2.260553,0.346036,0.000497,2.607086,1.611,2.113262,0.637792
unit,bus ranks,1328,288,3.205947,2.365931,0.000431,5.572309,3.444,1.636820,0.697289
unit,ring controller,905,125,0.133218,0.000030,0.000197,0.133445,0.082,0.132878,0.079575
unit,stop controller,1001,128,0.723893,0.036600,0.000188,0.760681,0.470,0.696771,0.222847
unit,reset controller,147,68,0.388893,0.000073,0.000060,0.389027,0.240,0.383852,0.176257
unit,SRAMs,8,0,0.359151,0.001823,0.001276,0.362250,0.224,0.000000,0.046449
unit,partitions,4,0,0.000000,0.000000,0.000000,137.467661,84.963,0.000000,0.076822
unit,clock tree,481,0,2.802069,3.764015,0.000206,6.566291,4.058,0.000000,0.000000
unit,feed-through,2626,0,0.104084,0.197704,0.000153,0.301940,0.187,0.000000,0.000000
unit,other,40285,0,0.000000,0.000000,0.000000,0.000000,0.000,0.000000,0.000000
cell type,scan flip-flops,2535,,,,,13.628267,8.423,,
cell type,clock buffers and inverters,481,,,,,6.566291,4.058,,
cell type,logic,4777,,,,,0.322839,0.200,,
cell type,buffers,3449,,,,,2.677868,1.655,,
cell type,delay cells,1160,,,,,0.634337,0.392,,
cell type,port buffers,148,,,,,0.137838,0.085,,
cell type,"ties, diodes and fillers",42772,,,,,0.000119,0.000,,
cell type,SRAMs,8,,,,,0.362250,0.224,,
cell type,partitions,4,,,,,137.467661,84.963,,
master,sg13g2_sdfrbpq_1,2426,,,,,13.036542,8.057,,
master,sg13g2_buf_2,602,,,,,2.631073,1.626,,
master,sg13g2_buf_4,505,,,,,2.151948,1.330,,
master,sg13g2_buf_16,71,,,,,2.035622,1.258,,
master,sg13g2_buf_1,2841,,,,,1.322698,0.818,,
master,sg13g2_buf_8,59,,,,,1.240656,0.767,,
master,sg13g2_sdfrbpq_2,109,,,,,0.591725,0.366,,
master,sg13g2_dlygate4sd3_1,902,,,,,0.521584,0.322,,
master,RM_IHPSG13_2P_256x32_c2_bm_bist,8,,,,,0.362250,0.224,,
master,sg13g2_inv_1,1343,,,,,0.115748,0.072,,
master,sg13g2_dlygate4sd2_1,140,,,,,0.067749,0.042,,
master,sg13g2_dlygate4sd1_1,118,,,,,0.045004,0.028,,
master,sg13g2_a22oi_1,1087,,,,,0.027230,0.017,,
master,sg13g2_inv_2,32,,,,,0.019343,0.012,,
master,sg13g2_nor2b_1,116,,,,,0.015022,0.009,,
origin,registers,2535,,,,,13.628267,8.423,,
origin,synthesized logic,6264,,,,,0.230570,0.143,,
origin,clock tree,481,,,,,6.566291,4.058,,
origin,port buffers,400,,,,,0.448186,0.277,,
origin,planned repeaters,342,,,,,1.257550,0.777,,
origin,repair buffers and gates,3138,,,,,1.448809,0.895,,
origin,hold and capture delay,1423,,,,,0.387885,0.240,,
origin,"diodes, fillers and taps",40739,,,,,0.000001,0.000,,
origin,SRAMs and partitions,12,,,,,0.362250,0.224,,
register group,stop timers,48,48,,,,0.263435,0.163,0.245421,0.084529
register group logic,stop timers,,,,,,0.008284,0.005,,
register group,discard counts,68,68,,,,0.239399,0.148,0.237238,0.078790
register group logic,discard counts,,,,,,0.008435,0.005,,
register group,bus ranks,288,288,,,,2.833250,1.751,1.636820,0.697289
register group logic,bus ranks,,,,,,2.307654,1.426,,
register group,skid buffer,280,280,,,,1.442474,0.892,1.431033,0.435341
register group logic,skid buffer,,,,,,0.263095,0.163,,
register group,SRAM write data and address,320,320,,,,1.635581,1.011,1.618796,0.961775
register group logic,SRAM write data and address,,,,,,0.106051,0.066,,
register group,SRAM read capture,256,256,,,,1.347838,0.833,1.331139,1.593830
register group logic,SRAM read capture,,,,,,0.002206,0.001,,
register group,pointer synchronizers,288,288,,,,1.287673,0.796,1.284547,0.644352
register group logic,pointer synchronizers,,,,,,0.004469,0.003,,
clock,clk_fmt,268,1632,1.834434,2.413218,,4.247652,2.625,0.924156,
clock,clk_ring,31,127,0.038790,0.053443,,0.092233,0.057,0.014036,
clock,clk_smp0,46,194,0.243298,0.326650,,0.569948,0.352,0.117106,
clock,clk_smp1,48,194,0.258581,0.313200,,0.571781,0.353,0.117106,
clock,clk_smp2,43,194,0.195391,0.313167,,0.508558,0.314,0.117106,
clock,clk_smp3,45,194,0.231575,0.344337,,0.575913,0.356,0.117106,
rule,name,2547,,,,,13.990518,8.647,,
rule,clock trace,481,,,,,6.566291,4.058,,
rule,fan-out,8071,,,,,2.978599,1.841,,
rule,fan-in,1324,,,,,0.492462,0.304,,
rule,no register,42911,,,,,0.301940,0.187,,
