# Halo import unit: build, flow and checks

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk

.PHONY: all
all:
