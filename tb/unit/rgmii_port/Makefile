# development testbench, lint and out-of-context build of rgmii_port
SHELL := /bin/bash
export TMPDIR := /tmp

ROOT   := ../../..
BUILD  := $(ROOT)/build/rgmii_port
RTL    := $(addprefix $(ROOT)/rtl/,rgmii_port.v rgmii_rx.v rgmii_tx.v frame_fifo.v status_fifo.v \
          crc32_d8.v clock_monitor.v synchronizer.v)
MODELS := $(ROOT)/tb/primitives/IDDRX1F.v $(ROOT)/tb/primitives/ODDRX1F.v
BENCH  := rgmii_port_tb.v rgmii_source.v rx_checker.v tx_monitor.v

.PHONY: all lint sim sim-icarus timing mutants clean

all: lint sim sim-icarus timing

lint:
	verilator --lint-only -Wall --top-module rgmii_port -I$(ROOT)/tb/primitives $(MODELS) $(RTL)

$(BUILD)/verilator/rgmii_port_tb: $(BENCH) frame_pattern.vh $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --output-split-cfuncs 0 \
	    --timescale 1ns/1ps -I. --top-module rgmii_port_tb -Mdir $(BUILD)/verilator \
	    -o rgmii_port_tb $(BENCH) $(MODELS) $(RTL) > $(BUILD)/verilator_build.log 2>&1 \
	    || { tail -n 20 $(BUILD)/verilator_build.log; exit 1; }

sim: $(BUILD)/verilator/rgmii_port_tb
	$(BUILD)/verilator/rgmii_port_tb | tee $(BUILD)/sim_verilator.log
	grep -q "^TEST PASSED" $(BUILD)/sim_verilator.log

sim-icarus:
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -I. -s rgmii_port_tb -o $(BUILD)/rgmii_port_tb.vvp \
	    $(BENCH) $(MODELS) $(RTL)
	vvp -n $(BUILD)/rgmii_port_tb.vvp | tee $(BUILD)/sim_icarus.log
	grep -q "^TEST PASSED" $(BUILD)/sim_icarus.log

timing:
	./run_timing.sh

mutants:
	./run_mutants.sh

clean:
	rm -rf $(BUILD)
