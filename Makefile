FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/hakea_ipm/base
FLOORPLAN_DATA = $(FLOW_BUILD)/floorplan/floorplan.mk $(FLOW_BUILD)/floorplan/floorplan.tcl
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: floorplan place check-place ci-flow clean-flow

# FLOORPLAN DATA
$(FLOORPLAN_DATA) &: flow/floorplan.py
	$(PYTHON) flow/floorplan.py --out $(FLOW_BUILD)/floorplan

# FLOW THROUGH GLOBAL PLACEMENT
floorplan: $(FLOORPLAN_DATA)
	$(ORFS) floorplan

place: $(FLOORPLAN_DATA)
	$(ORFS) 3_3_place_gp

# PLACEMENT CHECKS
# Constraints in both modes, macros and supplies on the placed database, then the
# floorplan and scan targets, then signoff's early checks. All three run, and any
# failure fails the target.
check-place:
	@status=0; \
	rm -f $(FLOW_BUILD)/check/3_3_place_gp.def; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  IPM_CHECK_DEF=$(FLOW_BUILD)/check/3_3_place_gp.def || status=1; \
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/check/3_3_place_gp.def || status=1; \
	signoff run signoff/hakea_ipm.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) \
	  --out build/signoff/hakea_ipm.early || status=1; \
	exit $$status

ci-flow: place
	$(MAKE) check-place

clean-flow:
	rm -rf $(FLOW_BUILD)
