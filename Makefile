NUM_THREADS ?= 8
BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
CLOCK_PERIOD_PS ?= 813.8
PYTHON_EXE ?= python3

export NUM_THREADS BUILD_ROOT FLOW_HOME CLOCK_PERIOD_PS PYTHON_EXE
export FLOW_ROOT := flow

# A cap on the router's repair passes, for a quick run that leaves violations
ifdef ROUTE_ITERATIONS
export ROUTE_ITERATIONS
endif
export TMPDIR := /tmp

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all FORCE

all: channel

# CI: the sign-off groups that need no layout, and the partition through global placement with its early check
.PHONY: ci ci-bench
ci: ci-bench channel-early-global

ci-bench:
	signoff run signoff/dpd_top.toml --only lock,design,bench

include flow/common/common.mk
include flow/channel/channel.mk
include flow/top/top.mk
include flow/eco/eco1.mk
include ci.mk
include signoff.mk
include $(sort $(wildcard scripts/*.mk))
