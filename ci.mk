# Landing checks (make ci). Every step writes its own folder under build/ci and
# prints one line; a step that cannot run counts as failed.

CI_DIR := build/ci
CI_JOBS ?= 8
CI_STEPS := bench-slice bench-top bench-launch bench-metal buckets flow early-slice early-top floorplan floorplan-bad

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED (last lines of $(CI_DIR)/$$step.log)"; tail -n 25 $(CI_DIR)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design, bench, mutants and coverage on both levels
ci-bench-slice:
	signoff run signoff/rco_slice.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-slice

ci-bench-top:
	signoff run signoff/riez_rco.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-top

# The same on the launch revision's patched copy of the RTL and testbench, with the faults planted in the
# mask's new terms, which sign-off's mutant sample does not reach
ci-bench-launch:
	$(MAKE) launch-src
	signoff run signoff/riez_rco_launch.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants,faults --out $(CI_DIR)/signoff-launch

# The same on the metal revision's copy, patched after the launch revision, with the launch faults and
# those planted in the busy flags, their synchronizers, the STATUS read mux and the revision field
ci-bench-metal:
	$(MAKE) metal-src
	signoff run signoff/riez_rco_metal.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants,faults --out $(CI_DIR)/signoff-metal

# The testbench at 32 and 128 buckets
ci-buckets:
	$(MAKE) check-buckets

# Synthesis to global placement and scan stitching of the slice, its constraint, macro and supply
# checks, and the equivalence of that netlist with the RTL (the ci-flow target of the Makefile)

# Constraints and taps before routing, on every level
ci-early-slice:
	signoff run signoff/rco_slice.toml -j $(CI_JOBS) --early build/rco_slice/7_scan_stitch.def --out $(CI_DIR)/early-slice

ci-early-top:
	$(MAKE) synth LEVEL=riez_rco
	signoff run signoff/riez_rco.toml -j $(CI_JOBS) --early build/riez_rco/1_synth.v --out $(CI_DIR)/early-top

# Floorplan and scan targets on the legalized slice placement (keep-outs hold only after
# legalization); the bad case must fail
ci-floorplan:
	$(MAKE) check-floorplan LEVEL=rco_slice

ci-floorplan-bad:
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-final-bad
