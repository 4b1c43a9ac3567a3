# hand-off views of both levels for chip integration, from their routed databases

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_CHANNEL_COPIES := 8

HANDOFF_CHANNEL := $(HANDOFF_DIR)/rra_channel
HANDOFF_TOP := $(HANDOFF_DIR)/rra_top
HANDOFF_RECORDS := $(HANDOFF_DIR)/work/sources

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-check handoff-selftest pin-order top-views

handoff: handoff-check pin-order $(HANDOFF_DIR)/sources.txt

$(HANDOFF_DIR)/sources.txt: $(call handoff_files,rra_channel) $(call handoff_files,rra_top)
	cat $(patsubst %,$(HANDOFF_RECORDS)/%.txt,$(notdir $^)) > $@

# a copy into the hand-off folder, with a record of where it came from
# $(call handoff_copy,SOURCE)
define handoff_copy
	@mkdir -p $(dir $@) $(HANDOFF_RECORDS)
	cp $(1) $@
	@echo "$(notdir $@) $(1)" > $(HANDOFF_RECORDS)/$(notdir $@).txt
endef

# a sign-off run's results count while that run's layout is the level's own
# $(call signoff_current,LEVEL_DIR)
signoff_current = cmp -s $(1)/so_full/layout/final.def $(1)/final.def

# layouts: the partition's own, and the block's with the partition's merged in
$(HANDOFF_CHANNEL)/rra_channel.gds: $(CHANNEL_DIR)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/rra_top.gds: $(TOP_DIR)/final.gds
	$(call handoff_copy,$<)

# netlists with their scan chains, the block's with the partitions as cells
$(HANDOFF_CHANNEL)/rra_channel.v: $(CHANNEL_DIR)/final.v
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/rra_top.v: $(TOP_DIR)/final.v
	$(call handoff_copy,$<)

# abstracts: the partition's is the one that the top's flow reads
$(HANDOFF_CHANNEL)/rra_channel.lef: $(CHANNEL_DIR)/views/rra_channel.lef
	$(call handoff_copy,$<)

$(TOP_DIR)/views/rra_top.lef: export PLATFORM_DIR = $(TOP_PLATFORM)
$(TOP_DIR)/views/rra_top.lef: export CHANNEL_LEF = $(TOP_CHANNEL_LEF)
$(TOP_DIR)/views/rra_top.lef: export CHANNEL_LIB = $(TOP_CHANNEL_LIB)
$(TOP_DIR)/views/rra_top.lef: export TOP_DIR := $(TOP_DIR)
$(TOP_DIR)/views/rra_top.lef: $(call sum,$(TOP_DIR)/final.odb $(TOP_CHANNEL_LEF) flow/top/libraries.tcl flow/handoff/top_abstract.tcl)
	$(call pnr_stage,flow/handoff/top_abstract.tcl,$(TOP_DIR)/logs/abstract.log)
	@grep '^abstract:' $(TOP_DIR)/logs/abstract.log

$(HANDOFF_TOP)/rra_top.lef: $(TOP_DIR)/views/rra_top.lef
	$(call handoff_copy,$<)

# parasitics of each corner: the sign-off run's extraction where it is of the level's layout, else the flow's
# $(call handoff_parasitics,LEVEL_DIR,BLOCK,CORNER)
define handoff_parasitics
$(HANDOFF_DIR)/$(2)/$(2)_$(3).spef: $(call sum,$(1)/final.def $(1)/final.spef) \
    $(wildcard $(1)/so_full/layout/final.def $(1)/so_full/parasitics/$(3).spef)
	@mkdir -p $$(dir $$@) $(HANDOFF_RECORDS)
	@if $(call signoff_current,$(1)) && [ -e $(1)/so_full/parasitics/$(3).spef ]; then \
	  source=$(1)/so_full/parasitics/$(3).spef; else source=$(1)/final.spef; fi; \
	  echo "cp $$$$source $$@"; cp $$$$source $$@ && echo "$$(notdir $$@) $$$$source" > $(HANDOFF_RECORDS)/$$(notdir $$@).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(CHANNEL_DIR),rra_channel,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(TOP_DIR),rra_top,$(corner))))

# constraints of each mode as sign-off read them, where its run is of the level's layout; else the
# flow writes them back from the final database in the same form
# $(call handoff_constraints,LEVEL_DIR,BLOCK,MODE,LIBRARIES)
define handoff_constraints
$(HANDOFF_DIR)/$(2)/$(2)_$(3).sdc: $(call sum,$(1)/final.def $(1)/final.odb constraints/$(2)/$(3).sdc $(4) flow/handoff/constraints.tcl) \
    $(wildcard $(1)/so_full/layout/final.def $(1)/so_full/timing/$(3)/SS/effective.sdc)
	@mkdir -p $$(dir $$@) $(HANDOFF_RECORDS) $(HANDOFF_DIR)/work
	@if $(call signoff_current,$(1)) && [ -e $(1)/so_full/timing/$(3)/SS/effective.sdc ]; then \
	  source=$(1)/so_full/timing/$(3)/SS/effective.sdc; echo "cp $$$$source $$@"; cp $$$$source $$@; \
	else \
	  source="constraints/$(2)/$(3).sdc on $(1)/final.odb"; echo "writing $$@ from $$$$source"; \
	  HANDOFF_LIBRARIES=$(4) HANDOFF_DATABASE=$(1)/final.odb HANDOFF_SDC=constraints/$(2)/$(3).sdc HANDOFF_OUTPUT=$$@ \
	    PLATFORM_DIR=$(TOP_PLATFORM) CHANNEL_LEF=$(TOP_CHANNEL_LEF) CHANNEL_LIB=$(TOP_CHANNEL_LIB) \
	    $$(PNR_TOOL) $$(PNR_FLAGS) -log $(HANDOFF_DIR)/work/$(2)_$(3)_sdc.log flow/handoff/constraints.tcl \
	    > $(HANDOFF_DIR)/work/$(2)_$(3)_sdc.log.out 2>&1 || { tail -30 $(HANDOFF_DIR)/work/$(2)_$(3)_sdc.log.out; exit 1; }; \
	fi; \
	echo "$$(notdir $$@) $$$$source" > $(HANDOFF_RECORDS)/$$(notdir $$@).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(CHANNEL_DIR),rra_channel,$(mode),flow/channel/libraries.tcl)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(TOP_DIR),rra_top,$(mode),flow/top/libraries.tcl)))

# timing views: the partition's are those that the top's flow reads
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHANNEL)/rra_channel_$(corner).lib): $(HANDOFF_CHANNEL)/%: $(CHANNEL_DIR)/views/%
	$(call handoff_copy,$<)

# the block's, one session a corner and mode on the hand-off parasitics, with the partition's view of
# that corner as the macro's, then the two modes' arcs in one view a corner
top-views: $(TOP_DIR)/views/rra_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/views/rra_top_$(corner).lib)

$(TOP_DIR)/views/func.sdc: $(call sum,$(TOP_SDC))
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(TOP_DIR)/views/shift.sdc: $(call sum,$(TOP_SHIFT_SDC))
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(TOP_SHIFT_SDC) > $@

define top_view
$(TOP_DIR)/views/rra_top_$(1)_$(2).lib: $(call sum,$(TOP_DIR)/final.odb $(HANDOFF_TOP)/rra_top_$(1).spef $(TOP_DIR)/views/$(2).sdc \
    $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_VIEWS)/rra_channel_$(1).lib flow/handoff/top_timing_view.tcl)
	PLATFORM_DIR=$(TOP_PLATFORM) CHANNEL_LEF=$(TOP_CHANNEL_LEF) TOP_DIR=$(TOP_DIR) VIEW_CORNER=$(1) \
	  VIEW_CHANNEL_LIB=$(TOP_CHANNEL_VIEWS)/rra_channel_$(1).lib VIEW_SDC=$(TOP_DIR)/views/$(2).sdc \
	  VIEW_SPEF=$(HANDOFF_TOP)/rra_top_$(1).spef VIEW_LIB=$$@ \
	  $$(PNR_TOOL) $$(PNR_FLAGS) -log $(TOP_DIR)/logs/view_$(1)_$(2).log flow/handoff/top_timing_view.tcl \
	  > $(TOP_DIR)/logs/view_$(1)_$(2).log.out 2>&1 || (tail -30 $(TOP_DIR)/logs/view_$(1)_$(2).log.out; exit 1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_view,$(corner),$(mode)))))

define top_merged_view
$(TOP_DIR)/views/rra_top_$(1).lib: $(call sum,$(TOP_DIR)/views/rra_top_$(1)_func.lib $(TOP_DIR)/views/rra_top_$(1)_shift.lib \
    flow/channel/merge_views.py)
	python3 flow/channel/merge_views.py $(TOP_DIR)/views/rra_top_$(1)_func.lib $(TOP_DIR)/views/rra_top_$(1)_shift.lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_merged_view,$(corner))))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/rra_top_$(corner).lib): $(HANDOFF_TOP)/%: $(TOP_DIR)/views/%
	$(call handoff_copy,$<)

# pin orders from the routed databases, whose pins are those of the floorplan
pin-order: $(HANDOFF_DIR)/pin_order_rra_channel.csv $(HANDOFF_DIR)/pin_order_rra_top.csv

$(HANDOFF_DIR)/pin_order_rra_channel.csv: export PIN_DATABASE = $(CHANNEL_DIR)/final.odb
$(HANDOFF_DIR)/pin_order_rra_top.csv: export PIN_DATABASE = $(TOP_DIR)/final.odb
$(HANDOFF_DIR)/pin_order_%.csv: export PIN_TABLE = $@

$(HANDOFF_DIR)/pin_order_rra_channel.csv: $(call sum,$(CHANNEL_DIR)/final.odb flow/handoff/pin_order.tcl)
	$(call pnr_stage,flow/handoff/pin_order.tcl,$(HANDOFF_DIR)/work/pin_order_rra_channel.log)
	@grep '^pins:' $(HANDOFF_DIR)/work/pin_order_rra_channel.log

$(HANDOFF_DIR)/pin_order_rra_top.csv: $(call sum,$(TOP_DIR)/final.odb flow/handoff/pin_order.tcl)
	$(call pnr_stage,flow/handoff/pin_order.tcl,$(HANDOFF_DIR)/work/pin_order_rra_top.log)
	@grep '^pins:' $(HANDOFF_DIR)/work/pin_order_rra_top.log

# check by use: a user of each block, written from the block's own netlist with every port connected,
# links against the hand-off abstract and each corner's timing view
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check

define handoff_user
$(HANDOFF_CHECK_DIR)/$(1)_user.v $(HANDOFF_CHECK_DIR)/$(1)_pins.txt &: $(HANDOFF_DIR)/$(1)/$(1).v flow/handoff/wrapper.py
	@mkdir -p $$(dir $$@)
	python3 flow/handoff/wrapper.py $$< $(1) $(HANDOFF_CHECK_DIR)/$(1)_user.v $(HANDOFF_CHECK_DIR)/$(1)_pins.txt
endef
$(foreach block,rra_channel rra_top,$(eval $(call handoff_user,$(block))))

# one block at one corner: $(call handoff_view_check,BLOCK,CORNER,LEF,LIBERTY)
handoff_view_check = CHECK_BLOCK=$(1) CHECK_CORNER=$(2) CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(3) CHECK_LIB=$(4) \
  CHECK_WRAPPER=$(HANDOFF_CHECK_DIR)/$(1)_user.v CHECK_PINS=$(HANDOFF_CHECK_DIR)/$(1)_pins.txt \
  $(PNR_TOOL) $(PNR_FLAGS) flow/handoff/check.tcl

define handoff_check_block
	@$(call handoff_view_check,$(1),$(2),$(HANDOFF_DIR)/$(1)/$(1).lef,$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib) \
	  > $(HANDOFF_CHECK_DIR)/$(1)_$(2).log 2>&1 || echo "$(1) $(2)" >> $(HANDOFF_CHECK_DIR)/failed; \
	  grep -E '^(view |arcs |missing:)' $(HANDOFF_CHECK_DIR)/$(1)_$(2).log || tail -20 $(HANDOFF_CHECK_DIR)/$(1)_$(2).log

endef

handoff-check: $(foreach block,rra_channel rra_top,$(call handoff_files,$(block)) $(HANDOFF_CHECK_DIR)/$(block)_user.v)
	@rm -f $(HANDOFF_CHECK_DIR)/failed $(HANDOFF_CHECK_DIR)/*.log
	$(foreach block,rra_channel rra_top,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_block,$(block),$(corner))))
	@GDS_CHANNEL=$(HANDOFF_CHANNEL)/rra_channel.gds GDS_TOP=$(HANDOFF_TOP)/rra_top.gds GDS_COPIES=$(HANDOFF_CHANNEL_COPIES) \
	  klayout -b -r flow/handoff/check_gds.py > $(HANDOFF_CHECK_DIR)/gds.log 2>&1 || echo gds >> $(HANDOFF_CHECK_DIR)/failed; \
	  grep -E '^gds' $(HANDOFF_CHECK_DIR)/gds.log || tail -20 $(HANDOFF_CHECK_DIR)/gds.log
	@if [ -e $(HANDOFF_CHECK_DIR)/failed ]; then echo "hand-off check failed: $$(tr '\n' ' ' < $(HANDOFF_CHECK_DIR)/failed)"; exit 1; fi

# each bad copy of the partition's views must fail the check with a verdict, and the good views pass
HANDOFF_SELFTEST_DIR := $(HANDOFF_DIR)/selftest

# $(call handoff_case,NAME,VERDICT,LEF,LIBERTY)
define handoff_case
	@$(call handoff_view_check,rra_channel,SS,$(3),$(4)) > $(HANDOFF_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  result=$$(sed -n 's/^view rra_channel SS: //p' $(HANDOFF_SELFTEST_DIR)/$(1).log | tail -1); \
	  if [ "$${result%% *}" = $(2) ] && [ $$status $(if $(filter PASS,$(2)),-eq,-ne) 0 ]; then verdict=ok; \
	  else verdict=WRONG; touch $(HANDOFF_SELFTEST_DIR)/wrong; fi; \
	  printf '%-22s must %-4s  %-5s %s\n' $(1) $(2) $$verdict "$${result:-no verdict}"

endef

handoff-selftest: $(HANDOFF_CHECK_DIR)/rra_channel_user.v $(HANDOFF_CHANNEL)/rra_channel.lef $(HANDOFF_CHANNEL)/rra_channel_SS.lib \
    $(CHANNEL_DIR)/views/rra_channel_SS_func.lib
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)
	@sed '/^    pin("phy_rst_n") {$$/,/^    }$$/d' $(HANDOFF_CHANNEL)/rra_channel_SS.lib > $(HANDOFF_SELFTEST_DIR)/no_phy_rst_n.lib
	@sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(HANDOFF_CHANNEL)/rra_channel.lef > $(HANDOFF_SELFTEST_DIR)/no_scan_en.lef
	$(call handoff_case,good_views,PASS,$(HANDOFF_CHANNEL)/rra_channel.lef,$(HANDOFF_CHANNEL)/rra_channel_SS.lib)
	$(call handoff_case,liberty_without_pin,FAIL,$(HANDOFF_CHANNEL)/rra_channel.lef,$(HANDOFF_SELFTEST_DIR)/no_phy_rst_n.lib)
	$(call handoff_case,abstract_without_pin,FAIL,$(HANDOFF_SELFTEST_DIR)/no_scan_en.lef,$(HANDOFF_CHANNEL)/rra_channel_SS.lib)
	$(call handoff_case,functional_arcs_only,FAIL,$(HANDOFF_CHANNEL)/rra_channel.lef,$(CHANNEL_DIR)/views/rra_channel_SS_func.lib)
	@if [ -e $(HANDOFF_SELFTEST_DIR)/wrong ]; then exit 1; fi
