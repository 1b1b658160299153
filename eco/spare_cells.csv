# Spare cells of the final database, written by flow/eco.tcl; inputs on the group's spare_NN_low net, outputs open
instance,cell,group,x_um,y_um,clock
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,9.990,11.340,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,10.152,11.340,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.368,11.340,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.422,11.880,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,10.908,11.880,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,11.124,11.880,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.016,11.340,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.610,11.610,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.772,11.880,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,11.934,11.610,clknet_leaf_0_g_lane_0__u_lane__0716_
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.554,11.610,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,10.692,33.210,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,9.882,32.940,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.476,32.940,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.692,32.940,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.854,33.210,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.070,33.210,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,32.670,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,12.852,33.480,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.556,32.670,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,12.258,32.940,clknet_leaf_0_g_lane_7__u_lane__0716_
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,14.202,32.940,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,9.558,53.730,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,9.990,53.730,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.422,54.270,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,10.638,54.270,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.854,54.270,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,11.070,54.270,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.232,54.270,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.394,54.270,
spare_02_buf,BUFx2_ASAP7_75t_L,02,11.718,54.270,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,11.988,54.000,clknet_leaf_2_g_lane_6__u_lane__0713_
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.338,54.000,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,9.774,75.330,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,9.936,75.330,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.476,75.060,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.692,75.060,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.908,75.060,
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.124,75.060,
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.286,75.060,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.502,75.330,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.826,75.330,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,12.096,75.330,clknet_leaf_1_g_lane_6__u_lane__0717_
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.446,75.330,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,10.044,96.660,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.206,96.660,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.660,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.638,96.660,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,10.854,96.660,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.660,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.660,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.660,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,clknet_leaf_0_u_dispatch__0328_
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
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.720,clknet_leaf_2_u_dispatch__0326_
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.338,117.720,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.158,11.610,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.320,11.610,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.752,11.610,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,31.860,11.880,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.400,11.610,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,32.292,11.340,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.616,11.070,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.724,11.610,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.264,11.340,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,33.480,11.610,clknet_leaf_0_g_lane_0__u_lane_u_distance__0475_
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.830,11.610,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.428,32.940,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.590,32.940,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.806,32.940,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,32.022,32.940,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,32.238,32.940,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.454,32.940,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,32.562,33.210,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.616,32.940,
spare_07_buf,BUFx2_ASAP7_75t_L,07,33.210,33.210,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.264,32.940,clknet_leaf_1_g_lane_4__u_lane_u_top4__0001_
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,35.478,33.210,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,30.996,53.730,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.590,54.000,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.806,54.000,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.076,54.270,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.400,53.730,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.616,53.730,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.778,53.730,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.832,54.000,
spare_08_buf,BUFx2_ASAP7_75t_L,08,33.156,53.730,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.318,54.000,clknet_leaf_2_g_lane_5__u_lane__0714_
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.722,54.000,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,31.374,75.330,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.536,75.330,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,31.752,75.330,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,31.968,75.330,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.184,75.330,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,32.400,75.330,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.562,75.330,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.724,75.330,
spare_09_buf,BUFx2_ASAP7_75t_L,09,33.048,75.330,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.318,75.330,clknet_leaf_1_g_lane_5__u_lane_u_distance__0478_
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.830,75.330,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.704,11.610,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.866,11.610,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.082,11.610,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.298,11.880,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.514,11.880,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,53.730,11.880,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,53.946,11.610,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,54.108,11.610,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.108,11.340,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,54.702,11.610,clknet_leaf_1_g_lane_0__u_lane_u_top4__0004_
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,56.322,11.610,
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,52.758,32.670,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.920,32.940,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,53.136,32.940,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.352,32.940,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.244,33.210,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.568,32.940,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,53.730,32.940,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,54.108,33.210,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.432,33.210,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,54.702,32.940,clknet_leaf_2_g_lane_6__u_lane__0716_
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,56.268,32.940,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.920,53.730,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.812,54.000,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.082,53.730,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.298,54.270,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.244,54.000,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.730,54.000,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,53.892,54.000,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,54.054,54.000,
spare_12_buf,BUFx2_ASAP7_75t_L,12,54.378,54.000,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.702,53.730,clknet_leaf_4_g_lane_6__u_lane_u_top4__0004_
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.214,53.730,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.704,75.330,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.866,75.330,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,53.082,75.330,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.298,75.330,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.568,75.330,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.784,75.330,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,53.946,75.330,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.162,75.060,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.432,75.600,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,54.702,75.600,clknet_leaf_1_g_lane_6__u_lane_u_distance__0475_
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,56.160,75.600,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,74.088,11.610,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.250,11.610,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.466,11.340,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.682,11.340,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,75.060,11.340,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.168,11.610,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.330,11.610,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.492,11.610,
spare_14_buf,BUFx2_ASAP7_75t_L,14,76.032,11.340,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,75.816,11.610,clknet_leaf_3_g_lane_0__u_lane_u_distance__0475_
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.490,11.610,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,74.142,32.940,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.304,32.940,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.412,33.210,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.844,33.210,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,75.060,33.210,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.276,33.210,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,75.654,31.860,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.492,33.210,
spare_15_buf,BUFx2_ASAP7_75t_L,15,75.870,33.210,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.086,32.940,clknet_leaf_1_g_lane_2__u_lane_u_top4__0001_
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.436,32.940,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.088,54.000,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.250,54.000,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.466,54.000,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.682,54.000,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,74.898,54.000,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,75.114,54.000,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,75.276,53.730,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,75.438,53.730,
spare_16_buf,BUFx2_ASAP7_75t_L,16,75.816,53.730,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.032,54.000,clknet_leaf_2_g_lane_3__u_lane__0715_
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.706,54.000,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.034,75.330,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.196,75.330,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.466,75.600,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,74.736,75.330,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,74.952,75.330,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,75.330,75.600,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.384,75.330,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.330,75.060,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.060,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.518,75.600,clknet_leaf_2_g_lane_7__u_lane_u_distance__0476_
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.544,75.330,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.418,11.340,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.040,11.610,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,95.904,11.610,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,96.120,11.610,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.336,11.610,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.120,11.880,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.444,11.340,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.876,11.610,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.254,11.340,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.362,11.610,clknet_leaf_3_g_lane_0__u_lane_u_scan__0017_
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,99.252,11.610,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.472,54.000,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.634,54.000,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,95.850,54.000,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.066,54.000,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.282,54.000,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.444,54.270,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.606,54.000,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.768,54.000,
spare_19_buf,BUFx2_ASAP7_75t_L,19,97.092,54.000,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,97.416,54.000,clknet_leaf_0_g_lane_3__u_lane_u_descent__0183_
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,98.766,54.000,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.364,75.330,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.526,75.330,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.796,75.330,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.066,75.600,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.282,75.600,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.444,75.330,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.498,75.600,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,96.660,75.600,
spare_20_buf,BUFx2_ASAP7_75t_L,20,96.984,75.600,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,97.362,75.330,clknet_leaf_2_g_lane_1__u_lane_u_distance__0478_
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,98.874,75.330,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,116.910,11.610,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,116.964,11.880,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,117.126,11.610,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,117.828,11.340,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,117.396,11.880,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.774,11.610,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,118.044,11.340,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,117.936,11.610,
spare_21_buf,BUFx2_ASAP7_75t_L,21,118.638,11.610,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,118.908,11.610,clknet_leaf_20__5048_
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,120.258,11.610,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,116.802,54.000,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,116.964,54.000,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.180,54.270,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.396,54.270,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.504,54.000,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.774,53.730,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.314,53.190,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.368,54.000,
spare_22_buf,BUFx2_ASAP7_75t_L,22,119.664,54.540,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,119.070,54.000,clknet_leaf_19__5049_
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,120.420,54.000,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.802,75.330,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,116.964,75.330,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,117.180,75.330,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.396,75.330,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.612,75.330,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,117.882,75.060,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,118.098,75.600,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.314,75.330,
spare_23_buf,BUFx2_ASAP7_75t_L,23,117.612,75.060,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,118.854,75.330,clknet_leaf_2_g_lane_2__u_lane_u_distance__0478_
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.420,75.330,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,138.186,11.610,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,138.402,11.610,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.618,11.610,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.834,11.610,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,139.050,11.610,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.266,11.610,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.428,11.610,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.644,11.610,
spare_24_buf,BUFx2_ASAP7_75t_L,24,140.076,11.340,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,140.184,11.610,g_lane\[1\].u_lane.u_scan._0018_
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.588,11.610,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.240,32.940,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.402,32.940,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.618,32.940,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.834,32.940,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,139.050,32.940,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,139.266,32.940,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,139.428,32.940,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.590,32.940,
spare_25_buf,BUFx2_ASAP7_75t_L,25,140.238,33.210,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,139.968,32.940,clknet_leaf_1_g_lane_5__u_lane_u_descent__0169_
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,141.642,32.940,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,137.970,53.730,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.402,54.000,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.618,54.000,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.834,54.000,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,139.050,54.000,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.266,54.000,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,139.482,54.270,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,139.752,54.000,
spare_26_buf,BUFx2_ASAP7_75t_L,26,139.482,54.000,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,141.156,54.540,clknet_leaf_5_g_lane_5__u_lane__0718_
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,141.642,54.000,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.186,75.600,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.402,75.330,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.672,75.330,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.888,75.060,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.104,75.060,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.428,75.330,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.590,75.330,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.428,75.060,
spare_27_buf,BUFx2_ASAP7_75t_L,27,140.076,75.060,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.130,75.330,clknet_leaf_1_u_point_xbar__0071_
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.480,75.330,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,159.516,11.610,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.678,11.610,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,159.894,11.610,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,160.110,11.610,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.326,11.610,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.488,11.340,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.542,11.610,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,160.704,11.610,
spare_28_buf,BUFx2_ASAP7_75t_L,28,161.622,11.340,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.352,11.610,clknet_leaf_33__5045_
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,162.864,11.880,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.408,33.210,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.840,32.400,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,160.056,32.670,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.164,32.940,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.380,32.940,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.596,32.940,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.704,32.670,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.866,32.670,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.136,33.210,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.676,32.940,clknet_leaf_0_g_lane_7__u_lane_u_descent__0169_
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,163.026,33.210,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.354,54.000,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.516,54.000,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,159.732,54.000,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.218,54.000,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.380,53.730,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.596,53.730,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.758,53.730,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,160.920,53.730,
spare_30_buf,BUFx2_ASAP7_75t_L,30,161.244,53.730,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.514,53.730,clknet_leaf_2_g_lane_7__u_lane__0717_
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,162.972,53.730,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.462,75.330,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.624,75.330,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,159.894,75.330,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,160.110,75.330,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.380,75.330,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.542,75.600,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.704,75.600,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.920,75.330,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.190,75.600,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.568,75.330,clknet_leaf_1_u_point_xbar__0070_
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,162.918,75.330,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,180.846,11.610,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.008,11.610,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.224,11.610,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.602,11.610,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.818,11.610,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,182.034,11.610,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.196,11.610,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.358,11.610,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.736,11.340,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,182.844,11.610,clknet_leaf_0_g_lane_7__u_lane_u_scan__0017_
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,185.868,11.880,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,181.278,32.940,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,181.008,33.210,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.224,33.210,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,180.954,32.400,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.710,32.940,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,181.764,32.670,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,181.926,32.670,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.358,32.940,
spare_33_buf,BUFx2_ASAP7_75t_L,33,182.844,33.210,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.898,32.940,g_lane\[2\].u_lane.u_descent._0176_
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.248,32.940,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,180.954,54.270,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,181.116,54.270,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.332,54.270,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.494,54.000,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,181.710,54.000,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.926,54.000,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,182.142,53.730,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.304,54.000,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.628,54.000,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.898,54.000,clknet_leaf_1_g_lane_6__u_lane_u_descent__0175_
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,184.302,54.000,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,181.116,75.600,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,181.548,75.330,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.332,75.060,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.548,75.060,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.386,75.600,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,181.926,75.060,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.142,75.060,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.304,75.060,
spare_35_buf,BUFx2_ASAP7_75t_L,35,182.628,75.060,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,183.330,75.330,clknet_leaf_3_g_lane_3__u_lane_u_distance__0479_
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.194,75.600,
