# the project's own physical checks, on the sign-off runs and final databases of both levels
CHECK_DIR = build/checks
CHECK_JOBS ?= 2
CHECK_ODB = openroad -python -no_init -threads 1 -exit scripts/layout_checks.py

# sign-off output folders, each with layout/final.v, layout/final.odb and parasitics/CORNER.spef
# (release 1.1: the antenna ECOs' runs and databases)
PART_SIGNOFF ?= build/signoff/cal_partition_eco
TOP_SIGNOFF ?= build/signoff/grysbok_cal_eco

PART_FINAL_ODB ?= $(PART_ECO_DIR)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_ECO_DIR)/6_final.odb
CHANNEL_ODB ?= $(firstword $(wildcard $(TOP_FINAL_ODB)) $(TOP_DIR)/4_place.odb)

# activity of the block's scan shift simulation, and the block's instance in it
SHIFT_ACTIVITY ?= build/scan/grysbok_cal_shift.saif
SHIFT_SCOPE ?= scan_tb/u_harness/u_dut

OWN_CHECKS = flat-timing partition-shape channel-widths hold-buffers shift-ir scan-enable-timing

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)

# every check runs, and the target fails if any of them does
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# scan_en from its pin in the capture mode of each level, setup at the slow and hold at the fast corner, on the
# sign-off runs' parasitics: endpoints, worst slack and the spread of its arrival, for the scan hand-off
SCAN_ENABLE_DIR = $(CHECK_DIR)/scan_enable
scan_enable = SCAN_ENABLE_CORNER=$(3) SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_ODB=$(2) \
  SCAN_ENABLE_SPEF=$$(ls $(4)/parasitics/$(3)_*.spef | head -1) SCAN_ENABLE_SDC=constraints/$(1)/capture.sdc \
  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$(1)_$(3) $(5) openroad -no_init -threads 4 -exit scripts/scan_enable_timing.tcl \
  > $(SCAN_ENABLE_DIR)/$(1)_$(3).log 2>&1 && python3 scripts/scan_enable_timing.py $(SCAN_ENABLE_DIR)/$(1)_$(3).end $(1) $(3)

scan-enable-timing:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; for corner in slow fast; do \
	  $(call scan_enable,cal_partition,$(PART_FINAL_ODB),$${corner},$(PART_SIGNOFF),) || status=1; \
	  $(call scan_enable,grysbok_cal,$(TOP_FINAL_ODB),$${corner},$(TOP_SIGNOFF),PARTITION_LIB_DIR=$(TOP_ECO_DIR)/views) \
	    || status=1; \
	done; exit $$status

# Setup at the slow corner and hold at the slow and fast corners, in every mode, across both levels. The
# specification's clock and port targets stand in the top's mode SDCs, so every slack must be at least zero.
flat-timing:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/flat_timing.py --part $(PART_SIGNOFF) --top $(TOP_SIGNOFF) --out $(CHECK_DIR)/flat_timing \
	  --jobs $(CHECK_JOBS) 2>&1 | tee $(CHECK_DIR)/flat_timing.log

# The specification's 1.6:1 partition at 53% +- 1 point (cells and macros over the core of the final
# layout). The outline is cut to whole rows and sites, which moves the ratio by less than 0.003, so 0.01 is
# allowed.
partition-shape:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ODB) partition-shape $(PART_FINAL_ODB) 2>&1 | tee $(CHECK_DIR)/partition_shape.log | grep -v '^\['

# A gap between facing partitions that holds no register of the top is a plain channel, with room only for
# wires and repeaters, and the specification allows at most 40 um. Trunks and spine hold the top's registers.
channel-widths:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ODB) channel-widths $(CHANNEL_ODB) 2>&1 | tee $(CHECK_DIR)/channel_widths.log | grep -v '^\['

# Cells that repair_timing -hold inserts are named holdN. The specification keeps their area under 10% of
# the standard-cell area in the partition and under 8% in the top, without fill, decap or macros.
hold-buffers:
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(CHECK_ODB) hold-buffers --level partition $(PART_FINAL_ODB) 2>&1 | tee $(CHECK_DIR)/hold_partition.log \
	  | grep -v '^\[' || status=1; \
	$(CHECK_ODB) hold-buffers --level top $(TOP_FINAL_ODB) 2>&1 | tee $(CHECK_DIR)/hold_top.log | grep -v '^\[' || status=1; \
	exit $$status

# The specification's 2% at 1.25 times the shift power is 1.6% at that power, shared as 1.0% inside the
# partition and 0.6% in the top, the same shares as the sign-off limits. Each level is fed as sign-off feeds
# it: the partition over its TopMetal1 pins, the top at its six TopMetal2 taps a rail.
shift-ir:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/shift_ir.py --part $(PART_SIGNOFF) --top $(TOP_SIGNOFF) --activity $(SHIFT_ACTIVITY) \
	  --scope $(SHIFT_SCOPE) --out $(CHECK_DIR)/shift_ir --jobs $(CHECK_JOBS) 2>&1 | tee $(CHECK_DIR)/shift_ir.log

# The kit's antenna deck with a diode counted only at the layers through which it already joins the gate,
# on the layouts of both levels (about 45 minutes for the top and 10 for the partition, on one thread each).
# signoff's check reads the technology LEF's rule, which counts a diode at every layer.
STRICT_ANTENNA_GDS ?= $(TOP_ECO_DIR)/6_final.gds
STRICT_ANTENNA_PART_GDS ?= $(PART_ECO_DIR)/6_final.gds
.PHONY: strict-antenna strict-antenna-partition
strict-antenna:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/strict_antenna.py --gds $(STRICT_ANTENNA_GDS) --top grysbok_cal --out $(CHECK_DIR)/strict_antenna \
	  2>&1 | tee $(CHECK_DIR)/strict_antenna.log
strict-antenna-partition:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/strict_antenna.py --gds $(STRICT_ANTENNA_PART_GDS) --top cal_partition \
	  --out $(CHECK_DIR)/strict_antenna_partition 2>&1 | tee $(CHECK_DIR)/strict_antenna_partition.log

# Each check must fail on its bad input, and for the reason given. The flat timing and shift cases use the
# synthesized netlists and the placed partition, so they run once those exist.
BAD_DIR = $(CHECK_DIR)/bad
expect_fail = if $(1) > $(BAD_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; status=1; \
  elif ! grep -q -E '$(3)' $(BAD_DIR)/$(2).log; then echo "$(2): failed without '$(3)'"; status=1; \
  else grep -m 1 -E '$(3)' $(BAD_DIR)/$(2).log | sed 's/^/$(2): /'; fi

own-checks-bad:
	@mkdir -p $(BAD_DIR)
	@status=0; \
	$(call expect_fail,python3 scripts/flat_timing.py --synthesized $(PART_DIR)/1_synth.v $(TOP_DIR)/1_synth.v \
	  --part-spef tests/cases/checks/foreign_partition.spef --modes func --out $(BAD_DIR)/flat_timing,flat_timing,spef line); \
	$(call expect_fail,python3 scripts/flat_timing.py --part $(BAD_DIR)/no_such_run --top $(TOP_SIGNOFF) \
	  --out $(BAD_DIR)/flat_missing,flat_timing_missing,cannot run); \
	$(call expect_fail,python3 scripts/flat_timing.py --check-log tests/cases/checks/flat_timing_session.log,flat_timing_log,unexpected timer line.*NULL); \
	$(call expect_fail,$(CHECK_ODB) partition-shape tests/cases/checks/square_partition.def,partition_shape,aspect 1.0); \
	$(call expect_fail,$(CHECK_ODB) channel-widths tests/cases/checks/wide_channels.def \
	  --lef tests/cases/checks/partition_abstract.lef,channel_widths,u_part0-u_part1 plain channel 100); \
	$(call expect_fail,$(CHECK_ODB) hold-buffers tests/cases/checks/hold_heavy.def,hold_buffers,limit under 10); \
	$(call expect_fail,python3 scripts/shift_ir.py --levels partition --part-odb $(PART_DIR)/5_3_place.odb \
	  --part-activity tests/cases/checks/shift_other_scope.vcd --part-scope scan_tb/u_harness/u_dut \
	  --out $(BAD_DIR)/shift_ir,shift_ir,of pins); \
	$(call expect_fail,python3 scripts/shift_ir.py --workloads functional --part tests/cases/checks/ir_sum_over/cal_partition \
	  --top tests/cases/checks/ir_sum_over/grysbok_cal --out $(BAD_DIR)/shift_ir_sum,shift_ir_sum,functional VDD.*OVER); \
	$(call expect_fail,python3 scripts/strict_antenna.py --gds none --top grysbok_cal --out $(BAD_DIR)/strict_antenna \
	  --report tests/cases/checks/strict_antenna_one_gate.lyrdb,strict_antenna,FAIL strict-antenna: 1 gates); \
	$(call expect_fail,openroad -python -no_init -exit flow/views/pin_antenna.py --odb $(PART_FINAL_ODB) \
	  --lef tests/cases/views/pin_antenna_extra_pin.lef --out $(BAD_DIR)/pin_antenna.lef,pin_antenna,LEF pin vec_data.128. of cal_partition is not a port); \
	$(call expect_fail,python3 scripts/scan_enable_timing.py tests/cases/checks/scan_enable_no_path.end cal_partition slow,scan_enable_no_path,no path from scan_en); \
	$(call expect_fail,python3 scripts/scan_enable_timing.py tests/cases/checks/scan_enable_violated.end cal_partition slow,scan_enable_violated,setup slack -0.100); \
	exit $$status
