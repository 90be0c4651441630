# Place and route tool for the stock flow
export OPENROAD_EXE := $(shell command -v laypnr)

ifeq ($(OPENROAD_EXE),)
$(error laypnr is not on PATH)
endif

# Router hooks that use laypnr's own commands; a level's configuration names the variable
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BUS_ROUTING_TCL := $(TOOLS_DIR)/bus_routing.tcl
