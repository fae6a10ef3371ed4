# Sneezeweed-LTL build
# Every result is rebuilt from committed files; build/ holds all outputs.

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test signoff clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
