ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fir/fifo_bench
SEEDS ?= 1 2 3 4 5 6 7 8
PDK_ROOT ?= /opt/pdk
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the word clock gates run on the kit's cell model
RTL := \
	$(CELLS)/sg13g2_udp.v \
	$(CELLS)/sg13g2_stdcell.v \
	$(ROOT)/rtl/crx_clock_gate.sv \
	$(ROOT)/rtl/crx_sync.sv \
	$(ROOT)/rtl/crx_reset_sync.sv \
	$(ROOT)/rtl/crx_input_fifo.sv

BENCH := crx_input_fifo_tb.sv
SIMULATION := $(BUILD)/Vcrx_input_fifo_tb

.PHONY: all clean

all: $(SIMULATION)
	@set -e; for seed in $(SEEDS); do $(SIMULATION) +seed=$$seed; done

$(SIMULATION): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
		--top-module crx_input_fifo_tb --Mdir $(BUILD) $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
