# ==========================================================================
# flow.mk
# Physical flow targets of the partition and the top
# ==========================================================================

FLOW_THREADS ?= 8
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
SIGNOFF      ?= signoff
PYTHON       ?= python3

# Flops with Q only (DFFHQx4) are kept out, so that every flop maps to
# DFFHQN and swaps pin for pin to an SDFH scan flop. SLVT is kept out of
# synthesis to hold its share under the specification's 35%.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Every stage is one openroad run on the level named in FLOW_LEVEL:
# level, log name, script, and any further variables of the run
define flow_stage
	mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/images
	FLOW_LEVEL=$(1) $(4) $(OPENROAD) -threads $(FLOW_THREADS) \
	  -no_init -no_splash -exit -log build/$(1)/logs/$(2).log flow/scripts/$(3).tcl
endef

FLOW_COMMON = flow/scripts/load.tcl

.PHONY: stream-synth stream-floorplan stream-place stream-timing stream-ci stream-early stream-views \
        stream-check top-synth top-floorplan top-place top-timing top-early top-check gray-skew

# ==========================================================================
# Stream partition
# ==========================================================================

# Content stamps. A checkout lays every file anew, so a stage depends on a
# stamp of its input files' content, which is rewritten only when that
# content changes; outputs among themselves still go by date.
define stamp_rule
build/stamps/$(1).sha: FORCE
	@mkdir -p build/stamps
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
stamp = $(eval $(call stamp_rule,$(1),$(2)))build/stamps/$(1).sha

.PHONY: FORCE
FORCE:

# Source lists come from the levels' design descriptions
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

STREAM_RTL      = $(call design_files,designs/bbrx_stream.json)
# The flow's SDC sources the mission-mode SDC, so both are inputs of a stage
STREAM_SETTINGS = flow/stream/settings.tcl constraints/bbrx_stream.flow.sdc constraints/bbrx_stream.func.sdc \
                  constraints/bbrx_stream.crossings.sdc $(FLOW_COMMON)

stream-synth: build/stream/synth/1_synth.v

build/stream/synth/1_synth.v: $(call stamp,stream_synth_1_synth_v,$(STREAM_RTL) flow/stream/config.mk)
	rm -rf build/stream/orfs
	mkdir -p build/stream/synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/stream/config.mk WORK_HOME=$(CURDIR)/build/stream/orfs synth
	cp build/stream/orfs/results/asap7/bbrx_stream/base/1_2_yosys.v $@
	cp build/stream/orfs/reports/asap7/bbrx_stream/base/synth_stat.txt build/stream/synth/

build/stream/2_floorplan.odb: build/stream/synth/1_synth.v $(call stamp,stream_2_floorplan_odb,flow/scripts/stream_floorplan.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,2_floorplan,stream_floorplan)

build/stream/3_pdn.odb: build/stream/2_floorplan.odb $(call stamp,stream_3_pdn_odb,flow/scripts/stream_pdn.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,3_pdn,stream_pdn)

build/stream/3_scan.odb: build/stream/3_pdn.odb $(call stamp,stream_3_scan_odb,flow/scripts/scan_replace.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,3_scan,scan_replace)

build/stream/4_gpl.odb: build/stream/3_scan.odb $(call stamp,stream_4_gpl_odb,flow/scripts/global_place.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,4_gpl,global_place)

build/stream/4_stitch.odb: build/stream/4_gpl.odb $(call stamp,stream_4_stitch_odb,flow/scripts/scan_stitch.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,4_stitch,scan_stitch)

build/stream/4_place.odb: build/stream/4_stitch.odb $(call stamp,stream_4_place_odb,flow/scripts/detail_place.tcl flow/scripts/region_members.tcl $(STREAM_SETTINGS))
	$(call flow_stage,stream,4_place,detail_place)

stream-floorplan: build/stream/2_floorplan.odb

stream-place: build/stream/4_place.odb
	$(call flow_stage,stream,4_image,layout_image)
	$(KLAYOUT) -b -r flow/scripts/layout_image.py -rd cells=build/stream/images/4_place_cells.txt \
	  -rd image=build/stream/images/placed.png

stream-timing: build/stream/4_place.odb
	$(call flow_stage,stream,4_timing,placed_timing)

# CI: the partition through global placement and scan stitching with the
# flow's own checks (on the stitched database, where no scan input is open),
# the sign-off command's early run, and the floorplan and scan targets on
# the legal placement
stream-ci: build/stream/4_stitch.odb
	$(call flow_stage,stream,4_stitch_checks,flow_checks)
	$(MAKE) stream-early stream-check

stream-check: build/stream/4_place.odb
	FLOW_LEVEL=stream $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log build/stream/logs/check_floorplan.log scripts/check_floorplan.tcl

# Abstract of the placed partition, for a trial of the top before the
# partition is routed: one openroad run per corner, in views_placed/
build/stream/views_placed/bbrx_stream.lef: build/stream/4_place.odb $(call stamp,stream_views_bbrx_stream_lef,flow/scripts/stream_views.tcl $(STREAM_SETTINGS))
	mkdir -p build/stream/views_placed
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	    -log build/stream/logs/views_$$corner.log flow/scripts/stream_views.tcl || exit 1; \
	done

stream-views: build/stream/views_placed/bbrx_stream.lef

# The top reads the routed partition's views in views/, which the hand-off
# (backend.mk) writes, copying a view only when its content changed. The
# recipe leaves the LEF's date alone, so the top's floorplan reruns only
# when the LEF itself changed.
build/stream/views/bbrx_stream.lef: build/stream/views/bbrx_stream_TT.spef
	test -f $@

# Sign-off configurations; a copy with other entries can be named instead
STREAM_SIGNOFF ?= signoff/bbrx_stream.toml
TOP_SIGNOFF    ?= signoff/bbrx_top.toml

stream-early: build/stream/4_gpl.odb
	$(SIGNOFF) run $(STREAM_SIGNOFF) --early build/stream/4_gpl.odb --out build/stream/early

gray-skew: build/stream/4_place.odb
	FLOW_LEVEL=stream $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log build/stream/logs/gray_skew.log scripts/gray_skew.tcl

# ==========================================================================
# Top
# ==========================================================================

# The partition's timing views are inputs of every top stage, which times
# with them; its LEF is a dependency of the floorplan by date
TOP_SETTINGS = flow/top/settings.tcl flow/scripts/top_legalize.tcl constraints/bbrx_top.flow.sdc constraints/bbrx_top.func.sdc $(FLOW_COMMON) \
               build/stream/views/bbrx_stream_SS.lib build/stream/views/bbrx_stream_FF.lib

top-synth: build/top/synth/1_synth.v

TOP_RTL = $(call design_files,design.json)

build/top/synth/1_synth.v: $(call stamp,top_synth_1_synth_v,$(TOP_RTL) flow/top/config.mk)
	rm -rf build/top/orfs
	mkdir -p build/top/synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/build/top/orfs \
	  do-yosys-canonicalize do-yosys
	cp build/top/orfs/results/asap7/bbrx_top/base/1_2_yosys.v $@
	cp build/top/orfs/reports/asap7/bbrx_top/base/synth_stat.txt build/top/synth/

build/top/2_floorplan.odb: build/top/synth/1_synth.v build/stream/views/bbrx_stream.lef $(call stamp,top_2_floorplan_odb,flow/scripts/top_floorplan.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,2_floorplan,top_floorplan)

build/top/3_pdn.odb: build/top/2_floorplan.odb $(call stamp,top_3_pdn_odb,flow/scripts/top_pdn.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,3_pdn,top_pdn)

build/top/3_scan.odb: build/top/3_pdn.odb $(call stamp,top_3_scan_odb,flow/scripts/scan_replace.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,3_scan,scan_replace)

build/top/4_gpl.odb: build/top/3_scan.odb $(call stamp,top_4_gpl_odb,flow/scripts/global_place.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,4_gpl,global_place)

build/top/4_stitch.odb: build/top/4_gpl.odb $(call stamp,top_4_stitch_odb,flow/scripts/scan_stitch.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,4_stitch,scan_stitch)

build/top/4_place.odb: build/top/4_stitch.odb $(call stamp,top_4_place_odb,flow/scripts/detail_place.tcl flow/scripts/region_members.tcl $(TOP_SETTINGS))
	$(call flow_stage,top,4_place,detail_place)

top-place: build/top/4_place.odb
	$(call flow_stage,top,4_image,layout_image)
	$(KLAYOUT) -b -r flow/scripts/layout_image.py -rd cells=build/top/images/4_place_cells.txt \
	  -rd image=build/top/images/placed.png

top-timing: build/top/4_place.odb
	$(call flow_stage,top,4_timing,placed_timing)

top-floorplan: build/top/3_pdn.odb
	$(call flow_stage,top,2_image,layout_image,FLOW_DATABASE=2_floorplan.odb)
	$(KLAYOUT) -b -r flow/scripts/layout_image.py -rd cells=build/top/images/2_floorplan_cells.txt \
	  -rd image=build/top/images/floorplan.png

top-early: build/top/synth/1_synth.v
	$(SIGNOFF) run $(TOP_SIGNOFF) --early build/top/synth/1_synth.v --out build/top/early

top-check: build/top/4_place.odb
	FLOW_LEVEL=top $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log build/top/logs/check_floorplan.log scripts/check_floorplan.tcl
