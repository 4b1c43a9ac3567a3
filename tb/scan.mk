# scan shift simulation of the routed netlists

SCAN_DIR := $(BUILD)/scan_sim
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAM_MODEL := models/fakeregfile_64x64.sv

SCAN_CHANNEL_NETLIST ?= $(BUILD)/channel/final.v
SCAN_CHANNEL_RECORD ?= $(BUILD)/channel/scan_chains.tsv
SCAN_TOP_NETLIST ?= $(BUILD)/top/final.v
SCAN_TOP_RECORD ?= $(BUILD)/top/scan_chains.tsv

# both levels unless LEVEL names one
SCAN_LEVELS = $(or $(LEVEL),channel top)
SCAN_CASES := $(sort $(wildcard tb/scan/cases/*.case))

.PHONY: scan-sim scan-sim-level scan-sim-selftest scan-netlist

$(SCAN_CELLS): tb/scan/cells.py
	@mkdir -p $(dir $@)
	python3 -B tb/scan/cells.py --kit $(SCAN_KIT_MODELS) --output $@

# every level's chains, one line each, and a verdict per level
scan-sim: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR); \
	failed=0; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim-level SCAN_LEVEL=$$level > $(SCAN_DIR)/$$level.log 2>&1; \
	  status=$$?; \
	  grep -hE '^netlist ' $(SCAN_DIR)/$$level/netlist.log 2>/dev/null | grep -vE 'chain +[0-9]+: .*(record|chain [0-9]+)$$'; \
	  grep -hE '^SCAN ' $(SCAN_DIR)/$$level/sim.log 2>/dev/null || tail -5 $(SCAN_DIR)/$$level.log; \
	  if [ $$status -eq 0 ]; then echo "scan-sim $$level: PASS"; else echo "scan-sim $$level: FAIL"; failed=1; fi; \
	done; \
	exit $$failed

# one level in its own folder, on copies of its netlists and stitching records
SCAN_WORK = $(SCAN_DIR)/$(SCAN_LEVEL)
SCAN_FILES_channel = $(SCAN_WORK)/channel.v
SCAN_FILES_top = $(SCAN_WORK)/channel.v $(SCAN_WORK)/top.v $(SCAN_SRAM_MODEL)

scan-sim-level: $(SCAN_CELLS)
	rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	cp $(SCAN_CHANNEL_NETLIST) $(SCAN_WORK)/channel.v
	cp $(SCAN_CHANNEL_RECORD) $(SCAN_WORK)/channel.tsv
	$(if $(filter top,$(SCAN_LEVEL)),cp $(SCAN_TOP_NETLIST) $(SCAN_WORK)/top.v)
	$(if $(filter top,$(SCAN_LEVEL)),cp $(SCAN_TOP_RECORD) $(SCAN_WORK)/top.tsv)
	python3 -B tb/scan/chains.py --level $(SCAN_LEVEL) --out $(SCAN_WORK) \
	  $(if $(filter top,$(SCAN_LEVEL)),--netlist $(SCAN_WORK)/top.v --record $(SCAN_WORK)/top.tsv \
	    --channel-netlist $(SCAN_WORK)/channel.v --channel-record $(SCAN_WORK)/channel.tsv, \
	    --netlist $(SCAN_WORK)/channel.v --record $(SCAN_WORK)/channel.tsv) \
	  > $(SCAN_WORK)/netlist.log 2>&1 || (tail -5 $(SCAN_WORK)/netlist.log; exit 1)
	$(call simulate,scan_tb,$(SCAN_CELLS) $(SCAN_FILES_$(SCAN_LEVEL)) $(SCAN_WORK)/scan_chains.sv \
	  $(SCAN_WORK)/scan_dut.sv tb/scan/scan_tb.sv,,$(SCAN_WORK)/sim.log)

# every case in tb/scan/cases must fail, on its own chain alone where it names one
scan-sim-selftest: $(SCAN_CELLS)
	@failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .case); \
	  work=$(SCAN_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  if grep -q '^level top' $$case; then \
	    level=top; netlist=$(SCAN_TOP_NETLIST); record=$(SCAN_TOP_RECORD); \
	    inputs="SCAN_TOP_NETLIST=$$work/netlist.v"; \
	  else \
	    level=channel; netlist=$(SCAN_CHANNEL_NETLIST); record=$(SCAN_CHANNEL_RECORD); \
	    inputs="SCAN_CHANNEL_NETLIST=$$work/netlist.v"; \
	  fi; \
	  python3 -B tb/scan/mutate.py --case $$case --netlist $$netlist --record $$record --out $$work/netlist.v || exit 1; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim LEVEL=$$level SCAN_DIR=$$work \
	    SCAN_CELLS=$(SCAN_CELLS) $$inputs > $$work/run.log 2>&1; \
	  status=$$?; \
	  python3 -B tb/scan/expect.py --case $$case --status $$status --log $$work/run.log || failed=1; \
	done; \
	exit $$failed

# a netlist of any database, for a level whose routed netlist is not written yet
SCAN_DB ?= $(BUILD)/channel/6_placed.odb
SCAN_NETLIST_OUT ?= $(SCAN_DIR)/netlists/$(basename $(notdir $(SCAN_DB))).v
scan-netlist: export SCAN_DB := $(SCAN_DB)
scan-netlist: export SCAN_NETLIST_OUT := $(SCAN_NETLIST_OUT)
scan-netlist: export SCAN_LIBS := $(SS_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
  $(BUILD)/channel/views/rra_channel_SS.lib
scan-netlist:
	@mkdir -p $(dir $(SCAN_NETLIST_OUT))
	$(call pnr_stage,tb/scan/write_netlist.tcl,$(SCAN_DIR)/netlists/$(basename $(notdir $(SCAN_DB))).log)
	@echo "scan-netlist: $(SCAN_NETLIST_OUT)"
