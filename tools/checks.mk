CHECKS := $(BUILD)/checks

# Finished layouts to judge, and where their parasitics go. When the layouts
# come from another build, the parasitics are written beside the checks so
# that the other build is left untouched.
PORT_FINAL_DIR ?= $(PORT_STAGE_DIR)
TILE_FINAL_DIR ?= $(TILE_STAGE_DIR)
PORT_SPEF_DIR ?= $(PORT_FINAL_DIR)
TILE_SPEF_DIR ?= $(TILE_FINAL_DIR)
REPORT_CONSTRAINTS ?= constraints
export REPORT_CONSTRAINTS

OWN_CHECKS := check-flat-timing check-clocks check-vt check-outline check-reset-x

.PHONY: own-checks port-spef tile-spef $(OWN_CHECKS)

# every own check, each to its end, failing if any failed
own-checks:
	status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# routed parasitics, one session a corner
SPEF_CORNERS := ss ff tt
port-spef: $(foreach corner,$(SPEF_CORNERS),$(PORT_SPEF_DIR)/llr_port_$(corner).spef)
tile-spef: $(foreach corner,$(SPEF_CORNERS),$(TILE_SPEF_DIR)/llr_tile_$(corner).spef)

$(PORT_SPEF_DIR)/llr_port_%.spef: $(PORT_FINAL_DIR)/final.def flow/spef.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* SPEF_SOURCE=$(PORT_FINAL_DIR)/final.odb SPEF_OUT=$@ $(call pnr,flow/spef.tcl,$(@D)/llr_port_spef_$*.log)

$(TILE_SPEF_DIR)/llr_tile_%.spef: $(TILE_FINAL_DIR)/final.def flow/spef.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* SPEF_SOURCE=$(TILE_FINAL_DIR)/final.odb SPEF_LEFS=$(TILE_PORT_VIEWS)/llr_port.lef SPEF_OUT=$@ \
	  $(call pnr,flow/spef.tcl,$(@D)/llr_tile_spef_$*.log)

# a report script's figures from its log, without the timer's messages, and false without a verdict:
# $(call report_lines,LOG,FIRST_LINE)
report_lines = sed -n '/^$(2)/,/^\(PASS\|FAIL\)/p' $(1) | grep -v '^\['; grep -q '^$(2)' $(1) || grep '^FAIL' $(1); \
  grep -q '^\(PASS\|FAIL\)' $(1) || { tail -n 5 $(1); false; }

flat_inputs = FLAT_TILE_NETLIST=$(TILE_FINAL_DIR)/final.v FLAT_TILE_SPEF=$(TILE_SPEF_DIR)/llr_tile_$(1).spef \
  FLAT_PORT_NETLIST=$(PORT_FINAL_DIR)/final.v FLAT_PORT_SPEF=$(PORT_SPEF_DIR)/llr_port_$(1).spef

# flat timing of the tile with the partitions' netlists, each corner and mode a session
FLAT_CORNERS := ss ff
FLAT_MODES := func shift

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(PORT_SPEF_DIR)/llr_port_$(corner).spef $(TILE_SPEF_DIR)/llr_tile_$(corner).spef)
	@mkdir -p $(CHECKS)
	status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(CHECKS)/flat_timing_$${mode}_$$corner.log; \
	  REPORT_CORNER=$$corner REPORT_MODE=$$mode $(call flat_inputs,$$corner) \
	    laypnr -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  { $(call report_lines,$$log,flat timing); } || status=1; \
	done; done; exit $$status

# clock insertion and skew, the partition alone from its pins and the tile flat; limits bind at SS
CLOCK_CORNERS := ss ff tt

.PHONY: check-clocks-port check-clocks-tile

check-clocks:
	status=0; for level in port tile; do $(MAKE) --no-print-directory check-clocks-$$level || status=1; done; exit $$status

check-clocks-port: $(foreach corner,$(CLOCK_CORNERS),$(PORT_SPEF_DIR)/llr_port_$(corner).spef)
check-clocks-tile: $(foreach corner,$(CLOCK_CORNERS),$(PORT_SPEF_DIR)/llr_port_$(corner).spef $(TILE_SPEF_DIR)/llr_tile_$(corner).spef)

check-clocks-port check-clocks-tile:
	@mkdir -p $(CHECKS)
	status=0; level=$(@:check-clocks-%=%); for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS)/clocks_$${level}_$$corner.log; \
	  REPORT_CORNER=$$corner CLOCK_LEVEL=$$level $(call flat_inputs,$$corner) \
	    laypnr -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  { $(call report_lines,$$log,clock report); } || status=1; \
	done; exit $$status

# threshold flavours of the final netlists
check-vt:
	python3 scripts/vt_share.py --port $(PORT_FINAL_DIR)/final.v --tile $(TILE_FINAL_DIR)/final.v

# outline, starting utilization and channels, by the floorplan check of each level
check-outline:
	@mkdir -p $(CHECKS)
	status=0; \
	FLOORPLAN_LEVEL=port FLOORPLAN_DEF=$(PORT_PLACED_DEF) FLOORPLAN_NETLIST=$(PORT_NETLIST) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl > $(CHECKS)/outline_port.log 2>&1 || status=1; \
	FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=$(TILE_PLACED_DEF) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl > $(CHECKS)/outline_tile.log 2>&1 || status=1; \
	for level in port tile; do \
	  grep -E '^(pass|FAIL|open|note|floorplan check)' $(CHECKS)/outline_$$level.log || tail -n 5 $(CHECKS)/outline_$$level.log; \
	done; exit $$status

# Four-state simulation of the tile's netlist around reset. The kit models
# the RVT cells only, so the LVT and SLVT cells of a finished netlist take
# run-time copies of them under their own names.
RESET_X_NETLISTS ?= $(SYN)/llr_tile/llr_tile.v $(SYN)/llr_port/llr_port.v
RESET_X_SEEDS ?= 1 2 3
KIT_CELL_MODELS := $(addprefix $(KIT_VERILOG_DIR)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(CHECKS)/cells/flavours: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in L SL; do for model in $(KIT_CELL_MODELS); do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
	done; done
	touch $@

check-reset-x: $(RESET_X_NETLISTS) $(CHECKS)/cells/flavours
	@mkdir -p $(CHECKS)/reset_x
	{ echo -nospecify; echo tb/llr_tile_reset_x_tb.sv; echo tb/fakeram_256x64.sv; \
	  for file in $(RESET_X_NETLISTS) $(KIT_CELL_MODELS) $(CHECKS)/cells/*_*.v; do echo $$file; done; } > $(CHECKS)/reset_x/files.f
	status=0; for seed in $(RESET_X_SEEDS); do \
	  log=$(CHECKS)/reset_x/seed_$$seed.log; \
	  echo "seed $$seed: $(RESET_X_NETLISTS)"; \
	  $(call simulate,$(CHECKS)/reset_x/files.f,llr_tile_reset_x_tb,$$seed,$$log) || status=1; \
	  grep -E '^(X   |NOT LOW   |reset releases|[0-9]+ samples|PASS|FAIL)' $$log || status=1; \
	done; exit $$status
