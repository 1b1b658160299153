# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,11.340,28.080,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,11.556,28.350,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,11.772,28.350,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,11.988,28.350,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,12.204,28.350,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,12.420,28.350,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,12.582,28.350,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,12.744,28.350,
spare_00_buf,BUFx2_ASAP7_75t_L,00,12.852,28.080,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,13.176,28.350,clknet_leaf_25__5058_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,14.526,28.350,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,11.178,46.440,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,11.340,46.440,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,11.772,46.440,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,12.042,46.710,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,12.258,46.710,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,12.204,46.440,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,12.636,46.440,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,12.798,46.440,
spare_01_buf,BUFx2_ASAP7_75t_L,01,13.122,46.440,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,13.284,46.170,g_lane\[2\].u_lane._0715_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,14.796,46.170,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,11.286,64.800,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,11.502,64.800,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,11.772,64.800,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,11.988,64.800,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,12.204,64.800,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,12.420,64.800,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,12.582,64.800,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,12.744,64.800,
spare_02_buf,BUFx2_ASAP7_75t_L,02,12.798,64.530,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,13.068,64.800,g_lane\[1\].u_lane.u_top4._0010_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,14.526,65.070,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,11.232,83.160,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,11.394,83.160,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,11.610,83.160,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,12.042,83.160,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,12.420,83.430,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,12.636,83.160,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,12.798,83.160,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,12.744,83.430,
spare_03_buf,BUFx2_ASAP7_75t_L,03,13.014,83.160,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,13.284,83.160,g_lane\[6\].u_lane._0722_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,14.634,82.890,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,11.286,101.250,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,11.448,101.250,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,11.664,101.250,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,12.042,101.250,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,12.258,101.250,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,12.474,101.250,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,12.312,100.980,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,12.690,101.250,
spare_04_buf,BUFx2_ASAP7_75t_L,04,12.852,100.980,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,13.230,101.250,g_lane\[0\].u_lane.u_top4._0021_
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,15.066,101.520,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,11.340,119.340,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,11.610,119.880,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,11.826,119.880,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,11.880,119.340,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,12.204,119.610,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,12.096,119.340,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,12.582,119.610,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,12.798,120.150,
spare_05_buf,BUFx2_ASAP7_75t_L,05,12.852,119.610,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,13.122,119.610,g_lane\[1\].u_lane._0740_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,14.580,119.340,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,35.424,9.990,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,35.586,9.990,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,35.802,9.990,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,35.964,10.260,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,36.180,10.260,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,36.396,10.260,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,36.504,9.990,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,36.720,10.260,
spare_06_buf,BUFx2_ASAP7_75t_L,06,37.206,10.260,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,37.476,10.260,g_lane\[7\].u_lane.u_scan._0017_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,38.934,9.990,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,35.424,28.350,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,35.586,28.350,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,35.856,28.350,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,36.072,28.350,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,35.964,28.620,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,36.180,28.620,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,36.504,28.350,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,36.828,28.350,
spare_07_buf,BUFx2_ASAP7_75t_L,07,37.152,28.350,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,37.422,28.350,g_lane\[7\].u_lane.u_distance._0476_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,39.204,28.080,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,35.640,46.170,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,35.532,46.440,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,35.856,46.710,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,36.072,46.710,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,36.288,46.710,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,37.098,46.440,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,36.774,46.170,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,36.936,46.170,
spare_08_buf,BUFx2_ASAP7_75t_L,08,37.260,46.170,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,37.260,46.440,clknet_leaf_22__5053_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,38.880,46.170,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,35.478,65.070,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,35.640,65.070,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,35.856,65.070,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,36.072,65.070,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,36.288,64.800,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,36.504,64.800,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,36.666,64.800,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,36.828,64.800,
spare_09_buf,BUFx2_ASAP7_75t_L,09,37.422,64.260,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,37.746,64.530,g_lane\[4\].u_lane.u_distance._0474_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,38.880,64.800,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,34.938,83.160,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,35.640,83.160,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,35.856,83.160,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,36.072,83.160,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,36.288,83.160,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,36.504,83.160,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,36.666,83.160,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,36.828,83.160,
spare_10_buf,BUFx2_ASAP7_75t_L,10,37.152,83.160,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,37.422,83.160,clknet_leaf_18__5055_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,38.664,83.430,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,35.424,100.980,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,35.424,101.250,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,35.802,100.980,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,36.018,100.980,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,36.234,100.980,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,36.450,100.980,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,36.612,100.980,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,36.774,101.520,
spare_11_buf,BUFx2_ASAP7_75t_L,11,36.990,101.790,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,37.422,101.250,g_lane\[4\].u_lane.u_top4._0018_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,38.880,101.520,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,35.208,119.610,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,35.748,119.340,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,35.964,119.340,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,36.180,119.340,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,36.720,119.610,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,36.504,119.880,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,36.666,119.880,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,36.936,119.610,
spare_12_buf,BUFx2_ASAP7_75t_L,12,37.044,119.880,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,37.260,119.610,g_lane\[1\].u_lane.u_distance._0486_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,38.610,119.610,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,59.562,10.260,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,59.778,10.260,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,59.886,10.530,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,60.210,10.260,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,60.426,10.260,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,60.264,10.530,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,60.426,10.530,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,60.804,10.260,
spare_13_buf,BUFx2_ASAP7_75t_L,13,61.128,10.260,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,61.668,10.260,clknet_leaf_7__5051_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,63.180,10.260,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,59.454,28.620,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,59.670,28.080,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,60.480,28.350,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,60.048,28.080,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,60.264,28.080,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,60.642,28.890,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,60.696,28.350,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,60.804,28.080,
spare_14_buf,BUFx2_ASAP7_75t_L,14,61.290,28.350,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,61.560,28.350,clknet_leaf_26__5053_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,62.856,28.080,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,59.454,46.710,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,59.670,46.440,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,59.616,46.710,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,59.832,46.170,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,60.048,46.170,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,60.264,46.170,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,60.804,46.710,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,60.966,46.710,
spare_15_buf,BUFx2_ASAP7_75t_L,15,61.290,46.710,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,61.722,46.170,g_lane\[3\].u_lane.u_distance._0522_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,63.072,46.170,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,59.454,64.530,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,59.616,64.530,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,59.832,64.530,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,60.210,64.530,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,60.426,64.800,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,60.642,64.800,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,60.804,64.800,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,60.858,65.070,
spare_16_buf,BUFx2_ASAP7_75t_L,16,61.182,65.070,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,61.614,64.530,g_lane\[4\].u_lane.u_distance._0526_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,62.964,64.530,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,59.346,83.160,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,59.508,83.160,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,59.886,83.160,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,60.102,83.160,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,60.318,83.160,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,60.534,83.160,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,60.696,83.160,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,60.912,83.160,
spare_17_buf,BUFx2_ASAP7_75t_L,17,61.236,83.160,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,61.506,83.160,g_lane\[5\].u_lane.u_distance._0517_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,62.910,83.160,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,59.562,101.520,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,59.724,101.520,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,59.616,101.250,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,59.994,100.980,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,60.210,100.980,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,60.588,100.980,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,60.750,100.980,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,60.912,100.980,
spare_18_buf,BUFx2_ASAP7_75t_L,18,61.452,101.520,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,61.668,101.250,g_lane\[6\].u_lane.u_descent._0190_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,62.748,101.520,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,59.130,119.880,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,59.292,119.880,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,59.508,119.880,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,60.480,119.610,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,60.696,119.610,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,60.696,119.340,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,60.858,119.340,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,60.912,119.610,
spare_19_buf,BUFx2_ASAP7_75t_L,19,61.236,119.340,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,61.560,119.610,g_lane\[0\].u_lane.u_distance._0495_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,62.910,119.610,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,83.430,10.530,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,83.592,10.260,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,84.078,10.260,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,84.294,10.260,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,84.510,10.260,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,84.942,9.990,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,84.780,10.260,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,84.942,10.260,
spare_20_buf,BUFx2_ASAP7_75t_L,20,85.428,10.260,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,85.752,9.990,g_lane\[2\].u_lane.u_descent._0206_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,86.886,10.260,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,83.592,28.350,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,83.808,28.080,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,83.808,28.350,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,84.024,28.350,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,84.402,28.620,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,84.618,28.620,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,84.780,28.620,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,85.320,28.620,
spare_21_buf,BUFx2_ASAP7_75t_L,21,85.644,28.620,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,85.590,28.350,clknet_leaf_35__5058_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,86.940,27.810,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,83.322,46.440,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,83.862,46.440,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,84.078,46.440,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,84.348,46.710,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,84.564,46.710,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,84.294,46.440,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,85.158,46.170,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,85.104,46.440,
spare_22_buf,BUFx2_ASAP7_75t_L,22,85.428,46.440,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,85.698,46.440,g_lane\[7\].u_lane.u_distance._0537_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,87.048,46.440,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,83.538,64.530,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,83.700,64.800,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,84.240,64.800,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,84.348,65.070,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,84.456,64.800,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,84.672,64.800,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,84.834,64.800,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,84.942,64.530,
spare_23_buf,BUFx2_ASAP7_75t_L,23,85.320,64.530,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,85.644,64.800,clknet_leaf_46__5059_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,87.048,64.800,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,83.538,83.160,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,83.700,83.160,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,84.240,83.160,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,84.348,83.430,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,84.456,83.160,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,84.672,83.160,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,84.834,83.160,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,84.996,83.160,
spare_24_buf,BUFx2_ASAP7_75t_L,24,84.618,83.430,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,85.482,83.160,g_lane\[4\].u_lane.u_descent._0168_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,86.832,83.430,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,83.592,101.250,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,83.862,100.980,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,84.024,101.520,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,84.240,101.520,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,84.456,101.520,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,84.672,101.520,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,85.104,101.250,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,84.996,100.980,
spare_25_buf,BUFx2_ASAP7_75t_L,25,85.266,101.250,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,85.590,101.250,g_lane\[4\].u_lane.u_descent._0207_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,87.048,101.250,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,83.592,119.880,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,83.754,119.880,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,84.294,119.610,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,84.132,119.880,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,84.510,119.880,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,84.726,119.610,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,84.888,119.610,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,85.050,119.610,
spare_26_buf,BUFx2_ASAP7_75t_L,26,85.374,119.610,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,85.644,119.610,g_lane\[6\].u_lane.u_distance._0504_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,86.994,119.610,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,131.706,46.440,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,131.868,46.440,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,132.192,46.710,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,132.408,46.710,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,132.624,46.710,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,132.840,46.170,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,133.434,46.440,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,133.164,46.710,
spare_27_buf,BUFx2_ASAP7_75t_L,27,133.488,46.170,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,133.758,46.170,g_lane\[2\].u_lane.u_descent._0183_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,135.216,46.710,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,131.544,64.800,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,131.706,64.800,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,132.084,64.530,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,132.408,64.800,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,132.624,64.800,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,132.840,64.800,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,133.002,64.800,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,133.164,64.800,
spare_28_buf,BUFx2_ASAP7_75t_L,28,133.704,64.530,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,133.812,64.800,g_lane\[0\].u_lane.u_descent._0172_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,135.702,64.800,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,131.814,83.160,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,131.976,83.160,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,132.192,83.160,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,132.408,83.160,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,132.624,83.160,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,132.840,83.160,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,133.002,83.160,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,133.164,83.160,
spare_29_buf,BUFx2_ASAP7_75t_L,29,133.488,83.160,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,133.758,83.160,g_lane\[1\].u_lane.u_descent._0177_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,135.108,83.160,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,155.898,46.440,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,156.060,46.440,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,156.276,46.440,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,156.492,46.440,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,156.708,46.440,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,156.924,46.440,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,157.086,46.440,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,157.248,46.440,
spare_30_buf,BUFx2_ASAP7_75t_L,30,157.572,46.440,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,157.842,46.440,g_lane\[2\].u_lane.u_distance._0533_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,159.246,46.170,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,155.250,64.800,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,156.384,64.800,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,156.600,64.800,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,156.816,64.800,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,157.032,64.800,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,157.248,64.800,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,157.410,64.800,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,156.330,65.070,
spare_31_buf,BUFx2_ASAP7_75t_L,31,158.004,65.070,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,157.788,64.800,g_lane\[0\].u_lane._0753_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,159.138,64.800,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,155.736,83.160,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,156.114,83.160,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,156.330,83.160,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,156.546,83.160,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,156.654,83.430,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,156.870,83.430,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,157.032,83.430,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,157.194,83.430,
spare_32_buf,BUFx2_ASAP7_75t_L,32,157.518,83.430,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,158.166,83.160,g_lane\[6\].u_lane.u_distance._0527_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,158.706,82.890,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,179.658,45.900,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,180.144,46.440,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,180.360,46.440,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,180.576,46.440,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,180.792,46.440,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.008,46.440,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,181.170,46.440,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,181.332,46.440,
spare_33_buf,BUFx2_ASAP7_75t_L,33,181.656,46.440,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.034,46.440,g_lane\[7\].u_lane._0765_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,183.276,46.710,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,179.766,64.800,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,180.252,64.800,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,180.468,65.070,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,180.468,64.800,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,180.684,65.070,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.008,64.800,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,181.170,64.800,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,181.332,64.800,
spare_34_buf,BUFx2_ASAP7_75t_L,34,181.656,64.800,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,181.926,64.800,u_point_xbar._0129_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,183.276,64.800,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,179.874,83.430,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,180.036,83.160,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,180.252,83.160,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,180.792,83.160,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,180.954,83.430,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.170,83.430,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,181.170,83.160,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,181.332,82.890,
spare_35_buf,BUFx2_ASAP7_75t_L,35,181.602,83.430,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,181.656,82.890,clknet_leaf_28__5055_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,183.384,83.430,
