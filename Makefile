# Ifrane-BVE build
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
NUM_THREADS ?= 4
CONFIG := signoff/ifrane_bve.toml
export TMPDIR ?= /tmp

include flow/flow.mk

.PHONY: help model-test cases cases-check bench reset-ports mutants early check-floorplan check-feeds xcheck scan-sim coverage ci signoff

help:
	@echo "make ci          CI: model self-test, cases, bench, mutants, flow through placement, early sign-off"
	@echo "make bench       testbench on the RTL through signoff"
	@echo "make reset-ports no port transfer while its domain is in reset, in Verilator"
	@echo "make coverage    line and branch coverage of the bench, through signoff"
	@echo "make place       flow through placement (synth, floorplan, pdn, place)"
	@echo "make xcheck      four-state reset check on the synthesized netlist"
	@echo "make scan-sim    shift and capture simulation of every scan chain"
	@echo "make signoff     every stage to the GDS and views, then the whole sign-off run"

# reference model
model-test:
	$(PYTHON) model/test_model.py

# regenerate the test cases and hold them to the committed copies
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/bench

# port transfers against the domain resets, in Verilator
# The kit's functional model gives the clock gate cell and tests/gate the SRAM, as the bench
# of sign-off brings its own. RESET_PORTS_RTL may name another set of RTL files.
RESET_PORTS_DIR ?= build/reset_ports
RESET_PORTS_RTL ?= $(RTL_FILES)
RESET_PORTS_TB := tb/bve_tb_pkg.sv tb/bve_tb_frame_store.sv tb/bve_tb_ring_master.sv tests/reset/reset_ports_tb.sv
RESET_PORTS_MODELS = tests/gate/sram_model.v \
  -v $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RESET_PORTS_SECONDS ?= 300

reset-ports:
	rm -rf $(RESET_PORTS_DIR)
	mkdir -p $(RESET_PORTS_DIR)
	timeout $(RESET_PORTS_SECONDS) verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module reset_ports_tb -Mdir $(RESET_PORTS_DIR)/obj -o reset_ports \
	  $(RESET_PORTS_RTL) $(RESET_PORTS_TB) $(RESET_PORTS_MODELS) > $(RESET_PORTS_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(RESET_PORTS_DIR)/build.log; exit 1; }
	set -o pipefail; timeout $(RESET_PORTS_SECONDS) $(RESET_PORTS_DIR)/obj/reset_ports +verilator+quiet \
	  | tee $(RESET_PORTS_DIR)/reset_ports.log
	grep -E '^reset_ports: (PASS|FAIL)' $(RESET_PORTS_DIR)/reset_ports.log | tail -n 1 | grep -qx 'reset_ports: PASS'

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(NUM_THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(NUM_THREADS) --out build/signoff/coverage

# four-state reset check on a netlist, in Icarus
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref

xcheck: synth
	@mkdir -p build/xcheck
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o build/xcheck/sim \
	  tests/gate/reset_xcheck_tb.v tests/gate/sram_model.v $(XCHECK_NETLIST) \
	  $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
	vvp -n build/xcheck/sim | tee build/xcheck/xcheck.log
	tail -n 1 build/xcheck/xcheck.log | grep -q '^reset_xcheck: PASS'

# shift through every chain and one capture cycle, on the placed netlist
scan-sim: $(PLACE_DB)
	@mkdir -p build/scansim
	echo 'read_db $(PLACE_DB); write_verilog build/scansim/place.v' > build/scansim/write.tcl
	$(OPENROAD) -no_init -exit build/scansim/write.tcl > build/scansim/write.log
	$(PYTHON) scripts/scan_sim.py build/scansim/place.v --out build/scansim

# constraints and taps on the placed database
early: $(PLACE_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DB) -j $(NUM_THREADS) --out build/signoff/early

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DB)

# Hold the sign-off configuration's supply feed points to the met5 strap ends of the power grid.
check-feeds: $(PDN_DB)
	$(OPENROAD) -python -no_init -exit scripts/supply_feeds.py $(PDN_DB) $(CONFIG)

ci: model-test cases-check bench reset-ports coverage mutants ci-flow xcheck early check-floorplan check-feeds

# every stage to the GDS and views, then the whole sign-off run and the project's own checks
SIGNOFF_THREADS ?= 8

# Run the sign-off command and the checks even when a stage fails, so that one run reports every miss.
signoff:
	status=0; \
	$(MAKE) gds views || status=1; \
	$(MAKE) views-check || status=1; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_THREADS) --out build/signoff/full || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-feeds || status=1; \
	$(MAKE) check-rules || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status
