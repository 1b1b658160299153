# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,9.990,12.150,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,10.368,11.880,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.530,11.610,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.638,11.880,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,10.854,11.880,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,11.070,11.880,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.232,11.880,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.340,11.070,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.718,11.880,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,12.096,11.610,g_lane\[2\].u_lane._0743_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.446,11.610,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,9.720,33.210,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,10.260,32.670,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.638,33.210,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.530,32.940,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.962,32.940,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.232,33.210,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,32.940,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,11.394,32.940,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.718,32.940,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,11.988,32.940,g_lane\[7\].u_lane._0743_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,13.338,32.940,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,10.044,53.730,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,10.206,53.730,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.422,53.730,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,10.638,53.730,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.854,53.730,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,11.070,54.000,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.232,54.000,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.394,54.000,
spare_02_buf,BUFx2_ASAP7_75t_L,02,11.718,54.000,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,11.988,54.000,g_lane\[0\].u_lane._0728_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.338,54.000,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,10.044,75.600,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,10.206,75.600,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.422,75.600,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.638,75.600,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.854,75.600,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.394,75.330,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.070,75.600,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.556,75.330,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.718,75.060,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,11.988,75.330,clknet_leaf_19__5051_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.338,75.330,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,10.044,96.930,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.206,96.930,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.930,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.638,96.930,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,11.070,96.660,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.930,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.930,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.660,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,u_dispatch._0340_
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,13.338,96.390,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,10.044,117.720,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,10.206,117.720,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,10.422,117.450,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,10.638,117.450,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,10.854,117.450,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,11.070,117.450,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,11.232,117.450,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,11.394,117.990,
spare_05_buf,BUFx2_ASAP7_75t_L,05,11.718,117.450,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.720,u_dispatch._0371_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.338,117.720,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.428,11.610,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.590,11.340,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.806,11.340,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,32.022,11.340,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.238,11.340,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,32.454,11.340,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.616,11.340,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.778,11.340,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.372,12.150,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,33.372,11.610,g_lane\[3\].u_lane.u_top4._0032_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.722,11.340,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.320,32.940,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.482,32.940,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.590,32.670,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,31.968,32.670,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,32.238,33.210,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.454,33.210,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,33.048,32.940,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.940,33.210,
spare_07_buf,BUFx2_ASAP7_75t_L,07,33.210,32.940,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.480,32.940,g_lane\[7\].u_lane.u_top4._0008_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,35.100,32.670,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,31.428,54.000,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.590,53.730,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.806,54.000,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.184,53.730,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.616,54.270,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.832,54.270,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.616,53.730,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.778,53.730,
spare_08_buf,BUFx2_ASAP7_75t_L,08,32.994,54.270,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.372,54.000,g_lane\[1\].u_lane.u_top4._0017_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.722,54.000,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,30.456,75.330,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.968,75.330,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,32.184,75.330,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,32.022,75.600,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.238,75.600,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,32.454,75.600,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.616,75.600,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.508,75.060,
spare_09_buf,BUFx2_ASAP7_75t_L,09,33.318,74.790,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.048,75.870,g_lane\[3\].u_lane.u_distance._0488_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.938,75.060,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.218,11.610,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.920,11.340,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.298,12.150,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.244,11.340,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.730,11.610,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,53.460,11.340,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,53.946,11.610,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,54.108,11.610,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.432,11.610,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,54.702,11.610,g_lane\[2\].u_lane.u_distance._0481_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,56.052,11.610,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,52.866,33.210,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.974,32.670,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,52.380,32.940,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.406,33.210,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.622,32.670,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.838,33.210,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,54.000,33.210,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,54.162,33.210,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.594,32.670,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,55.512,32.940,g_lane\[6\].u_lane.u_top4._0034_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,56.268,32.670,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.434,54.000,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.812,53.730,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.028,53.730,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.244,53.730,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.460,53.730,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.946,54.000,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,54.108,54.000,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,54.270,54.000,
spare_12_buf,BUFx2_ASAP7_75t_L,12,53.676,53.730,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.702,54.000,g_lane\[7\].u_lane.u_distance._0514_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.052,54.000,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.434,75.330,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.704,75.600,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,52.920,75.330,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.352,75.600,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.568,75.600,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.892,75.060,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,54.054,75.060,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.108,75.330,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.162,75.600,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,54.702,75.330,g_lane\[7\].u_lane.u_distance._0510_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,56.808,75.330,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,74.142,11.610,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.304,11.610,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.520,11.610,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.736,11.610,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,75.168,11.340,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.168,11.880,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.330,11.880,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.546,11.340,
spare_14_buf,BUFx2_ASAP7_75t_L,14,75.654,11.880,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,76.248,11.610,g_lane\[5\].u_lane.u_top4._0033_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.598,11.610,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,74.088,32.940,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.250,32.940,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.466,32.940,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.682,32.940,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,74.898,32.940,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.276,33.210,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,75.438,33.210,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.330,32.940,
spare_15_buf,BUFx2_ASAP7_75t_L,15,75.654,32.940,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.086,32.940,g_lane\[5\].u_lane._0725_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.436,32.940,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.142,54.000,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.250,53.730,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.466,53.730,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.682,53.730,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,75.060,53.730,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,75.276,53.730,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,75.708,54.000,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,75.438,53.730,
spare_16_buf,BUFx2_ASAP7_75t_L,16,76.032,53.460,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.194,54.000,g_lane\[4\].u_lane.u_distance._0502_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.544,54.000,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.088,75.330,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.250,75.330,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.466,75.330,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,74.682,75.330,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,74.898,75.330,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,74.844,75.060,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.006,75.060,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.492,75.870,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.060,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.518,75.330,g_lane\[1\].u_lane.u_distance._0522_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.436,75.600,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.472,11.880,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.634,11.880,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,96.120,11.610,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,96.336,11.610,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.066,11.340,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.660,11.340,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.552,11.610,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.822,11.340,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.146,11.340,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.686,11.610,g_lane\[2\].u_lane.u_distance._0548_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,99.144,12.150,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.364,54.270,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.742,54.270,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,95.958,54.270,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.012,54.000,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.228,54.000,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.498,53.730,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.444,54.000,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.822,53.730,
spare_19_buf,BUFx2_ASAP7_75t_L,19,97.146,53.730,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,98.010,54.000,g_lane\[2\].u_lane.u_distance._0532_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,98.712,53.730,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.472,75.330,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.634,75.330,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.850,75.330,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.066,75.330,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.282,75.330,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.498,75.330,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.660,75.330,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,96.822,75.330,
spare_20_buf,BUFx2_ASAP7_75t_L,20,97.146,75.870,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,97.794,75.330,clknet_leaf_7__5054_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,99.144,75.330,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,116.802,11.610,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,116.964,11.610,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,117.018,11.340,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,117.234,11.340,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,117.882,11.340,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,118.530,11.610,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,118.098,11.340,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,118.260,11.340,
spare_21_buf,BUFx2_ASAP7_75t_L,21,118.152,11.880,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,118.692,11.610,u_results._0060_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,120.042,11.610,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,116.586,54.270,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,116.748,54.270,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.180,54.270,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.504,54.000,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.936,54.000,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.936,54.270,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.098,54.270,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.206,54.000,
spare_22_buf,BUFx2_ASAP7_75t_L,22,118.476,54.270,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,118.530,54.000,clknet_leaf_27__5046_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,119.880,54.000,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.856,75.330,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,117.018,75.330,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,117.234,75.330,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.450,75.330,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.666,75.330,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,117.882,75.330,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,118.044,75.330,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.206,75.330,
spare_23_buf,BUFx2_ASAP7_75t_L,23,118.314,74.790,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,118.800,75.330,g_lane\[6\].u_lane.u_distance._0540_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.150,75.330,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,138.132,11.880,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,138.618,11.880,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.564,11.610,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.834,11.880,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,139.050,11.610,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.266,11.880,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.428,11.880,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.590,11.880,
spare_24_buf,BUFx2_ASAP7_75t_L,24,139.914,11.340,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,139.914,11.880,g_lane\[2\].u_lane.u_scan._0020_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.534,11.340,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.186,32.670,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.348,33.210,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.348,32.670,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.564,32.670,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,138.942,33.210,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,138.780,32.940,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,138.942,32.940,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.212,33.480,
spare_25_buf,BUFx2_ASAP7_75t_L,25,140.130,32.670,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,140.454,32.940,g_lane\[1\].u_lane.u_distance._0535_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,141.912,32.670,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,138.186,54.000,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.402,53.730,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.618,53.730,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.834,53.730,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,139.050,53.730,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.266,53.730,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,139.698,54.000,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,139.644,54.270,
spare_26_buf,BUFx2_ASAP7_75t_L,26,139.968,54.270,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,139.860,54.000,g_lane\[2\].u_lane.u_distance._0543_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,141.426,54.000,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.240,75.330,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.402,75.330,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.618,75.330,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.834,75.330,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.050,75.330,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.266,75.330,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.428,75.330,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.590,75.060,
spare_27_buf,BUFx2_ASAP7_75t_L,27,139.914,75.330,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.184,75.330,u_loader._0131_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.534,75.330,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,158.922,11.070,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.624,11.880,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,160.218,11.880,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,160.164,11.340,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.380,11.340,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.434,11.070,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.704,11.880,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,160.866,11.880,
spare_28_buf,BUFx2_ASAP7_75t_L,28,161.190,11.880,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.406,11.610,g_lane\[7\].u_lane.u_scan._0020_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,163.242,11.610,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.570,32.940,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.732,32.940,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,159.948,32.940,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.164,33.210,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.380,33.210,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.218,32.940,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.758,33.210,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.866,32.670,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.190,32.670,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.514,32.400,g_lane\[1\].u_lane.u_descent._0178_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,162.864,32.940,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.516,54.000,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.678,54.000,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,159.894,54.000,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.110,54.000,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.326,54.000,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.704,54.000,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.866,54.000,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,161.190,54.000,
spare_30_buf,BUFx2_ASAP7_75t_L,30,161.244,53.730,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.514,53.730,g_lane\[7\].u_lane.u_descent._0200_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,162.864,53.730,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.192,75.330,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.894,75.600,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,160.326,75.330,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,160.110,75.600,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.326,75.600,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.596,75.330,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.758,75.330,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.920,75.600,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.244,75.600,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.406,75.060,clknet_leaf_23__5051_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,162.918,75.060,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,181.062,11.880,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.008,11.610,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.224,11.610,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.602,11.610,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.818,11.610,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,182.034,11.610,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.196,11.610,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.304,11.880,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.358,11.340,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,183.114,11.340,g_lane\[5\].u_lane.u_descent._0192_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,184.140,11.880,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,180.522,33.210,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,180.684,33.210,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.332,32.940,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,181.548,32.940,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.764,32.940,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.980,32.940,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,182.142,32.940,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.304,32.940,
spare_33_buf,BUFx2_ASAP7_75t_L,33,182.628,32.940,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.898,32.940,g_lane\[1\].u_lane.u_descent._0206_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.464,32.670,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,180.522,54.000,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,180.684,54.000,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.332,53.730,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.386,54.270,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,181.602,54.270,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.818,53.460,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,181.818,54.270,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.304,54.000,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.628,54.000,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.898,54.000,g_lane\[5\].u_lane.u_distance._0528_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,184.248,54.000,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,181.008,75.060,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,180.738,75.330,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.332,75.060,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.548,75.060,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.926,75.600,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.980,75.060,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.142,75.060,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.304,75.330,
spare_35_buf,BUFx2_ASAP7_75t_L,35,182.304,75.060,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,182.952,75.330,g_lane\[0\].u_lane.u_descent._0212_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.302,75.330,
