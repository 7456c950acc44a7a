# Simulator (Poppy) command lines of the netlist checks, included by the Makefile

SIM_THREADS := 4

# Four-state run of a netlist with its testbench: $(call netlist_sim,TOP,FILES,PLUSARGS)
# The cell models' specify blocks hold only zero delays and timing checks, so they are left out.
netlist_sim = poppy sim --top $(1) --timescale 1ns/1ps -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) $(3)

# The same with every register and store word starting at a random known value, as silicon
# powers up: $(call netlist_sim_powerup,TOP,FILES,PLUSARGS,SEED)
netlist_sim_powerup = poppy sim --top $(1) --timescale 1ns/1ps -nospecify -initreg random:$(4) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) $(3)
