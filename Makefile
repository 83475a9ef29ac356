# Visalia-CQ build: RTL checks, models, flow per level, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := home_bank post_engine visalia_cq
BUILD := build

-include tools/*.mk
-include mk/*.mk

help:
	@echo "targets: ci (the test command), model, synth, place, route-LEVEL, handoff, checks, signoff"
.PHONY: help
