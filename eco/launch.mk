# Launch revision: the launch port mask at 1.15 GHz, laid out by the base's flow from a patched copy
#
# The RTL and bench changes are patches in eco/launch, applied to a copy of rtl/ and tb/ in
# build/launch/src. The layout is the base's flow on that copy, at the ECO period with the ECO's setup
# uncertainty and the slice of ECO round 1, in build/launch/riez_rco. The functional ECO that made the
# revision from the 1.15 GHz top up to commit 08709c0 (eco/launch/launch.tcl and its [frozen] table
# generator) could not take the launch ports' wave start: the cones came to 3.77% of the top's cells, over
# the 1% that such an ECO may change, and the new term reaches the launch FIFOs' clock gates 350 ps late in
# that placement. It stays in the tree, run by make at that commit and by neither make signoff nor CI.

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

# The layout. The slice's round-1 views and GDS stand in for the base slice's, and the functional
# constraints get the ECO's setup uncertainty in a copy, which synthesis and every stage read. Hold repair
# takes the hclk inputs 20 ps early, so that the revision meets the hand-off's 30 ps at hclk too (the
# arrival tolerance table).
LAUNCH_AHB_HOLD_EARLY_PS := 20
LAUNCH_SLICE_ROUND := 1
LAUNCH_SLICE = $(BUILD_ROOT)/eco/rco_slice/round$(LAUNCH_SLICE_ROUND)
LAUNCH_LAYOUT = $(LAUNCH_ROOT)/riez_rco
LAUNCH_FINAL = $(LAUNCH_LAYOUT)/final
LAUNCH_SYNTH = $(LAUNCH_LAYOUT)/1_synth.v
LAUNCH_RTL = $(addprefix $(LAUNCH_SRC)/,$(TOP_RTL))
LAUNCH_SYNTH_LIBS = $(SLOW_LIBS) $(LAUNCH_SLICE)/views/rco_slice_slow.lib $(SRAM_LIB)
LAUNCH_SDC = $(LAUNCH_ROOT)/riez_rco.func.sdc
launch_flow = CORE_PERIOD_PS=$(ECO_PERIOD_PS) FLOW_AHB_HOLD_EARLY_PS=$(LAUNCH_AHB_HOLD_EARLY_PS) \
  $(MAKE) --no-print-directory -o slice-views LEVEL=riez_rco \
  BUILD=$(LAUNCH_LAYOUT) RTL_riez_rco="$(LAUNCH_RTL)" SDC_FUNC=$(LAUNCH_SDC) SLICE_VIEWS=$(LAUNCH_SLICE)/views \
  BLOCK_GDS_riez_rco=$(LAUNCH_SLICE)/final/rco_slice.gds

.PHONY: launch-layout launch-synth
launch-layout: $(LAUNCH_SRC)/patched $(LAUNCH_SDC) launch-slice
	$(launch_flow) finish

launch-synth: $(LAUNCH_SRC)/patched $(LAUNCH_SDC) launch-slice
	$(launch_flow) synth

$(LAUNCH_SDC): constraints/riez_rco.func.sdc $(ECO_SDC)
	@mkdir -p $(@D)
	cat constraints/riez_rco.func.sdc $(ECO_SDC) >$@

# The slice of ECO round 1, built by its own target where a checkout has none
.PHONY: launch-slice
launch-slice:
	@test -f $(LAUNCH_SLICE)/views/rco_slice.lef -a -f $(LAUNCH_SLICE)/final/rco_slice.gds \
	  || $(MAKE) --no-print-directory LEVEL=rco_slice ROUND=$(LAUNCH_SLICE_ROUND) eco-round

# Equivalence of the layout's netlist with the patched RTL, guided by the layout's synthesis stages as the
# base's is
.PHONY: launch-equiv
launch-equiv: BUILD = $(LAUNCH_LAYOUT)
launch-equiv: TOP = riez_rco
launch-equiv: RTL = $(LAUNCH_RTL)
launch-equiv: SYNTH_LIBS = $(LAUNCH_SYNTH_LIBS)
launch-equiv: CLOCKS = $(CLOCKS_riez_rco)
launch-equiv: RESETS = $(RESETS_riez_rco)
launch-equiv: SCAN_OUTPUTS = $(SCAN_OUTPUTS_riez_rco)
launch-equiv: EQUIV_NETLIST ?= $(LAUNCH_FINAL)/riez_rco.v
launch-equiv: EQUIV_STAGES = $(LAUNCH_LAYOUT)/1_synth.stages
launch-equiv:
	@test -f $(EQUIV_NETLIST) || { echo "launch-equiv: $(EQUIV_NETLIST) is missing, run make launch-layout first"; exit 1; }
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

# The launch equivalence must fail on the netlist with its first OR2 gate made an AND2.
.PHONY: launch-equiv-bad
launch-equiv-bad:
	@test -f $(LAUNCH_FINAL)/riez_rco.v || { echo "launch-equiv-bad: run make launch-layout first"; exit 1; }
	sed -f tests/cases/riez_rco_launch_bad.sed $(LAUNCH_FINAL)/riez_rco.v >$(LAUNCH_LAYOUT)/bad.v
	@cmp -s $(LAUNCH_FINAL)/riez_rco.v $(LAUNCH_LAYOUT)/bad.v && { echo "launch-equiv-bad: the bad case changed nothing"; exit 1; } || true
	$(call expect_failure,launch-equiv,EQUIV_NETLIST=$(LAUNCH_LAYOUT)/bad.v EQUIV_DIR=$(realpath $(LAUNCH_ROOT))/equiv_bad)
