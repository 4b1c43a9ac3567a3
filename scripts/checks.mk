# floorplan and scan targets of the placed levels

CHECK_DIR := $(BUILD)/checks
LEVEL ?= channel top

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_TOP_LEFS = $(KIT_LEF_DIR)/fakeregfile_64x64.lef $(or $(TOP_CHANNEL_LEF),$(BUILD)/channel/views/rra_channel.lef)

.PHONY: check-floorplan check-floorplan-selftest

# a level that is not placed yet fails; LEVEL=channel or LEVEL=top asks for one level alone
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
