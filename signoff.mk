# Own sign-off checks, and the whole sign-off of every level (make signoff)
include tools/own_checks.mk

# The revision that the own checks judge: the base, the ECO round that the ECO configurations sign off,
# the launch revision (the ECO slice under the top laid out from the launch RTL), the spare revision (both levels
# with their spare cells) or the metal revision (the spare slice under the top of the metal-only ECO).
# eco_revision holds for every 1.15 GHz revision.
REVISION ?= base
ECO_FINAL_ROUND ?= 1
REVISIONS := base eco launch spare metal
eco_revision = $(filter eco launch spare metal,$(REVISION))

# Final layout folder of level $1 in each revision
final_base = $(BUILD_ROOT)/$1/final
final_eco = $(BUILD_ROOT)/eco/$1/round$(ECO_FINAL_ROUND)/final
final_launch = $(if $(filter riez_rco,$1),$(LAUNCH_FINAL),$(call final_eco,$1))
final_spare = $(BUILD_ROOT)/spare/$1/final
final_metal = $(if $(filter riez_rco,$1),$(BUILD_ROOT)/metal/riez_rco/eco/final,$(call final_spare,$1))
revision_final = $(call final_$(REVISION),$1)

# Sign-off configuration of level $1 in each revision. The metal revision keeps the spare slice.
config_base = $1
config_eco = $1_eco
config_launch = $1_$(if $(filter riez_rco,$1),launch,eco)
config_spare = $1_spare
config_metal = $1_$(if $(filter riez_rco,$1),metal,spare)
revision_config = $(call config_$(REVISION),$1)

# Patched copy of the RTL and bench of the revisions that changed logic, and the target that makes it.
# The spare revision implements the launch revision's RTL, from a copy of its own.
SOURCE_DIR_launch = $(LAUNCH_SRC)
SOURCE_DIR_spare = $(BUILD_ROOT)/spare/src
SOURCE_DIR_metal = $(BUILD_ROOT)/metal/src
SOURCE_TARGET_launch := launch-src
SOURCE_TARGET_spare := $(BUILD_ROOT)/spare/src/patched
SOURCE_TARGET_metal := metal-src

OWN_DIR = $(BUILD_ROOT)/own$(if $(eco_revision),_$(REVISION))
# Threads of each own check's sessions; the flow's THREADS is part of every stage's sum and stays as it is.
OWN_THREADS ?= $(THREADS)
SIGNOFF_LEVELS := rco_slice riez_rco
SIGNOFF_JOBS := 8
# --record renews runs/signoff.csv after a change that moves the figures (CI cannot record)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-scan-shift check-reset-known check-slvt check-clock-tree check-ir check-flat-timing check-partition \
  check-buckets
# The ECO leaves the RTL, the floorplan and the reset logic alone, so its own checks are those of timing,
# thresholds, drop and scan.
ECO_OWN_CHECKS := check-scan-shift check-slvt check-clock-tree check-ir check-flat-timing
# The launch revision is a layout of its own from changed logic, so it also gets the check of known outputs
# after reset and the floorplan check. Spare cells change both levels' layouts, and the metal ECO their
# wiring and chains, so those revisions get the same.
LAUNCH_OWN_CHECKS := $(ECO_OWN_CHECKS) check-reset-known check-partition
SPARE_OWN_CHECKS := $(LAUNCH_OWN_CHECKS)
own_checks_base := $(OWN_CHECKS)
own_checks_eco := $(ECO_OWN_CHECKS)
own_checks_launch := $(LAUNCH_OWN_CHECKS)
own_checks_spare := $(SPARE_OWN_CHECKS)
own_checks_metal := $(SPARE_OWN_CHECKS)
OWN_BAD_CHECKS := $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: signoff own-checks own-checks-bad check-clock-slew-limit $(OWN_CHECKS) $(OWN_BAD_CHECKS) \
        check-reset-known-rtl check-reset-known-netlist check-clock-tree-slice check-clock-tree-hierarchy

SLICE_FINAL = $(call revision_final,rco_slice)
TOP_FINAL = $(call revision_final,riez_rco)
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
OWN_LEFS := $(TECH_LEF) $(CELL_LEFS)

# Final netlist of a level, else, in the base, that of its latest placed or stitched stage. The top's is
# linked with the slice's.
level_netlist = $(firstword $(wildcard $(call revision_final,$1)/$1.v $(if $(eco_revision),,$(BUILD_ROOT)/$1/8_detail_place.v \
  $(BUILD_ROOT)/$1/7_scan_stitch.v)))
SCAN_NETLISTS_rco_slice = $(call level_netlist,rco_slice)
SCAN_NETLISTS_riez_rco = $(call level_netlist,riez_rco) $(call level_netlist,rco_slice)

# Whole sign-off: both levels to GDS, the ECO round on them and its equivalence with the base, the launch
# layout, the spare revision and the metal-only ECO on it, the equivalence of each with its RTL, the sign-off
# command on each revision's configurations, the own checks of every revision, and the hand-off of each
# with its timing reports and the comparison of its constraints with the committed ones.
# SIGNOFF_REVISIONS narrows the run to some revisions. Every revision after the ECO round is built on the
# launch layout, so such a run rebuilds it. The equivalences after the ECO round run one after the other beside
# the sign-off runs, since each can take most of an hour. A slice's run comes before its top's, whose
# levels check reads it, so the base and the 1.15 GHz revisions run as two chains side by side. Two tops'
# runs together need more memory than the machine has (each peaks at about 25 GB; the second was stopped
# for memory even when it started after the first one's equivalence checks), so the 1.15 GHz tops start
# once the base's chain has ended, one after the other. The revisions' own checks run side by side, but
# flat timing and the clock tree of the hierarchy (about 4 GB a session) take one of two locks, so that
# no more than two of them run at once. A configuration with nothing in signoff/pending runs as a release, unless the run records its
# figures, which a release can't. Everything runs, and the target fails at the end if any step failed.
SIGNOFF_REVISIONS ?= $(REVISIONS)
SIGNOFF_CHAIN_JOBS := 7
SIGNOFF_OWN_THREADS := 4
SIGNOFF_LOCKS := 2
signoff_has = $(filter $1,$(SIGNOFF_REVISIONS))
# Equivalence targets of the revisions after the ECO round, and their configurations at each level
EQUIVALENCES_launch := launch-equiv
EQUIVALENCES_spare := spare-equiv-slice spare-equiv-top
EQUIVALENCES_metal := metal-equiv
SLICE_CONFIGS := $(sort $(foreach revision,$(filter-out base,$(SIGNOFF_REVISIONS)),$(call config_$(revision),rco_slice)))
TOP_CONFIGS := $(foreach revision,$(filter-out base,$(SIGNOFF_REVISIONS)),$(call config_$(revision),riez_rco))
signoff:
	@mkdir -p $(BUILD_ROOT)/signoff
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level finish || failed="$$failed build-$$level"; \
	done; \
	$(MAKE) --no-print-directory LEVEL=riez_rco ROUND=$(ECO_FINAL_ROUND) eco-round || failed="$$failed eco-round"; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level ROUND=$(ECO_FINAL_ROUND) equiv-eco >$(BUILD_ROOT)/signoff/equiv_eco_$$level.log 2>&1 \
	    && echo "PASS equivalence of the ECO round of $$level with the base" \
	    || { echo "FAIL equivalence of the ECO round of $$level with the base, see $(BUILD_ROOT)/signoff/equiv_eco_$$level.log"; failed="$$failed equiv-eco-$$level"; }; \
	done; \
	if [ -n "$(call signoff_has,launch spare metal)" ]; then \
	  $(MAKE) --no-print-directory launch-layout || failed="$$failed launch-layout"; \
	fi; \
	if [ -n "$(call signoff_has,spare metal)" ]; then \
	  $(MAKE) --no-print-directory spare || failed="$$failed spare"; \
	fi; \
	if [ -n "$(call signoff_has,metal)" ]; then \
	  $(MAKE) --no-print-directory metal-eco || failed="$$failed metal-eco"; \
	fi; \
	equivalences="$(foreach revision,$(SIGNOFF_REVISIONS),$(EQUIVALENCES_$(revision)))"; \
	( status=0; for target in $$equivalences; do \
	    threads=""; [ $$target = launch-equiv ] && threads="THREADS=$(SIGNOFF_OWN_THREADS)"; \
	    $(MAKE) --no-print-directory $$target $$threads >$(BUILD_ROOT)/signoff/$$target.log 2>&1 \
	      && echo "PASS $$target" || { echo "FAIL $$target, see $(BUILD_ROOT)/signoff/$$target.log"; status=1; }; \
	  done; exit $$status ) >$(BUILD_ROOT)/signoff/equivalences.log 2>&1 & equivalence_run=$$!; \
	run_config() { \
	  flags="$(SIGNOFF_FLAGS)"; \
	  case "$$flags" in *--record*) ;; *) grep -q "^$$1:" signoff/pending || flags="$$flags --release";; esac; \
	  signoff run signoff/$$1.toml -j $(SIGNOFF_CHAIN_JOBS) $$flags --out $(BUILD_ROOT)/signoff/$$1 \
	    >$(BUILD_ROOT)/signoff/$$1.log 2>&1; status=$$?; \
	  echo "signoff $$1$$flags: $$(tail -n 1 $(BUILD_ROOT)/signoff/$$1.log)"; return $$status; \
	}; \
	base=""; \
	if [ -n "$(call signoff_has,base)" ]; then ( run_config rco_slice && run_config riez_rco ) & base=$$!; fi; \
	( status=0; \
	  for config in $(SLICE_CONFIGS); do run_config $$config || status=1; done; \
	  while [ -n "$$base" ] && kill -0 $$base 2>/dev/null; do sleep 20; done; \
	  for config in $(TOP_CONFIGS); do run_config $$config || status=1; done; \
	  exit $$status ) & fast=$$!; \
	if [ -n "$$base" ]; then wait $$base || failed="$$failed signoff-base"; fi; \
	wait $$fast || failed="$$failed signoff-1.15GHz"; \
	checks=""; slot=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  lock=$(abspath $(BUILD_ROOT))/signoff/flat_$$slot.lock; slot=$$(( (slot + 1) % $(SIGNOFF_LOCKS) )); \
	  ( status=0; \
	    $(MAKE) --no-print-directory REVISION=$$revision OWN_THREADS=$(SIGNOFF_OWN_THREADS) OWN_LOCK=$$lock own-checks \
	      || status=1; \
	    if [ $$revision = base ]; then $(MAKE) --no-print-directory check-clock-slew-limit || status=1; fi; \
	    $(MAKE) --no-print-directory REVISION=$$revision OWN_THREADS=$(SIGNOFF_OWN_THREADS) handoff timing-reports \
	      handoff-sdc-compare || \
	      { echo "signoff: hand-off of the $$revision revision failed"; status=1; }; \
	    exit $$status ) >$(BUILD_ROOT)/signoff/own_$$revision.log 2>&1 & \
	  checks="$$checks $$!"; \
	done; \
	for pid in $$checks; do wait $$pid || failed="$$failed own-checks"; done; \
	wait $$equivalence_run || failed="$$failed equivalence"; \
	cat $(BUILD_ROOT)/signoff/equivalences.log; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  echo "own checks and hand-off, $$revision revision:"; \
	  grep -E "^(PASS|FAIL)|^signoff:|^own checks" $(BUILD_ROOT)/signoff/own_$$revision.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every configuration, every own check and the hand-off of the revisions $(SIGNOFF_REVISIONS) passed"

# Own checks of one revision. With OWN_LOCK, the checks that time the whole hierarchy wait for that lock.
OWN_LOCKED_CHECKS := check-flat-timing check-clock-tree
own-checks:
	@failed=""; \
	for check in $(own_checks_$(REVISION)); do \
	  lock=""; \
	  if [ -n "$(OWN_LOCK)" ] && echo " $(OWN_LOCKED_CHECKS) " | grep -q " $$check "; then lock="flock $(OWN_LOCK)"; fi; \
	  $$lock $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the $(REVISION) revision failed:$$failed"; exit 1; fi

# Each own check must fail on its bad case in tests/cases.
own-checks-bad:
	@failed=""; \
	for check in $(OWN_BAD_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks that passed a bad case:$$failed"; exit 1; fi

# expect_failure: run make target $1 with settings $2, and pass only if it fails
define expect_failure
	@if $(MAKE) --no-print-directory $1 $2; then \
	  echo "$1 passed a bad case"; exit 1; \
	else \
	  echo "$1 failed on the bad case, as it must"; \
	fi
endef

# Scan shift: chains traced in the netlist, then a pattern shifted through each in the simulator with the
# kit's cell models, in run-time copies renamed from the RVT models for L and SL, with the primitives
# kept once ahead of every use. The kit's scan flops are table primitives, which race in Verilator (a
# flop can take its neighbour's new value), so they are replaced by their function on the clock edge.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
OWN_CELLS := $(OWN_DIR)/cells
CELL_MODELS := $(foreach vt,R L SL,$(foreach file,$(CELL_MODEL_FILES),$(OWN_CELLS)/$(vt)_$(file).v)) $(OWN_CELLS)/scan_flops.v

$(OWN_CELLS)/scan_flops.v:
	@mkdir -p $(@D)
	for vt in R L SL; do for size in 1 2 3 4; do \
	  printf 'module SDFHx%s_ASAP7_75t_%s (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $$size $$vt; \
	done; done >$@

$(OWN_CELLS)/%.v:
	@mkdir -p $(@D)
	vt=$(firstword $(subst _, ,$*)); source=$(CELL_MODEL_DIR)/asap7sc7p5t_$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).v; \
	if [ "$*" = R_SEQ_RVT_TT_220101 ]; then awk '/^module SDFH/{skip=1} !skip{print} /^endmodule/{skip=0}' $$source >$@; \
	else awk '/^primitive|^module SDFH/{skip=1} !skip{print} /^endprimitive|^endmodule/{skip=0}' $$source | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >$@; fi

SCAN_DEFINES_riez_rco := +define+TOP_LEVEL
check-scan-shift: check-scan-shift-rco_slice check-scan-shift-riez_rco
check-scan-shift-%: $(CELL_MODELS)
	@dir=$(OWN_DIR)/scan_$*$(SCAN_TAG); rm -rf $$dir; mkdir -p $$dir; \
	netlists="$(or $(SCAN_NETLISTS),$(SCAN_NETLISTS_$*))"; \
	if [ -z "$(call level_netlist,$*)" ] && [ -z "$(SCAN_NETLISTS)" ]; then echo "FAIL scan shift $*: netlist not built"; exit 1; fi; \
	echo "scan shift $*: $$netlists"; \
	SCAN_TOP=$* SCAN_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" SCAN_LEFS="$(OWN_LEFS)" SCAN_NETLISTS="$$netlists" \
	  SCAN_HEADER=$$dir/scan_chains.svh openroad -threads $(OWN_THREADS) -no_splash -exit scripts/scan_chains.tcl >$$dir/chains.log 2>&1; \
	grep -E "^(chain|FAIL|scan flops)" $$dir/chains.log | sed -n '1,24p'; \
	test -s $$dir/scan_chains.svh || { echo "FAIL scan shift $*: chains not traced, see $$dir/chains.log"; exit 1; }; \
	$(call sim_build,scan_shift_tb,$$dir/obj,--binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) -I$$dir \
	  $(SCAN_DEFINES_$*) scripts/scan_shift_tb.sv tb/rco_tb_sram.sv tb/fakeram_256x64.sv $(CELL_MODELS) $$netlists,$$dir/build.log) \
	  || { tail -20 $$dir/build.log; echo "FAIL scan shift $*: build failed"; exit 1; }; \
	$$dir/obj/Vscan_shift_tb +verilator+rand+reset+2 >$$dir/sim.log 2>&1; \
	grep -E "^(chain [0-9]+: bit|SCAN SHIFT)" $$dir/sim.log; \
	grep -q "^SCAN SHIFT PASS" $$dir/sim.log

# The second case must fail on its clocked spare flop outside every chain, and pass its unused one.
check-scan-shift-bad:
	$(call expect_failure,check-scan-shift-rco_slice,SCAN_NETLISTS=tests/cases/rco_slice_bad_scan.v SCAN_TAG=_bad)
	$(call expect_failure,check-scan-shift-rco_slice,SCAN_NETLISTS=tests/cases/rco_slice_bad_spare_scan.v SCAN_TAG=_bad_spare)
	@grep -q "^FAIL scan_chains: 1 scan flops on no chain spare_sdfh_used" $(OWN_DIR)/scan_rco_slice_bad_spare/chains.log \
	  && grep -q "1 unused spare flops" $(OWN_DIR)/scan_rco_slice_bad_spare/chains.log \
	  && echo "check-scan-shift-bad: the spare case failed on its clocked spare flop alone" \
	  || { echo "check-scan-shift-bad: the spare case did not fail on its clocked spare flop alone"; exit 1; }

# The testbench at the ends of the accepted BUCKETS range, on a copy of the RTL whose package sets
# BUCKETS, since the sign-off's bench takes the package as it stands. Every run must pass, the
# round-robin run with the scatter bound for that BUCKETS. The bad case adds four-entry skids.
BUCKETS_ENDS := 32 128
BUCKETS_RUNS := workload single roundrobin backpressure flush handover drop ahb reset_traffic reset_config \
  reset_counter slices
BENCH_FILES := tb/rco_tb_sram.sv tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/rco_model.sv tb/rco_scoreboard.sv tb/rco_tb.sv
check-buckets: $(addprefix check-buckets-,$(BUCKETS_ENDS))
check-buckets-%:
	@dir=$(OWN_DIR)/buckets_$*$(BUCKETS_TAG); rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	sed -i 's/localparam int BUCKETS = [0-9]*;/localparam int BUCKETS = $*;/' $$dir/rtl/rco_pkg.sv; \
	grep -q "localparam int BUCKETS = $*;" $$dir/rtl/rco_pkg.sv || { echo "FAIL buckets $*: BUCKETS not found in the package"; exit 1; }; \
	for patch in $(BUCKETS_PATCHES); do \
	  patch -s -p1 -d $$dir <$$patch || { echo "FAIL buckets $*: $$patch does not apply"; exit 1; }; \
	done; \
	$(call sim_build,rco_tb,$$dir/obj,--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) -Itb \
	  $$dir/rtl/rco_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v /rco_pkg.sv) $(BENCH_FILES),$$dir/build.log) \
	  || { tail -20 $$dir/build.log; echo "FAIL buckets $*: build failed"; exit 1; }; \
	failed=0; for run in $(BUCKETS_RUNS); do \
	  $$dir/obj/Vrco_tb +test=$$run +period_ns=0.909 >$$dir/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$dir/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS buckets $* test=$$run"; \
	  else \
	    echo "FAIL buckets $* test=$$run, see $$dir/$$run.log"; grep -m 3 ERROR $$dir/$$run.log; failed=1; \
	  fi; \
	  grep "^FIGURE scatter" $$dir/$$run.log | sed 's/^/  /'; \
	done; test $$failed -eq 0

check-buckets-bad:
	$(call expect_failure,check-buckets-32,BUCKETS_PATCHES=tests/cases/rco_slice_bad_skid.patch BUCKETS_TAG=_bad BUCKETS_RUNS=roundrobin)

# Control outputs known after reset, in four states: on the RTL, and on the top's netlist with the
# slice's and the kit's cell models. A revision that changed logic takes its patched copy of the RTL and
# bench models, whose files are listed when the check runs, since a patch may add one.
RESET_SOURCE = $(if $(SOURCE_DIR_$(REVISION)),$(SOURCE_DIR_$(REVISION))/)
RESET_RTL_FILES = $(if $(RESET_SOURCE),$(RESET_SOURCE)$(RTL_PACKAGE) $$(LC_ALL=C ls $(RESET_SOURCE)rtl/*.sv | grep -v /rco_pkg.sv),$(TOP_RTL)) \
  $(addprefix $(RESET_SOURCE),tb/rco_tb_sram.sv tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv)
RESET_NETLIST_FILES = $(OWN_CELLS)/R_SEQ_RVT_TT_220101.v $(filter-out %/R_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) \
  $(addprefix $(RESET_SOURCE),tb/rco_tb_sram.sv tb/fakeram_256x64.sv) $(SCAN_NETLISTS_riez_rco)
check-reset-known: check-reset-known-rtl check-reset-known-netlist

check-reset-known-rtl: $(SOURCE_TARGET_$(REVISION))
	@mkdir -p $(OWN_DIR)/reset_rtl$(RESET_TAG)
	@$(call sim_four_state,$(or $(RESET_FILES),$(RESET_RTL_FILES)) scripts/reset_known_tb.sv,reset_known_tb,$(OWN_DIR)/reset_rtl$(RESET_TAG)/sim.log); \
	status=$$?; grep -E "unknown control|RESET KNOWN" $(OWN_DIR)/reset_rtl$(RESET_TAG)/sim.log | sed -n '1,12p'; \
	test $$status -eq 0 && grep -q "RESET KNOWN PASS" $(OWN_DIR)/reset_rtl$(RESET_TAG)/sim.log

check-reset-known-netlist: $(CELL_MODELS)
	@test -n "$(call level_netlist,riez_rco)" || { echo "FAIL reset known: top netlist not built"; exit 1; }
	@mkdir -p $(OWN_DIR)/reset_netlist
	@echo "reset known on $(SCAN_NETLISTS_riez_rco)"
	@$(call sim_four_state,$(RESET_NETLIST_FILES) scripts/reset_known_tb.sv,reset_known_tb,$(OWN_DIR)/reset_netlist/sim.log); \
	status=$$?; grep -E "unknown control|RESET KNOWN|rror" $(OWN_DIR)/reset_netlist/sim.log | sed -n '1,12p'; \
	test $$status -eq 0 && grep -q "RESET KNOWN PASS" $(OWN_DIR)/reset_netlist/sim.log

check-reset-known-bad:
	$(call expect_failure,check-reset-known-rtl,RESET_FILES=tests/cases/riez_rco_bad_reset.sv RESET_TAG=_bad)

# SLVT share of the cells of each level's final layout
SLVT_LIMIT := 35
check-slvt: check-slvt-rco_slice check-slvt-riez_rco
check-slvt-%:
	@tclsh scripts/slvt_share.tcl $(or $(SLVT_DEF),$(call revision_final,$*)/$*.def) $(SLVT_LIMIT)

check-slvt-bad:
	$(call expect_failure,check-slvt-rco_slice,SLVT_DEF=tests/cases/rco_slice_bad_slvt.def)

# Insertion delay and skew of every functional clock at every corner: the slice on its own routed layout,
# and the hierarchy flat on the top's, each corner in a session of its own that measures each clock of the
# level against the same limits
CLOCK_CORNERS := slow typical fast
SLICE_INSERTION_PS := 350
SLICE_SKEW_PS := 80
HIERARCHY_INSERTION_PS := 595
HIERARCHY_SKEW_PS := 100
slice_spefs = $(foreach slice,$(SLICE_INSTANCES),{$(slice) $(SLICE_FINAL)/rco_slice_$1.spef})
check-clock-tree: check-clock-tree-slice check-clock-tree-hierarchy

# run_clock_tree: top $1, netlists $2, SPEFs of corner $$corner $3, SDC $4, limits $5 and $6, clocks $7.
# Each clock needs its own result line at every corner.
define run_clock_tree
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(OWN_DIR)/clock/$1$(CLOCK_TAG)_$$corner.log; \
	  LEVEL_TOP=$1 LEVEL_NETLISTS="$2" LEVEL_SPEFS="$3" LEVEL_SDC=$4 LEVEL_LEFS="$(OWN_LEFS)" \
	  LEVEL_LIBS="$$(case $$corner in slow) echo $(SLOW_LIBS);; fast) echo $(FAST_LIBS);; *) echo $(TYPICAL_LIBS);; esac) $(SRAM_LIB)" \
	  CLOCK_CORNER=$$corner CLOCK_INSERTION_PS=$5 CLOCK_SKEW_PS=$6 CLOCK_NAMES="$7" \
	    sta -threads $(OWN_THREADS) -no_splash -exit scripts/clock_tree.tcl >$$log 2>&1 || failed=1; \
	  grep "^port reference" $$log; \
	  grep -E "^(PASS|FAIL) clock_tree" $$log; \
	  for clock in $7; do \
	    grep -qE "^(PASS|FAIL) clock_tree $1 $$corner $$clock:" $$log \
	      || { echo "FAIL clock_tree $1 $$corner $$clock: no result, see $$log"; failed=1; }; \
	  done; \
	done; test $$failed -eq 0
endef

check-clock-tree-slice:
	$(call run_clock_tree,rco_slice,$(SLICE_FINAL)/rco_slice.v,$(SLICE_FINAL)/rco_slice_$$corner.spef,constraints/rco_slice.func.sdc,$(SLICE_INSERTION_PS),$(SLICE_SKEW_PS),$(CLOCKS_rco_slice))

check-clock-tree-hierarchy:
	@test -f $(TOP_FINAL)/riez_rco.v || { echo "FAIL clock_tree riez_rco: top layout not built ($(TOP_FINAL)/riez_rco.v missing)"; exit 1; }
	$(call run_clock_tree,riez_rco,$(TOP_FINAL)/riez_rco.v $(SLICE_FINAL)/rco_slice.v,$(TOP_FINAL)/riez_rco_$$corner.spef $(call slice_spefs,$$corner),constraints/riez_rco.func.sdc,$(HIERARCHY_INSERTION_PS),$(HIERARCHY_SKEW_PS),$(CLOCKS_riez_rco))

# The bad cases have no parasitics, and their skew comes from chains of clock buffers. The first is late
# and skewed on core_clk. The second meets the limits on core_clk and misses them on hclk, and must fail
# on hclk alone. The third is the second under constraints that define core_clk only, and must fail for
# the missing hclk alone. Each keeps its logs apart from the real runs'.
clock_bad_log = $(OWN_DIR)/clock/riez_rco_$1_$$corner.log
# clock_bad_reason: at every corner, log $1 has a core_clk pass and an hclk failure that starts with $2
define clock_bad_reason
	@for corner in $(CLOCK_CORNERS); do \
	  if grep -q "^FAIL clock_tree riez_rco $$corner hclk: $2" $(call clock_bad_log,$1) \
	      && grep -q "^PASS clock_tree riez_rco $$corner core_clk:" $(call clock_bad_log,$1); then \
	    echo "check-clock-tree-bad: the $1 case failed on hclk alone at the $$corner corner"; \
	  else \
	    echo "check-clock-tree-bad: the $1 case did not fail on hclk alone at the $$corner corner"; exit 1; \
	  fi; \
	done
endef
check-clock-tree-bad:
	$(call expect_failure,check-clock-tree-bad-case,CLOCK_TAG=_bad)
	$(call expect_failure,check-clock-tree-bad-hclk,CLOCK_TAG=_bad_hclk)
	$(call clock_bad_reason,bad_hclk,insertion)
	$(call expect_failure,check-clock-tree-bad-hclk,CLOCK_TAG=_bad_missing CLOCK_BAD_SDC=tests/cases/riez_rco_bad_clock.sdc)
	$(call clock_bad_reason,bad_missing,no such clock)
.PHONY: check-clock-tree-bad-case check-clock-tree-bad-hclk
check-clock-tree-bad-case:
	$(call run_clock_tree,riez_rco,tests/cases/riez_rco_bad_clock.v,,tests/cases/riez_rco_bad_clock.sdc,$(HIERARCHY_INSERTION_PS),$(HIERARCHY_SKEW_PS),core_clk)
CLOCK_BAD_SDC ?= tests/cases/riez_rco_bad_hclk.sdc
check-clock-tree-bad-hclk:
	$(call run_clock_tree,riez_rco,tests/cases/riez_rco_bad_hclk.v,,$(CLOCK_BAD_SDC),$(HIERARCHY_INSERTION_PS),$(HIERARCHY_SKEW_PS),$(CLOCKS_riez_rco))

# IR drop of both levels summed on each rail, from the sign-off reports
IR_LIMIT_PCT := 3.0
IR_REPORTS ?= $(foreach level,$(SIGNOFF_LEVELS),$(BUILD_ROOT)/signoff/$(call revision_config,$(level))/report.json)
check-ir:
	@tclsh scripts/ir_sum.tcl $(IR_LIMIT_PCT) $(IR_REPORTS)

check-ir-bad:
	$(call expect_failure,check-ir,IR_REPORTS="$(BUILD_ROOT)/signoff/rco_slice/report.json tests/cases/riez_rco_bad_ir.json")

# Flat setup and hold of the top with every slice's netlist and parasitics, in both modes at the slow
# and fast corners, each in a session of its own
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_NETLISTS ?= $(TOP_FINAL)/riez_rco.v $(SLICE_FINAL)/rco_slice.v
FLAT_SPEFS ?= $(TOP_FINAL)/riez_rco_$$corner.spef $(call slice_spefs,$$corner)
# The ECO times func at its period, with the setup uncertainty that it keeps
FLAT_SDC ?= constraints/riez_rco.$$mode.sdc$(if $(eco_revision), $$([ $$mode = func ] && echo eco/uncertainty.sdc))
FLAT_PERIOD = $(if $(eco_revision),CORE_PERIOD_PS=$(ECO_PERIOD_PS))
check-flat-timing:
	@for file in $(filter %.v,$(FLAT_NETLISTS)); do \
	  test -f $$file || { echo "FAIL flat_timing: top layout not built ($$file missing)"; exit 1; }; \
	done
	@mkdir -p $(OWN_DIR)/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(FLAT_PERIOD) LEVEL_TOP=riez_rco LEVEL_NETLISTS="$(FLAT_NETLISTS)" LEVEL_SPEFS="$(FLAT_SPEFS)" LEVEL_SDC="$(FLAT_SDC)" \
	  LEVEL_LEFS="$(OWN_LEFS)" LEVEL_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi) $(SRAM_LIB)" \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    sta -threads $(OWN_THREADS) -no_splash -exit scripts/flat_timing.tcl >$(OWN_DIR)/flat/$${mode}$(FLAT_TAG)_$${corner}.log 2>&1 \
	    || failed=1; \
	  grep "^port reference" $(OWN_DIR)/flat/$${mode}$(FLAT_TAG)_$${corner}.log; \
	  grep -E "^(PASS|FAIL) flat_timing" $(OWN_DIR)/flat/$${mode}$(FLAT_TAG)_$${corner}.log \
	    || { echo "FAIL flat_timing $$mode $$corner: no result, see $(OWN_DIR)/flat/$${mode}$(FLAT_TAG)_$${corner}.log"; failed=1; }; \
	done; done; test $$failed -eq 0

check-flat-timing-bad:
	$(call expect_failure,check-flat-timing,FLAT_NETLISTS=tests/cases/riez_rco_bad_clock.v FLAT_SPEFS= \
	  FLAT_SDC=tests/cases/riez_rco_bad_clock.sdc FLAT_MODES=func FLAT_TAG=_bad)
	$(call expect_failure,check-flat-timing,FLAT_SPEFS='$(TOP_FINAL)/riez_rco_$$$$corner.spef' FLAT_MODES=func \
	  FLAT_CORNERS=fast FLAT_TAG=_bad_parasitics)
	@grep -q "drivers with loads and no parasitics" $(OWN_DIR)/flat/func_bad_parasitics_fast.log \
	  && echo "check-flat-timing failed on the slices' missing parasitics, as it must" \
	  || { echo "check-flat-timing did not fail on the slices' missing parasitics"; exit 1; }

# Floorplan and scan targets on each level's final layout of the revision: partition utilization (52%
# within 3 points), the gaps between slices (12 um), wire and pin layers, pins, macros and chains. The top
# reads the slice through the revision's own slice LEF.
partition_def = $(call revision_final,$1)/$1.def
partition_lefs = $(CELL_LEFS) $(if $(filter riez_rco,$1),$(patsubst %/final,%/views,$(SLICE_FINAL))/rco_slice.lef)
PARTITION_ITEMS := utilization|wire_layers|slice_gaps|slice_row|scan_chains
check-partition:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	$(foreach level,$(SIGNOFF_LEVELS),\
	  if [ ! -f $(call partition_def,$(level)) ]; then \
	    echo "FAIL partition $(level): $(call partition_def,$(level)) missing"; failed=1; \
	  else \
	    $(MAKE) --no-print-directory check-floorplan LEVEL=$(level) CHECK_DEF=$(call partition_def,$(level)) \
	      CHECK_LEFS="$(call partition_lefs,$(level))" >$(OWN_DIR)/partition_$(level).log 2>&1 || failed=1; \
	    grep -E "^FAIL|^PASS ($(PARTITION_ITEMS))|^check_floorplan" $(OWN_DIR)/partition_$(level).log \
	      || { echo "FAIL partition $(level): no result, see $(OWN_DIR)/partition_$(level).log"; failed=1; }; \
	  fi;) \
	test $$failed -eq 0

# The check must fail on slices too far apart, and on the bad cases of the floorplan check itself.
check-partition-bad: check-floorplan-bad check-floorplan-final-bad
	@mkdir -p $(OWN_DIR)
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=riez_rco CHECK_DEF=tests/cases/riez_rco_bad_gaps.def \
	    >$(OWN_DIR)/partition_bad.log 2>&1; then \
	  echo "check-floorplan passed slices too far apart"; exit 1; \
	fi
	@grep -E "slice_gaps" $(OWN_DIR)/partition_bad.log; echo "check-floorplan failed on the wide gaps, as it must"

# No constraint limits the slew on clock paths, so no slew measurement stands among the own checks.
# This fails as soon as one does, until such a check is written.
check-clock-slew-limit:
	@if grep -n -- "set_max_transition.*-clock_path" constraints/*.sdc; then \
	  echo "FAIL clock slew: the constraints limit clock-path slew and no own check measures it"; exit 1; \
	else \
	  echo "PASS clock slew: no constraint limits clock-path slew"; \
	fi

# Failing setup and hold ends by class at a faster core_clk, on the routed base: the slice alone, the top
# alone with the slices' views, and the hierarchy flat, in both modes at the slow and fast corners. Ends
# below the margin are counted and listed too. It judges nothing, and fails only where a session gives
# no result. Sessions run side by side with make -j.
LOOKAHEAD_PERIOD_PS ?= 869.5
LOOKAHEAD_MARGIN_PS ?= 10
LOOKAHEAD_DIR ?= build/lookahead_$(LOOKAHEAD_PERIOD_PS)
LOOKAHEAD_SESSIONS ?= flat top slice
LOOKAHEAD_LOGS = $(foreach session,$(LOOKAHEAD_SESSIONS),$(foreach mode,$(FLAT_MODES),\
  $(foreach corner,$(FLAT_CORNERS),$(LOOKAHEAD_DIR)/$(session)_$(mode)_$(corner).log)))
LOOKAHEAD_TOP_slice := rco_slice
LOOKAHEAD_TOP_top := riez_rco
LOOKAHEAD_TOP_flat := riez_rco
LOOKAHEAD_NETLISTS_slice = $(SLICE_FINAL)/rco_slice.v
LOOKAHEAD_NETLISTS_top = $(TOP_FINAL)/riez_rco.v
LOOKAHEAD_NETLISTS_flat = $(FLAT_NETLISTS)
LOOKAHEAD_SPEFS_slice = $(SLICE_FINAL)/rco_slice_$$corner.spef
LOOKAHEAD_SPEFS_top = $(TOP_FINAL)/riez_rco_$$corner.spef
LOOKAHEAD_SPEFS_flat = $(FLAT_SPEFS)
LOOKAHEAD_VIEWS_top = $(SLICE_VIEWS)/rco_slice_$$corner.lib
LOOKAHEAD_LEFS_top = $(SLICE_VIEWS)/rco_slice.lef
lookahead_session = $(firstword $(subst _, ,$(notdir $*)))

.PHONY: lookahead lookahead-bad lookahead-force
lookahead-force: ;

# Each class's cell: failing ends / worst slack below the margin / ends below the margin
lookahead: $(LOOKAHEAD_LOGS)
	@grep -h "^worst" $^
	@awk '/^class / { key = $$2 " " $$3 " " $$4 " " $$5; if (!(key in seen)) { seen[key] = 1; order[++rows] = key } \
	    if (!($$6 in known)) { known[$$6] = 1; classes[++columns] = $$6 } cell[key, $$6] = $$8 "/" $$10 "/" $$12 } \
	  END { printf "%-25s", "session mode corner check"; for (c = 1; c <= columns; c++) printf " %-16s", classes[c]; print ""; \
	    for (r = 1; r <= rows; r++) { printf "%-25s", order[r]; for (c = 1; c <= columns; c++) printf " %-16s", cell[order[r], classes[c]]; print "" } }' \
	  $^ >$(LOOKAHEAD_DIR)/summary.txt
	@grep -h "^path" $^ | cut -d' ' -f2- >$(LOOKAHEAD_DIR)/paths.txt
	@grep -h "^cells\|^clock" $^ >$(LOOKAHEAD_DIR)/cells.txt
	@for level in $(SIGNOFF_LEVELS); do \
	  awk -v level=$$level '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } \
	    on && /^ *- / { if ($$3 ~ /^(DECAP|FILLER|TAPCELL)/) physical++; else if ($$3 ~ /^(fakeram|rco_slice$$)/) blocks++; else cells++ } \
	    END { printf "%s cells %d physical %d macros %d budget %d\n", level, cells, physical, blocks, int(0.03 * cells) }' \
	    $(BUILD_ROOT)/$$level/final/$$level.def; \
	done >$(LOOKAHEAD_DIR)/budget.txt
	@cat $(LOOKAHEAD_DIR)/summary.txt $(LOOKAHEAD_DIR)/budget.txt

$(LOOKAHEAD_DIR)/%.log: lookahead-force
	@mkdir -p $(@D)
	@session=$(lookahead_session); mode=$(word 2,$(subst _, ,$(notdir $*))); corner=$(word 3,$(subst _, ,$(notdir $*))); \
	CORE_PERIOD_PS=$(LOOKAHEAD_PERIOD_PS) LOOKAHEAD_MARGIN_PS=$(LOOKAHEAD_MARGIN_PS) \
	LOOKAHEAD_SESSION=$$session LOOKAHEAD_MODE=$$mode LOOKAHEAD_CORNER=$$corner \
	LEVEL_TOP=$(LOOKAHEAD_TOP_$(lookahead_session)) LEVEL_NETLISTS="$(LOOKAHEAD_NETLISTS_$(lookahead_session))" \
	LEVEL_SPEFS="$(LOOKAHEAD_SPEFS_$(lookahead_session))" LEVEL_SDC=constraints/$(LOOKAHEAD_TOP_$(lookahead_session)).$$mode.sdc \
	LEVEL_LEFS="$(OWN_LEFS) $(LOOKAHEAD_LEFS_$(lookahead_session))" \
	LEVEL_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi) $(LOOKAHEAD_VIEWS_$(lookahead_session)) $(SRAM_LIB)" \
	  openroad -threads $(THREADS) -no_splash -exit scripts/lookahead.tcl >$@ 2>&1; \
	grep -q "^done" $@ || { grep "^FAIL" $@; echo "FAIL lookahead $$session $$mode $$corner: no result, see $@"; exit 1; }

# A base without netlists gives no result.
lookahead-bad:
	$(call expect_failure,lookahead,BUILD_ROOT=tests/cases LOOKAHEAD_SESSIONS=slice LOOKAHEAD_DIR=$(OWN_DIR)/lookahead_bad)
