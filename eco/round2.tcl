# Round 2: the same moves, with wider margins, on what sign-off still finds after round 1
source eco/eco.tcl

eco_start
eco_repair 15 12 $eco_setup_options 0
eco_finish
