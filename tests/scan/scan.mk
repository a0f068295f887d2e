# scan shift simulation of the stitched netlists
SCAN_DIR = build/scan
SCAN_THREADS ?= 2
SCAN_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_PART_ODB ?= $(firstword $(wildcard $(addprefix $(PART_DIR)/,6_final.odb 8_route.odb 7_groute.odb 6_cts.odb)) \
                   $(PART_DIR)/5_3_place.odb)
SCAN_TOP_ODB ?= $(firstword $(wildcard $(addprefix $(TOP_DIR)/,6_final.odb 8_route.odb 7_groute.odb 6_cts.odb \
                  5_groute.odb)) $(TOP_DIR)/4_place.odb)
SCAN_PART_NETLIST ?= $(SCAN_DIR)/cal_partition.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/grysbok_cal.v
SCAN_PART_CHAINS ?= $(PART_DIR)/scan_chains.tsv
SCAN_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.tsv
SCAN_PLUSARGS ?=
SCAN_RUN = SCAN_LIBERTY=$(SCAN_LIBERTY) SCAN_THREADS=$(SCAN_THREADS) bash tests/scan/run_scan.sh
SCAN_CASE_RTL = rtl/common/cal_clock_gate.sv rtl/common/cal_clock_mux.sv rtl/common/cal_nonscan_flop.sv \
                rtl/common/cal_reset_sync.sv rtl/common/cal_sync2.sv rtl/top/cal_shift_clock_gen.sv \
                tests/cases/scan/case_partition.sv tests/cases/scan/case_top.sv

# Netlists are written from the databases on every run, and replaced only when they differ, so that the
# simulator is rebuilt only for a changed netlist. The databases are not make prerequisites, so that this
# check never starts a flow stage.
define scan_netlist
	@mkdir -p $(SCAN_DIR)
	@test -f $(1) || { echo "scan: FAIL, $(1) missing"; exit 1; }
	SCAN_ODB=$(1) SCAN_VERILOG=$(2).new openroad -no_init -threads $(SCAN_THREADS) -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/$(notdir $(2)).log 2>&1 || { tail $(SCAN_DIR)/$(notdir $(2)).log; exit 1; }
	@cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)
endef

.PHONY: scan-shift scan-shift-partition scan-shift-case scan-shift-bad scan-netlist-partition scan-netlist-top

scan-netlist-partition:
	$(call scan_netlist,$(SCAN_PART_ODB),$(SCAN_PART_NETLIST))

scan-netlist-top: scan-netlist-partition
	$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_TOP_NETLIST))

# all sixteen chains of the block, through the partitions
scan-shift: scan-netlist-top
	SCAN_ACTIVITY=$(SCAN_DIR)/grysbok_cal_shift.saif $(SCAN_RUN) $(SCAN_DIR)/grysbok_cal grysbok_cal clk_core \
	  $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) -- $(SCAN_PLUSARGS)

# the partition alone, on one shift clock
scan-shift-partition: scan-netlist-partition
	SCAN_ACTIVITY=$(SCAN_DIR)/cal_partition_shift.saif $(SCAN_RUN) $(SCAN_DIR)/cal_partition cal_partition clk \
	  $(SCAN_PART_CHAINS) - $(SCAN_PART_NETLIST) -- $(SCAN_PLUSARGS)

# small block with the real shift clock generator, clock muxes and reset bypasses
SCAN_CASE_DIR = $(SCAN_DIR)/case
$(SCAN_CASE_DIR)/case_synth.v: $(SCAN_CASE_RTL) tests/cases/scan/case_synth.tcl
	@mkdir -p $(SCAN_CASE_DIR)
	SCAN_LIBERTY=$(SCAN_LIBERTY) CASE_RTL="$(SCAN_CASE_RTL)" CASE_NETLIST=$@ \
	  yosys -q -l $(SCAN_CASE_DIR)/synth.log -c tests/cases/scan/case_synth.tcl
$(SCAN_CASE_DIR)/%/netlist.v: $(SCAN_CASE_DIR)/case_synth.v tests/cases/scan/stitch_case.tcl flow/scripts/scan_chains.tcl
	@mkdir -p $(@D)
	CASE_DIR=$(@D) CASE_CROSSING=$* CASE_NETLIST=$< openroad -no_init -threads 1 -exit tests/cases/scan/stitch_case.tcl \
	  > $(@D)/stitch.log 2>&1 || { tail $(@D)/stitch.log; exit 1; }

scan-shift-case: $(SCAN_CASE_DIR)/forward/netlist.v
	$(SCAN_RUN) $(SCAN_DIR)/case_forward scan_case_top clk_core $(SCAN_CASE_DIR)/forward/top_chains.tsv \
	  $(SCAN_CASE_DIR)/forward/partition_chains.tsv $< -- $(SCAN_PLUSARGS)

# Each bad chain must end in scan_out mismatches (exit 3), not in a build or parse failure, and a tester that
# changes scan_en with clk_core running, or holds it for one edge only, must stop the simulation on the protocol
# check.
scan-shift-bad: $(SCAN_CASE_DIR)/forward/netlist.v $(SCAN_CASE_DIR)/reversed/netlist.v
	status=0; $(SCAN_RUN) $(SCAN_DIR)/case_reversed scan_case_top clk_core $(SCAN_CASE_DIR)/reversed/top_chains.tsv \
	  $(SCAN_CASE_DIR)/reversed/partition_chains.tsv $(SCAN_CASE_DIR)/reversed/netlist.v || status=$$?; \
	if [ $$status -ne 3 ]; then echo "scan: the reversed crossing was not caught (exit $$status)"; exit 1; fi
	status=0; $(SCAN_RUN) $(SCAN_DIR)/case_forward scan_case_top clk_core $(SCAN_CASE_DIR)/forward/top_chains.tsv \
	  $(SCAN_CASE_DIR)/forward/partition_chains.tsv $(SCAN_CASE_DIR)/forward/netlist.v \
	  -- $$(cat tests/cases/scan/phase_start_p2.args) || status=$$?; \
	if [ $$status -ne 3 ]; then echo "scan: the phase counter started at p2 was not caught (exit $$status)"; exit 1; fi
	status=0; $(SCAN_RUN) $(SCAN_DIR)/case_free_clock scan_case_top clk_core $(SCAN_CASE_DIR)/forward/top_chains.tsv \
	  $(SCAN_CASE_DIR)/forward/partition_chains.tsv $(SCAN_CASE_DIR)/forward/netlist.v \
	  -- $$(cat tests/cases/scan/free_clock.args) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN PROTOCOL: scan_en changed" $(SCAN_DIR)/case_free_clock/sim.log; then \
	  echo "scan: a scan_en change with clk_core running was not caught (exit $$status)"; exit 1; fi
	status=0; $(SCAN_RUN) $(SCAN_DIR)/case_short_hold scan_case_top clk_core $(SCAN_CASE_DIR)/forward/top_chains.tsv \
	  $(SCAN_CASE_DIR)/forward/partition_chains.tsv $(SCAN_CASE_DIR)/forward/netlist.v \
	  -- $$(cat tests/cases/scan/short_hold.args) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN PROTOCOL: rising edge" $(SCAN_DIR)/case_short_hold/sim.log; then \
	  echo "scan: a clock held for one edge only was not caught (exit $$status)"; exit 1; fi
	@echo "scan: the four bad inputs fail as they must"
