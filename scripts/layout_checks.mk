# layout targets that sign-off does not measure

LAYOUT_DIR := $(BUILD)/own/layout
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LAYOUT_CHANNEL_LEF := $(BUILD)/channel/views/rra_channel.lef
LAYOUT_TOP_LEFS := $(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef $(LAYOUT_CHANNEL_LEF)

# the top's latest layout: routed, else after its clock tree, else placed
LAYOUT_TOP_DEF = $(firstword $(wildcard $(addprefix $(BUILD)/top/,final.def cts.def placed.def)) $(BUILD)/top/final.def)

.PHONY: clock-tree slvt-share layout-figures ir-sum notch-drc notch-drc-selftest hold-causes sram-clock-path power-split layout-checks \
  layout-checks-selftest

# routed wires where a level is routed, and the top's clock tree database on estimated wires
# until then, as its log lines state
clock-tree:
	@mkdir -p $(LAYOUT_DIR)
	@status=0; for level in $(LEVEL); do \
	  python3 scripts/clock_tree.py --level $$level --router "$(PNR_TOOL) $(PNR_FLAGS)" --platform $(LAYOUT_PLATFORM) \
	    --channel-dir $(BUILD)/channel --top-dir $(BUILD)/top $(addprefix --lef ,$(LAYOUT_LEFS) $(LAYOUT_TOP_LEFS)) \
	    --work $(LAYOUT_DIR)/clock_$$level > $(LAYOUT_DIR)/clock_$$level.log 2>&1 || status=1; \
	  cat $(LAYOUT_DIR)/clock_$$level.log; \
	done; exit $$status

slvt-share:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/slvt_share.py --channel $(BUILD)/channel/final.def \
	  $(if $(filter top,$(LEVEL)),--top $(LAYOUT_TOP_DEF)) > $(LAYOUT_DIR)/slvt_share.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/slvt_share.log; exit $$status

layout-figures:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/layout_figures.py $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(if $(filter channel,$(LEVEL)),--channel-def $(BUILD)/channel/final.def) \
	  $(if $(filter top,$(LEVEL)),--top-def $(LAYOUT_TOP_DEF) --channel-lef $(LAYOUT_CHANNEL_LEF)) \
	  > $(LAYOUT_DIR)/layout_figures.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/layout_figures.log; exit $$status

ir-sum:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/ir_sum.py --channel $(BUILD)/channel/so_full/report.json --top $(BUILD)/top/so_full/report.json \
	  > $(LAYOUT_DIR)/ir_sum.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/ir_sum.log; exit $$status

# the kit's deck on windows along the notch's two inner edges of the routed top
PYTHON_EXE ?= python3
notch-drc:
	@mkdir -p $(LAYOUT_DIR)/notch_drc
	@$(PYTHON_EXE) scripts/notch_drc.py $(BUILD)/top/final.gds $(BUILD)/top/final.def \
	  $(LAYOUT_PLATFORM)/drc/asap7.lydrc $(LAYOUT_DIR)/notch_drc > $(LAYOUT_DIR)/notch_drc.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/notch_drc.log; exit $$status

# a square beside a notch pin must fail the notch check
notch-drc-selftest:
	@mkdir -p $(LAYOUT_DIR)/notch_selftest
	@$(PYTHON_EXE) scripts/notch_drc.py $(BUILD)/top/final.gds $(BUILD)/top/final.def \
	  $(LAYOUT_PLATFORM)/drc/asap7.lydrc $(LAYOUT_DIR)/notch_selftest --inject > $(LAYOUT_DIR)/notch_selftest.log 2>&1; \
	  status=$$?; tail -3 $(LAYOUT_DIR)/notch_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^notch drc: FAIL$$' $(LAYOUT_DIR)/notch_selftest.log; then \
	    echo "notch-drc-selftest: PASS, the injected square fails the check"; \
	  else echo "notch-drc-selftest: FAIL, the injected square did not fail the check"; exit 1; fi

# the top's hold buffers by the source and sinks of their chains
hold-causes:
	@mkdir -p $(LAYOUT_DIR)
	@HOLD_ODB=$(BUILD)/top/final.odb HOLD_REPORT=$(LAYOUT_DIR)/hold_causes.log \
	  $(PNR_TOOL) $(PNR_FLAGS) scripts/hold_causes.tcl > $(LAYOUT_DIR)/hold_causes.out 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/hold_causes.log; exit $$status

# the top's power on the workload by group, from the instance table of the top's sign-off power check
POWER_RUN ?= $(BUILD)/top/so_full
POWER_PARTITION_RUN ?= $(BUILD)/channel/so_full
power-split:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/power_split.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --partition-report $(POWER_PARTITION_RUN)/report.json > $(LAYOUT_DIR)/power_split.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/power_split.log; exit $$status

# the routed top's clock path from the block pin to an SRAM, stage by stage, at the slow and fast corners
sram-clock-path:
	@mkdir -p $(LAYOUT_DIR)
	@status=0; for corner in SS FF; do \
	  PLATFORM_DIR=$(LAYOUT_PLATFORM) PATH_CORNER=$$corner PATH_CHANNEL_LIB=$(BUILD)/channel/views/rra_channel_$$corner.lib \
	    PATH_TOP_NETLIST=$(BUILD)/top/final.v PATH_TOP_SPEF=$(BUILD)/top/final.spef PATH_SDC=constraints/rra_top/func.sdc \
	    $(PNR_TOOL) $(PNR_FLAGS) -log $(LAYOUT_DIR)/sram_clock_path_$$corner.out scripts/sram_clock_path.tcl > /dev/null 2>&1 \
	    || status=1; \
	  grep -E '^(sram clock|  |SRAM CLOCK PATH FAIL)' $(LAYOUT_DIR)/sram_clock_path_$$corner.out || status=1; \
	done; exit $$status

# every target runs, and any failure fails the whole
layout-checks:
	@status=0; for target in clock-tree slvt-share layout-figures ir-sum notch-drc sram-clock-path; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# the clock cases edit the routed partition, so they fail while it is missing
layout-checks-selftest:
	@mkdir -p $(LAYOUT_DIR)/selftest
	@python3 tests/own/layout_selftest.py --router "$(PNR_TOOL) $(PNR_FLAGS)" --platform $(LAYOUT_PLATFORM) \
	  --channel-dir $(BUILD)/channel --channel-lef $(LAYOUT_CHANNEL_LEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --work $(LAYOUT_DIR)/selftest > $(LAYOUT_DIR)/selftest.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/selftest.log; exit $$status
