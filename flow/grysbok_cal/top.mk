# grysbok_cal
TOP_DIR = build/grysbok_cal
TOP_RTL = rtl/cal_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = $(sort $(wildcard constraints/grysbok_cal/*.sdc))
TOP_ORFS = $(TOP_DIR)/orfs/results/ihp-sg13g2/grysbok_cal/base
TOP_FLOW = flow/scripts/kit.tcl flow/grysbok_cal/top.tcl $(TOP_SDC)
TOP_VIEW_FILES = $(TOP_DIR)/views/cal_partition.lef $(TOP_DIR)/views/cal_partition_slow.lib \
                 $(TOP_DIR)/views/cal_partition_fast.lib $(TOP_DIR)/views/cal_partition_typ.lib

# The partition's views come from its most advanced database, the floorplan until it is placed.
PART_VIEW_SOURCE ?= $(firstword $(wildcard $(PART_DIR)/6_final.odb $(PART_DIR)/5_3_place.odb) $(PART_DIR)/4_pdn.odb)

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) $(OPENROAD_RUN) $(1) 2>&1 | tee $(TOP_DIR)/logs/$(2).log
endef

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-groute

# one corner a session
top-views: $(TOP_VIEW_FILES)
# The partition is built by its own targets first, so its database is hashed here and not remade.
$(TOP_DIR)/stamps/views: FORCE
	@$(STAMP) $@ $(PART_VIEW_SOURCE) flow/grysbok_cal/partition_views.tcl flow/scripts/kit.tcl
$(TOP_VIEW_FILES) &: $(TOP_DIR)/stamps/views
	@mkdir -p $(TOP_DIR)/logs
	for corner in slow fast typ; do \
	  RESULT_DIR=$(TOP_DIR) VIEW_CORNER=$$corner PARTITION_ODB=$(PART_VIEW_SOURCE) \
	    $(OPENROAD_RUN) flow/grysbok_cal/partition_views.tcl 2>&1 | tee $(TOP_DIR)/logs/views_$$corner.log; \
	done

top-synth: $(TOP_DIR)/1_synth.odb
$(TOP_DIR)/stamps/synth: $(TOP_VIEW_FILES) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(TOP_VIEW_FILES) flow/grysbok_cal/config.mk
$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/stamps/synth
	rm -rf $(TOP_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/grysbok_cal/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  NUM_CORES=$(NUM_CORES) synth
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS)/1_synth.odb $@
	RESULT_DIR=$(TOP_DIR) $(OPENROAD_RUN) flow/grysbok_cal/count_cells.tcl 2>&1 | tee $(TOP_DIR)/logs/1_cells.log

top-floorplan: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/floorplan.tcl $(TOP_FLOW)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,flow/grysbok_cal/floorplan.tcl,2_floorplan)

top-pdn: $(TOP_DIR)/3_pdn.odb
$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/pdn.tcl $(TOP_FLOW)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_stage,flow/grysbok_cal/pdn.tcl,3_pdn)

top-place: $(TOP_DIR)/4_place.odb
$(TOP_DIR)/stamps/place: $(TOP_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/place.tcl $(TOP_FLOW)
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place
	$(call top_stage,flow/grysbok_cal/place.tcl,4_place)

top-groute: $(TOP_DIR)/5_groute.odb
$(TOP_DIR)/stamps/groute: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/groute.tcl scripts/congestion_png.py scripts/layout_png.py $(TOP_FLOW)
# the congestion maps are drawn before an overflow fails the stage
$(TOP_DIR)/5_groute.odb: $(TOP_DIR)/stamps/groute
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) $(OPENROAD_RUN) flow/grysbok_cal/groute.tcl 2>&1 | tee $(TOP_DIR)/logs/5_groute.log \
	  || status=$$?; \
	python3 scripts/congestion_png.py $(TOP_DIR)/reports/5_groute_gcells.tsv $(TOP_DIR)/reports/5_groute_congestion.png \
	  $(TOP_DIR)/reports/5_groute_density.png | tee $(TOP_DIR)/reports/5_groute_maps.txt; \
	exit $${status:-0}

# layout picture of the placed top
.PHONY: top-picture
top-picture: $(TOP_DIR)/4_place.odb
	@mkdir -p $(TOP_DIR)/reports
	RESULT_DIR=$(TOP_DIR) openroad -no_init -threads 1 -exit -python flow/grysbok_cal/picture.py $< $(TOP_DIR)/reports/layout.png
