# ==========================================================================
# Makefile
# Build, test and sign-off targets of Mothallah-BBRX
# ==========================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all cases model-check bench bench-top bench-stream early latency xcheck ci signoff views clean

all: bench

# --------------------------------------------------------------------------
# Reference model and test vectors
# --------------------------------------------------------------------------

cases:
	$(PYTHON) -m model.gen_cases

model-check:
	$(PYTHON) -m model.check_decoder

# --------------------------------------------------------------------------
# Function: the sign-off command's bench groups at both levels
# --------------------------------------------------------------------------

bench: bench-stream bench-top

bench-stream:
	$(SIGNOFF) run signoff/bbrx_stream.toml --only lock,design,bench --out build/signoff_bench/bbrx_stream

bench-top:
	$(SIGNOFF) run signoff/bbrx_top.toml --only lock,design,bench --out build/signoff_bench/bbrx_top

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

latency:
	sh tests/latency/run.sh

xcheck:
	sh tests/xcheck/run.sh

# --------------------------------------------------------------------------
# Physical flow
# --------------------------------------------------------------------------

-include flow/flow.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	sh .ci/run

clean:
	rm -rf build/signoff_bench build/ci
