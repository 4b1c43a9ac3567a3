# build results go under build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8

.PHONY: all lint test model synth place signoff clean

all: place

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/channel.mk
-include flow/top.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
