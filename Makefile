# Fluorspar-RFP implementation: synthesis through placement for the slice and the top

export TMPDIR := /tmp

RTL ?= rtl/rfp_pkg.sv $(filter-out rtl/rfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_rfp_slice ?= constraints/rfp_slice_func.sdc
SDC_rfp ?= constraints/rfp_func.sdc

STAMP := python3 flow/stamp.py
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/libs.tcl flow/setup.tcl $(wildcard constraints/*.tcl)

.PHONY: all ci-flow clean-flow

all: rfp_slice-place rfp_slice-image rfp-place rfp-image

# The slice through global placement, with its checks
ci-flow: rfp_slice-gplace

# synthesis
%-synth:
	@mkdir -p build/$*
	$(STAMP) --stamp build/$*/synth.stamp --log build/$*/synth.log \
	  --inputs $(RTL) flow/synth.tcl flow/abc.script flow/libs.tcl flow/settings/$*.tcl \
	  --outputs build/$*/synth.v build/$*/synth_stat.txt \
	  -- env LEVEL=$* OUT=build/$* RTL_FILES="$(RTL)" yosys -c flow/synth.tcl

# floorplan, scan flops, taps, grid and pins
rfp_slice-floorplan: rfp_slice-synth
rfp-floorplan: rfp-synth rfp_slice-abstract
%-floorplan:
	$(STAMP) --stamp build/$*/floorplan.stamp --log build/$*/floorplan.log \
	  --inputs build/$*/synth.v $(SDC_$*) $(FLOW_COMMON) flow/settings/$*.tcl \
	    flow/floorplan_$*.tcl flow/pdn_$*.tcl flow/pins.tcl flow/scan_swap.tcl flow/checks.tcl \
	    $(if $(filter rfp,$*),build/rfp_slice/rfp_slice.lef build/rfp_slice/rfp_slice_SS.lib build/rfp_slice/rfp_slice_FF.lib) \
	  --outputs build/$*/floorplan.odb \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) $(OPENROAD) flow/floorplan_$*.tcl

# placement
%-gplace: %-floorplan
	$(STAMP) --stamp build/$*/gplace.stamp --log build/$*/gplace.log \
	  --inputs build/$*/floorplan.odb $(SDC_$*) $(FLOW_COMMON) flow/settings/$*.tcl flow/gplace.tcl flow/checks.tcl \
	  --outputs build/$*/gplace.odb \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) $(OPENROAD) flow/gplace.tcl

%-place: %-gplace
	$(STAMP) --stamp build/$*/place.stamp --log build/$*/place.log \
	  --inputs build/$*/gplace.odb $(SDC_$*) $(FLOW_COMMON) flow/settings/$*.tcl flow/place.tcl flow/checks.tcl flow/report_timing.tcl \
	  --outputs build/$*/place.odb build/$*/place.def build/$*/place_timing.rpt \
	  -- env LEVEL=$* OUT=build/$* SDC=$(SDC_$*) STAGE=place $(OPENROAD) flow/place.tcl

# layout picture
%-image: %-place
	$(STAMP) --stamp build/$*/image.stamp --log build/$*/image.log \
	  --inputs build/$*/place.def flow/image.py \
	  --outputs build/$*/place.png \
	  -- env LEVEL=$* klayout -zz -r flow/image.py -rd def=build/$*/place.def -rd png=build/$*/place.png

# slice views for the top, one session per corner
rfp_slice-abstract: rfp_slice-place
	$(STAMP) --stamp build/rfp_slice/abstract.stamp --log build/rfp_slice/abstract.log \
	  --inputs build/rfp_slice/place.odb $(SDC_rfp_slice) $(FLOW_COMMON) flow/settings/rfp_slice.tcl flow/abstract.tcl \
	  --outputs build/rfp_slice/rfp_slice.lef build/rfp_slice/rfp_slice_SS.lib build/rfp_slice/rfp_slice_FF.lib \
	  -- sh -c 'for corner in SS FF; do env LEVEL=rfp_slice OUT=build/rfp_slice SDC=$(SDC_rfp_slice) CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done'

# clock tree, not yet part of the default build
rfp_slice-cts: rfp_slice-place
	$(STAMP) --stamp build/rfp_slice/cts.stamp --log build/rfp_slice/cts.log \
	  --inputs build/rfp_slice/place.odb $(SDC_rfp_slice) $(FLOW_COMMON) flow/settings/rfp_slice.tcl flow/cts.tcl flow/checks.tcl flow/report_timing.tcl \
	  --outputs build/rfp_slice/cts.odb \
	  -- env LEVEL=rfp_slice OUT=build/rfp_slice SDC=$(SDC_rfp_slice) STAGE=cts $(OPENROAD) flow/cts.tcl

clean-flow:
	rm -rf build/rfp_slice build/rfp
