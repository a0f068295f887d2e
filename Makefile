SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
OPENROAD_RUN = openroad -no_init -threads $(NUM_CORES) -exit
STAMP = python3 scripts/stamp.py

# A stage reruns when the content of its inputs changes: each stamp is rewritten only when their hash does.
.PHONY: FORCE
FORCE:

# cal_partition
PART_DIR = build/cal_partition
PART_RTL = rtl/cal_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PART_ORFS = $(PART_DIR)/orfs/results/ihp-sg13g2/cal_partition/base
PART_FLOW = flow/scripts/kit.tcl flow/cal_partition/partition.tcl constraints/common/derates.sdc \
            $(addprefix constraints/cal_partition/,flow.sdc clock.sdc ports.sdc)

# The partition's stages run at a fixed thread count, because results depend on it.
PART_THREADS = 8
PART_OPENROAD = RESULT_DIR=$(PART_DIR) openroad -no_init -threads $(PART_THREADS) -exit
define part_stage
	@mkdir -p $(PART_DIR)/logs
	$(PART_OPENROAD) $(1) 2>&1 | tee $(PART_DIR)/logs/$(2).log
endef

.PHONY: part-synth part-scan part-floorplan part-pdn part-place part-timing part-image part-early

part-synth: $(PART_DIR)/1_synth.odb
$(PART_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ $(PART_RTL) flow/cal_partition/config.mk flow/cal_partition/canonicalize.tcl
$(PART_DIR)/1_synth.odb: $(PART_DIR)/stamps/synth
	rm -rf $(PART_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/cal_partition/config.mk WORK_HOME=$(PART_DIR)/orfs \
	  NUM_CORES=$(NUM_CORES) synth
	cp $(PART_ORFS)/1_2_yosys.v $(PART_DIR)/1_synth.v
	cp $(PART_ORFS)/1_synth.odb $@

part-scan: $(PART_DIR)/2_scan.odb
$(PART_DIR)/stamps/scan: $(PART_DIR)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/scan.tcl $(PART_FLOW)
$(PART_DIR)/2_scan.odb: $(PART_DIR)/stamps/scan
	$(call part_stage,flow/cal_partition/scan.tcl,2_scan)

part-floorplan: $(PART_DIR)/3_floorplan.odb
$(PART_DIR)/stamps/floorplan: $(PART_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/floorplan.tcl $(PART_FLOW)
$(PART_DIR)/3_floorplan.odb: $(PART_DIR)/stamps/floorplan
	$(call part_stage,flow/cal_partition/floorplan.tcl,3_floorplan)

part-pdn: $(PART_DIR)/4_pdn.odb
$(PART_DIR)/stamps/pdn: $(PART_DIR)/3_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/pdn.tcl $(PART_FLOW)
$(PART_DIR)/4_pdn.odb: $(PART_DIR)/stamps/pdn
	$(call part_stage,flow/cal_partition/pdn.tcl,4_pdn)

part-place: $(PART_DIR)/5_3_place.odb
$(PART_DIR)/stamps/place: $(PART_DIR)/4_pdn.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/place.tcl flow/scripts/scan_chains.tcl $(PART_FLOW)
$(PART_DIR)/5_3_place.odb: $(PART_DIR)/stamps/place
	$(call part_stage,flow/cal_partition/place.tcl,5_place)

.PHONY: part-cts part-groute part-route part-final part-gds
part-cts: $(PART_DIR)/6_cts.odb
$(PART_DIR)/stamps/cts: $(PART_DIR)/5_3_place.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/cts.tcl flow/scripts/clock_tree.tcl $(PART_FLOW)
$(PART_DIR)/6_cts.odb: $(PART_DIR)/stamps/cts
	$(call part_stage,flow/cal_partition/cts.tcl,6_cts)

part-groute: $(PART_DIR)/7_groute.odb
$(PART_DIR)/stamps/groute: $(PART_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/groute.tcl scripts/congestion_png.py scripts/layout_png.py $(PART_FLOW)
$(PART_DIR)/7_groute.odb: $(PART_DIR)/stamps/groute
	$(call part_stage,flow/cal_partition/groute.tcl,7_groute)
	python3 scripts/congestion_png.py $(PART_DIR)/reports/7_gcells.tsv $(PART_DIR)/reports/7_congestion.png \
	  $(PART_DIR)/reports/7_density.png | tee $(PART_DIR)/reports/7_maps.txt

part-route: $(PART_DIR)/8_route.odb
$(PART_DIR)/stamps/route: $(PART_DIR)/7_groute.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/droute.tcl $(PART_FLOW)
$(PART_DIR)/8_route.odb: $(PART_DIR)/stamps/route
	$(call part_stage,flow/cal_partition/droute.tcl,8_route)

# hand-off: database, DEF, netlist, SPEF and the merged layout
PART_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PART_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# ECO on the routed database, repaired on extracted parasitics
.PHONY: part-eco
part-eco: $(PART_DIR)/9_eco.odb
$(PART_DIR)/stamps/eco: $(PART_DIR)/8_route.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/eco.tcl flow/scripts/eco.tcl flow/scripts/extract.tcl \
	  flow/scripts/report_extracted.tcl $(PART_FLOW)
$(PART_DIR)/9_eco.odb: $(PART_DIR)/stamps/eco
	@mkdir -p $(PART_DIR)/logs
	EXTRACT_ODB=$(PART_DIR)/8_route.odb EXTRACT_PREFIX=$(PART_DIR)/9_eco_before $(PART_OPENROAD) \
	  flow/scripts/extract.tcl 2>&1 | tee $(PART_DIR)/logs/9_extract_before.log
	$(call part_stage,flow/cal_partition/eco.tcl,9_eco)
	EXTRACT_ODB=$@ EXTRACT_PREFIX=$(PART_DIR)/9_eco_after $(PART_OPENROAD) \
	  flow/scripts/extract.tcl 2>&1 | tee $(PART_DIR)/logs/9_extract_after.log
	REPORT_ODB=$@ REPORT_PREFIX=$(PART_DIR)/9_eco_after REPORT_FILE=$(PART_DIR)/reports/9_eco_after.rpt \
	  REPORT_SDC=constraints/cal_partition/flow.sdc $(PART_OPENROAD) flow/scripts/report_extracted.tcl \
	  2>&1 | tee $(PART_DIR)/logs/9_report_after.log

# Second ECO round on the first round's extraction: drivers of nets near their slew or capacitance limit
# sized up, registers whose clock wire crosses the upper SRAM row split onto a buffer beside them.
.PHONY: part-eco2
part-eco2: $(PART_DIR)/9_eco_round2.odb
$(PART_DIR)/stamps/eco2: $(PART_DIR)/9_eco.odb FORCE
	@$(STAMP) $@ $< $(PART_DIR)/9_eco_after_slow.spef $(PART_DIR)/9_eco_after_fast.spef \
	  flow/cal_partition/eco_round2.tcl flow/scripts/eco.tcl $(PART_FLOW)
$(PART_DIR)/9_eco_round2.odb: $(PART_DIR)/stamps/eco2
	$(call part_stage,flow/cal_partition/eco_round2.tcl,9_eco_round2)

part-final: $(PART_DIR)/6_final.gds
$(PART_DIR)/stamps/final: $(PART_DIR)/9_eco_round2.odb FORCE
	@$(STAMP) $@ $< flow/cal_partition/final.tcl scripts/gds_merge.sh $(PART_FLOW)
$(PART_DIR)/6_final.gds: $(PART_DIR)/stamps/final
	$(call part_stage,flow/cal_partition/final.tcl,10_final)
	scripts/gds_merge.sh cal_partition $(PART_DIR)/6_final.def $@ $(PART_LEFS) -- $(PART_GDS) \
	  2>&1 | tee $(PART_DIR)/logs/9_gds.log

# Release 1.1: metal-only antenna ECO on the hand-off above, which stays as it is. Six nets are routed
# again; the partition's sign-off run of this release reads this folder.
PART_ECO_DIR = build/cal_partition_eco
.PHONY: part-antenna-eco
part-antenna-eco: $(PART_ECO_DIR)/6_final.gds
$(PART_ECO_DIR)/stamps/eco: $(PART_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(PART_DIR)/6_final.odb flow/cal_partition/eco_antenna.tcl flow/scripts/kit.tcl flow/scripts/eco.tcl scripts/gds_merge.sh
$(PART_ECO_DIR)/6_final.gds: $(PART_ECO_DIR)/stamps/eco
	@mkdir -p $(PART_ECO_DIR)/logs
	RESULT_DIR=$(PART_ECO_DIR) START_ODB=$(PART_DIR)/6_final.odb openroad -no_init -threads $(PART_THREADS) -exit \
	  flow/cal_partition/eco_antenna.tcl 2>&1 | tee $(PART_ECO_DIR)/logs/eco_antenna.log
	scripts/gds_merge.sh cal_partition $(PART_ECO_DIR)/6_final.def $@ $(PART_LEFS) -- $(PART_GDS) \
	  2>&1 | tee $(PART_ECO_DIR)/logs/gds.log

# placed timing at both corners, the layout picture and the early sign-off of the placed partition
part-timing: $(PART_DIR)/5_3_place.odb
	@mkdir -p $(PART_DIR)/logs
	RESULT_DIR=$(PART_DIR) REPORT_ODB=5_3_place.odb REPORT_SDC=constraints/cal_partition/flow.sdc \
	  $(OPENROAD_RUN) flow/scripts/report_placed.tcl 2>&1 | tee $(PART_DIR)/logs/5_timing.log

part-image: $(PART_DIR)/5_3_place.odb
	RESULT_DIR=$(PART_DIR) IMAGE_ODB=5_3_place.odb $(OPENROAD_RUN) flow/scripts/layout_boxes.tcl
	python3 scripts/layout_png.py $(PART_DIR)/reports/5_3_place_boxes.tsv $(PART_DIR)/reports/5_3_place.png \
	  $(PART_DIR)/reports/5_3_place_density.png

# constraints on the placed partition: no unconstrained endpoint but unstitched scan inputs, no unmatched name
part-check: $(PART_DIR)/5_3_place.odb
	@mkdir -p $(PART_DIR)/logs
	RESULT_DIR=$(PART_DIR) $(OPENROAD_RUN) flow/cal_partition/check.tcl 2>&1 | tee $(PART_DIR)/logs/5_check.log
	python3 scripts/check_constraints_log.py $(PART_DIR)/logs/5_check.log

part-early: $(PART_DIR)/5_3_place.odb
	signoff run signoff/cal_partition.toml --early $< --out build/signoff_early_part

# checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# the block bench on the RTL from random starts, seeds 4 to 16, and once on the gates that reset closed
.PHONY: random-starts random-starts-bad
random-starts:
	bash tests/random_starts/run.sh 4 16
random-starts-bad:
	! bash tests/random_starts/run.sh 4 16 tests/cases/random_starts/gates_closed_in_reset.patch

# both levels from the sources to GDS, their sign-off runs and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

include flow/grysbok_cal/top.mk
include scripts/views.mk

# netlist simulations, scan shift simulation and the project's own physical checks
-include tests/netlist/netlist.mk
-include tests/scan/scan.mk
-include tests/scan/chains.mk
-include scripts/checks.mk
