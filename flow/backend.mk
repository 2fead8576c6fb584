# Clock tree, routing and the final layout of both levels, the slice's views
# for the top, and the GDS

BACKEND_STAGES := 4_cts 5_1_global_route 5_2_route 6_final
input_4_cts := 3_2_detail_place.odb
input_5_1_global_route := 4_cts.odb
input_5_2_route := 5_1_global_route.odb
input_6_final := 5_2_route.odb
script_4_cts := flow/cts.tcl
script_5_1_global_route := flow/route.tcl
script_5_2_route := flow/route.tcl
script_6_final := flow/finish.tcl

# These stages time the slow and the fast corner together, so the top
# reads the slice's fast view too
SLICE_LIB_FAST := $(SLICE_VIEWS)/ucu_slice_fast.lib
block_libs_fast_ucu := $(SLICE_LIB_FAST)
block_libs_fast_ucu_b := $(SLICE_VIEWS_B)/ucu_slice_fast.lib

# A level with an ECO file gets a stage that mends the routed database
# before the final one
ECO_LEVELS := $(patsubst flow/%.eco.tcl,%,$(wildcard flow/*.eco.tcl))
input_5_3_eco := 5_2_route.odb
script_5_3_eco := flow/eco.tcl
$(foreach level,$(ECO_LEVELS),$(eval input_6_final_$(level) := 5_3_eco.odb))
stage_input = $(or $(input_$(2)_$(1)),$(input_$(2)))

define backend_stage
$(BUILD)/$(1)/$(2).stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_FAST) $(DONT_USE_CELLS)
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(call stage_input,$(1),$(2)) $(script_$(2)) flow/load.tcl flow/corners.tcl $(cfg_files_$(1)) \
  $(call sdc_for,$(1)) $(MACRO_LEFS) $(MACRO_LIBS) $(block_lefs_$(1)) $(block_libs_$(1)) $(block_libs_fast_$(1)) \
  $(block_clock_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call layout_env,$(1),$(2),$(BUILD)/$(1)/$(call stage_input,$(1),$(2))) BLOCK_LIBS_FAST="$(block_libs_fast_$(1))" \
	$(if $(filter 5_3_eco,$(2)),ECO_CFG=flow/$(1).eco.tcl) \
	$$(call layout_run,$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
	@grep -E '^($(2)|cts|route|finish|eco):' $(BUILD)/$(1)/logs/$(2).log || true
endef

$(foreach level,$(LEVELS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(level),$(stage)))))
$(foreach level,$(ECO_LEVELS),$(eval $(call backend_stage,$(level),5_3_eco)))
$(foreach level,$(ECO_LEVELS),$(eval $(BUILD)/$(level)/5_3_eco.stamp: flow/$(level).eco.tcl))

# The final netlist, the pin list and the blocks' mean clock arrival come
# with the final database, the scan chain order with the first placement
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/,6_final.v reports/pins.txt reports/clock_mean.txt): \
  $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(LEVELS),$(eval $(addprefix $(BUILD)/$(level)/reports/,scan_order.txt scan_chains.txt): \
  $(BUILD)/$(level)/3_1_global_place.odb))

# GDS: the final DEF streamed with the kit's layer map, each cell's layout
# merged in as an instance. The technology file lists the LEFs by paths
# from the DEF's folder, or the stream loses its vias. The register files
# have no layout, so they stay empty cells, as the spill SRAMs do at the top.
GDS_DIR := $(BUILD)/gds
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_empty_ucu_slice := fakeregfile_128x64
gds_empty_ucu := fakeregfile_128x64|fakeram_256x64
block_gds_ucu := $(BUILD)/ucu_slice/6_final.gds
gds_empty_ucu_slice_b := $(gds_empty_ucu_slice)
gds_empty_ucu_b := $(gds_empty_ucu)
block_gds_ucu_b := $(BUILD)/ucu_slice_b/6_final.gds

# The copy writes no time stamps, so that equal layouts give equal files
$(GDS_DIR)/def2stream.py: $(FLOW_HOME)/util/def2stream.py
	@mkdir -p $(@D)
	sed 's/^\( *\)top_only_layout.write(out_file)$$/\1options = pya.SaveLayoutOptions(); options.gds2_write_timestamps = False; top_only_layout.write(out_file, options)/' $< > $@
	grep -q 'gds2_write_timestamps = False' $@

define gds_level
$(BUILD)/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_$(1))
	@mkdir -p $$(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_$(1)) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/klayout.lyt $(GDS_DIR)/def2stream.py $(CELL_GDS) $(block_gds_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call gds_run,$(GDS_DIR)/def2stream.py,$(BUILD)/$(1)/klayout.lyt,$(BUILD)/$(1)/6_final.def,$(call base_level,$(1)),\
	  $(CELL_GDS) $(block_gds_$(1)),$$(@:.gds=.new.gds),^($(gds_empty_$(1)))$$$$,$(BUILD)/$(1)/logs/6_final_gds.log)
	mv -f $$(@:.gds=.new.gds) $$@
	@grep -E 'ERROR|WARNING' $(BUILD)/$(1)/logs/6_final_gds.log || true
endef

$(foreach level,$(LEVELS),$(eval $(call gds_level,$(level))))

# Pictures of the routed levels before fill, after the ECO where there is
# one, kept with the runs
routed_stage = $(basename $(call stage_input,$(1),6_final))
.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/images/$(call routed_stage,$(level)).png)
$(foreach level,$(LEVELS),$(eval runs/img/$(level)_route.png: $(BUILD)/$(level)/images/$(call routed_stage,$(level)).png ; cp $$< $$@))

# The README's picture: the routed unit at most 1,600 pixels wide
runs/img/ucu_route_small.png: runs/img/ucu_route.png
	convert $< -resize '1600x>' $@

.PHONY: pictures
pictures: $(LEVELS:%=runs/img/%_route.png) runs/img/ucu_route_small.png

.PHONY: slice-cts slice-groute slice-route slice-final top-cts top-groute top-route top-final
slice-cts: $(BUILD)/ucu_slice/4_cts.odb
slice-groute: $(BUILD)/ucu_slice/5_1_global_route.odb
slice-route: $(BUILD)/ucu_slice/5_2_route.odb runs/img/ucu_slice_route.png
slice-final: $(BUILD)/ucu_slice/6_final.odb $(BUILD)/ucu_slice/6_final.v $(BUILD)/ucu_slice/6_final.gds
top-cts: $(BUILD)/ucu/4_cts.odb
top-groute: $(BUILD)/ucu/5_1_global_route.odb
top-route: $(BUILD)/ucu/5_2_route.odb runs/img/ucu_route.png
top-final: $(BUILD)/ucu/6_final.odb $(BUILD)/ucu/6_final.v $(BUILD)/ucu/6_final.gds

# Revision B
.PHONY: slice-b-place top-b-place slice-b-route top-b-route slice-b-final top-b-final
slice-b-place: $(BUILD)/ucu_slice_b/3_2_detail_place.odb
top-b-place: $(BUILD)/ucu_b/3_2_detail_place.odb
slice-b-route: $(BUILD)/ucu_slice_b/5_2_route.odb runs/img/ucu_slice_b_route.png
top-b-route: $(BUILD)/ucu_b/5_2_route.odb runs/img/ucu_b_route.png
slice-b-final: $(BUILD)/ucu_slice_b/6_final.odb $(BUILD)/ucu_slice_b/6_final.v $(BUILD)/ucu_slice_b/6_final.gds
top-b-final: $(BUILD)/ucu_b/6_final.odb $(BUILD)/ucu_b/6_final.v $(BUILD)/ucu_b/6_final.gds

# The top reads the views of the routed slice
SLICE_VIEW_SOURCE ?= 6_final
