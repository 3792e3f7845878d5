# tool commands and their options
include tools/tools.mk

BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: signoff

help:
	@echo "targets: lint bench model synth place route gds signoff ci"

include flow/flow.mk
include tb/bench.mk
include flow/checks.mk
