# ==========================================================================
# backend.mk
# Partition back end: clock tree to GDS, views and sign-off
# ==========================================================================

# Included after flow.mk, whose flow_stage, stamp, FLOW_THREADS,
# STREAM_SETTINGS and STREAM_SIGNOFF it uses

.PHONY: stream-cts stream-grt stream-route stream-final stream-gds stream-handoff stream-eco \
        stream-clock-report stream-slvt stream-backend stream-signoff

STREAM_BUILD   = build/stream
STREAM_FINAL   = $(STREAM_BUILD)/final
ASAP7_DIR      = $(FLOW_HOME)/platforms/asap7
CLOCK_CORNERS ?= SS FF

# ==========================================================================
# Stages, each one openroad session that saves its database
# ==========================================================================

$(STREAM_BUILD)/5_cts.odb: $(STREAM_BUILD)/4_place.odb \
                           $(call stamp,stream_5_cts_odb,flow/scripts/stream_cts.tcl flow/scripts/region_members.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,5_cts,stream_cts)

$(STREAM_BUILD)/6_grt.odb: $(STREAM_BUILD)/5_cts.odb \
                           $(call stamp,stream_6_grt_odb,flow/scripts/stream_grt.tcl flow/scripts/region_members.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,6_grt,stream_grt)

$(STREAM_BUILD)/6_route.odb: $(STREAM_BUILD)/6_grt.odb \
                             $(call stamp,stream_6_route_odb,flow/scripts/stream_route.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,6_route,stream_route)

# The ECO stage works on the routed database with its extracted parasitics
# and writes its own copy, which the final stage reads when it exists
$(STREAM_BUILD)/6_route.spef: $(STREAM_BUILD)/6_route.odb $(call stamp,stream_6_route_spef,flow/scripts/stream_extract.tcl)
	$(call flow_stage,stream,6_extract,stream_extract,FLOW_DATABASE=6_route.odb FLOW_OUTPUT=6_route.spef)

$(STREAM_BUILD)/6_eco.odb: $(STREAM_BUILD)/6_route.odb $(STREAM_BUILD)/6_route.spef \
                           $(call stamp,stream_6_eco_odb,flow/scripts/stream_eco.tcl flow/scripts/eco_apply.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,6_eco,stream_eco)
	$(call flow_stage,stream,6_eco_apply,eco_apply)

# Long nets that stay over the slew limit after the swaps get a buffer at
# their far loads, and every net is routed again from its global route
$(STREAM_BUILD)/6_buffer.odb: $(STREAM_BUILD)/6_eco.odb $(STREAM_BUILD)/6_route.spef \
                              $(call stamp,stream_6_buffer_odb,flow/scripts/stream_eco_buffer.tcl flow/scripts/region_members.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,6_buffer,stream_eco_buffer)

# The new route moves the setup slack by a few picoseconds either way, so a
# second round of Vt swaps, on the buffer stage's extracted database, takes
# the last misses. Its swaps keep every wire, as the first round's do.
$(STREAM_BUILD)/6_buffer.spef: $(STREAM_BUILD)/6_buffer.odb $(call stamp,stream_6_buffer_spef,flow/scripts/stream_extract.tcl)
	$(call flow_stage,stream,6_buffer_extract,stream_extract,FLOW_DATABASE=6_buffer.odb FLOW_OUTPUT=6_buffer.spef)

$(STREAM_BUILD)/6_swap.odb: $(STREAM_BUILD)/6_buffer.odb $(STREAM_BUILD)/6_buffer.spef \
                            $(call stamp,stream_6_swap_odb,flow/scripts/stream_eco.tcl flow/scripts/eco_apply.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,6_swap,stream_eco,FLOW_DATABASE=6_buffer.odb ECO_SWAPS=6_swap_swaps.txt)
	$(call flow_stage,stream,6_swap_apply,eco_apply,FLOW_DATABASE=6_buffer.odb ECO_SWAPS=6_swap_swaps.txt FLOW_OUTPUT=6_swap.odb)

STREAM_ROUTED = $(STREAM_BUILD)/6_swap.odb

$(STREAM_FINAL)/final.odb: $(STREAM_ROUTED) \
                            $(call stamp,stream_final_odb,flow/scripts/stream_final.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,7_final,stream_final,FLOW_DATABASE=$(notdir $(STREAM_ROUTED)))

# ==========================================================================
# GDS
# ==========================================================================

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there; from elsewhere the GDS would lose its vias with only a
# warning. Cells stay instances of the kit's GDS.
STREAM_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS_CELLS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STREAM_FINAL)/final.gds: $(STREAM_FINAL)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(STREAM_FINAL)/klayout.lyt --reference-dir $(STREAM_FINAL) --lef-files $(STREAM_LEFS)
	$(KLAYOUT) -zz -rd design_name=bbrx_stream -rd in_def=$(STREAM_FINAL)/final.def \
	  -rd in_files="$(STREAM_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(STREAM_FINAL)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STREAM_BUILD)/logs/7_gds.log
	! grep -q '\[ERROR\]' $(STREAM_BUILD)/logs/7_gds.log

# ==========================================================================
# Views for the top, one openroad session per corner
# ==========================================================================

# A view is copied in only when its content changed, so that the top's
# floorplan, which depends on the LEF by date, is not rebuilt for nothing

$(STREAM_BUILD)/views/bbrx_stream_TT.spef: $(STREAM_FINAL)/final.odb \
                                           $(call stamp,stream_handoff,flow/scripts/stream_handoff.tcl flow/scripts/model_ocv.tcl flow/stream/view_clocks.tcl $(STREAM_SETTINGS))
	rm -rf $(STREAM_BUILD)/views_new
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=views_new $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	    -log $(STREAM_BUILD)/logs/8_handoff_$$corner.log flow/scripts/stream_handoff.tcl || exit 1; \
	done
	mkdir -p $(STREAM_BUILD)/views
	for view in $(STREAM_BUILD)/views_new/*; do \
	  cmp -s $$view $(STREAM_BUILD)/views/$$(basename $$view) || cp $$view $(STREAM_BUILD)/views/; \
	done
	touch $@

# ==========================================================================
# Reports
# ==========================================================================

# Skew and insertion per clock, after the tree or on any later database
# (FLOW_DATABASE=final/final.odb)
stream-clock-report: $(STREAM_BUILD)/5_cts.odb
	for corner in $(CLOCK_CORNERS); do \
	  FLOW_LEVEL=stream CLOCK_CORNER=$$corner $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	    -log $(STREAM_BUILD)/logs/clock_report_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

stream-slvt: $(STREAM_FINAL)/final.odb
	FLOW_LEVEL=stream $(OPENROAD) -no_init -no_splash -exit \
	  -log $(STREAM_BUILD)/logs/slvt_share.log scripts/slvt_share.tcl

# Cells by unit for the layout picture of a stage. Tree buffers carry the
# escaped name of the gated net they drive, so they are grouped as one unit.
stream-image-%: $(STREAM_BUILD)/%.odb
	mkdir -p $(STREAM_BUILD)/images/$(dir $*)
	$(call flow_stage,stream,image_$(notdir $*),layout_image,FLOW_DATABASE=$*.odb)
	sed -i -E 's/^cell (clkbuf|clkload|delaybuf)[^ ]* /cell clock_tree /' $(STREAM_BUILD)/images/$*_cells.txt
	$(KLAYOUT) -b -r flow/scripts/layout_image.py -rd cells=$(STREAM_BUILD)/images/$*_cells.txt \
	  -rd image=$(STREAM_BUILD)/images/$(notdir $*).png

# ==========================================================================
# Targets
# ==========================================================================

stream-cts: $(STREAM_BUILD)/5_cts.odb stream-clock-report
stream-grt: $(STREAM_BUILD)/6_grt.odb
stream-route: $(STREAM_BUILD)/6_route.odb
stream-eco: $(STREAM_BUILD)/6_swap.odb
stream-final: $(STREAM_FINAL)/final.odb
stream-gds: $(STREAM_FINAL)/final.gds
stream-handoff: $(STREAM_BUILD)/views/bbrx_stream_TT.spef

stream-backend: stream-gds stream-handoff stream-slvt

# The full sign-off run takes long: start it in the background
stream-signoff: stream-gds
	$(SIGNOFF) run $(STREAM_SIGNOFF) -j $(FLOW_THREADS) --out $(STREAM_BUILD)/signoff_full
