# hand-off views of both levels, from the final layouts
HANDOFF := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/llr_port
HANDOFF_TILE := $(HANDOFF)/llr_tile
HANDOFF_RAW := $(HANDOFF)/raw
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

HANDOFF_PORT_SMALL := $(HANDOFF_PORT)/llr_port.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PORT)/llr_port_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF_PORT)/llr_port.$(mode).sdc)
HANDOFF_TILE_SMALL := $(HANDOFF_TILE)/llr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TILE)/llr_tile_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF_TILE)/llr_tile.$(mode).sdc)
HANDOFF_PORT_LARGE := $(HANDOFF_PORT)/llr_port.gds $(HANDOFF_PORT)/llr_port.v $(HANDOFF_PORT)/llr_port.phys.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PORT)/llr_port_$(corner).spef)
HANDOFF_TILE_LARGE := $(HANDOFF_TILE)/llr_tile.gds $(HANDOFF_TILE)/llr_tile.v $(HANDOFF_TILE)/llr_tile.phys.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TILE)/llr_tile_$(corner).spef)

.PHONY: handoff handoff-views

handoff: $(HANDOFF_PORT)/SHA256SUMS $(HANDOFF_TILE)/SHA256SUMS

# the committed copies of the small views, which sign-off compares with a rebuild
handoff-views: $(HANDOFF_PORT_SMALL) $(HANDOFF_TILE_SMALL)
	mkdir -p views/llr_port views/llr_tile
	cp $(HANDOFF_PORT_SMALL) views/llr_port/
	cp $(HANDOFF_TILE_SMALL) views/llr_tile/

$(HANDOFF_PORT)/SHA256SUMS: $(HANDOFF_PORT_SMALL) $(HANDOFF_PORT_LARGE)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

$(HANDOFF_TILE)/SHA256SUMS: $(HANDOFF_TILE_SMALL) $(HANDOFF_TILE_LARGE)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

# partition: the views that the tile was built with, under the project's own first line
$(HANDOFF_PORT)/llr_port.lef: $(LAYOUT)/port/llr_port.lef scripts/handoff_header.py
	@mkdir -p $(@D)
	python3 scripts/handoff_header.py $< $@ lef "abstract of llr_port, written by flow/abstract.tcl from the routed partition"

$(HANDOFF_PORT)/llr_port_%.lib: $(LAYOUT)/port/llr_port_%.lib scripts/handoff_header.py
	@mkdir -p $(@D)
	python3 scripts/handoff_header.py $< $@ lib "timing view of llr_port at $*, written by flow/abstract.tcl from the routed partition"

# tile: Liberty one corner a session, the abstract in the slow corner's
$(HANDOFF_RAW)/tile/inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/tile/abstract.tcl flow/abstract_edge.tcl $(ABSTRACT_LEF_TCL) $(TILE_SDC) \
	  $(TILE_PORT_VIEWS)/llr_port.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_PORT_VIEWS)/llr_port_$(corner).lib))

$(HANDOFF_RAW)/tile/llr_tile_%.lib: $(HANDOFF_RAW)/tile/inputs.sha256 $(TILE_STAGE_DIR)/final.def $(TILE_SPEF_DIR)/llr_tile_%.spef
	CORNER=$* TILE_VIEW_DIR=$(@D) TILE_VIEW_SPEF=$(TILE_SPEF_DIR)/llr_tile_$*.spef \
	  $(call pnr,flow/tile/abstract.tcl,$(@D)/abstract_$*.log)
	grep '^abstract:' $(@D)/abstract_$*.log || true

$(HANDOFF_RAW)/tile/llr_tile.lef: $(HANDOFF_RAW)/tile/llr_tile_ss.lib
	test -s $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_RAW)/tile/llr_tile_$(corner).lib)

$(HANDOFF_TILE)/llr_tile.lef: $(HANDOFF_RAW)/tile/llr_tile.lef scripts/handoff_header.py
	@mkdir -p $(@D)
	python3 scripts/handoff_header.py $< $@ lef "abstract of llr_tile, written by flow/tile/abstract.tcl from the routed tile"

$(HANDOFF_TILE)/llr_tile_%.lib: $(HANDOFF_RAW)/tile/llr_tile_%.lib scripts/handoff_header.py
	@mkdir -p $(@D)
	python3 scripts/handoff_header.py $< $@ lib "timing view of llr_tile at $*, written by flow/tile/abstract.tcl from the routed tile"

# stand-alone constraints of each level and mode
$(HANDOFF_PORT)/llr_port.%.sdc: constraints/llr_port.%.sdc $(PORT_CHAIN_LIST) flow/handoff_sdc.tcl $(PORT_FINAL_DIR)/final.def
	@mkdir -p $(@D) $(HANDOFF_RAW)/port
	SDC_LEVEL=port SDC_MODE=$* SDC_SOURCE=$< SDC_OUT=$@ SDC_LAYOUT=$(PORT_FINAL_DIR)/final.odb \
	  $(call pnr,flow/handoff_sdc.tcl,$(HANDOFF_RAW)/port/sdc_$*.log)

$(HANDOFF_TILE)/llr_tile.%.sdc: constraints/llr_tile.%.sdc constraints/llr_tile.scan_chains.tsv flow/handoff_sdc.tcl $(TILE_FINAL_DIR)/final.def
	@mkdir -p $(@D) $(HANDOFF_RAW)/tile
	SDC_LEVEL=tile SDC_MODE=$* SDC_SOURCE=$< SDC_OUT=$@ SDC_LAYOUT=$(TILE_FINAL_DIR)/final.odb \
	  $(call pnr,flow/handoff_sdc.tcl,$(HANDOFF_RAW)/tile/sdc_$*.log)

# layouts, netlists and parasitics
$(HANDOFF_PORT)/llr_port.gds: $(PORT_FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/llr_tile.gds: $(TILE_FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/llr_port.v $(HANDOFF_PORT)/llr_port.phys.v &: $(PORT_FINAL_DIR)/final.def flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_RAW)/port
	NETLIST_LAYOUT=$(PORT_FINAL_DIR)/final.odb NETLIST_OUT=$(HANDOFF_PORT)/llr_port \
	  $(call pnr,flow/handoff_netlist.tcl,$(HANDOFF_RAW)/port/netlist.log)

$(HANDOFF_TILE)/llr_tile.v $(HANDOFF_TILE)/llr_tile.phys.v &: $(TILE_FINAL_DIR)/final.def flow/handoff_netlist.tcl $(TILE_PORT_VIEWS)/llr_port.lef
	@mkdir -p $(@D) $(HANDOFF_RAW)/tile
	NETLIST_LAYOUT=$(TILE_FINAL_DIR)/final.odb NETLIST_OUT=$(HANDOFF_TILE)/llr_tile NETLIST_LEFS=$(TILE_PORT_VIEWS)/llr_port.lef \
	  NETLIST_LIBS=$(TILE_PORT_VIEWS)/llr_port_ss.lib $(call pnr,flow/handoff_netlist.tcl,$(HANDOFF_RAW)/tile/netlist.log)

$(HANDOFF_PORT)/llr_port_%.spef: $(PORT_SPEF_DIR)/llr_port_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/llr_tile_%.spef: $(TILE_SPEF_DIR)/llr_tile_%.spef
	@mkdir -p $(@D)
	cp $< $@

# hand-off views by use: each Liberty view against its routed layout, one
# corner a session (constraints, layout, view), and each abstract against its GDS
VIEW_CHECK_CORNERS := ss tt ff
VIEW_CHECKS := $(CHECKS)/views

.PHONY: check-views check-liberty-port check-liberty-tile check-lef-port check-lef-tile

check-views:
	status=0; for target in check-liberty-tile check-lef-tile check-liberty-port check-lef-port; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

check-liberty-port: $(foreach corner,$(VIEW_CHECK_CORNERS),$(HANDOFF_PORT)/llr_port_$(corner).lib $(PORT_SPEF_DIR)/llr_port_$(corner).spef)
check-liberty-tile: $(foreach corner,$(VIEW_CHECK_CORNERS),$(HANDOFF_TILE)/llr_tile_$(corner).lib $(TILE_SPEF_DIR)/llr_tile_$(corner).spef)

check-liberty-port check-liberty-tile:
	status=0; level=$(@:check-liberty-%=%); for corner in $(VIEW_CHECK_CORNERS); do \
	  work=$(VIEW_CHECKS)/liberty_$${level}_$$corner; rm -rf $$work; mkdir -p $$work; \
	  for step in constraints layout view; do \
	    VIEW_LEVEL=$$level VIEW_CORNER=$$corner VIEW_STEP=$$step VIEW_WORK=$$work VIEW_THREADS=4 \
	      VIEW_LIB=$(HANDOFF)/llr_$$level/llr_$${level}_$$corner.lib VIEW_PORT_LIB=$(TILE_PORT_VIEWS)/llr_port_$$corner.lib \
	      LAYOUT_NETLIST=$$([ $$level = port ] && echo $(PORT_FINAL_DIR) || echo $(TILE_FINAL_DIR))/final.v \
	      LAYOUT_SPEF=$$([ $$level = port ] && echo $(PORT_SPEF_DIR) || echo $(TILE_SPEF_DIR))/llr_$${level}_$$corner.spef \
	      laypnr -exit scripts/check_liberty.tcl > $$work/$$step.log 2>&1 || { status=1; [ $$step = view ] || { tail -n 5 $$work/$$step.log; break; }; }; \
	  done; \
	  [ -f $$work/view.log ] && { $(call report_lines,$$work/view.log,liberty view); } || status=1; \
	done; exit $$status

check-lef-port: $(HANDOFF_PORT)/llr_port.lef $(HANDOFF_PORT)/llr_port.gds
	$(PYTHON_EXE) scripts/check_lef_gds.py $(HANDOFF_PORT)/llr_port.lef $(HANDOFF_PORT)/llr_port.gds llr_port \
	  $(PORT_FINAL_DIR)/final.def --signal-layers M2-M6 --supply-layers M1-M6

check-lef-tile: $(HANDOFF_TILE)/llr_tile.lef $(HANDOFF_TILE)/llr_tile.gds
	$(PYTHON_EXE) scripts/check_lef_gds.py $(HANDOFF_TILE)/llr_tile.lef $(HANDOFF_TILE)/llr_tile.gds llr_tile \
	  $(TILE_FINAL_DIR)/final.def --signal-layers M2-M7 --supply-layers M8-M9
