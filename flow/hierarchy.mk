# ==========================================================================
# hierarchy.mk
# Flat timing and clock trees across the hierarchy
# ==========================================================================

# Included after flow.mk and backend.mk. Each session is one sta run on the
# final netlists and SPEF of both levels, at one mode and corner. Every
# session runs, whatever the others gave; the target then fails unless each
# one wrote a PASS line.

.PHONY: flat-timing clock-hierarchy view-timing

STA            ?= sta
HIER_LOGS       = build/hier/logs
HIER_REPORTS    = build/hier/reports
FLAT_DATABASES  = build/stream/final/final.odb build/top/final/final.odb
FLAT_SESSIONS   = func-SS func-FF shift-SS shift-FF
CLOCK_SESSIONS  = SS FF

# Script, mode and corner of one session
define hier_session
	mkdir -p $(HIER_LOGS) $(HIER_REPORTS)
	rm -f $(HIER_REPORTS)/$(1)_$(2)_$(3).txt
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT_DIR=$(HIER_REPORTS) $(STA) -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  scripts/$(1).tcl > $(HIER_LOGS)/$(1)_$(2)_$(3).log 2>&1 || true
	@cat $(HIER_REPORTS)/$(1)_$(2)_$(3).txt 2>/dev/null || echo "$(1) $(2) $(3): no result, see $(HIER_LOGS)/$(1)_$(2)_$(3).log"
endef

# Result lines of a group of sessions; a missing line counts as a failure
define hier_summary
	@rm -f $(HIER_REPORTS)/$(1).txt
	@for session in $(2); do \
	  cat $(HIER_REPORTS)/$(1)_$$session.txt >> $(HIER_REPORTS)/$(1).txt 2>/dev/null \
	    || echo "$(1) $$session: no result" >> $(HIER_REPORTS)/$(1).txt; \
	done
	@cat $(HIER_REPORTS)/$(1).txt
	@! grep -v -q ' PASS ' $(HIER_REPORTS)/$(1).txt
endef

# ==========================================================================
# Flat timing: setup at SS and hold at FF, in both modes
# ==========================================================================

flat-timing-%: $(FLAT_DATABASES)
	$(call hier_session,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	$(call hier_summary,flat_timing,$(subst -,_,$(FLAT_SESSIONS)))

# ==========================================================================
# Clock skew and insertion across the hierarchy, mission mode
# ==========================================================================

clock-hierarchy-%: $(FLAT_DATABASES)
	$(call hier_session,clock_hierarchy,func,$*)

clock-hierarchy: $(addprefix clock-hierarchy-,$(CLOCK_SESSIONS))
	$(call hier_summary,clock_hierarchy,$(addprefix func_,$(CLOCK_SESSIONS)))

# ==========================================================================
# The top through the partition's views, against flat timing
# ==========================================================================

# Reads the pin tables that flat-timing writes, so it runs after it; a
# missing table fails the session
view-timing-%: build/top/final/final.odb
	$(call hier_session,view_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

view-timing: $(addprefix view-timing-,$(FLAT_SESSIONS))
	$(call hier_summary,view_timing,$(subst -,_,$(FLAT_SESSIONS)))
