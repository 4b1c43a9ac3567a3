# flat timing and Gray pointer spread on the sign-off runs' netlists and parasitics
# LEVEL=channel or LEVEL=top runs one level alone

TIMING_DIR := $(BUILD)/own/timing
TIMING_THREADS ?= 4
LEVEL ?= channel top
TIMING_LEVELS = $(filter channel top,$(LEVEL))

CHANNEL_SIGNOFF_DIR ?= $(BUILD)/channel/so_full
TOP_SIGNOFF_DIR ?= $(BUILD)/top/so_full
TOP_CHANNEL_COPIES := 8

# pointer width follows the elastic buffer depth, and the limits are the specification's
GRAY_DEPTH := $(or $(patsubst EB_DEPTH=%,%,$(filter EB_DEPTH=%,$(CHANNEL_PARAMETERS))),\
  $(shell sed -n 's/.*parameter int EB_DEPTH = \([0-9]*\).*/\1/p' rtl/rra_channel.sv))
GRAY_SPREAD_LIMIT := 120
GRAY_DELAY_LIMIT := 500

.PHONY: flat-timing gray-spread timing-checks-selftest

# libraries of one corner, all three Vt flavours
# the clock gates' when conditions are deleted, because a gate whose enable is held high would
# otherwise pass no edge and leave its registers untimed (sign-off does the same to their timing
# arcs, and the power arcs that lose theirs here are not read)
TIMING_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
timing_lib = $(firstword $(sort $(wildcard $(TIMING_LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*)))
timing_libs = $(foreach vt,RVT LVT SLVT,$(TIMING_DIR)/liberty/$(notdir $(call timing_lib,SEQ,$(vt),$(1))) \
  $(foreach group,INVBUF SIMPLE AO OA,$(call timing_lib,$(group),$(vt),$(1)))) $(TIMING_LIB_DIR)/fakeregfile_64x64.lib

$(TIMING_DIR)/liberty/%.lib: $(TIMING_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# design of one level, the partition alone or the top with all copies of the partition
timing_top_channel := rra_channel
timing_top_top := rra_top
timing_netlists_channel = $(CHANNEL_SIGNOFF_DIR)/layout/final.v
timing_netlists_top = $(CHANNEL_SIGNOFF_DIR)/layout/final.v $(TOP_SIGNOFF_DIR)/layout/final.v
timing_spef_channel = $(CHANNEL_SIGNOFF_DIR)/parasitics/$(1).spef
timing_spef_top = $(TOP_SIGNOFF_DIR)/parasitics/$(1).spef
timing_block_channel =
timing_block_top = FLAT_BLOCK=rra_channel FLAT_COPIES=$(TOP_CHANNEL_COPIES) \
  FLAT_BLOCK_SDC=constraints/rra_channel/$(2).sdc FLAT_BLOCK_SPEF=$(CHANNEL_SIGNOFF_DIR)/parasitics/$(1).spef

# one session: $(call timing_session,SCRIPT,LEVEL,CORNER,MODE,FOLDER)
define timing_session
	@FLAT_TOP=$(timing_top_$(2)) FLAT_MODE=$(4) FLAT_CORNER=$(3) FLAT_THREADS=$(TIMING_THREADS) \
	  FLAT_LIBS="$(call timing_libs,$(3))" FLAT_NETLISTS="$(timing_netlists_$(2))" \
	  FLAT_SDC=constraints/$(timing_top_$(2))/$(4).sdc FLAT_SPEF=$(call timing_spef_$(2),$(3)) \
	  $(call timing_block_$(2),$(3),$(4)) FLAT_REPORT=$(5)/$(2)_$(4)_$(3).log \
	  GRAY_DEPTH=$(GRAY_DEPTH) GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) \
	  $(PNR_TOOL) $(PNR_FLAGS) $(1) > $(5)/$(2)_$(4)_$(3).out 2>&1 \
	  || echo "$(2) $(4) $(3) failed, see $(5)/$(2)_$(4)_$(3).out" >> $(5)/failed

endef

# setup and hold in both modes, at the slow and the fast corner
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call timing_libs,$(corner)))
	@mkdir -p $(TIMING_DIR)/flat
	@rm -f $(TIMING_DIR)/flat/failed $(TIMING_DIR)/flat/*.log $(TIMING_DIR)/flat/*.out
	$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call timing_session,scripts/flat_timing.tcl,$(level),$(corner),$(mode),$(TIMING_DIR)/flat))))
	@grep -h -E '^(design|copies) |^(setup|hold) +worst|: (PASS|FAIL)' $(TIMING_DIR)/flat/*.log 2>/dev/null | tee $(TIMING_DIR)/flat/summary.log
	@if [ -e $(TIMING_DIR)/flat/failed ]; then cat $(TIMING_DIR)/flat/failed; exit 1; fi

# spread and delay of every pointer bus, at each corner
GRAY_CORNERS := SS TT FF
gray-spread: $(foreach corner,$(GRAY_CORNERS),$(call timing_libs,$(corner)))
	@mkdir -p $(TIMING_DIR)/gray
	@rm -f $(TIMING_DIR)/gray/failed $(TIMING_DIR)/gray/*.log $(TIMING_DIR)/gray/*.out
	$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(GRAY_CORNERS),\
	  $(call timing_session,scripts/gray_spread.tcl,$(level),$(corner),func,$(TIMING_DIR)/gray)))
	@grep -h -v '^  bit ' $(TIMING_DIR)/gray/*.log 2>/dev/null | tee $(TIMING_DIR)/gray/summary.log
	@if [ -e $(TIMING_DIR)/gray/failed ]; then cat $(TIMING_DIR)/gray/failed; exit 1; fi

# each case must pass or fail for the reason that its line names
timing-checks-selftest: $(call timing_libs,SS)
	@mkdir -p $(TIMING_DIR)/selftest
	@status=0; \
	python3 scripts/flat_timing.py --cases tests/own/flat_cases.txt --script scripts/flat_timing.tcl \
	  --tool "$(PNR_TOOL) $(PNR_FLAGS)" --work $(TIMING_DIR)/selftest/flat \
	  --set FLAT_TOP=flat_top --set FLAT_MODE=func --set FLAT_CORNER=SS --set FLAT_THREADS=$(TIMING_THREADS) \
	  --set FLAT_LIBS="$(call timing_libs,SS)" --set FLAT_NETLISTS="tests/own/flat_block.v tests/own/flat_top.v" \
	  --set FLAT_SDC=tests/own/flat_top.sdc --set FLAT_SPEF=tests/own/flat_top.spef --set FLAT_BLOCK=flat_block \
	  --set FLAT_COPIES=2 --set FLAT_BLOCK_SDC=tests/own/flat_block.sdc --set FLAT_BLOCK_SPEF=tests/own/flat_block.spef \
	  || status=1; \
	python3 scripts/flat_timing.py --cases tests/own/gray_cases.txt --script scripts/gray_spread.tcl \
	  --generator tests/own/gray_case.py --tool "$(PNR_TOOL) $(PNR_FLAGS)" --work $(TIMING_DIR)/selftest/gray \
	  --set FLAT_TOP=gray_block --set FLAT_MODE=func --set FLAT_CORNER=SS --set FLAT_THREADS=$(TIMING_THREADS) \
	  --set FLAT_LIBS="$(call timing_libs,SS)" --set FLAT_NETLISTS={case}/gray_block.v \
	  --set FLAT_SDC={case}/gray_block.sdc --set FLAT_SPEF={case}/gray_block.spef --set GRAY_DEPTH=$(GRAY_DEPTH) \
	  --set GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) --set GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) \
	  || status=1; \
	exit $$status
