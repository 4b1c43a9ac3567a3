# top level: synthesis around the hardened partitions, floorplan and placement

TOP_DIR := $(BUILD)/top
TOP_SDC := constraints/rra_top/func.sdc
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# the partition enters as its abstract and timing views
TOP_CHANNEL_VIEWS ?= $(BUILD)/channel/views
TOP_CHANNEL_LEF := $(TOP_CHANNEL_VIEWS)/rra_channel.lef
TOP_CHANNEL_LIB := $(TOP_CHANNEL_VIEWS)/rra_channel_SS.lib
TOP_MACRO_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(TOP_CHANNEL_LIB)

# the partition's own RTL stays out, so that synthesis keeps it as the view's cell
TOP_PARTITION_RTL := rtl/rra_channel.sv rtl/rra_lane_capture.sv rtl/rra_elastic_buffer.sv rtl/rra_lane_join.sv \
  rtl/rra_tag_tracker.sv
TOP_RTL := $(filter-out $(TOP_PARTITION_RTL),$(sort $(wildcard rtl/*.sv)))

TOP_STAGE_SCRIPTS := flow/top/libraries.tcl
TOP_FLOORPLAN_SCRIPTS := $(TOP_STAGE_SCRIPTS) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/power.tcl
TOP_CORNER_SCRIPTS := flow/top/corners.tcl

TOP_SHIFT_SDC := constraints/rra_top/shift.sdc

TOP_STAGES := $(TOP_DIR)/floorplan.odb $(TOP_DIR)/scan.odb $(TOP_DIR)/global.odb $(TOP_DIR)/stitched.odb \
  $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def $(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def $(TOP_DIR)/groute.odb \
  $(TOP_DIR)/groute_repaired.odb $(TOP_DIR)/shift_repaired.odb $(TOP_DIR)/routed.odb $(TOP_DIR)/filled.odb \
  $(TOP_DIR)/eco_func.odb $(TOP_DIR)/eco_shift.odb $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
$(TOP_STAGES): export PLATFORM_DIR := $(TOP_PLATFORM)
$(TOP_STAGES): export SS_LIBS := $(SS_LIBS)
$(TOP_STAGES): export CHANNEL_LEF := $(TOP_CHANNEL_LEF)
$(TOP_STAGES): export CHANNEL_LIB := $(TOP_CHANNEL_LIB)
$(TOP_STAGES): export CHANNEL_FAST_LIB := $(TOP_CHANNEL_VIEWS)/rra_channel_FF.lib
$(TOP_STAGES): export TOP_DIR := $(TOP_DIR)
$(TOP_STAGES): export TOP_SDC := $(TOP_SDC)
$(TOP_STAGES): export TOP_SHIFT_SDC := $(TOP_SHIFT_SDC)
$(TOP_STAGES): export CHANNEL_GDS := $(BUILD)/channel/final.gds
$(TOP_STAGES): export TOP_NETLIST := $(TOP_DIR)/synth/synth.v

.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds top-bumps top-signoff top-check top-early top-picture top-picture-routed top-ci

# synthesis
top-synth: $(TOP_DIR)/synth/synth.v

$(TOP_DIR)/synth/synth.v: $(call sum,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS))
	$(call synthesize,rra_top,$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_RTL),,$(TOP_MACRO_LIBS))

# floorplan: outline, partitions, sram groups, taps, pins and power grid
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.odb: $(call sum,$(TOP_DIR)/synth/synth.v $(TOP_CHANNEL_LEF) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS))
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

# scan flops in place of the plain flops
$(TOP_DIR)/scan.odb: $(call sum,$(TOP_DIR)/floorplan.odb $(TOP_STAGE_SCRIPTS) flow/scan.tcl flow/top/scan_swap.tcl)
	$(call pnr_stage,flow/top/scan_swap.tcl,$(TOP_DIR)/logs/scan.log)

# placement: port buffers and global placement, chains by location, then repair and detailed placement
top-place: $(TOP_DIR)/placed.def

$(TOP_DIR)/global.odb: $(call sum,$(TOP_DIR)/scan.odb $(TOP_STAGE_SCRIPTS) flow/top/place.tcl)
	$(call pnr_stage,flow/top/place.tcl,$(TOP_DIR)/logs/global.log)

$(TOP_DIR)/stitched.odb: $(call sum,$(TOP_DIR)/global.odb $(TOP_STAGE_SCRIPTS) flow/scan.tcl flow/top/scan_stitch.tcl)
	$(call pnr_stage,flow/top/scan_stitch.tcl,$(TOP_DIR)/logs/stitched.log)

$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: $(call sum,$(TOP_DIR)/stitched.odb $(TOP_STAGE_SCRIPTS) flow/top/detail_place.tcl)
	$(call pnr_stage,flow/top/detail_place.tcl,$(TOP_DIR)/logs/place.log)

# clock trees, then setup repair at the slow corner and hold repair at both, on the built trees
top-cts: $(TOP_DIR)/cts.def

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(call sum,$(TOP_DIR)/placed.odb $(TOP_CORNER_SCRIPTS) flow/top/cts.tcl $(PNR_HOOKS) \
    flow/top/clock_report.tcl $(TOP_CHANNEL_VIEWS)/rra_channel_TT.lib $(TOP_CHANNEL_VIEWS)/rra_channel_FF.lib)
	$(call pnr_stage,flow/top/cts.tcl,$(TOP_DIR)/logs/cts.log)
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner $(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_DIR)/logs/clock_report_$$corner.log flow/top/clock_report.tcl \
	    > $(TOP_DIR)/logs/clock_report_$$corner.log.out 2>&1 || { tail -30 $(TOP_DIR)/logs/clock_report_$$corner.log.out; exit 1; }; \
	done
	@grep -hE '^(clock|sram|partition) ' $(foreach corner,SS TT FF,$(TOP_DIR)/logs/clock_report_$(corner).log)

# routing: global routes, repair on them in both modes, detailed routes, fill
top-route: $(TOP_DIR)/final.def

$(TOP_DIR)/groute.odb: $(call sum,$(TOP_DIR)/cts.odb $(TOP_CORNER_SCRIPTS) flow/top/global_route.tcl)
	$(call pnr_stage,flow/top/global_route.tcl,$(TOP_DIR)/logs/groute.log)

$(TOP_DIR)/groute_repaired.odb: $(call sum,$(TOP_DIR)/groute.odb $(TOP_CORNER_SCRIPTS) flow/top/route_repair.tcl)
	$(call pnr_stage,flow/top/route_repair.tcl,$(TOP_DIR)/logs/groute_repaired.log)

$(TOP_DIR)/shift_repaired.odb: $(call sum,$(TOP_DIR)/groute_repaired.odb $(TOP_CORNER_SCRIPTS) $(TOP_SHIFT_SDC) flow/top/shift_repair.tcl)
	$(call pnr_stage,flow/top/shift_repair.tcl,$(TOP_DIR)/logs/shift_repaired.log)

$(TOP_DIR)/routed.odb: $(call sum,$(TOP_DIR)/shift_repaired.odb $(TOP_STAGE_SCRIPTS) flow/top/detail_route.tcl)
	$(call pnr_stage,flow/top/detail_route.tcl,$(TOP_DIR)/logs/routed.log)

$(TOP_DIR)/filled.odb: $(call sum,$(TOP_DIR)/routed.odb $(TOP_STAGE_SCRIPTS) flow/top/fill.tcl)
	$(call pnr_stage,flow/top/fill.tcl,$(TOP_DIR)/logs/filled.log)

# last misses on the extracted routes, in each mode, by repair and incremental routing
$(TOP_DIR)/eco_func.odb: export ECO_INPUT := filled
$(TOP_DIR)/eco_func.odb: export ECO_OUTPUT := eco_func
$(TOP_DIR)/eco_func.odb: export ECO_SDC := $(TOP_SDC)
$(TOP_DIR)/eco_func.odb: $(call sum,$(TOP_DIR)/filled.odb $(TOP_CORNER_SCRIPTS) $(TOP_SDC) flow/top/eco.tcl)
	$(call pnr_stage,flow/top/eco.tcl,$(TOP_DIR)/logs/eco_func.log)

$(TOP_DIR)/eco_shift.odb: export ECO_INPUT := eco_func
$(TOP_DIR)/eco_shift.odb: export ECO_OUTPUT := eco_shift
$(TOP_DIR)/eco_shift.odb: export ECO_SDC := $(TOP_SHIFT_SDC)
$(TOP_DIR)/eco_shift.odb: $(call sum,$(TOP_DIR)/eco_func.odb $(TOP_CORNER_SCRIPTS) $(TOP_SHIFT_SDC) flow/top/eco.tcl)
	$(call pnr_stage,flow/top/eco.tcl,$(TOP_DIR)/logs/eco_shift.log)

# final database, DEF, netlist and parasitics
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(call sum,$(TOP_DIR)/eco_shift.odb \
    $(TOP_CORNER_SCRIPTS) $(TOP_SDC) flow/top/final.tcl)
	$(call pnr_stage,flow/top/final.tcl,$(TOP_DIR)/logs/final.log)

# layout of the cells and the routed partitions merged in with the platform's layer map
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.gds: $(call sum,$(TOP_DIR)/final.def $(BUILD)/channel/final.gds flow/top/gds.py)
	klayout -b -r flow/top/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; exit 1)
	@tail -1 $(TOP_DIR)/logs/gds.log

# full sign-off of the routed top in both modes, after the partition's own run; eight cores, since it runs
# alone (the release run took 168 min at eight against 181 min at six)
top-signoff: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	signoff run signoff/rra_top.toml --out $(TOP_DIR)/so_full -j 8 $(SIGNOFF_ARGS)

# the bumps' feed points for sign-off's IR check, from the straps of the routed top
top-bumps: $(TOP_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > signoff/rra_top.power.toml

# the placed layout against the planned floorplan
top-check: $(TOP_DIR)/placed.def
	$(MAKE) --no-print-directory check-floorplan LEVEL=top

# early sign-off of the constraints and taps on the placed layout
top-early: $(TOP_DIR)/placed.def
	signoff run signoff/rra_top.toml --early $< --out $(TOP_DIR)/so_early

# the top's part of continuous integration, on the partition's views
top-ci: top-check top-early

# layout picture for the documents, drawn at twice its size and shrunk
top-picture: $(TOP_DIR)/placed.def flow/top/picture.tcl flow/top_picture.py
	PLATFORM_DIR=$(TOP_PLATFORM) CHANNEL_LEF=$(TOP_CHANNEL_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $(TOP_DIR))/placed_large.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	python3 flow/top_picture.py $(TOP_DIR)/placed_large.png doc/images/rra_top_placed.png 2

# picture of the routed top, drawn large and shrunk like the placed one
top-picture-routed: $(TOP_DIR)/final.def flow/top/picture_routed.tcl flow/top_picture.py
	PLATFORM_DIR=$(TOP_PLATFORM) CHANNEL_LEF=$(TOP_CHANNEL_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $(TOP_DIR))/routed_large.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture_routed.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1
	python3 flow/top_picture.py $(TOP_DIR)/routed_large.png doc/images/rra_top_routed.png 2
