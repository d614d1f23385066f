SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
SYN := $(BUILD)/syn
EQUIV := $(BUILD)/equiv
CI_OUT := $(BUILD)/signoff-ci

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
PORT_FILES := $(call rtl_files,designs/llr_port.json)
TILE_FILES := $(call rtl_files,design.json)

include tools/tools.mk
-include tools/layout.mk
-include model/model.mk
-include tools/checks.mk
-include tools/handoff.mk

# what the layout include provides
PORT_PLACE_TARGET ?= port-place
PORT_PLACED_DEF ?= $(BUILD)/port/place.def
PORT_PLACED_NETLIST ?= $(BUILD)/port/place.v
TILE_PLACED_DEF ?= $(BUILD)/tile/place.def
LAYOUT_FINAL_TARGETS ?= final-port final-tile

# the partition's slow timing view for tile synthesis; empty keeps the partition a black box
PARTITION_VIEW ?=

.PHONY: help check synth-port synth-tile place-partition equiv-port check-floorplan check-floorplan-tile \
  signoff-bench-port signoff-bench-tile signoff-early-port signoff-early-tile signoff-ci signoff FORCE

help:
	@echo "synth-port synth-tile       synthesis of each level"
	@echo "place-partition             partition flow through global placement"
	@echo "equiv-port                  placed partition netlist against the RTL"
	@echo "check-floorplan             placed partition against the floorplan targets"
	@echo "scan-shift-port             scan shift through every chain of the placed partition"
	@echo "scan-shift-tile             scan shift through every chain of the placed tile"
	@echo "check                       the test command that CI runs"
	@echo "signoff-ci                  sign-off checks that CI runs"
	@echo "signoff                     every level to GDS, the hand-off views, then full sign-off"
	@echo "handoff                     GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"
	@echo "handoff-views               copies the small hand-off views to views/"
	@echo "handoff-reports             trunk, enable, clock and IR reports of the last make signoff into views/reports"
	@echo "model                       protocol models"
	@echo "bench-status                status counters across bit 26 in the simulator"
	@echo "bench-fifo                  clock-crossing fifo resets with skewed synchronizers in the simulator"
	@echo "bench-reset-x               tile RTL around reset in four states: control outputs known, scan outputs low"
	@echo "lint                        RTL of each level: no undriven or multiply driven signal, loop or latch"
	@echo "own-checks                  flat timing, clocks, SLVT share, outline and reset simulation"

# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage
# reruns when the content of its inputs changes and not when their dates do.
define stamp
@mkdir -p $(@D)
@test -n "$(strip $(1))" && sha256sum $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# synthesis
synth-port: $(SYN)/llr_port/llr_port.v
synth-tile: $(SYN)/llr_tile/llr_tile.v

$(SYN)/llr_port/inputs.sha256: FORCE
	$(call stamp,designs/llr_port.json $(PORT_FILES) constraints/llr_port.func.sdc constraints/llr_port.scan_chains.tsv tools/synth.tcl tools/tools.mk)

$(SYN)/llr_port/llr_port.v: $(SYN)/llr_port/inputs.sha256
	@test -n "$(PORT_FILES)" || { echo "designs/llr_port.json lists no RTL"; exit 1; }
	rm -rf $(@D)/stages $@
	$(call synthesize,llr_port,$(@D),constraints/llr_port.func.sdc,$(PORT_FILES))

$(SYN)/llr_tile/inputs.sha256: FORCE
	$(call stamp,design.json $(TILE_FILES) $(PARTITION_VIEW) constraints/llr_tile.func.sdc tools/synth.tcl tools/tools.mk)

$(SYN)/llr_tile/llr_tile.v: $(SYN)/llr_tile/inputs.sha256
	@test -n "$(TILE_FILES)" || { echo "design.json lists no RTL"; exit 1; }
	rm -rf $(@D)/stages $@
	$(call synthesize,llr_tile,$(@D),constraints/llr_tile.func.sdc,$(TILE_FILES))

# partition through global placement, by the layout include
place-partition: $(PORT_PLACE_TARGET)

# equivalence of the last netlist of the CI flow
equiv-port: $(EQUIV)/llr_port/proved

$(EQUIV)/llr_port/inputs.sha256: FORCE
	$(call stamp,$(PORT_FILES) $(PORT_PLACED_NETLIST) $(SYN)/llr_port/llr_port.v scripts/tie_scan_ports.py tools/tools.mk)

$(EQUIV)/llr_port/proved: $(EQUIV)/llr_port/inputs.sha256
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(call equiv_reference,llr_port,$(@D)/in/ref.v,$(PORT_FILES))
	python3 scripts/tie_scan_ports.py $(@D)/in/ref.v $(@D)/in/ref.v
	python3 scripts/tie_scan_ports.py $(PORT_PLACED_NETLIST) $(@D)/in/net.v
	cp -r $(SYN)/llr_port/stages $(@D)/in/stages
	for stage in $(@D)/in/stages/*.v; do python3 scripts/tie_scan_ports.py $$stage $$stage; done
	$(call equiv_job,llr_port,core_clk pcs_clk,$(@D)/job.yaml)
	$(call equiv_run,$(@D))
	touch $@

# floorplan targets
check-floorplan:
	test -f $(PORT_PLACED_DEF)
	FLOORPLAN_LEVEL=port FLOORPLAN_DEF=$(PORT_PLACED_DEF) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan-tile:
	test -f $(TILE_PLACED_DEF)
	FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=$(TILE_PLACED_DEF) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# sign-off in CI
signoff-bench-port:
	signoff run signoff/llr_port.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/llr_port-bench

signoff-bench-tile:
	signoff run signoff/llr_tile.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/llr_tile-bench

signoff-early-port: place-partition
	signoff run signoff/llr_port.toml -j 4 --early $(PORT_PLACED_DEF) --out $(CI_OUT)/llr_port-early

signoff-early-tile: synth-tile
	signoff run signoff/llr_tile.toml -j 4 --early $(SYN)/llr_tile/llr_tile.v --out $(CI_OUT)/llr_tile-early

check:
	bash scripts/check.sh

# The status counters carried across bit 26, which no run of the tile
# testbench reaches. Their testbench presets the counters by a force, which
# sign-off's bench may not do, so it runs here in the simulator.
STATUS_BENCH := $(BUILD)/status_bench

.PHONY: bench-status
bench-status:
	mkdir -p $(STATUS_BENCH)
	printf '%s\n' rtl/llr_port_status.sv tb/llr_port_status_tb.sv > $(STATUS_BENCH)/files.f
	$(call simulate,$(STATUS_BENCH)/files.f,llr_port_status_tb,1,$(STATUS_BENCH)/sim.log)
	grep -E 'CHECK FAILED|^BENCH' $(STATUS_BENCH)/sim.log
	tail -n 1 $(STATUS_BENCH)/sim.log | grep -qx 'BENCH PASS'

# Unit resets of the clock-crossing fifo. The synchronizer is replaced by a
# testbench stand-in that can take chosen bits one destination edge late,
# which an RTL run of the tile, with ideal synchronizers, never does.
FIFO_BENCH := $(BUILD)/fifo_bench

.PHONY: bench-fifo
bench-fifo:
	mkdir -p $(FIFO_BENCH)
	printf '%s\n' tb/llr_sync_skewed.sv rtl/llr_port_cdc_fifo.sv tb/llr_port_cdc_fifo_tb.sv > $(FIFO_BENCH)/files.f
	$(call simulate,$(FIFO_BENCH)/files.f,llr_port_cdc_fifo_tb,1,$(FIFO_BENCH)/sim.log)
	grep -E 'CHECK FAILED|resets, |^BENCH' $(FIFO_BENCH)/sim.log
	tail -n 1 $(FIFO_BENCH)/sim.log | grep -qx 'BENCH PASS'

# Lint of each level's RTL: no undriven or multiply driven signal, loop or
# latch. The tile's run reads the partition as it stands in the tile.
LINT_DIR := $(BUILD)/lint

.PHONY: lint
lint:
	mkdir -p $(LINT_DIR)
	$(call lint,llr_port,$(PORT_FILES),$(LINT_DIR)/llr_port.log)
	$(call lint,llr_tile,$(TILE_FILES),$(LINT_DIR)/llr_tile.log)
	echo "lint: llr_port and llr_tile passed"

# Four-state simulation of the tile's RTL around reset, three seeds: no
# control output unknown and every scan output low. The same testbench runs
# on the synthesized netlists in the own checks.
RESET_X_BENCH := $(BUILD)/reset_x_bench

.PHONY: bench-reset-x
bench-reset-x:
	mkdir -p $(RESET_X_BENCH)
	printf '%s\n' $(TILE_FILES) tb/fakeram_256x64.sv tb/ICGx2_ASAP7_75t_R.sv tb/llr_tile_reset_x_tb.sv > $(RESET_X_BENCH)/files.f
	for seed in 1 2 3; do \
	  $(call simulate,$(RESET_X_BENCH)/files.f,llr_tile_reset_x_tb,$$seed,$(RESET_X_BENCH)/seed_$$seed.log); \
	  grep -E '^(X   |NOT LOW   |reset releases|[0-9]+ samples|PASS|FAIL)' $(RESET_X_BENCH)/seed_$$seed.log; \
	  grep -q '^PASS: ' $(RESET_X_BENCH)/seed_$$seed.log; \
	done

signoff-ci: signoff-bench-port signoff-bench-tile equiv-port signoff-early-port signoff-early-tile check-floorplan

# the tile's scan chain list, written from the stitch's own list after a
# placement whose chains were meant to change
.PHONY: scan-chain-list
scan-chain-list:
	for level in port tile; do \
	  test -s $(BUILD)/$$level/scan_chains.tsv; \
	  { printf '%s\n' \
	      "# Clock of each scan chain of llr_$$level, read by the functional constraints." \
	      '# Written from the chain list that the stitch writes (scan_in, scan_out and' \
	      "# clock columns of build/$$level/scan_chains.tsv) by make scan-chain-list; the" \
	      '# stitch fails where the chains that it builds differ from this list.'; \
	    cut -f1-3 $(BUILD)/$$level/scan_chains.tsv; } > constraints/llr_$$level.scan_chains.tsv; \
	done

# full sign-off, outside CI, one level at a time, while the own checks run on
# the routed layouts beside it (their output in $(BUILD)/own-layout-checks.log);
# every step runs, and any failure fails the target
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
OWN_LAYOUT_CHECKS := check-floorplan check-floorplan-tile own-checks scan-shift-port scan-shift-tile \
  tile-trunk-report tile-enable-report tile-edge-drc check-views

signoff: $(LAYOUT_FINAL_TARGETS) handoff
	status=0; \
	$(MAKE) -k $(OWN_LAYOUT_CHECKS) SCAN_SHIFT_PORT_NETLIST=$(BUILD)/port/final.v \
	  SCAN_SHIFT_TILE_NETLIST=$(BUILD)/tile/final.v > $(BUILD)/own-layout-checks.log 2>&1 & own=$$!; \
	signoff run signoff/llr_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/llr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own layout checks failed: $(BUILD)/own-layout-checks.log"; status=1; }; \
	tail -n 40 $(BUILD)/own-layout-checks.log; \
	exit $$status

# trunk, enable, clock and IR reports from the last whole sign-off run and the
# own checks beside it, into the committed hand-off reports
HANDOFF_RUN ?= the last make signoff run
.PHONY: handoff-reports

handoff-reports:
	python3 scripts/handoff_reports.py --build $(BUILD) --port-report $(BUILD)/signoff/llr_port/report.json \
	  --tile-report $(BUILD)/signoff/llr_tile/report.json --commit $$(git rev-parse --short HEAD) \
	  --run "$(HANDOFF_RUN)" --out views/reports
