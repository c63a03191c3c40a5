BUILD ?= build
NUM_CORES ?= 8
RESULTS = $(BUILD)/flow/results/ihp-sg13g2/vxu/base
FLOORPLAN = $(RESULTS)/2_floorplan.odb
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
FINAL = $(RESULTS)/6_final.odb

.PHONY: all bench mutants model model-cases macro-diodes-cases place-repair report-placement early check-floorplan ci clock-report handoff handoff-rev-a handoff-rev-b handoff-cases signoff clean

all: ci

# Once the flow has run, the sign-off branches name no flow stage as a prerequisite. A stage's check
# of its keys dates its results again, and the flow's make then ran the final report and the GDS
# merge a second time while revision A's sign-off was reading them (release attempt 4).
FLOW_BUILT = $(if $(VXU_FLOW_DONE),,finish)

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# FUNCTION
bench:
	signoff run signoff/vxu.toml --only lock,design,bench

mutants:
	signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants

# REPLAY MODELS
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# Each case removes one rule from a model, which must then report the error the case names.
model-cases:
	$(MAKE) -C model/murphi cases BUILD=$(abspath $(BUILD))/murphi

# PLACED DESIGN
# Placed timing is judged after the flow's timing repair on the detailed placement.
place-repair: place
	$(VXU_STAGES) prepare $(VXU_RESULTS) place
	$(VXU_ORFS) place_repair_timing

report-placement: place-repair
	VXU_ODB=$(PLACED) VXU_REPORT=$(BUILD)/flow/placement.rpt openroad -no_init -exit -threads $(NUM_CORES) scripts/report_placement.tcl

early: place-repair
	signoff run signoff/vxu.toml --early $(PLACED) -j $(NUM_CORES)

check-floorplan: place-repair
	VXU_PLACED_DB=$(PLACED) VXU_START_DB=$(FLOORPLAN) openroad -no_init -exit scripts/check_floorplan.tcl

# MACRO DIODES
# The check that every SRAM input has its diode (flow/macro_diodes.tcl) must fail on the placed
# database, which has none, pass once they are added, and fail at a pin whose diode is removed.
macro-diodes-cases: place-repair
	VXU_ODB=$(PLACED) VXU_FLOW_DIR=$(abspath flow) openroad -no_init -exit scripts/macro_diodes_case.tcl

# CLOCK TREE
# Insertion and skew over every register and macro clock pin of the routed design.
clock-report: $(FLOW_BUILT)
	mkdir -p $(BUILD)/checks
	VXU_ODB=$(FINAL) VXU_SPEF=$(RESULTS)/6_final.spef VXU_REPORT=$(BUILD)/checks/clock_tree.rpt \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

# HAND-OFF VIEWS
# Both revisions' views come from one script, each from its own routed database, GDS and SDC folder.
# Revision A is the flow's routed design, revision B the load/store ECO's, which make eco writes.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
REV_A_ODB ?= $(FINAL)
REV_A_GDS ?= $(RESULTS)/6_final.gds
REV_A_SDC ?= constraints
REV_B_ODB ?= $(ECO_FINAL)
REV_B_GDS ?= $(ECO_RESULTS)/6_final.gds
REV_B_SDC ?= $(ECO_SDC)

# Arguments: revision, database, GDS, SDC folder
define handoff_views
	rm -rf $(HANDOFF)/rev_$(1) $(HANDOFF)/work/rev_$(1)
	mkdir -p $(HANDOFF)/rev_$(1) $(HANDOFF)/work/rev_$(1)
	for corner in $(HANDOFF_CORNERS); do \
	  VXU_REVISION=$(1) VXU_ODB=$(2) VXU_SDC_DIR=$(4) VXU_CORNER=$$corner VXU_OUT=$(HANDOFF)/rev_$(1) \
	    VXU_WORK=$(HANDOFF)/work/rev_$(1) openroad -no_init -exit -threads $(NUM_CORES) scripts/handoff.tcl \
	    > $(HANDOFF)/work/rev_$(1)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/work/rev_$(1)/$$corner.log; exit 1; }; \
	done
	cp $(3) $(HANDOFF)/rev_$(1)/vxu.gds
	cp $(4)/vxu_func.sdc $(4)/vxu_shift.sdc $(HANDOFF)/rev_$(1)/
	ls -l $(HANDOFF)/rev_$(1)
endef

# The flow or the ECO runs first only for the default database.
handoff: handoff-rev-a handoff-rev-b

handoff-rev-a: $(if $(filter $(FINAL),$(REV_A_ODB)),finish)
	$(call handoff_views,a,$(REV_A_ODB),$(REV_A_GDS),$(REV_A_SDC))

handoff-rev-b: $(if $(filter $(ECO_FINAL),$(REV_B_ODB)),eco)
	$(call handoff_views,b,$(REV_B_ODB),$(REV_B_GDS),$(REV_B_SDC))

# Each case must stop the script with the fault that it names.
HANDOFF_CASE_DB ?= $(PLACED)
handoff-cases: $(if $(filter $(PLACED),$(HANDOFF_CASE_DB)),place-repair)
	$(call vxu_cases,scripts/handoff_case.sh,$(HANDOFF_CASE_DB),$(wildcard tests/cases/handoff_*.tcl))

# SIGN-OFF
# Everything from this checkout to GDS, the sign-off command on the routed design, and the project's own checks,
# for revision A and for revision B, the ECO on revision A's database. Revision A's sign-off runs beside the ECO
# and revision B's sign-off, since each spends most of its time in one single-threaded DRC group, and the two
# branches share the cores. Each step's start and end go to $(BUILD)/signoff_times.log. A failing verdict
# stops neither branch nor the project's checks after it; each branch fails at its end instead.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= $(shell expr $(NUM_CORES) / 2)
SIGNOFF_TIMES = $(abspath $(BUILD))/signoff_times.log
signoff_time = date -u +"%F %T $(1)" >> $(SIGNOFF_TIMES)

.PHONY: signoff-rev-a signoff-rev-b

signoff:
	@mkdir -p $(BUILD); $(call signoff_time,flow start)
	$(MAKE) finish
	@$(call signoff_time,flow end)
	$(MAKE) -k -j2 signoff-rev-a signoff-rev-b VXU_FLOW_DONE=1

signoff-rev-a: $(FLOW_BUILT)
	@$(call signoff_time,revision A sign-off start)
	signoff run signoff/vxu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff_rev_a.status
	@$(call signoff_time,revision A sign-off end)
	$(MAKE) -k clock-report scan-flush four-state four-state-routed four-state-routed-cases antenna-strict VXU_SCAN_DB=$(FINAL) \
	  NUM_CORES=$(SIGNOFF_CORES); \
	  echo $$? > $(BUILD)/checks_rev_a.status
	@$(call signoff_time,revision A checks end)
	test "$$(cat $(BUILD)/signoff_rev_a.status)$$(cat $(BUILD)/checks_rev_a.status)" = 00

signoff-rev-b: $(FLOW_BUILT)
	@$(call signoff_time,revision B ECO start)
	$(MAKE) eco NUM_CORES=$(SIGNOFF_CORES)
	@$(call signoff_time,revision B ECO end)
	signoff run signoff/vxu_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff_rev_b.status
	@$(call signoff_time,revision B sign-off end)
	$(MAKE) -k eco-count eco-count-cases pin-order pin-order-cases eco-sdc-cases eco-timing antenna-strict-rev-b \
	  NUM_CORES=$(SIGNOFF_CORES); \
	  echo $$? > $(BUILD)/checks_rev_b.status
	@$(call signoff_time,revision B checks end)
	test "$$(cat $(BUILD)/signoff_rev_b.status)$$(cat $(BUILD)/checks_rev_b.status)" = 00

# OWN CHECKS ON THE NETLISTS
scan-flush scan-flush-cases: $(if $(VXU_FLOW_DONE),,place-repair)
four-state four-state-cases: synth
four-state-routed four-state-routed-cases: $(FLOW_BUILT)

# CONTINUOUS INTEGRATION
ci: mutants report-placement early check-floorplan scan-flush scan-flush-cases four-state four-state-cases \
  macro-diodes-cases antenna-strict-cases

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi $(BUILD)/checks $(BUILD)/handoff $(BUILD)/eco
