# ----------------------------------------------------------------------------
# Makefile   Bainbridge-TCON build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
IHP      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD    := build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: see mk/*.mk"
