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

# ECO self-test inputs: a final top layout with spare groups, the group whose
# inv0 is wired in, the group whose TIEHI takes over a tie cell's net, and a
# group whose marks are spoilt one at a time
ECO_SELFTEST_DEF ?= $(BUILD)/ucu_spare/6_final.def
ECO_SELFTEST_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_ucu_spare)
ECO_SELFTEST_EXPECT ?= $(BUILD)/ucu_spare/reports/spares.txt
ECO_SELFTEST_REACH ?= $(spare_reach_ucu)
ECO_SELFTEST_GROUP ?= spare_17
ECO_SELFTEST_HI ?= spare_00
ECO_SELFTEST_FREE ?= spare_05
ECO_SELFTEST_DIR ?= $(SPARES_SELFTEST_DIR)/eco

eco_selftest_options = --expect $(ECO_SELFTEST_EXPECT) $(if $(ECO_SELFTEST_REACH),--reach $(ECO_SELFTEST_REACH))

# spares_eco_edit IN,OUT,CHANGES: a metal-only ECO in the NETS section. The
# group's inv0 A leaves its tie net for the net of the first flop D pin, the
# inverter's Y drives that D pin on the new net eco2_selftest, and the first
# non-spare tie cell's L net is handed to the other group's TIEHI. Writes the
# matching change list.
spares_eco_edit = awk -v group=$(ECO_SELFTEST_GROUP) -v hi=$(ECO_SELFTEST_HI) -v changes=$(3) ' \
  function cut(text,  at) { at = index($$0, text); \
    if (!at) { print "cannot find " text > "/dev/stderr"; exit 1 } \
    $$0 = substr($$0, 1, at - 1) substr($$0, at + length(text)) } \
  function add(name, text,  at) { at = index($$0, "- " name) + length("- " name); \
    $$0 = substr($$0, 1, at) text " " substr($$0, at + 1) } \
  FNR == 1 { pass++ } \
  /^[ \t]*NETS [0-9]+ ;/ { inside = 1; if (pass == 2) { print "NETS " ($$2 + 1) " ;"; next } } \
  /^[ \t]*END NETS/ { inside = 0; \
    if (pass == 2) print "    - eco2_selftest ( " group "_inv0 Y ) ( " sink " D ) + USE SIGNAL ;" } \
  inside && $$1 == "-" { net = $$2; head = FNR } \
  pass == 1 && inside && net !~ /^spare_/ { \
    if (!sink_line && match($$0, /\( [^ ()]+ D \)/)) { found = substr($$0, RSTART + 2, RLENGTH - 6); \
      if (found !~ /^(PIN|spare_)/) { sink = found; sink_net = net; sink_head = head; sink_line = FNR } } \
    if (!tie_line && match($$0, /\( [^ ()]+ L \)/)) { found = substr($$0, RSTART + 2, RLENGTH - 6); \
      if (found !~ /^(PIN|spare_)/) { tie = found; tie_net = net; tie_head = head; tie_line = FNR } } } \
  pass == 1 && inside && net == group "_tie" && index($$0, "( " group "_inv0 A )") { tied_line = FNR } \
  pass == 2 { \
    if (FNR == tied_line) cut("( " group "_inv0 A ) "); \
    if (FNR == sink_line) cut("( " sink " D ) "); \
    if (FNR == tie_line) cut("( " tie " L ) "); \
    if (FNR == sink_head) add(sink_net, "( " group "_inv0 A )"); \
    if (FNR == tie_head) add(tie_net, "( " hi "_hi H )"); \
    print } \
  END { if (!sink_line || !tie_line || !tied_line) { print "no spare input, flop D pin or tie cell to move" > "/dev/stderr"; exit 1 } \
    gsub(/\\/, "", sink); gsub(/\\/, "", sink_net); gsub(/\\/, "", tie); gsub(/\\/, "", tie_net); \
    print "\# Self-test ECO" > changes; \
    print "spare " group "_inv0 A " group "_tie " sink_net > changes; \
    print "spare " group "_inv0 Y - eco2_selftest" > changes; \
    print "pin " sink " D " sink_net " eco2_selftest" > changes; \
    print "pin " tie " L " tie_net " -" > changes; \
    print "spare " hi "_hi H - " tie_net > changes }' \
  $(1) $(1) > $(2)

# spares_eco_marks DEF,CHANGES,OUT: marks as the ECO stage leaves them, with
# every spare net and every free spare marked except the flops
spares_eco_marks = awk ' \
  FNR == 1 { pass++ } \
  pass == 1 && $$1 == "spare" { used[$$2] = 1 } \
  pass == 2 && /^[ \t]*(COMPONENTS|NETS) [0-9]+ ;/ { section = $$1 } \
  pass == 2 && /^[ \t]*END (COMPONENTS|NETS)/ { section = "" } \
  pass == 2 && section != "" && $$1 == "-" && $$2 ~ /^spare_/ { \
    if (section == "NETS") print "net " $$2 " 1"; \
    else print "inst " $$2 " " (($$2 ~ /_flop$$/ || ($$2 in used)) ? 0 : 1) }' \
  $(2) $(1) > $(3)

# spares_eco_spoil GOOD,BAD,SED: an altered copy, which must differ
spares_eco_spoil = sed '$(3)' $(1) > $(2) && ! cmp -s $(1) $(2) || { echo "no line of $(1) matched $(3)"; false; }

# spares_eco_must_fail CASE,DEF,OPTIONS,MESSAGE: the report fails the case and names the fault
spares_eco_must_fail = if $(call spare_check,$(2),$(ECO_SELFTEST_LEFS),$(ECO_SELFTEST_DIR)/$(1).txt,$(eco_selftest_options) $(3)) \
    > $(ECO_SELFTEST_DIR)/$(1).log; then echo "the spare report passed the case $(1)"; false; fi; \
  grep -F '$(4)' $(ECO_SELFTEST_DIR)/$(1).log || { tail -3 $(ECO_SELFTEST_DIR)/$(1).log; \
    echo "the spare report failed the case $(1) without the message: $(4)"; false; }

.PHONY: spare-eco-report-selftest

# The ECO copy with its change list and marks must pass; it must fail without
# the change list, with a change that the layout lacks, with a free gate
# unmarked, with a spare flop marked and with a marks entry missing
spare-eco-report-selftest:
	@for file in $(ECO_SELFTEST_DEF) $(ECO_SELFTEST_LEFS) $(ECO_SELFTEST_EXPECT); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(ECO_SELFTEST_DIR)
	@$(call spares_eco_edit,$(ECO_SELFTEST_DEF),$(ECO_SELFTEST_DIR)/eco.def,$(ECO_SELFTEST_DIR)/changes.txt)
	@$(call spares_eco_marks,$(ECO_SELFTEST_DIR)/eco.def,$(ECO_SELFTEST_DIR)/changes.txt,$(ECO_SELFTEST_DIR)/marks.txt)
	@cat $(ECO_SELFTEST_DIR)/changes.txt

	@if ! $(call spare_check,$(ECO_SELFTEST_DIR)/eco.def,$(ECO_SELFTEST_LEFS),$(ECO_SELFTEST_DIR)/good.txt,$(eco_selftest_options) \
	    --changes $(ECO_SELFTEST_DIR)/changes.txt --marks $(ECO_SELFTEST_DIR)/marks.txt) > $(ECO_SELFTEST_DIR)/good.log; then \
	  tail -5 $(ECO_SELFTEST_DIR)/good.log; echo "the spare report failed the ECO copy with its change list and marks"; false; fi
	@grep -E '^SPARES PASS: .*; 2 used cells in 2 groups; change list: 0 of 5 lines not as listed; marks: 0 faults$$' \
	  $(ECO_SELFTEST_DIR)/good.log || { tail -1 $(ECO_SELFTEST_DIR)/good.log; echo "the spare report did not count both used cells"; false; }

	@$(call spares_eco_must_fail,unlisted,$(ECO_SELFTEST_DIR)/eco.def,,ERROR $(ECO_SELFTEST_GROUP): inv0 A is on net)

	@{ cat $(ECO_SELFTEST_DIR)/changes.txt; grep '^spare .*_inv0 A ' $(ECO_SELFTEST_DIR)/changes.txt | sed 's/_inv0 A /_nand0 A /'; } \
	  > $(ECO_SELFTEST_DIR)/changes_absent.txt
	@$(call spares_eco_must_fail,absent,$(ECO_SELFTEST_DIR)/eco.def,--changes $(ECO_SELFTEST_DIR)/changes_absent.txt \
	  --marks $(ECO_SELFTEST_DIR)/marks.txt,ERROR $(ECO_SELFTEST_GROUP): nand0 A is still on $(ECO_SELFTEST_GROUP)_tie)

	@$(call spares_eco_spoil,$(ECO_SELFTEST_DIR)/marks.txt,$(ECO_SELFTEST_DIR)/marks_unmarked.txt,s/^inst $(ECO_SELFTEST_FREE)_nand1 1$$/inst $(ECO_SELFTEST_FREE)_nand1 0/)
	@$(call spares_eco_must_fail,unmarked,$(ECO_SELFTEST_DIR)/eco.def,--changes $(ECO_SELFTEST_DIR)/changes.txt \
	  --marks $(ECO_SELFTEST_DIR)/marks_unmarked.txt,ERROR marks: free spare cell $(ECO_SELFTEST_FREE)_nand1 is not marked)

	@$(call spares_eco_spoil,$(ECO_SELFTEST_DIR)/marks.txt,$(ECO_SELFTEST_DIR)/marks_flop.txt,s/^inst $(ECO_SELFTEST_FREE)_flop 0$$/inst $(ECO_SELFTEST_FREE)_flop 1/)
	@$(call spares_eco_must_fail,flop,$(ECO_SELFTEST_DIR)/eco.def,--changes $(ECO_SELFTEST_DIR)/changes.txt \
	  --marks $(ECO_SELFTEST_DIR)/marks_flop.txt,ERROR marks: spare flop $(ECO_SELFTEST_FREE)_flop is marked)

	@$(call spares_eco_spoil,$(ECO_SELFTEST_DIR)/marks.txt,$(ECO_SELFTEST_DIR)/marks_missing.txt,/^net $(ECO_SELFTEST_FREE)_tie /d)
	@$(call spares_eco_must_fail,missing,$(ECO_SELFTEST_DIR)/eco.def,--changes $(ECO_SELFTEST_DIR)/changes.txt \
	  --marks $(ECO_SELFTEST_DIR)/marks_missing.txt,ERROR marks: net $(ECO_SELFTEST_FREE)_tie is missing from the marks)
	@echo "the spare report passed the ECO copy and rejected each of its five faults, as it must"
