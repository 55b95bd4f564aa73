# Launch revision: the launch port mask as a functional ECO on the 1.15 GHz revision
#
# The RTL and bench changes are patches in eco/launch, applied to a copy of rtl/ and tb/ in
# build/launch/src. The committed RTL stays that of release 1.0.

LAUNCH_ROOT = $(BUILD_ROOT)/launch
LAUNCH_SRC = $(LAUNCH_ROOT)/src
LAUNCH_PATCHES := $(wildcard eco/launch/*.patch)

.PHONY: launch-src
launch-src: $(LAUNCH_SRC)/patched

$(LAUNCH_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*) $(LAUNCH_PATCHES) eco/launch.mk
	rm -rf $(LAUNCH_SRC) && mkdir -p $(LAUNCH_SRC)
	cp -r rtl tb $(LAUNCH_SRC)/
	for patch in $(LAUNCH_PATCHES); do \
	  patch -d $(LAUNCH_SRC) -p1 --forward --no-backup-if-mismatch --quiet <$$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched top by the base's script and register policy, at the ECO period, against the
# views of the ECO slice. Its netlist is the revision's synthesized netlist: the equivalence reference and
# the source of the cones that the ECO lays into the routed top.
LAUNCH_SLICE_ROUND := 1
LAUNCH_SLICE = $(BUILD_ROOT)/eco/rco_slice/round$(LAUNCH_SLICE_ROUND)
LAUNCH_SYNTH = $(LAUNCH_ROOT)/riez_rco/1_synth.v
LAUNCH_RTL = $(addprefix $(LAUNCH_SRC)/,$(TOP_RTL))
LAUNCH_SYNTH_LIBS = $(SLOW_LIBS) $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)

.PHONY: launch-synth
launch-synth: $(LAUNCH_SYNTH)

$(LAUNCH_RTL): $(LAUNCH_SRC)/patched ;

$(LAUNCH_SYNTH): $(LAUNCH_RTL) constraints/riez_rco.func.sdc constraints/port_reference.tcl \
  tools/synth.tcl $(LAUNCH_SLICE)/views/rco_slice_slow.lib
	$(call guarded,SYNTH_TOP=riez_rco SYNTH_OUT=$(@D) SYNTH_RTL="$(LAUNCH_RTL)" SYNTH_LIBS="$(LAUNCH_SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/riez_rco.func.sdc SYNTH_BLACKBOXES=rco_slice CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(call synth_run,$(@D)/1_synth.log),$(ECO_PERIOD_PS) $(THREADS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_LATE_DERATE))

# The ECO on the routed top: the base's database before fill, which the 1.15 GHz revision shares since
# its round changed nothing at the top, with the slice of ECO round 1
LAUNCH_ECO = $(LAUNCH_ROOT)/riez_rco/eco
LAUNCH_START = $(BUILD_ROOT)/riez_rco/12_eco.odb
LAUNCH_SCRIPTS = eco/launch/launch.tcl eco/launch/patch_cones.py eco/eco.tcl tools/eco_settings.tcl flow/open.tcl \
  flow/report.tcl flow/clock_report.tcl flow/check_supply.tcl flow/settings/riez_rco.tcl constraints/riez_rco.func.sdc \
  constraints/port_reference.tcl $(ECO_SDC)
launch_environment = FLOW_LEVEL=riez_rco FLOW_TOP=riez_rco FLOW_BUILD=$(LAUNCH_ECO) CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
  FLOW_SDC=constraints/riez_rco.func.sdc ECO_TOOL_SETTINGS=tools/eco_settings.tcl ECO_BASE_CELLS=$(LAUNCH_ECO)/start.cells \
  LAUNCH_SYNTH=$(LAUNCH_SYNTH) PYTHON_EXE=$(PYTHON_EXE) \
  FLOW_LEFS="$(CELL_LEFS) $(LAUNCH_SLICE)/views/rco_slice.lef" \
  FLOW_LIBS="$(SLOW_LIBS) $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)" \
  FLOW_SLOW_LIBS="$(SLOW_LIBS) $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)" \
  FLOW_FAST_LIBS="$(FAST_LIBS) $(LAUNCH_SLICE)/views/rco_slice_fast.lib $(SRAM_LIB)"

.PHONY: launch-eco
launch-eco: $(LAUNCH_ECO)/final/riez_rco.gds

# The launch targets run at the default level with no round given, where the base top's stages and the
# slice round's files have no rules of their own.
ifeq ($(LEVEL)$(ROUND),rco_slice)
$(LAUNCH_START):
	$(MAKE) LEVEL=riez_rco eco
$(LAUNCH_SLICE)/views/rco_slice.lef $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(LAUNCH_SLICE)/views/rco_slice_fast.lib $(LAUNCH_SLICE)/final/rco_slice.gds:
	$(MAKE) LEVEL=rco_slice ROUND=$(LAUNCH_SLICE_ROUND) eco-round
endif

$(LAUNCH_ECO)/eco.odb: $(LAUNCH_START) $(LAUNCH_SYNTH) $(LAUNCH_SCRIPTS) $(LAUNCH_SLICE)/views/rco_slice.lef \
  $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(LAUNCH_SLICE)/views/rco_slice_fast.lib
	$(call guarded,mkdir -p $(LAUNCH_ECO) && cp $(LAUNCH_START) $(LAUNCH_ECO)/start.odb && \
	  $(launch_environment) $(call pnr_run,eco/launch/launch.tcl,$(LAUNCH_ECO)/eco.log),$(STAGE_SETTINGS) $(ECO_PERIOD_PS) launch)
	@grep -E "^eco (patch|sweep|scan|changes)" $(LAUNCH_ECO)/eco.log

$(LAUNCH_ECO)/final/riez_rco.gds: $(LAUNCH_ECO)/eco.odb flow/gds_merge_top.py $(LAUNCH_SLICE)/final/rco_slice.gds
	$(call guarded,$(PYTHON_EXE) flow/gds_merge_top.py --def $(LAUNCH_ECO)/final/riez_rco.def --top riez_rco \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(LAUNCH_SLICE)/views/rco_slice.lef \
	  --blocks $(LAUNCH_SLICE)/final/rco_slice.gds --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ >$(LAUNCH_ECO)/final/riez_rco.log 2>&1,$(GDS_EMPTY))

# Equivalence of the launch ECO's netlist with a reference written from the patched RTL, as the base's
# equivalence target runs it but with no synthesis stages to guide it: the netlist descends from two
# syntheses, and with either one's stages the checker gave no answer within its hour, while unguided it
# proves the pair in under a minute.
.PHONY: launch-equiv
launch-equiv: BUILD = $(LAUNCH_ROOT)/riez_rco
launch-equiv: TOP = riez_rco
launch-equiv: RTL = $(LAUNCH_RTL)
launch-equiv: SYNTH_LIBS = $(LAUNCH_SYNTH_LIBS)
launch-equiv: CLOCKS = $(CLOCKS_riez_rco)
launch-equiv: RESETS = $(RESETS_riez_rco)
launch-equiv: SCAN_OUTPUTS = $(SCAN_OUTPUTS_riez_rco)
launch-equiv: EQUIV_NETLIST = $(LAUNCH_ECO)/final/riez_rco.v
launch-equiv: EQUIV_STAGES =
launch-equiv:
	@test -f $(EQUIV_NETLIST) || { echo "launch-equiv: $(EQUIV_NETLIST) is missing, run make launch-eco first"; exit 1; }
	$(equiv_run)

# Release 1.0's layouts and views, rebuilt, must equal the release's byte for byte (GDS stream dates
# aside). The comparison must fail on a table with one wrong sum. The releases' tables hold the layouts
# of commit 08709c0 and earlier: the top's RTL and constraints have changed since, so these comparisons
# run only on a checkout of such a commit, and neither make signoff nor CI runs them.
.PHONY: release-1-0-compare release-1-0-compare-bad
release-1-0-compare:
	$(PYTHON_EXE) scripts/release_compare.py runs/release_1_0.sha256

release-1-0-compare-bad:
	$(call expect_failure,release-compare-table,RELEASE_TABLE=tests/cases/release_1_0_bad.sha256)
	$(call release_bad_check,build/rco_slice/final/rco_slice.def)

# Release 1.1's launch databases and hand-off views in the same way. The hand-off views are written from
# sign-off's extraction, so the launch revision's sign-off and hand-off must have run first.
.PHONY: release-1-1-compare release-1-1-compare-bad release-1-1-compare-layouts
release-1-1-compare:
	$(PYTHON_EXE) scripts/release_compare.py runs/release_1_1.sha256

# The launch revision's synthesized netlist and layouts alone, for runs that do not sign the launch
# revision off and so build none of its hand-off views
release-1-1-compare-layouts:
	$(PYTHON_EXE) scripts/release_compare.py runs/release_1_1.sha256 --only build/launch/

release-1-1-compare-bad:
	$(call expect_failure,release-compare-table,RELEASE_TABLE=tests/cases/release_1_1_bad.sha256)
	$(call release_bad_check,build/launch/riez_rco/eco/final/riez_rco.gds)

.PHONY: release-compare-table
RELEASE_COMPARE_LOG = $(BUILD_ROOT)/release_compare_table.log
release-compare-table:
	@mkdir -p $(BUILD_ROOT)
	@$(PYTHON_EXE) scripts/release_compare.py $(RELEASE_TABLE) >$(RELEASE_COMPARE_LOG) 2>&1; status=$$?; \
	  cat $(RELEASE_COMPARE_LOG); exit $$status

# release_bad_check: the bad table's comparison failed on file $1 alone, not on a file that is missing
define release_bad_check
	@others=$$(grep "^FAIL release compare: " $(RELEASE_COMPARE_LOG) | grep -v " files differ or are missing$$" \
	  | grep -vxF "FAIL release compare: $1 differs from the release"); \
	if grep -qxF "FAIL release compare: $1 differs from the release" $(RELEASE_COMPARE_LOG) && [ -z "$$others" ]; then \
	  echo "release compare: the bad table failed on the wrong sum of $1 alone"; \
	else \
	  echo "release compare: the bad table did not fail on the wrong sum of $1 alone, see $(RELEASE_COMPARE_LOG)"; exit 1; \
	fi
endef

# The [frozen] table of the launch configuration, generated from the ECO's change report. The committed
# table must be the one that the ECO gives; launch-frozen-table writes it anew after a change of the ECO.
.PHONY: launch-frozen-check launch-frozen-table
launch-frozen-check: $(LAUNCH_ECO)/eco.odb
	$(PYTHON_EXE) eco/launch/frozen_table.py $(LAUNCH_ECO)/changes.rpt $(LAUNCH_ECO)/frozen.toml
	@cmp -s signoff/riez_rco_launch_frozen.toml $(LAUNCH_ECO)/frozen.toml \
	  && echo "PASS the committed [frozen] table is the launch ECO's" \
	  || { echo "FAIL the committed [frozen] table differs from the launch ECO's ($(LAUNCH_ECO)/frozen.toml)"; exit 1; }

launch-frozen-table: $(LAUNCH_ECO)/eco.odb
	$(PYTHON_EXE) eco/launch/frozen_table.py $(LAUNCH_ECO)/changes.rpt signoff/riez_rco_launch_frozen.toml

# The launch equivalence must fail on the netlist with one added gate changed.
.PHONY: launch-equiv-bad
launch-equiv-bad:
	@test -f $(LAUNCH_ECO)/final/riez_rco.v || { echo "launch-equiv-bad: run make launch-eco first"; exit 1; }
	sed -f tests/cases/riez_rco_launch_bad.sed $(LAUNCH_ECO)/final/riez_rco.v >$(LAUNCH_ECO)/bad.v
	@cmp -s $(LAUNCH_ECO)/final/riez_rco.v $(LAUNCH_ECO)/bad.v && { echo "launch-equiv-bad: the bad case changed nothing"; exit 1; } || true
	$(call expect_failure,launch-equiv,EQUIV_NETLIST=$(LAUNCH_ECO)/bad.v EQUIV_DIR=$(realpath $(LAUNCH_ROOT))/equiv_bad)
