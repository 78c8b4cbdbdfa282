# Porthcawl-NOC build

SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make model | bench | flow | signoff | ci  (see README.md)"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
