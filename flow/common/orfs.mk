# OpenROAD-flow-scripts, called one stage at a time

ifndef FLOW_HOME
$(error FLOW_HOME must point to OpenROAD-flow-scripts/flow)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

# The platform sets DONT_USE_CELLS itself, so ours must come on the command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,CONFIG,WORK) runs ORFS targets for one design with its work folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ORFS_DONT_USE)'
