# KINDERSLEY-TLB build

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all
all: sim

include tools/tools.mk
include $(wildcard tb/tb.mk formal/formal.mk flow/flow.mk signoff/signoff.mk scripts/scripts.mk)
