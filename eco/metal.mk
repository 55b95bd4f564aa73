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
