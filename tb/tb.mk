TB_DIR := $(BUILD)/tb
TB_TOP := rra_top_tb
TB_RTL := $(sort $(wildcard rtl/*.sv)) models/fakeregfile_64x64.sv
TB_FILES := tb/rra_tb_pkg.sv tb/rra_ref_model.sv tb/rra_tb_ring_host.sv tb/rra_top_tb.sv
TB_JOBS ?= 4
TB_PERIOD := +period_ns=0.941

# The RTL instantiates a few LVT cells. Verilator reads the kit's regular-threshold models, renamed
# in a run-time copy, because the kit ships no Verilog for its LVT cells.
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS := $(TB_DIR)/cells/asap7_lvt.v

# the same settings that sign-off gives the bench
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups $(TB_JOBS) \
  --output-split-cfuncs 1000 --build-jobs $(TB_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build bench-sim bench-selftest xcheck

$(TB_CELLS):
	@mkdir -p $(dir $@)
	cat $(wildcard $(TB_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(TB_DIR)/obj/$(TB_TOP): $(TB_RTL) $(TB_FILES) $(TB_CELLS) tb/tb.mk
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Itb --Mdir $(TB_DIR)/obj -o $(TB_TOP) \
	  $(TB_RTL) $(TB_CELLS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(TB_DIR)/build.log; exit 1)

bench-build: $(TB_DIR)/obj/$(TB_TOP)

# every run of designs/rra_top.json; a run passes when its last line is BENCH PASS
bench: $(TB_DIR)/obj/$(TB_TOP)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/rra_top.json"))["bench"]["plusargs"]))' > $(TB_DIR)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' ',-'); \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/obj/$(TB_TOP) +verilator+seed+1 $$arguments $(TB_PERIOD) > $(TB_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|%Error' $(TB_DIR)/$$name.log; then \
	    printf 'PASS %-32s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL %-32s %6.1f s  %s\n' "$$name" "$$seconds" "$${last:-no verdict}"; failed=1; \
	  fi; \
	done < $(TB_DIR)/runs.txt; \
	exit $$failed

# every run four-state in the project's simulator, whose rule tools/tools.mk gives
TB_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("designs/rra_top.json"))["bench"]["plusargs"]))')
TB_SIM_FILES = -Itb $(TB_RTL) $(TB_CELLS) $(TB_FILES)

define newline


endef

bench-sim: $(TB_CELLS)
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate macro for the simulator))
	$(foreach run,$(TB_RUNS),$(call simulate,$(TB_TOP),$(TB_SIM_FILES),$(addprefix +,$(subst $(comma),$(space),$(run))) $(TB_PERIOD),$(TB_DIR)/sim/$(run).log)$(newline))

# no control output unknown after a reset, four-state; XCHECK_RTL takes a changed copy of the RTL
XCHECK_RTL ?= $(TB_RTL)
XCHECK_LOG := $(TB_DIR)/xcheck/run.log

xcheck: $(TB_CELLS)
	$(call simulate,rra_xcheck_tb,-Itb $(XCHECK_RTL) $(TB_CELLS) $(TB_FILES) tb/rra_xcheck_tb.sv,+test=core_reset +seed=6 $(TB_PERIOD),$(XCHECK_LOG))
	@grep -E '^XCHECK [1-9][0-9]* cclk cycles checked, 0 unknown' $(XCHECK_LOG) || (grep XCHECK $(XCHECK_LOG) | head; exit 1)

# each bad copy of the RTL in tests/cases must fail the run that its first line names
TB_CASES := $(sort $(wildcard tests/cases/bench_*.patch))

bench-selftest: $(TB_CELLS)
	@failed=0; \
	for case in $(TB_CASES); do \
	  name=$$(basename $$case .patch); \
	  work=$(TB_DIR)/selftest/$$name; \
	  run=$$(sed -n 's/^run: //p' $$case | head -1); \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  if [ -z "$$run" ] || ! (cd $$work && patch -s -p1 < $(CURDIR)/$$case); then \
	    echo "FAIL $$name: no run named or the patch does not apply"; failed=1; continue; \
	  fi; \
	  if ! verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Itb --Mdir $$work/obj -o $(TB_TOP) \
	      $$(ls $$work/rtl/*.sv) models/fakeregfile_64x64.sv $(TB_CELLS) $(TB_FILES) > $$work/build.log 2>&1; then \
	    echo "FAIL $$name: the bad copy does not build"; failed=1; continue; \
	  fi; \
	  $$work/obj/$(TB_TOP) +verilator+seed+1 $$run $(TB_PERIOD) > $$work/run.log 2>&1; \
	  if grep -q -E '^BENCH FAIL' $$work/run.log; then echo "PASS $$name: $$run fails"; \
	  else echo "FAIL $$name: $$run did not fail"; failed=1; fi; \
	done; \
	exit $$failed
