# ==========================================================================
# top_backend.mk
# Top back end: placement repair to GDS
# ==========================================================================

# Included after flow.mk and backend.mk, whose flow_stage, stamp,
# TOP_SETTINGS, ASAP7_DIR, STREAM_LEFS and STREAM_GDS_CELLS it uses

.PHONY: top-repair top-cts top-grt top-route top-eco top-final top-gds top-backend

TOP_BUILD = build/top
TOP_FINAL = $(TOP_BUILD)/final

# Scripts that every stage from the tree on sources. The repair writes no
# clock report, so its stamp leaves the report out.
TOP_BACKEND_COMMON = flow/scripts/fence_members.tcl flow/scripts/top_clock_report.tcl flow/scripts/partition_pin_buffers.tcl $(TOP_SETTINGS)

# ==========================================================================
# Stages, each one openroad session that saves its database
# ==========================================================================

$(TOP_BUILD)/4_repair.odb: $(TOP_BUILD)/4_place.odb \
                           $(call stamp,top_4_repair_odb,flow/scripts/top_place_repair.tcl flow/scripts/fence_members.tcl flow/scripts/partition_pin_buffers.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,4_repair,top_place_repair)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_repair.odb \
                        $(call stamp,top_5_cts_odb,flow/scripts/top_cts.tcl $(TOP_BACKEND_COMMON))
	$(call flow_stage,top,5_cts,top_cts)

$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/5_cts.odb \
                        $(call stamp,top_6_grt_odb,flow/scripts/top_grt.tcl $(TOP_BACKEND_COMMON))
	$(call flow_stage,top,6_grt,top_grt)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_grt.odb \
                          $(call stamp,top_6_route_odb,flow/scripts/top_route.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,6_route,top_route)

# Vt-swap ECO on the routed database with its extracted parasitics: swaps
# of the same size, found in one session (stream_eco.tcl) and applied in
# another (eco_apply.tcl), which serve both levels. The top's build does
# not run it; make top-eco runs it on a routed top.
$(TOP_BUILD)/6_route.spef: $(TOP_BUILD)/6_route.odb $(call stamp,top_6_route_spef,flow/scripts/top_extract.tcl)
	$(call flow_stage,top,6_extract,top_extract,FLOW_DATABASE=6_route.odb FLOW_OUTPUT=6_route.spef)

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef \
                        $(call stamp,top_6_eco_odb,flow/scripts/stream_eco.tcl flow/scripts/eco_apply.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,6_eco,stream_eco)
	$(call flow_stage,top,6_eco_apply,eco_apply)

$(TOP_FINAL)/final.odb: $(TOP_BUILD)/6_route.odb \
                        $(call stamp,top_final_odb,flow/scripts/top_final.tcl $(TOP_BACKEND_COMMON))
	$(call flow_stage,top,7_final,top_final,FLOW_DATABASE=6_route.odb)

# ==========================================================================
# GDS
# ==========================================================================

# The partition comes in as its own GDS, and the register-file macro, which
# has no layout in the kit, stays an empty cell of its LEF. The technology
# file is written beside the DEF, whose folder its LEF paths count from.
TOP_LEFS = $(STREAM_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef build/stream/views/bbrx_stream.lef
TOP_GDS_INPUTS = $(STREAM_GDS_CELLS) build/stream/final/final.gds

$(TOP_FINAL)/final.gds: $(TOP_FINAL)/final.odb build/stream/final/final.gds flow/scripts/top_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --reference-dir $(TOP_FINAL) --lef-files $(TOP_LEFS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=bbrx_top -rd in_def=$(TOP_FINAL)/final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd out_file=$@ \
	  -r flow/scripts/top_gds.py > $(TOP_BUILD)/logs/7_gds.log 2>&1 || { cat $(TOP_BUILD)/logs/7_gds.log; exit 1; }
	cat $(TOP_BUILD)/logs/7_gds.log

# ==========================================================================
# Layout pictures
# ==========================================================================

# Tree and trunk buffers are drawn as one unit
top-image-%: $(TOP_BUILD)/%.odb
	mkdir -p $(TOP_BUILD)/images/$(dir $*)
	$(call flow_stage,top,image_$(notdir $*),layout_image,FLOW_DATABASE=$*.odb)
	sed -i -E 's/^cell (clkbuf|clkload|delaybuf|clock_trunk|clock_delay)[^ ]* /cell clock_tree /' $(TOP_BUILD)/images/$*_cells.txt
	$(KLAYOUT) -b -r flow/scripts/layout_image.py -rd cells=$(TOP_BUILD)/images/$*_cells.txt \
	  -rd image=$(TOP_BUILD)/images/$(notdir $*).png

# ==========================================================================
# Targets
# ==========================================================================

top-repair: $(TOP_BUILD)/4_repair.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-final: $(TOP_FINAL)/final.odb
top-gds: $(TOP_FINAL)/final.gds

top-backend: top-gds
