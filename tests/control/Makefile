RTL := ../../rtl/common/cal_sync2.sv ../../rtl/common/cal_reset_sync.sv \
       ../../rtl/top/cal_ring_node.sv ../../rtl/top/cal_bridge_ring.sv ../../rtl/top/cal_bridge_core.sv \
       ../../rtl/top/cal_tap.sv ../../rtl/top/cal_bist_seq.sv
BENCH := partition_stub.sv control_tb.sv
BUILD := ../../build/control

run: $(BUILD)/Vcontrol_tb
	$(BUILD)/Vcontrol_tb

$(BUILD)/Vcontrol_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
	  --Mdir $(BUILD) -o Vcontrol_tb $(RTL) $(BENCH)

.PHONY: run
