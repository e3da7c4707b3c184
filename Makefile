# Build and test entry points. Every target writes only under build/.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

BUILD := build
SEED ?= 1
TOP := salado_jf_top
DEVICE := --85k --package CABGA756 --speed 8

CORE_SOURCES := rtl/core/salado_pkg.sv $(filter-out rtl/core/salado_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
RTL_SOURCES := $(CORE_SOURCES) $(sort $(wildcard rtl/link/*.sv)) $(sort $(wildcard rtl/io/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/host/*.sv))
SIM_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.sv))

.PHONY: all test checks link-host-faults implementation lint tools model model-tests host tables pinout primitives unit core link link-sweep top top-sweep four-state synth pack pnr full faults skeleton ooc clean

all: test

# The CI entry point. Each step fails on a missing tool, file or result.
# Every step writes its own build folder, so four chains run side by side:
# the quick checks and unit benches, the link and host benches with the
# planted faults, the top-level runs, and synthesis with packing.
test: tools
	$(MAKE) --no-print-directory -j4 checks link-host-faults top implementation
	@echo "make test: every step passed"

checks:
	$(MAKE) --no-print-directory -j1 lint model-tests tables pinout primitives unit core

link-host-faults:
	$(MAKE) --no-print-directory -j1 link host faults

implementation:
	$(MAKE) --no-print-directory -j1 synth pack

tools:
	@bash scripts/require_tools.sh

# LINT
# The host units are also linted on their own, as their unit benches build them.
HOST_NETWORK := $(addprefix rtl/host/,cdc_fifo.sv crc32_byte.sv mac_receive.sv mac_transmit.sv network_core.sv \
  packet_receive.sv receive_clock_monitor.sv request_buffer.sv rgmii_receive.sv udp_endpoint.sv) rtl/top/reset_synchronizer.sv

HOST_REGISTERS := rtl/core/salado_pkg.sv rtl/link/sync_level.sv $(addprefix rtl/host/,request_engine.sv \
  register_bus_master.sv register_bus_slave.sv bus_decoder.sv oscillator_registers.sv processing_registers.sv)

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt --top-module $(TOP) $(RTL_SOURCES) $(SIM_PRIMITIVES)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt --top-module udp_endpoint $(HOST_NETWORK) \
	  sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt --top-module spy_buffer rtl/core/salado_pkg.sv rtl/host/spy_buffer.sv
	for top in request_engine register_bus_master register_bus_slave bus_decoder oscillator_registers processing_registers; do \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt --top-module $$top $(HOST_REGISTERS); done

# MODEL
# The Murphi models of the host protocol run outside CI, about three minutes.
model:
	bash formal/host_protocol/run.sh

model-tests:
	python3 -m pytest -q tests/model tests/docs

tables:
	python3 scripts/gen_tables.py --check

# PIN PLAN
pinout:
	python3 -m pytest -q tests/pinout tests/faults tests/flow
	python3 scripts/check_pinout.py --rtl $(RTL_SOURCES) --top $(TOP)

# SIMULATION
primitives:
	bash tests/primitives/run.sh

unit:
	bash tb/unit/run.sh
	bash tb/unit/run_store_lanes.sh
	bash tb/unit/run_sums_framer.sh
	bash tb/unit/run_event_counters.sh

core:
	bash tb/core/run.sh

link:
	bash tb/link/run.sh

# Re-acquisition sweep, after make link, outside CI
link-sweep:
	bash tb/link/sweep_left_reacquisition.sh

host:
	bash tb/host/run.sh
	bash tb/spy/run.sh
	bash tb/host_engine/run.sh

top:
	bash tb/top/run.sh short

# Re-acquisition sweep at the pins, outside CI
top-sweep:
	bash tb/top/run.sh sweep

# Four-state run in Icarus, outside CI
four-state:
	bash tb/top/run.sh icarus

# SYNTHESIS AND PLACEMENT
$(BUILD)/synth/$(TOP).json: $(RTL_SOURCES) $(wildcard rtl/tables/*.mem) flow/synth.sh flow/open_carry.py sim/ecp5/CCU2C.sv
	bash flow/synth.sh

synth: $(BUILD)/synth/$(TOP).json

pack: synth
	bash flow/pnr.sh pack

pnr: synth
	bash flow/pnr.sh route $(SEED)

skeleton:
	bash flow/skeleton.sh

ooc:
	bash flow/ooc_all.sh

# PLANTED FAULTS
faults:
	python3 scripts/run_faults.py

# RELEASE RUNS, outside CI
full:
	bash flow/full.sh

clean:
	rm -rf $(BUILD)/*
