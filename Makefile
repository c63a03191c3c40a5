BUILD ?= build
NUM_CORES ?= 8
FLOORPLAN = $(BUILD)/flow/results/ihp-sg13g2/vxu/base/2_floorplan.odb
PLACED = $(BUILD)/flow/results/ihp-sg13g2/vxu/base/3_6_place_repair_timing.odb

.PHONY: all bench mutants model place-repair report-placement early check-floorplan ci clean

all: ci

include flow/flow.mk

# FUNCTION
bench:
	signoff run signoff/vxu.toml --only lock,design,bench

mutants:
	signoff run signoff/vxu.toml --only lock,design,bench,mutants

# REPLAY MODELS
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# PLACED DESIGN
# Placed timing is judged after the flow's timing repair on the detailed placement.
place-repair: place
	$(VXU_ORFS) place_repair_timing

report-placement: place-repair
	VXU_ODB=$(PLACED) VXU_REPORT=$(BUILD)/flow/placement.rpt openroad -no_init -exit -threads $(NUM_CORES) scripts/report_placement.tcl

early: place-repair
	signoff run signoff/vxu.toml --early $(PLACED) -j $(NUM_CORES)

check-floorplan: place-repair
	VXU_PLACED_DB=$(PLACED) VXU_START_DB=$(FLOORPLAN) openroad -no_init -exit scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci: mutants report-placement early check-floorplan

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi
