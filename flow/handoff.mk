# ==========================================================================
# handoff.mk
# Hand-off views of both levels and their check
# ==========================================================================

# Included after flow.mk, backend.mk and top_backend.mk, whose OPENROAD,
# KLAYOUT and STA it uses.
#
# The final databases, GDS, netlists, SPEF and the partition's views are
# named by absolute path, so that make takes them by date but never runs
# the stages that build them: make handoff only reads the builds, and make
# signoff builds both levels before it.

.PHONY: handoff check-views check-views-clean

HANDOFF_DIR     = build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LOGS    = $(HANDOFF_DIR)/logs
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
STA            ?= sta

BUILT_STREAM  = $(CURDIR)/build/stream/final
BUILT_TOP     = $(CURDIR)/build/top/final
BUILT_VIEWS   = $(CURDIR)/build/stream/views
STREAM_OUT    = $(HANDOFF_DIR)/bbrx_stream
TOP_OUT       = $(HANDOFF_DIR)/bbrx_top
CORNERS       = SS TT FF
MODES         = func shift

# ==========================================================================
# Partition: its own views, netlists and SDC
# ==========================================================================

$(STREAM_OUT)/bbrx_stream.gds: $(BUILT_STREAM)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(STREAM_OUT)/bbrx_stream.lef: $(BUILT_VIEWS)/bbrx_stream.lef
	mkdir -p $(@D)
	cp $< $@

$(STREAM_OUT)/bbrx_stream_%.lib: $(BUILT_VIEWS)/bbrx_stream_%.lib
	mkdir -p $(@D)
	cp $< $@

$(STREAM_OUT)/bbrx_stream_%.spef: $(BUILT_VIEWS)/bbrx_stream_%.spef
	mkdir -p $(@D)
	cp $< $@

# ==========================================================================
# Top: GDS, abstract, SPEF and timing models
# ==========================================================================

# The top's GDS must hold the partition's layout four times, and the
# SRAMs as empty cells (the kit's register file has no layout)
$(TOP_OUT)/bbrx_top.gds: $(BUILT_TOP)/final.gds $(BUILT_STREAM)/final.gds flow/scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_REPORTS)
	$(KLAYOUT) -b -r flow/scripts/handoff_gds.py -rd top_gds=$(BUILT_TOP)/final.gds \
	  -rd stream_gds=$(BUILT_STREAM)/final.gds -rd report=$(HANDOFF_REPORTS)/gds.rpt
	cp $(BUILT_TOP)/final.gds $@

# The kit has one set of extraction rules, so every corner's SPEF holds
# the same values
$(TOP_OUT)/bbrx_top_%.spef: $(BUILT_TOP)/final.spef
	mkdir -p $(@D)
	cp $< $@

# One OpenSTA session a corner on both levels' netlists and SPEF
$(TOP_OUT)/bbrx_top_%.lib: $(BUILT_TOP)/final.v $(BUILT_TOP)/final.spef $(BUILT_STREAM)/final.v $(BUILT_STREAM)/final.spef \
                           flow/scripts/top_views.tcl flow/scripts/model_ocv.tcl flow/scripts/gate_liberty.tcl \
                           constraints/bbrx_top.flow.sdc constraints/bbrx_top.func.sdc
	mkdir -p $(HANDOFF_LOGS)
	VIEW_CORNER=$* VIEW_DIR=$(TOP_OUT) VIEW_REPORT_DIR=$(HANDOFF_REPORTS) \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/top_views.tcl \
	  > $(HANDOFF_LOGS)/top_views_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/top_views_$*.log; exit 1; }
	grep '^derate_timing_model' $(HANDOFF_LOGS)/top_views_$*.log

# ==========================================================================
# Both levels: netlists, abstract and stand-alone SDC
# ==========================================================================

$(STREAM_OUT)/bbrx_stream.v: $(BUILT_STREAM)/final.odb flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	FLOW_LEVEL=stream VIEW_DIR=$(STREAM_OUT) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
	  -log $(HANDOFF_LOGS)/abstract_stream.log flow/scripts/handoff_abstract.tcl

$(TOP_OUT)/bbrx_top.v: $(BUILT_TOP)/final.odb flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	FLOW_LEVEL=top VIEW_DIR=$(TOP_OUT) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
	  -log $(HANDOFF_LOGS)/abstract_top.log flow/scripts/handoff_abstract.tcl

$(STREAM_OUT)/bbrx_stream_physical.v: $(STREAM_OUT)/bbrx_stream.v
	test -s $@

$(TOP_OUT)/bbrx_top_physical.v $(TOP_OUT)/bbrx_top.lef: $(TOP_OUT)/bbrx_top.v
	test -s $@

# Each mode SDC resolved on the final database of its level, with the
# partition's views of that database at the top
define handoff_sdc_rule
$(HANDOFF_DIR)/$(2)/$(2).$(3).sdc: $(BUILT_$(4))/final.odb $(BUILT_$(4))/final.spef constraints/$(2).$(3).sdc \
                                   flow/scripts/handoff_sdc.tcl flow/scripts/gate_liberty.tcl \
                                   $(if $(filter top,$(1)),$(foreach corner,$(CORNERS),$(BUILT_VIEWS)/bbrx_stream_$(corner).lib))
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	FLOW_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_SDC=$$@ HANDOFF_WORK=$(HANDOFF_REPORTS) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash \
	  -exit -log $(HANDOFF_LOGS)/sdc_$(1)_$(3).log flow/scripts/handoff_sdc.tcl
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,stream,bbrx_stream,$(mode),STREAM)))
$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,top,bbrx_top,$(mode),TOP)))

# ==========================================================================
# Every view, with a list of what it holds
# ==========================================================================

level_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
              $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v \
              $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
              $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)

HANDOFF_VIEWS = $(call level_views,bbrx_stream) $(call level_views,bbrx_top)

$(HANDOFF_DIR)/views.txt: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > views.txt
	cat $@

handoff: $(HANDOFF_DIR)/views.txt

# ==========================================================================
# View check
# ==========================================================================

# Each delivered SDC against its mode SDC at SS (setup) and FF (hold), the
# top's SS model against flat timing on the port groups, and the views'
# structure. Every session runs, whatever the others gave; the last step
# then fails unless each one passed and every figure is within the bound.
VIEW_CHECK_DIR      = $(HANDOFF_DIR)/check
VIEW_SDC_SESSIONS   = $(foreach level,stream top,$(foreach mode,$(MODES),$(foreach corner,SS FF,\
                        $(foreach kind,mode handoff,$(level)-$(mode)-$(corner)-$(kind)))))

define view_session
	mkdir -p $(VIEW_CHECK_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) $(1) $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_views.tcl \
	  > $(VIEW_CHECK_DIR)/logs/$(2).log 2>&1 || true
endef

# Results of an earlier check are removed first, so that a session that
# stops early leaves no result to be read
check-views-clean:
	rm -f $(VIEW_CHECK_DIR)/*.txt $(VIEW_CHECK_DIR)/*.groups $(VIEW_CHECK_DIR)/*.rpt

check-views-sdc-%: $(HANDOFF_DIR)/views.txt | check-views-clean
	$(call view_session,VIEW_CHECK=sdc VIEW_LEVEL=$(word 1,$(subst -, ,$*)) VIEW_MODE=$(word 2,$(subst -, ,$*)) \
	  VIEW_CORNER=$(word 3,$(subst -, ,$*)) VIEW_SDC=$(word 4,$(subst -, ,$*)),sdc_$*)

check-views-files-%: $(HANDOFF_DIR)/views.txt | check-views-clean
	$(call view_session,VIEW_CHECK=files VIEW_LEVEL=$*,files_$*)

check-views-flat: $(HANDOFF_DIR)/views.txt $(BUILT_TOP)/final.v $(BUILT_TOP)/final.spef \
                  $(BUILT_STREAM)/final.v $(BUILT_STREAM)/final.spef | check-views-clean
	$(call view_session,VIEW_CHECK=flat,port_flat)

check-views-model: check-views-flat
	$(call view_session,VIEW_CHECK=model,port_model)

check-views: $(addprefix check-views-sdc-,$(VIEW_SDC_SESSIONS)) check-views-files-stream check-views-files-top \
             check-views-model
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CHECK=compare $(STA) -no_init -no_splash -exit scripts/check_views.tcl

# ==========================================================================
# Pin table of the integration notes
# ==========================================================================

# Generated from the delivered abstract into the committed table
.PHONY: pin-table

pin-table: $(TOP_OUT)/bbrx_top.lef
	tclsh scripts/top_pin_table.tcl $< doc/integration_pins.rst 2
