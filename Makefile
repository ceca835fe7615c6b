# ==========================================================================
# Makefile
# Build, test and sign-off targets of Mothallah-BBRX
# ==========================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all cases cases-check model-check bench bench-top bench-stream latency xcheck scan-stream scan-top \
        mutant-proofs counter-carry \
        ci ci-checks ci-function-stream ci-function-top ci-flow ci-own clean

all: bench

# --------------------------------------------------------------------------
# Reference model and test vectors
# --------------------------------------------------------------------------

cases:
	$(PYTHON) -m model.gen_cases

model-check:
	$(PYTHON) -m model.check_code
	$(PYTHON) -m model.check_sync
	$(PYTHON) -m model.check_decoder

# The committed cases must be what the generator writes
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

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
	bash tests/latency/run.sh

xcheck:
	bash tests/xcheck/run.sh

scan-stream:
	bash tests/scan/run.sh stream

scan-top:
	bash tests/scan/run.sh top

# Mutant survivors: equivalence runs, and the long run of the CRC_ERRORS
# carry (about an hour)
mutant-proofs:
	bash formal/run.sh

counter-carry:
	bash tests/counters/run.sh

# --------------------------------------------------------------------------
# Physical flow
# --------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include flow/signoff.mk
-include flow/hierarchy.mk
-include flow/handoff.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	sh .ci/run

# The parts run side by side: the sign-off command's function groups with
# mutants at each level, the partition's flow through placement with its
# checks and both early runs, and the project's own short checks
ci-checks:
	$(MAKE) -j4 --output-sync=target ci-function-stream ci-function-top ci-flow ci-own

ci-function-stream:
	$(SIGNOFF) run signoff/bbrx_stream.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bbrx_stream

ci-function-top:
	$(SIGNOFF) run signoff/bbrx_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bbrx_top

ci-flow:
	$(MAKE) stream-ci FLOW_THREADS=6
	$(MAKE) top-early FLOW_THREADS=4

ci-own: model-check cases-check latency

clean:
	rm -rf build/signoff_bench build/ci
