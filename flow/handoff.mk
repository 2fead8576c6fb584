# Hand-off views of both levels in both outline revisions

ifndef BUILD
$(error flow/handoff.mk needs BUILD, so include it after the Makefile sets it)
endif

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := ucu_slice ucu
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Layout folders of each revision, and of release 1.1, whose tops come
# from the ECO levels and whose slices are release 1.0's, and of releases
# 1.2, 1.3 and 1.5
handoff_name_a := A
handoff_name_b := B
handoff_name_a_eco1 := A, release 1.1
handoff_name_b_eco1 := B, release 1.1
handoff_name_b950 := B, release 1.2 (950 MHz grade)
handoff_name_a_spare := A, release 1.3 (tapeout database)
handoff_name_b_spare := B, release 1.3 (tapeout database)
handoff_name_a_15 := A, release 1.5
handoff_name_b_15 := B, release 1.5
handoff_name_b950_15 := B, release 1.5 (950 MHz grade)
handoff_suffix_a :=
handoff_suffix_b := _b
handoff_suffix_a_eco1 :=
handoff_suffix_b_eco1 := _b
handoff_suffix_b950 := _b950
handoff_suffix_a_spare := _spare
handoff_suffix_b_spare := _b_spare
handoff_suffix_a_15 := _15
handoff_suffix_b_15 := _b_15
handoff_suffix_b950_15 := _b950_15
handoff_level_a_eco1_ucu := ucu_eco1
handoff_level_b_eco1_ucu := ucu_b_eco1
handoff_flow = $(BUILD)/$(or $(handoff_level_$(1)_$(2)),$(2)$(handoff_suffix_$(1)))

# The grade's constraints start with its file, which sets the core period
handoff_sdc_prefix_b950 = $(GRADE_SDC)
handoff_sdc_prefix_b950_15 = $(GRADE_SDC)

# Clocks whose insertion each level's timing views must carry
handoff_clocks_ucu_slice := clk
handoff_clocks_ucu := clk hclk

# The kit holds the FF SIMPLE RVT library twice, and of two copies read
# the later one gives the delays. The fast views read only the copy that
# sign-off reads, as the flow's two-corner stages do.
HANDOFF_LIBS_FAST = $(filter-out %_250407.lib.gz %_250407.lib,$(LIBS_FAST))

# handoff_views REVISION,LEVEL
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# Final outputs of a level, and for the top the slice's timing views of
# the same revision
handoff_sources = $(addprefix $(call handoff_flow,$(1),$(2))/6_final.,odb v gds)
handoff_block_libs = $(if $(filter ucu,$(2)),$(HANDOFF_CORNERS:%=$(call handoff_flow,$(1),ucu_slice)/views/ucu_slice_%.lib))

# handoff_insertion LIB,CLOCKS: a clock tree path on the pin of every clock
handoff_insertion = awk -v clocks='$(2)' '\
  /^ *pin *\(/ { pin = $$0; sub(/^ *pin *\( *"?/, "", pin); sub(/"? *\).*$$/, "", pin) } \
  /timing_type *: *max_clock_tree_path/ { found[pin] = 1 } \
  END { count = split(clocks, names, " "); \
    for (i = 1; i <= count; i++) if (!(names[i] in found)) { print FILENAME ": no clock insertion on " names[i]; failed = 1 } \
    exit failed }' $(1)

# handoff_check REVISION: every view there and not empty, every timing
# view with its clocks' insertion
handoff_check = for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(1),$(level))); do \
    test -s $$file || { echo "missing or empty view: $$file"; exit 1; }; \
  done; \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_insertion,$(HANDOFF_DIR)/$(1)/$(level)/$(level)_$(corner).lib,$(handoff_clocks_$(level))) &&)) \
  echo "hand-off $(handoff_name_$(1)): $(words $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(1),$(level)))) views present"

# handoff_env LEVEL,WORK: a session on the level's copied database
handoff_block_lib = $(if $(filter ucu,$(1)),$(2)/ucu_slice_$(3).lib)
handoff_env = $(call layout_env,$(1),handoff,$(2)/6_final.odb) RESULTS_DIR=$(2) LIBS_FAST="$(HANDOFF_LIBS_FAST)" \
  BLOCK_LIBS_SLOW="$(call handoff_block_lib,$(1),$(2),slow)" BLOCK_LIBS_TYPICAL="$(call handoff_block_lib,$(1),$(2),typical)" \
  BLOCK_LIBS_FAST="$(call handoff_block_lib,$(1),$(2),fast)"

# handoff_level REVISION,LEVEL,VIEWS,WORK,FLOW,LOGS
define handoff_level
# Copy of the level's final outputs. The flow folder is read, never rebuilt,
# since a layout run may be writing there, and every view comes from the copy.
$(4)/inputs.stamp: private STAMP_SETTINGS = $$(LIBS_SLOW) $$(LIBS_TYPICAL) $$(HANDOFF_LIBS_FAST)
$(4)/inputs.stamp: flow/handoff_liberty.tcl flow/abstract.tcl flow/load.tcl flow/$(2).cfg.tcl checks/extract.tcl \
  $$(MACRO_LIBS) FORCE
	@for file in $(call handoff_sources,$(1),$(2)) $(call handoff_block_libs,$(1),$(2)); do \
	  test -s $$$$file || { echo "missing input: $$$$file"; exit 1; }; \
	done
	@test ! $(5)/6_final.odb -nt $(5)/6_final.gds || { echo "$(5)/6_final.gds is older than the final database"; exit 1; }
	@$(if $(call handoff_block_libs,$(1),$(2)),slice=$(call handoff_flow,$(1),ucu_slice); \
	  sum=$$$$(md5sum < $$$$slice/6_final.odb | cut -c1-32); \
	  grep -q "^$$$$sum  $$$$slice/6_final.odb$$$$" $$$$slice/views/views.stamp || \
	  { echo "$$$$slice/views were not written from the slice's final database as it stands"; exit 1; },:)
	@mkdir -p $$(@D)
	@for file in $(call handoff_sources,$(1),$(2)) $(call handoff_block_libs,$(1),$(2)); do \
	  cmp -s $$$$file $$(@D)/$$$$(basename $$$$file) || cp $$$$file $$(@D)/; \
	done
	@{ md5sum $$(sort $$(filter-out FORCE,$$^)) $(addprefix $(4)/,$(notdir $(call handoff_sources,$(1),$(2)) $(call handoff_block_libs,$(1),$(2)))); \
	  echo 'settings: $$(strip $$(STAMP_SETTINGS))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$@"; fi

$(3)/$(2).gds: $(4)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(4)/6_final.gds $$@

$(3)/$(2).v: $(4)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(4)/6_final.v $$@

$(3)/$(2).lef: $(4)/inputs.stamp
	@mkdir -p $$(@D) $(6)
	$$(call handoff_env,$(2),$(4)) VIEW_FILE=$$@ \
	$$(call layout_run,flow/abstract.tcl,$(6)/abstract_$(2).log)
	@test -s $$@

# Timing views from the level's own constraints, in which the test pins are
# free, so that the model carries arcs on scan_en, test_mode and the scan
# ports for the chip's shift mode. The driving cells are left out, since
# the model would count them into every arc. The database is loaded with
# the same constraints, which are read again once the clocks are propagated.
$(4)/$(2)_level.sdc: $(handoff_sdc_prefix_$(1)) constraints/$(2).sdc
	@mkdir -p $$(@D)
	cat $$^ | grep -v 'set_driving_cell' > $$@

$(3)/$(2)_%.lib: $(4)/inputs.stamp $(4)/$(2)_level.sdc
	@mkdir -p $$(@D) $(6)
	$$(call handoff_env,$(2),$(4)) VIEW_FILE=$$@ VIEW_CORNER=$$* SDC_FILE=$(4)/$(2)_level.sdc VIEW_SDC=$(4)/$(2)_level.sdc \
	$$(call layout_run,flow/handoff_liberty.tcl,$(6)/liberty_$(2)_$$*.log)
	@grep -E '^(Clock |views:)|[0-9] latency$$$$' $(6)/liberty_$(2)_$$*.log || true
	@test -s $$@
	@$$(call handoff_insertion,$$@,$(handoff_clocks_$(2)))

# One extraction serves every corner. The kit has a single rules file, so
# min and max RC, and those of each corner, come from the same rules.
$(4)/$(2).spef: $(4)/inputs.stamp
	@mkdir -p $(6)
	$$(call extract_run,$(4)/6_final.odb,$$@,$(6)/extract_$(2).log)
	@test -s $$@

$(HANDOFF_CORNERS:%=$(3)/$(2)_%.spef): $(4)/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints by mode, the mode file first, after the grade's file if any,
# and the top's shift mode with scan_en's second clock last
$(3)/$(2)_func.sdc: $(handoff_sdc_prefix_$(1)) constraints/$(2)_func.sdc constraints/$(2).sdc
	@mkdir -p $$(@D)
	{ echo "# $(2), func mode: $$(subst $$(space), followed by ,$$^)"; cat $$^; } > $$@

$(3)/$(2)_shift.sdc: $(handoff_sdc_prefix_$(1)) constraints/$(2)_shift.sdc constraints/$(2).sdc $(handoff_shift_last_$(2))
	@mkdir -p $$(@D)
	{ echo "# $(2), shift mode: $$(subst $$(space), followed by ,$$^)"; cat $$^; } > $$@
endef

handoff_shift_last_ucu := constraints/ucu_shift_scan_en.sdc

# handoff_revision REVISION
define handoff_revision
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(1),$(level),$(HANDOFF_DIR)/$(1)/$(level),$(HANDOFF_DIR)/$(1)/work/$(level),$(call handoff_flow,$(1),$(level)),$(HANDOFF_DIR)/$(1)/logs)))

.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt

handoff-check-$(1):
	@$$(call handoff_check,$(1))

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(1),$(level)))
	@$$(call handoff_check,$(1))
	@{ echo "Pointer-UCU hand-off, revision $(handoff_name_$(1)): file, bytes, md5"; \
	  for file in $$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$$^); do \
	    printf '%-32s %11d  %s\n' $$$$file $$$$(stat -c %s $$(@D)/$$$$file) $$$$(md5sum < $$(@D)/$$$$file | cut -c1-32); \
	  done; } > $$@
	@cat $$@
endef

HANDOFF_REVISIONS := a b a_eco1 b_eco1 b950 a_spare b_spare a_15 b_15 b950_15
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: $(HANDOFF_REVISIONS:%=handoff-%)
