ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/host
RTL_DIR ?= $(ROOT)/rtl
RTL     := $(addprefix $(RTL_DIR)/, synchronizer.v reset_synchronizer.v reset_control.v tick_counter.v \
           config_crossing.v heartbeat.v mdio_master.v qspi_slave.v host_registers.v)
TB      := $(CURDIR)/host_registers_tb.v
SEED    ?= 1

export TMPDIR := /tmp

.PHONY: all lint sim sim-verilator synth pnr clean

all: lint sim synth pnr

lint:
	verilator --lint-only -Wall --top-module host_registers $(RTL)

sim: $(BUILD)/icarus/tb.vvp
	cd $(BUILD)/icarus && vvp -n tb.vvp +seed=$(SEED) | tee sim.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/icarus/sim.log

$(BUILD)/icarus/tb.vvp: $(RTL) $(TB)
	mkdir -p $(BUILD)/icarus
	iverilog -g2005 -Wall -Wno-timescale -o $@ $(TB) $(RTL)

sim-verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module host_registers_tb -Mdir $(BUILD)/verilator/obj $(TB) $(RTL)
	cd $(BUILD)/verilator && ./obj/Vhost_registers_tb +seed=$(SEED) | tee sim.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/verilator/sim.log

synth: $(BUILD)/host_registers.json

$(BUILD)/host_registers.json: $(RTL)
	mkdir -p $(BUILD)
	cd $(BUILD) && yosys -q -l synth.log -p 'read_verilog $(RTL)' \
	    -p 'synth_ecp5 -top host_registers -json host_registers.json' \
	    -p 'tee -o utilization.txt stat'

pnr: $(BUILD)/host_registers.json clocks.py
	cd $(BUILD) && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json host_registers.json --pre-pack $(CURDIR)/clocks.py --seed 1 \
	    --report timing.json -l pnr.log --quiet
	python3 $(CURDIR)/check_timing.py $(BUILD)/timing.json

clean:
	rm -rf $(BUILD)
