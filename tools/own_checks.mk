# Simulator command of the project's own checks: four-state simulation from an unknown start

SIM_TOOL := poppy

# sim_four_state: files $1, top module $2, log $3. The simulator exits 1 on $error.
sim_four_state = $(SIM_TOOL) sim $1 --top $2 --seed 1 --threads 4 -nospecify >$3 2>&1
