# ==========================================================================
# config.mk
# Synthesis settings of the top level
# ==========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME     = bbrx_top
export DESIGN_NICKNAME = bbrx_top
export PLATFORM        = asap7

# Sources as the level's design description lists them
DESIGN_JSON   := $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
export SDC_FILE      = $(PROJECT_DIR)/constraints/bbrx_top.flow.sdc

# The partitions are hardened on their own and enter as black boxes
export SYNTH_BLACKBOXES = bbrx_stream

# The register-file macro: the platform's LEF and its typical-only Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 868
export ABC_AREA                = 0

# Adders are left to ABC instead of the kit's full-adder cells
export ADDER_MAP_FILE =

# SLVT is dont_use here (DONT_USE_CELLS from flow.mk)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The macro has no GDS of its own
export GDS_ALLOW_EMPTY = fake.*
