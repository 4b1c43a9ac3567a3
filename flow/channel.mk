# channel partition: synthesis, floorplan, placement, clock trees and views

CHANNEL_DIR := $(BUILD)/channel
CHANNEL_SDC := constraints/rra_channel/func.sdc
CHANNEL_SHIFT_SDC := constraints/rra_channel/shift.sdc
CHANNEL_PARAMETERS ?=
CHANNEL_CLOCKS := cclk rclk0 rclk1 ring_clk tclk

# modules that only the top instantiates
TOP_ONLY_RTL := rtl/rra_top.sv rtl/rra_retry_aligner.sv rtl/rra_holding_buffer.sv rtl/rra_sram_64x64.sv \
  rtl/rra_sram_clock_gate.sv \
  rtl/rra_reissue_arbiter.sv rtl/rra_tag_pipe.sv rtl/rra_ring_master.sv
CHANNEL_RTL := $(filter-out $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))

export SS_LIBS
export CHANNEL_DIR

.PHONY: synth-channel floorplan place cts route gds-channel views picture-channel picture-channel-routed signoff-channel early-channel ci-channel

# synthesis
synth-channel: $(CHANNEL_DIR)/synth/synth.v

# parameters kept in a file that changes only with them
$(CHANNEL_DIR)/parameters: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; echo "$(CHANNEL_PARAMETERS)" > $$new && if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

$(CHANNEL_DIR)/synth/synth.v: $(CHANNEL_DIR)/parameters $(call sum,$(CHANNEL_RTL) $(CHANNEL_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,rra_channel,$(CHANNEL_DIR)/synth,$(CHANNEL_SDC),$(CHANNEL_RTL),$(CHANNEL_PARAMETERS))

# floorplan: outline, pins, taps, power grid, then the scan flops
floorplan: $(CHANNEL_DIR)/3_scan.odb

$(CHANNEL_DIR)/2_floorplan.odb: $(call sum,$(CHANNEL_DIR)/synth/synth.v $(CHANNEL_SDC) \
    flow/channel/libraries.tcl flow/channel/floorplan.tcl flow/channel/pins.tcl flow/channel/grid.tcl)
	$(call pnr_stage,flow/channel/floorplan.tcl,$(CHANNEL_DIR)/logs/2_floorplan.log)

$(CHANNEL_DIR)/3_scan.odb: $(call sum,$(CHANNEL_DIR)/2_floorplan.odb) $(call sum,flow/channel/scan_swap.tcl)
	$(call pnr_stage,flow/channel/scan_swap.tcl,$(CHANNEL_DIR)/logs/3_scan.log)

# placement: global, chains by location, port buffers, detailed
place: $(CHANNEL_DIR)/placed.def

$(CHANNEL_DIR)/4_global.odb: $(call sum,$(CHANNEL_DIR)/3_scan.odb) $(call sum,flow/channel/global_place.tcl flow/channel/checks.tcl)
	$(call pnr_stage,flow/channel/global_place.tcl,$(CHANNEL_DIR)/logs/4_global.log)

$(CHANNEL_DIR)/5_stitched.odb: $(call sum,$(CHANNEL_DIR)/4_global.odb) $(call sum,flow/channel/scan_stitch.tcl)
	$(call pnr_stage,flow/channel/scan_stitch.tcl,$(CHANNEL_DIR)/logs/5_stitched.log)

$(CHANNEL_DIR)/6_placed.odb $(CHANNEL_DIR)/placed.def &: $(call sum,$(CHANNEL_DIR)/5_stitched.odb) \
    $(call sum,flow/channel/detail_place.tcl flow/channel/checks.tcl)
	$(call pnr_stage,flow/channel/detail_place.tcl,$(CHANNEL_DIR)/logs/6_placed.log)

# clock trees and timing repair on the built trees
cts: $(CHANNEL_DIR)/7_cts.odb

$(CHANNEL_DIR)/7_cts.odb $(CHANNEL_DIR)/cts.def &: $(call sum,$(CHANNEL_DIR)/6_placed.odb) \
    $(call sum,flow/channel/corners.tcl flow/channel/cts.tcl flow/channel/checks.tcl flow/channel/clock_report.tcl)
	$(call pnr_stage,flow/channel/cts.tcl,$(CHANNEL_DIR)/logs/7_cts.log)
	$(call pnr_stage,flow/channel/clock_report.tcl,$(CHANNEL_DIR)/logs/7_clock_report.log)
	@grep '^clock ' $(CHANNEL_DIR)/logs/7_clock_report.log

# routing: global routes, repair on them in both modes, antenna check, detailed routes and fill
route: $(CHANNEL_DIR)/final.def

$(CHANNEL_DIR)/8_groute.odb: $(call sum,$(CHANNEL_DIR)/7_cts.odb) $(call sum,flow/channel/global_route.tcl)
	$(call pnr_stage,flow/channel/global_route.tcl,$(CHANNEL_DIR)/logs/8_groute.log)

$(CHANNEL_DIR)/9_groute_repaired.odb: $(call sum,$(CHANNEL_DIR)/8_groute.odb) $(call sum,flow/channel/route_repair.tcl)
	$(call pnr_stage,flow/channel/route_repair.tcl,$(CHANNEL_DIR)/logs/9_groute_repaired.log)

$(CHANNEL_DIR)/10_shift_repaired.odb: $(call sum,$(CHANNEL_DIR)/9_groute_repaired.odb) \
    $(call sum,flow/channel/shift_repair.tcl $(CHANNEL_SHIFT_SDC))
	$(call pnr_stage,flow/channel/shift_repair.tcl,$(CHANNEL_DIR)/logs/10_shift_repaired.log)

$(CHANNEL_DIR)/11_antenna.odb: $(call sum,$(CHANNEL_DIR)/10_shift_repaired.odb) $(call sum,flow/channel/antenna.tcl)
	$(call pnr_stage,flow/channel/antenna.tcl,$(CHANNEL_DIR)/logs/11_antenna.log)

$(CHANNEL_DIR)/12_routed.odb: $(call sum,$(CHANNEL_DIR)/11_antenna.odb) $(call sum,flow/channel/detail_route.tcl)
	$(call pnr_stage,flow/channel/detail_route.tcl,$(CHANNEL_DIR)/logs/12_routed.log)

$(CHANNEL_DIR)/13_filled.odb: $(call sum,$(CHANNEL_DIR)/12_routed.odb) $(call sum,flow/channel/fill.tcl)
	$(call pnr_stage,flow/channel/fill.tcl,$(CHANNEL_DIR)/logs/13_filled.log)

# final database, DEF, netlist and parasitics
$(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.v $(CHANNEL_DIR)/final.spef &: \
    $(call sum,$(CHANNEL_DIR)/13_filled.odb) $(call sum,flow/channel/final.tcl $(CHANNEL_SDC))
	$(call pnr_stage,flow/channel/final.tcl,$(CHANNEL_DIR)/logs/14_final.log)

# layout of the cells merged in with the platform's layer map
gds-channel: $(CHANNEL_DIR)/final.gds

$(CHANNEL_DIR)/final.gds: $(call sum,$(CHANNEL_DIR)/final.def) $(call sum,flow/channel/gds.py)
	klayout -b -r flow/channel/gds.py > $(CHANNEL_DIR)/logs/15_gds.log 2>&1 || (tail -20 $(CHANNEL_DIR)/logs/15_gds.log; exit 1)
	@tail -1 $(CHANNEL_DIR)/logs/15_gds.log

# netlists for the equivalence check, without taps and scan outputs
$(CHANNEL_DIR)/equiv_netlists/global.v: export EQUIV_DATABASE = $(CHANNEL_DIR)/4_global.odb
$(CHANNEL_DIR)/equiv_netlists/placed.v: export EQUIV_DATABASE = $(CHANNEL_DIR)/6_placed.odb
$(CHANNEL_DIR)/equiv_netlists/%.v: export EQUIV_NETLIST = $@

$(CHANNEL_DIR)/equiv_netlists/global.v: $(call sum,$(CHANNEL_DIR)/4_global.odb) $(call sum,flow/channel/equiv_netlist.tcl)
	$(call pnr_stage,flow/channel/equiv_netlist.tcl,$(CHANNEL_DIR)/logs/equiv_global.log)

$(CHANNEL_DIR)/equiv_netlists/placed.v: $(call sum,$(CHANNEL_DIR)/6_placed.odb) $(call sum,flow/channel/equiv_netlist.tcl)
	$(call pnr_stage,flow/channel/equiv_netlist.tcl,$(CHANNEL_DIR)/logs/equiv_placed.log)

# abstract and timing views for the top from the routed partition: one session a corner and mode,
# then the two modes' arcs in one view a corner
CHANNEL_CORNERS := SS TT FF
CHANNEL_VIEW_MODES := func shift
views: $(CHANNEL_DIR)/views/rra_channel.lef $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_DIR)/views/rra_channel_$(corner).lib)

$(CHANNEL_DIR)/views/func.sdc: $(call sum,$(CHANNEL_SDC))
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(CHANNEL_SDC) > $@

$(CHANNEL_DIR)/views/shift.sdc: $(call sum,$(CHANNEL_SHIFT_SDC))
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(CHANNEL_SHIFT_SDC) > $@

$(CHANNEL_DIR)/views/rra_channel.lef: $(call sum,$(CHANNEL_DIR)/final.odb) $(call sum,flow/channel/abstract.tcl)
	$(call pnr_stage,flow/channel/abstract.tcl,$(CHANNEL_DIR)/logs/abstract.log)

define channel_view
$(CHANNEL_DIR)/views/rra_channel_$(1)_$(2).lib: $(call sum,$(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/final.spef \
    $(CHANNEL_DIR)/views/$(2).sdc flow/channel/timing_view.tcl)
	VIEW_CORNER=$(1) VIEW_MODE=$(2) $$(PNR_TOOL) $$(PNR_FLAGS) -log $(CHANNEL_DIR)/logs/view_$(1)_$(2).log flow/channel/timing_view.tcl \
	  > $(CHANNEL_DIR)/logs/view_$(1)_$(2).log.out 2>&1 || (tail -30 $(CHANNEL_DIR)/logs/view_$(1)_$(2).log.out; exit 1)
endef
$(foreach corner,$(CHANNEL_CORNERS),$(foreach mode,$(CHANNEL_VIEW_MODES),$(eval $(call channel_view,$(corner),$(mode)))))

$(CHANNEL_DIR)/views/rra_channel_%.lib: $(call sum,$(CHANNEL_DIR)/views/rra_channel_%_func.lib $(CHANNEL_DIR)/views/rra_channel_%_shift.lib \
    flow/channel/merge_views.py)
	python3 flow/channel/merge_views.py $(CHANNEL_DIR)/views/rra_channel_$*_func.lib $(CHANNEL_DIR)/views/rra_channel_$*_shift.lib $@

# picture of the placed partition
picture-channel: $(CHANNEL_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE=doc/images/rra_channel_placed.png \
	  openroad -no_init -no_splash -exit flow/channel/picture.tcl > $(CHANNEL_DIR)/logs/picture.log 2>&1

# picture of the routed partition
picture-channel-routed: $(CHANNEL_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE=doc/images/rra_channel_routed.png \
	  openroad -no_init -no_splash -exit flow/channel/picture_routed.tcl > $(CHANNEL_DIR)/logs/picture_routed.log 2>&1

# early sign-off on the placed layout
early-channel: $(CHANNEL_DIR)/placed.def
	signoff run signoff/rra_channel.toml --early $< --out $(CHANNEL_DIR)/so_early -j $(THREADS)

# full sign-off of the routed partition in both modes, alone on the machine
# Four cores keep its memory within reach of the machine.
signoff-channel: $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.gds
	signoff run signoff/rra_channel.toml --out $(CHANNEL_DIR)/so_full -j 4 $(SIGNOFF_ARGS)

# what continuous integration runs for the partition: synthesis, the checked flow through global
# placement and the proof of its netlist, then detailed placement for the early sign-off and the
# floorplan check
ci-channel: $(CHANNEL_DIR)/placed.def
	$(MAKE) --no-print-directory equiv-channel-global
	$(MAKE) --no-print-directory check-floorplan LEVEL=channel
	$(MAKE) --no-print-directory early-channel
