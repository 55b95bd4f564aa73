# Round 3: cells on late paths may also move. Moved cells must be listed under the sign-off
# configuration's [frozen] exceptions.
source eco/eco.tcl

eco_start
eco_repair 15 12 $eco_setup_move_options 1
eco_finish
