# Fluorspar-RFP implementation: synthesis to GDS for the slice and the top

export TMPDIR := /tmp

RTL ?= rtl/rfp_pkg.sv $(filter-out rtl/rfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_rfp_slice ?= constraints/rfp_slice_func.sdc
SDC_rfp ?= constraints/rfp_func.sdc

STAMP := python3 flow/stamp.py
# a level's settings, with its fitted wire capacitance where it has one
SETTINGS = flow/settings/$*.tcl $(wildcard flow/settings/$*_layer_rc.tcl)
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/libs.tcl flow/setup.tcl $(wildcard constraints/*.tcl)

# the slice views that every timed stage of the top reads
VIEWS_rfp_slice =
VIEWS_rfp = build/rfp_slice/rfp_slice.lef build/rfp_slice/rfp_slice_SS.lib build/rfp_slice/rfp_slice_FF.lib \
  build/rfp_slice/rfp_slice_clock_SS.txt

.PHONY: all ci ci-flow clean-flow rfp_slice-abstract signoff

# stage targets are names, never files to remove
.SECONDARY:

all: rfp_slice-gds rfp_slice-image rfp-gds rfp-image

# landing checks, the README's test command
ci:
	bash scripts/ci.sh

# full sign-off of every level and the project's own measurements, hours long
signoff:
	bash scripts/signoff.sh

# The slice through global placement, with its checks
ci-flow: rfp_slice-gplace

# synthesis
%-synth:
	@mkdir -p build/$*
	$(STAMP) --stamp build/$*/synth.stamp --log build/$*/synth.log \
	  --inputs $(RTL) flow/synth.tcl flow/abc.script flow/libs.tcl $(SETTINGS) \
	  --outputs build/$*/synth.v build/$*/synth_stat.txt \
	  -- env LEVEL=$* OUT=build/$* RTL_FILES="$(RTL)" yosys -c flow/synth.tcl

# floorplan, scan flops, taps, grid and pins
rfp_slice-floorplan: rfp_slice-synth
rfp-floorplan: rfp-synth rfp_slice-abstract
%-floorplan:
	$(STAMP) --stamp build/$*/floorplan.stamp --log build/$*/floorplan.log \
	  --inputs build/$*/synth.v $(SDC_$*) $(FLOW_COMMON) $(SETTINGS) \
	    flow/floorplan_$*.tcl flow/pdn_$*.tcl flow/pins.tcl flow/scan_swap.tcl flow/checks.tcl \
	    $(if $(filter rfp,$*),build/rfp_slice/rfp_slice.lef build/rfp_slice/rfp_slice_SS.lib build/rfp_slice/rfp_slice_FF.lib) \
	  --outputs build/$*/floorplan.odb \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) $(OPENROAD) flow/floorplan_$*.tcl

# placement
%-gplace: %-floorplan
	$(STAMP) --stamp build/$*/gplace.stamp --log build/$*/gplace.log \
	  --inputs build/$*/floorplan.odb $(SDC_$*) $(FLOW_COMMON) $(VIEWS_$*) $(SETTINGS) flow/gplace.tcl flow/checks.tcl \
	  --outputs build/$*/gplace.odb \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) $(OPENROAD) flow/gplace.tcl

# scan chains, stitched by location between global and detailed placement
rfp-stitch: rfp_slice-stitch
%-stitch: %-gplace
	$(STAMP) --stamp build/$*/stitch.stamp --log build/$*/stitch.log \
	  --inputs build/$*/gplace.odb $(FLOW_COMMON) $(SETTINGS) flow/scan_stitch.tcl \
	    $(if $(filter rfp,$*),build/rfp_slice/scan_chains.rpt) \
	  --outputs build/$*/scan.odb build/$*/scan_chains.rpt \
	  -- env LEVEL=$* OUT=build/$* $(OPENROAD) flow/scan_stitch.tcl

%-place: %-stitch
	$(STAMP) --stamp build/$*/place.stamp --log build/$*/place.log \
	  --inputs build/$*/scan.odb $(SDC_$*) $(FLOW_COMMON) $(VIEWS_$*) $(SETTINGS) flow/place.tcl flow/checks.tcl flow/report_timing.tcl \
	  --outputs build/$*/place.odb build/$*/place.def build/$*/place_timing.rpt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=place $(OPENROAD) flow/place.tcl

# clock tree, global route, detailed route, timing ECO, route fix, fill and the final database
BACK_COMMON = $(FLOW_COMMON) $(VIEWS_$*) $(SETTINGS) flow/settings/$*_route.tcl flow/checks.tcl flow/clock_report.tcl flow/report_timing.tcl

# Steps of a level's own that run before its tree where its settings name them
# in pre_tree_steps. The top's settings name none: flow/gate_clone.tcl, which
# copies each window gate over its registers, was run 108's trial and put more
# clock nets in the retire band than it took out of the patch.
# It stays an input of the top's tree stage, whose stamp holds it.
PRE_TREE_rfp = flow/gate_clone.tcl
PRE_TREE_rfp_slice =

%-cts: %-place
	$(STAMP) --stamp build/$*/cts.stamp --log build/$*/cts.log \
	  --inputs build/$*/place.odb $(SDC_$*) $(BACK_COMMON) flow/cts.tcl $(PRE_TREE_$*) \
	  --outputs build/$*/cts.odb build/$*/cts_timing.rpt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=cts $(OPENROAD) flow/cts.tcl

%-grt: %-cts
	$(STAMP) --stamp build/$*/grt.stamp --log build/$*/grt.log \
	  --inputs build/$*/cts.odb $(SDC_$*) $(BACK_COMMON) flow/global_route.tcl flow/grt.tcl \
	  --outputs build/$*/grt.odb build/$*/grt_timing.rpt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=grt $(OPENROAD) flow/grt.tcl

%-route: %-grt
	$(STAMP) --stamp build/$*/route.stamp --log build/$*/route.log \
	  --inputs build/$*/grt.odb $(FLOW_COMMON) $(SETTINGS) flow/settings/$*_route.tcl flow/route.tcl \
	  --outputs build/$*/route.odb build/$*/route_drc.rpt \
	  -- env LEVEL=$* OUT=build/$* $(OPENROAD) flow/route.tcl

# timing ECO on extracted parasitics, the routed database unchanged when nothing fails
%-eco: %-route
	$(STAMP) --stamp build/$*/eco.stamp --log build/$*/eco.log \
	  --inputs build/$*/route.odb build/$*/route_drc.rpt $(SDC_$*) $(BACK_COMMON) flow/settings/$*_eco.tcl flow/global_route.tcl flow/eco.tcl flow/eco_common.tcl flow/extract.tcl \
	  --outputs build/$*/eco.odb build/$*/eco_drc.rpt build/$*/eco_vt_swaps.txt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=eco $(OPENROAD) flow/eco.tcl

# the last slew misses mended by repeaters, the router's last markers by
# routing their nets again, then the last setup misses by sizing
%-fix: %-eco
	$(STAMP) --stamp build/$*/fix.stamp --log build/$*/fix.log \
	  --inputs build/$*/eco.odb build/$*/eco_drc.rpt $(SDC_$*) $(FLOW_COMMON) $(VIEWS_$*) $(SETTINGS) \
	    flow/settings/$*_route.tcl flow/settings/$*_fix.tcl flow/checks.tcl flow/global_route.tcl \
	    flow/slew_fix.tcl flow/route_fix.tcl flow/route_fix.py \
	    flow/setup_fix.tcl flow/eco_common.tcl flow/cell_masters.tcl flow/extract.tcl build/$*/eco_vt_swaps.txt \
	  --outputs build/$*/fix.odb build/$*/fix_drc.rpt build/$*/fix_sizes.txt \
	  -- env SDC=$(SDC_$*) python3 flow/route_fix.py --level $* --out build/$*

%-final: %-fix
	$(STAMP) --stamp build/$*/final.stamp --log build/$*/final.log \
	  --inputs build/$*/fix.odb build/$*/fix_drc.rpt build/$*/eco_vt_swaps.txt build/$*/fix_sizes.txt $(SDC_$*) $(BACK_COMMON) \
	    flow/cell_masters.tcl flow/final.tcl \
	  --outputs build/$*/final.odb build/$*/final.def build/$*/final.v build/$*/final.spef build/$*/final_timing.rpt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=final $(OPENROAD) flow/final.tcl

# GDS, the slice's own layout streamed into the top's
GDS_BLOCKS_rfp_slice =
GDS_BLOCKS_rfp = build/rfp_slice/rfp_slice.lef:build/rfp_slice/final.gds
rfp-gds: rfp_slice-gds
%-gds: %-final
	$(STAMP) --stamp build/$*/gds.stamp --log build/$*/gds.log \
	  --inputs build/$*/final.def flow/stream.py $(subst :, ,$(GDS_BLOCKS_$*)) \
	  --outputs build/$*/final.gds \
	  -- klayout -zz -r flow/stream.py -rd def=build/$*/final.def -rd gds=build/$*/final.gds -rd top=$* \
	    -rd blocks="$(GDS_BLOCKS_$*)"

# layout picture
%-image: %-place
	$(STAMP) --stamp build/$*/image.stamp --log build/$*/image.log \
	  --inputs build/$*/place.def flow/image.py \
	  --outputs build/$*/place.png \
	  -- env LEVEL=$* klayout -zz -r flow/image.py -rd def=build/$*/place.def -rd png=build/$*/place.png

# Slice views for the top, one session per corner. They come from the final
# database unless SLICE_VIEWS names an earlier stage (place, cts or grt),
# which lets the top start before the slice is routed.
SLICE_VIEWS ?= final
SLICE_VIEW_INPUTS = build/rfp_slice/$(SLICE_VIEWS).odb $(if $(filter final,$(SLICE_VIEWS)),build/rfp_slice/final.spef)
rfp_slice-abstract: rfp_slice-$(SLICE_VIEWS)
	$(STAMP) --stamp build/rfp_slice/abstract.stamp --log build/rfp_slice/abstract.log \
	  --inputs $(SLICE_VIEW_INPUTS) $(SDC_rfp_slice) $(FLOW_COMMON) flow/settings/rfp_slice.tcl flow/abstract.tcl flow/view_checks.tcl \
	  --outputs build/rfp_slice/rfp_slice.lef build/rfp_slice/rfp_slice_SS.lib build/rfp_slice/rfp_slice_FF.lib build/rfp_slice/rfp_slice_TT.lib \
    build/rfp_slice/rfp_slice_clock_SS.txt build/rfp_slice/rfp_slice_clock_FF.txt build/rfp_slice/rfp_slice_clock_TT.txt \
	  -- sh -c 'for corner in SS FF TT; do env LEVEL=rfp_slice OUT=build/rfp_slice SDC=$(SDC_rfp_slice) CORNER=$$corner VIEW_STAGE=$(SLICE_VIEWS) $(OPENROAD) flow/abstract.tcl || exit 1; done'

clean-flow:
	rm -rf build/rfp_slice build/rfp

# the ECO revision and the hand-off views
include eco/eco.mk
include flow/handoff.mk
