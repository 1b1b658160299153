# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,9.558,11.610,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,9.720,11.610,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.692,11.610,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.692,11.880,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,10.908,11.610,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,11.070,11.340,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.124,11.610,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.448,11.340,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.772,11.340,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,12.204,11.610,g_lane\[1\].u_lane.u_distance._0487_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.554,11.610,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,10.044,32.940,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,10.206,32.940,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.422,32.940,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.638,32.940,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.854,32.940,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.070,32.940,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,32.940,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,11.394,32.940,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.718,32.940,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,11.988,32.940,g_lane\[1\].u_lane.u_top4._0029_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,13.392,32.940,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,9.990,54.270,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,9.936,54.000,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.206,54.270,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,10.476,54.000,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.692,54.000,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,10.908,53.730,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.070,53.730,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.610,53.730,
spare_02_buf,BUFx2_ASAP7_75t_L,02,11.934,53.730,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,12.042,54.000,g_lane\[2\].u_lane.u_top4._0029_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.392,54.270,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,9.828,75.330,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,10.044,75.060,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.260,75.060,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.206,75.330,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.746,75.600,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.178,75.600,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.394,75.330,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.448,75.600,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.772,75.330,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,12.042,75.330,g_lane\[0\].u_lane.u_distance._0505_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.554,75.330,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,10.044,96.660,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.206,96.660,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.660,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.638,96.660,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,10.854,96.660,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.660,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.660,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.660,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,u_dispatch._0336_
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,13.338,96.390,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,10.044,117.720,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,10.206,117.720,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,10.422,117.720,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,10.638,117.720,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,10.854,117.450,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,11.070,117.450,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,11.232,117.450,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,11.394,117.990,
spare_05_buf,BUFx2_ASAP7_75t_L,05,11.718,117.450,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.990,u_dispatch._0341_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.176,117.720,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.266,11.610,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.428,11.610,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.644,11.610,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,32.022,11.610,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.400,11.610,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,32.508,11.880,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.670,11.880,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.832,11.880,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.156,11.880,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,33.210,11.610,g_lane\[1\].u_lane.u_distance._0522_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.884,11.340,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.266,32.940,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.536,32.670,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.806,32.670,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,32.076,32.670,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,32.400,32.940,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.292,32.670,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,32.616,32.940,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.778,32.940,
spare_07_buf,BUFx2_ASAP7_75t_L,07,33.102,32.940,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.372,32.940,clknet_leaf_18__5051_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,34.722,32.940,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,31.212,54.000,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.536,53.730,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.860,54.000,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.076,54.000,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.292,54.000,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.508,54.000,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.724,54.270,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.670,54.000,
spare_08_buf,BUFx2_ASAP7_75t_L,08,33.264,54.270,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.426,54.000,g_lane\[7\].u_lane.u_top4._0034_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.776,54.000,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,31.428,75.330,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.590,75.330,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,31.752,75.600,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,32.076,75.060,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.292,75.060,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,31.968,75.600,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.508,75.060,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.670,75.330,
spare_09_buf,BUFx2_ASAP7_75t_L,09,32.670,75.060,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.426,75.330,clknet_leaf_22__5045_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.776,75.330,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.704,11.610,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.866,11.610,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.082,11.610,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.298,11.610,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.514,11.610,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,53.730,11.610,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,53.892,11.880,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,54.108,11.880,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.486,11.880,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,54.702,11.610,g_lane\[6\].u_lane.u_top4._0008_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,55.998,11.880,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,53.136,32.940,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.812,32.670,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,53.460,33.210,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.676,33.210,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.568,32.670,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.784,32.670,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,53.892,33.210,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,54.054,33.210,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.378,33.210,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,54.648,32.940,clknet_leaf_22__5047_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,56.322,32.940,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.650,54.270,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.812,54.270,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.082,54.000,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.352,54.270,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.352,54.000,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.892,54.270,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,53.892,53.460,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,53.946,53.730,
spare_12_buf,BUFx2_ASAP7_75t_L,12,54.486,53.730,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.756,53.730,g_lane\[2\].u_lane._0744_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.160,53.730,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.704,75.330,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.866,75.330,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,53.082,75.330,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.298,75.330,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.514,75.330,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.784,75.060,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,53.892,75.600,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.162,75.330,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.378,75.060,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,54.918,75.330,g_lane\[3\].u_lane.u_distance._0480_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,56.268,75.330,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,73.980,11.610,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.142,11.610,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.358,11.610,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.574,11.610,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,74.790,11.610,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.006,11.340,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.168,11.340,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.330,11.340,
spare_14_buf,BUFx2_ASAP7_75t_L,14,75.654,11.340,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,76.356,11.610,g_lane\[4\].u_lane.u_distance._0480_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.706,11.610,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,74.142,32.940,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.412,33.210,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.628,33.210,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.358,32.940,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,75.114,32.400,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.330,32.400,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,75.492,32.400,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.546,32.670,
spare_15_buf,BUFx2_ASAP7_75t_L,15,75.762,33.210,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.248,32.940,g_lane\[0\].u_lane.u_descent._0212_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.598,32.940,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.088,54.000,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.250,54.270,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.898,53.730,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.358,54.000,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,74.628,54.270,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,75.114,53.730,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,75.276,53.730,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,76.032,54.270,
spare_16_buf,BUFx2_ASAP7_75t_L,16,75.438,53.730,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.032,54.000,g_lane\[2\].u_lane.u_distance._0502_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.382,54.000,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.142,75.330,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.304,75.330,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.520,75.330,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,74.736,75.330,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,74.952,75.330,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,75.330,75.060,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.492,75.060,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.330,75.600,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.600,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.140,75.600,g_lane\[3\].u_lane.u_distance._0494_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.490,75.600,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.634,11.340,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.580,11.610,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,95.796,11.340,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,96.012,11.340,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.228,11.340,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.444,11.880,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.606,11.880,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.768,11.880,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.146,11.610,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.416,11.610,g_lane\[1\].u_lane.u_distance._0546_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,98.766,11.610,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.472,54.270,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.634,54.270,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,95.850,54.270,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.066,54.000,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.282,54.000,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.498,54.000,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.660,54.000,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.822,54.000,
spare_19_buf,BUFx2_ASAP7_75t_L,19,96.714,54.270,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,97.146,54.000,clknet_leaf_22__5050_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,98.982,53.730,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.364,75.060,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.580,75.060,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.796,75.060,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.066,75.600,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.282,75.600,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.498,75.330,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.660,75.330,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,96.822,75.330,
spare_20_buf,BUFx2_ASAP7_75t_L,20,97.200,75.600,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,97.578,75.330,clknet_leaf_9__5054_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,98.766,75.060,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,117.072,11.610,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,117.234,11.610,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,117.180,11.880,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,117.396,11.880,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,117.450,11.610,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.828,11.880,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,117.990,11.880,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,118.206,11.880,
spare_21_buf,BUFx2_ASAP7_75t_L,21,118.530,11.880,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,119.016,11.610,g_lane\[1\].u_lane.u_descent._0167_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,120.636,11.880,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,116.370,54.270,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,117.018,54.000,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.234,54.000,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.450,54.000,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.828,53.730,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.666,54.000,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.044,53.730,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.206,53.730,
spare_22_buf,BUFx2_ASAP7_75t_L,22,118.530,53.460,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,118.854,54.000,g_lane\[2\].u_lane._0754_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,120.204,54.000,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.748,75.060,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,116.964,75.330,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,117.342,75.330,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.558,75.330,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.774,75.330,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,117.882,75.600,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,118.044,75.600,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.206,75.600,
spare_23_buf,BUFx2_ASAP7_75t_L,23,118.422,75.330,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,119.178,75.330,u_point_xbar._0118_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.528,75.330,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,138.186,11.340,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,138.294,11.610,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.510,11.610,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.726,11.610,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,138.942,11.610,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.158,11.610,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.320,11.610,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.482,11.610,
spare_24_buf,BUFx2_ASAP7_75t_L,24,139.752,11.880,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,140.508,11.880,g_lane\[4\].u_lane.u_distance._0503_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.534,11.340,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.078,32.940,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.240,32.940,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.456,32.940,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.672,32.940,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,139.050,33.210,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,139.266,33.210,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,139.428,32.670,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.590,32.670,
spare_25_buf,BUFx2_ASAP7_75t_L,25,140.022,32.400,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,140.562,33.210,u_loader._0173_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,141.642,32.940,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,138.132,54.270,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.348,54.000,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.564,54.000,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.780,54.000,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,139.158,53.730,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.374,53.730,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,139.698,54.270,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,139.644,53.730,
spare_26_buf,BUFx2_ASAP7_75t_L,26,139.968,53.730,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,140.670,54.000,g_lane\[7\].u_lane.u_distance._0533_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,141.372,53.730,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.132,75.330,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.294,75.330,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.510,75.330,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.672,75.060,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.212,75.060,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.266,75.600,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.482,75.330,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.644,75.330,
spare_27_buf,BUFx2_ASAP7_75t_L,27,139.806,75.060,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.130,75.330,g_lane\[5\].u_lane.u_distance._0528_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.588,75.330,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,159.516,11.880,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.678,11.880,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,159.894,11.880,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,160.110,11.880,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.326,11.880,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.542,11.880,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.704,11.880,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,161.028,11.880,
spare_28_buf,BUFx2_ASAP7_75t_L,28,161.352,11.340,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.568,11.610,g_lane\[6\].u_lane.u_scan._0022_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,163.080,11.610,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.408,32.940,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.678,33.210,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,159.894,33.210,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.110,33.210,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.326,32.670,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.542,32.670,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.920,32.940,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.704,32.670,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.082,32.940,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.352,32.940,g_lane\[0\].u_lane.u_scan._0020_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,163.026,32.940,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.084,54.000,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.840,54.270,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,160.110,53.730,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.326,53.730,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.542,53.730,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.596,54.000,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.758,54.000,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,160.920,54.000,
spare_30_buf,BUFx2_ASAP7_75t_L,30,161.028,53.730,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.568,54.000,g_lane\[7\].u_lane.u_descent._0180_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,162.918,54.000,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.246,75.330,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.408,75.330,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,159.624,75.330,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,159.840,75.330,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.596,75.600,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.596,75.060,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.758,75.060,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.812,75.600,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.136,75.600,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.622,75.600,clknet_leaf_23__5049_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,163.134,75.600,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,180.954,11.880,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.116,11.880,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.008,11.340,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.980,11.340,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.548,11.610,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,181.980,11.880,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.142,11.880,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.250,11.340,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.412,11.880,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,183.114,11.610,clknet_leaf_29__5048_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,184.464,11.610,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,181.008,33.210,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,181.170,33.210,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.278,32.940,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,181.548,32.940,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.764,32.940,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.980,32.940,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,182.142,32.940,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.304,32.940,
spare_33_buf,BUFx2_ASAP7_75t_L,33,181.980,33.210,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.628,32.940,clknet_leaf_45__5051_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.356,33.210,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,180.684,54.000,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,181.062,54.000,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.278,54.000,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.494,54.000,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,181.710,54.000,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.926,54.000,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,182.088,54.000,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.250,54.000,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.628,53.730,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.898,54.000,g_lane\[5\].u_lane.u_descent._0191_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,184.248,54.000,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,180.252,75.330,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,180.414,75.330,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.278,75.060,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.548,75.060,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.764,75.060,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.980,75.060,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.142,75.060,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.304,75.060,
spare_35_buf,BUFx2_ASAP7_75t_L,35,182.628,75.060,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,183.330,75.330,g_lane\[3\].u_lane.u_descent._0219_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.410,75.600,
