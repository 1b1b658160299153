# Revision 1.4 change list on the release 1.3 database, written by eco/release_1_4.tcl
# Lines: spare CELL MASTER (a spare cell taken), cut INSTANCE/PIN NET, connect INSTANCE/PIN NET, net NAME made, net NAME removed DRIVER; each group follows the reason for it

# approximate flag: OR of the elided count, bits 28:24, at the output register's D inputs
spare spare_03_nor2_0 NOR2xp33_ASAP7_75t_L
cut spare_03_nor2_0/A spare_03_low
connect spare_03_nor2_0/A net8312
cut spare_03_nor2_0/B spare_03_low
connect spare_03_nor2_0/B net8310
net eco14_count_26_28_clear made
connect spare_03_nor2_0/Y eco14_count_26_28_clear
spare spare_03_nor2_1 NOR2xp33_ASAP7_75t_L
cut spare_03_nor2_1/A spare_03_low
connect spare_03_nor2_1/A net8311
cut spare_03_nor2_1/B spare_03_low
connect spare_03_nor2_1/B net8309
net eco14_count_25_27_clear made
connect spare_03_nor2_1/Y eco14_count_25_27_clear
spare spare_03_nand2_0 NAND2xp5_ASAP7_75t_L
cut spare_03_nand2_0/A spare_03_low
connect spare_03_nand2_0/A eco14_count_26_28_clear
cut spare_03_nand2_0/B spare_03_low
connect spare_03_nand2_0/B eco14_count_25_27_clear
net eco14_count_25_28_set made
connect spare_03_nand2_0/Y eco14_count_25_28_set
spare spare_03_inv_0 INVx1_ASAP7_75t_L
cut spare_03_inv_0/A spare_03_low
connect spare_03_inv_0/A eco14_count_25_28_set
net eco14_count_25_28_clear made
connect spare_03_inv_0/Y eco14_count_25_28_clear
spare spare_03_inv_1 INVx1_ASAP7_75t_L
cut spare_03_inv_1/A spare_03_low
connect spare_03_inv_1/A net9266
net eco14_count_24_clear made
connect spare_03_inv_1/Y eco14_count_24_clear
spare spare_03_nand2_1 NAND2xp5_ASAP7_75t_L
cut spare_03_nand2_1/A spare_03_low
connect spare_03_nand2_1/A eco14_count_25_28_clear
cut spare_03_nand2_1/B spare_03_low
connect spare_03_nand2_1/B eco14_count_24_clear
net eco14_approximate made
connect spare_03_nand2_1/Y eco14_approximate

# approximate flag flop: loads with the output register and drives the port inverter of bit 46
spare spare_02_flop SDFHx1_ASAP7_75t_L
cut spare_02_flop/D spare_02_low
connect spare_02_flop/D eco14_approximate
cut spare_02_flop/CLK g_lane\[4\].u_lane.u_top4._0028_
connect spare_02_flop/CLK u_results._0074_
net eco14_approximate_n made
connect spare_02_flop/QN eco14_approximate_n
cut _7678_/A _1235_
connect _7678_/A eco14_approximate_n

# scan: the flag flop goes into a chain link beside it
cut spare_02_flop/SI spare_02_low
connect spare_02_flop/SI _1308_
cut g_lane\[3\].u_lane.u_distance.out_id\[1\]$_DFFE_PP_/SI _1308_
connect g_lane\[3\].u_lane.u_distance.out_id\[1\]$_DFFE_PP_/SI eco14_approximate_n
cut spare_02_flop/SE spare_02_low
connect spare_02_flop/SE net1039

# INFO bit 9: revision 0x14 clears it with a spare low tie
spare spare_10_tielo TIELOx1_ASAP7_75t_L
cut u_regs._1390_/B net291
connect u_regs._1390_/B spare_10_low

# INFO bit 10: revision 0x14 sets it with a spare high tie
spare spare_10_tiehi TIEHIx1_ASAP7_75t_L
net eco14_revision_high made
connect spare_10_tiehi/H eco14_revision_high
cut u_regs._1391_/B net271
connect u_regs._1391_/B eco14_revision_high

# unused nets: nets left with their driver alone are removed
net net271 removed u_regs._1391__271/L
net net291 removed u_regs._1390__291/H
