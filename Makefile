# Bonette-TRU build: RTL to placed and routed layout, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include flow/lane.mk
-include flow/top.mk
-include model/model.mk

.PHONY: help
help:
	@echo "make lane-place | top-place | model | ..."
