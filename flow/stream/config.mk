# ==========================================================================
# config.mk
# Synthesis settings of the stream partition
# ==========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME     = bbrx_stream
export DESIGN_NICKNAME = bbrx_stream
export PLATFORM        = asap7

# Sources as the level's design description lists them
DESIGN_JSON   := $(PROJECT_DIR)/designs/bbrx_stream.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
export SDC_FILE      = $(PROJECT_DIR)/constraints/bbrx_stream.flow.sdc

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

# SLVT is dont_use here (DONT_USE_CELLS from flow.mk); left free, ABC made
# 81% of the decoder's cells SLVT against the specification's 35%
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
