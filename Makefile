# Pleione-ER build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

.PHONY: all help
all: help

help:
	@echo "targets: model bench mutants synth place signoff check-floorplan"

# parts of the build, one file each
-include mk/*.mk
