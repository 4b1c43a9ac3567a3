# build results go under build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8

.PHONY: all ci ci-bench ci-layout ci-top clean signoff FORCE

all: place

# content sums: a stage lists the sums of its inputs, and a sum is rewritten only when the content
# changes, so that a stage reruns on new content, not on a new date; a result's sum is named
# relative to the build folder, so that the same results reached by another path are not redone;
# each writer has a temporary file of its own, since two makes may check one sum at once
SUMS := $(BUILD)/sums
sum = $(foreach file,$(1),$(SUMS)/$(patsubst $(BUILD)/%,build/%,$(file)).sum)

define write_sum
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; sha256sum < $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

$(SUMS)/build/%.sum: $(BUILD)/% FORCE
	$(call write_sum,$<)

$(SUMS)/%.sum: FORCE
	$(call write_sum,$*)

FORCE:

# no file is intermediate: results and sums are kept, and each stage is judged by its sums alone;
# .SECONDARY without prerequisites made every file intermediate, and make then judged a stage by the
# dates of the files behind its sums (a top build after the partition's reran the partition's synthesis)
.NOTINTERMEDIATE:

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/scan.mk
-include flow/channel.mk
-include flow/top.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/layout_checks.mk
-include scripts/timing_checks.mk

# continuous integration: the locked limits, design descriptions, benches, coverage and
# mutants of both levels, the SRAM clock gate proof, the partition through placement with its
# equivalence proof, early sign-off and floorplan check, and the top's early sign-off on its placed layout
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-bench > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$bench; bench_status=$$?; cat $(BUILD)/ci-bench.log; \
	test $$layout -eq 0 && test $$bench_status -eq 0

# the layout half of continuous integration, beside the benches, which share no result with it
ci-layout: sram-gate-proof sram-gate-proof-selftest ci-channel check-floorplan-selftest ci-top

# seven cores for the benches and mutants, eight threads for the layout half beside them
SIGNOFF_CORES ?= 7

ci-bench:
	signoff run signoff/rra_channel.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/channel
	signoff run signoff/rra_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top

# on the placed top, whose own scan chains carry the paths that the scan inputs' bounds cover in the
# functional mode; the partitions' scan pins have shift-mode arcs alone, and tclk is held low there
ci-top: views $(BUILD)/top/placed.def
	signoff run signoff/rra_top.toml --early $(BUILD)/top/placed.def --out $(BUILD)/ci/top_early

clean:
	rm -rf $(BUILD)/*

# every level from the sources to GDS, sign-off of the partition beside the top's build, then the
# top's sign-off, which reads the partition's report, and the project's own checks; a level is
# signed off only when its run ends in SIGNOFF PASS
SIGNOFF_LOG := $(BUILD)/signoff.log

# options for both sign-off runs: SIGNOFF_ARGS=--record renews the record of figures in
# runs/signoff.csv in place of comparing with it; SIGNOFF_ARGS=--release makes both runs release
# runs, with the lock check, no open item allowed and the record compared
SIGNOFF_ARGS ?=

signoff:
	@mkdir -p $(BUILD)
	@: > $(SIGNOFF_LOG)
	@status=0; \
	run() { \
	  name=$$1; shift; \
	  if "$$@" > $(BUILD)/signoff_$$name.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-16s %s\n' "$$name" "$$result" | tee -a $(SIGNOFF_LOG); \
	}; \
	verdict() { \
	  name=$$1; log=$$2; \
	  line=$$(grep -E '^SIGNOFF ' $$log | tail -1); \
	  case "$$line" in "SIGNOFF PASS"|"SIGNOFF PASS "*) result=PASS ;; *) result="FAIL ($${line:-no verdict})"; status=1 ;; esac; \
	  printf '%-16s %s\n' "$$name" "$$result" | tee -a $(SIGNOFF_LOG); \
	}; \
	run channel-build $(MAKE) --no-print-directory views gds-channel; \
	run channel-run $(MAKE) --no-print-directory signoff-channel & \
	run top-build $(MAKE) --no-print-directory top-gds; \
	wait; \
	grep -q 'channel-run *PASS' $(SIGNOFF_LOG) || status=1; \
	verdict channel $(BUILD)/signoff_channel-run.log; \
	run top-run $(MAKE) --no-print-directory top-signoff; \
	verdict top $(BUILD)/signoff_top-run.log; \
	run flat-timing $(MAKE) --no-print-directory flat-timing; \
	run gray-spread $(MAKE) --no-print-directory gray-spread LEVEL=top; \
	run layout-checks $(MAKE) --no-print-directory layout-checks; \
	run floorplan $(MAKE) --no-print-directory check-floorplan; \
	run scan-sim $(MAKE) --no-print-directory scan-sim; \
	run xcheck $(MAKE) --no-print-directory xcheck; \
	run sram-gate $(MAKE) --no-print-directory sram-gate-proof; \
	run sram-gate-self $(MAKE) --no-print-directory sram-gate-proof-selftest; \
	exit $$status
