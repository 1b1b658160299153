# Spare cells of the revision 1.4 database, written by eco/release_1_4.tcl; unused cells have their inputs on the group's spare_NN_low net
instance,cell,group,x_um,y_um,clock,use
spare_00_tielo,TIELOx1_ASAP7_75t_L,00,10.044,11.880,,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,00,10.206,11.880,,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,00,10.422,11.880,,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,00,10.638,11.880,,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,00,10.746,11.610,,
spare_00_inv_0,INVx1_ASAP7_75t_L,00,10.962,11.610,,
spare_00_inv_1,INVx1_ASAP7_75t_L,00,11.124,11.610,,
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,00,11.286,11.610,,
spare_00_buf,BUFx2_ASAP7_75t_L,00,11.610,11.340,,
spare_00_flop,SDFHx1_ASAP7_75t_L,00,12.096,11.610,g_lane\[0\].u_lane.u_distance._0522_,
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,00,13.338,11.880,,
spare_01_tielo,TIELOx1_ASAP7_75t_L,01,9.936,32.940,,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,01,10.098,32.940,,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,01,10.260,32.670,,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,01,10.746,32.940,,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,01,10.962,32.940,,
spare_01_inv_0,INVx1_ASAP7_75t_L,01,11.070,33.210,,
spare_01_inv_1,INVx1_ASAP7_75t_L,01,11.232,33.210,,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,01,11.394,32.940,,
spare_01_buf,BUFx2_ASAP7_75t_L,01,11.718,33.210,,
spare_01_flop,SDFHx1_ASAP7_75t_L,01,11.934,32.940,g_lane\[6\].u_lane._0742_,
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,01,13.068,32.670,,
spare_02_tielo,TIELOx1_ASAP7_75t_L,02,9.990,54.270,,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,02,10.152,54.270,,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,02,10.422,54.270,,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,02,10.638,54.270,,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,02,10.854,54.270,,
spare_02_inv_0,INVx1_ASAP7_75t_L,02,11.070,54.270,,
spare_02_inv_1,INVx1_ASAP7_75t_L,02,11.232,54.270,,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,02,11.394,54.270,,
spare_02_buf,BUFx2_ASAP7_75t_L,02,11.718,54.270,,
spare_02_flop,SDFHx1_ASAP7_75t_L,02,12.474,54.000,u_results._0074_,approximate flag flop
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,02,13.824,54.000,,
spare_03_tielo,TIELOx1_ASAP7_75t_L,03,9.936,75.330,,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,03,10.098,75.330,,approximate flag
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,03,10.800,75.600,,approximate flag
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,03,10.746,75.330,,approximate flag
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,03,10.962,75.330,,approximate flag
spare_03_inv_0,INVx1_ASAP7_75t_L,03,11.178,75.330,,approximate flag
spare_03_inv_1,INVx1_ASAP7_75t_L,03,11.016,75.600,,approximate flag
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,03,11.340,75.330,,
spare_03_buf,BUFx2_ASAP7_75t_L,03,11.664,75.330,,
spare_03_flop,SDFHx1_ASAP7_75t_L,03,12.042,75.330,g_lane\[5\].u_lane._0714_,
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,03,13.392,75.330,,
spare_04_tielo,TIELOx1_ASAP7_75t_L,04,9.990,96.660,,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,04,10.152,96.660,,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,04,10.422,96.390,,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,04,10.368,96.660,,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,04,10.854,96.390,,
spare_04_inv_0,INVx1_ASAP7_75t_L,04,11.070,96.930,,
spare_04_inv_1,INVx1_ASAP7_75t_L,04,11.232,96.930,,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,04,11.394,96.930,,
spare_04_buf,BUFx2_ASAP7_75t_L,04,11.718,96.390,,
spare_04_flop,SDFHx1_ASAP7_75t_L,04,11.988,96.660,u_dispatch._0367_,
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,04,13.338,96.660,,
spare_05_tielo,TIELOx1_ASAP7_75t_L,05,10.044,117.720,,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,05,10.206,117.720,,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,05,10.422,117.720,,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,05,10.638,117.720,,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,05,10.854,117.720,,
spare_05_inv_0,INVx1_ASAP7_75t_L,05,11.070,117.720,,
spare_05_inv_1,INVx1_ASAP7_75t_L,05,11.232,117.720,,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,05,11.394,117.720,,
spare_05_buf,BUFx2_ASAP7_75t_L,05,11.718,117.720,,
spare_05_flop,SDFHx1_ASAP7_75t_L,05,11.988,117.720,u_dispatch._0341_,
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,05,13.500,117.720,,
spare_06_tielo,TIELOx1_ASAP7_75t_L,06,31.266,11.610,,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,06,31.536,11.610,,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,06,31.860,11.610,,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,06,32.130,11.880,,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,06,32.346,11.880,,
spare_06_inv_0,INVx1_ASAP7_75t_L,06,32.562,11.880,,
spare_06_inv_1,INVx1_ASAP7_75t_L,06,32.724,11.880,,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,06,32.886,11.880,,
spare_06_buf,BUFx2_ASAP7_75t_L,06,33.210,11.880,,
spare_06_flop,SDFHx1_ASAP7_75t_L,06,33.318,11.340,g_lane\[1\].u_lane.u_distance._0502_,
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,06,34.830,11.340,,
spare_07_tielo,TIELOx1_ASAP7_75t_L,07,31.482,33.210,,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,07,31.644,33.210,,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,07,31.860,33.210,,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,07,31.860,32.940,,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,07,32.238,33.210,,
spare_07_inv_0,INVx1_ASAP7_75t_L,07,32.454,33.210,,
spare_07_inv_1,INVx1_ASAP7_75t_L,07,32.616,33.210,,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,07,32.778,33.210,,
spare_07_buf,BUFx2_ASAP7_75t_L,07,33.102,33.210,,
spare_07_flop,SDFHx1_ASAP7_75t_L,07,33.156,32.400,g_lane\[0\].u_lane._0722_,
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,07,34.776,32.940,,
spare_08_tielo,TIELOx1_ASAP7_75t_L,08,31.428,54.270,,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,08,31.590,54.270,,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,08,31.806,54.270,,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,08,32.022,54.270,,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,08,32.238,54.270,,
spare_08_inv_0,INVx1_ASAP7_75t_L,08,32.454,54.270,,
spare_08_inv_1,INVx1_ASAP7_75t_L,08,32.616,53.730,,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,08,32.724,54.000,,
spare_08_buf,BUFx2_ASAP7_75t_L,08,33.048,54.000,,
spare_08_flop,SDFHx1_ASAP7_75t_L,08,33.318,54.000,clknet_leaf_22__5056_,
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,08,34.776,53.730,,
spare_09_tielo,TIELOx1_ASAP7_75t_L,09,31.266,75.330,,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,09,31.428,75.330,,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,09,31.644,75.330,,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,09,32.022,75.330,,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,09,32.238,75.330,,
spare_09_inv_0,INVx1_ASAP7_75t_L,09,32.454,75.330,,
spare_09_inv_1,INVx1_ASAP7_75t_L,09,32.616,75.330,,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,09,32.778,75.330,,
spare_09_buf,BUFx2_ASAP7_75t_L,09,33.102,75.330,,
spare_09_flop,SDFHx1_ASAP7_75t_L,09,33.372,75.330,g_lane\[7\].u_lane.u_distance._0536_,
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,09,34.722,75.330,,
spare_10_tielo,TIELOx1_ASAP7_75t_L,10,52.164,11.610,,INFO bit 9
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,10,52.326,11.610,,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,10,53.136,11.340,,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,10,53.352,11.340,,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,10,53.568,11.340,,
spare_10_inv_0,INVx1_ASAP7_75t_L,10,53.892,11.610,,
spare_10_inv_1,INVx1_ASAP7_75t_L,10,54.054,11.610,,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,10,53.838,11.340,,
spare_10_buf,BUFx2_ASAP7_75t_L,10,54.648,11.880,,
spare_10_flop,SDFHx1_ASAP7_75t_L,10,54.702,11.610,clknet_leaf_15__5060_,
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,10,56.052,11.610,,INFO bit 10
spare_11_tielo,TIELOx1_ASAP7_75t_L,11,52.542,32.940,,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,11,52.704,32.940,,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,11,53.244,32.940,,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,11,53.460,32.940,,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,11,53.676,32.940,,
spare_11_inv_0,INVx1_ASAP7_75t_L,11,53.892,32.940,,
spare_11_inv_1,INVx1_ASAP7_75t_L,11,54.054,32.940,,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,11,54.054,32.670,,
spare_11_buf,BUFx2_ASAP7_75t_L,11,54.270,32.940,,
spare_11_flop,SDFHx1_ASAP7_75t_L,11,54.810,32.940,g_lane\[6\].u_lane.u_top4._0033_,
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,11,56.160,32.940,,
spare_12_tielo,TIELOx1_ASAP7_75t_L,12,52.758,54.000,,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,12,52.920,54.000,,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,12,53.136,54.000,,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,12,53.352,54.000,,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,12,53.568,54.000,,
spare_12_inv_0,INVx1_ASAP7_75t_L,12,53.784,54.000,,
spare_12_inv_1,INVx1_ASAP7_75t_L,12,53.946,54.000,,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,12,54.162,54.000,,
spare_12_buf,BUFx2_ASAP7_75t_L,12,54.486,54.000,,
spare_12_flop,SDFHx1_ASAP7_75t_L,12,54.756,54.000,g_lane\[5\].u_lane._0724_,
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,12,56.052,54.270,,
spare_13_tielo,TIELOx1_ASAP7_75t_L,13,52.704,75.600,,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,13,52.866,75.600,,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,13,53.082,75.600,,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,13,53.298,75.600,,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,13,53.568,75.600,,
spare_13_inv_0,INVx1_ASAP7_75t_L,13,53.784,75.600,,
spare_13_inv_1,INVx1_ASAP7_75t_L,13,53.946,75.600,,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,13,54.108,75.600,,
spare_13_buf,BUFx2_ASAP7_75t_L,13,54.486,75.330,,
spare_13_flop,SDFHx1_ASAP7_75t_L,13,54.432,75.600,clknet_leaf_24__5058_,
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,13,56.160,74.790,,
spare_14_tielo,TIELOx1_ASAP7_75t_L,14,74.088,11.610,,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,14,74.250,11.610,,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,14,74.466,11.610,,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,14,74.682,11.610,,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,14,74.898,11.610,,
spare_14_inv_0,INVx1_ASAP7_75t_L,14,75.114,11.610,,
spare_14_inv_1,INVx1_ASAP7_75t_L,14,75.600,11.880,,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,14,75.546,11.610,,
spare_14_buf,BUFx2_ASAP7_75t_L,14,75.870,11.610,,
spare_14_flop,SDFHx1_ASAP7_75t_L,14,76.194,11.610,g_lane\[1\].u_lane.u_distance._0497_,
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,14,77.544,11.610,,
spare_15_tielo,TIELOx1_ASAP7_75t_L,15,74.088,33.210,,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,15,74.250,33.210,,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,15,74.466,32.940,,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,15,74.682,32.940,,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,15,74.898,32.940,,
spare_15_inv_0,INVx1_ASAP7_75t_L,15,75.114,32.940,,
spare_15_inv_1,INVx1_ASAP7_75t_L,15,75.276,32.940,,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,15,75.600,32.940,,
spare_15_buf,BUFx2_ASAP7_75t_L,15,76.032,32.400,,
spare_15_flop,SDFHx1_ASAP7_75t_L,15,76.032,32.940,clknet_leaf_24__5053_,
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,15,77.436,33.210,,
spare_16_tielo,TIELOx1_ASAP7_75t_L,16,74.088,53.730,,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,16,74.358,54.000,,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,16,74.574,54.000,,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,16,74.790,54.000,,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,16,75.006,54.000,,
spare_16_inv_0,INVx1_ASAP7_75t_L,16,75.114,53.460,,
spare_16_inv_1,INVx1_ASAP7_75t_L,16,75.276,53.460,,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,16,75.492,54.000,,
spare_16_buf,BUFx2_ASAP7_75t_L,16,76.086,53.730,,
spare_16_flop,SDFHx1_ASAP7_75t_L,16,76.086,54.000,g_lane\[5\].u_lane.u_distance._0475_,
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,16,77.382,54.270,,
spare_17_tielo,TIELOx1_ASAP7_75t_L,17,74.088,75.600,,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,17,74.250,75.600,,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,17,74.466,75.600,,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,17,74.682,75.600,,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,17,74.898,75.600,,
spare_17_inv_0,INVx1_ASAP7_75t_L,17,75.114,75.600,,
spare_17_inv_1,INVx1_ASAP7_75t_L,17,75.762,75.600,,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,17,75.330,75.060,,
spare_17_buf,BUFx2_ASAP7_75t_L,17,75.654,75.060,,
spare_17_flop,SDFHx1_ASAP7_75t_L,17,76.086,75.330,g_lane\[3\].u_lane.u_distance._0515_,
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,17,77.436,75.330,,
spare_18_tielo,TIELOx1_ASAP7_75t_L,18,95.418,11.340,,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,18,95.580,11.340,,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,18,95.904,11.610,,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,18,95.958,11.340,,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,18,96.174,11.340,,
spare_18_inv_0,INVx1_ASAP7_75t_L,18,96.552,11.340,,
spare_18_inv_1,INVx1_ASAP7_75t_L,18,96.714,11.340,,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,18,96.876,11.340,,
spare_18_buf,BUFx2_ASAP7_75t_L,18,97.200,11.340,,
spare_18_flop,SDFHx1_ASAP7_75t_L,18,97.470,11.610,g_lane\[7\].u_lane.u_distance._0507_,
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,18,98.982,11.880,,
spare_19_tielo,TIELOx1_ASAP7_75t_L,19,95.310,54.000,,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,19,95.472,54.000,,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,19,95.688,53.730,,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,19,96.120,53.730,,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,19,96.336,53.730,,
spare_19_inv_0,INVx1_ASAP7_75t_L,19,96.552,53.730,,
spare_19_inv_1,INVx1_ASAP7_75t_L,19,96.714,53.730,,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,19,96.822,54.000,,
spare_19_buf,BUFx2_ASAP7_75t_L,19,97.038,53.730,,
spare_19_flop,SDFHx1_ASAP7_75t_L,19,97.146,54.000,clknet_leaf_20__5057_,
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,19,98.820,53.730,,
spare_20_tielo,TIELOx1_ASAP7_75t_L,20,95.580,75.060,,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,20,95.742,75.060,,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,20,95.796,75.330,,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,20,96.012,75.330,,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,20,96.228,75.330,,
spare_20_inv_0,INVx1_ASAP7_75t_L,20,96.012,75.060,,
spare_20_inv_1,INVx1_ASAP7_75t_L,20,96.390,75.060,,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,20,97.470,75.060,,
spare_20_buf,BUFx2_ASAP7_75t_L,20,97.416,75.330,,
spare_20_flop,SDFHx1_ASAP7_75t_L,20,97.686,75.330,g_lane\[4\].u_lane.u_distance._0531_,
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,20,99.036,75.330,,
spare_21_tielo,TIELOx1_ASAP7_75t_L,21,116.856,12.150,,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,21,117.018,11.610,,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,21,117.234,11.610,,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,21,117.450,11.610,,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,21,117.666,11.610,,
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.882,11.610,,
spare_21_inv_1,INVx1_ASAP7_75t_L,21,118.044,11.610,,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,21,118.260,11.340,,
spare_21_buf,BUFx2_ASAP7_75t_L,21,118.584,11.340,,
spare_21_flop,SDFHx1_ASAP7_75t_L,21,118.692,11.610,clknet_leaf_31__5060_,
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,21,119.988,11.880,,
spare_22_tielo,TIELOx1_ASAP7_75t_L,22,116.802,54.000,,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,22,116.964,54.000,,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,22,117.180,54.000,,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,22,117.450,53.730,,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,22,117.666,53.730,,
spare_22_inv_0,INVx1_ASAP7_75t_L,22,117.882,54.270,,
spare_22_inv_1,INVx1_ASAP7_75t_L,22,117.882,53.730,,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,22,118.152,54.270,,
spare_22_buf,BUFx2_ASAP7_75t_L,22,118.530,54.270,,
spare_22_flop,SDFHx1_ASAP7_75t_L,22,118.746,54.000,clknet_leaf_23__5057_,
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,22,120.204,54.270,,
spare_23_tielo,TIELOx1_ASAP7_75t_L,23,116.856,75.600,,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,23,117.072,75.600,,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,23,117.234,75.060,,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,23,117.450,75.060,,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,23,117.882,75.330,,
spare_23_inv_0,INVx1_ASAP7_75t_L,23,117.828,75.060,,
spare_23_inv_1,INVx1_ASAP7_75t_L,23,117.990,75.060,,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,23,118.152,75.060,,
spare_23_buf,BUFx2_ASAP7_75t_L,23,118.476,75.600,,
spare_23_flop,SDFHx1_ASAP7_75t_L,23,118.854,75.600,u_point_xbar._0077_,
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,23,120.204,75.330,,
spare_24_tielo,TIELOx1_ASAP7_75t_L,24,137.916,11.610,,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,24,137.646,11.880,,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,24,138.456,11.610,,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,24,138.672,11.610,,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,24,139.212,11.880,,
spare_24_inv_0,INVx1_ASAP7_75t_L,24,139.212,12.150,,
spare_24_inv_1,INVx1_ASAP7_75t_L,24,139.752,11.880,,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,24,139.914,11.880,,
spare_24_buf,BUFx2_ASAP7_75t_L,24,140.238,11.880,,
spare_24_flop,SDFHx1_ASAP7_75t_L,24,139.914,11.340,clknet_leaf_40__5059_,
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,24,141.588,11.340,,
spare_25_tielo,TIELOx1_ASAP7_75t_L,25,138.078,32.670,,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,25,138.348,32.940,,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,25,138.564,32.940,,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,25,138.780,32.940,,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,25,138.996,32.940,,
spare_25_inv_0,INVx1_ASAP7_75t_L,25,139.212,32.940,,
spare_25_inv_1,INVx1_ASAP7_75t_L,25,139.374,32.940,,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,25,139.698,32.940,,
spare_25_buf,BUFx2_ASAP7_75t_L,25,140.022,32.670,,
spare_25_flop,SDFHx1_ASAP7_75t_L,25,140.130,32.940,g_lane\[0\].u_lane.u_descent._0175_,
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,25,141.588,32.940,,
spare_26_tielo,TIELOx1_ASAP7_75t_L,26,138.132,53.730,,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,26,138.294,53.730,,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,26,138.726,54.000,,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,26,138.942,54.000,,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,26,139.158,54.000,,
spare_26_inv_0,INVx1_ASAP7_75t_L,26,139.644,53.730,,
spare_26_inv_1,INVx1_ASAP7_75t_L,26,139.428,54.270,,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,26,139.590,54.270,,
spare_26_buf,BUFx2_ASAP7_75t_L,26,139.914,54.270,,
spare_26_flop,SDFHx1_ASAP7_75t_L,26,140.184,54.270,u_loader._0149_,
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,26,141.804,53.730,,
spare_27_tielo,TIELOx1_ASAP7_75t_L,27,138.564,75.330,,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,27,138.402,75.600,,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,27,138.618,75.600,,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,27,138.834,75.330,,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,27,139.050,75.330,,
spare_27_inv_0,INVx1_ASAP7_75t_L,27,139.266,75.330,,
spare_27_inv_1,INVx1_ASAP7_75t_L,27,139.428,75.330,,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,27,139.590,75.330,,
spare_27_buf,BUFx2_ASAP7_75t_L,27,139.914,75.330,,
spare_27_flop,SDFHx1_ASAP7_75t_L,27,140.184,75.330,g_lane\[4\].u_lane.u_distance._0529_,
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,27,141.534,75.330,,
spare_28_tielo,TIELOx1_ASAP7_75t_L,28,159.786,11.610,,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,28,159.948,11.610,,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,28,160.002,11.340,,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,28,160.164,11.610,,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,28,160.380,11.610,,
spare_28_inv_0,INVx1_ASAP7_75t_L,28,160.596,11.610,,
spare_28_inv_1,INVx1_ASAP7_75t_L,28,160.758,11.610,,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,28,160.920,11.610,,
spare_28_buf,BUFx2_ASAP7_75t_L,28,160.920,11.340,,
spare_28_flop,SDFHx1_ASAP7_75t_L,28,161.244,11.610,g_lane\[6\].u_lane.u_descent._0168_,
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,28,162.972,11.610,,
spare_29_tielo,TIELOx1_ASAP7_75t_L,29,159.570,32.940,,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,29,159.732,32.940,,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,29,159.948,32.940,,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,29,160.164,32.940,,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,29,160.380,32.940,,
spare_29_inv_0,INVx1_ASAP7_75t_L,29,160.110,32.670,,
spare_29_inv_1,INVx1_ASAP7_75t_L,29,160.596,32.940,,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,29,160.974,33.210,,
spare_29_buf,BUFx2_ASAP7_75t_L,29,161.298,33.210,,
spare_29_flop,SDFHx1_ASAP7_75t_L,29,161.568,32.940,g_lane\[7\].u_lane.u_descent._0179_,
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,29,162.918,32.940,,
spare_30_tielo,TIELOx1_ASAP7_75t_L,30,159.462,54.000,,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,30,159.624,54.000,,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,30,159.840,54.000,,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,30,160.218,54.000,,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,30,160.434,54.000,,
spare_30_inv_0,INVx1_ASAP7_75t_L,30,160.650,54.270,,
spare_30_inv_1,INVx1_ASAP7_75t_L,30,160.812,54.270,,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,30,160.974,54.270,,
spare_30_buf,BUFx2_ASAP7_75t_L,30,160.758,54.000,,
spare_30_flop,SDFHx1_ASAP7_75t_L,30,161.028,54.000,clknet_leaf_36__5058_,
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,30,162.864,53.730,,
spare_31_tielo,TIELOx1_ASAP7_75t_L,31,159.678,75.060,,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,31,159.786,75.600,,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,31,160.002,75.060,,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,31,160.056,75.600,,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,31,160.272,75.600,,
spare_31_inv_0,INVx1_ASAP7_75t_L,31,160.434,75.060,,
spare_31_inv_1,INVx1_ASAP7_75t_L,31,160.758,75.060,,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,31,160.920,75.060,,
spare_31_buf,BUFx2_ASAP7_75t_L,31,161.244,75.060,,
spare_31_flop,SDFHx1_ASAP7_75t_L,31,161.892,75.330,g_lane\[2\].u_lane._0754_,
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,31,163.566,75.600,,
spare_32_tielo,TIELOx1_ASAP7_75t_L,32,180.846,11.610,,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,32,181.008,11.340,,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,32,181.224,11.340,,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,32,181.548,11.610,,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,32,181.764,11.610,,
spare_32_inv_0,INVx1_ASAP7_75t_L,32,181.980,11.610,,
spare_32_inv_1,INVx1_ASAP7_75t_L,32,182.142,11.610,,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,32,182.304,11.610,,
spare_32_buf,BUFx2_ASAP7_75t_L,32,182.952,12.150,,
spare_32_flop,SDFHx1_ASAP7_75t_L,32,182.898,11.610,clknet_leaf_28__5055_,
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,32,184.248,11.610,,
spare_33_tielo,TIELOx1_ASAP7_75t_L,33,180.954,32.940,,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,33,181.062,32.670,,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,33,181.386,32.940,,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,33,181.602,32.940,,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,33,181.818,32.940,,
spare_33_inv_0,INVx1_ASAP7_75t_L,33,182.034,32.940,,
spare_33_inv_1,INVx1_ASAP7_75t_L,33,182.196,32.940,,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,33,182.250,33.210,,
spare_33_buf,BUFx2_ASAP7_75t_L,33,182.628,32.940,,
spare_33_flop,SDFHx1_ASAP7_75t_L,33,182.898,32.940,clknet_leaf_32__5053_,
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,33,184.302,32.670,,
spare_34_tielo,TIELOx1_ASAP7_75t_L,34,180.954,54.000,,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,34,180.738,53.730,,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,34,181.332,54.000,,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,34,181.548,54.000,,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,34,181.764,54.000,,
spare_34_inv_0,INVx1_ASAP7_75t_L,34,181.818,54.270,,
spare_34_inv_1,INVx1_ASAP7_75t_L,34,182.358,53.730,,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,34,182.520,53.730,,
spare_34_buf,BUFx2_ASAP7_75t_L,34,182.736,54.270,,
spare_34_flop,SDFHx1_ASAP7_75t_L,34,182.682,54.000,clknet_leaf_30__5056_,
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,34,184.086,54.270,,
spare_35_tielo,TIELOx1_ASAP7_75t_L,35,181.008,75.330,,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,35,180.954,75.600,,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,35,181.170,75.600,,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,35,181.386,75.600,,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,35,181.602,75.600,,
spare_35_inv_0,INVx1_ASAP7_75t_L,35,182.034,75.330,,
spare_35_inv_1,INVx1_ASAP7_75t_L,35,182.196,75.330,,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,35,182.358,75.330,,
spare_35_buf,BUFx2_ASAP7_75t_L,35,183.168,75.060,,
spare_35_flop,SDFHx1_ASAP7_75t_L,35,182.898,75.330,g_lane\[2\].u_lane.u_distance._0491_,
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,35,184.248,75.330,,
