# Simulator commands for the testbench

SIM_DIR ?= build/bench
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.176

SIM_RTL := rtl/ucu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard macros/*.sv))
SIM_BENCH := tb/ucu_ref_pkg.sv tb/ucu_tb.sv
SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
             asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_BINARY := $(SIM_DIR)/obj/Vucu_tb

SIM_RUNS := workload contention same_entry spill drain_backpressure masked ahb \
            reset_core reset_fabric reset_both random streams saturation

# Registers and memories start from random values, as they do in gate-level simulation
SIM_BUILD_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module ucu_tb -DTABLE_PRELOAD -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique
SIM_RUN_FLAGS = +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS)

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	mkdir -p $(SIM_DIR)
	poppy verilate $(SIM_BUILD_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_BENCH) $(SIM_RTL) $(addprefix -v ,$(SIM_CELLS)) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; false; }

.PHONY: sim sim-build $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BINARY)

sim: $(addprefix sim-,$(SIM_RUNS))

# A run passes when the last line of the bench is BENCH PASS and nothing failed
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BINARY)
	@start=$$(date +%s.%N); \
	status=0; $(SIM_BINARY) +test=$* $(SIM_RUN_FLAGS) > $(SIM_DIR)/$*.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_DIR)/$*.log && \
	   [ "$$(grep '^BENCH' $(SIM_DIR)/$*.log | tail -1)" = "BENCH PASS" ]; then \
	  printf 'PASS %-20s %6.2f s\n' $* $$seconds; \
	else \
	  printf 'FAIL %-20s %6.2f s  (%s)\n' $* $$seconds $(SIM_DIR)/$*.log; \
	  grep -m 12 -e 'BENCH' -e '%Error' $(SIM_DIR)/$*.log; false; \
	fi

# Spill-rate bench: key-port stalls under spill traffic, against the RTL folder SPILL_RATE_RTL
# (one holding rtl/). The build folder keeps the name of the folder it was built from, so
# that pointing SPILL_RATE_RTL elsewhere builds again.
SPILL_RATE_RTL ?= .
SPILL_RATE_DIR ?= build/spill_rate
SPILL_RATE_SOURCES = $(SPILL_RATE_RTL)/rtl/ucu_pkg.sv $(sort $(wildcard $(SPILL_RATE_RTL)/rtl/common/*.sv)) \
                     $(sort $(wildcard $(SPILL_RATE_RTL)/rtl/slice/*.sv)) $(sort $(wildcard $(SPILL_RATE_RTL)/rtl/top/*.sv)) \
                     $(sort $(wildcard macros/*.sv))
SPILL_RATE_BINARY = $(SPILL_RATE_DIR)/obj/Vucu_spill_rate_tb
SPILL_RATE_RUNS := one_bank_half one_bank_full two_bank_turns two_bank_pairs two_bank_quarter four_slices rotating_banks

$(SPILL_RATE_DIR)/rtl_folder: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(SPILL_RATE_RTL))' | cmp -s - $@ || echo '$(abspath $(SPILL_RATE_RTL))' > $@

$(SPILL_RATE_BINARY): tb/ucu_spill_rate_tb.sv $(SPILL_RATE_SOURCES) $(SPILL_RATE_DIR)/rtl_folder tools/sim.mk
	poppy verilate --binary --timing -j $(SIM_THREADS) --top-module ucu_spill_rate_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -Mdir $(SPILL_RATE_DIR)/obj tb/ucu_spill_rate_tb.sv $(SPILL_RATE_SOURCES) \
	  $(addprefix -v ,$(SIM_CELLS)) > $(SPILL_RATE_DIR)/build.log 2>&1 || { tail -30 $(SPILL_RATE_DIR)/build.log; false; }

.PHONY: spill-rate-bench

# Every run, with the same verdict as sim-%, and its case lines
spill-rate-bench: $(SPILL_RATE_BINARY)
	@echo "RTL $(abspath $(SPILL_RATE_RTL))"; \
	failed=0; \
	for run in $(SPILL_RATE_RUNS); do \
	  log=$(SPILL_RATE_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  status=0; $(SPILL_RATE_BINARY) +test=$$run $(SIM_RUN_FLAGS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log && \
	     [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then \
	    printf 'PASS %-20s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL %-20s %6.2f s  (%s)\n' $$run $$seconds $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -e '^case' $$log || true; \
	  grep -m 12 -e 'BENCH FAIL' -e 'BENCH ERROR' -e '%Error' $$log || true; \
	done; \
	echo "$$(( $(words $(SPILL_RATE_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
