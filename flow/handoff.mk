# HAND-OFF VIEWS
# Views for chip integration from the routed database that sign-off judged, and sign-off's own
# parasitics. Both folders can be pointed elsewhere, and so can the output.
# With LANES=4 they default to the four-lane derivative's.
HANDOFF_FLOW ?= $(BUILD_DIR)/flow/results/ihp-sg13g2/hakea_ipm/$(ECO_VARIANT)
HANDOFF_SIGNOFF ?= build/signoff/$(BLOCK)
HANDOFF_OUT ?= $(BUILD_DIR)/handoff
# The run that the tables name, by default the checkout that holds the flow's results
HANDOFF_RUN ?= $(patsubst %/$(BUILD_DIR)/flow/results/ihp-sg13g2/hakea_ipm/$(ECO_VARIANT),%,$(abspath $(HANDOFF_FLOW)))
HANDOFF_THREADS ?= 4
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_ODB = $(HANDOFF_FLOW)/6_final.odb
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_SDC_func = $(CURDIR)/flow/constraints/func.sdc $(CURDIR)/flow/constraints/test_off.sdc
HANDOFF_SDC_shift = $(CURDIR)/flow/constraints/shift.sdc
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM_DIR)/lef/$(macro).lef)

# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM_DIR)/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)
# A failed session leaves none of its outputs behind, so that make runs it again.
handoff_tool = $(1) -no_init -threads $(HANDOFF_THREADS) -exit $(2) > $(3) 2>&1 || { rm -f $(4); tail -n 20 $(3); exit 1; }
HANDOFF_OPENROAD = openroad -no_splash

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/hakea_ipm,.gds .lef .v _lvs.v) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/hakea_ipm_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hakea_ipm_$(corner).lib $(HANDOFF_OUT)/hakea_ipm_$(corner).spef)

.PHONY: handoff handoff-views handoff-tables

# The read-back fails the target on any mismatch between the views. The tables of the integration
# notes follow from its figures, and only from a read-back that passed.
handoff_tables = $(HANDOFF_PYTHON) flow/handoff/tables.py --views $(HANDOFF_OUT) --work $(HANDOFF_WORK) \
  --signoff $(HANDOFF_SIGNOFF) --odb $(HANDOFF_ODB) --run $(HANDOFF_RUN) --corners $(HANDOFF_CORNERS) \
  --out $(HANDOFF_OUT)/tables.rst

handoff: handoff-views
	$(HANDOFF_PYTHON) flow/handoff/check.py --views $(HANDOFF_OUT) --work $(HANDOFF_WORK) \
	  --lefs $(HANDOFF_LEFS) --macros $(HANDOFF_MACROS) --threads $(HANDOFF_THREADS) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call handoff_libs,$(corner)))
	$(handoff_tables)

# The tables again from the last read-back, without timing the views again
handoff-tables:
	$(handoff_tables)

handoff-views: $(HANDOFF_VIEWS)

# The read-back uses the port transitions again, so make keeps the intermediate files.
.PRECIOUS: $(HANDOFF_WORK)/%_raw.sdc $(HANDOFF_WORK)/%_transitions.sdc $(HANDOFF_WORK)/%_characterize.sdc

# LAYOUT AND NETLISTS
$(HANDOFF_OUT)/hakea_ipm.gds: $(HANDOFF_FLOW)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

HANDOFF_LAYOUT = $(HANDOFF_OUT)/hakea_ipm.v $(HANDOFF_OUT)/hakea_ipm_lvs.v $(HANDOFF_WORK)/layout.txt

$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) flow/handoff/layout.tcl
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_OUT)/hakea_ipm.v HANDOFF_LVS_NETLIST=$(HANDOFF_OUT)/hakea_ipm_lvs.v \
	  HANDOFF_FACTS=$(HANDOFF_WORK)/layout.txt \
	  $(call handoff_tool,$(HANDOFF_OPENROAD),flow/handoff/layout.tcl,$(HANDOFF_WORK)/layout.log,$(HANDOFF_LAYOUT))

$(HANDOFF_OUT)/hakea_ipm.lef: $(HANDOFF_WORK)/layout.txt $(HANDOFF_OUT)/hakea_ipm_func.sdc flow/handoff/abstract.py
	$(HANDOFF_PYTHON) flow/handoff/abstract.py --facts $< --sdc $(HANDOFF_OUT)/hakea_ipm_func.sdc \
	  --cell-lefs $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef --out $@

$(HANDOFF_OUT)/hakea_ipm_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# The project's SDC of each mode is read on the routed block at the slow corner and written
# back with numeric delays.
$(HANDOFF_WORK)/%_raw.sdc: $(HANDOFF_ODB) $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  $(call handoff_libs,slow_1p08V_125C) $(wildcard flow/constraints/*.sdc) flow/handoff/constraints.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef HANDOFF_MODE_SDC="$(HANDOFF_SDC_$*)" \
	  HANDOFF_RAW_SDC=$@ $(call handoff_tool,$(HANDOFF_OPENROAD),flow/handoff/constraints.tcl,$(@D)/$*_constraints.log,$@)

$(HANDOFF_OUT)/hakea_ipm_%.sdc: $(HANDOFF_WORK)/%_raw.sdc flow/handoff/sdc.py
	$(HANDOFF_PYTHON) flow/handoff/sdc.py handoff --raw $< --mode $* --source $(HANDOFF_SDC_$*) --out $@

# TIMING MODELS
# One corner per session: with several loaded, the fast model takes the slow clock-to-output.
# Each data input is characterized at the transition that its assumed driver gives, without the
# driver, and each output without load, so that the chip's own driver and load count once.
$(HANDOFF_WORK)/%_transitions.sdc: $(HANDOFF_ODB) $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF_OUT)/hakea_ipm_func.sdc \
  flow/handoff/port_slews.tcl
	HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$*.spef \
	  HANDOFF_SDC=$(HANDOFF_OUT)/hakea_ipm_func.sdc HANDOFF_TRANSITIONS=$@ \
	  $(call handoff_tool,$(HANDOFF_OPENROAD),flow/handoff/port_slews.tcl,$(@D)/$*_transitions.log,$@)

$(HANDOFF_WORK)/%_characterize.sdc: $(HANDOFF_OUT)/hakea_ipm_func.sdc $(HANDOFF_WORK)/%_transitions.sdc flow/handoff/sdc.py
	$(HANDOFF_PYTHON) flow/handoff/sdc.py characterize --sdc $< --transitions $(HANDOFF_WORK)/$*_transitions.sdc --out $@

# The model's check arcs are rewritten from timing under the SDC's derates, which write_timing_model
# sets aside, and each output gains an arc for its earliest path.
$(HANDOFF_OUT)/hakea_ipm_%.lib: $(HANDOFF_WORK)/%_characterize.sdc $(HANDOFF_ODB) $(HANDOFF_SIGNOFF)/parasitics/%.spef \
  flow/handoff/timing_model.tcl flow/handoff/liberty.py
	HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$*.spef \
	  HANDOFF_SDC=$< HANDOFF_LIBRARY=hakea_ipm_$* HANDOFF_LIBERTY=$(HANDOFF_WORK)/$*_model.lib \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$*_figures.txt $(call handoff_tool,$(HANDOFF_OPENROAD),flow/handoff/timing_model.tcl, \
	  $(HANDOFF_WORK)/$*_model.log,$(HANDOFF_WORK)/$*_model.lib $(HANDOFF_WORK)/$*_figures.txt)
	$(HANDOFF_PYTHON) flow/handoff/liberty.py --liberty $(HANDOFF_WORK)/$*_model.lib \
	  --figures $(HANDOFF_WORK)/$*_figures.txt --out $@
