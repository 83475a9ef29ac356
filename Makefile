# Visalia-CQ build: RTL checks, models, flow per level, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := home_bank post_engine visalia_cq
BUILD := build

# A0's constraints; the B0 files beside them are read only by the B0 stepping
A0_SDC := $(filter-out sdc/b0.sdc %.b0.sdc,$(wildcard sdc/*.sdc))

-include tools/*.mk
-include mk/*.mk

help:
	@echo "targets: ci (the test command), model, synth, place, route-LEVEL, handoff, checks, signoff"
.PHONY: help
