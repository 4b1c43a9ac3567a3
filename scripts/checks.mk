# floorplan and scan targets of the placed levels

CHECK_DIR := $(BUILD)/checks
LEVEL ?= channel top

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_TOP_LEFS = $(KIT_LEF_DIR)/fakeregfile_64x64.lef $(or $(TOP_CHANNEL_LEF),$(BUILD)/channel/views/rra_channel.lef)

.PHONY: check-floorplan check-floorplan-selftest

# a level that is not placed yet fails, and LEVEL=channel or LEVEL=top checks one level alone
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_floorplan.py --level $(LEVEL) \
	  --channel-def $(BUILD)/channel/placed.def --top-def $(BUILD)/top/placed.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --top-lef ,$(CHECK_TOP_LEFS)) \
	  > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; cat $(CHECK_DIR)/floorplan.log; exit $$status

# each bad input in tests/cases must fail on the target that its header names
check-floorplan-selftest:
	@mkdir -p $(CHECK_DIR)/cases
	@python3 scripts/check_floorplan_selftest.py --cases tests/cases --work $(CHECK_DIR)/cases \
	  $(addprefix --lef ,$(CHECK_LEFS)) --top-lef $(KIT_LEF_DIR)/fakeregfile_64x64.lef \
	  --top-lef tests/cases/rra_channel_abstract.lef \
	  > $(CHECK_DIR)/selftest.log 2>&1; status=$$?; cat $(CHECK_DIR)/selftest.log; exit $$status

# worst slack of every clock on the placed levels, in both modes, at the slow corner
.PHONY: clock-slack
clock-slack:
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do \
	  echo "== rra_channel $$mode"; \
	  SLACK_DEF=$(BUILD)/channel/placed.def SLACK_SDC=constraints/rra_channel/$$mode.sdc SLACK_LEFS="" SLACK_LIBS="" \
	    $(PNR_TOOL) $(PNR_FLAGS) scripts/clock_slack.tcl 2>&1 | grep -E '^(max|min)_delay|MET\)|VIOLATED\)'; \
	done > $(CHECK_DIR)/clock_slack.log
	@for mode in func shift; do \
	  echo "== rra_top $$mode"; \
	  SLACK_DEF=$(BUILD)/top/placed.def SLACK_SDC=constraints/rra_top/$$mode.sdc \
	    SLACK_LEFS="$(CHECK_TOP_LEFS)" SLACK_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(BUILD)/channel/views/rra_channel_SS.lib" \
	    $(PNR_TOOL) $(PNR_FLAGS) scripts/clock_slack.tcl 2>&1 | grep -E '^(max|min)_delay|MET\)|VIOLATED\)'; \
	done >> $(CHECK_DIR)/clock_slack.log
	@cat $(CHECK_DIR)/clock_slack.log
