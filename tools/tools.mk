# tool names and fixed options
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
PNR_FLAGS     := -no_init -no_splash -exit -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl
EQUIV_WALL_S  ?= 900

comma := ,
empty :=
space := $(empty) $(empty)

export TMPDIR := /tmp
export THREADS

# slow corner libraries, LVT ahead of SLVT as synthesis reads them
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,PARAMETERS,MACRO_LIBS)
define synthesize
	@mkdir -p $(2)
	SYNTH_PARAMETERS="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# one stage of the place-and-route tool, in batch
# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	@mkdir -p $(dir $(2))
	$(PNR_TOOL) $(PNR_FLAGS) -log $(2) $(1) > $(2).out 2>&1 || (tail -30 $(2).out; exit 1)
endef

# equivalence of a netlist with its RTL
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES,SOURCES,PARAMETERS,CLOCKS,MACRO_LIBS,CONSTANTS,REMOVED_OUTPUTS)
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Where the reference holds x (a read past the end of an
# array, say), the job lets that x take any value, as the reference writer's manual asks, and the
# findings behind it are printed.
define equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	$(SYNTH_TOOL) ref --top $(1) $(foreach word,$(6),-G $(word)) $(foreach lib,$(SS_LIBS) $(8),--lib $(lib)) \
	  $(foreach port,$(10),--remove-port $(port)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(5) > $(2)/ref.log 2>&1 \
	  || (tail -20 $(2)/ref.log; exit 1)
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings | sed 's/^/reference holds x: /' || true
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(8),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  $(if $(9),echo "constants: {$(9)}";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; } > $(2)/in/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config in/job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -2 equiv.log; test $$status -eq 0
endef

# the partition's netlists against its RTL: after synthesis, and after global and detailed placement
# with scan held off and the scan outputs taken off both sides
CHANNEL_SCAN_HELD := scan_en: 0
CHANNEL_SCAN_OUTPUTS := scan_out

.PHONY: equiv-channel equiv-channel-global equiv-channel-placed
equiv-channel: $(BUILD)/channel/synth/synth.v
	$(call equivalence,rra_channel,$(BUILD)/channel/equiv,$<,$(BUILD)/channel/synth/stages,$(CHANNEL_RTL),$(CHANNEL_PARAMETERS),$(CHANNEL_CLOCKS))

equiv-channel-global: $(BUILD)/channel/equiv_netlists/global.v
	$(call equivalence,rra_channel,$(BUILD)/channel/equiv_global,$<,$(BUILD)/channel/synth/stages,$(CHANNEL_RTL),$(CHANNEL_PARAMETERS),$(CHANNEL_CLOCKS),,$(CHANNEL_SCAN_HELD),$(CHANNEL_SCAN_OUTPUTS))

equiv-channel-placed: $(BUILD)/channel/equiv_netlists/placed.v
	$(call equivalence,rra_channel,$(BUILD)/channel/equiv_placed,$<,$(BUILD)/channel/synth/stages,$(CHANNEL_RTL),$(CHANNEL_PARAMETERS),$(CHANNEL_CLOCKS),,$(CHANNEL_SCAN_HELD),$(CHANNEL_SCAN_OUTPUTS))

# one bench run in the simulator, four-state; a run passes when its last verdict is BENCH PASS
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
SIM_THREADS ?= 4
define simulate
	@mkdir -p $(dir $(4))
	$(SIM_TOOL) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1 \
	  $(2) $(3) > $(4) 2>&1 || (grep -E 'BENCH|rror' $(4) | head -20; exit 1)
	@grep -E '^BENCH (PASS|FAIL)' $(4) | tail -1 | grep -q '^BENCH PASS' || (grep -E 'BENCH' $(4) | tail -5; exit 1)
endef
