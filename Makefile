# Visalia-CQ build: RTL checks, models, flow per level, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := home_bank post_engine visalia_cq
BUILD := build

-include tools/*.mk
-include mk/*.mk

help:
	@echo "targets: model test synth place signoff"
.PHONY: help
