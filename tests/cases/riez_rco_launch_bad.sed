# Deliberately wrong: the first OR2 gate that the launch ECO added becomes an AND2, which the equivalence
# with the patched RTL must report.
0,/ OR2x2_ASAP7_75t_R launch_eco_/s// AND2x2_ASAP7_75t_R launch_eco_/
