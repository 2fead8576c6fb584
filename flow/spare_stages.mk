# Release 1.3's own stages, and the spare check after every stage from the
# groups' creation on. Each check's report is an input of the next stage,
# so a broken group stops the flow; the final one also judges the reach.

$(foreach level,$(SPARE_LEVELS),$(eval $(call layout_stage,$(level),3_3_spares)))
$(foreach level,$(SPARE_LEVELS),$(eval $(call backend_stage,$(level),5_1_decap)))

$(foreach level,$(SPARE_LEVELS),$(eval $(BUILD)/$(level)/reports/spares.txt: $(BUILD)/$(level)/3_3_spares.odb))
$(foreach level,$(SPARE_B_LEVELS),$(eval $(BUILD)/$(level)/3_3_spares.stamp: \
  $(BUILD)/$(reference_$(level))/reports/spares.txt))

spare_reach_ucu_slice := 25
spare_reach_ucu := 40
spare_lefs = $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_$(1))

# spare_stage_check LEVEL,STAGE,NEXT
define spare_stage_check
$(BUILD)/$(1)/reports/spares_$(2).txt: $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/reports/spares.txt checks/spare_report.py
	$$(call spare_check,$$<,$(call spare_lefs,$(1)),$$@,--expect $(BUILD)/$(1)/reports/spares.txt)

$(BUILD)/$(1)/$(3).stamp: $(BUILD)/$(1)/reports/spares_$(2).txt
endef

$(foreach level,$(SPARE_LEVELS),$(foreach pair,3_3_spares:4_cts 4_cts:5_1_global_route 5_1_global_route:5_1_decap \
  5_1_decap:5_2_route $(basename $(call stage_input,$(level),6_final)):6_final,\
  $(eval $(call spare_stage_check,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))
$(foreach level,$(filter $(ECO_LEVELS),$(SPARE_LEVELS)),\
  $(eval $(call spare_stage_check,$(level),5_2_route,5_3_eco)))

# The final report: every group complete, and every logic cell in reach
$(foreach level,$(SPARE_LEVELS),$(eval $(BUILD)/$(level)/reports/spares_final.txt: \
  $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/reports/spares.txt checks/spare_report.py ; \
  $$(call spare_check,$$<,$(call spare_lefs,$(level)),$$@,--expect $(BUILD)/$(level)/reports/spares.txt \
  --reach $(spare_reach_$(call base_level,$(level))))))

# Final outputs, views for the tops, GDS and pictures as for the other levels
$(foreach level,ucu_slice_spare ucu_slice_b_spare,$(eval $(call slice_views,$(level))))

.PHONY: spare spare-a spare-b spare-slice-final spare-top-final spare-slice-b-final spare-top-b-final
spare-slice-final: $(addprefix $(BUILD)/ucu_slice_spare/,6_final.odb 6_final.v 6_final.gds reports/spares_final.txt) \
  $(addprefix $(SLICE_VIEWS_SPARE)/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)
spare-top-final: $(addprefix $(BUILD)/ucu_spare/,6_final.odb 6_final.v 6_final.gds reports/spares_final.txt)
spare-slice-b-final: $(addprefix $(BUILD)/ucu_slice_b_spare/,6_final.odb 6_final.v 6_final.gds reports/spares_final.txt) \
  $(addprefix $(SLICE_VIEWS_B_SPARE)/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)
spare-top-b-final: $(addprefix $(BUILD)/ucu_b_spare/,6_final.odb 6_final.v 6_final.gds reports/spares_final.txt)
spare-a: spare-slice-final spare-top-final
spare-b: spare-slice-b-final spare-top-b-final
spare: spare-a spare-b

# Equivalence of each final netlist with the RTL it was built from
SPARE_EQUIV_DIR := build/spare/equiv
$(foreach level,ucu_slice_spare ucu_slice_b_spare,$(eval $(call level_equiv,$(level),ucu_slice,$(RTL_ucu_slice_spare),clk,,$(SPARE_EQUIV_DIR))))
$(foreach level,ucu_spare ucu_b_spare,$(eval $(call level_equiv,$(level),ucu,$(RTL_ucu_spare),clk hclk,control_rule:off,$(SPARE_EQUIV_DIR))))
