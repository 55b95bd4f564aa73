# Spare revision: spare cells added to the slice of ECO round 1 and to the launch revision's routed top
#
# Each level's stage runs eco/spare/spare.tcl on a copy of its start in build/spare/LEVEL. The starts
# are named by their full paths, so that make takes them as plain files and never runs the stages of the
# released revisions that wrote them.

SPARE_ROOT = $(BUILD_ROOT)/spare
SPARE_SLICE = $(SPARE_ROOT)/rco_slice
SPARE_TOP = $(SPARE_ROOT)/riez_rco
SPARE_SLICE_START := $(abspath $(BUILD_ROOT)/eco/rco_slice/round1/eco.odb)
SPARE_TOP_START := $(abspath $(BUILD_ROOT)/launch/riez_rco/eco/eco.odb)
SPARE_SLICE_LEF_BEFORE := $(abspath $(BUILD_ROOT)/eco/rco_slice/round1/views/rco_slice.lef)
SPARE_SCRIPTS = eco/spare/spare.tcl eco/eco.tcl tools/eco_settings.tcl flow/open.tcl flow/report.tcl \
  flow/clock_report.tcl flow/check_supply.tcl $(ECO_SDC)
SPARE_SETTINGS = $(THREADS) $(ECO_PERIOD_PS) $(VT_TAGS) $(FLOW_DONT_USE) spare

# The router's environment of one level: $1 level, $2 build folder, $3 block LEF, $4 and $5 block Liberty
spare_environment = FLOW_LEVEL=$1 FLOW_TOP=$1 FLOW_BUILD=$2 FLOW_SDC=constraints/$1.func.sdc \
  CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_TOOL_SETTINGS=tools/eco_settings.tcl \
  FLOW_LEFS="$(CELL_LEFS) $3" \
  FLOW_LIBS="$(SLOW_LIBS) $4 $(SRAM_LIB)" \
  FLOW_SLOW_LIBS="$(SLOW_LIBS) $4 $(SRAM_LIB)" \
  FLOW_FAST_LIBS="$(FAST_LIBS) $5 $(SRAM_LIB)"

# Layout runs of the stage take four threads.
SPARE_TARGETS = $(SPARE_SLICE)/spare.odb $(SPARE_SLICE)/views/rco_slice.lef $(SPARE_TOP)/spare.odb
$(SPARE_TARGETS): THREADS = 4

.PHONY: spare spare-slice spare-top
spare: spare-slice spare-top
spare-slice: $(SPARE_SLICE)/final/rco_slice.gds $(SPARE_SLICE)/views/rco_slice.lef
spare-top: $(SPARE_TOP)/final/riez_rco.gds

# Slice
$(SPARE_SLICE)/spare.odb: $(SPARE_SLICE_START) $(SPARE_SCRIPTS) flow/settings/rco_slice.tcl constraints/rco_slice.func.sdc
	$(call guarded,mkdir -p $(@D)/final && cp $(SPARE_SLICE_START) $(@D)/start.odb && \
	  $(call spare_environment,rco_slice,$(@D)) $(call pnr_run,eco/spare/spare.tcl,$(@D)/spare.log),$(SPARE_SETTINGS) rco_slice)
	@grep -E "^(spare|timing spare|eco changes)" $(@D)/spare.log

$(SPARE_SLICE)/final/rco_slice.gds: $(SPARE_SLICE)/spare.odb flow/gds_merge.py
	$(call guarded,$(PYTHON_EXE) flow/gds_merge.py --def $(@D)/rco_slice.def --top rco_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_EMPTY)' --out $@ >$(@D)/rco_slice.log 2>&1,$(GDS_EMPTY))

# Views of the spare slice, one corner a session, from the functional constraints at the ECO period
# without driving cells. The LEF must be round 1's, since the top's wiring over the slices was made
# against it.
$(SPARE_SLICE)/views/rco_slice.lef: $(SPARE_SLICE)/spare.odb flow/abstract.tcl constraints/rco_slice.func.sdc $(ECO_SDC)
	$(call guarded,mkdir -p $(@D) && { grep -v set_driving_cell constraints/rco_slice.func.sdc; cat $(ECO_SDC); } >$(@D)/rco_slice.views.sdc && \
	  for corner in fast typical slow; do \
	    libs="$(FAST_LIBS)"; [ $$corner = typical ] && libs="$(TYPICAL_LIBS)"; [ $$corner = slow ] && libs="$(SLOW_LIBS)"; \
	    $(call spare_environment,rco_slice,$(SPARE_SLICE)) ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs $(SRAM_LIB)" \
	    ABSTRACT_STAGE=spare ABSTRACT_SDC=$(@D)/rco_slice.views.sdc ABSTRACT_SPEF=$(SPARE_SLICE)/final/rco_slice_$$corner.spef \
	      $(call pnr_run,flow/abstract.tcl,$(@D)/$$corner.log) || exit 1; \
	  done && \
	  { cmp $@ $(SPARE_SLICE_LEF_BEFORE) || { echo "spare: the slice's LEF differs from round 1's"; exit 1; }; },$(SPARE_SETTINGS))
	@echo "spare: the spare slice's LEF equals round 1's"

SPARE_SLICE_VIEWS = $(SPARE_SLICE)/views/rco_slice.lef $(SPARE_SLICE)/views/rco_slice_slow.lib $(SPARE_SLICE)/views/rco_slice_fast.lib
$(SPARE_SLICE)/views/rco_slice_slow.lib $(SPARE_SLICE)/views/rco_slice_fast.lib $(SPARE_SLICE)/views/rco_slice_typical.lib: $(SPARE_SLICE)/views/rco_slice.lef
	@test -f $@

# Top, on the spare slice's views
$(SPARE_TOP)/spare.odb: $(SPARE_TOP_START) $(SPARE_SCRIPTS) flow/settings/riez_rco.tcl constraints/riez_rco.func.sdc \
  constraints/port_reference.tcl $(SPARE_SLICE_VIEWS)
	$(call guarded,mkdir -p $(@D)/final && cp $(SPARE_TOP_START) $(@D)/start.odb && \
	  $(call spare_environment,riez_rco,$(@D),$(SPARE_SLICE)/views/rco_slice.lef,$(SPARE_SLICE)/views/rco_slice_slow.lib,$(SPARE_SLICE)/views/rco_slice_fast.lib) \
	  $(call pnr_run,eco/spare/spare.tcl,$(@D)/spare.log),$(SPARE_SETTINGS) riez_rco)
	@grep -E "^(spare|timing spare|eco changes)" $(@D)/spare.log

$(SPARE_TOP)/final/riez_rco.gds: $(SPARE_TOP)/spare.odb flow/gds_merge_top.py $(SPARE_SLICE)/final/rco_slice.gds
	$(call guarded,$(PYTHON_EXE) flow/gds_merge_top.py --def $(@D)/riez_rco.def --top riez_rco \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(SPARE_SLICE)/views/rco_slice.lef \
	  --blocks $(SPARE_SLICE)/final/rco_slice.gds --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ >$(@D)/riez_rco.log 2>&1,$(GDS_EMPTY))
