# Bonette-TRU build: RTL to placed and routed layout, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include tools/bench.mk
-include flow/lane.mk
-include flow/top.mk
-include model/model.mk

.PHONY: help
help:
	@echo "lane:  make lane-synth | lane-floorplan | lane-abstract | lane-place | lane-early"
	@echo "top:   make top-place | ..."
	@echo "bench: make bench | xcheck;  models: make model"
