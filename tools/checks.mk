# Simulator of the project's own checks: Poppy, in four states

SIMULATOR := poppy
SIM_THREADS := 4

# $(call simulate,FILE_LIST,TOP,LOG) runs RTL from X
simulate = poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# $(call simulate_netlist,FILE_LIST,TOP,LOG) runs a netlist with the cell models' timing left out
simulate_netlist = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# $(call simulate_netlist_within,SECONDS,FILE_LIST,TOP,LOG) is simulate_netlist stopped after SECONDS, exit 124
simulate_netlist_within = timeout $(1) $(call simulate_netlist,$(2),$(3),$(4))
