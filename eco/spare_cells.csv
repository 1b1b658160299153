# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,9.612,11.610,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,9.774,11.610,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.422,11.610,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.638,11.610,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,10.854,11.610,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,11.070,11.610,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.286,11.880,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.448,11.880,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.988,11.610,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,12.258,11.610,clknet_leaf_0_g_lane_3__u_lane_u_distance__0478_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.608,11.610,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,10.044,32.940,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,10.206,32.940,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.422,32.940,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.638,32.940,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.854,32.940,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.070,32.940,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,32.940,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,11.394,32.940,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.718,32.940,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,12.042,32.940,clknet_leaf_0_g_lane_2__u_lane__0716_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,13.392,32.940,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,9.936,54.270,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,10.098,54.270,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.314,54.270,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,10.584,54.000,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.800,54.000,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,11.016,54.000,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.178,54.000,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.232,53.730,
spare_02_buf,BUFx2_ASAP7_75t_L,02,11.718,54.000,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,11.988,54.000,clknet_leaf_1_g_lane_3__u_lane__0713_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.338,54.000,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,9.774,75.330,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,9.936,75.330,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.422,75.060,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.638,75.060,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.854,75.060,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.178,74.790,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.124,75.060,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.502,75.330,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.718,75.600,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,11.826,75.330,clknet_leaf_1_g_lane_0__u_lane_u_distance__0479_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.446,75.060,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,10.044,96.660,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.206,96.660,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.660,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.638,96.660,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,10.854,96.660,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.660,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.660,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.660,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,clknet_leaf_1_u_dispatch__0329_
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,13.500,96.660,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,10.044,117.720,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,10.206,117.720,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,10.422,117.720,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,10.638,117.720,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,10.854,117.720,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,11.070,117.720,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,11.232,117.720,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,11.394,117.720,
spare_05_buf,BUFx2_ASAP7_75t_L,05,11.718,117.720,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.720,clknet_leaf_3_u_dispatch__0328_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.338,117.720,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.266,11.880,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.428,11.880,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.860,11.610,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,32.076,11.610,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.346,11.340,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,32.454,11.610,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.616,11.610,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.778,11.610,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.102,11.610,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,33.372,11.610,clknet_leaf_3_g_lane_3__u_lane_u_distance__0474_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.776,11.610,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.050,32.940,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.212,32.940,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.428,32.940,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,31.644,32.940,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,31.860,32.940,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.454,32.670,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,32.616,32.670,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.562,33.210,
spare_07_buf,BUFx2_ASAP7_75t_L,07,33.426,33.210,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.426,32.940,clknet_leaf_1_g_lane_3__u_lane__0714_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,34.776,32.940,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,31.104,54.000,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.266,54.270,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.806,54.270,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.076,53.730,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.292,53.730,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.454,54.270,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.616,54.270,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.778,54.270,
spare_08_buf,BUFx2_ASAP7_75t_L,08,33.156,54.000,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.426,54.000,clknet_leaf_1_g_lane_6__u_lane_u_top4__0003_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.614,53.730,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,31.212,75.060,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.698,75.600,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,31.806,75.330,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,32.022,75.330,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.076,75.600,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,32.454,75.600,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.616,75.600,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.778,75.600,
spare_09_buf,BUFx2_ASAP7_75t_L,09,33.102,75.600,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.588,75.330,clknet_leaf_0_u_point_xbar__0069_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.938,75.330,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.758,11.610,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.920,11.610,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.136,11.610,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.352,11.610,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.568,11.610,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,53.784,11.610,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,53.946,11.610,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,54.108,11.610,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.216,11.340,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,53.730,10.800,clknet_leaf_3_g_lane_4__u_lane__0716_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,56.268,11.880,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,52.650,32.940,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.812,32.940,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,53.136,32.940,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.352,32.940,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.568,32.940,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.784,32.940,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,53.946,32.940,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,53.838,32.670,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.486,32.400,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,54.540,32.940,clknet_leaf_2_g_lane_3__u_lane__0714_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,56.214,32.940,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.920,54.000,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.812,54.270,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.136,54.000,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.352,54.000,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.568,54.000,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.784,54.000,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,53.946,54.000,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,54.108,54.000,
spare_12_buf,BUFx2_ASAP7_75t_L,12,54.432,54.000,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.756,54.000,clknet_leaf_2_g_lane_6__u_lane__0715_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.106,54.000,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.650,75.330,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.812,75.330,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,53.136,75.600,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.244,75.330,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.460,75.330,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.730,75.060,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,53.892,75.060,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.054,75.060,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.540,75.060,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,55.242,75.870,clknet_leaf_4_g_lane_5__u_lane_u_distance__0475_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,56.376,75.330,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,74.142,11.610,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.304,11.610,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.520,11.610,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.736,11.610,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,74.952,11.610,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.168,11.610,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.330,11.610,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.492,11.610,
spare_14_buf,BUFx2_ASAP7_75t_L,14,75.816,11.610,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,76.086,11.610,clknet_leaf_0_g_lane_4__u_lane_u_distance__0478_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.436,11.610,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,74.520,32.940,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.250,32.670,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.466,32.670,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.736,32.940,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,74.952,32.940,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.168,32.940,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,75.330,32.940,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.492,32.940,
spare_15_buf,BUFx2_ASAP7_75t_L,15,75.654,32.400,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.140,32.940,clknet_leaf_0_g_lane_3__u_lane_u_descent__0184_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.220,33.210,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.088,54.000,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.250,54.000,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.466,54.000,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.682,53.730,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,74.898,53.730,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,74.844,54.000,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,75.006,54.000,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,75.330,54.000,
spare_16_buf,BUFx2_ASAP7_75t_L,16,75.654,54.000,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.032,54.000,clknet_leaf_0_g_lane_7__u_lane_u_distance__0478_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.436,54.000,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.358,75.330,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.358,75.600,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.574,74.520,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,74.790,75.330,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,75.276,75.060,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,75.222,75.330,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.276,75.870,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.546,75.060,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.600,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.032,75.600,clknet_leaf_2_g_lane_7__u_lane_u_distance__0475_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.598,75.600,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.418,11.340,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.580,11.340,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,95.634,11.610,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,95.796,11.340,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.228,11.880,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.552,11.340,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.714,11.340,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.660,11.880,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.200,11.610,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.308,11.340,clknet_leaf_4_g_lane_2__u_lane_u_distance__0473_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,98.874,11.610,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.418,54.270,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.580,54.270,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,96.012,53.730,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.066,54.000,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.282,54.000,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.498,53.730,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.660,53.730,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.714,54.000,
spare_19_buf,BUFx2_ASAP7_75t_L,19,97.146,54.000,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,97.092,54.270,clknet_leaf_24__5046_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,99.252,54.000,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.634,75.330,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.634,75.060,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.850,75.330,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.066,75.330,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.066,75.060,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.444,75.330,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.282,75.330,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,96.822,74.790,
spare_20_buf,BUFx2_ASAP7_75t_L,20,96.606,75.330,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,98.334,75.060,clknet_leaf_0_u_loader__0130_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,98.874,74.790,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,116.802,11.340,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,117.072,11.610,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,116.964,11.340,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,117.180,11.340,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,117.936,11.880,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.396,11.340,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,117.558,11.340,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,118.854,11.610,
spare_21_buf,BUFx2_ASAP7_75t_L,21,119.178,11.610,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,118.152,11.880,clknet_leaf_26__5050_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,120.690,11.880,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,117.180,54.000,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,117.288,54.270,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.342,54.000,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.882,54.000,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.504,54.270,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.936,54.270,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.098,54.270,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.044,53.730,
spare_22_buf,BUFx2_ASAP7_75t_L,22,118.908,53.730,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,118.692,54.270,g_lane\[6\].u_lane.u_descent._0177_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,120.204,54.270,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.802,75.330,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,116.964,75.330,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,116.856,75.060,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.234,75.060,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.504,75.330,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,117.612,75.060,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,117.720,75.330,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.368,75.330,
spare_23_buf,BUFx2_ASAP7_75t_L,23,118.692,75.060,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,118.746,75.330,clknet_leaf_0_g_lane_1__u_lane_u_distance__0480_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.150,75.330,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,138.186,11.610,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,138.348,11.610,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.564,11.610,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.888,11.340,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,139.104,11.880,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.536,11.340,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.698,11.340,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.104,11.340,
spare_24_buf,BUFx2_ASAP7_75t_L,24,139.806,11.880,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,141.642,11.340,clknet_leaf_1_g_lane_2__u_lane_u_distance__0480_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.588,11.610,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.240,32.670,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.402,32.670,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.672,32.670,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.726,32.940,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,138.996,32.670,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,139.212,32.670,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,139.374,32.670,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.590,32.670,
spare_25_buf,BUFx2_ASAP7_75t_L,25,139.968,32.670,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,140.292,32.940,g_lane\[3\].u_lane.u_descent._0171_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,141.534,32.670,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,138.186,54.000,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.348,54.000,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.564,54.000,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.780,54.000,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,138.996,54.000,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.212,54.000,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,138.942,54.270,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,140.238,53.730,
spare_26_buf,BUFx2_ASAP7_75t_L,26,140.562,53.730,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,140.724,54.000,clknet_leaf_1_g_lane_6__u_lane_u_descent__0169_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,142.074,54.000,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.240,75.330,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.402,75.330,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.618,75.330,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.834,75.330,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.050,75.330,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.266,75.330,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.428,75.330,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.590,75.330,
spare_27_buf,BUFx2_ASAP7_75t_L,27,139.914,75.330,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.292,75.330,clknet_leaf_3_u_point_xbar__0067_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.642,75.330,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,159.354,11.610,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.570,11.880,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,159.732,11.340,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,159.894,11.610,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.434,11.610,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.650,11.610,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.812,11.610,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,160.974,11.610,
spare_28_buf,BUFx2_ASAP7_75t_L,28,161.136,11.880,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.406,11.340,clknet_leaf_0_g_lane_2__u_lane__0718_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,162.864,11.880,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.570,32.130,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.516,33.480,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,159.732,33.210,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.380,32.940,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.272,33.210,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.812,33.210,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.650,32.940,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.812,32.940,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.190,32.670,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.298,32.940,clknet_leaf_1_g_lane_2__u_lane_u_descent__0169_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,163.188,33.210,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.462,54.000,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.624,54.000,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,159.840,54.000,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.056,54.000,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.272,54.000,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.488,54.000,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.650,54.000,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,160.974,54.000,
spare_30_buf,BUFx2_ASAP7_75t_L,30,161.082,54.270,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.676,54.000,clknet_leaf_26__5045_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,163.404,53.730,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.516,75.330,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.678,75.330,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,159.894,75.330,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,160.110,75.330,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.326,75.330,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.596,75.330,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.758,75.330,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.920,75.330,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.244,75.330,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.514,75.330,clknet_leaf_2_g_lane_1__u_lane__0718_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,162.918,75.060,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,181.170,12.150,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.170,11.610,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.386,11.610,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.602,11.610,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.818,11.340,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,182.034,11.340,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.196,11.340,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.358,11.340,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.682,11.340,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,183.222,11.610,g_lane\[4\].u_lane.u_scan._0018_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,184.518,11.880,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,180.900,32.940,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,181.062,32.940,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.332,32.940,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,181.548,32.940,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.764,32.940,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.980,32.940,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,182.142,32.940,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.304,32.940,
spare_33_buf,BUFx2_ASAP7_75t_L,33,182.628,32.940,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.898,32.940,clknet_leaf_37__5052_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.680,32.670,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,181.008,54.000,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,181.008,53.730,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.224,53.730,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.818,54.270,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,182.250,54.270,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,182.196,53.730,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,182.358,53.730,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.520,53.730,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.682,54.270,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.952,53.730,g_lane\[0\].u_lane.u_descent._0179_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,184.302,53.730,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,180.954,75.060,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,181.170,75.600,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.170,75.060,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.710,75.060,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.764,75.330,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.980,75.330,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.142,75.330,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.304,75.060,
spare_35_buf,BUFx2_ASAP7_75t_L,35,182.628,75.060,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,182.844,75.330,clknet_leaf_8_g_lane_3__u_lane__0717_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.302,75.330,
