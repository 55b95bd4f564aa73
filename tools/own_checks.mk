# Simulator commands of the project's own checks

SIM_TOOL := poppy

# sim_four_state: files $1, top module $2, log $3. The simulator exits 1 on $error.
sim_four_state = $(SIM_TOOL) sim $1 --top $2 --seed 1 --threads 4 -nospecify >$3 2>&1

# sim_build: executable $2/V$1 of top module $1, built from Verilator's options and files $3, log in $4.
# poppy verilate takes Verilator's options and names the executable as Verilator does.
sim_build = $(SIM_TOOL) verilate --top-module $1 -Mdir $2 $3 >$4 2>&1
