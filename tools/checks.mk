# Tool commands of the project's own checks

# Parasitics of a final layout, by the layout tool's extraction as in the flow
# extract_run DATABASE,SPEF,LOG
extract_run = DATABASE=$(1) SPEF_FILE=$(2) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit checks/extract.tcl > $(3) 2>&1 || { tail -30 $(3); false; }

# Flat timing in the open timer, one session a mode
TIMER_TOOL := sta

# timer_run SCRIPT,LOG
timer_run = $(TIMER_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
tool_versions += ; echo "$(TIMER_TOOL) $$($(TIMER_TOOL) -version)"

# Four-state simulation of the RTL, or of the netlists with the kit's cell
# models, whose timing blocks are left out
CHECK_SIM_TOOL := poppy
check_sim_netlist_options := -nospecify

# check_sim_run FILES,TOP,OPTIONS,LOG
check_sim_run = $(CHECK_SIM_TOOL) sim $(1) --top $(2) --threads $(THREADS) $(3) > $(4) 2>&1 || { tail -30 $(4); false; }
