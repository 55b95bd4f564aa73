# Spare revision: spare cells added to the slice of ECO round 1 and to the launch revision's routed top
#
# Each level's stage runs eco/spare/spare.tcl on a copy of its start in build/spare/LEVEL. The starts
# are named by their full paths, so that make takes them as plain files and never runs the stages of the
# released revisions that wrote them.

SPARE_ROOT = $(BUILD_ROOT)/spare
SPARE_SLICE = $(SPARE_ROOT)/rco_slice
SPARE_TOP = $(SPARE_ROOT)/riez_rco
SPARE_SLICE_START := $(abspath $(BUILD_ROOT)/eco/rco_slice/round1/eco.odb)
SPARE_TOP_START := $(abspath $(BUILD_ROOT)/launch/riez_rco/13_finish.odb)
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

# Equivalence of the spare netlists with the RTL that they implement, as the base's and the launch
# revision's equivalence targets run it: the slice's with the frozen RTL, guided by the base slice's
# synthesis stages, from which its netlist descends, and the top's with the launch-patched RTL, unguided.
# The patched RTL is a copy of its own under build/spare/src, so that the released launch copy is only read.
SPARE_SRC = $(SPARE_ROOT)/src
SPARE_TOP_RTL = $(addprefix $(SPARE_SRC)/,$(TOP_RTL))

$(SPARE_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*) $(LAUNCH_PATCHES)
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(LAUNCH_PATCHES); do \
	  patch -d $(SPARE_SRC) -p1 --forward --no-backup-if-mismatch --quiet <$$patch || exit 1; \
	done
	touch $@

.PHONY: spare-equiv-slice spare-equiv-top spare-equiv-slice-bad spare-equiv-top-bad
spare-equiv-slice: BUILD = $(SPARE_SLICE)
spare-equiv-slice: TOP = rco_slice
spare-equiv-slice: RTL = $(SLICE_RTL)
spare-equiv-slice: SYNTH_LIBS = $(SLOW_LIBS) $(SRAM_LIB)
spare-equiv-slice: CLOCKS = $(CLOCKS_rco_slice)
spare-equiv-slice: RESETS = $(RESETS_rco_slice)
spare-equiv-slice: SCAN_OUTPUTS = $(SCAN_OUTPUTS_rco_slice)
spare-equiv-slice: EQUIV_NETLIST = $(SPARE_SLICE)/final/rco_slice.v
spare-equiv-slice: EQUIV_STAGES = $(BUILD_ROOT)/rco_slice/1_synth.stages
spare-equiv-slice: THREADS = 4
spare-equiv-slice:
	@test -f $(EQUIV_NETLIST) || { echo "spare-equiv-slice: $(EQUIV_NETLIST) is missing, run make spare-slice first"; exit 1; }
	$(equiv_run)

spare-equiv-top: BUILD = $(SPARE_TOP)
spare-equiv-top: TOP = riez_rco
spare-equiv-top: RTL = $(SPARE_TOP_RTL)
spare-equiv-top: SYNTH_LIBS = $(SLOW_LIBS) $(SPARE_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)
spare-equiv-top: CLOCKS = $(CLOCKS_riez_rco)
spare-equiv-top: RESETS = $(RESETS_riez_rco)
spare-equiv-top: SCAN_OUTPUTS = $(SCAN_OUTPUTS_riez_rco)
spare-equiv-top: EQUIV_NETLIST = $(SPARE_TOP)/final/riez_rco.v
spare-equiv-top: EQUIV_STAGES =
spare-equiv-top: THREADS = 4
spare-equiv-top: $(SPARE_SRC)/patched
	@test -f $(EQUIV_NETLIST) || { echo "spare-equiv-top: $(EQUIV_NETLIST) is missing, run make spare-top first"; exit 1; }
	$(equiv_run)

# Each must fail on its netlist with a spare wired into the logic.
spare-equiv-slice-bad:
	@test -f $(SPARE_SLICE)/final/rco_slice.v || { echo "spare-equiv-slice-bad: run make spare-slice first"; exit 1; }
	sed -f tests/cases/rco_slice_spare_bad.sed $(SPARE_SLICE)/final/rco_slice.v >$(SPARE_SLICE)/bad.v
	@! cmp -s $(SPARE_SLICE)/final/rco_slice.v $(SPARE_SLICE)/bad.v || { echo "spare-equiv-slice-bad: the bad case changed nothing"; exit 1; }
	$(call expect_failure,spare-equiv-slice,EQUIV_NETLIST=$(SPARE_SLICE)/bad.v EQUIV_DIR=$(realpath $(SPARE_SLICE))/equiv_bad)

spare-equiv-top-bad:
	@test -f $(SPARE_TOP)/final/riez_rco.v || { echo "spare-equiv-top-bad: run make spare-top first"; exit 1; }
	sed -f tests/cases/riez_rco_spare_bad.sed $(SPARE_TOP)/final/riez_rco.v >$(SPARE_TOP)/bad.v
	@! cmp -s $(SPARE_TOP)/final/riez_rco.v $(SPARE_TOP)/bad.v || { echo "spare-equiv-top-bad: the bad case changed nothing"; exit 1; }
	$(call expect_failure,spare-equiv-top,EQUIV_NETLIST=$(SPARE_TOP)/bad.v EQUIV_DIR=$(realpath $(SPARE_TOP))/equiv_bad)

# Layout picture of the spare top with its groups framed, drawn by KLayout from the final DEF
.PHONY: spare-picture
spare-picture: $(SPARE_TOP)/riez_rco_spare.png
$(SPARE_TOP)/riez_rco_spare.png: $(SPARE_TOP)/spare.odb flow/picture_spare.py
	$(PYTHON_EXE) flow/picture_spare.py --def $(SPARE_TOP)/final/riez_rco.def --top riez_rco \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(SPARE_SLICE)/views/rco_slice.lef \
	  --out $@ >$(SPARE_TOP)/picture.log 2>&1 || { tail $(SPARE_TOP)/picture.log; exit 1; }

# The starts are the released revisions' databases, built by their own targets where a checkout has none.
# The rules run at the default level with no round given, where those targets have no rules of their own.
ifeq ($(LEVEL)$(ROUND),rco_slice)
$(SPARE_SLICE_START) $(SPARE_SLICE_LEF_BEFORE):
	$(MAKE) LEVEL=rco_slice ROUND=1 eco-round
$(SPARE_TOP_START):
	$(MAKE) launch-layout
endif
