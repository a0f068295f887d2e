# hand-off views of both levels
VIEWS_DIR = build/views
VIEWS_RUN = $(OPENROAD_RUN)
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift capture bist
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEWS_LOGS = $(VIEWS_DIR)/logs

.PHONY: views views-partition views-top
views: views-partition views-top

# The levels reach their hand-off through part-antenna-eco and top-antenna-eco (release 1.1) first, so
# their files are hashed here and not remade.
VIEWS_PART_SRC ?= $(PART_ECO_DIR)
VIEWS_TOP_SRC ?= $(TOP_ECO_DIR)

# cal_partition
VIEWS_PART = $(VIEWS_DIR)/cal_partition
VIEWS_PART_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/cal_partition_$(corner).spef)
VIEWS_PART_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/cal_partition_$(corner).lib)
VIEWS_PART_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_PART)/cal_partition_$(mode).sdc)
VIEWS_PART_FILES = $(VIEWS_PART)/cal_partition.gds $(VIEWS_PART)/cal_partition.v $(VIEWS_PART)/cal_partition.lef \
                   $(VIEWS_PART_SPEF) $(VIEWS_PART_LIBS) $(VIEWS_PART_SDC)
VIEWS_PART_ENV = VIEW_LEVEL=cal_partition VIEW_DIR=$(VIEWS_PART) VIEW_ODB=$(VIEWS_PART_SRC)/6_final.odb
VIEWS_PART_CONSTRAINTS = signoff/cal_partition.design.toml constraints/common/derates.sdc \
                         $(sort $(wildcard constraints/cal_partition/*.sdc))

views-partition: $(VIEWS_PART)/index.txt

$(VIEWS_STAMPS)/cal_partition_layout: FORCE
	@$(STAMP) $@ $(VIEWS_PART_SRC)/6_final.gds $(VIEWS_PART_SRC)/6_final.v
$(VIEWS_PART)/cal_partition.gds $(VIEWS_PART)/cal_partition.v &: $(VIEWS_STAMPS)/cal_partition_layout
	@mkdir -p $(VIEWS_PART)
	cp $(VIEWS_PART_SRC)/6_final.gds $(VIEWS_PART)/cal_partition.gds
	cp $(VIEWS_PART_SRC)/6_final.v $(VIEWS_PART)/cal_partition.v

# the abstract, then every pin's antenna figures from the routed database
$(VIEWS_STAMPS)/cal_partition_abstract: FORCE
	@$(STAMP) $@ $(VIEWS_PART_SRC)/6_final.odb flow/views/abstract.tcl flow/views/pin_antenna.py
$(VIEWS_PART)/cal_partition.lef: $(VIEWS_STAMPS)/cal_partition_abstract
	@mkdir -p $(VIEWS_PART) $(VIEWS_LOGS)
	VIEW_ODB=$(VIEWS_PART_SRC)/6_final.odb VIEW_LEF=$(VIEWS_LOGS)/cal_partition_abstract.lef $(VIEWS_RUN) \
	  flow/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/cal_partition_abstract.log
	openroad -python -no_init -exit flow/views/pin_antenna.py --odb $(VIEWS_PART_SRC)/6_final.odb \
	  --lef $(VIEWS_LOGS)/cal_partition_abstract.lef --out $@ 2>&1 | tee -a $(VIEWS_LOGS)/cal_partition_abstract.log

$(VIEWS_STAMPS)/cal_partition_parasitics: FORCE
	@$(STAMP) $@ $(VIEWS_PART_SRC)/6_final.odb flow/views/extract.tcl flow/scripts/eco.tcl
$(VIEWS_PART_SPEF) &: $(VIEWS_STAMPS)/cal_partition_parasitics
	@mkdir -p $(VIEWS_PART) $(VIEWS_LOGS)
	VIEW_ODB=$(VIEWS_PART_SRC)/6_final.odb VIEW_PREFIX=$(VIEWS_PART)/cal_partition $(VIEWS_RUN) flow/views/extract.tcl \
	  2>&1 | tee $(VIEWS_LOGS)/cal_partition_parasitics.log

# one corner a session
$(VIEWS_STAMPS)/cal_partition_models: $(VIEWS_PART_SPEF) FORCE
	@$(STAMP) $@ $(VIEWS_PART_SRC)/6_final.odb $(VIEWS_PART_SPEF) flow/views/timing_model.tcl flow/scripts/kit.tcl
$(VIEWS_PART_LIBS) &: $(VIEWS_STAMPS)/cal_partition_models
	@mkdir -p $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_PART_ENV) VIEW_CORNER=$$corner $(VIEWS_RUN) flow/views/timing_model.tcl \
	    2>&1 | tee $(VIEWS_LOGS)/cal_partition_model_$$corner.log; \
	done

# one mode a session
$(VIEWS_STAMPS)/cal_partition_constraints: $(VIEWS_PART_SPEF) FORCE
	@$(STAMP) $@ $(VIEWS_PART_SRC)/6_final.odb $(VIEWS_PART_SPEF) $(VIEWS_PART_CONSTRAINTS) flow/views/sdc.tcl \
	  flow/views/modes.py flow/scripts/kit.tcl flow/scripts/eco.tcl
$(VIEWS_PART_SDC) &: $(VIEWS_STAMPS)/cal_partition_constraints
	@mkdir -p $(VIEWS_LOGS)
	modes=$$(python3 flow/views/modes.py signoff/cal_partition.design.toml); \
	if [ "$$modes" != "$(VIEWS_MODES)" ]; then echo "views: signoff/cal_partition.design.toml has modes $$modes"; exit 1; fi
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_PART_ENV) VIEW_MODE=$$mode VIEW_CONFIG=signoff/cal_partition.design.toml $(VIEWS_RUN) flow/views/sdc.tcl \
	    2>&1 | tee $(VIEWS_LOGS)/cal_partition_sdc_$$mode.log; \
	done

$(VIEWS_STAMPS)/cal_partition_index: FORCE
	@$(STAMP) $@ flow/views/index.py flow/views/modes.py signoff/cal_partition.design.toml
$(VIEWS_PART)/index.txt: $(VIEWS_PART_FILES) $(VIEWS_STAMPS)/cal_partition_index
	python3 flow/views/index.py --level cal_partition --dir $(VIEWS_PART) --odb $(VIEWS_PART_SRC)/6_final.odb \
	  --gds $(VIEWS_PART_SRC)/6_final.gds --netlist $(VIEWS_PART_SRC)/6_final.v --config signoff/cal_partition.design.toml \
	  --corners $(VIEWS_CORNERS)

# grysbok_cal, timed through the partition's own models
VIEWS_TOP = $(VIEWS_DIR)/grysbok_cal
VIEWS_TOP_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/grysbok_cal_$(corner).spef)
VIEWS_TOP_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/grysbok_cal_$(corner).lib)
VIEWS_TOP_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/grysbok_cal_$(mode).sdc)
VIEWS_TOP_FILES = $(VIEWS_TOP)/grysbok_cal.gds $(VIEWS_TOP)/grysbok_cal.v $(VIEWS_TOP)/grysbok_cal.lef \
                  $(VIEWS_TOP_SPEF) $(VIEWS_TOP_LIBS) $(VIEWS_TOP_SDC)
VIEWS_TOP_ENV = VIEW_LEVEL=grysbok_cal VIEW_DIR=$(VIEWS_TOP) VIEW_ODB=$(VIEWS_TOP_SRC)/6_final.odb PARTITION_VIEW_DIR=$(VIEWS_PART)
VIEWS_TOP_CONSTRAINTS = signoff/grysbok_cal.design.toml $(TOP_SDC)

views-top: $(VIEWS_TOP)/index.txt

$(VIEWS_STAMPS)/grysbok_cal_layout: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_SRC)/6_final.gds $(VIEWS_TOP_SRC)/6_final.v
$(VIEWS_TOP)/grysbok_cal.gds $(VIEWS_TOP)/grysbok_cal.v &: $(VIEWS_STAMPS)/grysbok_cal_layout
	@mkdir -p $(VIEWS_TOP)
	cp $(VIEWS_TOP_SRC)/6_final.gds $(VIEWS_TOP)/grysbok_cal.gds
	cp $(VIEWS_TOP_SRC)/6_final.v $(VIEWS_TOP)/grysbok_cal.v

# The partitions' pins on the block's nets add the figures of the partition's own abstract.
$(VIEWS_STAMPS)/grysbok_cal_abstract: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_SRC)/6_final.odb $(VIEWS_PART)/cal_partition.lef flow/views/abstract.tcl \
	  flow/views/pin_antenna.py
$(VIEWS_TOP)/grysbok_cal.lef: $(VIEWS_STAMPS)/grysbok_cal_abstract $(VIEWS_PART)/cal_partition.lef
	@mkdir -p $(VIEWS_TOP) $(VIEWS_LOGS)
	VIEW_ODB=$(VIEWS_TOP_SRC)/6_final.odb VIEW_LEF=$(VIEWS_LOGS)/grysbok_cal_abstract.lef $(VIEWS_RUN) \
	  flow/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/grysbok_cal_abstract.log
	openroad -python -no_init -exit flow/views/pin_antenna.py --odb $(VIEWS_TOP_SRC)/6_final.odb \
	  --lef $(VIEWS_LOGS)/grysbok_cal_abstract.lef --block-lef $(VIEWS_PART)/cal_partition.lef --out $@ \
	  2>&1 | tee -a $(VIEWS_LOGS)/grysbok_cal_abstract.log

$(VIEWS_STAMPS)/grysbok_cal_parasitics: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_SRC)/6_final.odb flow/views/extract.tcl flow/scripts/eco.tcl
$(VIEWS_TOP_SPEF) &: $(VIEWS_STAMPS)/grysbok_cal_parasitics
	@mkdir -p $(VIEWS_TOP) $(VIEWS_LOGS)
	VIEW_ODB=$(VIEWS_TOP_SRC)/6_final.odb VIEW_PREFIX=$(VIEWS_TOP)/grysbok_cal $(VIEWS_RUN) flow/views/extract.tcl \
	  2>&1 | tee $(VIEWS_LOGS)/grysbok_cal_parasitics.log

$(VIEWS_STAMPS)/grysbok_cal_models: $(VIEWS_TOP_SPEF) $(VIEWS_PART_LIBS) FORCE
	@$(STAMP) $@ $(VIEWS_TOP_SRC)/6_final.odb $(VIEWS_TOP_SPEF) $(VIEWS_PART_LIBS) flow/views/timing_model.tcl \
	  flow/scripts/kit.tcl
$(VIEWS_TOP_LIBS) &: $(VIEWS_STAMPS)/grysbok_cal_models
	@mkdir -p $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_TOP_ENV) VIEW_CORNER=$$corner $(VIEWS_RUN) flow/views/timing_model.tcl \
	    2>&1 | tee $(VIEWS_LOGS)/grysbok_cal_model_$$corner.log; \
	done

$(VIEWS_STAMPS)/grysbok_cal_constraints: $(VIEWS_TOP_SPEF) $(VIEWS_PART_LIBS) FORCE
	@$(STAMP) $@ $(VIEWS_TOP_SRC)/6_final.odb $(VIEWS_TOP_SPEF) $(VIEWS_PART_LIBS) $(VIEWS_TOP_CONSTRAINTS) \
	  flow/views/sdc.tcl flow/views/modes.py flow/scripts/kit.tcl flow/scripts/eco.tcl
$(VIEWS_TOP_SDC) &: $(VIEWS_STAMPS)/grysbok_cal_constraints
	@mkdir -p $(VIEWS_LOGS)
	modes=$$(python3 flow/views/modes.py signoff/grysbok_cal.design.toml); \
	if [ "$$modes" != "$(VIEWS_MODES)" ]; then echo "views: signoff/grysbok_cal.design.toml has modes $$modes"; exit 1; fi
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_TOP_ENV) VIEW_MODE=$$mode VIEW_CONFIG=signoff/grysbok_cal.design.toml $(VIEWS_RUN) flow/views/sdc.tcl \
	    2>&1 | tee $(VIEWS_LOGS)/grysbok_cal_sdc_$$mode.log; \
	done

$(VIEWS_STAMPS)/grysbok_cal_index: FORCE
	@$(STAMP) $@ flow/views/index.py flow/views/modes.py signoff/grysbok_cal.design.toml $(TOP_ECO_DIR)/views/cal_partition.lef
$(VIEWS_TOP)/index.txt: $(VIEWS_TOP_FILES) $(VIEWS_PART)/cal_partition.lef $(VIEWS_STAMPS)/grysbok_cal_index
	python3 flow/views/index.py --level grysbok_cal --dir $(VIEWS_TOP) --odb $(VIEWS_TOP_SRC)/6_final.odb \
	  --gds $(VIEWS_TOP_SRC)/6_final.gds --netlist $(VIEWS_TOP_SRC)/6_final.v --config signoff/grysbok_cal.design.toml \
	  --corners $(VIEWS_CORNERS) --partition-abstract $(TOP_ECO_DIR)/views/cal_partition.lef --partition-views $(VIEWS_PART)
