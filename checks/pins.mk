# Pin positions of outline revision B against revision A, both levels

PINS_FLOW_DIR ?= build/flow
PINS_CHECK_DIR ?= build/checks
# Pairs of A's level and B's, release 1.1's top too, release 1.2's grade
# against revision B's levels of releases 1.0 and 1.1, whose outline it
# keeps, release 1.3's levels against each other and against the
# footprints that they keep, and release 1.5's (flow/release_1_5.mk), on
# every edge (a third field, all) against the levels that they replace
PINS_PAIRS := ucu_slice:ucu_slice_b ucu:ucu_b ucu_eco1:ucu_b_eco1 ucu_slice_b:ucu_slice_b950 ucu_b_eco1:ucu_b950 \
  ucu_slice_spare:ucu_slice_b_spare ucu_spare:ucu_b_spare ucu_slice:ucu_slice_spare ucu_slice_b:ucu_slice_b_spare \
  ucu_eco1:ucu_spare ucu_b_eco1:ucu_b_spare $(R15_PINS_PAIRS)
PIN_COMPARE ?= python3 checks/pin_compare.py

.PHONY: check-pins check-pins-selftest

check-pins:
	@mkdir -p $(PINS_CHECK_DIR)
	@status=0; \
	for pair in $(PINS_PAIRS); do \
	  set -- $$(echo $$pair | tr : ' '); level=$$1; other=$$2; edges=$${3:+--all-edges}; \
	  a=$(PINS_FLOW_DIR)/$$level/6_final.def; b=$(PINS_FLOW_DIR)/$$other/6_final.def; \
	  report=$(PINS_CHECK_DIR)/pins_$${level}_$$other.txt; rm -f $$report; \
	  if ! test -s $$a || ! test -s $$b; then \
	    for file in $$a $$b; do test -s $$file || echo "missing input: $$file"; done; \
	    echo "$$level pins: FAIL (missing input)"; status=1; continue; \
	  fi; \
	  echo "$$level: $$a against $$b"; \
	  $(PIN_COMPARE) --a $$a --b $$b --report $$report $$edges || status=1; \
	done; \
	exit $$status

# Self-test, on the top since only it has south pins. Every copy is compared
# with A, and each bad copy must fail with its own fault line.
PINS_SELFTEST_A ?= $(PINS_FLOW_DIR)/ucu/6_final.def
PINS_SELFTEST_B ?= $(PINS_FLOW_DIR)/ucu_b/6_final.def
PINS_SELFTEST_DIR ?= $(PINS_CHECK_DIR)/pins_selftest

# pins_shift PIN,DX,IN,OUT: moves every placement of one pin east by DX
pins_shift = pin="$(1)" dx="$(2)" awk ' \
  /^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
  inside && $$1 == "-" { name = $$2 } \
  inside && name == ENVIRON["pin"] && match($$0, /(PLACED|FIXED|COVER) \( -?[0-9]+ /) { \
    split(substr($$0, RSTART, RLENGTH), words, " "); \
    $$0 = substr($$0, 1, RSTART - 1) words[1] " ( " (words[3] + ENVIRON["dx"]) " " substr($$0, RSTART + RLENGTH); \
    moved++ } \
  { print } \
  END { if (!moved) { print "no placement of " ENVIRON["pin"] > "/dev/stderr"; exit 1 } }' $(3) > $(4)

# pins_swap FIRST,SECOND,IN,OUT: exchanges the placements of two single-port pins
pins_swap = first="$(1)" second="$(2)" awk ' \
  FNR == 1 { pass++ } \
  /^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
  inside && $$1 == "-" { name = $$2 } \
  inside && (name == ENVIRON["first"] || name == ENVIRON["second"]) && \
  match($$0, /(PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/) { \
    if (pass == 1) place[name] = substr($$0, RSTART, RLENGTH); \
    else { other = name == ENVIRON["first"] ? ENVIRON["second"] : ENVIRON["first"]; \
      $$0 = substr($$0, 1, RSTART - 1) place[other] substr($$0, RSTART + RLENGTH); swapped++ } } \
  pass == 2 { print } \
  END { if (swapped != 2) { print "swapped " swapped + 0 " placements, not 2" > "/dev/stderr"; exit 1 } }' \
  $(3) $(3) > $(4)

# pins_expect CASE,PREFIX,PART: the copy must fail with a fault line that
# begins with PREFIX and holds PART
pins_expect = \
  if $(PIN_COMPARE) --a $(PINS_SELFTEST_A) --b $(PINS_SELFTEST_DIR)/$(1).def \
      --report $(PINS_SELFTEST_DIR)/$(1).txt > $(PINS_SELFTEST_DIR)/$(1).log; then \
    echo "pin check passed $(1)"; exit 1; fi; \
  prefix="$(2)" part="$(3)" awk 'index($$0, ENVIRON["prefix"]) == 1 && index($$0, ENVIRON["part"]) { \
    found = 1; print } END { exit !found }' $(PINS_SELFTEST_DIR)/$(1).log || { \
    echo "pin check failed $(1) without the expected fault"; cat $(PINS_SELFTEST_DIR)/$(1).log; exit 1; }; \
  tail -1 $(PINS_SELFTEST_DIR)/$(1).log

# Pins to disturb, taken from A's list: the first north pin, the first south
# pin and the next one of its layer and size, and the last south pin
check-pins-selftest:
	@for file in $(PINS_SELFTEST_A) $(PINS_SELFTEST_B); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(PINS_SELFTEST_DIR)
	cp $(PINS_SELFTEST_A) $(PINS_SELFTEST_DIR)/same.def
	$(PIN_COMPARE) --a $(PINS_SELFTEST_A) --b $(PINS_SELFTEST_DIR)/same.def \
	  --report $(PINS_SELFTEST_DIR)/same.txt
	@set -f; report=$(PINS_SELFTEST_DIR)/same.txt; \
	north=$$(awk '$$2 == "N" { print $$1, $$3; exit }' $$report); \
	south=$$(awk '$$2 == "S" && NF == 11 && first != "" && $$3 == layer && $$4 == size && $$5 != x { print first, $$1; exit } \
	  $$2 == "S" && NF == 11 && first == "" { first = $$1; layer = $$3; size = $$4; x = $$5 }' $$report); \
	last=$$(awk '$$2 == "S" && NF == 11 { line = $$1 " " $$3 } END { print line }' $$report); \
	test -n "$$north" && test -n "$$south" && test -n "$$last" || { echo "A lacks north or south pins"; exit 1; }; \
	set -- $$north $$south $$last; \
	north_pin=$$1; north_layer=$$2; first=$$3; second=$$4; last_pin=$$5; last_layer=$$6; \
	track() { awk -v layer=$$1 '$$1 == "TRACKS" && $$2 == "X" { \
	  for (i = 9; i < NF; i++) if ($$i == layer) { print $$7; exit } }' $(PINS_SELFTEST_B); }; \
	north_step=$$(track $$north_layer); last_step=$$(track $$last_layer); \
	test -n "$$north_step" && test -n "$$last_step" || { echo "no X tracks for $$north_layer or $$last_layer"; exit 1; }; \
	echo "north pin $$north_pin moved by $$north_step; south pins $$first and $$second swapped;" \
	  "south pin $$last_pin moved by $$last_step"; \
	$(call pins_shift,$$north_pin,$$north_step,$(PINS_SELFTEST_B),$(PINS_SELFTEST_DIR)/north_moved.def); \
	$(call pins_swap,$$first,$$second,$(PINS_SELFTEST_B),$(PINS_SELFTEST_DIR)/south_swapped.def); \
	$(call pins_shift,$$last_pin,$$last_step,$(PINS_SELFTEST_B),$(PINS_SELFTEST_DIR)/south_spaced.def); \
	$(call pins_expect,north_moved,FAULT pin $$north_pin: north pin at ,); \
	$(call pins_expect,south_swapped,FAULT south edge: order differs ,); \
	$(call pins_expect,south_spaced,FAULT south edge: spacing , to $$last_pin )
	@echo "pin check rejected the moved north pin and both south changes, as it must"
