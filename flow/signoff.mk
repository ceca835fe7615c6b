# ==========================================================================
# signoff.mk
# Full rebuild to GDS, sign-off runs and own checks
# ==========================================================================

# Included after flow.mk and backend.mk. Each step runs to its end whatever
# the others gave; a step's log is in build/own and its verdict a line of
# build/own/summary.txt. The target fails when any step failed.

.PHONY: signoff own-checks signoff-stream-release signoff-top-build signoff-top-release signoff-handoff \
        signoff-top signoff-top-checks

OWN_DIR = build/own

# Step name and command; the command's exit status is the verdict
define own_step
	@echo "== $(1)"
	@if ( $(2) ) > $(OWN_DIR)/$(1).log 2>&1; then \
	  echo "PASS  $(1)" | tee -a $(OWN_DIR)/summary.txt; \
	else \
	  echo "FAIL  $(1)   (see $(OWN_DIR)/$(1).log)" | tee -a $(OWN_DIR)/summary.txt; \
	fi
endef

SUB_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(FLOW_THREADS)

# Release runs judge the recorded builds again with the release bars. Each
# has its own folder, so that the recorded run's reports stay, and runs
# beside a build or the own checks at half the threads.
RELEASE_DIR     = build/signoff_release
RELEASE_THREADS = 4

signoff:
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	date -u +%s > $(OWN_DIR)/start_time
	$(call own_step,stream_build,$(SUB_MAKE) stream-gds stream-handoff)
	$(call own_step,stream_signoff,$(SIGNOFF) run $(STREAM_SIGNOFF) --record -j $(FLOW_THREADS))
	-$(SUB_MAKE) -j 2 signoff-stream-release signoff-top-build
	$(SUB_MAKE) signoff-top-checks
	date -u +%s > $(OWN_DIR)/end_time
	@! grep -q '^FAIL' $(OWN_DIR)/summary.txt

# The top's part alone, on a partition that make signoff has built and
# signed off, appending to the same summary
signoff-top:
	mkdir -p $(OWN_DIR)
	$(SUB_MAKE) signoff-top-build
	$(SUB_MAKE) signoff-top-checks
	date -u +%s > $(OWN_DIR)/end_time
	@! grep -q '^FAIL' $(OWN_DIR)/summary.txt

signoff-top-checks:
	$(call own_step,top_signoff,$(SIGNOFF) run $(TOP_SIGNOFF) --record -j $(FLOW_THREADS))
	-$(SUB_MAKE) -j 3 signoff-top-release signoff-handoff own-checks OWN_APPEND=1

signoff-stream-release:
	$(call own_step,stream_release,$(SIGNOFF) run $(STREAM_SIGNOFF) --release -j $(RELEASE_THREADS) --out $(RELEASE_DIR)/bbrx_stream)

signoff-top-build:
	$(call own_step,top_build,$(SUB_MAKE) top-gds)

signoff-handoff:
	$(call own_step,handoff,$(SUB_MAKE) handoff)
	$(call own_step,check_views,$(SUB_MAKE) check-views)

signoff-top-release:
	$(call own_step,top_release,$(SIGNOFF) run $(TOP_SIGNOFF) --release -j $(RELEASE_THREADS) --out $(RELEASE_DIR)/bbrx_top)

# The project's own checks on the final databases of both levels
own-checks:
	$(if $(OWN_APPEND),,rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR))
	$(call own_step,scan_stream,bash tests/scan/run.sh stream build/stream/final/final.odb)
	$(call own_step,scan_top,bash tests/scan/run.sh top build/top/final/final.odb build/stream/final/final.odb)
	$(call own_step,reset_xcheck,bash tests/xcheck/run.sh)
	$(call own_step,latency,bash tests/latency/run.sh)
	$(call own_step,gray_skew,$(SUB_MAKE) gray-skew-final)
	$(call own_step,slvt_stream,$(SUB_MAKE) stream-slvt)
	$(call own_step,slvt_top,$(SUB_MAKE) top-slvt)
	$(call own_step,floorplan_stream,$(SUB_MAKE) stream-check)
	$(call own_step,floorplan_top,$(SUB_MAKE) top-check)
	$(call own_step,clock_stream,$(SUB_MAKE) stream-clock-report-final)
	$(call own_step,clock_hierarchy,$(SUB_MAKE) clock-hierarchy)
	$(call own_step,flat_timing,$(SUB_MAKE) flat-timing)
	$(call own_step,view_timing,$(SUB_MAKE) view-timing)
	@! grep -q '^FAIL' $(OWN_DIR)/summary.txt

# ==========================================================================
# Own checks on final databases
# ==========================================================================

.PHONY: gray-skew-final stream-clock-report-final top-slvt

gray-skew-final: $(STREAM_FINAL)/final.odb
	FLOW_LEVEL=stream FLOW_DATABASE=final/final.odb $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log build/stream/logs/gray_skew_final.log scripts/gray_skew.tcl

stream-clock-report-final: $(STREAM_FINAL)/final.odb
	for corner in $(CLOCK_CORNERS); do \
	  FLOW_LEVEL=stream FLOW_DATABASE=final/final.odb CLOCK_CORNER=$$corner $(OPENROAD) -threads $(FLOW_THREADS) \
	    -no_init -no_splash -exit -log build/stream/logs/clock_report_final_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

top-slvt: build/top/final/final.odb
	FLOW_LEVEL=top $(OPENROAD) -no_init -no_splash -exit \
	  -log build/top/logs/slvt_share.log scripts/slvt_share.tcl
