# the layout flow runs the stock flow scripts on laypnr, which takes OpenROAD's command line
export OPENROAD_EXE ?= $(shell command -v laypnr)
