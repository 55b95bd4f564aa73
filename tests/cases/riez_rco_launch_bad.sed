# Deliberately wrong: the launch layout's first OR2 gate becomes an AND2, which the equivalence with the
# patched RTL must report.
0,/ OR2x2_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /
