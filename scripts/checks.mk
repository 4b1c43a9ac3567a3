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

# every holding buffer write and read has its sram clock gate open: proved on the aligner for every
# register value, with the wiring from each aligner to its buffer's srams checked by selection
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_GATE_LIBS = $(wildcard $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,SEQ_LVT_TT_nldm_* AO_LVT_TT_nldm_* INVBUF_LVT_TT_nldm_*)) \
  $(KIT_LIB_DIR)/fakeregfile_64x64.lib
SRAM_GATE_CASES := $(sort $(wildcard tests/cases/sram_gate_*.patch))

# the rtl folder and the log; a run that hangs is stopped and counts as failed
sram_gate_run = SRAM_GATE_RTL=$(1) SRAM_GATE_LIBS="$(SRAM_GATE_LIBS)" timeout 1200 \
  yosys -q -l $(2) -c scripts/sram_gate_proof.tcl > /dev/null 2>&1

.PHONY: sram-gate-proof sram-gate-proof-selftest

sram-gate-proof:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/sram_gate_proof.log; start=$$(date +%s); \
	$(call sram_gate_run,rtl,$(CHECK_DIR)/sram_gate_proof.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q 'no model found: SUCCESS' $(CHECK_DIR)/sram_gate_proof.log \
	    && grep -q '^sram gate check: done' $(CHECK_DIR)/sram_gate_proof.log; then \
	  echo "PASS sram-gate-proof: every write and read has its gate open ($$seconds s)"; \
	else \
	  grep -E '^sram gate check: |^ERROR' $(CHECK_DIR)/sram_gate_proof.log 2> /dev/null | tail -2; \
	  echo "FAIL sram-gate-proof: status $$status after $$seconds s, log in $(CHECK_DIR)/sram_gate_proof.log"; exit 1; \
	fi

# each bad copy in tests/cases must fail at the check that its first line names
sram-gate-proof-selftest:
	@test -n "$(SRAM_GATE_CASES)" || (echo "FAIL sram-gate-proof-selftest: no case in tests/cases"; exit 1)
	@failed=0; \
	for case in $(SRAM_GATE_CASES); do \
	  name=$$(basename $$case .patch); \
	  work=$(CHECK_DIR)/sram_gate/$$name; \
	  expected=$$(sed -n 's/^fails: //p' $$case | head -1); \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  if [ -z "$$expected" ] || ! (cd $$work && patch -s -p1 < $(CURDIR)/$$case); then \
	    echo "FAIL $$name: no failure named or the patch does not apply"; failed=1; continue; \
	  fi; \
	  if $(call sram_gate_run,$$work/rtl,$$work/proof.log); then \
	    echo "FAIL $$name: the proof passed"; failed=1; continue; \
	  fi; \
	  awk '/^sram gate check: /{block = ""} {block = block $$0 "\n"} END {printf "%s", block}' $$work/proof.log \
	    | tr -s ' ' > $$work/last_check.log; \
	  if grep -q '^ERROR' $$work/last_check.log && grep -q -F -- "$$expected" $$work/last_check.log; then \
	    echo "PASS $$name: $$(head -1 $$work/last_check.log) fails"; \
	    grep -E '^ERROR|^ 1 \\' $$work/last_check.log | sed 's/^ 1 /  /;s/^ERROR/  ERROR/'; \
	  else \
	    echo "FAIL $$name: did not fail at '$$expected'"; tail -2 $$work/last_check.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
