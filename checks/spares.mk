# Spare-cell report of a layout: every spare group complete, and on a final
# layout every logic cell within reach of a complete group

SPARE_REPORT ?= python3 checks/spare_report.py

# spare_check DEF,LEFS,REPORT,OPTIONS runs the report; OPTIONS: --expect LIST after placement, plus --reach UM on a final layout
spare_check = $(SPARE_REPORT) --def $(1) --lef $(2) --report $(3) $(4)

# Self-test inputs: a layout with spare groups, its LEFs, the flow's list of
# its groups (may be empty) and the reach of its level (may be empty)
SELFTEST_DEF ?= $(BUILD)/ucu_slice_spare/6_final.def
SELFTEST_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
SELFTEST_EXPECT ?= $(BUILD)/ucu_slice_spare/reports/spares.txt
SELFTEST_REACH ?= 25
SPARES_SELFTEST_DIR ?= build/checks/spares_selftest

spares_selftest_options = $(if $(SELFTEST_EXPECT),--expect $(SELFTEST_EXPECT)) $(if $(SELFTEST_REACH),--reach $(SELFTEST_REACH))

# spares_take_out IN,OUT: deletes the COMPONENTS entries of every other spare
# group (the second, fourth, ... in the order of the DEF), entries over several
# lines included, and lowers the declared count to match; the nets stay
spares_take_out = awk ' \
  FNR == 1 { pass++ } \
  /^[ \t]*COMPONENTS [0-9]+ ;/ { inside = 1; if (pass == 2) { print "COMPONENTS " ($$2 - dropped) " ;"; next } } \
  /^[ \t]*END COMPONENTS/ { inside = 0 } \
  inside && $$1 == "-" { drop = 0; \
    if (match($$2, /^spare_[0-9][0-9]+_/)) { group = substr($$2, 1, RLENGTH - 1); \
      if (!(group in order)) { order[group] = ++groups; if (groups % 2 == 0) out++ } \
      drop = order[group] % 2 == 0 } \
    if (pass == 1 && drop) dropped++ } \
  pass == 2 && !(inside && drop) { print } \
  inside && drop && /;[ \t]*$$/ { drop = 0 } \
  END { if (!dropped) { print "no spare group to take out" > "/dev/stderr"; exit 1 } \
    print "took out " out " of " groups " spare groups (" dropped " cells)" > "/dev/stderr" }' \
  $(1) $(1) > $(2)

.PHONY: spare-report-selftest

# The untouched layout must pass; the copy without every other group must fail
# with groups missing and, when a reach is set, cells beyond reach
spare-report-selftest:
	@for file in $(SELFTEST_DEF) $(SELFTEST_LEFS) $(SELFTEST_EXPECT); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@if ! $(call spare_check,$(SELFTEST_DEF),$(SELFTEST_LEFS),$(SPARES_SELFTEST_DIR)/whole.txt,$(spares_selftest_options)) \
	    > $(SPARES_SELFTEST_DIR)/whole.log; then \
	  tail -5 $(SPARES_SELFTEST_DIR)/whole.log; echo "the spare report failed the untouched layout $(SELFTEST_DEF)"; false; fi
	@tail -1 $(SPARES_SELFTEST_DIR)/whole.log
	@$(call spares_take_out,$(SELFTEST_DEF),$(SPARES_SELFTEST_DIR)/halved.def)
	@if $(call spare_check,$(SPARES_SELFTEST_DIR)/halved.def,$(SELFTEST_LEFS),$(SPARES_SELFTEST_DIR)/halved.txt,$(spares_selftest_options)) \
	    > $(SPARES_SELFTEST_DIR)/halved.log; then \
	  echo "the spare report passed a layout with half its spare groups taken out"; false; fi
	@grep -E '^SPARES FAIL: .* [1-9][0-9]* groups missing' $(SPARES_SELFTEST_DIR)/halved.log || { \
	  tail -3 $(SPARES_SELFTEST_DIR)/halved.log; echo "the spare report failed without naming the missing groups"; false; }
	@$(if $(SELFTEST_REACH),grep -qE '^SPARES FAIL: .*; reach [0-9.]+ um: .* [1-9][0-9]* cells beyond reach' \
	  $(SPARES_SELFTEST_DIR)/halved.log || { echo "the spare report failed without cells beyond reach"; false; },true)
	@echo "the spare report rejected the layout without every other group, as it must"
