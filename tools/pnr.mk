# Place and route tool and its run options

PNR_TOOL := laypnr
PNR_THREADS := 4

# $(call pnr_run,SCRIPT,LOG)
pnr_run = PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1
