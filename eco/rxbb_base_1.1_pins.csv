# written by flow/handoff.tcl, step pins, from the final layout of the base revision in release 1.1 (make release at commit 3246a85)
edge,pin,layer,x_um,y_um
west,adc_i[0],Metal3,0.360,1037.820
west,adc_i[1],Metal3,0.360,1038.660
west,adc_i[2],Metal3,0.360,1039.500
west,adc_i[3],Metal3,0.360,1040.340
west,adc_i[4],Metal3,0.360,1041.180
west,adc_i[5],Metal3,0.360,1042.020
west,adc_i[6],Metal3,0.360,1042.860
west,adc_i[7],Metal3,0.360,1043.700
west,adc_i[8],Metal3,0.360,1044.540
west,adc_i[9],Metal3,0.360,1045.380
west,adc_i[10],Metal3,0.360,1046.220
west,adc_i[11],Metal3,0.360,1047.060
west,adc_i[12],Metal3,0.360,1047.900
west,adc_i[13],Metal3,0.360,1048.740
west,adc_i[14],Metal3,0.360,1049.580
west,adc_i[15],Metal3,0.360,1050.420
west,adc_i[16],Metal3,0.360,1051.260
west,adc_i[17],Metal3,0.360,1052.100
west,adc_i[18],Metal3,0.360,1052.940
west,adc_i[19],Metal3,0.360,1053.780
west,adc_i[20],Metal3,0.360,1054.620
west,adc_i[21],Metal3,0.360,1055.460
west,adc_i[22],Metal3,0.360,1056.300
west,adc_i[23],Metal3,0.360,1057.140
west,adc_i[24],Metal3,0.360,1057.980
west,adc_i[25],Metal3,0.360,1058.820
west,adc_i[26],Metal3,0.360,1059.660
west,adc_i[27],Metal3,0.360,1060.500
west,adc_i[28],Metal3,0.360,1061.340
west,adc_i[29],Metal3,0.360,1062.180
west,adc_i[30],Metal3,0.360,1063.020
west,adc_i[31],Metal3,0.360,1063.860
west,adc_i[32],Metal3,0.360,1064.700
west,adc_i[33],Metal3,0.360,1065.540
west,adc_i[34],Metal3,0.360,1066.380
west,adc_i[35],Metal3,0.360,1067.220
west,adc_q[0],Metal3,0.360,1068.060
west,adc_q[1],Metal3,0.360,1068.900
west,adc_q[2],Metal3,0.360,1069.740
west,adc_q[3],Metal3,0.360,1070.580
west,adc_q[4],Metal3,0.360,1071.420
west,adc_q[5],Metal3,0.360,1072.260
west,adc_q[6],Metal3,0.360,1073.100
west,adc_q[7],Metal3,0.360,1073.940
west,adc_q[8],Metal3,0.360,1074.780
west,adc_q[9],Metal3,0.360,1075.620
west,adc_q[10],Metal3,0.360,1076.460
west,adc_q[11],Metal3,0.360,1077.300
west,adc_q[12],Metal3,0.360,1078.140
west,adc_q[13],Metal3,0.360,1078.980
west,adc_q[14],Metal3,0.360,1079.820
west,adc_q[15],Metal3,0.360,1080.660
west,adc_q[16],Metal3,0.360,1081.500
west,adc_q[17],Metal3,0.360,1082.340
west,adc_q[18],Metal3,0.360,1083.180
west,adc_q[19],Metal3,0.360,1084.020
west,adc_q[20],Metal3,0.360,1084.860
west,adc_q[21],Metal3,0.360,1085.700
west,adc_q[22],Metal3,0.360,1086.540
west,adc_q[23],Metal3,0.360,1087.380
west,adc_q[24],Metal3,0.360,1088.220
west,adc_q[25],Metal3,0.360,1089.060
west,adc_q[26],Metal3,0.360,1089.900
west,adc_q[27],Metal3,0.360,1090.740
west,adc_q[28],Metal3,0.360,1091.580
west,adc_q[29],Metal3,0.360,1092.420
west,adc_q[30],Metal3,0.360,1093.260
west,adc_q[31],Metal3,0.360,1094.100
west,adc_q[32],Metal3,0.360,1094.940
west,adc_q[33],Metal3,0.360,1095.780
west,adc_q[34],Metal3,0.360,1096.620
west,adc_q[35],Metal3,0.360,1097.460
west,adc_valid,Metal3,0.360,1098.300
west,fe_gain[0],Metal3,0.360,1099.140
west,fe_gain[1],Metal3,0.360,1099.980
west,fe_gain[2],Metal3,0.360,1100.820
west,fe_gain[3],Metal3,0.360,1101.660
west,fe_gain[4],Metal3,0.360,1102.500
west,fe_gain[5],Metal3,0.360,1103.340
west,fe_rx_en,Metal3,0.360,1104.180
east,nb_data[0],Metal3,3194.520,1080.660
east,nb_data[1],Metal3,3194.520,1081.500
east,nb_data[2],Metal3,3194.520,1082.340
east,nb_data[3],Metal3,3194.520,1083.180
east,nb_data[4],Metal3,3194.520,1084.020
east,nb_data[5],Metal3,3194.520,1084.860
east,nb_data[6],Metal3,3194.520,1085.700
east,nb_data[7],Metal3,3194.520,1086.540
east,nb_data[8],Metal3,3194.520,1087.380
east,nb_data[9],Metal3,3194.520,1088.220
east,nb_data[10],Metal3,3194.520,1089.060
east,nb_data[11],Metal3,3194.520,1089.900
east,nb_data[12],Metal3,3194.520,1090.740
east,nb_data[13],Metal3,3194.520,1091.580
east,nb_data[14],Metal3,3194.520,1092.420
east,nb_data[15],Metal3,3194.520,1093.260
east,nb_data[16],Metal3,3194.520,1094.100
east,nb_data[17],Metal3,3194.520,1094.940
east,nb_data[18],Metal3,3194.520,1095.780
east,nb_data[19],Metal3,3194.520,1096.620
east,nb_data[20],Metal3,3194.520,1097.460
east,nb_data[21],Metal3,3194.520,1098.300
east,nb_data[22],Metal3,3194.520,1099.140
east,nb_data[23],Metal3,3194.520,1099.980
east,nb_data[24],Metal3,3194.520,1100.820
east,nb_data[25],Metal3,3194.520,1101.660
east,nb_data[26],Metal3,3194.520,1102.500
east,nb_data[27],Metal3,3194.520,1103.340
east,nb_data[28],Metal3,3194.520,1104.180
east,nb_data[29],Metal3,3194.520,1105.020
east,nb_data[30],Metal3,3194.520,1105.860
east,nb_data[31],Metal3,3194.520,1106.700
east,nb_data[32],Metal3,3194.520,1107.540
east,nb_data[33],Metal3,3194.520,1108.380
east,nb_data[34],Metal3,3194.520,1109.220
east,nb_data[35],Metal3,3194.520,1110.060
east,nb_data[36],Metal3,3194.520,1110.900
east,nb_data[37],Metal3,3194.520,1111.740
east,nb_data[38],Metal3,3194.520,1112.580
east,nb_data[39],Metal3,3194.520,1113.420
east,nb_data[40],Metal3,3194.520,1114.260
east,nb_data[41],Metal3,3194.520,1115.100
east,nb_data[42],Metal3,3194.520,1115.940
east,nb_data[43],Metal3,3194.520,1116.780
east,nb_data[44],Metal3,3194.520,1117.620
east,nb_data[45],Metal3,3194.520,1118.460
east,nb_data[46],Metal3,3194.520,1119.300
east,nb_data[47],Metal3,3194.520,1120.140
east,nb_data[48],Metal3,3194.520,1120.980
east,nb_data[49],Metal3,3194.520,1121.820
east,nb_data[50],Metal3,3194.520,1122.660
east,nb_data[51],Metal3,3194.520,1123.500
east,nb_data[52],Metal3,3194.520,1124.340
east,nb_data[53],Metal3,3194.520,1125.180
east,nb_data[54],Metal3,3194.520,1126.020
east,nb_data[55],Metal3,3194.520,1126.860
east,nb_data[56],Metal3,3194.520,1127.700
east,nb_data[57],Metal3,3194.520,1128.540
east,nb_data[58],Metal3,3194.520,1129.380
east,nb_data[59],Metal3,3194.520,1130.220
east,nb_data[60],Metal3,3194.520,1131.060
east,nb_data[61],Metal3,3194.520,1131.900
east,nb_data[62],Metal3,3194.520,1132.740
east,nb_data[63],Metal3,3194.520,1133.580
east,nb_ready,Metal3,3194.520,1134.420
east,nb_valid,Metal3,3194.520,1135.260
north,apb_addr[0],Metal2,2529.120,2006.820
north,apb_addr[1],Metal2,2530.080,2006.820
north,apb_addr[2],Metal2,2531.040,2006.820
north,apb_addr[3],Metal2,2532.000,2006.820
north,apb_addr[4],Metal2,2532.960,2006.820
north,apb_addr[5],Metal2,2533.920,2006.820
north,apb_addr[6],Metal2,2534.880,2006.820
north,apb_addr[7],Metal2,2535.840,2006.820
north,apb_addr[8],Metal2,2536.800,2006.820
north,apb_addr[9],Metal2,2537.760,2006.820
north,apb_addr[10],Metal2,2538.720,2006.820
north,apb_addr[11],Metal2,2539.680,2006.820
north,apb_addr[12],Metal2,2540.640,2006.820
north,apb_addr[13],Metal2,2541.600,2006.820
north,apb_addr[14],Metal2,2542.560,2006.820
north,apb_addr[15],Metal2,2543.520,2006.820
north,apb_clk,Metal2,2544.480,2006.820
north,apb_enable,Metal2,2545.440,2006.820
north,apb_prot[0],Metal2,2546.400,2006.820
north,apb_prot[1],Metal2,2547.360,2006.820
north,apb_prot[2],Metal2,2548.320,2006.820
north,apb_rdata[0],Metal2,2549.280,2006.820
north,apb_rdata[1],Metal2,2550.240,2006.820
north,apb_rdata[2],Metal2,2551.200,2006.820
north,apb_rdata[3],Metal2,2552.160,2006.820
north,apb_rdata[4],Metal2,2553.120,2006.820
north,apb_rdata[5],Metal2,2554.080,2006.820
north,apb_rdata[6],Metal2,2555.040,2006.820
north,apb_rdata[7],Metal2,2556.000,2006.820
north,apb_rdata[8],Metal2,2556.960,2006.820
north,apb_rdata[9],Metal2,2557.920,2006.820
north,apb_rdata[10],Metal2,2558.880,2006.820
north,apb_rdata[11],Metal2,2559.840,2006.820
north,apb_rdata[12],Metal2,2560.800,2006.820
north,apb_rdata[13],Metal2,2561.760,2006.820
north,apb_rdata[14],Metal2,2562.720,2006.820
north,apb_rdata[15],Metal2,2563.680,2006.820
north,apb_rdata[16],Metal2,2564.640,2006.820
north,apb_rdata[17],Metal2,2565.600,2006.820
north,apb_rdata[18],Metal2,2566.560,2006.820
north,apb_rdata[19],Metal2,2567.520,2006.820
north,apb_rdata[20],Metal2,2568.480,2006.820
north,apb_rdata[21],Metal2,2569.440,2006.820
north,apb_rdata[22],Metal2,2570.400,2006.820
north,apb_rdata[23],Metal2,2571.360,2006.820
north,apb_rdata[24],Metal2,2572.320,2006.820
north,apb_rdata[25],Metal2,2573.280,2006.820
north,apb_rdata[26],Metal2,2574.240,2006.820
north,apb_rdata[27],Metal2,2575.200,2006.820
north,apb_rdata[28],Metal2,2576.160,2006.820
north,apb_rdata[29],Metal2,2577.120,2006.820
north,apb_rdata[30],Metal2,2578.080,2006.820
north,apb_rdata[31],Metal2,2579.040,2006.820
north,apb_ready,Metal2,2580.000,2006.820
north,apb_rst_n,Metal2,2580.960,2006.820
north,apb_sel,Metal2,2581.920,2006.820
north,apb_slverr,Metal2,2582.880,2006.820
north,apb_strb[0],Metal2,2583.840,2006.820
north,apb_strb[1],Metal2,2584.800,2006.820
north,apb_strb[2],Metal2,2585.760,2006.820
north,apb_strb[3],Metal2,2586.720,2006.820
north,apb_wdata[0],Metal2,2587.680,2006.820
north,apb_wdata[1],Metal2,2588.640,2006.820
north,apb_wdata[2],Metal2,2589.600,2006.820
north,apb_wdata[3],Metal2,2590.560,2006.820
north,apb_wdata[4],Metal2,2591.520,2006.820
north,apb_wdata[5],Metal2,2592.480,2006.820
north,apb_wdata[6],Metal2,2593.440,2006.820
north,apb_wdata[7],Metal2,2594.400,2006.820
north,apb_wdata[8],Metal2,2595.360,2006.820
north,apb_wdata[9],Metal2,2596.320,2006.820
north,apb_wdata[10],Metal2,2597.280,2006.820
north,apb_wdata[11],Metal2,2598.240,2006.820
north,apb_wdata[12],Metal2,2599.200,2006.820
north,apb_wdata[13],Metal2,2600.160,2006.820
north,apb_wdata[14],Metal2,2601.120,2006.820
north,apb_wdata[15],Metal2,2602.080,2006.820
north,apb_wdata[16],Metal2,2603.040,2006.820
north,apb_wdata[17],Metal2,2604.000,2006.820
north,apb_wdata[18],Metal2,2604.960,2006.820
north,apb_wdata[19],Metal2,2605.920,2006.820
north,apb_wdata[20],Metal2,2606.880,2006.820
north,apb_wdata[21],Metal2,2607.840,2006.820
north,apb_wdata[22],Metal2,2608.800,2006.820
north,apb_wdata[23],Metal2,2609.760,2006.820
north,apb_wdata[24],Metal2,2610.720,2006.820
north,apb_wdata[25],Metal2,2611.680,2006.820
north,apb_wdata[26],Metal2,2612.640,2006.820
north,apb_wdata[27],Metal2,2613.600,2006.820
north,apb_wdata[28],Metal2,2614.560,2006.820
north,apb_wdata[29],Metal2,2615.520,2006.820
north,apb_wdata[30],Metal2,2616.480,2006.820
north,apb_wdata[31],Metal2,2617.440,2006.820
north,apb_write,Metal2,2618.400,2006.820
north,irq,Metal2,2619.360,2006.820
south,rst_n,Metal2,1515.360,0.360
south,test_mode,Metal2,1516.320,0.360
south,scan_en,Metal2,1517.280,0.360
south,scan_in[0],Metal2,1518.240,0.360
south,scan_in[1],Metal2,1519.200,0.360
south,scan_in[2],Metal2,1520.160,0.360
south,scan_in[3],Metal2,1521.120,0.360
south,scan_in[4],Metal2,1522.080,0.360
south,scan_in[5],Metal2,1523.040,0.360
south,scan_in[6],Metal2,1524.000,0.360
south,scan_in[7],Metal2,1524.960,0.360
south,scan_in[8],Metal2,1525.920,0.360
south,scan_in[9],Metal2,1526.880,0.360
south,scan_in[10],Metal2,1527.840,0.360
south,scan_in[11],Metal2,1528.800,0.360
south,scan_in[12],Metal2,1529.760,0.360
south,scan_in[13],Metal2,1530.720,0.360
south,scan_in[14],Metal2,1531.680,0.360
south,scan_in[15],Metal2,1532.640,0.360
south,clk,Metal2,1598.880,0.360
south,scan_out[0],Metal2,2029.920,0.360
south,scan_out[1],Metal2,2030.880,0.360
south,scan_out[2],Metal2,2031.840,0.360
south,scan_out[3],Metal2,2032.800,0.360
south,scan_out[4],Metal2,2033.760,0.360
south,scan_out[5],Metal2,2034.720,0.360
south,scan_out[6],Metal2,2035.680,0.360
south,scan_out[7],Metal2,2036.640,0.360
south,scan_out[8],Metal2,2037.600,0.360
south,scan_out[9],Metal2,2038.560,0.360
south,scan_out[10],Metal2,2039.520,0.360
south,scan_out[11],Metal2,2040.480,0.360
south,scan_out[12],Metal2,2041.440,0.360
south,scan_out[13],Metal2,2042.400,0.360
south,scan_out[14],Metal2,2043.360,0.360
south,scan_out[15],Metal2,2044.320,0.360
