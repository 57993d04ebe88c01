# Hand-off views of both revisions, each level into build/handoff/REVISION/LEVEL
#
# Each timing session loads one corner and runs on 4 threads, so run with
# -j2 at most.

HANDOFF_REVISIONS := base eco
HANDOFF_LEVELS := rfp_slice rfp
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSION := openroad -no_init -exit -threads 4

# build folders
HANDOFF_BUILD_base_rfp_slice ?= build/rfp_slice
HANDOFF_BUILD_base_rfp ?= build/rfp
HANDOFF_BUILD_eco_rfp_slice ?= $(if $(wildcard build/rfp_slice_eco/final.odb),build/rfp_slice_eco,build/rfp_slice)
HANDOFF_BUILD_eco_rfp ?= build/rfp_eco

# modes and their constraints; the first mode writes the timing views
HANDOFF_MODES_base_rfp_slice := func shift
HANDOFF_MODES_base_rfp := func shift
HANDOFF_MODES_eco_rfp_slice := func shift
HANDOFF_MODES_eco_rfp := func_eco shift
HANDOFF_SDC_base_rfp_slice_func := constraints/rfp_slice_func.sdc
HANDOFF_SDC_base_rfp_slice_shift := constraints/rfp_slice_shift.sdc
HANDOFF_SDC_base_rfp_func := constraints/rfp_func.sdc
HANDOFF_SDC_base_rfp_shift := constraints/rfp_shift.sdc
HANDOFF_SDC_eco_rfp_slice_func := constraints/rfp_slice_func.sdc
HANDOFF_SDC_eco_rfp_slice_shift := constraints/rfp_slice_shift.sdc
HANDOFF_SDC_eco_rfp_func_eco := constraints/rfp_func_eco.sdc
HANDOFF_SDC_eco_rfp_shift := constraints/rfp_shift_eco.sdc

# sign-off reports and pin tables
HANDOFF_REPORT_base_rfp_slice ?= build/signoff/rfp_slice/report.json
HANDOFF_REPORT_base_rfp ?= build/signoff/rfp/report.json
HANDOFF_REPORT_eco_rfp_slice ?= $(if $(wildcard build/signoff/rfp_slice_eco/report.json),build/signoff/rfp_slice_eco,build/signoff/rfp_slice)/report.json
HANDOFF_REPORT_eco_rfp ?= build/signoff/rfp_eco/report.json
# measurement logs, searched in order, and the unit's flat timing log
HANDOFF_STEPS_base ?= build/signoff_steps
HANDOFF_STEPS_eco ?= build/signoff_eco_steps build/signoff_steps
HANDOFF_FLAT_base ?= flat_timing
HANDOFF_FLAT_eco ?= flat_timing_eco
HANDOFF_PINS_base := doc/pin_order_base.rst
HANDOFF_PINS_eco := doc/pin_order_eco.rst

HANDOFF_VIEW_SCRIPTS := $(FLOW_COMMON) flow/handoff_views.tcl flow/view_checks.tcl flow/handoff_common.tcl
handoff_settings_rfp_slice := flow/settings/rfp_slice.tcl $(wildcard flow/settings/rfp_slice_layer_rc.tcl)
handoff_settings_rfp := flow/settings/rfp.tcl $(wildcard flow/settings/rfp_layer_rc.tcl)

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) handoff-$(revision)-views \
  handoff-$(revision)-figures handoff-$(revision)-pins)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# Views of one level of one revision: $(1) revision, $(2) level
define handoff_level
handoff_dir_$(1)_$(2) := build/handoff/$(1)/$(2)
handoff_from_$(1)_$(2) := $$(HANDOFF_BUILD_$(1)_$(2))
handoff_timing_sdc_$(1)_$(2) := $$(HANDOFF_SDC_$(1)_$(2)_$$(firstword $$(HANDOFF_MODES_$(1)_$(2))))
handoff_blocks_$(1)_$(2) := $$(if $$(filter rfp,$(2)),$$(HANDOFF_BUILD_$(1)_rfp_slice))
handoff_block_libs_$(1)_$(2) = $$(if $$(handoff_blocks_$(1)_$(2)),$$(foreach corner,$$(HANDOFF_CORNERS),$$(handoff_blocks_$(1)_$(2))/rfp_slice_$$(corner).lib))

handoff-$(1)-views: handoff-$(1)-$(2)

handoff-$(1)-$(2): handoff-$(1)-$(2)-layout handoff-$(1)-$(2)-parasitics \
  $$(foreach corner,$$(HANDOFF_CORNERS),handoff-$(1)-$(2)-check-$$(corner)) \
  $$(foreach mode,$$(HANDOFF_MODES_$(1)_$(2)),handoff-$(1)-$(2)-sdc-$$(mode))

# layout and netlist, as the flow wrote them
handoff-$(1)-$(2)-layout:
	@mkdir -p $$(handoff_dir_$(1)_$(2))
	$$(STAMP) --stamp $$(handoff_dir_$(1)_$(2))/layout.stamp --log $$(handoff_dir_$(1)_$(2))/layout.log \
	  --inputs $$(handoff_from_$(1)_$(2))/final.gds $$(handoff_from_$(1)_$(2))/final.v \
	  --outputs $$(handoff_dir_$(1)_$(2))/$(2).gds $$(handoff_dir_$(1)_$(2))/$(2).v \
	  -- sh -c 'cp $$(handoff_from_$(1)_$(2))/final.gds $$(handoff_dir_$(1)_$(2))/$(2).gds && \
	    cp $$(handoff_from_$(1)_$(2))/final.v $$(handoff_dir_$(1)_$(2))/$(2).v'

# The kit has one set of RC rules for every corner, so each corner's SPEF is
# the final extraction.
handoff-$(1)-$(2)-parasitics:
	@mkdir -p $$(handoff_dir_$(1)_$(2))
	$$(STAMP) --stamp $$(handoff_dir_$(1)_$(2))/parasitics.stamp --log $$(handoff_dir_$(1)_$(2))/parasitics.log \
	  --inputs $$(handoff_from_$(1)_$(2))/final.spef \
	  --outputs $$(foreach corner,$$(HANDOFF_CORNERS),$$(handoff_dir_$(1)_$(2))/$(2)_$$(corner).spef) \
	  -- sh -c 'for corner in $$(HANDOFF_CORNERS); do \
	    cp $$(handoff_from_$(1)_$(2))/final.spef $$(handoff_dir_$(1)_$(2))/$(2)_$$$$corner.spef || exit 1; done'

# timing views and abstract, a session for the model and one for the views
# at each corner
handoff-$(1)-$(2)-views-%:
	@mkdir -p $$(handoff_dir_$(1)_$(2))
	$$(STAMP) --stamp $$(handoff_dir_$(1)_$(2))/views_$$*.stamp --log $$(handoff_dir_$(1)_$(2))/views_$$*.log \
	  --inputs $$(handoff_from_$(1)_$(2))/final.odb $$(handoff_from_$(1)_$(2))/final.spef \
	    $$(handoff_timing_sdc_$(1)_$(2)) $$(HANDOFF_VIEW_SCRIPTS) $$(handoff_settings_$(2)) $$(handoff_block_libs_$(1)_$(2)) \
	  --outputs $$(handoff_dir_$(1)_$(2))/$(2)_$$*.lib $$(handoff_dir_$(1)_$(2))/$(2)_$$*_early.lib \
	    $$(handoff_dir_$(1)_$(2))/$(2)_$$*_ports.tsv $$(handoff_dir_$(1)_$(2))/$(2)_$$*_arcs.rpt \
	    $$(if $$(filter SS,$$*),$$(handoff_dir_$(1)_$(2))/$(2).lef) \
	  -- sh -c 'for step in model views; do env STEP=$$$$step LEVEL=$(2) OUT=$$(handoff_from_$(1)_$(2)) \
	    SDC=$$(handoff_timing_sdc_$(1)_$(2)) CORNER=$$* VIEWS=$$(handoff_dir_$(1)_$(2)) \
	    BLOCK_VIEWS=$$(handoff_blocks_$(1)_$(2)) $$(HANDOFF_SESSION) flow/handoff_views.tcl || exit 1; done'

# each corner's views read back in sta and timed under a wrapper
handoff-$(1)-$(2)-check-%: handoff-$(1)-$(2)-views-%
	$$(STAMP) --stamp $$(handoff_dir_$(1)_$(2))/check_$$*.stamp --log $$(handoff_dir_$(1)_$(2))/check_$$*.log \
	  --inputs $$(handoff_dir_$(1)_$(2))/$(2)_$$*.lib $$(handoff_dir_$(1)_$(2))/$(2)_$$*_early.lib \
	    $$(handoff_dir_$(1)_$(2))/$(2)_$$*_ports.tsv $$(handoff_from_$(1)_$(2))/final.v flow/handoff_check.tcl \
	    flow/handoff_common.tcl \
	  --outputs $$(handoff_dir_$(1)_$(2))/$(2)_$$*_check.rpt \
	  -- env LEVEL=$(2) CORNER=$$* VIEWS=$$(handoff_dir_$(1)_$(2)) NETLIST=$$(handoff_from_$(1)_$(2))/final.v \
	    sta -no_init -exit -threads 4 flow/handoff_check.tcl

# constraints, one session a mode
handoff-$(1)-$(2)-sdc-%:
	@mkdir -p $$(handoff_dir_$(1)_$(2))
	$$(STAMP) --stamp $$(handoff_dir_$(1)_$(2))/sdc_$$*.stamp --log $$(handoff_dir_$(1)_$(2))/sdc_$$*.log \
	  --inputs $$(handoff_from_$(1)_$(2))/final.odb $$(handoff_from_$(1)_$(2))/final.spef $$(HANDOFF_SDC_$(1)_$(2)_$$*) \
	    $$(FLOW_COMMON) $$(handoff_settings_$(2)) flow/handoff_sdc.tcl $$(handoff_block_libs_$(1)_$(2)) \
	  --outputs $$(handoff_dir_$(1)_$(2))/$(2)_$$*.sdc \
	  -- env LEVEL=$(2) OUT=$$(handoff_from_$(1)_$(2)) SDC=$$(HANDOFF_SDC_$(1)_$(2)_$$*) \
	    SDC_OUT=$$(handoff_dir_$(1)_$(2))/$(2)_$$*.sdc BLOCK_VIEWS=$$(handoff_blocks_$(1)_$(2)) \
	    $$(HANDOFF_SESSION) flow/handoff_sdc.tcl
endef

# Pin table and figures of one revision: $(1) revision
define handoff_revision
handoff-$(1): handoff-$(1)-views handoff-$(1)-pins handoff-$(1)-figures

# The pin table is committed under doc/, so its stamp lives in the build folder.
handoff-$(1)-pins:
	@mkdir -p build/handoff/$(1)
	$$(STAMP) --stamp build/handoff/$(1)/pins.stamp --log build/handoff/$(1)/pins.log \
	  --inputs $$(HANDOFF_BUILD_$(1)_rfp)/final.def scripts/pin_order.py scripts/rst_document.py \
	  --outputs $$(HANDOFF_PINS_$(1)) \
	  -- python3 scripts/pin_order.py --revision $(1) --def $$(HANDOFF_BUILD_$(1)_rfp)/final.def --out $$(HANDOFF_PINS_$(1))

handoff-$(1)-figures:
	@mkdir -p build/handoff/$(1)
	$$(STAMP) --stamp build/handoff/$(1)/figures.stamp --log build/handoff/$(1)/figures.log \
	  --inputs $$(foreach level,$$(HANDOFF_LEVELS),$$(HANDOFF_REPORT_$(1)_$$(level))) scripts/handoff_figures.py scripts/rst_document.py \
	    $$(wildcard $$(addsuffix /*.log,$$(HANDOFF_STEPS_$(1)))) \
	  --outputs build/handoff/$(1)/figures.rst \
	  -- python3 scripts/handoff_figures.py --revision $(1) $$(addprefix --steps ,$$(HANDOFF_STEPS_$(1))) \
	    --flat-log $$(HANDOFF_FLAT_$(1)) \
	    $$(foreach level,$$(HANDOFF_LEVELS),--report $$(level)=$$(HANDOFF_REPORT_$(1)_$$(level))) \
	    --out build/handoff/$(1)/figures.rst
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
