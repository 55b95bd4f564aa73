# Timing ECO at 1.15 GHz on the routed base: make eco ROUND=N LEVEL=rco_slice|riez_rco
#
# Round N starts from a copy of round N-1's database (round 0 is the base's 13_finish.odb) in
# build/eco/LEVEL/roundN, runs eco/roundN.tcl there and writes that round's DEF, netlist, parasitics, GDS
# and, for the slice, its views. The base's stages are not touched, so make still rebuilds the base as it
# was. The period reaches the constraints only through the rounds' own commands.

ECO_PERIOD_PS := 869.5
ECO_ROOT = $(BUILD_ROOT)/eco/$(LEVEL)
ECO_DIR = $(ECO_ROOT)/round$(ROUND)
ECO_PREVIOUS_ROUND = $(shell echo $$(( $(ROUND) - 1 )))
ECO_START = $(if $(filter 1,$(ROUND)),$(BUILD)/13_finish.odb,$(ECO_ROOT)/round$(ECO_PREVIOUS_ROUND)/eco.odb)
ECO_SDC := eco/uncertainty.sdc
ECO_SCRIPTS = eco/round$(ROUND).tcl eco/eco.tcl tools/eco_settings.tcl flow/open.tcl flow/report.tcl \
  flow/clock_report.tcl flow/check_supply.tcl flow/settings/$(LEVEL).tcl $(SDC_FUNC) $(ECO_SDC)
ECO_SETTINGS = $(STAGE_SETTINGS) $(ECO_PERIOD_PS) round$(ROUND)

# The top's rounds read the views of the slice's round of the same number, unless ECO_SLICE_ROUND names
# an earlier one.
ECO_SLICE_ROUND ?= $(ROUND)
ECO_SLICE = $(BUILD_ROOT)/eco/rco_slice/round$(ECO_SLICE_ROUND)
ECO_BLOCK_LEFS_riez_rco = $(ECO_SLICE)/views/rco_slice.lef
ECO_BLOCK_LIBS_riez_rco = $(ECO_SLICE)/views/rco_slice_slow.lib
ECO_BLOCK_FAST_LIBS_riez_rco = $(ECO_SLICE)/views/rco_slice_fast.lib
ECO_BLOCK_GDS_riez_rco = $(ECO_SLICE)/final/rco_slice.gds
ECO_BLOCK_LEFS = $(ECO_BLOCK_LEFS_$(LEVEL))

# The router's environment of a round, with the ECO slice in place of the base's at the top
eco_environment = FLOW_BUILD=$(ECO_DIR) CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_TOOL_SETTINGS=tools/eco_settings.tcl \
  ECO_BASE_CELLS=$(ECO_ROOT)/round1/start.cells \
  FLOW_LEFS="$(CELL_LEFS) $(ECO_BLOCK_LEFS)" \
  FLOW_LIBS="$(SLOW_LIBS) $(ECO_BLOCK_LIBS_$(LEVEL)) $(SRAM_LIB)" \
  FLOW_SLOW_LIBS="$(SLOW_LIBS) $(ECO_BLOCK_LIBS_$(LEVEL)) $(SRAM_LIB)" \
  FLOW_FAST_LIBS="$(FAST_LIBS) $(ECO_BLOCK_FAST_LIBS_$(LEVEL)) $(SRAM_LIB)"

.PHONY: eco-round eco-check-round
ifneq ($(ROUND),)
eco: eco-round
endif

eco-round: eco-check-round $(ECO_DIR)/final/$(LEVEL).gds $(if $(filter rco_slice,$(LEVEL)),$(ECO_DIR)/views/rco_slice.lef)

eco-check-round:
	@case "$(ROUND)" in 1|2|3) ;; *) echo "eco: ROUND must be 1, 2 or 3"; exit 1;; esac
	@test -f eco/round$(ROUND).tcl || { echo "eco: eco/round$(ROUND).tcl is missing"; exit 1; }

ifeq ($(LEVEL),riez_rco)
$(ECO_BLOCK_LEFS_riez_rco) $(ECO_BLOCK_LIBS_riez_rco) $(ECO_BLOCK_FAST_LIBS_riez_rco) $(ECO_BLOCK_GDS_riez_rco): eco-slice
	@test -f $@
.PHONY: eco-slice
eco-slice:
	$(MAKE) LEVEL=rco_slice ROUND=$(ECO_SLICE_ROUND) eco-round
endif

# The round on a copy of its start
$(ECO_DIR)/eco.odb: $(ECO_START) $(ECO_SCRIPTS) $(ECO_BLOCK_LEFS) $(ECO_BLOCK_LIBS_$(LEVEL))
	$(call guarded,mkdir -p $(ECO_DIR) && cp $(ECO_START) $(ECO_DIR)/start.odb && \
	  $(eco_environment) $(call pnr_run,eco/round$(ROUND).tcl,$(ECO_DIR)/eco.log),$(ECO_SETTINGS))
	@grep -E "^eco (before|after|changes)" $(ECO_DIR)/eco.log

# GDS by the base's merge, with the ECO slice's GDS at the top
$(ECO_DIR)/final/$(LEVEL).gds: $(ECO_DIR)/eco.odb $(GDS_MERGE_$(LEVEL)) $(ECO_BLOCK_GDS_$(LEVEL))
	$(call guarded,$(PYTHON_EXE) $(GDS_MERGE_$(LEVEL)) --def $(ECO_DIR)/final/$(LEVEL).def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_BLOCK_LEFS) \
	  $(if $(ECO_BLOCK_GDS_$(LEVEL)),--blocks $(ECO_BLOCK_GDS_$(LEVEL))) --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ >$(ECO_DIR)/final/$(LEVEL).log 2>&1,$(GDS_EMPTY))

# Slice views of the round, one corner a session, from the functional constraints at the ECO period
# without driving cells
$(ECO_DIR)/views/rco_slice.lef: $(ECO_DIR)/eco.odb flow/abstract.tcl $(SDC_FUNC) $(ECO_SDC)
	$(call guarded,mkdir -p $(@D) && { grep -v set_driving_cell $(SDC_FUNC); cat $(ECO_SDC); } >$(@D)/rco_slice.views.sdc && \
	  for corner in fast typical slow; do \
	    libs="$(FAST_LIBS)"; [ $$corner = typical ] && libs="$(TYPICAL_LIBS)"; [ $$corner = slow ] && libs="$(SLOW_LIBS)"; \
	    FLOW_BUILD=$(ECO_DIR) CORE_PERIOD_PS=$(ECO_PERIOD_PS) ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs $(SRAM_LIB)" \
	    ABSTRACT_STAGE=eco ABSTRACT_SDC=$(@D)/rco_slice.views.sdc ABSTRACT_SPEF=$(ECO_DIR)/final/rco_slice_$$corner.spef \
	      $(call pnr_run,flow/abstract.tcl,$(@D)/$$corner.log) || exit 1; \
	  done,$(ECO_SETTINGS))

# Equivalence of the round's netlist with the base's (equiv-eco in tools/tools.mk). The check must fail on
# a slice netlist whose out_valid port buffer was made an inverter.
.PHONY: equiv-eco-bad
equiv-eco-bad:
	@test -f $(BUILD_ROOT)/eco/rco_slice/round$(ROUND)/final/rco_slice.v || { echo "equiv-eco-bad: run make eco ROUND=$(ROUND) LEVEL=rco_slice first"; exit 1; }
	sed -f tests/cases/rco_slice_eco_bad.sed $(BUILD_ROOT)/eco/rco_slice/round$(ROUND)/final/rco_slice.v \
	  >$(BUILD_ROOT)/eco/rco_slice/round$(ROUND)/bad.v
	$(call expect_failure,equiv-eco,LEVEL=rco_slice EQUIV_ECO_NETLIST=$(BUILD_ROOT)/eco/rco_slice/round$(ROUND)/bad.v EQUIV_ECO_TAG=_bad)
