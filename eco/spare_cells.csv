# Spare cells on the release 1.1 database, written by flow/change.tcl; inputs on the group's _low net
instance,cell,x_um,y_um,clock
spare_00_aoi22,AOI22xp5_ASAP7_75t_L,13.392,12.690,
spare_00_buf,BUFx2_ASAP7_75t_L,11.070,10.260,
spare_00_flop,SDFHx1_ASAP7_75t_L,11.178,15.660,g_lane\[1\].u_lane._1044_
spare_00_inv_0,INVx1_ASAP7_75t_L,12.420,11.070,
spare_00_inv_1,INVx1_ASAP7_75t_L,11.124,11.610,
spare_00_nand2_0,NAND2xp5_ASAP7_75t_L,10.854,14.580,
spare_00_nand2_1,NAND2xp5_ASAP7_75t_L,11.772,11.340,
spare_00_nor2_0,NOR2xp33_ASAP7_75t_L,10.962,12.420,
spare_00_nor2_1,NOR2xp33_ASAP7_75t_L,13.716,12.690,
spare_00_tiehi,TIEHIx1_ASAP7_75t_L,13.932,12.690,
spare_00_tielo,TIELOx1_ASAP7_75t_L,10.476,10.530,
spare_01_aoi22,AOI22xp5_ASAP7_75t_L,13.554,31.590,
spare_01_buf,BUFx2_ASAP7_75t_L,13.554,32.130,
spare_01_flop,SDFHx1_ASAP7_75t_L,12.906,31.860,g_lane\[1\].u_lane._1046_
spare_01_inv_0,INVx1_ASAP7_75t_L,12.258,33.210,
spare_01_inv_1,INVx1_ASAP7_75t_L,13.986,30.780,
spare_01_nand2_0,NAND2xp5_ASAP7_75t_L,13.338,34.560,
spare_01_nand2_1,NAND2xp5_ASAP7_75t_L,10.854,32.670,
spare_01_nor2_0,NOR2xp33_ASAP7_75t_L,9.882,35.100,
spare_01_nor2_1,NOR2xp33_ASAP7_75t_L,12.474,33.210,
spare_01_tiehi,TIEHIx1_ASAP7_75t_L,13.878,31.590,
spare_01_tielo,TIELOx1_ASAP7_75t_L,12.096,33.210,
spare_02_aoi22,AOI22xp5_ASAP7_75t_L,11.178,57.510,
spare_02_buf,BUFx2_ASAP7_75t_L,10.476,51.300,
spare_02_flop,SDFHx1_ASAP7_75t_L,14.796,57.780,g_lane\[2\].u_lane._1040_
spare_02_inv_0,INVx1_ASAP7_75t_L,13.338,57.240,
spare_02_inv_1,INVx1_ASAP7_75t_L,13.500,57.240,
spare_02_nand2_0,NAND2xp5_ASAP7_75t_L,11.070,51.030,
spare_02_nand2_1,NAND2xp5_ASAP7_75t_L,10.638,55.620,
spare_02_nor2_0,NOR2xp33_ASAP7_75t_L,13.662,53.460,
spare_02_nor2_1,NOR2xp33_ASAP7_75t_L,11.340,48.870,
spare_02_tiehi,TIEHIx1_ASAP7_75t_L,16.632,54.270,
spare_02_tielo,TIELOx1_ASAP7_75t_L,11.124,50.760,
spare_03_aoi22,AOI22xp5_ASAP7_75t_L,10.422,75.330,
spare_03_buf,BUFx2_ASAP7_75t_L,10.530,75.060,
spare_03_flop,SDFHx1_ASAP7_75t_L,11.772,73.440,g_lane\[0\].u_lane.u_top4._0014_
spare_03_inv_0,INVx1_ASAP7_75t_L,9.612,73.710,
spare_03_inv_1,INVx1_ASAP7_75t_L,8.208,75.600,
spare_03_nand2_0,NAND2xp5_ASAP7_75t_L,8.478,75.870,
spare_03_nand2_1,NAND2xp5_ASAP7_75t_L,8.262,75.870,
spare_03_nor2_0,NOR2xp33_ASAP7_75t_L,9.774,73.710,
spare_03_nor2_1,NOR2xp33_ASAP7_75t_L,8.532,75.600,
spare_03_tiehi,TIEHIx1_ASAP7_75t_L,10.692,76.140,
spare_03_tielo,TIELOx1_ASAP7_75t_L,8.100,75.870,
spare_04_aoi22,AOI22xp5_ASAP7_75t_L,10.206,98.550,
spare_04_buf,BUFx2_ASAP7_75t_L,9.288,96.660,
spare_04_flop,SDFHx1_ASAP7_75t_L,9.504,100.710,g_lane\[3\].u_lane._1041_
spare_04_inv_0,INVx1_ASAP7_75t_L,11.448,98.010,
spare_04_inv_1,INVx1_ASAP7_75t_L,11.610,98.010,
spare_04_nand2_0,NAND2xp5_ASAP7_75t_L,10.800,93.960,
spare_04_nand2_1,NAND2xp5_ASAP7_75t_L,11.286,93.690,
spare_04_nor2_0,NOR2xp33_ASAP7_75t_L,9.072,99.630,
spare_04_nor2_1,NOR2xp33_ASAP7_75t_L,9.882,100.440,
spare_04_tiehi,TIEHIx1_ASAP7_75t_L,11.502,93.690,
spare_04_tielo,TIELOx1_ASAP7_75t_L,11.340,95.580,
spare_05_aoi22,AOI22xp5_ASAP7_75t_L,10.368,119.610,
spare_05_buf,BUFx2_ASAP7_75t_L,10.854,117.450,
spare_05_flop,SDFHx1_ASAP7_75t_L,12.312,114.210,g_lane\[5\].u_lane.u_descent._0194_
spare_05_inv_0,INVx1_ASAP7_75t_L,11.556,117.450,
spare_05_inv_1,INVx1_ASAP7_75t_L,10.584,118.800,
spare_05_nand2_0,NAND2xp5_ASAP7_75t_L,10.152,119.610,
spare_05_nand2_1,NAND2xp5_ASAP7_75t_L,10.260,119.880,
spare_05_nor2_0,NOR2xp33_ASAP7_75t_L,11.124,117.450,
spare_05_nor2_1,NOR2xp33_ASAP7_75t_L,11.340,117.450,
spare_05_tiehi,TIEHIx1_ASAP7_75t_L,11.718,117.450,
spare_05_tielo,TIELOx1_ASAP7_75t_L,10.098,119.880,
spare_06_aoi22,AOI22xp5_ASAP7_75t_L,30.510,10.800,
spare_06_buf,BUFx2_ASAP7_75t_L,30.564,10.530,
spare_06_flop,SDFHx1_ASAP7_75t_L,28.728,11.070,g_lane\[2\].u_lane._1066_
spare_06_inv_0,INVx1_ASAP7_75t_L,29.970,10.530,
spare_06_inv_1,INVx1_ASAP7_75t_L,29.376,10.800,
spare_06_nand2_0,NAND2xp5_ASAP7_75t_L,30.294,10.800,
spare_06_nand2_1,NAND2xp5_ASAP7_75t_L,30.348,10.530,
spare_06_nor2_0,NOR2xp33_ASAP7_75t_L,30.078,10.800,
spare_06_nor2_1,NOR2xp33_ASAP7_75t_L,30.132,10.530,
spare_06_tiehi,TIEHIx1_ASAP7_75t_L,29.214,10.800,
spare_06_tielo,TIELOx1_ASAP7_75t_L,29.916,10.800,
spare_07_aoi22,AOI22xp5_ASAP7_75t_L,32.886,34.290,
spare_07_buf,BUFx2_ASAP7_75t_L,33.210,34.290,
spare_07_flop,SDFHx1_ASAP7_75t_L,33.372,34.560,g_lane\[6\].u_lane.u_top4._0002_
spare_07_inv_0,INVx1_ASAP7_75t_L,33.264,28.620,
spare_07_inv_1,INVx1_ASAP7_75t_L,31.806,36.450,
spare_07_nand2_0,NAND2xp5_ASAP7_75t_L,33.480,34.290,
spare_07_nand2_1,NAND2xp5_ASAP7_75t_L,33.696,34.290,
spare_07_nor2_0,NOR2xp33_ASAP7_75t_L,31.428,30.510,
spare_07_nor2_1,NOR2xp33_ASAP7_75t_L,34.722,34.560,
spare_07_tiehi,TIEHIx1_ASAP7_75t_L,34.938,34.560,
spare_07_tielo,TIELOx1_ASAP7_75t_L,32.886,34.020,
spare_08_aoi22,AOI22xp5_ASAP7_75t_L,32.508,52.380,
spare_08_buf,BUFx2_ASAP7_75t_L,32.616,54.000,
spare_08_flop,SDFHx1_ASAP7_75t_L,28.998,54.270,g_lane\[7\].u_lane.u_top4._0007_
spare_08_inv_0,INVx1_ASAP7_75t_L,31.644,55.080,
spare_08_inv_1,INVx1_ASAP7_75t_L,32.184,55.620,
spare_08_nand2_0,NAND2xp5_ASAP7_75t_L,31.536,53.190,
spare_08_nand2_1,NAND2xp5_ASAP7_75t_L,31.806,55.080,
spare_08_nor2_0,NOR2xp33_ASAP7_75t_L,31.482,54.810,
spare_08_nor2_1,NOR2xp33_ASAP7_75t_L,31.266,54.810,
spare_08_tiehi,TIEHIx1_ASAP7_75t_L,31.104,54.810,
spare_08_tielo,TIELOx1_ASAP7_75t_L,31.374,53.190,
spare_09_aoi22,AOI22xp5_ASAP7_75t_L,31.752,76.140,
spare_09_buf,BUFx2_ASAP7_75t_L,32.292,77.220,
spare_09_flop,SDFHx1_ASAP7_75t_L,28.836,73.440,g_lane\[7\].u_lane.u_top4._0004_
spare_09_inv_0,INVx1_ASAP7_75t_L,35.964,75.330,
spare_09_inv_1,INVx1_ASAP7_75t_L,33.912,78.030,
spare_09_nand2_0,NAND2xp5_ASAP7_75t_L,33.102,76.140,
spare_09_nand2_1,NAND2xp5_ASAP7_75t_L,32.670,77.220,
spare_09_nor2_0,NOR2xp33_ASAP7_75t_L,31.104,74.250,
spare_09_nor2_1,NOR2xp33_ASAP7_75t_L,35.262,74.790,
spare_09_tiehi,TIEHIx1_ASAP7_75t_L,36.126,75.330,
spare_09_tielo,TIELOx1_ASAP7_75t_L,33.750,78.030,
spare_10_aoi22,AOI22xp5_ASAP7_75t_L,33.480,96.120,
spare_10_buf,BUFx2_ASAP7_75t_L,32.616,95.040,
spare_10_flop,SDFHx1_ASAP7_75t_L,31.590,96.660,g_lane\[1\].u_lane.u_distance._0475_
spare_10_inv_0,INVx1_ASAP7_75t_L,34.884,95.310,
spare_10_inv_1,INVx1_ASAP7_75t_L,34.614,99.360,
spare_10_nand2_0,NAND2xp5_ASAP7_75t_L,32.022,97.470,
spare_10_nand2_1,NAND2xp5_ASAP7_75t_L,31.806,97.470,
spare_10_nor2_0,NOR2xp33_ASAP7_75t_L,32.292,96.390,
spare_10_nor2_1,NOR2xp33_ASAP7_75t_L,34.668,95.310,
spare_10_tiehi,TIEHIx1_ASAP7_75t_L,32.238,97.470,
spare_10_tielo,TIELOx1_ASAP7_75t_L,34.668,97.200,
spare_11_aoi22,AOI22xp5_ASAP7_75t_L,34.776,119.340,
spare_11_buf,BUFx2_ASAP7_75t_L,31.590,119.610,
spare_11_flop,SDFHx1_ASAP7_75t_L,31.590,117.180,g_lane\[3\].u_lane.u_distance._0493_
spare_11_inv_0,INVx1_ASAP7_75t_L,33.102,118.530,
spare_11_inv_1,INVx1_ASAP7_75t_L,35.640,119.610,
spare_11_nand2_0,NAND2xp5_ASAP7_75t_L,33.102,117.180,
spare_11_nand2_1,NAND2xp5_ASAP7_75t_L,31.374,119.610,
spare_11_nor2_0,NOR2xp33_ASAP7_75t_L,28.566,120.420,
spare_11_nor2_1,NOR2xp33_ASAP7_75t_L,29.916,118.800,
spare_11_tiehi,TIEHIx1_ASAP7_75t_L,30.618,119.070,
spare_11_tielo,TIELOx1_ASAP7_75t_L,31.806,117.450,
spare_12_aoi22,AOI22xp5_ASAP7_75t_L,55.080,10.800,
spare_12_buf,BUFx2_ASAP7_75t_L,53.460,10.260,
spare_12_flop,SDFHx1_ASAP7_75t_L,51.084,11.070,g_lane\[5\].u_lane.u_distance._0487_
spare_12_inv_0,INVx1_ASAP7_75t_L,54.162,10.530,
spare_12_inv_1,INVx1_ASAP7_75t_L,52.488,10.800,
spare_12_nand2_0,NAND2xp5_ASAP7_75t_L,55.944,10.800,
spare_12_nand2_1,NAND2xp5_ASAP7_75t_L,55.512,10.260,
spare_12_nor2_0,NOR2xp33_ASAP7_75t_L,53.244,10.260,
spare_12_nor2_1,NOR2xp33_ASAP7_75t_L,56.052,11.070,
spare_12_tiehi,TIEHIx1_ASAP7_75t_L,51.354,10.530,
spare_12_tielo,TIELOx1_ASAP7_75t_L,55.404,10.800,
spare_13_aoi22,AOI22xp5_ASAP7_75t_L,52.758,31.860,
spare_13_buf,BUFx2_ASAP7_75t_L,51.138,33.750,
spare_13_flop,SDFHx1_ASAP7_75t_L,52.812,33.480,g_lane\[5\].u_lane.u_distance._0515_
spare_13_inv_0,INVx1_ASAP7_75t_L,54.432,34.020,
spare_13_inv_1,INVx1_ASAP7_75t_L,54.000,29.700,
spare_13_nand2_0,NAND2xp5_ASAP7_75t_L,53.838,32.400,
spare_13_nand2_1,NAND2xp5_ASAP7_75t_L,55.350,33.480,
spare_13_nor2_0,NOR2xp33_ASAP7_75t_L,54.594,33.750,
spare_13_nor2_1,NOR2xp33_ASAP7_75t_L,49.356,31.590,
spare_13_tiehi,TIEHIx1_ASAP7_75t_L,52.920,32.130,
spare_13_tielo,TIELOx1_ASAP7_75t_L,54.054,33.210,
spare_14_aoi22,AOI22xp5_ASAP7_75t_L,53.352,52.380,
spare_14_buf,BUFx2_ASAP7_75t_L,53.568,52.110,
spare_14_flop,SDFHx1_ASAP7_75t_L,53.028,48.330,g_lane\[5\].u_lane.u_descent._0214_
spare_14_inv_0,INVx1_ASAP7_75t_L,53.298,52.650,
spare_14_inv_1,INVx1_ASAP7_75t_L,55.080,53.460,
spare_14_nand2_0,NAND2xp5_ASAP7_75t_L,53.352,52.110,
spare_14_nand2_1,NAND2xp5_ASAP7_75t_L,53.136,52.110,
spare_14_nor2_0,NOR2xp33_ASAP7_75t_L,52.920,52.110,
spare_14_nor2_1,NOR2xp33_ASAP7_75t_L,52.704,52.110,
spare_14_tiehi,TIEHIx1_ASAP7_75t_L,55.728,53.460,
spare_14_tielo,TIELOx1_ASAP7_75t_L,55.296,54.000,
spare_15_aoi22,AOI22xp5_ASAP7_75t_L,55.188,76.950,
spare_15_buf,BUFx2_ASAP7_75t_L,55.512,76.950,
spare_15_flop,SDFHx1_ASAP7_75t_L,55.080,77.220,g_lane\[0\].u_lane.u_distance._0527_
spare_15_inv_0,INVx1_ASAP7_75t_L,54.054,71.010,
spare_15_inv_1,INVx1_ASAP7_75t_L,54.000,70.740,
spare_15_nand2_0,NAND2xp5_ASAP7_75t_L,55.782,76.950,
spare_15_nand2_1,NAND2xp5_ASAP7_75t_L,54.810,75.870,
spare_15_nor2_0,NOR2xp33_ASAP7_75t_L,55.026,75.870,
spare_15_nor2_1,NOR2xp33_ASAP7_75t_L,55.998,76.950,
spare_15_tiehi,TIEHIx1_ASAP7_75t_L,54.648,75.870,
spare_15_tielo,TIELOx1_ASAP7_75t_L,53.622,76.950,
spare_16_aoi22,AOI22xp5_ASAP7_75t_L,51.948,96.660,
spare_16_buf,BUFx2_ASAP7_75t_L,51.084,96.390,
spare_16_flop,SDFHx1_ASAP7_75t_L,52.596,91.260,g_lane\[0\].u_lane.u_distance._0530_
spare_16_inv_0,INVx1_ASAP7_75t_L,54.432,98.820,
spare_16_inv_1,INVx1_ASAP7_75t_L,54.162,93.690,
spare_16_nand2_0,NAND2xp5_ASAP7_75t_L,53.460,96.930,
spare_16_nand2_1,NAND2xp5_ASAP7_75t_L,51.732,96.660,
spare_16_nor2_0,NOR2xp33_ASAP7_75t_L,53.136,100.170,
spare_16_nor2_1,NOR2xp33_ASAP7_75t_L,53.190,100.440,
spare_16_tiehi,TIEHIx1_ASAP7_75t_L,54.594,98.820,
spare_16_tielo,TIELOx1_ASAP7_75t_L,54.270,96.660,
spare_17_aoi22,AOI22xp5_ASAP7_75t_L,53.946,116.910,
spare_17_buf,BUFx2_ASAP7_75t_L,53.028,117.180,
spare_17_flop,SDFHx1_ASAP7_75t_L,54.054,113.940,g_lane\[1\].u_lane.u_distance._0498_
spare_17_inv_0,INVx1_ASAP7_75t_L,51.084,117.720,
spare_17_inv_1,INVx1_ASAP7_75t_L,53.784,116.910,
spare_17_nand2_0,NAND2xp5_ASAP7_75t_L,52.812,117.180,
spare_17_nand2_1,NAND2xp5_ASAP7_75t_L,55.782,117.720,
spare_17_nor2_0,NOR2xp33_ASAP7_75t_L,53.838,116.640,
spare_17_nor2_1,NOR2xp33_ASAP7_75t_L,54.000,114.750,
spare_17_tiehi,TIEHIx1_ASAP7_75t_L,53.244,117.450,
spare_17_tielo,TIELOx1_ASAP7_75t_L,54.432,117.450,
spare_18_aoi22,AOI22xp5_ASAP7_75t_L,75.600,13.500,
spare_18_buf,BUFx2_ASAP7_75t_L,77.274,11.070,
spare_18_flop,SDFHx1_ASAP7_75t_L,75.924,11.070,g_lane\[2\].u_lane.u_distance._0497_
spare_18_inv_0,INVx1_ASAP7_75t_L,77.652,11.610,
spare_18_inv_1,INVx1_ASAP7_75t_L,75.816,13.770,
spare_18_nand2_0,NAND2xp5_ASAP7_75t_L,73.656,13.230,
spare_18_nand2_1,NAND2xp5_ASAP7_75t_L,76.572,11.340,
spare_18_nor2_0,NOR2xp33_ASAP7_75t_L,75.978,12.690,
spare_18_nor2_1,NOR2xp33_ASAP7_75t_L,80.892,11.340,
spare_18_tiehi,TIEHIx1_ASAP7_75t_L,81.108,11.340,
spare_18_tielo,TIELOx1_ASAP7_75t_L,76.518,12.420,
spare_19_aoi22,AOI22xp5_ASAP7_75t_L,75.492,28.890,
spare_19_buf,BUFx2_ASAP7_75t_L,71.874,32.400,
spare_19_flop,SDFHx1_ASAP7_75t_L,79.110,33.480,g_lane\[2\].u_lane.u_descent._0178_
spare_19_inv_0,INVx1_ASAP7_75t_L,75.330,28.890,
spare_19_inv_1,INVx1_ASAP7_75t_L,71.280,32.400,
spare_19_nand2_0,NAND2xp5_ASAP7_75t_L,71.658,32.400,
spare_19_nand2_1,NAND2xp5_ASAP7_75t_L,71.442,32.400,
spare_19_nor2_0,NOR2xp33_ASAP7_75t_L,74.898,28.620,
spare_19_nor2_1,NOR2xp33_ASAP7_75t_L,76.032,31.320,
spare_19_tiehi,TIEHIx1_ASAP7_75t_L,75.384,28.080,
spare_19_tielo,TIELOx1_ASAP7_75t_L,75.330,34.830,
spare_20_aoi22,AOI22xp5_ASAP7_75t_L,78.894,52.110,
spare_20_buf,BUFx2_ASAP7_75t_L,75.276,50.490,
spare_20_flop,SDFHx1_ASAP7_75t_L,76.626,50.220,g_lane\[2\].u_lane._1020_
spare_20_inv_0,INVx1_ASAP7_75t_L,75.600,51.300,
spare_20_inv_1,INVx1_ASAP7_75t_L,75.762,51.300,
spare_20_nand2_0,NAND2xp5_ASAP7_75t_L,75.492,55.620,
spare_20_nand2_1,NAND2xp5_ASAP7_75t_L,77.058,50.490,
spare_20_nor2_0,NOR2xp33_ASAP7_75t_L,72.306,56.160,
spare_20_nor2_1,NOR2xp33_ASAP7_75t_L,79.218,52.110,
spare_20_tiehi,TIEHIx1_ASAP7_75t_L,75.546,55.890,
spare_20_tielo,TIELOx1_ASAP7_75t_L,79.542,52.920,
spare_21_aoi22,AOI22xp5_ASAP7_75t_L,78.840,74.790,
spare_21_buf,BUFx2_ASAP7_75t_L,73.980,77.490,
spare_21_flop,SDFHx1_ASAP7_75t_L,72.252,80.730,g_lane\[0\].u_lane.u_descent._0202_
spare_21_inv_0,INVx1_ASAP7_75t_L,75.276,77.220,
spare_21_inv_1,INVx1_ASAP7_75t_L,79.596,75.600,
spare_21_nand2_0,NAND2xp5_ASAP7_75t_L,79.056,75.600,
spare_21_nand2_1,NAND2xp5_ASAP7_75t_L,71.604,75.600,
spare_21_nor2_0,NOR2xp33_ASAP7_75t_L,73.926,78.570,
spare_21_nor2_1,NOR2xp33_ASAP7_75t_L,78.732,72.900,
spare_21_tiehi,TIEHIx1_ASAP7_75t_L,78.678,73.980,
spare_21_tielo,TIELOx1_ASAP7_75t_L,78.678,74.790,
spare_22_aoi22,AOI22xp5_ASAP7_75t_L,79.164,95.850,
spare_22_buf,BUFx2_ASAP7_75t_L,75.276,102.600,
spare_22_flop,SDFHx1_ASAP7_75t_L,71.874,95.850,g_lane\[3\].u_lane.u_descent._0167_
spare_22_inv_0,INVx1_ASAP7_75t_L,79.488,95.850,
spare_22_inv_1,INVx1_ASAP7_75t_L,74.628,91.530,
spare_22_nand2_0,NAND2xp5_ASAP7_75t_L,75.060,102.600,
spare_22_nand2_1,NAND2xp5_ASAP7_75t_L,74.844,102.600,
spare_22_nor2_0,NOR2xp33_ASAP7_75t_L,74.790,91.530,
spare_22_nor2_1,NOR2xp33_ASAP7_75t_L,76.032,100.440,
spare_22_tiehi,TIEHIx1_ASAP7_75t_L,74.628,90.990,
spare_22_tielo,TIELOx1_ASAP7_75t_L,71.010,96.930,
spare_23_aoi22,AOI22xp5_ASAP7_75t_L,72.468,118.530,
spare_23_buf,BUFx2_ASAP7_75t_L,77.004,116.100,
spare_23_flop,SDFHx1_ASAP7_75t_L,77.976,119.880,g_lane\[1\].u_lane.u_distance._0490_
spare_23_inv_0,INVx1_ASAP7_75t_L,76.248,119.340,
spare_23_inv_1,INVx1_ASAP7_75t_L,76.896,119.070,
spare_23_nand2_0,NAND2xp5_ASAP7_75t_L,72.252,118.530,
spare_23_nand2_1,NAND2xp5_ASAP7_75t_L,76.032,119.340,
spare_23_nor2_0,NOR2xp33_ASAP7_75t_L,76.464,119.070,
spare_23_nor2_1,NOR2xp33_ASAP7_75t_L,76.680,119.070,
spare_23_tiehi,TIEHIx1_ASAP7_75t_L,77.058,119.070,
spare_23_tielo,TIELOx1_ASAP7_75t_L,75.492,117.990,
spare_24_aoi22,AOI22xp5_ASAP7_75t_L,96.984,11.340,
spare_24_buf,BUFx2_ASAP7_75t_L,95.256,11.610,
spare_24_flop,SDFHx1_ASAP7_75t_L,96.876,11.610,g_lane\[4\].u_lane.u_distance._0492_
spare_24_inv_0,INVx1_ASAP7_75t_L,94.662,11.610,
spare_24_inv_1,INVx1_ASAP7_75t_L,94.500,12.150,
spare_24_nand2_0,NAND2xp5_ASAP7_75t_L,98.766,10.260,
spare_24_nand2_1,NAND2xp5_ASAP7_75t_L,97.902,9.720,
spare_24_nor2_0,NOR2xp33_ASAP7_75t_L,95.040,11.610,
spare_24_nor2_1,NOR2xp33_ASAP7_75t_L,94.824,11.610,
spare_24_tiehi,TIEHIx1_ASAP7_75t_L,94.338,12.150,
spare_24_tielo,TIELOx1_ASAP7_75t_L,96.228,12.150,
spare_25_aoi22,AOI22xp5_ASAP7_75t_L,91.152,54.000,
spare_25_buf,BUFx2_ASAP7_75t_L,91.206,54.540,
spare_25_flop,SDFHx1_ASAP7_75t_L,107.838,54.000,g_lane\[5\].u_lane.u_distance._0540_
spare_25_inv_0,INVx1_ASAP7_75t_L,91.314,53.460,
spare_25_inv_1,INVx1_ASAP7_75t_L,91.314,48.060,
spare_25_nand2_0,NAND2xp5_ASAP7_75t_L,91.260,54.270,
spare_25_nand2_1,NAND2xp5_ASAP7_75t_L,91.260,50.220,
spare_25_nor2_0,NOR2xp33_ASAP7_75t_L,91.260,51.030,
spare_25_nor2_1,NOR2xp33_ASAP7_75t_L,91.260,50.490,
spare_25_tiehi,TIEHIx1_ASAP7_75t_L,91.314,59.670,
spare_25_tielo,TIELOx1_ASAP7_75t_L,91.152,52.920,
spare_26_aoi22,AOI22xp5_ASAP7_75t_L,91.152,80.730,
spare_26_buf,BUFx2_ASAP7_75t_L,91.206,78.840,
spare_26_flop,SDFHx1_ASAP7_75t_L,107.730,77.490,g_lane\[3\].u_lane.u_distance._0538_
spare_26_inv_0,INVx1_ASAP7_75t_L,91.314,77.220,
spare_26_inv_1,INVx1_ASAP7_75t_L,91.314,74.790,
spare_26_nand2_0,NAND2xp5_ASAP7_75t_L,91.260,81.540,
spare_26_nand2_1,NAND2xp5_ASAP7_75t_L,91.260,81.270,
spare_26_nor2_0,NOR2xp33_ASAP7_75t_L,91.260,79.110,
spare_26_nor2_1,NOR2xp33_ASAP7_75t_L,91.260,80.190,
spare_26_tiehi,TIEHIx1_ASAP7_75t_L,91.314,74.250,
spare_26_tielo,TIELOx1_ASAP7_75t_L,91.314,75.600,
spare_27_aoi22,AOI22xp5_ASAP7_75t_L,98.496,119.070,
spare_27_buf,BUFx2_ASAP7_75t_L,98.442,119.340,
spare_27_flop,SDFHx1_ASAP7_75t_L,100.818,122.040,g_lane\[7\].u_lane.u_distance._0508_
spare_27_inv_0,INVx1_ASAP7_75t_L,95.688,118.800,
spare_27_inv_1,INVx1_ASAP7_75t_L,96.282,117.180,
spare_27_nand2_0,NAND2xp5_ASAP7_75t_L,97.362,120.690,
spare_27_nand2_1,NAND2xp5_ASAP7_75t_L,98.928,118.260,
spare_27_nor2_0,NOR2xp33_ASAP7_75t_L,96.444,117.180,
spare_27_nor2_1,NOR2xp33_ASAP7_75t_L,98.388,117.450,
spare_27_tiehi,TIEHIx1_ASAP7_75t_L,99.090,117.450,
spare_27_tielo,TIELOx1_ASAP7_75t_L,98.712,119.340,
spare_28_aoi22,AOI22xp5_ASAP7_75t_L,118.098,53.460,
spare_28_buf,BUFx2_ASAP7_75t_L,119.016,53.730,
spare_28_flop,SDFHx1_ASAP7_75t_L,113.832,51.840,g_lane\[5\].u_lane.u_distance._0539_
spare_28_inv_0,INVx1_ASAP7_75t_L,118.692,56.430,
spare_28_inv_1,INVx1_ASAP7_75t_L,117.720,53.460,
spare_28_nand2_0,NAND2xp5_ASAP7_75t_L,117.882,53.460,
spare_28_nand2_1,NAND2xp5_ASAP7_75t_L,118.800,53.460,
spare_28_nor2_0,NOR2xp33_ASAP7_75t_L,119.286,56.430,
spare_28_nor2_1,NOR2xp33_ASAP7_75t_L,118.314,51.030,
spare_28_tiehi,TIEHIx1_ASAP7_75t_L,122.364,54.000,
spare_28_tielo,TIELOx1_ASAP7_75t_L,116.532,53.730,
spare_29_aoi22,AOI22xp5_ASAP7_75t_L,117.450,75.870,
spare_29_buf,BUFx2_ASAP7_75t_L,117.180,75.870,
spare_29_flop,SDFHx1_ASAP7_75t_L,120.312,74.250,g_lane\[7\].u_lane.u_distance._0539_
spare_29_inv_0,INVx1_ASAP7_75t_L,117.558,74.250,
spare_29_inv_1,INVx1_ASAP7_75t_L,117.990,73.710,
spare_29_nand2_0,NAND2xp5_ASAP7_75t_L,116.964,75.870,
spare_29_nand2_1,NAND2xp5_ASAP7_75t_L,117.936,74.250,
spare_29_nor2_0,NOR2xp33_ASAP7_75t_L,117.720,74.250,
spare_29_nor2_1,NOR2xp33_ASAP7_75t_L,120.258,74.520,
spare_29_tiehi,TIEHIx1_ASAP7_75t_L,117.828,73.710,
spare_29_tielo,TIELOx1_ASAP7_75t_L,120.150,75.060,
spare_30_aoi22,AOI22xp5_ASAP7_75t_L,139.104,52.650,
spare_30_buf,BUFx2_ASAP7_75t_L,139.104,53.190,
spare_30_flop,SDFHx1_ASAP7_75t_L,141.264,55.350,g_lane\[4\].u_lane.u_distance._0539_
spare_30_inv_0,INVx1_ASAP7_75t_L,139.320,52.920,
spare_30_inv_1,INVx1_ASAP7_75t_L,139.158,52.920,
spare_30_nand2_0,NAND2xp5_ASAP7_75t_L,139.590,54.540,
spare_30_nand2_1,NAND2xp5_ASAP7_75t_L,143.154,55.890,
spare_30_nor2_0,NOR2xp33_ASAP7_75t_L,140.022,58.320,
spare_30_nor2_1,NOR2xp33_ASAP7_75t_L,139.806,58.320,
spare_30_tiehi,TIEHIx1_ASAP7_75t_L,140.400,57.240,
spare_30_tielo,TIELOx1_ASAP7_75t_L,139.482,52.920,
spare_31_aoi22,AOI22xp5_ASAP7_75t_L,134.946,76.410,
spare_31_buf,BUFx2_ASAP7_75t_L,139.806,76.410,
spare_31_flop,SDFHx1_ASAP7_75t_L,140.184,78.030,u_point_xbar._0072_
spare_31_inv_0,INVx1_ASAP7_75t_L,138.888,76.950,
spare_31_inv_1,INVx1_ASAP7_75t_L,142.344,78.030,
spare_31_nand2_0,NAND2xp5_ASAP7_75t_L,138.888,77.490,
spare_31_nand2_1,NAND2xp5_ASAP7_75t_L,138.834,76.680,
spare_31_nor2_0,NOR2xp33_ASAP7_75t_L,145.638,78.570,
spare_31_nor2_1,NOR2xp33_ASAP7_75t_L,137.970,77.760,
spare_31_tiehi,TIEHIx1_ASAP7_75t_L,141.804,79.650,
spare_31_tielo,TIELOx1_ASAP7_75t_L,142.344,79.380,
spare_32_aoi22,AOI22xp5_ASAP7_75t_L,160.920,48.060,
spare_32_buf,BUFx2_ASAP7_75t_L,162.864,51.030,
spare_32_flop,SDFHx1_ASAP7_75t_L,157.950,50.220,g_lane\[4\].u_lane.u_scan._0017_
spare_32_inv_0,INVx1_ASAP7_75t_L,160.812,52.920,
spare_32_inv_1,INVx1_ASAP7_75t_L,163.458,56.970,
spare_32_nand2_0,NAND2xp5_ASAP7_75t_L,159.192,51.300,
spare_32_nand2_1,NAND2xp5_ASAP7_75t_L,160.002,49.410,
spare_32_nor2_0,NOR2xp33_ASAP7_75t_L,163.512,52.920,
spare_32_nor2_1,NOR2xp33_ASAP7_75t_L,164.376,50.760,
spare_32_tiehi,TIEHIx1_ASAP7_75t_L,163.350,52.920,
spare_32_tielo,TIELOx1_ASAP7_75t_L,159.084,50.490,
spare_33_aoi22,AOI22xp5_ASAP7_75t_L,162.378,72.090,
spare_33_buf,BUFx2_ASAP7_75t_L,162.378,71.280,
spare_33_flop,SDFHx1_ASAP7_75t_L,159.084,71.550,g_lane\[6\].u_lane.u_descent._0202_
spare_33_inv_0,INVx1_ASAP7_75t_L,165.024,73.170,
spare_33_inv_1,INVx1_ASAP7_75t_L,161.892,73.170,
spare_33_nand2_0,NAND2xp5_ASAP7_75t_L,162.648,71.280,
spare_33_nand2_1,NAND2xp5_ASAP7_75t_L,164.592,73.170,
spare_33_nor2_0,NOR2xp33_ASAP7_75t_L,164.808,73.170,
spare_33_nor2_1,NOR2xp33_ASAP7_75t_L,162.270,73.440,
spare_33_tiehi,TIEHIx1_ASAP7_75t_L,160.974,73.980,
spare_33_tielo,TIELOx1_ASAP7_75t_L,162.486,73.440,
spare_34_aoi22,AOI22xp5_ASAP7_75t_L,184.032,54.810,
spare_34_buf,BUFx2_ASAP7_75t_L,183.006,53.190,
spare_34_flop,SDFHx1_ASAP7_75t_L,181.116,52.920,g_lane\[4\].u_lane.u_descent._0185_
spare_34_inv_0,INVx1_ASAP7_75t_L,182.898,53.460,
spare_34_inv_1,INVx1_ASAP7_75t_L,181.818,54.810,
spare_34_nand2_0,NAND2xp5_ASAP7_75t_L,182.790,53.190,
spare_34_nand2_1,NAND2xp5_ASAP7_75t_L,182.574,53.190,
spare_34_nor2_0,NOR2xp33_ASAP7_75t_L,182.358,53.190,
spare_34_nor2_1,NOR2xp33_ASAP7_75t_L,181.980,54.810,
spare_34_tiehi,TIEHIx1_ASAP7_75t_L,182.196,52.650,
spare_34_tielo,TIELOx1_ASAP7_75t_L,184.356,54.810,
spare_35_aoi22,AOI22xp5_ASAP7_75t_L,183.600,76.680,
spare_35_buf,BUFx2_ASAP7_75t_L,185.112,75.330,
spare_35_flop,SDFHx1_ASAP7_75t_L,182.520,79.380,g_lane\[6\].u_lane.u_descent._0180_
spare_35_inv_0,INVx1_ASAP7_75t_L,187.056,75.600,
spare_35_inv_1,INVx1_ASAP7_75t_L,184.464,75.060,
spare_35_nand2_0,NAND2xp5_ASAP7_75t_L,186.624,75.600,
spare_35_nand2_1,NAND2xp5_ASAP7_75t_L,186.840,75.600,
spare_35_nor2_0,NOR2xp33_ASAP7_75t_L,184.248,75.060,
spare_35_nor2_1,NOR2xp33_ASAP7_75t_L,182.682,75.330,
spare_35_tiehi,TIEHIx1_ASAP7_75t_L,184.626,75.060,
spare_35_tielo,TIELOx1_ASAP7_75t_L,183.060,75.600,
