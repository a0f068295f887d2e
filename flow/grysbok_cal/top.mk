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

# The top's stages run at a fixed thread count, because results depend on it.
TOP_THREADS = 12
TOP_RUN = openroad -no_init -threads $(TOP_THREADS) -exit
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) $(TOP_RUN) $(1) 2>&1 | tee $(TOP_DIR)/logs/$(2).log
endef

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-antenna top-eco top-eco2 top-eco3 top-eco4 top-final

# one corner a session
top-views: $(TOP_VIEW_FILES)
# The partition is built by its own targets first, so its database is hashed here and not remade.
$(TOP_DIR)/stamps/views: FORCE
	@$(STAMP) $@ $(PART_VIEW_SOURCE) flow/grysbok_cal/partition_views.tcl flow/scripts/kit.tcl
$(TOP_VIEW_FILES) &: $(TOP_DIR)/stamps/views
	@mkdir -p $(TOP_DIR)/logs
	for corner in slow fast typ; do \
	  RESULT_DIR=$(TOP_DIR) VIEW_CORNER=$$corner PARTITION_ODB=$(PART_VIEW_SOURCE) \
	    $(TOP_RUN) flow/grysbok_cal/partition_views.tcl 2>&1 | tee $(TOP_DIR)/logs/views_$$corner.log; \
	done

top-synth: $(TOP_DIR)/1_synth.odb
$(TOP_DIR)/stamps/synth: $(TOP_VIEW_FILES) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(TOP_VIEW_FILES) flow/grysbok_cal/config.mk
$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/stamps/synth
	rm -rf $(TOP_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/grysbok_cal/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  NUM_CORES=$(TOP_THREADS) synth
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS)/1_synth.odb $@
	RESULT_DIR=$(TOP_DIR) $(TOP_RUN) flow/grysbok_cal/count_cells.tcl 2>&1 | tee $(TOP_DIR)/logs/1_cells.log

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
	@$(STAMP) $@ $< flow/grysbok_cal/place.tcl flow/scripts/scan_chains.tcl $(TOP_FLOW)
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place
	$(call top_stage,flow/grysbok_cal/place.tcl,4_place)

top-cts: $(TOP_DIR)/5_cts.odb
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/cts.tcl flow/grysbok_cal/hold.tcl flow/scripts/clock_tree.tcl \
	  flow/grysbok_cal/regions.tcl flow/grysbok_cal/test_clocks.tcl $(TOP_FLOW)
# the test-mode clocks are balanced under the shift constraints, and hold is repaired in the flow's mode,
# shift and capture, at the fast and then the slow corner, each in a session of its own
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,flow/grysbok_cal/cts.tcl,5_1_tree)
	$(call top_stage,flow/grysbok_cal/test_clocks.tcl,5_1_test)
	for mode in flow shift capture; do \
	  for corner in fast slow; do \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner RESULT_DIR=$(TOP_DIR) $(TOP_RUN) flow/grysbok_cal/hold.tcl 2>&1 \
	      | tee $(TOP_DIR)/logs/5_2_hold_$${mode}_$$corner.log; \
	  done; \
	done

top-groute: $(TOP_DIR)/6_groute.odb
$(TOP_DIR)/stamps/groute: $(TOP_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/groute.tcl flow/grysbok_cal/regions.tcl scripts/congestion_png.py $(TOP_FLOW)
# the congestion maps are drawn before an overflow fails the stage
$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/stamps/groute
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) $(TOP_RUN) flow/grysbok_cal/groute.tcl 2>&1 | tee $(TOP_DIR)/logs/6_groute.log \
	  || status=$$?; \
	python3 scripts/congestion_png.py $(TOP_DIR)/reports/6_groute_gcells.tsv $(TOP_DIR)/reports/6_groute_congestion.png \
	  $(TOP_DIR)/reports/6_groute_density.png | tee $(TOP_DIR)/reports/6_groute_maps.txt; \
	exit $${status:-0}

top-route: $(TOP_DIR)/7_route.odb
$(TOP_DIR)/stamps/route: $(TOP_DIR)/6_groute.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/droute.tcl flow/grysbok_cal/regions.tcl $(TOP_FLOW)
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/stamps/route
	$(call top_stage,flow/grysbok_cal/droute.tcl,7_route)

# Antenna repair as an ECO on the clean route: diodes at the pins near a rule's limit, only their nets'
# wires removed, and detailed routing again. On run top_closure_2 it took the route from 96 antenna nets to 9
# with no routing violation in 29 iterations at four threads, but the reroute sent nets of the vector dealer
# round the crowded trunk (1,480 fF and 10.5 ns of slew at slow), so the hand-off keeps the clean route.
ANTENNA_THREADS = 4
top-antenna: $(TOP_DIR)/7_antenna.odb
$(TOP_DIR)/stamps/antenna: $(TOP_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/antenna.tcl flow/scripts/eco.tcl flow/grysbok_cal/regions.tcl $(TOP_FLOW)
$(TOP_DIR)/7_antenna.odb: $(TOP_DIR)/stamps/antenna
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) openroad -no_init -threads $(ANTENNA_THREADS) -exit flow/grysbok_cal/antenna.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/7_antenna.log

# Timing ECO on the routed top (runs/top_closure_4): the route extracted as sign-off extracts it, cells on
# paths near a setup miss at slow sized up in place, hold repaired at fast in each mode on the extraction
# (one corner and one mode a session), then the changed cells legalised and the whole top routed again from a
# fresh global route (keeping the other nets' wires did not converge).
top-eco: $(TOP_DIR)/7_eco.odb
$(TOP_DIR)/stamps/eco: $(TOP_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/eco_extract.tcl flow/grysbok_cal/eco_setup.tcl flow/grysbok_cal/eco_hold.tcl \
	  flow/grysbok_cal/eco_route.tcl flow/scripts/eco.tcl flow/grysbok_cal/regions.tcl $(TOP_FLOW)
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/stamps/eco
	$(call top_stage,flow/grysbok_cal/eco_extract.tcl,7_eco_extract)
	$(call top_stage,flow/grysbok_cal/eco_setup.tcl,7_eco_setup)
	for mode in func shift capture; do \
	  ECO_MODE=$$mode RESULT_DIR=$(TOP_DIR) $(TOP_RUN) flow/grysbok_cal/eco_hold.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/7_eco_hold_$$mode.log; \
	done
	$(call top_stage,flow/grysbok_cal/eco_route.tcl,7_eco_route)

# Second timing ECO round on the first round's route (runs/top_closure_5): the route extracted again, cells
# on paths near a setup miss sized or buffered and drivers near a load limit sized at slow, hold repaired at
# fast in each mode, then only the changed cells legalised and only their nets routed again, every other wire
# kept; the spine's supply jumpers are drawn before that route (spine_jumpers.tcl).
top-eco2: $(TOP_DIR)/7_eco2.odb
$(TOP_DIR)/stamps/eco2: $(TOP_DIR)/7_eco.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/eco2_extract.tcl flow/grysbok_cal/eco2_setup.tcl flow/grysbok_cal/eco2_hold.tcl \
	  flow/grysbok_cal/eco2_route.tcl flow/grysbok_cal/spine_jumpers.tcl flow/scripts/eco.tcl flow/grysbok_cal/regions.tcl \
	  $(TOP_FLOW)
$(TOP_DIR)/7_eco2.odb: $(TOP_DIR)/stamps/eco2
	$(call top_stage,flow/grysbok_cal/eco2_extract.tcl,7_eco2_extract)
	$(call top_stage,flow/grysbok_cal/eco2_setup.tcl,7_eco2_setup)
	for mode in func shift capture; do \
	  ECO_MODE=$$mode RESULT_DIR=$(TOP_DIR) $(TOP_RUN) flow/grysbok_cal/eco2_hold.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/7_eco2_hold_$$mode.log; \
	done
	$(call top_stage,flow/grysbok_cal/eco2_route.tcl,7_eco2_route)

# Antenna ECO on the second round's route: the gate area at each pin over an antenna rule raised by sizing
# its cell or by a buffer beside it, only those cells legalised and only their nets routed again, in up to
# three rounds (eco3_antenna.tcl), at eight threads.
ECO3_THREADS = 8
top-eco3: $(TOP_DIR)/7_eco3.odb
$(TOP_DIR)/stamps/eco3: $(TOP_DIR)/7_eco2.odb FORCE
	@$(STAMP) $@ $< flow/grysbok_cal/eco3_antenna.tcl flow/scripts/eco.tcl \
	  flow/grysbok_cal/regions.tcl $(TOP_FLOW)
$(TOP_DIR)/7_eco3.odb: $(TOP_DIR)/stamps/eco3
	@mkdir -p $(TOP_DIR)/logs
	RESULT_DIR=$(TOP_DIR) openroad -no_init -threads $(ECO3_THREADS) -exit flow/grysbok_cal/eco3_antenna.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/7_eco3_antenna.log

# Antenna ECO at the partitions' inputs on the first antenna ECO's route (eco4_partition_antenna.tcl): the
# partition's input pins get, in the session, half the gate area that they reach inside the routed partition
# (partition_pin_antenna.py writes it), each pin then over a rule gets a buffer beside it, only those cells
# are legalised and only their nets routed again, in up to three rounds, at eight threads. top-final takes
# its database.
ECO4_THREADS = 8
top-eco4: $(TOP_DIR)/7_eco4.odb
$(TOP_DIR)/stamps/eco4: $(TOP_DIR)/7_eco3.odb FORCE
	@$(STAMP) $@ $< $(PART_DIR)/6_final.odb flow/grysbok_cal/eco4_partition_antenna.tcl \
	  flow/grysbok_cal/partition_pin_antenna.py flow/scripts/eco.tcl flow/grysbok_cal/regions.tcl $(TOP_FLOW)
$(TOP_DIR)/7_eco4.odb: $(TOP_DIR)/stamps/eco4
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	openroad -no_init -exit -python flow/grysbok_cal/partition_pin_antenna.py $(PART_DIR)/6_final.odb \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(TOP_DIR)/reports/7_eco4_partition_pins.tsv \
	  2>&1 | tee $(TOP_DIR)/logs/7_eco4_pins.log
	RESULT_DIR=$(TOP_DIR) openroad -no_init -threads $(ECO4_THREADS) -exit flow/grysbok_cal/eco4_partition_antenna.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/7_eco4_antenna.log

# hand-off: database, DEF, netlist, SPEF and the layout, merged with the routed partition's
TOP_LEFS = $(PART_LEFS) $(TOP_DIR)/views/cal_partition.lef
TOP_GDS = $(PART_GDS) $(PART_DIR)/6_final.gds
top-final: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/stamps/final: $(TOP_DIR)/7_eco4.odb FORCE
	@$(STAMP) $@ $< $(PART_DIR)/6_final.gds flow/grysbok_cal/final.tcl flow/grysbok_cal/report.tcl \
	  scripts/gds_merge.sh $(TOP_FLOW)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/final
	$(call top_stage,flow/grysbok_cal/final.tcl,8_final)
	for corner in slow fast; do \
	  RESULT_DIR=$(TOP_DIR) REPORT_CORNER=$$corner $(TOP_RUN) flow/grysbok_cal/report.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/8_report_$$corner.log; \
	done
	scripts/gds_merge.sh grysbok_cal $(TOP_DIR)/6_final.def $@ $(TOP_LEFS) -- $(TOP_GDS) \
	  2>&1 | tee $(TOP_DIR)/logs/8_gds.log

# layout picture of the most advanced database: the routed top once it exists, else the placed one
TOP_PICTURE_ODB ?= $(firstword $(wildcard $(TOP_DIR)/6_final.odb) $(TOP_DIR)/4_place.odb)
.PHONY: top-picture
top-picture:
	@mkdir -p $(TOP_DIR)/reports
	RESULT_DIR=$(TOP_DIR) openroad -no_init -threads 1 -exit -python flow/grysbok_cal/picture.py $(TOP_PICTURE_ODB) \
	  $(TOP_DIR)/reports/layout.png

# Release 1.1: release 1.0's routed top above on the partition of its antenna ECO (make part-antenna-eco).
# The partition's views come from that database, and its abstract carries every pin's antenna figures.
TOP_ECO_DIR = build/grysbok_cal_eco
TOP_ECO_VIEWS = $(TOP_ECO_DIR)/views/cal_partition.lef $(TOP_ECO_DIR)/views/cal_partition_slow.lib \
                $(TOP_ECO_DIR)/views/cal_partition_fast.lib $(TOP_ECO_DIR)/views/cal_partition_typ.lib
.PHONY: top-antenna-views top-antenna-eco

top-antenna-views: $(TOP_ECO_VIEWS)
$(TOP_ECO_DIR)/stamps/views: $(PART_ECO_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(PART_ECO_DIR)/6_final.odb flow/grysbok_cal/partition_views.tcl flow/scripts/kit.tcl \
	  flow/views/pin_antenna.py
$(TOP_ECO_VIEWS) &: $(TOP_ECO_DIR)/stamps/views
	@mkdir -p $(TOP_ECO_DIR)/logs
	for corner in slow fast typ; do \
	  RESULT_DIR=$(TOP_ECO_DIR) VIEW_CORNER=$$corner PARTITION_ODB=$(PART_ECO_DIR)/6_final.odb \
	    $(TOP_RUN) flow/grysbok_cal/partition_views.tcl 2>&1 | tee $(TOP_ECO_DIR)/logs/views_$$corner.log; \
	done
	mv $(TOP_ECO_DIR)/views/cal_partition.lef $(TOP_ECO_DIR)/views/cal_partition_abstract.lef
	openroad -python -no_init -exit flow/views/pin_antenna.py --odb $(PART_ECO_DIR)/6_final.odb \
	  --lef $(TOP_ECO_DIR)/views/cal_partition_abstract.lef --out $(TOP_ECO_DIR)/views/cal_partition.lef \
	  2>&1 | tee $(TOP_ECO_DIR)/logs/pin_antenna.log

# The partition master of the routed top takes the new abstract's antenna figures in place of the share
# that top-eco4 gave it in its session, and the router's check runs on them. The layout is merged with the
# partition's new layout.
top-antenna-eco: $(TOP_ECO_DIR)/6_final.gds
$(TOP_ECO_DIR)/stamps/eco: $(TOP_DIR)/6_final.gds $(TOP_ECO_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/6_final.odb $(TOP_ECO_VIEWS) $(PART_ECO_DIR)/6_final.gds \
	  flow/grysbok_cal/eco5_partition_antenna.py flow/grysbok_cal/eco5_final.tcl scripts/gds_merge.sh $(TOP_FLOW)
$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_DIR)/stamps/eco
	@mkdir -p $(TOP_ECO_DIR)/logs
	openroad -python -no_init -exit flow/grysbok_cal/eco5_partition_antenna.py $(TOP_DIR)/6_final.odb \
	  $(TOP_ECO_DIR)/views/cal_partition.lef $(TOP_ECO_DIR)/7_eco5.odb 2>&1 | tee $(TOP_ECO_DIR)/logs/7_eco5.log
	RESULT_DIR=$(TOP_ECO_DIR) $(TOP_RUN) flow/grysbok_cal/eco5_final.tcl 2>&1 | tee $(TOP_ECO_DIR)/logs/8_final.log
	scripts/gds_merge.sh grysbok_cal $(TOP_ECO_DIR)/6_final.def $@ $(PART_LEFS) $(TOP_ECO_DIR)/views/cal_partition.lef \
	  -- $(PART_GDS) $(PART_ECO_DIR)/6_final.gds 2>&1 | tee $(TOP_ECO_DIR)/logs/8_gds.log
