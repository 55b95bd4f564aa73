# Proof that sb_idle needs no launch FIFO term (make check-idle-term)
#
# The equivalence checker gives no answer on this pair (equiv-idle-term), so the property checker proves
# it, by property-directed reachability on one launch side that feeds both idle flags.

# The build folder by its real path, as the equivalence checker refuses paths through links
IDLE_BUILD = $(or $(realpath $(BUILD_ROOT)),$(abspath $(BUILD_ROOT)))
IDLE_PROOF_ROOT = $(IDLE_BUILD)/idle_proof$(IDLE_PROOF_TAG)
IDLE_PROOF_SRC ?= .
IDLE_PROOF_DEFINES ?=
IDLE_PROOF_PATCHES ?=
IDLE_PROOF_FAULT := tests/cases/riez_rco_bad_idle.patch
IDLE_PROOF_TIMEOUT := 1200
IDLE_PROOF_RTL := rco_pkg rco_sync rco_reset rco_launch_fifo rco_launch_arbiter rco_launch_port
IDLE_PROOF_FILES = $(addprefix src/rtl/,$(addsuffix .sv,$(IDLE_PROOF_RTL))) \
  src/scripts/idle_proof_slice.sv src/scripts/idle_proof_launch.sv
IDLE_PROOF_DEFINE_FLAGS = $(addprefix -D,$(IDLE_PROOF_DEFINES))

.PHONY: check-idle-term check-idle-term-miter check-idle-term-contract check-idle-term-bad \
        equiv-idle-term equiv-idle-term-bad

check-idle-term: check-idle-term-contract check-idle-term-miter

# Sources under proof in each proof's own folder: the RTL (the release's or a revision's copy), the
# proof's scripts, the bad case's patches, and the idle flag with the planted fault, also renamed for the
# miter
define idle_proof_sources
	@rm -rf $(IDLE_PROOF_DIR) && mkdir -p $(IDLE_PROOF_DIR)/src/scripts $(IDLE_PROOF_DIR)/candidate/rtl
	@cp -r $(IDLE_PROOF_SRC)/rtl $(IDLE_PROOF_DIR)/src/rtl
	@cp scripts/idle_proof_*.sv $(IDLE_PROOF_DIR)/src/scripts/
	@for patch in $(IDLE_PROOF_PATCHES); do \
	  patch -s -p1 -d $(IDLE_PROOF_DIR)/src <$$patch || { echo "FAIL idle term: $$patch does not apply"; exit 1; }; \
	done
	@cp $(IDLE_PROOF_DIR)/src/rtl/rco_idle.sv $(IDLE_PROOF_DIR)/candidate/rtl/
	@patch -s -p1 -d $(IDLE_PROOF_DIR)/candidate <$(IDLE_PROOF_FAULT) \
	  || { echo "FAIL idle term: $(IDLE_PROOF_FAULT) does not apply"; exit 1; }
	@sed 's/^module rco_idle$$/module rco_idle_candidate/' $(IDLE_PROOF_DIR)/candidate/rtl/rco_idle.sv \
	  >$(IDLE_PROOF_DIR)/src/rco_idle_candidate.sv
	@grep -q "^module rco_idle_candidate$$" $(IDLE_PROOF_DIR)/src/rco_idle_candidate.sv \
	  || { echo "FAIL idle term: no module rco_idle in the candidate"; exit 1; }
endef

# Both sb_idle flags of one launch side, from a reset of 6 cycles
check-idle-term-miter: IDLE_PROOF_DIR = $(IDLE_PROOF_ROOT)/miter
check-idle-term-miter:
	$(idle_proof_sources)
	@printf '%s\n' \
	  "[options]" "mode prove" "timeout $(IDLE_PROOF_TIMEOUT)" "" \
	  "[engines]" "abc pdr" "" \
	  "[script]" \
	  "read_slang -DIDLE_MITER $(IDLE_PROOF_DEFINE_FLAGS) $(notdir $(IDLE_PROOF_FILES)) rco_idle.sv rco_idle_candidate.sv idle_proof_check.sv --top idle_proof_check" \
	  "prep -top idle_proof_check" "" \
	  "[files]" $(addprefix $(IDLE_PROOF_DIR)/,$(IDLE_PROOF_FILES) src/rtl/rco_idle.sv src/rco_idle_candidate.sv \
	    src/scripts/idle_proof_check.sv) >$(IDLE_PROOF_DIR)/miter.sby
	@cd $(IDLE_PROOF_DIR) && sby -f -d sby miter.sby >miter.log 2>&1; \
	grep -E "summary: (engine|Elapsed clock|counterexample|  failed)" $(IDLE_PROOF_DIR)/miter.log | sed 's/^SBY *[0-9:]* //'; \
	if grep -q "DONE (PASS" $(IDLE_PROOF_DIR)/miter.log; then \
	  echo "PASS idle term: sb_idle is the same with and without launch_drained"; \
	elif grep -q "DONE (FAIL" $(IDLE_PROOF_DIR)/miter.log; then \
	  echo "FAIL idle term: sb_idle differs without launch_drained, trace in $(IDLE_PROOF_DIR)/sby/engine_0/trace.vcd"; exit 1; \
	else \
	  echo "FAIL idle term: no answer (see $(IDLE_PROOF_DIR)/miter.log)"; exit 1; \
	fi

# The slice's launch promise, on the emitter with the other units' idle flags free. The emitter's own
# assertion is removed, since it holds only for credits that the launch FIFO returns.
check-idle-term-contract: IDLE_PROOF_DIR = $(IDLE_PROOF_ROOT)/contract
check-idle-term-contract:
	$(idle_proof_sources)
	@printf '%s\n' \
	  "[options]" "mode prove" "timeout $(IDLE_PROOF_TIMEOUT)" "" \
	  "[engines]" "abc pdr" "" \
	  "[script]" \
	  "read_slang rco_pkg.sv rco_slice_emitter.sv idle_proof_contract.sv idle_proof_contract_check.sv --top idle_proof_contract_check" \
	  "chformal -remove t:\$$check a:src=*rco_slice_emitter.sv* %i" \
	  "prep -top idle_proof_contract_check" "" \
	  "[files]" $(addprefix $(IDLE_PROOF_DIR)/src/,rtl/rco_pkg.sv rtl/rco_slice_emitter.sv \
	    scripts/idle_proof_contract.sv scripts/idle_proof_contract_check.sv) >$(IDLE_PROOF_DIR)/contract.sby
	@cd $(IDLE_PROOF_DIR) && sby -f -d sby contract.sby >contract.log 2>&1; \
	if grep -q "DONE (PASS" $(IDLE_PROOF_DIR)/contract.log; then \
	  echo "PASS slice launch promise: sts_empty is low with a record in out_valid, in the cycle after and in an open wave"; \
	elif grep -q "DONE (FAIL" $(IDLE_PROOF_DIR)/contract.log; then \
	  echo "FAIL slice launch promise: broken, trace in $(IDLE_PROOF_DIR)/sby/engine_0/trace.vcd"; exit 1; \
	else \
	  echo "FAIL slice launch promise: no answer (see $(IDLE_PROOF_DIR)/contract.log)"; exit 1; \
	fi

# Each proof must fail where the term is needed (the launch revision, whose mask can leave a wave
# waiting), where the slice breaks its promise (tests/cases/idle_proof_bad_slice.patch), and where the
# emitter reports idle with records in its queue.
check-idle-term-bad:
	@$(MAKE) --no-print-directory launch-src >/dev/null
	$(call expect_failure,check-idle-term-miter,IDLE_PROOF_SRC=$(LAUNCH_SRC) IDLE_PROOF_DEFINES=LAUNCH_MASK IDLE_PROOF_TAG=_launch)
	$(call expect_failure,check-idle-term-miter,IDLE_PROOF_PATCHES=tests/cases/idle_proof_bad_slice.patch IDLE_PROOF_TAG=_bad_slice)
	$(call expect_failure,check-idle-term-contract,IDLE_PROOF_PATCHES=tests/cases/rco_slice_bad_emitter_idle.patch IDLE_PROOF_TAG=_bad_emitter)

# The same pair in the equivalence checker, whose command lines are in tools/tools.mk. On release 1.0 it
# ends without an answer, which fails. On the launch revision it must find the difference.
IDLE_EQUIV_DIR = $(IDLE_PROOF_DIR)/run
# The period only steers the synthesis of the candidate.
IDLE_EQUIV_PERIOD_PS := 909
IDLE_EQUIV_THREADS := 2
IDLE_EQUIV_WALL := 1200

equiv-idle-term: IDLE_PROOF_DIR = $(IDLE_PROOF_ROOT)/equiv
equiv-idle-term:
	$(idle_proof_sources)
	$(idle_equiv_run)

equiv-idle-term-bad:
	@$(MAKE) --no-print-directory launch-src >/dev/null
	-@$(MAKE) --no-print-directory equiv-idle-term IDLE_PROOF_SRC=$(LAUNCH_SRC) IDLE_PROOF_DEFINES=LAUNCH_MASK \
	  IDLE_PROOF_TAG=_launch
	@if [ "$$(cat $(IDLE_BUILD)/idle_proof_launch/equiv/run/exit)" = 1 ]; then \
	  echo "equiv-idle-term found the difference on the launch revision, as it must"; \
	else \
	  echo "equiv-idle-term gave no difference on the launch revision"; exit 1; \
	fi
