# netlist simulation: four states from X, the cells' own models with their
# timing left out, since the netlists carry no delays

SIMULATOR := /usr/local/bin/poppy
SIM_THREADS ?= 4

# $(call netlist_sim,folder,file list,top,log)
define netlist_sim
( cd $(1) && $(SIMULATOR) sim -f $(2) --top $(3) -nospecify --threads $(SIM_THREADS) > $(4) 2>&1 )
endef
