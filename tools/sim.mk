# Simulator set-up for the scan and reset checks

SIM_EXE ?= poppy
SIM_THREADS = 4

# Option file from sources and include folders: $(1) the file, $(2) the sources, $(3) the folders
sim_options = printf '%s\n' $(addprefix +incdir+,$(3)) $(2) > $(1)

# Four-state run from an option file: $(1) the file, $(2) the top module
RUN_SIM = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Gate-level run with the cell models' delays and timing checks off, from unknown register values
RUN_SIM_NETLIST = $(RUN_SIM) -nospecify
