# Demodulator build flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include flow/settings.mk

VARIANT ?= qpsk
SEED ?= $(PNR_SEED)
BUILD ?= build
PYTHON ?= python3
export TMPDIR := /tmp

VARIANTS := qpsk 16qam
VDIR = $(BUILD)/$(VARIANT)
SDIR = $(VDIR)/seed$(SEED)
STAGE = $(PYTHON) flow/stage.py

# Sources, the package first
RTL_SOURCES := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(shell find rtl -name '*.sv' 2>/dev/null)))
RTL_HEADERS := $(sort $(shell find rtl -name '*.svh' -o -name '*.vh' 2>/dev/null))
PRIMITIVES := $(sort $(wildcard sim/primitives/*.v sim/primitives/*.sv))
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
variant_define = $(if $(filter 16qam,$(1)),+define+DEMOD_16QAM)
check_variant = $(if $(filter $(VARIANT),$(VARIANTS)),,$(error VARIANT must be qpsk or 16qam, not '$(VARIANT)'))

.PHONY: help lint model model-test sim unit synth synth-units pack pnr bitstream release release-seeds test check-pins check-plls \
        coverage netlist-sim four-state long-sim clean shell-fingerprints check-shell check-shell-netlists \
        check-shell-constraints

help:
	@echo "make lint | model | model-test | sim | unit | test"
	@echo "make synth | pack | pnr VARIANT=qpsk|16qam [SEED=n]"
	@echo "make release (clean build of both images, four seeds, long runs, coverage)"

# Lint

LINT_WARNINGS ?= -Wall

lint: $(addprefix lint-,$(VARIANTS))

lint-%:
	@echo "[lint-$*] Verilator lint of demod_top ($*)"
	@$(STAGE) --name lint-$* --stamp $(BUILD)/lint/$*.stamp --in $(RTL_SOURCES) $(RTL_HEADERS) $(PRIMITIVES) \
	  --tool verilator -- verilator --lint-only $(LINT_WARNINGS) --timing --timescale 1ns/1ps \
	  --top-module demod_top $(call variant_define,$*) $(RTL_SOURCES) $(PRIMITIVES)

# Model

model:
	$(MAKE) -C model

model-test:
	$(MAKE) -C model test

# Simulation

TOP_RUNNER := sim/run_top.sh
LONG_RUNNER := sim/run_long.sh
SIM_JOBS ?= 6
SIM_TESTS ?=

# Both images in one run, because the runner keeps one summary for all images
sim:
	@test -f $(TOP_RUNNER) || { echo "[sim] FAILED: $(TOP_RUNNER) is missing"; exit 1; }
	@echo "[sim] top-level testbench, short tests of both images"
	@mkdir -p $(BUILD)/sim-logs
	bash $(TOP_RUNNER) -j $(SIM_JOBS) -i both $(SIM_TESTS) | tee $(BUILD)/sim-logs/both.log
	@bash flow/count_ok.sh sim $(BUILD)/sim-logs/both.log

sim-%:
	@test -f $(TOP_RUNNER) || { echo "[sim-$*] FAILED: $(TOP_RUNNER) is missing"; exit 1; }
	@echo "[sim-$*] top-level testbench, short tests"
	@mkdir -p $(BUILD)/sim-logs
	bash $(TOP_RUNNER) -j $(SIM_JOBS) -i $* $(SIM_TESTS) | tee $(BUILD)/sim-logs/$*.log
	@bash flow/count_ok.sh sim-$* $(BUILD)/sim-logs/$*.log

UNIT_RUNNERS := $(sort $(wildcard sim/unit/*/run.sh))

unit:
	@test -n "$(UNIT_RUNNERS)" || { echo "[unit] FAILED: no sim/unit/*/run.sh exists"; exit 1; }
	@status=0; for runner in $(UNIT_RUNNERS); do \
	  for variant in $$(bash flow/unit_variants.sh $$runner); do \
	    [ "$$variant" = - ] && variant=; \
	    echo "[unit] $$runner $$variant"; \
	    bash $$runner $$variant || { echo "[unit] FAILED: $$runner $$variant"; status=1; }; \
	  done; \
	done; exit $$status

# Synthesis

# Shell units are synthesized alone, each from the shell sources only, then
# put into the image in place of their in-context copies
SHELL_UNITS := clock_reset rx_carrier output_fifos framer lvds_transmit qspi_target register_file hyperram_capture
SHELL_SOURCES := rtl/demod_pkg.sv $(sort $(wildcard rtl/shell/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/shell/*.sv)))
UNIT_DIR = $(VDIR)/units

synth-units:
	$(check_variant)
	@echo "[synth-units-$(VARIANT)] yosys read_slang and synth_ecp5 of each shell unit"
	@mkdir -p $(UNIT_DIR)
	@status=0; for unit in $(SHELL_UNITS); do \
	  $(STAGE) --name unit-$(VARIANT)-$$unit --stamp $(UNIT_DIR)/$$unit.stamp --log $(UNIT_DIR)/$$unit.log \
	    --in $(SHELL_SOURCES) flow/synth_unit.tcl $(ECP5_CELLS) --tool yosys --out $(UNIT_DIR)/$$unit.json -- \
	    env VARIANT=$(VARIANT) UNIT=$$unit ECP5_CELLS=$(ECP5_CELLS) UNIT_SOURCES="$(SHELL_SOURCES)" \
	    UNIT_NETLIST=$(UNIT_DIR)/$$unit.json yosys -c flow/synth_unit.tcl & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

synth: synth-units
	$(check_variant)
	@echo "[synth-$(VARIANT)] yosys read_slang and synth_ecp5"
	@$(STAGE) --name synth-$(VARIANT) --stamp $(VDIR)/synth.stamp --log $(VDIR)/synth.log \
	  --in $(RTL_SOURCES) $(RTL_HEADERS) flow/synth.tcl $(ECP5_CELLS) $(foreach unit,$(SHELL_UNITS),$(UNIT_DIR)/$(unit).json) \
	  --tool yosys --out $(VDIR)/demod.json $(VDIR)/demod_flat.json $(VDIR)/statistics.txt -- \
	  env VARIANT=$(VARIANT) ECP5_CELLS=$(ECP5_CELLS) NETLIST=$(VDIR)/demod.json FLAT_NETLIST=$(VDIR)/demod_flat.json \
	  STATISTICS=$(VDIR)/statistics.txt RTL_SOURCES="$(RTL_SOURCES)" SHELL_UNITS="$(SHELL_UNITS)" \
	  UNIT_DIR=$(UNIT_DIR) yosys -c flow/synth.tcl
	@grep -E '^ +[0-9]+ +(cells|TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D|EHXPLLL)' $(VDIR)/statistics.txt | tail -8

# Packing

pack: synth
	@echo "[pack-$(VARIANT)] nextpnr-ecp5 --pack-only"
	@$(STAGE) --name pack-$(VARIANT) --stamp $(VDIR)/pack.stamp --log $(VDIR)/pack.log \
	  --in $(VDIR)/demod.json $(LPF) --tool nextpnr-ecp5 --out $(VDIR)/packed.json -- \
	  nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(VDIR)/demod.json --lpf $(LPF) --pack-only \
	  --write $(VDIR)/packed.json
	@$(PYTHON) flow/check_device.py $(VDIR)/packed.json --netlist $(VDIR)/demod.json

check-plls:
	@echo "[check-plls] PLL settings of the clock and reset unit"
	$(PYTHON) constraints/check_plls.py

check-pins:
	@echo "[check-pins] pin plan against the device database"
	$(PYTHON) constraints/check_pins.py $(LPF) \
	  $(foreach variant,$(firstword $(wildcard $(BUILD)/qpsk/demod.json)),--netlist $(variant))

# Place and route

PRE_PLACE = $(if $(wildcard $(REGIONS)),--pre-place $(REGIONS))

pnr: synth
	@echo "[pnr-$(VARIANT)-seed$(SEED)] nextpnr-ecp5 place and route"
	@mkdir -p $(SDIR)
	@status=0; $(STAGE) --name pnr-$(VARIANT)-seed$(SEED) --stamp $(SDIR)/pnr.stamp --log $(SDIR)/nextpnr.log \
	  --in $(VDIR)/demod.json $(LPF) $(wildcard $(REGIONS)) --tool nextpnr-ecp5 \
	  --out $(SDIR)/routed.json $(SDIR)/report.json $(SDIR)/demod.config -- \
	  env SHELL_CONSTRAINTS=$(SDIR)/shell_constraints.txt timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_OPTIONS) $(PNR_OPTIONS) --seed $(SEED) --json $(VDIR)/demod.json \
	  --lpf $(LPF) $(PRE_PLACE) --report $(SDIR)/report.json --detailed-timing-report \
	  --placed-svg $(SDIR)/placed.svg --write $(SDIR)/routed.json --textcfg $(SDIR)/demod.config || status=$$?; \
	test -f $(SDIR)/report.json || exit 1; \
	$(PYTHON) flow/report.py --report $(SDIR)/report.json --netlist $(SDIR)/routed.json \
	  --log $(SDIR)/nextpnr.log --seed $(SEED) --title "$(VARIANT) image, seed $(SEED)" \
	  $(if $(wildcard $(REGIONS)),--regions $(REGIONS)) \
	  --out $(SDIR)/summary.md || status=1; \
	$(PYTHON) flow/crossings.py --report $(SDIR)/report.json --netlist $(SDIR)/routed.json \
	  --synthesized $(VDIR)/demod_flat.json --variant $(VARIANT) --list $(CROSSING_LIST) \
	  $(foreach bound,$(CROSSING_BOUNDS),--bound $(bound)) \
	  --title "$(VARIANT) clock crossings, seed $(SEED)" --out $(SDIR)/crossings.md || status=1; \
	$(PYTHON) constraints/check_clock_routes.py $(SDIR)/routed.json | tee $(SDIR)/clock_routes.txt || status=1; \
	sed -n '/^## Clocks/,$$p' $(SDIR)/summary.md; exit $$status
	$(MAKE) --no-print-directory bitstream VARIANT=$(VARIANT) SEED=$(SEED)

bitstream:
	@echo "[bitstream-$(VARIANT)-seed$(SEED)] ecppack"
	@$(STAGE) --name bitstream-$(VARIANT)-seed$(SEED) --stamp $(SDIR)/bitstream.stamp --log $(SDIR)/ecppack.log \
	  --in $(SDIR)/demod.config --tool ecppack --out $(SDIR)/demod.bit -- \
	  ecppack --compress $(SDIR)/demod.config $(SDIR)/demod.bit

# Release runs

RELEASE_BUILD := build/release
RELEASE_JOBS ?= $(shell nproc)

release:
	@echo "[release] removing $(RELEASE_BUILD) for a clean build"
	rm -rf $(RELEASE_BUILD)
	bash flow/release.sh $(RELEASE_BUILD) $(RELEASE_JOBS)

release-seeds:
	@echo $(PNR_SEED) $(RELEASE_SEEDS)

# Unchanged shell

SHELL_FINGERPRINTS := constraints/shell-fingerprints.txt

synth-%:
	@$(MAKE) --no-print-directory synth VARIANT=$*

# Write the committed fingerprints from both images, QPSK first for its whole netlist
shell-fingerprints: $(addprefix synth-,$(VARIANTS))
	$(PYTHON) flow/shell_fingerprint.py --out $(SHELL_FINGERPRINTS) \
	  $(foreach variant,$(VARIANTS),$(variant)=$(BUILD)/$(variant)/demod.json)

check-shell: check-shell-netlists check-shell-constraints

check-shell-netlists:
	$(PYTHON) flow/check_shell.py --fingerprints $(SHELL_FINGERPRINTS) \
	  $(foreach variant,$(VARIANTS),--netlist $(variant)=$(BUILD)/$(variant)/demod.json)

# Compare the dumps of the committed seed
check-shell-constraints:
	$(PYTHON) flow/check_shell.py \
	  $(foreach variant,$(VARIANTS),--constraints $(variant)=$(BUILD)/$(variant)/seed$(PNR_SEED)/shell_constraints.txt)

# The two full captures set the wall clock, and a third job runs the link
# runs and short captures in less time
LONG_JOBS ?= 3

long-sim:
	@test -f $(LONG_RUNNER) || { echo "[long-sim] FAILED: $(LONG_RUNNER) is missing"; exit 1; }
	@mkdir -p $(BUILD)/long
	bash $(LONG_RUNNER) -j $(LONG_JOBS) -b $(BUILD)/long/top | tee $(BUILD)/long/long.log
	@bash flow/count_ok.sh long-sim $(BUILD)/long/long.log

# The runner writes one coverage file per test into the folder given with -c
coverage:
	@echo "[coverage] line coverage of the top-level testbench"
	rm -rf $(BUILD)/coverage && mkdir -p $(BUILD)/coverage
	bash $(TOP_RUNNER) -j $(SIM_JOBS) -i both -b $(BUILD)/coverage/top -c $(BUILD)/coverage/data \
	  | tee $(BUILD)/coverage/run.log
	@bash flow/count_ok.sh coverage $(BUILD)/coverage/run.log
	$(PYTHON) flow/coverage.py --all-files --runs $(BUILD)/coverage/top/summary-coverage.txt \
	  --out $(BUILD)/coverage/record.md $(BUILD)/coverage/data/*.dat

netlist-sim: synth
	@echo "[netlist-sim-$(VARIANT)] yosys write_verilog of the synthesized netlist"
	@$(STAGE) --name netlist-$(VARIANT) --stamp $(VDIR)/netlist.stamp --log $(VDIR)/netlist.log \
	  --in $(VDIR)/demod.json --tool yosys --out $(VDIR)/netlist.v -- \
	  yosys -q -p "read_json $(VDIR)/demod.json; rename demod_top demod_netlist; write_verilog -noattr $(VDIR)/netlist.v"
	bash $(TOP_RUNNER) -j $(SIM_JOBS) -i $(VARIANT) -b $(VDIR)/netlist-sim -n $(VDIR)/netlist.v basic \
	  | tee $(VDIR)/netlist-sim.log
	@bash flow/count_ok.sh netlist-sim-$(VARIANT) $(VDIR)/netlist-sim.log

four-state:
	@test -f sim/four_state.sh || { echo "[four-state] FAILED: sim/four_state.sh is missing"; exit 1; }
	@echo "[four-state] Icarus run of both images from power-up"
	@mkdir -p $(BUILD)/four-state
	FOUR_STATE_BUILD=$(abspath $(BUILD)/four-state) bash sim/four_state.sh qpsk 16qam | tee $(BUILD)/four-state/run.log
	@bash flow/count_ok.sh four-state $(BUILD)/four-state/run.log

# CI test

TEST_DIR := $(BUILD)/test
TEST_JOBS ?= 4
CHECK = bash flow/check.sh

test:
	rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)/results
	$(MAKE) --no-print-directory -k -j$(TEST_JOBS) test-checks || true
	bash flow/summary.sh $(TEST_DIR)

test-checks: test-lint test-model test-unit test-sim test-flow-tools test-pins test-plls test-mutation test-four-state \
  test-coverage-tool test-regions test-regfile-cases test-shell-tool test-shell

test-lint:
	@$(CHECK) $(TEST_DIR) lint-qpsk $(MAKE) --no-print-directory lint-qpsk
	@$(CHECK) $(TEST_DIR) lint-16qam $(MAKE) --no-print-directory lint-16qam

test-model:
	@$(CHECK) $(TEST_DIR) model-test $(MAKE) --no-print-directory model model-test

# Unit and top-level benches link the model library, so it is built first
test-unit: test-model
	@if [ -z "$(UNIT_RUNNERS)" ]; then $(CHECK) $(TEST_DIR) unit false; fi
	@for runner in $(UNIT_RUNNERS); do \
	  for variant in $$(bash flow/unit_variants.sh $$runner); do \
	    [ "$$variant" = - ] && variant=; \
	    $(CHECK) $(TEST_DIR) unit-$$(basename $$(dirname $$runner))$${variant:+-$$variant} bash $$runner $$variant; \
	  done; \
	done

test-sim: test-model
	@$(CHECK) $(TEST_DIR) sim $(MAKE) --no-print-directory sim

test-synth-%:
	@$(CHECK) $(TEST_DIR) synth-$* $(MAKE) --no-print-directory synth VARIANT=$*
	@$(CHECK) $(TEST_DIR) pack-$* $(MAKE) --no-print-directory pack VARIANT=$*

test-four-state:
	@$(CHECK) $(TEST_DIR) four-state $(MAKE) --no-print-directory four-state BUILD=$(TEST_DIR)
	@$(CHECK) $(TEST_DIR) four-state-catches-reset-fault bash tests/cases/four_state/run_fault.sh $(TEST_DIR)/four-state-fault

test-coverage-tool:
	@$(CHECK) $(TEST_DIR) coverage-tool bash tests/cases/coverage/run.sh

test-regions:
	@$(CHECK) $(TEST_DIR) regions $(PYTHON) constraints/test_regions.py

test-regfile-cases:
	@$(CHECK) $(TEST_DIR) regfile-cases bash tests/cases/regfile/run.sh $(TEST_DIR)/regfile-cases

test-shell-tool:
	@$(CHECK) $(TEST_DIR) shell-tool env SHELL_TEST_WORK=$(TEST_DIR)/shell bash tests/cases/shell/run.sh

test-shell: test-synth-qpsk test-synth-16qam
	@$(CHECK) $(TEST_DIR) shell-netlists $(MAKE) --no-print-directory check-shell-netlists

test-flow-tools:
	@$(CHECK) $(TEST_DIR) flow-tools bash tests/cases/flow/run.sh $(TEST_DIR)/results

test-pins: test-synth-qpsk
	@$(CHECK) $(TEST_DIR) check-pins $(MAKE) --no-print-directory check-pins

test-plls:
	@$(CHECK) $(TEST_DIR) check-plls $(MAKE) --no-print-directory check-plls
	@$(CHECK) $(TEST_DIR) clock-checks-catch bash tests/cases/clocks/run.sh $(TEST_DIR)/clock-checks

test-mutation: test-synth-qpsk test-synth-16qam
	@for row in $$($(PYTHON) mutation/run.py --list); do echo "mutation-$$row" >> $(TEST_DIR)/expected; done
	@$(CHECK) $(TEST_DIR) mutation $(PYTHON) mutation/run.py --jobs $(MUTATION_JOBS) --results $(TEST_DIR)/results

MUTATION_JOBS ?= 4

clean:
	rm -rf $(BUILD)/qpsk $(BUILD)/16qam $(BUILD)/lint $(BUILD)/test $(BUILD)/mutation $(BUILD)/coverage
