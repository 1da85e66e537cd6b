# Halo import unit: build, flow and checks

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include model/murphi/model.mk

.PHONY: all
all:
