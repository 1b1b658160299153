tielo TIELOx1_ASAP7_75t_L
nand2_0 NAND2xp5_ASAP7_75t_L
nand2_1 NAND2xp5_ASAP7_75t_L
nor2_0 NOR2xp33_ASAP7_75t_L
nor2_1 NOR2xp33_ASAP7_75t_L
inv_0 INVx1_ASAP7_75t_L
inv_1 INVx1_ASAP7_75t_L
aoi22 AOI22xp5_ASAP7_75t_L
buf BUFx2_ASAP7_75t_L
flop SDFHx1_ASAP7_75t_L
tiehi TIEHIx1_ASAP7_75t_L
