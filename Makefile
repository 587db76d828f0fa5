FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

# VARIANT
# The two-lane block is the default. LANES=4 builds the four-lane derivative (plan, Four-lane
# derivative) with the settings of flow/lanes4.mk, in a build folder of its own beside the two-lane
# block's, as the flow variant lanes4 (lanes4_eco after the routed ECO), and judges it by its own
# sign-off configuration.
LANES ?= 2
ifeq ($(LANES),2)
BLOCK = hakea_ipm
BUILD_DIR = build
VARIANT = base
ECO_VARIANT = eco
FLOORPLAN_ARGS =
else
VARIANT = lanes$(LANES)
include flow/$(VARIANT).mk
BLOCK = hakea_ipm_$(VARIANT)
BUILD_DIR = build/$(VARIANT)
ECO_VARIANT = $(VARIANT)_eco
FLOORPLAN_ARGS = --die $(IPM_DIE)
endif

FLOW_BUILD = $(CURDIR)/$(BUILD_DIR)/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/hakea_ipm/$(VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/hakea_ipm/$(VARIANT)
# The flow's own Makefile is not safe under parallel make, so it runs serially inside 'make -j'.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) IPM_LANES=$(LANES) FLOW_VARIANT=$(VARIANT)
SIGNOFF = signoff run signoff/$(BLOCK).toml

.PHONY: ci ci-function ci-flow ci-change ci-lanes4 ci-antenna antenna synth floorplan global-place place check-place cts route gds eco signoff signoff-lanes4 signoff-change model cases check-model clean-flow

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) -j4 ci-function ci-flow ci-change ci-lanes4 ci-antenna

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 4

# The four-lane derivative's bench, on its own design description
ci-lanes4:
	signoff run signoff/hakea_ipm_lanes4.toml --only lock,design,bench --out build/signoff/ci-lanes4 -j 2

# The change's patch must still apply to the checkout, and its bench pass on its RTL.
ci-change: change-tree
	$(CHANGE_SIGNOFF) --only lock,design,bench --out build/signoff/ci-change -j 2

# The strict antenna check on three drawn gates: bare, with a diode joined by Metal1, and with one
# joined only by Metal3. The first and the last must be flagged.
ci-antenna:
	$(PYTHON) tests/gate/antenna_strict_cases.py --out build/gate/antenna_cases

# The flow's share stops at global placement, which holds every check that CI owes: the scan
# chains, clock leaves and port buffers are in place, and legalisation changes none of them.
ci-flow: global-place
	$(MAKE) check-place CHECK_STAGE=3_3_place_gp

# SYNTHESIS
# The flow reads the fixed outline at every step, synthesis included.
SRAM_LIBS = $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

synth:
	$(PYTHON) flow/floorplan.py --out $(FLOW_BUILD)/floorplan $(FLOORPLAN_ARGS)
	$(PYTHON) flow/sram_views.py --out $(FLOW_BUILD)/lib --factor 0.8 $(SRAM_LIBS)
	$(ORFS) synth

# FLOORPLAN AND PLACEMENT
floorplan: synth
	$(PYTHON) flow/floorplan.py --out $(FLOW_BUILD)/floorplan --synth-stat $(FLOW_REPORTS)/synth_stat.txt $(FLOORPLAN_ARGS)
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

# PLACEMENT CHECKS
# Constraints in both modes, macros and supplies on the placed database, then the
# floorplan and scan targets, the output ports' drivers, then signoff's early checks. All four run, and any
# failure fails the target.
CHECK_STAGE ?= 3_place

check-place:
	@status=0; \
	rm -f $(FLOW_BUILD)/check/$(CHECK_STAGE).def; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  IPM_CHECK_STAGE=$(CHECK_STAGE) IPM_CHECK_DEF=$(FLOW_BUILD)/check/$(CHECK_STAGE).def || status=1; \
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/check/$(CHECK_STAGE).def $(FLOORPLAN_ARGS) \
	  $(CHECK_FLOORPLAN_ARGS) || status=1; \
	IPM_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_splash flow/scripts/output_ports.tcl || status=1; \
	$(SIGNOFF) --early $(FLOW_RESULTS)/$(CHECK_STAGE).odb -j $(NUM_CORES) --out build/signoff/$(BLOCK).early || status=1; \
	exit $$status

# CLOCK TREE, ROUTING AND GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# ROUTED ECO
# Rounds of repair on the routed block (flow/scripts/eco.tcl) in the flow variant eco. Each round
# starts from sign-off's extraction of the round before, so a round ends on sign-off's figures, with
# the cells and wires of the earlier repair extracted. A round that finds the block within its
# targets, or the last of ECO_ROUNDS, ends the loop; its database becomes the block's, whose final
# report and GDS follow.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/hakea_ipm/$(ECO_VARIANT)
ECO_INPUT = $(BUILD_DIR)/signoff/eco_input
ECO_ROUNDS ?= 3

eco: gds
	rm -rf $(ECO_RESULTS) $(ECO_INPUT)
	IPM_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit flow/scripts/unique_net_names.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_round0.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@round=0; \
	while :; do \
	  $(SIGNOFF) --only parasitics --out $(ECO_INPUT)/round$$round -D variant=$(ECO_VARIANT) -D stage=6_0_round$$round || exit 1; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) IPM_ECO_PARASITICS=$(CURDIR)/$(ECO_INPUT)/round$$round/parasitics \
	    IPM_ECO_ROUND=$$round IPM_ECO_ROUNDS=$(ECO_ROUNDS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round$$round || exit 1; \
	  if [ -f $(ECO_RESULTS)/6_0_round$$round.final ]; then break; fi; \
	  round=$$((round + 1)); \
	done; \
	cat $(ECO_RESULTS)/6_0_round$$round.final; \
	cp $(ECO_RESULTS)/6_0_round$$round.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/6_0_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# METAL-ONLY CHANGE
# The change in eco/change.patch goes onto a copy of the checkout in build/change/tree, so that the
# base's RTL, bench, cases and model stay as they are. The change's cases and the two bench files
# that it edits start as copies of the base's. Its RTL is synthesized as the flow variant change and mapped onto the spare cells of the
# base's final database in metal only (plan, Change flow).
CHANGE = build/change
CHANGE_TREE = $(CHANGE)/tree
CHANGE_WORK = $(CHANGE)/work
CHANGE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/hakea_ipm/change
CHANGE_SIGNOFF = signoff run signoff/hakea_ipm_change.toml
CHANGE_REVISION = 0x02
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS = $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)

.PHONY: change-tree change

change-tree:
	rm -rf $(CHANGE_TREE)
	mkdir -p $(CHANGE_TREE)
	git ls-files -z | tar -c --null -T - | tar -x -C $(CHANGE_TREE)
	cp -r $(CHANGE_TREE)/tests/cases $(CHANGE_TREE)/tests/change_cases
	mkdir -p $(CHANGE_TREE)/tb/change
	cp $(CHANGE_TREE)/tb/hakea_ipm_tb.sv $(CHANGE_TREE)/tb/ipm_tb_pkg.sv $(CHANGE_TREE)/tb/change/
	patch -p1 -s -d $(CHANGE_TREE) < eco/change.patch
	$(PYTHON) flow/change/design_json.py --tree $(CHANGE_TREE) --out $(CHANGE)/design.json

change: change-tree
	rm -rf $(CHANGE_RESULTS) $(CHANGE_WORK)
	$(ORFS) FLOW_VARIANT=change VERILOG_FILES="$$(ls $(CURDIR)/$(CHANGE_TREE)/rtl/*.sv | sort | tr '\n' ' ')" synth
	mkdir -p $(CHANGE_WORK)
	$(ORFS) FLOW_VARIANT=change CHANGE_SYNTH=$(CHANGE_RESULTS)/1_2_yosys.v CHANGE_FLAT=$(CURDIR)/$(CHANGE_WORK)/change.v \
	  run RUN_SCRIPT=$(CURDIR)/flow/change/flatten.tcl RUN_LOG_NAME_STEM=6_0_flatten
	CHANGE_ODB=$(ECO_RESULTS)/6_final.odb CHANGE_LAYOUT=$(CHANGE_WORK)/layout.tsv \
	  openroad -exit -no_splash flow/change/layout.tcl > $(CHANGE_WORK)/layout.log 2>&1
	CHANGE_ODB=$(ECO_RESULTS)/6_final.odb CHANGE_WORK=$(CHANGE_WORK) \
	  openroad -exit -no_splash flow/change/wires_check.tcl > $(CHANGE_WORK)/wires_check.log 2>&1 || \
	  { tail -5 $(CHANGE_WORK)/wires_check.log; exit 1; }
	$(PYTHON) flow/change/patch.py --base $(ECO_RESULTS)/6_final.odb --layout $(CHANGE_WORK)/layout.tsv \
	  --change $(CHANGE_WORK)/change.v --liberty $(KIT_LIB) --macro-models $(SRAM_MODELS) --work $(CHANGE_WORK)
	cp $(ECO_RESULTS)/6_final.odb $(CHANGE_RESULTS)/6_0_base.odb
	cp $(ECO_RESULTS)/6_final.sdc $(CHANGE_RESULTS)/6_0_base.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=change CHANGE_EDITS=$(CURDIR)/$(CHANGE_WORK)/edits.tcl CHANGE_REVISION=$(CHANGE_REVISION) \
	  run RUN_SCRIPT=$(CURDIR)/flow/change/apply.tcl RUN_LOG_NAME_STEM=6_0_change
	cp $(CHANGE_RESULTS)/6_0_base.sdc $(CHANGE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=change do-6_final.sdc do-6_report do-gds

# SIGN-OFF
# Rebuilds the block from a clean build folder to GDS and through the routed ECO, then runs the
# sign-off command and the project's own checks on the repaired block. Every check runs, and any
# failure fails the target. The floorplan check runs on the placed design inside check-place,
# because the final DEF has lost the notch's routing blockages. The two-lane block's target goes on
# to its metal-only change; make signoff-lanes4 builds the four-lane derivative alone, in its own
# build folder.
GATE = $(BUILD_DIR)/gate

# STRICT ANTENNA CHECK
# The kit's antenna deck in a copy that lets a diode or driver protect only the layers from the one
# that joins it, on the GDS with the macros' own metal and gates (tests/gate/antenna_strict.py).
# signoff's antenna check sees a macro only through its LEF. The check runs beside the others.
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_OUT ?= $(GATE)/antenna
ANTENNA_THREADS ?= 2
ANTENNA = $(PYTHON) tests/gate/antenna_strict.py --threads $(ANTENNA_THREADS)

antenna:
	$(ANTENNA) --gds $(ANTENNA_GDS) --odb $(basename $(ANTENNA_GDS)).odb --out $(ANTENNA_OUT)

signoff:
	rm -rf $(FLOW_BUILD) $(GATE) $(if $(filter 2,$(LANES)),$(CHANGE))
	$(MAKE) eco
	@status=0; \
	mkdir -p $(GATE); \
	$(ANTENNA) --gds $(ECO_RESULTS)/6_final.gds --odb $(ECO_RESULTS)/6_final.odb --out $(GATE)/antenna \
	  > $(GATE)/antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) check-place || status=1; \
	IPM_ODB=$(ECO_RESULTS)/6_final.odb IPM_SPEF=$(ECO_RESULTS)/6_final.spef openroad -exit flow/scripts/clock_report.tcl || status=1; \
	$(PYTHON) tests/gate/scan_shift.py --netlist $(ECO_RESULTS)/6_final.odb --out $(GATE)/scan_shift || status=1; \
	$(PYTHON) tests/gate/reset_x.py --netlist $(ECO_RESULTS)/6_final.odb --out $(GATE)/reset_x || status=1; \
	$(SIGNOFF) -j $(NUM_CORES) --record || status=1; \
	wait $$antenna || status=1; \
	cat $(GATE)/antenna.log; \
	$(if $(filter 2,$(LANES)),$(MAKE) signoff-change || status=1;) \
	exit $$status

signoff-lanes4:
	$(MAKE) signoff LANES=4

signoff-change:
	$(MAKE) change
	@status=0; \
	mkdir -p $(GATE); \
	$(ANTENNA) --gds $(CHANGE_RESULTS)/6_final.gds --odb $(CHANGE_RESULTS)/6_final.odb --out $(GATE)/change_antenna \
	  > $(GATE)/change_antenna.log 2>&1 & antenna=$$!; \
	IPM_ODB=$(CHANGE_RESULTS)/6_final.odb IPM_SPEF=$(CHANGE_RESULTS)/6_final.spef openroad -exit flow/scripts/clock_report.tcl || status=1; \
	$(PYTHON) tests/gate/scan_shift.py --netlist $(CHANGE_RESULTS)/6_final.odb --out $(GATE)/change_scan_shift || status=1; \
	$(PYTHON) tests/gate/reset_x.py --netlist $(CHANGE_RESULTS)/6_final.odb --out $(GATE)/change_reset_x || status=1; \
	$(CHANGE_SIGNOFF) -j $(NUM_CORES) --record || status=1; \
	wait $$antenna || status=1; \
	cat $(GATE)/change_antenna.log; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

# REFERENCE MODEL
# The Murphi runs need the Debian package rumur and take a few minutes, so they stay out of CI.
model:
	$(MAKE) -C model/murphi

cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

# HAND-OFF VIEWS
include flow/handoff.mk
