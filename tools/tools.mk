# TOOL COMMANDS
# Synthesis, layout and equivalence run pinned to the first eight cores.
PIN_CORES = taskset -c 0-7

synthesize = $(PIN_CORES) gatesyn tools/synth.tcl
layout = $(PIN_CORES) laypnr -exit
simulate = poppy sim
prove_equal = tools/equivalence.py

# Four-state runs of a file list, given the top and the list. A netlist runs
# with the kit's cell models and without their timing.
simulate_rtl = $(simulate) --threads 4 --top $(1) -f $(2)
simulate_netlist = $(simulate) --threads 4 -nospecify --top $(1) -f $(2)
# The same with several tops, such as a bench and a module beside it.
simulate_netlist_tops = $(simulate) --threads 4 -nospecify $(foreach top,$(1),--top $(top)) -f $(2)

# The metal-only change's gates, synthesized onto the spare cells' types.
synthesize_patch = $(PIN_CORES) gatesyn tools/eco_synth.tcl
