# Tool commands for the equivalence check of a placed netlist with its RTL

EQUIV_TOOL := eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900

comma := ,
empty :=
space := $(empty) $(empty)

# equiv_netlist_run DATABASE,NETLIST,COPY,REMOVED_PORTS,LOG
equiv_netlist_run = DATABASE=$(1) NETLIST=$(2) NETLIST_COPY=$(3) REMOVED_PORTS="$(4)" \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit tools/equiv_netlist.tcl > $(5) 2>&1 || { tail -30 $(5); false; }

# equiv_reference_run TOP,SOURCES,REMOVED_PORTS,REFERENCE,LOG
equiv_reference_run = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(4).findings --threads $(EQUIV_THREADS) \
  -o $(4) $(2) > $(5) 2>&1 || { tail -30 $(5); false; }

# equiv_job TOP,CLOCKS,HELD,JOB[,LINES]
# The reference and the netlist share the reference's list of boxes. The
# scan enable is held, so the scan flops are compared in functional mode.
# LINES are further settings, such as control_rule: off for a design of
# several clocks.
equiv_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(LIBS_SLOW) $(MACRO_LIBS)),'$(lib)'))
equiv_job = { \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(equiv_libs)]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(2))]"; \
  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(3))))}"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  $(foreach line,$(5),echo "$(subst :,: ,$(line))";) \
  } > $(4)

# equiv_run FOLDER,LOG
# The checker refuses a path through a symbolic link, so it runs in the
# real folder behind the build link. Only exit 0 is a proof.
equiv_run = cd "$$(cd $(1) && pwd -P)" && { $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1 || { tail -30 $(2); false; }; } && \
  grep -h 'Verdict' $(2)

# level_equiv LEVEL,TOP,RTL,CLOCKS,LINES,DIR: the target LEVEL-equiv proves
# the level's final netlist equal to the RTL it was built from, in DIR/LEVEL.
# Hardened blocks are boxes by their timing views, and the scan outputs,
# which the RTL ties low, are left out on both sides. LINES go to the job.
define level_equiv
.PHONY: $(1)-equiv
$(1)-equiv: MACRO_LIBS += $(block_libs_$(1))
$(1)-equiv:
	@for file in $(BUILD)/$(1)/6_final.odb $(3) $$(MACRO_LIBS); do \
	  test -s $$$$file || { echo "missing input: $$$$file"; exit 1; }; done
	rm -rf $(6)/$(1)
	@mkdir -p $(6)/$(1)/in
	$$(call equiv_netlist_run,$(BUILD)/$(1)/6_final.odb,$(6)/$(1)/$(2).v,$(6)/$(1)/in/netlist.v,scan_out,$(6)/$(1)/netlist.log)
	$$(call equiv_reference_run,$(2),$(3),scan_out,$(6)/$(1)/in/reference.v,$(6)/$(1)/reference.log)
	@$$(call equiv_job,$(2),$(4),scan_en=0,$(6)/$(1)/job.yaml,$(5))
	$$(call equiv_run,$(6)/$(1),equiv.log)
endef
