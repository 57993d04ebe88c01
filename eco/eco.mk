# ECO revision: scripted stages on the base's final databases, written to build/LEVEL_eco

.PHONY: revision rfp-revision rfp_slice-revision rfp-revision-edit rfp-revision-mend rfp-revision-finish

revision: rfp_slice-revision rfp-revision

REVISION_SDC = constraints/rfp_func_eco.sdc
REVISION_COMMON = $(FLOW_COMMON) $(VIEWS_rfp) flow/settings/rfp.tcl $(wildcard flow/settings/rfp_layer_rc.tcl) \
  flow/settings/rfp_route.tcl flow/checks.tcl flow/global_route.tcl

# The revision leaves the slice as it is, so its files are the base's.
rfp_slice-revision: rfp_slice-gds rfp_slice-abstract

# install pins to the west window, repair for the revision's budgets, and the
# changed nets routed again on the base's final database
rfp-revision-edit: rfp-final rfp_slice-abstract
	@mkdir -p build/rfp_eco
	$(STAMP) --stamp build/rfp_eco/edit.stamp --log build/rfp_eco/edit.log \
	  --inputs build/rfp/final.odb build/rfp/final.spef $(REVISION_SDC) $(REVISION_COMMON) flow/settings/rfp_revision.tcl \
	    flow/pins.tcl flow/eco_common.tcl flow/revision_rfp.tcl flow/revision_edit.py flow/route_fix.py \
	  --outputs build/rfp_eco/eco.odb build/rfp_eco/eco_drc.rpt build/rfp_eco/eco_vt_swaps.txt \
	  -- env LEVEL=rfp OUT=build/rfp_eco SDC=$(REVISION_SDC) BASE_ODB=build/rfp/final.odb BASE_SPEF=build/rfp/final.spef \
	    python3 flow/revision_edit.py --out build/rfp_eco

# the base's slew fix, route fix and setup fix, on the revision's routed database
rfp-revision-mend: rfp-revision-edit
	$(STAMP) --stamp build/rfp_eco/fix.stamp --log build/rfp_eco/fix.log \
	  --inputs build/rfp_eco/eco.odb build/rfp_eco/eco_drc.rpt $(REVISION_SDC) $(REVISION_COMMON) flow/settings/rfp_fix.tcl \
	    flow/slew_fix.tcl flow/route_fix.tcl flow/route_fix.py \
	    flow/setup_fix.tcl flow/eco_common.tcl flow/cell_masters.tcl flow/extract.tcl build/rfp_eco/eco_vt_swaps.txt \
	  --outputs build/rfp_eco/fix.odb build/rfp_eco/fix_drc.rpt build/rfp_eco/fix_sizes.txt \
	  -- env SDC=$(REVISION_SDC) python3 flow/route_fix.py --level rfp --out build/rfp_eco

# Vt swaps, fill and the final views, as the base's final stage makes them
rfp-revision-finish: rfp-revision-mend
	$(STAMP) --stamp build/rfp_eco/final.stamp --log build/rfp_eco/final.log \
	  --inputs build/rfp_eco/fix.odb build/rfp_eco/fix_drc.rpt build/rfp_eco/eco_vt_swaps.txt build/rfp_eco/fix_sizes.txt \
	    $(REVISION_SDC) $(REVISION_COMMON) flow/clock_report.tcl flow/report_timing.tcl flow/cell_masters.tcl flow/final.tcl \
	  --outputs build/rfp_eco/final.odb build/rfp_eco/final.def build/rfp_eco/final.v build/rfp_eco/final.spef \
	    build/rfp_eco/final_timing.rpt \
	  -- env LEVEL=rfp OUT=build/rfp_eco SDC=$(REVISION_SDC) STAGE=final $(OPENROAD) flow/final.tcl

rfp-revision: rfp-revision-finish rfp_slice-gds
	$(STAMP) --stamp build/rfp_eco/gds.stamp --log build/rfp_eco/gds.log \
	  --inputs build/rfp_eco/final.def flow/stream.py $(subst :, ,$(GDS_BLOCKS_rfp)) \
	  --outputs build/rfp_eco/final.gds \
	  -- klayout -zz -r flow/stream.py -rd def=build/rfp_eco/final.def -rd gds=build/rfp_eco/final.gds -rd top=rfp \
	    -rd blocks="$(GDS_BLOCKS_rfp)"
