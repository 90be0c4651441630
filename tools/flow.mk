# Place and route tool for the stock flow
export OPENROAD_EXE := $(shell command -v laypnr)

ifeq ($(OPENROAD_EXE),)
$(error laypnr is not on PATH)
endif
