empty :=
space := $(empty) $(empty)
comma := ,

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES); the tile reads PARTITION_VIEW if set
synthesize = PARTITION_VIEW=$(PARTITION_VIEW) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; false; }; grep -E '^(cells|registers|area) |FLOW-04[012]' $(2)/synth.log

# equivalence reference: $(call equiv_reference,TOP,OUT_FILE,SOURCES)
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) -o $(2) --findings $(2).findings $(3)

# equivalence job: $(call equiv_job,TOP,CLOCKS,JOB_FILE); inputs lie in in/ beside the job.
# Where the reference holds an x, the netlist may take any value there.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(1)"; \
  echo "verilog_design2_top: $(1)"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(dir $(3))in/ref.v.findings && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(2))]"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1200"; \
  echo "threads: 4"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(3)
endef

# equivalence run: $(call equiv_run,JOB_DIR); only exit 0 is a proof
equiv_run = cd $(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 \
  || { tail -n 5 run.log; false; }; grep -h 'Verdict' run.log

# four-state simulation of a netlist or RTL: $(call simulate,FILE_LIST,TOP,SEED,LOG); exits 1 on $error or a failed assertion
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4 > $(4) 2>&1 || { tail -n 30 $(4); false; }

# RTL lint under the rules for hand-written chip RTL: $(call lint,TOP,SOURCES,LOG); fails on
# an undriven or multiply driven signal, a loop or a latch. The clock gate cell and the SRAM
# are read from their bench models and kept as black boxes, since the gate cell is a latch.
lint = gatesyn lint --top $(1) --rules chip --no-latches --blackbox ICGx2_ASAP7_75t_R --blackbox fakeram_256x64 \
  --ours tb/ICGx2_ASAP7_75t_R.sv --ours tb/fakeram_256x64.sv $(2) > $(3) 2>&1 || { tail -n 30 $(3); false; }

# the kit's cell models, for netlist simulation
KIT_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog

# scan shift through every chain of a placed level, on the kit's cell models without their timing
SCAN_CELL_MODELS := $(addprefix $(KIT_VERILOG_DIR)/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_PORT_NETLIST ?= $(BUILD)/port/place.v
SCAN_SHIFT_TILE_NETLIST ?= $(BUILD)/tile/place.v

# $(call scan_shift,FOLDER); the folder holds the testbench, the netlist copies and files.f
scan_shift = poppy sim -nospecify $(addprefix -v ,$(SCAN_CELL_MODELS)) -f $(1)/files.f --top tb \
  --seed $(SCAN_SHIFT_SEED) --threads 4 > $(1)/sim.log 2>&1 || { tail -n 30 $(1)/sim.log; false; }; \
  grep -E '^(chain|scan shift:) ' $(1)/sim.log; grep -qE '^scan shift: ([0-9]+) of \1 chains passed$$' $(1)/sim.log

.PHONY: scan-shift-port scan-shift-tile

scan-shift-port:
	python3 scripts/scan_shift.py --top llr_port --netlist $(SCAN_SHIFT_PORT_NETLIST) \
	  --chains $(BUILD)/port/scan_chains.tsv --out $(SCAN_SHIFT_DIR)/port --seed $(SCAN_SHIFT_SEED)
	$(call scan_shift,$(SCAN_SHIFT_DIR)/port)

scan-shift-tile:
	python3 scripts/scan_shift.py --top llr_tile --netlist $(SCAN_SHIFT_TILE_NETLIST) --netlist $(SCAN_SHIFT_PORT_NETLIST) \
	  --chains $(BUILD)/tile/scan_chains.tsv --model tb/fakeram_256x64.sv --out $(SCAN_SHIFT_DIR)/tile --seed $(SCAN_SHIFT_SEED)
	$(call scan_shift,$(SCAN_SHIFT_DIR)/tile)
