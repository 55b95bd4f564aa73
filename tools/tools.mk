# Tool commands for the Makefile: synthesis, the router and equivalence

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synth_run: synthesis of $(LEVEL) by tools/synth.tcl, log in $1
synth_run = $(SYNTH_TOOL) tools/synth.tcl >$1 2>&1

# pnr_run: one flow script $1 in the router, log in $2
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $1 >$2 2>&1

# The router writes a database that OpenROAD can't open, so its stages hand DEF to the open tools.

# Settings of the router's own that a stage sources once and the database keeps
export FLOW_TOOL_SETTINGS := tools/router_settings.tcl

# Equivalence of the placed, scan-stitched netlist with the RTL. The reference comes from the RTL with the
# scan outputs removed, since the RTL ties them low and layout stitches them. Both designs start from their
# resets, and an x that the RTL writes may take any value. The checker refuses inputs in
# its working folder and paths through links, so it runs in the real folder with the inputs one below,
# and reads the libraries by their full paths.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(BUILD)/8_detail_place.v
# Synthesis stages that guide the search: those of the synthesis that the netlist descends from, or none
EQUIV_STAGES ?= $(BUILD)/1_synth.stages
EQUIV_WALL := 3600

EQUIV_STRIP = perl -0pe 'for my $$p (qw($(SCAN_OUTPUTS))) { s/,\s*$$p\s*\)/)/; s/\(\s*$$p\s*,/(/; s/\boutput (\[\d+:0\] )?$$p;/wire $$1$$p;/ }'

# With two clocks the checker refuses a golden that has several unless its rule on pulses is off.
# Glitches on clocks and resets are then not looked for, which the timing sign-off covers.
EQUIV_CONTROL_RULE = $(if $(word 2,$(CLOCKS)),"control_rule: off")

define equiv_run
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) >$(EQUIV_DIR)/ref.log 2>&1
	$(EQUIV_STRIP) $(EQUIV_NETLIST) >$(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(or $(realpath $(lib)),$(abspath $(lib)))'))]" \
	  "mode: replace" \
	  "reset: {$(subst @, ,$(subst $(space),$(comma)@,$(foreach reset,$(RESETS),$(reset):@0)))}" \
	  "reset_cycles: 4" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(CLOCKS))]" \
	  $(EQUIV_CONTROL_RULE) \
	  "constants: {scan_en: 0}" \
	  "hints: [$(if $(EQUIV_STAGES),'in/stages')]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >$(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef

# The equivalence target under the checker's own name
.PHONY: eqcheck
eqcheck: equiv

empty :=
space := $(empty) $(empty)
comma := ,

# Equivalence of a timing ECO round's netlist (make equiv-eco ROUND=N LEVEL=...) with the base's final
# netlist. Both are netlists of the same registers and scan chains, so they are compared register by
# register from the first frame, scan_en free, with the SRAMs and slices as boxes compared at their pins.
EQUIV_ECO_DIR = $(realpath $(ECO_DIR))/equiv$(EQUIV_ECO_TAG)
EQUIV_ECO_NETLIST ?= $(ECO_DIR)/final/$(LEVEL).v
EQUIV_ECO_LIBS = $(SLOW_LIBS) $(ECO_BLOCK_LIBS_$(LEVEL)) $(SRAM_LIB)

.PHONY: equiv-eco
equiv-eco:
	@test -f $(EQUIV_ECO_NETLIST) || { echo "equiv-eco: $(EQUIV_ECO_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	cp $(BUILD)/final/$(LEVEL).v $(EQUIV_ECO_DIR)/in/base.v
	cp $(EQUIV_ECO_NETLIST) $(EQUIV_ECO_DIR)/in/eco.v
	printf '%s\n' \
	  "input_paths: ['in/base.v', 'in/eco.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_ECO_LIBS),'$(or $(realpath $(lib)),$(abspath $(lib)))'))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "clock: [$(subst $(space),$(comma) ,$(CLOCKS))]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >$(EQUIV_ECO_DIR)/job.yaml
	cd $(EQUIV_ECO_DIR) && $(EQUIV_TOOL) --config job.yaml

# Equivalence of the launch side's idle flag with and without launch_drained (make equiv-idle-term, in
# proof.mk): the reference of the wrapper with rco_idle as written against a netlist of the wrapper with the
# planted fault, both compared from a reset of 20 cycles. The reset stretcher of the wrapper has no reset of
# its own and needs 16 of them to settle. The exit status goes to a file, as the bad case must tell a
# difference (1) from no answer (2).
define idle_equiv_run
	rm -rf $(IDLE_EQUIV_DIR) && mkdir -p $(IDLE_EQUIV_DIR)/in
	cd $(IDLE_PROOF_DIR) && $(SYNTH_TOOL) ref --top idle_proof_launch $(IDLE_PROOF_DEFINE_FLAGS) \
	  --findings $(IDLE_EQUIV_DIR)/in/golden.findings -o $(IDLE_EQUIV_DIR)/in/golden.v \
	  $(IDLE_PROOF_FILES) src/rtl/rco_idle.sv >$(IDLE_EQUIV_DIR)/golden.log 2>&1
	cd $(IDLE_PROOF_DIR) && $(SYNTH_TOOL) --top idle_proof_launch $(IDLE_PROOF_DEFINE_FLAGS) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --period $(IDLE_EQUIV_PERIOD_PS) --same-polarity \
	  --threads $(IDLE_EQUIV_THREADS) --stages $(IDLE_EQUIV_DIR)/in/stages -o $(IDLE_EQUIV_DIR)/in/candidate.v \
	  $(IDLE_PROOF_FILES) candidate/rtl/rco_idle.sv >$(IDLE_EQUIV_DIR)/candidate.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: 'idle_proof_launch'" \
	  "verilog_design2_top: 'idle_proof_launch'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(or $(realpath $(lib)),$(abspath $(lib)))'))]" \
	  "mode: reset" \
	  "reset: {core_rst_n: 0}" \
	  "reset_cycles: 20" \
	  "coarse_cells: true" \
	  "clock: [core_clk]" \
	  "hints: ['in/stages']" \
	  "threads: $(IDLE_EQUIV_THREADS)" \
	  "budget_wall_s: $(IDLE_EQUIV_WALL)" \
	  "report_json: report.json" \
	  "trace_vcd: trace.vcd" \
	  "log_file: equiv.log" >$(IDLE_EQUIV_DIR)/job.yaml
	cd $(IDLE_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml >run.log 2>&1; echo $$? >exit; \
	  grep "Verdict" equiv.log | sed 's/^.*Verdict/Verdict/'; test "$$(cat exit)" = 0
endef
