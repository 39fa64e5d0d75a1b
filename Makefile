# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of Hambo-FDE
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 4
PYTHON  ?= python3
BUILD   := build

.DEFAULT_GOAL := help

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Overview
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make cases       regenerate the testbench cases from the reference model"
	@echo "make bench       run every testbench run in the simulator"
	@echo "make model       run the Murphi models (outside CI)"
	@echo "make base        rebuild release 1.0's layouts and compare them with its manifests"
	@echo "make synth       synthesize both levels"
	@echo "make place       floorplan and place both levels"
	@echo "make ci          what CI runs"
	@echo "make signoff     every level from a clean checkout to sign-off"
	@echo "make handoff     hand-off views, constraints and manifest of both levels"
	@echo "make gating-check    flops behind clock gates against the ungated lists"
	@echo "make hold-causes     hold buffer chains by delayed pin and launch"
	@echo "make targets         release 1.2 area and power targets of the build"
