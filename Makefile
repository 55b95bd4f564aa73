# Riez-RCO implementation flow. Tool commands are in tools/tools.mk.

LEVEL ?= rco_slice
THREADS := 8
BUILD_ROOT ?= build
BUILD = $(BUILD_ROOT)/$(LEVEL)
TOP = $(LEVEL)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

.DEFAULT_GOAL := all
include tools/tools.mk

.PHONY: all synth floorplan tapcell pdn scan-swap global-place scan-stitch place-global place picture \
        cts route-global route eco finish slice-final \
        check-floorplan check-floorplan-bad check-floorplan-final-bad check-constraints equiv ci-flow abstract run-script

all: place

# RTL
RTL_PACKAGE := rtl/rco_pkg.sv
RTL_WRAPPERS := rtl/rco_sram_256x64.sv rtl/rco_clock_gate.sv rtl/rco_sync.sv
SLICE_RTL ?= $(RTL_PACKAGE) $(RTL_WRAPPERS) $(sort $(wildcard rtl/rco_slice*.sv))
TOP_RTL ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_rco_slice = $(SLICE_RTL)
RTL_riez_rco = $(TOP_RTL)
RTL = $(RTL_$(LEVEL))

# Libraries of each corner in three thresholds. The SRAM goes last since the first sets the units.
VT_TAGS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x64.lef

# The slice is a hardened block at the top, seen through the views of its routed layout.
SLICE_VIEWS := $(BUILD_ROOT)/rco_slice/views
BLOCK_LEFS_riez_rco = $(SLICE_VIEWS)/rco_slice.lef
BLOCK_LIBS_riez_rco = $(SLICE_VIEWS)/rco_slice_slow.lib
BLACKBOXES_riez_rco = rco_slice

# At the top the slice's views come from the slice's own flow, which redoes only what changed.
ifeq ($(LEVEL),riez_rco)
$(SLICE_VIEWS)/rco_slice.lef $(SLICE_VIEWS)/rco_slice_slow.lib: slice-views
	@test -f $@
.PHONY: slice-views
slice-views:
	$(MAKE) LEVEL=rco_slice abstract
endif

CLOCKS_rco_slice := core_clk
CLOCKS_riez_rco := core_clk hclk
CLOCKS = $(CLOCKS_$(LEVEL))
RESETS_rco_slice := core_rst_n
RESETS_riez_rco := core_rst_n ahb_hresetn
RESETS = $(RESETS_$(LEVEL))
SCAN_OUTPUTS_rco_slice := scan_out
SCAN_OUTPUTS_riez_rco := scan_out
SCAN_OUTPUTS = $(SCAN_OUTPUTS_$(LEVEL))

SDC_FUNC = constraints/$(LEVEL).func.sdc
# Tcl that the top's constraints source
SDC_SOURCES_riez_rco := constraints/port_reference.tcl
SDC_SOURCES = $(SDC_SOURCES_$(LEVEL))
SDC_SHIFT = constraints/$(LEVEL).shift.sdc

# Synthesis settings. DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after the
# floorplan. SLVT is kept out of flops and clock gates to hold its share of cells down.
SYNTH_LIBS = $(SLOW_LIBS) $(BLOCK_LIBS_$(LEVEL)) $(SRAM_LIB)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
                  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL FAx1*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_LATE_DERATE := 1.10

export THREADS PLATFORM_DIR
export SYNTH_TOP = $(TOP)
export SYNTH_OUT = $(BUILD)
export SYNTH_LIBS
export SYNTH_DONT_USE
export SYNTH_CLOCK_GATE
export SYNTH_LATE_DERATE
export SYNTH_LEFS = $(CELL_LEFS)
export SYNTH_RTL = $(RTL)
export SYNTH_SDC = $(SDC_FUNC)
export SYNTH_BLACKBOXES = $(BLACKBOXES_$(LEVEL))
export SDC_HELPER_DIR := /opt/signoff
export TECH_LEF

export FLOW_LEVEL = $(LEVEL)
export FLOW_TOP = $(TOP)
export FLOW_BUILD = $(BUILD)
export FLOW_TECH_LEF = $(TECH_LEF)
export FLOW_LEFS = $(CELL_LEFS) $(BLOCK_LEFS_$(LEVEL))
export FLOW_LIBS = $(SLOW_LIBS) $(BLOCK_LIBS_$(LEVEL)) $(SRAM_LIB)
export FLOW_SLOW_LIBS = $(FLOW_LIBS)
export FLOW_FAST_LIBS = $(FAST_LIBS) $(subst _slow.lib,_fast.lib,$(BLOCK_LIBS_$(LEVEL))) $(SRAM_LIB)
export FLOW_SDC = $(SDC_FUNC)

# Repairs in layout keep to the cells of synthesis, make no new flops or clock gates, and leave the scan
# flops on their rising edge.
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*

# A stage runs again only when the content of its inputs, or the settings named in $2, has changed:
# make's dates only start the comparison. The sum of the inputs is kept beside the result.
define guarded
	@mkdir -p $(@D)
	@sum=$$( { cat $(filter-out $(SLOW_LIBS),$^) | sha256sum; echo '$(strip $2)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sum 2>/dev/null)" ]; then \
	  echo "$@: inputs unchanged"; touch $@; \
	else \
	  rm -f $@.sum $@.failed; echo $$$$ >$@.running; start=$$(date +%s); \
	  echo "$@: running"; \
	  $1 || { test ! -f $@ || mv -f $@ $@.failed; rm -f $@.running; \
	    echo "$@: failed, see $(basename $@).log (and $@.failed where the step writes its report there)"; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" >$(basename $@).time; \
	  echo $$sum >$@.sum; rm -f $@.running; echo "$@: done in $$(cat $(basename $@).time)"; \
	fi
endef

# A guarded step that failed keeps no target (its output moves to TARGET.failed), and one that was stopped
# leaves TARGET.running, with the process number of its shell, beside a partial target: both would
# otherwise pass by date at the next run. The targets of stopped steps, whose shell no longer runs, are
# removed here, before make compares dates.
STOPPED_STEPS := $(shell for marker in $$(find -L $(BUILD_ROOT) -name '*.running' 2>/dev/null); do \
  kill -0 "$$(cat $$marker)" 2>/dev/null || echo $$marker; done)
ifneq ($(STOPPED_STEPS),)
$(info removing the output of stopped steps: $(STOPPED_STEPS:.running=))
$(shell rm -f $(STOPPED_STEPS:.running=) $(STOPPED_STEPS))
endif

STAGE_SETTINGS = $(LEVEL) $(THREADS) $(CORE_PERIOD_PS) $(VT_TAGS) $(FLOW_DONT_USE) $(FLOW_AHB_HOLD_EARLY_PS)
FLOW_COMMON = flow/open.tcl flow/settings/$(LEVEL).tcl $(SDC_FUNC) $(SDC_SOURCES) $(BLOCK_LEFS_$(LEVEL)) $(BLOCK_LIBS_$(LEVEL))

# Stages
$(BUILD)/1_synth.v: $(RTL) $(SDC_FUNC) $(SDC_SOURCES) tools/synth.tcl $(BLOCK_LIBS_$(LEVEL)) $(SLOW_LIBS)
	$(call guarded,$(call synth_run,$(BUILD)/1_synth.log),$(STAGE_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_LATE_DERATE))

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/floorplan.tcl,$(BUILD)/2_floorplan.log),$(STAGE_SETTINGS))

$(BUILD)/3_tapcell.odb: $(BUILD)/2_floorplan.odb flow/tapcell.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/tapcell.tcl,$(BUILD)/3_tapcell.log),$(STAGE_SETTINGS))

$(BUILD)/4_pdn.odb: $(BUILD)/3_tapcell.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/pdn.tcl,$(BUILD)/4_pdn.log),$(STAGE_SETTINGS))

$(BUILD)/5_scan_swap.odb: $(BUILD)/4_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/scan_swap.tcl,$(BUILD)/5_scan_swap.log),$(STAGE_SETTINGS))

$(BUILD)/6_global_place.odb: $(BUILD)/5_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/global_place.tcl,$(BUILD)/6_global_place.log),$(STAGE_SETTINGS))

# The top stitches its chains through the slice chains, with its hclk flops on a chain of their own,
# and repairs timing before detailed placement.
SCAN_STITCH_rco_slice := flow/scan_stitch.tcl
SCAN_STITCH_riez_rco := flow/scan_stitch_top.tcl
$(BUILD)/7_scan_stitch.odb: $(BUILD)/6_global_place.odb $(SCAN_STITCH_$(LEVEL)) $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,$(SCAN_STITCH_$(LEVEL)),$(BUILD)/7_scan_stitch.log),$(STAGE_SETTINGS))

DETAIL_PLACE_rco_slice := flow/detail_place.tcl
DETAIL_PLACE_riez_rco := flow/detail_place_top.tcl
$(BUILD)/8_detail_place.odb: $(BUILD)/7_scan_stitch.odb $(DETAIL_PLACE_$(LEVEL)) $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,$(DETAIL_PLACE_$(LEVEL)),$(BUILD)/8_detail_place.log),$(STAGE_SETTINGS))

# Clock tree, routing, ECO and finish run at the slow and fast corners together.
# The top builds its own trunk to the slices and hangs its registers on it.
CTS_rco_slice := flow/cts.tcl
CTS_riez_rco := flow/cts_top.tcl flow/clock_report_top.tcl $(FLOW_TOOL_SETTINGS)
$(BUILD)/9_cts.odb: $(BUILD)/8_detail_place.odb $(CTS_$(LEVEL)) flow/clock_report.tcl flow/report.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,$(firstword $(CTS_$(LEVEL))),$(BUILD)/9_cts.log),$(STAGE_SETTINGS))

$(BUILD)/10_global_route.odb: $(BUILD)/9_cts.odb flow/global_route.tcl flow/clock_report.tcl flow/report.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/global_route.tcl,$(BUILD)/10_global_route.log),$(STAGE_SETTINGS))

$(BUILD)/11_detail_route.odb: $(BUILD)/10_global_route.odb flow/detail_route.tcl flow/clock_report.tcl flow/report.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/detail_route.tcl,$(BUILD)/11_detail_route.log),$(STAGE_SETTINGS))

$(BUILD)/12_eco.odb: $(BUILD)/11_detail_route.odb flow/eco.tcl flow/clock_report.tcl flow/report.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/eco.tcl,$(BUILD)/12_eco.log),$(STAGE_SETTINGS))

$(BUILD)/13_finish.odb: $(BUILD)/12_eco.odb flow/finish.tcl flow/clock_report.tcl flow/report.tcl $(FLOW_COMMON)
	$(call guarded,$(call pnr_run,flow/finish.tcl,$(BUILD)/13_finish.log),$(STAGE_SETTINGS))

# GDS: the final DEF streamed by KLayout with the cells' layouts. The kit has no layout of the SRAM, whose
# cell stays empty and is judged by its LEF pins.
FINAL = $(BUILD)/final
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram.*
# At the top the slice's own GDS fills its eight instances.
GDS_MERGE_rco_slice := flow/gds_merge.py
GDS_MERGE_riez_rco := flow/gds_merge_top.py
BLOCK_GDS_riez_rco = $(BUILD_ROOT)/rco_slice/final/rco_slice.gds
$(FINAL)/$(LEVEL).gds: $(BUILD)/13_finish.odb $(GDS_MERGE_$(LEVEL)) $(BLOCK_GDS_$(LEVEL))
	$(call guarded,$(PYTHON_EXE) $(GDS_MERGE_$(LEVEL)) --def $(FINAL)/$(LEVEL).def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(BLOCK_LEFS_$(LEVEL)) \
	  $(if $(BLOCK_GDS_$(LEVEL)),--blocks $(BLOCK_GDS_$(LEVEL))) --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ >$(FINAL)/$(LEVEL).log 2>&1,$(GDS_EMPTY))

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
tapcell: $(BUILD)/3_tapcell.odb
pdn: $(BUILD)/4_pdn.odb
scan-swap: $(BUILD)/5_scan_swap.odb
global-place: $(BUILD)/6_global_place.odb
scan-stitch: $(BUILD)/7_scan_stitch.odb
place: $(BUILD)/8_detail_place.odb
cts: $(BUILD)/9_cts.odb
route-global: $(BUILD)/10_global_route.odb
route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
finish: $(BUILD)/13_finish.odb $(FINAL)/$(LEVEL).gds abstract

# The slice from synthesis to its GDS and views
slice-final:
	$(MAKE) LEVEL=rco_slice finish

# Layout picture, drawn by OpenROAD from the DEF of the routed level. At the top a second one shows the
# middle of the strip, where the top's own logic sits.
PICTURES_rco_slice = $(BUILD)/rco_slice.png
PICTURES_riez_rco = $(BUILD)/riez_rco.png $(BUILD)/riez_rco_middle.png
PICTURE_DEF_rco_slice = $(BUILD)/final/rco_slice.def
PICTURE_DEF_riez_rco = $(BUILD)/final/riez_rco.def
PICTURE_DB_rco_slice = $(BUILD)/13_finish.odb
PICTURE_DB_riez_rco = $(BUILD)/13_finish.odb
MIDDLE_AREA := 606 0 846 160
PICTURE_WIDTH ?=
picture: $(PICTURES_$(LEVEL))
$(BUILD)/%.png: $(PICTURE_DB_$(LEVEL)) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF_$(LEVEL)) PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_AREA="$(if $(findstring middle,$*),$(MIDDLE_AREA))" \
	  openroad -no_splash -exit flow/picture.tcl >$(BUILD)/$*.picture.log 2>&1 || { tail $(BUILD)/$*.picture.log; exit 1; }

# Floorplan and scan targets of the placed level, or of the DEF and LEFs that CHECK_DEF and CHECK_LEFS name
CHECK_DEF ?= $(BUILD)/8_detail_place.def
CHECK_LEFS ?= $(FLOW_LEFS)
check-floorplan: $(if $(filter $(BUILD)/8_detail_place.def,$(CHECK_DEF)),$(BUILD)/8_detail_place.odb)
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(CHECK_DEF) FLOW_LEFS="$(CHECK_LEFS)" openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a slice whose pins, macros, chains and size break the targets.
check-floorplan-bad:
	@if CHECK_LEVEL=rco_slice CHECK_DEF=tests/cases/rco_slice_bad_floorplan.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "check-floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan failed on the bad floorplan, as it must"; \
	fi

# The check must fail on a final slice layout, read with its wires and fill, that is too full, is routed
# above its layer and holds a clocked spare flop outside every chain, and on those three items.
check-floorplan-final-bad:
	@mkdir -p $(BUILD_ROOT)/ci
	@log=$(BUILD_ROOT)/ci/floorplan_final_bad.log; \
	if CHECK_LEVEL=rco_slice CHECK_DEF=tests/cases/rco_slice_bad_final.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl >$$log 2>&1; then \
	  echo "check-floorplan passed a bad final slice"; exit 1; \
	fi; \
	grep -E "^FAIL (utilization|wire_layers|scan_chains)" $$log; \
	if grep -q "^FAIL utilization" $$log && grep -q "^FAIL wire_layers.*scan_out" $$log \
	    && grep -q "^FAIL scan_chains.* 1 not stitched, 1 unused spare flops exempt" $$log; then \
	  echo "check-floorplan failed on the bad final slice's utilization, wires and clocked spare flop, as it must"; \
	else \
	  echo "check-floorplan did not fail on the bad final slice's utilization, wires and spare flop, see $$log"; exit 1; \
	fi

# Equivalence of the placed, scan-stitched netlist with the RTL
equiv: $(EQUIV_NETLIST:.v=.odb)
	$(equiv_run)

# CI: synthesis to scan stitching of the slice, with its constraint, macro and supply checks, and the
# equivalence of that netlist
ci-flow:
	$(MAKE) LEVEL=rco_slice scan-stitch
	$(MAKE) LEVEL=rco_slice check-constraints
	$(MAKE) LEVEL=rco_slice equiv EQUIV_NETLIST=$(BUILD_ROOT)/rco_slice/7_scan_stitch.v

place-global: scan-stitch

# Any flow script of one's own on this level, in the router with the flow's settings
run-script:
	$(call pnr_run,$(SCRIPT),$(BUILD)/$(notdir $(basename $(SCRIPT))).log); status=$$?; \
	  cat $(BUILD)/$(notdir $(basename $(SCRIPT))).log; exit $$status

# Views of the routed slice for the top: LEF, and Liberty of each corner written in a session of its own,
# on that corner's parasitics, from constraints without driving cells
ABSTRACT_STAGE ?= 13_finish
abstract_run = grep -v set_driving_cell $(SDC_FUNC) >$(BUILD)/views/$(LEVEL).views.sdc && \
  for corner in fast typical slow; do \
    libs="$(FAST_LIBS)"; [ $$corner = typical ] && libs="$(TYPICAL_LIBS)"; [ $$corner = slow ] && libs="$(SLOW_LIBS)"; \
    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs $(SRAM_LIB)" ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
    ABSTRACT_SDC=$(BUILD)/views/$(LEVEL).views.sdc ABSTRACT_SPEF=$(FINAL)/$(LEVEL)_$$corner.spef \
      $(call pnr_run,flow/abstract.tcl,$(BUILD)/views/$$corner.log) || exit 1; \
  done
abstract: $(BUILD)/views/$(LEVEL).lef
$(BUILD)/views/$(LEVEL).lef: $(BUILD)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(SDC_FUNC) $(SDC_SOURCES)
	$(call guarded,$(abstract_run),$(STAGE_SETTINGS) $(ABSTRACT_STAGE))

# Constraints of both modes on the stitched level
CHECK_SDCS ?= $(SDC_FUNC) $(SDC_SHIFT)
check-constraints: $(BUILD)/7_scan_stitch.odb
	for sdc in $(CHECK_SDCS); do \
	  CHECK_SDC=$$sdc $(call pnr_run,flow/check_constraints.tcl,$(BUILD)/constraints.$$(basename $$sdc .sdc).log) \
	    || { tail -20 $(BUILD)/constraints.$$(basename $$sdc .sdc).log; exit 1; }; \
	  grep "^constraints" $(BUILD)/constraints.$$(basename $$sdc .sdc).log; \
	done

# Landing checks
include ci.mk

# Own sign-off scripts and the whole sign-off
include signoff.mk

# Hand-off views, constraints and timing reports of a revision
include handoff.mk
include eco/eco.mk
include eco/launch.mk
include eco/spare.mk
include eco/metal.mk

# Proof that sb_idle needs no launch FIFO term
include proof.mk
