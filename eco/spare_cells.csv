# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,10.152,11.610,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,10.314,11.610,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.638,11.880,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.854,11.880,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,11.070,11.880,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,11.286,11.340,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.448,11.340,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.286,11.880,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.610,11.340,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,11.610,11.880,clknet_leaf_0_g_lane_4__u_lane_u_distance__0474_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.338,11.610,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,10.044,32.940,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,10.206,32.940,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.422,32.940,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.638,32.940,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.854,32.940,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.070,32.940,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,32.940,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,11.394,32.940,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.718,32.940,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,11.988,32.940,clknet_leaf_1_g_lane_5__u_lane__0713_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,13.338,32.940,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,9.720,53.730,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,9.882,53.730,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.476,54.270,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,11.070,54.270,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.152,53.730,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,11.070,54.000,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.232,54.000,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.394,54.000,
spare_02_buf,BUFx2_ASAP7_75t_L,02,12.366,53.730,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,11.880,54.000,clknet_leaf_0_g_lane_1__u_lane_u_top4__0001_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.338,54.270,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,9.936,75.060,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,10.098,75.060,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.584,75.330,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.800,75.330,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.314,75.060,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.016,75.330,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.178,75.330,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.556,75.600,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.880,75.060,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,12.690,75.330,clknet_leaf_1_g_lane_7__u_lane__0713_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.338,75.600,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,10.044,96.660,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.206,96.660,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.660,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.638,96.660,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,10.854,96.660,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.660,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.660,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.660,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,clknet_leaf_0_u_dispatch__0329_
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,13.338,96.660,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,10.044,117.720,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,10.206,117.720,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,10.422,117.720,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,10.638,117.720,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,10.854,117.720,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,11.070,117.720,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,11.232,117.720,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,11.394,117.720,
spare_05_buf,BUFx2_ASAP7_75t_L,05,11.718,117.720,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.720,clknet_leaf_2_u_dispatch__0329_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.338,117.450,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.428,11.340,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.590,11.610,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.590,11.340,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,32.346,12.150,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.508,11.070,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,31.806,11.340,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.994,11.610,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.832,11.340,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.156,11.340,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,32.562,11.880,clknet_leaf_2_g_lane_4__u_lane_u_distance__0473_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.722,11.610,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.320,32.940,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.482,32.940,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.860,33.210,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,32.130,32.670,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,32.238,33.210,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.454,33.210,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,32.616,33.210,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.778,33.210,
spare_07_buf,BUFx2_ASAP7_75t_L,07,32.994,32.670,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.372,32.940,clknet_leaf_1_g_lane_3__u_lane_u_top4__0003_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,34.668,32.670,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,31.428,54.000,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.590,54.000,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.806,54.000,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.022,54.000,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.238,53.730,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.454,53.730,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.616,53.730,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.778,53.730,
spare_08_buf,BUFx2_ASAP7_75t_L,08,33.102,53.730,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.588,54.000,clknet_leaf_1_g_lane_0__u_lane__0716_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.938,54.000,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,31.374,75.330,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.698,75.600,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,31.968,75.330,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,32.184,75.060,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.184,75.330,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,32.562,75.330,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.724,75.330,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.454,75.600,
spare_09_buf,BUFx2_ASAP7_75t_L,09,33.264,75.600,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.696,75.330,clknet_leaf_1_g_lane_0__u_lane_u_distance__0478_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.992,75.600,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.650,11.610,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.812,11.610,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.028,11.610,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.352,11.880,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.568,11.880,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,54.108,11.610,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,54.162,11.880,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,54.324,11.880,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.270,11.610,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,55.296,11.070,clknet_leaf_2_g_lane_4__u_lane_u_top4__0003_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,56.430,11.610,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,52.866,32.400,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.920,32.940,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,53.136,32.940,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.352,33.210,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.460,33.480,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.676,33.480,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,54.054,33.210,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,53.946,33.480,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.378,32.670,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,54.540,33.210,clknet_leaf_1_g_lane_3__u_lane_u_top4__0002_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,55.512,32.670,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.326,54.000,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.488,54.000,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.082,54.540,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.784,53.730,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.568,54.000,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.784,54.000,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,53.946,54.000,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,54.108,54.000,
spare_12_buf,BUFx2_ASAP7_75t_L,12,54.432,54.000,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.702,54.000,clknet_leaf_2_g_lane_1__u_lane_u_top4__0001_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.322,53.730,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.758,75.330,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.920,75.330,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,53.136,75.330,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.298,75.600,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.514,75.600,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.838,75.330,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,54.000,75.330,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.162,75.330,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.216,75.600,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,54.378,74.790,clknet_leaf_0_g_lane_5__u_lane_u_distance__0477_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,55.944,74.790,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,73.872,11.610,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.142,11.610,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.358,11.610,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.574,11.610,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,74.790,11.610,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.006,11.610,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.330,11.610,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.492,11.610,
spare_14_buf,BUFx2_ASAP7_75t_L,14,76.356,11.610,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,76.194,11.340,clknet_leaf_2_g_lane_4__u_lane_u_distance__0478_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.598,11.340,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,73.116,32.940,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.412,33.480,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.682,32.670,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.736,33.210,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,75.060,32.940,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.114,32.670,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,74.952,33.210,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.600,32.940,
spare_15_buf,BUFx2_ASAP7_75t_L,15,76.032,33.480,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.032,32.940,clknet_leaf_2_g_lane_6__u_lane_u_scan__0017_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.814,33.210,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.034,54.000,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.196,54.270,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.358,54.000,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.412,54.270,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,74.574,54.000,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,74.952,54.000,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,74.790,54.000,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,75.600,54.000,
spare_16_buf,BUFx2_ASAP7_75t_L,16,76.032,54.540,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.032,54.000,clknet_leaf_1_g_lane_0__u_lane_u_descent__0184_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.976,53.460,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.250,75.600,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.412,75.600,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.790,75.060,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,75.384,74.520,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,74.952,75.600,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,75.330,75.600,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.492,75.600,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.006,75.060,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.600,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.410,74.790,clknet_leaf_3_g_lane_6__u_lane_u_distance__0476_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.166,75.060,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.202,11.610,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.364,11.610,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,95.634,11.880,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,95.850,11.880,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.066,11.880,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.390,11.340,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.822,12.150,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.930,11.610,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.146,11.070,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.308,11.610,clknet_leaf_33__5048_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,99.144,11.610,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.418,54.270,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.580,54.270,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,95.958,54.270,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.174,54.270,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.282,53.730,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.930,54.270,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.390,54.270,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.876,54.000,
spare_19_buf,BUFx2_ASAP7_75t_L,19,96.606,54.000,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,96.498,53.730,clknet_leaf_3_g_lane_0__u_lane_u_scan__0017_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,99.198,54.270,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.472,75.330,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.580,75.060,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.850,75.330,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.066,75.330,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.282,75.330,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.498,75.330,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.768,75.600,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,96.714,75.060,
spare_20_buf,BUFx2_ASAP7_75t_L,20,96.930,75.600,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,97.146,75.330,clknet_leaf_0_u_loader__0132_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,98.496,75.330,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,116.640,11.610,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,117.018,11.610,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,116.424,11.340,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,118.098,11.880,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,118.314,11.880,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.882,11.610,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,118.044,11.610,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,118.206,11.610,
spare_21_buf,BUFx2_ASAP7_75t_L,21,118.530,11.610,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,118.800,11.610,g_lane\[2\].u_lane.u_scan._0018_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,120.150,11.610,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,116.856,54.270,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,117.126,54.540,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.342,54.540,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.882,55.080,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.882,54.000,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.936,53.730,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.098,54.000,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.260,54.000,
spare_22_buf,BUFx2_ASAP7_75t_L,22,118.854,54.270,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,117.828,54.540,g_lane\[6\].u_lane.u_descent._0176_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,120.042,54.000,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.802,75.330,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,116.964,75.330,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,117.180,75.330,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.396,75.330,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.612,75.330,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,118.044,75.330,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,117.936,75.060,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.098,75.060,
spare_23_buf,BUFx2_ASAP7_75t_L,23,118.422,75.060,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,118.530,75.600,clknet_leaf_5_g_lane_0__u_lane__0717_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.798,75.060,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,138.078,11.340,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,138.618,11.340,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.618,11.610,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.834,11.340,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,139.158,11.880,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.050,11.340,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.536,11.340,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.482,11.880,
spare_24_buf,BUFx2_ASAP7_75t_L,24,139.914,11.340,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,140.508,11.610,g_lane\[2\].u_lane.u_descent._0172_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.804,11.880,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.240,32.940,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.402,32.940,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.618,32.940,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.618,32.400,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,139.644,32.670,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,139.158,33.480,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,138.942,32.940,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.212,32.400,
spare_25_buf,BUFx2_ASAP7_75t_L,25,138.888,33.480,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,140.400,32.940,g_lane\[1\].u_lane.u_descent._0167_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,142.128,32.940,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,138.240,54.000,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.402,54.000,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.618,54.000,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.834,54.000,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,139.050,54.000,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.266,54.000,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,139.428,54.000,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,139.590,54.000,
spare_26_buf,BUFx2_ASAP7_75t_L,26,139.914,54.000,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,140.184,54.000,g_lane\[1\].u_lane.u_descent._0171_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,141.534,54.000,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.132,75.330,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.402,75.600,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.618,75.330,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.834,75.330,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.050,75.330,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.266,75.330,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.428,75.330,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.590,75.330,
spare_27_buf,BUFx2_ASAP7_75t_L,27,139.644,75.060,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.184,75.330,clknet_leaf_3_u_point_xbar__0072_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.534,75.330,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,159.030,11.880,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.192,11.880,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,159.138,11.340,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,160.164,11.610,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.380,11.610,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.596,11.610,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.758,11.610,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,160.920,11.610,
spare_28_buf,BUFx2_ASAP7_75t_L,28,161.244,11.610,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.514,11.610,clknet_leaf_3_g_lane_5__u_lane_u_scan__0017_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,162.864,11.610,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.084,32.940,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.624,32.940,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,159.840,32.940,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.056,32.940,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.542,32.940,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.596,33.210,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.758,32.940,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.920,32.940,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.244,32.940,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.514,32.940,clknet_leaf_0_g_lane_7__u_lane_u_scan__0017_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,162.864,32.940,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.462,54.000,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.624,54.000,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,159.840,54.000,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.056,54.000,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.272,54.000,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.596,54.270,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.758,54.270,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,161.892,54.270,
spare_30_buf,BUFx2_ASAP7_75t_L,30,161.730,53.730,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.514,54.000,g_lane\[1\].u_lane.u_descent._0176_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,163.188,54.000,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.570,75.330,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.732,75.330,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,159.948,75.330,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,160.164,75.330,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.380,75.330,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.596,75.060,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.650,75.330,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.812,75.330,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.190,75.060,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.460,75.330,clknet_leaf_1_u_point_xbar__0071_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,163.242,74.790,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,180.954,11.610,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.116,11.610,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.332,11.610,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.548,11.610,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.764,11.610,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,181.980,11.610,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.142,11.610,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.304,11.610,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.520,11.070,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,183.654,11.340,clknet_leaf_4_g_lane_2__u_lane_u_distance__0476_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,184.248,11.880,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,180.522,32.940,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,180.954,33.210,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.980,33.210,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,181.170,33.210,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.494,32.940,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.926,32.940,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,182.250,33.210,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.412,33.210,
spare_33_buf,BUFx2_ASAP7_75t_L,33,182.736,33.210,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,183.438,32.940,clknet_leaf_2_g_lane_2__u_lane__0717_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.464,33.210,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,180.954,54.000,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,181.116,54.000,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.332,54.000,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.548,54.000,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,181.764,54.000,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.980,54.000,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,182.142,54.000,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.304,54.000,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.628,54.000,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.898,54.000,clknet_leaf_1_g_lane_7__u_lane_u_distance__0478_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,183.384,53.730,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,181.062,75.600,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,180.306,75.330,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.332,75.600,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.548,75.600,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.764,75.600,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.980,75.600,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.142,75.600,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.304,75.600,
spare_35_buf,BUFx2_ASAP7_75t_L,35,182.628,75.600,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,183.222,75.330,clknet_leaf_0_g_lane_1__u_lane_u_distance__0477_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.194,75.060,
