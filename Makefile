# Funicular-LSU build
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# runs repeat exactly at a fixed thread count
THREADS ?= 4
export THREADS

# installed tools
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: sim model platform synth place signoff test"
