# Hand-off of both levels for one revision: views, constraints and timing reports

.PHONY: handoff timing-reports handoff-sdc-compare handoff-sdc-compare-bad handoff-revision clock-arrivals

REVISION ?= base
HANDOFF_LEVELS := rco_slice riez_rco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_ROOT = $(BUILD_ROOT)/handoff/$(REVISION)
CLOCK_ARRIVALS := constraints/clock_arrival.tsv
ARRIVAL_TOLERANCES := constraints/arrival_tolerance.tsv

# Each revision's layouts. The base is the normal build. An ECO round keeps the same files as a level's
# build folder (final/, and eco.odb for the finished database) under build/eco/LEVEL/roundN. Each level takes its own
# last round, since a round may leave a level alone, unless ECO_ROUND names one.
PERIOD_base := 909
PERIOD_eco := 869.5
PERIOD_launch := 869.5
PERIOD_spare := 869.5
PERIOD_metal := 869.5
eco_round = $(or $(ECO_ROUND),$(patsubst round%,%,$(lastword $(sort $(notdir $(wildcard $(BUILD_ROOT)/eco/$1/round*))))))
SOURCE_base = $(BUILD_ROOT)/$1
SOURCE_eco = $(BUILD_ROOT)/eco/$1/round$(or $(call eco_round,$1),N)
STAGE_base := $(ABSTRACT_STAGE)
STAGE_eco := eco
# The launch revision is the ECO slice under the top laid out from the launch RTL.
SOURCE_launch = $(if $(filter riez_rco,$1),$(BUILD_ROOT)/launch/riez_rco,$(BUILD_ROOT)/eco/$1/round$(ECO_FINAL_ROUND))
STAGE_launch = $(if $(filter riez_rco,$1),$(ABSTRACT_STAGE),eco)
# The spare revision's levels keep their finished databases as spare.odb beside final/. The metal revision
# is the spare slice under the top of the metal-only ECO.
SOURCE_spare = $(BUILD_ROOT)/spare/$1
STAGE_spare := spare
SOURCE_metal = $(if $(filter riez_rco,$1),$(BUILD_ROOT)/metal/riez_rco/eco,$(BUILD_ROOT)/spare/$1)
STAGE_metal = $(if $(filter riez_rco,$1),eco,spare)
handoff_stage = $(or $(HANDOFF_STAGE),$(call STAGE_$(REVISION),$1))
handoff_source = $(SOURCE_$(REVISION))

ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION is one of $(REVISIONS), not '$(REVISION)')
endif

# Parasitics are handed off as sign-off extracted them, since the arrivals in the notes are read on them
# and the flow's own extraction puts the top's clock arrival about 24 ps earlier. A revision's sign-off
# must have run first.
EXTRACTED_slow := SS
EXTRACTED_typical := TT
EXTRACTED_fast := FF
handoff_spef = $(BUILD_ROOT)/signoff/$(call revision_config,$1)/parasitics/$(EXTRACTED_$2).spef

corner_lib_list = $(if $(filter slow,$1),$(SLOW_LIBS),$(if $(filter fast,$1),$(FAST_LIBS),$(TYPICAL_LIBS))) $(SRAM_LIB)

# Constraints of level $1 in mode $2. The 1.15 GHz revisions keep the base's setup uncertainty of core_clk
# in functional mode, read after the level's constraints, as their sign-off, the ECO rounds and flat
# timing read it.
HANDOFF_FUNC_SDCS = $(if $(eco_revision),eco/uncertainty.sdc)
handoff_sdcs = $(strip constraints/$1.$2.sdc $(if $(filter func,$2),$(HANDOFF_FUNC_SDCS)))

# Files each level takes from its revision's layout
source_files = $(call handoff_source,$1)/$(call handoff_stage,$1).odb $(call handoff_source,$1)/final/$1.gds \
  $(call handoff_source,$1)/final/$1.v $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$1,$(corner)))

# The revision must exist before anything is built from it. The base's layouts are brought up to date
# first, as make signoff does, and an ECO round is built by its own targets.
handoff-revision:
	@if [ $(REVISION) = base ]; then \
	  for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level finish || exit 1; done; \
	fi
	@missing=""; for file in $(foreach level,$(HANDOFF_LEVELS),$(call source_files,$(level))); do \
	  test -f $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: the $(REVISION) revision is not built; missing:"; for file in $$missing; do echo "  $$file"; done; \
	  exit 1; \
	fi

# handoff_level: the hand-off rules of level $1. The top reads the slice through the slice's own
# hand-off views of the same revision.
define handoff_level
$1_OUT = $(HANDOFF_ROOT)/$1
$1_BLOCK_LEFS = $(if $(filter riez_rco,$1),$(HANDOFF_ROOT)/rco_slice/rco_slice.lef)
$1_BLOCK_LIBS = $(if $(filter riez_rco,$1),$(HANDOFF_ROOT)/rco_slice/rco_slice_$$1.lib)
$1_VIEWS = $(HANDOFF_ROOT)/$1/$1.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$1/$1_$(corner).lib)
$1_COPIES = $(addprefix $(HANDOFF_ROOT)/$1/,$1.gds $1.v)
$1_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$1/$1_$(corner).spef)
$1_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$1/$1.$(mode).$(corner).sdc))
$1_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$1/timing/$(mode)_$(corner).rpt))

$$($1_COPIES): $(HANDOFF_ROOT)/$1/%: $(call handoff_source,$1)/final/% | handoff-revision
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_ROOT)/$1/$1_slow.spef: $(call handoff_spef,$1,slow) | handoff-revision
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_ROOT)/$1/$1_typical.spef: $(call handoff_spef,$1,typical) | handoff-revision
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_ROOT)/$1/$1_fast.spef: $(call handoff_spef,$1,fast) | handoff-revision
	@mkdir -p $$(@D)
	cp $$< $$@

# LEF and Liberty, each corner in a session of its own, on that corner's parasitics and from the
# functional constraints, with the 1.15 GHz revisions' setup uncertainty, without driving cells
$(HANDOFF_ROOT)/$1/$1.lef: $(call source_files,$1) $$($1_SPEFS) flow/abstract.tcl constraints/$1.func.sdc \
    $(HANDOFF_FUNC_SDCS) $$($1_BLOCK_LEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),$$(call $1_BLOCK_LIBS,$(corner))) | handoff-revision
	$$(call guarded,$$(call handoff_views,$1),$(REVISION) $(PERIOD_$(REVISION)) $(call handoff_stage,$1))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$1/$1_$(corner).lib): $(HANDOFF_ROOT)/$1/$1.lef
	@test -f $$@

# Stand-alone constraints for every mode and corner
$(HANDOFF_ROOT)/$1/$1.%.sdc: scripts/handoff_sdc.tcl $(CLOCK_ARRIVALS) \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdcs,$1,$(mode)))
	@mkdir -p $$(@D)
	CORE_PERIOD_PS=$(PERIOD_$(REVISION)) tclsh scripts/handoff_sdc.tcl "$$(call handoff_sdcs,$1,$$(word 1,$$(subst ., ,$$*)))" \
	  $(CLOCK_ARRIVALS) $1 $(REVISION) $$(word 2,$$(subst ., ,$$*)) $$@.tmp && mv $$@.tmp $$@

# Timing reports, one session for each mode and corner, with the committed constraints at the
# revision's period
$(HANDOFF_ROOT)/$1/timing/%.rpt: $(call source_files,$1) $$($1_SPEFS) scripts/handoff_timing.tcl scripts/read_level.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdcs,$1,$(mode))) $$($1_BLOCK_LEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),$$(call $1_BLOCK_LIBS,$(corner))) | handoff-revision
	$$(call guarded,$$(call handoff_timing_run,$1,$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$(call handoff_sdcs,$1,$$(word 1,$$(subst _, ,$$*))),$$@),$(REVISION) $(PERIOD_$(REVISION)))
endef

# handoff_views: LEF and Liberty of level $1 by flow/abstract.tcl
handoff_views = cat constraints/$1.func.sdc $(HANDOFF_FUNC_SDCS) | grep -v set_driving_cell >$(HANDOFF_ROOT)/$1/$1.views.sdc && \
  for corner in $(HANDOFF_CORNERS); do \
    case $$corner in slow) libs="$(call corner_lib_list,slow)";; fast) libs="$(call corner_lib_list,fast)";; \
      *) libs="$(call corner_lib_list,typical)";; esac; \
    FLOW_LEVEL=$1 FLOW_BUILD=$(call handoff_source,$1) FLOW_LEFS="$(CELL_LEFS) $($1_BLOCK_LEFS)" \
    CORE_PERIOD_PS=$(PERIOD_$(REVISION)) ABSTRACT_OUT=$(HANDOFF_ROOT)/$1 ABSTRACT_CORNER=$$corner \
    ABSTRACT_LIBS="$$libs $(if $($1_BLOCK_LIBS),$(HANDOFF_ROOT)/rco_slice/rco_slice_$$corner.lib)" \
    ABSTRACT_STAGE=$(call handoff_stage,$1) ABSTRACT_SDC=$(HANDOFF_ROOT)/$1/$1.views.sdc \
    ABSTRACT_SPEF=$(HANDOFF_ROOT)/$1/$1_$$corner.spef \
      $(call pnr_run,flow/abstract.tcl,$(HANDOFF_ROOT)/$1/views_$$corner.log) || exit 1; \
  done

# handoff_timing_run: level $1 in mode $2 at corner $3 with constraints $4, report $5, and parasitics $6
# in place of the revision's own
handoff_timing_run = LEVEL_TOP=$1 LEVEL_NETLISTS=$(call handoff_source,$1)/final/$1.v \
  LEVEL_SPEFS=$(or $6,$(HANDOFF_ROOT)/$1/$1_$3.spef) LEVEL_SDC="$4" \
  LEVEL_LEFS="$(TECH_LEF) $(CELL_LEFS) $($1_BLOCK_LEFS)" \
  LEVEL_LIBS="$(call corner_lib_list,$3) $(call $1_BLOCK_LIBS,$3)" \
  CORE_PERIOD_PS=$(PERIOD_$(REVISION)) TIMING_MODE=$2 TIMING_CORNER=$3 \
  openroad -threads $(OWN_THREADS) -no_splash -exit scripts/handoff_timing.tcl >$5 2>&1 && grep -q "^RESULT" $5

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS) $($(level)_COPIES) $($(level)_SPEFS) $($(level)_SDCS))
HANDOFF_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$($(level)_REPORTS))

handoff: handoff-revision $(HANDOFF_FILES)
	@echo "handoff $(REVISION): $(words $(HANDOFF_FILES)) files in $(HANDOFF_ROOT)"

# Reports of every level, mode and corner, and a summary line of each. A report without its result line
# fails the target (the loop's status is the recipe's, so it is not piped).
timing-reports: handoff-revision $(HANDOFF_REPORTS)
	@rm -f $(HANDOFF_ROOT)/timing_summary.txt; \
	for report in $(HANDOFF_REPORTS); do \
	  grep -m1 "^RESULT" $$report >>$(HANDOFF_ROOT)/timing_summary.txt || { echo "FAIL no result in $$report"; exit 1; }; \
	done; cat $(HANDOFF_ROOT)/timing_summary.txt

# The hand-off SDC against the committed one: the top at every corner in both modes, each SDC in a
# session of its own on the same netlist and the hand-off's parasitics, end by end over every end that a port starts or
# ends. The hand-off slacks must equal the committed ones moved by the gap between the mean arrival and the
# reference register's late or early arrival, within COMPARE_MATCH_PS, and none may be below the tolerance
# that the tolerance table states for the revision, corner and clock, since a neighbour clocked that far
# off the mean takes exactly that much from it (scripts/sdc_compare_check.tcl). A revision, corner or
# clock without a row fails. Each clock's period and uncertainty must be the same in both sessions, since
# the slacks alone would hide the 1.2 ps between the ECO period's 3% and the 27.3 ps that it keeps. Both
# sides read the constraints that the revision's sign-off reads.
COMPARE_MATCH_PS := 5
COMPARE_ARRIVALS ?= $(CLOCK_ARRIVALS)
COMPARE_TOLERANCES ?= $(ARRIVAL_TOLERANCES)
COMPARE_CORNERS ?= $(HANDOFF_CORNERS)
COMPARE_MODES ?= $(HANDOFF_MODES)
COMPARE_HANDOFF_FUNC_SDCS ?= $(HANDOFF_FUNC_SDCS)
COMPARE_DIR = $(HANDOFF_ROOT)/riez_rco/compare$(COMPARE_TAG)
# compare_run: mode $1, corner $2, constraints $3, log $4
compare_run = LEVEL_TOP=riez_rco LEVEL_NETLISTS=$(call handoff_source,riez_rco)/final/riez_rco.v \
  LEVEL_SPEFS=$(HANDOFF_ROOT)/riez_rco/riez_rco_$2.spef LEVEL_SDC="$3" LEVEL_LEFS="$(TECH_LEF) $(CELL_LEFS) $(riez_rco_BLOCK_LEFS)" \
  LEVEL_LIBS="$$(case $2 in slow) echo $(call corner_lib_list,slow);; fast) echo $(call corner_lib_list,fast);; \
    *) echo $(call corner_lib_list,typical);; esac) $(HANDOFF_ROOT)/rco_slice/rco_slice_$2.lib" \
  CORE_PERIOD_PS=$(PERIOD_$(REVISION)) TIMING_MODE=$1 TIMING_CORNER=$2 \
  openroad -threads $(OWN_THREADS) -no_splash -exit scripts/sdc_compare_timing.tcl >$4 2>&1 && grep -q "^DONE" $4
handoff-sdc-compare: handoff-revision $(riez_rco_BLOCK_LEFS) $(foreach corner,$(COMPARE_CORNERS),$(call riez_rco_BLOCK_LIBS,$(corner)) \
    $(HANDOFF_ROOT)/riez_rco/riez_rco_$(corner).spef)
	@mkdir -p $(COMPARE_DIR)
	@failed=0; for mode in $(COMPARE_MODES); do for corner in $(COMPARE_CORNERS); do \
	  committed=constraints/riez_rco.$$mode.sdc; handoff=$$committed; \
	  if [ $$mode = func ]; then committed="$$committed $(HANDOFF_FUNC_SDCS)"; handoff="$$handoff $(COMPARE_HANDOFF_FUNC_SDCS)"; fi; \
	  CORE_PERIOD_PS=$(PERIOD_$(REVISION)) tclsh scripts/handoff_sdc.tcl "$$handoff" $(COMPARE_ARRIVALS) \
	    riez_rco $(REVISION) $$corner $(COMPARE_DIR)/riez_rco.$$mode.$$corner.sdc || exit 1; \
	  for kind in committed handoff; do \
	    case $$kind in committed) sdc="$$committed";; *) sdc=$(COMPARE_DIR)/riez_rco.$$mode.$$corner.sdc;; esac; \
	    $(call compare_run,$$mode,$$corner,$$sdc,$(COMPARE_DIR)/$${mode}_$${corner}_$$kind.log) \
	      || { echo "FAIL sdc compare: the $$kind session did not finish, see $(COMPARE_DIR)/$${mode}_$${corner}_$$kind.log"; exit 1; }; \
	  done; \
	  tclsh scripts/sdc_compare_check.tcl $(COMPARE_MATCH_PS) $(COMPARE_DIR)/$${mode}_$${corner}_committed.log \
	    $(COMPARE_DIR)/$${mode}_$${corner}_handoff.log $(COMPARE_TOLERANCES) $(REVISION) \
	    >$(COMPARE_DIR)/$${mode}_$${corner}_compare.txt; status=$$?; \
	  cat $(COMPARE_DIR)/$${mode}_$${corner}_compare.txt; [ $$status -eq 0 ] || failed=1; \
	done; done; test $$failed -eq 0

# Mean clock arrivals of the revision for the arrival table, measured as sign-off sees them: on the
# layout that it exported and the parasitics that it extracted, one session for each level and corner
clock-arrivals: $(riez_rco_BLOCK_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(call riez_rco_BLOCK_LIBS,$(corner)))
	@mkdir -p $(HANDOFF_ROOT)/arrivals
	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) extracted=SS;; fast) extracted=FF;; *) extracted=TT;; esac; \
	  case $$level in rco_slice) signoff_dir=$(BUILD_ROOT)/signoff/$(call revision_config,rco_slice);; \
	    *) signoff_dir=$(BUILD_ROOT)/signoff/$(call revision_config,riez_rco);; esac; \
	  case $$corner in slow) libs="$(call corner_lib_list,slow)";; fast) libs="$(call corner_lib_list,fast)";; \
	    *) libs="$(call corner_lib_list,typical)";; esac; \
	  blocks=""; [ $$level = riez_rco ] && blocks="$(HANDOFF_ROOT)/rco_slice/rco_slice_$$corner.lib"; \
	  log=$(HANDOFF_ROOT)/arrivals/$${level}_$$corner.log; \
	  LEVEL_TOP=$$level LEVEL_NETLISTS=$$signoff_dir/layout/final.v LEVEL_SPEFS=$$signoff_dir/parasitics/$$extracted.spef \
	  LEVEL_SDC=constraints/$$level.func.sdc LEVEL_LEFS="$(TECH_LEF) $(CELL_LEFS) $$([ $$level = riez_rco ] && echo $(riez_rco_BLOCK_LEFS))" \
	  LEVEL_LIBS="$$libs $$blocks" CORE_PERIOD_PS=$(PERIOD_$(REVISION)) ARRIVAL_CORNER=$$corner \
	    openroad -threads $(OWN_THREADS) -no_splash -exit scripts/clock_arrival.tcl >$$log 2>&1; \
	  grep -E "^(arrival|FAIL)" $$log || { echo "FAIL clock arrival $$level $$corner: no result, see $$log"; exit 1; }; \
	  ! grep -q "^FAIL" $$log || exit 1; \
	done; done

# The comparison must fail on an arrival table whose slow-corner core_clk arrival at the top is 100 ps early,
# on a tolerance table that states 30 ps for hclk at the base's fast corner, where the ahb_ input holds
# meet 19.6 ps on the present layout, and on a 1.15 GHz revision's hand-off SDC written without the uncertainty that it keeps.
# The second must fail on the tolerance and the third on core_clk's uncertainty, and not on anything else.
COMPARE_BAD_REVISION = $(or $(eco_revision),launch)
handoff-sdc-compare-bad:
	$(call expect_failure,handoff-sdc-compare,COMPARE_ARRIVALS=tests/cases/clock_arrival_bad.tsv COMPARE_TAG=_bad COMPARE_MODES=func COMPARE_CORNERS=slow)
	$(call expect_failure,handoff-sdc-compare,REVISION=base COMPARE_TOLERANCES=tests/cases/arrival_tolerance_bad.tsv \
	  COMPARE_TAG=_bad_tolerance COMPARE_MODES=func COMPARE_CORNERS=fast)
	@result=$(BUILD_ROOT)/handoff/base/riez_rco/compare_bad_tolerance/func_fast_compare.txt; \
	if grep -q "below the tolerance of 30 ps" $$result && ! grep -q "off by" $$result; then \
	  echo "handoff-sdc-compare-bad: the tolerance case failed on the tolerance"; \
	else \
	  echo "handoff-sdc-compare-bad: the tolerance case did not fail on the tolerance, see $$result"; exit 1; \
	fi
	$(call expect_failure,handoff-sdc-compare,REVISION=$(COMPARE_BAD_REVISION) COMPARE_HANDOFF_FUNC_SDCS= \
	  COMPARE_TAG=_bad_uncertainty COMPARE_MODES=func COMPARE_CORNERS=slow)
	@result=$(BUILD_ROOT)/handoff/$(COMPARE_BAD_REVISION)/riez_rco/compare_bad_uncertainty/func_slow_compare.txt; \
	if grep -q "^MISS clock core_clk: committed period 869.50 setup 27.30 hold 8.00, hand-off period 869.50 setup 26.10 " $$result \
	    && [ "$$(grep -c "^MISS" $$result)" -eq 1 ]; then \
	  echo "handoff-sdc-compare-bad: the uncertainty case failed on core_clk's setup uncertainty"; \
	else \
	  echo "handoff-sdc-compare-bad: the uncertainty case did not fail on core_clk's setup uncertainty alone, see $$result"; exit 1; \
	fi
