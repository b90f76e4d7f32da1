# Funicular-LSU build
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_THREADS ?= 4
export NUM_THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: sim model platform synth place signoff test"
