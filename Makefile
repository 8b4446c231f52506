# ----------------------------------------------------------------------------
# Makefile                                     Causeway-SFL build entry points
# ----------------------------------------------------------------------------
.DEFAULT_GOAL := help

BUILD ?= build

help:
	@echo "targets: model bench synth place signoff views clean"

include $(wildcard mk/*.mk)

.PHONY: help
