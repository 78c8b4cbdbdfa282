# Porthcawl-NOC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

# Product
# The full-size product builds in build/, and PRODUCT=d6, the VC_DEPTH 6 derivative, in
# build/d6/. The RTL's defines come from the product's design descriptions, which must agree.
PRODUCT ?=
PRODUCT_SUFFIX := $(if $(PRODUCT),_$(PRODUCT))
BUILD := build$(if $(PRODUCT),/$(PRODUCT))
TILE_DESIGN := designs/noc_tile$(PRODUCT_SUFFIX).json
TOP_DESIGN := designs/noc_top$(PRODUCT_SUFFIX).json
RTL_DEFINES := $(shell $(PYTHON) scripts/design_defines.py $(TILE_DESIGN) $(TOP_DESIGN) || echo ERROR)
ifneq ($(filter ERROR,$(RTL_DEFINES)),)
$(error the design descriptions $(TILE_DESIGN) and $(TOP_DESIGN) give no common defines)
endif

.PHONY: all help
all: help

help:
	@echo "make model | bench | flow | signoff | ci  (see README.md)"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
