BUILD ?= build
NUM_CORES ?= 8
RESULTS = $(BUILD)/flow/results/ihp-sg13g2/vxu/base
FLOORPLAN = $(RESULTS)/2_floorplan.odb
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
FINAL = $(RESULTS)/6_final.odb

.PHONY: all bench mutants model model-cases place-repair report-placement early check-floorplan ci clock-report handoff signoff clean

all: ci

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

# CLOCK TREE
# Insertion and skew over every register and macro clock pin of the routed design.
clock-report: finish
	VXU_ODB=$(FINAL) VXU_REPORT=$(BUILD)/checks/clock_tree.rpt openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

# HAND-OFF VIEWS
# GDS, netlist, LEF, pin order, SPEF, Liberty by corner and the constraints by mode.
HANDOFF = $(BUILD)/handoff
handoff: finish
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  VXU_ODB=$(FINAL) VXU_CORNER=$$corner VXU_OUT=$(HANDOFF) openroad -no_init -exit -threads $(NUM_CORES) scripts/handoff.tcl || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/vxu.gds
	cp constraints/vxu_func.sdc constraints/vxu_shift.sdc $(HANDOFF)/

# SIGN-OFF
# Everything from this checkout to GDS, the sign-off command on the routed design, and the project's own checks,
# for revision A and then for revision B, the ECO on revision A's database.
SIGNOFF_ARGS ?=
signoff: finish
	signoff run signoff/vxu.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) clock-report scan-flush four-state VXU_SCAN_DB=$(FINAL)
	$(MAKE) eco
	signoff run signoff/vxu_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) eco-count eco-count-cases pin-order pin-order-cases eco-sdc-cases eco-timing

# OWN CHECKS ON THE NETLISTS
scan-flush scan-flush-cases: place-repair
four-state four-state-cases: synth

# CONTINUOUS INTEGRATION
ci: mutants report-placement early check-floorplan scan-flush scan-flush-cases four-state four-state-cases

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi $(BUILD)/checks $(BUILD)/handoff $(BUILD)/eco
