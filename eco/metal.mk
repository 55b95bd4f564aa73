# Metal revision: the launch busy flags in STATUS and the revision field in PARAMS, as a metal-only change
#
# The RTL and bench changes are patches in eco/metal, applied after the launch patches to a copy of rtl/
# and tb/ in build/metal/src.

METAL_ROOT = $(BUILD_ROOT)/metal
METAL_SRC = $(METAL_ROOT)/src
METAL_PATCHES := $(wildcard eco/metal/*.patch)

.PHONY: metal-src
metal-src: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*) $(LAUNCH_PATCHES) $(METAL_PATCHES) eco/launch.mk eco/metal.mk
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(LAUNCH_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch --quiet <$$patch || exit 1; \
	done
	touch $@

# Synthesis of the metal copy by the base's script and register policy, at the ECO period, against the
# views of the spare slice. Its netlist is the revision's synthesized netlist and the equivalence
# reference of the metal ECO. METAL_SLICE_VIEWS can point at another slice's views with the same pins.
METAL_SLICE_VIEWS ?= $(BUILD_ROOT)/spare/rco_slice/views
METAL_SYNTH = $(METAL_ROOT)/riez_rco/1_synth.v
METAL_RTL = $(addprefix $(METAL_SRC)/,$(TOP_RTL))
METAL_SYNTH_LIBS = $(SLOW_LIBS) $(METAL_SLICE_VIEWS)/rco_slice_slow.lib $(SRAM_LIB)

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH)

$(METAL_RTL): $(METAL_SRC)/patched ;

$(METAL_SYNTH): $(METAL_RTL) constraints/riez_rco.func.sdc constraints/port_reference.tcl \
  tools/synth.tcl $(METAL_SLICE_VIEWS)/rco_slice_slow.lib
	$(call guarded,SYNTH_TOP=riez_rco SYNTH_OUT=$(@D) SYNTH_RTL="$(METAL_RTL)" SYNTH_LIBS="$(METAL_SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/riez_rco.func.sdc SYNTH_BLACKBOXES=rco_slice CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(call synth_run,$(@D)/1_synth.log),$(ECO_PERIOD_PS) $(THREADS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_LATE_DERATE))

# The metal-only change on the spare revision's final top, with the spare slice under it
METAL_ECO = $(METAL_ROOT)/riez_rco/eco
METAL_START = $(BUILD_ROOT)/spare/riez_rco/spare.odb
METAL_SLICE = $(BUILD_ROOT)/spare/rco_slice
METAL_SCRIPTS = eco/metal/metal.tcl eco/metal/spare_cones.py eco/metal/cones.txt eco/launch/patch_cones.py eco/eco.tcl \
  tools/eco_settings.tcl flow/open.tcl flow/report.tcl flow/clock_report.tcl flow/check_supply.tcl \
  flow/settings/riez_rco.tcl constraints/riez_rco.func.sdc constraints/port_reference.tcl $(ECO_SDC)
metal_environment = FLOW_LEVEL=riez_rco FLOW_TOP=riez_rco FLOW_BUILD=$(METAL_ECO) CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
  FLOW_SDC=constraints/riez_rco.func.sdc ECO_TOOL_SETTINGS=tools/eco_settings.tcl \
  METAL_SYNTH=$(METAL_SYNTH) PYTHON_EXE=$(PYTHON_EXE) \
  FLOW_LEFS="$(CELL_LEFS) $(METAL_SLICE)/views/rco_slice.lef" \
  FLOW_LIBS="$(SLOW_LIBS) $(METAL_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)" \
  FLOW_SLOW_LIBS="$(SLOW_LIBS) $(METAL_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)" \
  FLOW_FAST_LIBS="$(FAST_LIBS) $(METAL_SLICE)/views/rco_slice_fast.lib $(SRAM_LIB)"

.PHONY: metal-eco
metal-eco: $(METAL_ECO)/final/riez_rco.gds

$(METAL_ECO)/eco.odb: THREADS = 4
$(METAL_ECO)/eco.odb: $(METAL_START) $(METAL_SYNTH) $(METAL_SCRIPTS) $(METAL_SLICE)/views/rco_slice.lef \
  $(METAL_SLICE)/views/rco_slice_slow.lib $(METAL_SLICE)/views/rco_slice_fast.lib
	$(call guarded,mkdir -p $(METAL_ECO)/final && cp $(METAL_START) $(METAL_ECO)/start.odb && \
	  $(metal_environment) $(call pnr_run,eco/metal/metal.tcl,$(METAL_ECO)/eco.log),$(STAGE_SETTINGS) $(ECO_PERIOD_PS) metal)
	@grep -E "^(metal|eco (before|after))" $(METAL_ECO)/eco.log

$(METAL_ECO)/final/riez_rco.gds: $(METAL_ECO)/eco.odb flow/gds_merge_top.py $(METAL_SLICE)/final/rco_slice.gds
	$(call guarded,$(PYTHON_EXE) flow/gds_merge_top.py --def $(METAL_ECO)/final/riez_rco.def --top riez_rco \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(METAL_SLICE)/views/rco_slice.lef \
	  --blocks $(METAL_SLICE)/final/rco_slice.gds --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ >$(METAL_ECO)/final/riez_rco.log 2>&1,$(GDS_EMPTY))

# Equivalence of the metal change's netlist with a reference written from the metal copy of the RTL,
# unguided as for the launch revision
.PHONY: metal-equiv metal-equiv-bad
metal-equiv: BUILD = $(METAL_ROOT)/riez_rco
metal-equiv: TOP = riez_rco
metal-equiv: RTL = $(METAL_RTL)
metal-equiv: SYNTH_LIBS = $(METAL_SYNTH_LIBS)
metal-equiv: CLOCKS = $(CLOCKS_riez_rco)
metal-equiv: RESETS = $(RESETS_riez_rco)
metal-equiv: SCAN_OUTPUTS = $(SCAN_OUTPUTS_riez_rco)
metal-equiv: EQUIV_NETLIST = $(METAL_ECO)/final/riez_rco.v
metal-equiv: EQUIV_STAGES =
metal-equiv:
	@test -f $(EQUIV_NETLIST) || { echo "metal-equiv: $(EQUIV_NETLIST) is missing, run make metal-eco first"; exit 1; }
	$(equiv_run)

# The metal equivalence must fail on the netlist with the revision bit's spare gate tied off.
metal-equiv-bad:
	@test -f $(METAL_ECO)/final/riez_rco.v || { echo "metal-equiv-bad: run make metal-eco first"; exit 1; }
	sed -f tests/cases/riez_rco_metal_bad.sed $(METAL_ECO)/final/riez_rco.v >$(METAL_ECO)/bad.v
	@cmp -s $(METAL_ECO)/final/riez_rco.v $(METAL_ECO)/bad.v && { echo "metal-equiv-bad: the bad case changed nothing"; exit 1; } || true
	$(call expect_failure,metal-equiv,EQUIV_NETLIST=$(METAL_ECO)/bad.v EQUIV_DIR=$(realpath $(METAL_ROOT))/equiv_bad)

# The metal configuration's generated [frozen] table and busy-flag crossings must be the metal change's.
.PHONY: metal-frozen-check metal-frozen-table
metal-frozen-check: $(METAL_ECO)/eco.odb
	$(PYTHON_EXE) eco/metal/frozen_table.py $(METAL_ECO)/joins.rpt $(METAL_ECO)/frozen.toml
	@cmp -s signoff/riez_rco_metal_frozen.toml $(METAL_ECO)/frozen.toml \
	  && echo "PASS the committed [frozen] table is the metal change's" \
	  || { echo "FAIL the committed [frozen] table differs from the metal change's ($(METAL_ECO)/frozen.toml)"; exit 1; }

metal-frozen-table: $(METAL_ECO)/eco.odb
	$(PYTHON_EXE) eco/metal/frozen_table.py $(METAL_ECO)/joins.rpt signoff/riez_rco_metal_frozen.toml
