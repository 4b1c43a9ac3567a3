# build results go under build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8

.PHONY: all ci ci-bench ci-top clean

all: place

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/scan.mk
-include flow/channel.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/layout_checks.mk

# continuous integration: the locked limits, design descriptions, benches and
# mutants of both levels, the partition through placement with its equivalence proof,
# early sign-off and floorplan check, and the top's early sign-off on its
# synthesized netlist
ci: ci-bench ci-channel check-floorplan-selftest ci-top

SIGNOFF_CORES ?= 12

ci-bench:
	signoff run signoff/rra_channel.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/ci/channel
	signoff run signoff/rra_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/ci/top

ci-top: views $(BUILD)/top/synth/synth.v
	signoff run signoff/rra_top.toml --early $(BUILD)/top/synth/synth.v --out $(BUILD)/ci/top_early

clean:
	rm -rf $(BUILD)/*
