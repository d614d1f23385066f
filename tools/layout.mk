LAYOUT := $(BUILD)
PORT_NETLIST ?= $(SYN)/llr_port/llr_port.v
PORT_SDC ?= constraints/llr_port.func.sdc
PORT_CHAIN_LIST := constraints/llr_port.scan_chains.tsv
TILE_NETLIST ?= $(SYN)/llr_tile/llr_tile.v
TILE_SDC ?= constraints/llr_tile.func.sdc
export PORT_NETLIST PORT_SDC TILE_NETLIST TILE_SDC

PORT_PLACE_TARGET := port-place
PORT_CORNERS := ss ff tt
PORT_ABSTRACT := $(LAYOUT)/port/llr_port.lef $(foreach corner,$(PORT_CORNERS),$(LAYOUT)/port/llr_port_$(corner).lib $(LAYOUT)/port/llr_port_$(corner).power $(LAYOUT)/port/llr_port_$(corner).clock_means)

# place and route: $(call pnr,SCRIPT,LOG)
pnr = laypnr -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }

# layout picture: $(call picture,DEF,PNG,EXTRA_LEFS)
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit -threads 4 flow/picture.tcl > $(2:.png=.picture.log) 2>&1 \
  || { tail -n 10 $(2:.png=.picture.log); false; }

.PHONY: port-floorplan port-pdn port-place port-abstract tile-floorplan tile-pdn tile-place tile-groute

port-floorplan: $(LAYOUT)/port/floorplan.odb
port-pdn: $(LAYOUT)/port/pdn.odb
port-place: $(LAYOUT)/port/place.odb
port-abstract: $(PORT_ABSTRACT)
tile-floorplan: $(LAYOUT)/tile/floorplan.odb
tile-pdn: $(LAYOUT)/tile/pdn.odb
tile-place: $(LAYOUT)/tile/place.odb
tile-groute: $(LAYOUT)/tile/groute.odb

# partition
$(LAYOUT)/port/floorplan.inputs.sha256: FORCE $(PORT_NETLIST)
	$(call stamp,flow/settings.tcl flow/port/floorplan.tcl flow/scan_swap.tcl $(PORT_NETLIST) $(PORT_SDC) $(PORT_CHAIN_LIST))

$(LAYOUT)/port/floorplan.odb: $(LAYOUT)/port/floorplan.inputs.sha256 $(PORT_NETLIST)
	$(call pnr,flow/port/floorplan.tcl,$(@D)/floorplan.log)
	grep '^floorplan:' $(@D)/floorplan.log

$(LAYOUT)/port/pdn.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/pdn.tcl)

$(LAYOUT)/port/pdn.odb: $(LAYOUT)/port/pdn.inputs.sha256 $(LAYOUT)/port/floorplan.odb
	$(call pnr,flow/port/pdn.tcl,$(@D)/pdn.log)

$(LAYOUT)/port/place.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/place.tcl flow/scan_stitch.tcl $(PORT_SDC) $(PORT_CHAIN_LIST))

$(LAYOUT)/port/place.odb $(LAYOUT)/port/place.def $(LAYOUT)/port/place.v $(LAYOUT)/port/scan_chains.tsv &: $(LAYOUT)/port/place.inputs.sha256 $(LAYOUT)/port/pdn.odb
	$(call pnr,flow/port/place.tcl,$(@D)/place.log)
	grep -E '^(placed:|Design area|tns|wns)' $(@D)/place.log
	$(call picture,$(@D)/place.def,$(@D)/place.png)

# the router's own abstract writer, in a hook
ABSTRACT_LEF_TCL := tools/write_abstract_lef.tcl
export ABSTRACT_LEF_TCL

$(LAYOUT)/port/abstract.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/abstract.tcl flow/abstract_edge.tcl $(ABSTRACT_LEF_TCL) $(PORT_SDC) $(PORT_CHAIN_LIST))

# One session a corner, so that each view holds its own corner's delays.
# The views come from the routed partition unless PORT_ABSTRACT_SOURCE names another database.
PORT_ABSTRACT_SOURCE ?= $(LAYOUT)/port/final.odb
$(PORT_ABSTRACT) &: $(LAYOUT)/port/abstract.inputs.sha256 $(PORT_ABSTRACT_SOURCE)
	$(foreach corner,$(PORT_CORNERS),ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) CORNER=$(corner) $(call pnr,flow/abstract.tcl,$(LAYOUT)/port/abstract_$(corner).log);)

# tile
$(LAYOUT)/tile/floorplan.inputs.sha256: FORCE $(TILE_NETLIST)
	$(call stamp,flow/settings.tcl flow/tile/floorplan.tcl flow/scan_swap.tcl $(TILE_NETLIST) $(TILE_SDC))

$(LAYOUT)/tile/floorplan.odb: $(LAYOUT)/tile/floorplan.inputs.sha256 $(TILE_NETLIST) $(PORT_ABSTRACT)
	$(call pnr,flow/tile/floorplan.tcl,$(@D)/floorplan.log)
	grep '^tile:' $(@D)/floorplan.log

$(LAYOUT)/tile/pdn.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/tile/pdn.tcl)

$(LAYOUT)/tile/pdn.odb: $(LAYOUT)/tile/pdn.inputs.sha256 $(LAYOUT)/tile/floorplan.odb
	$(call pnr,flow/tile/pdn.tcl,$(@D)/pdn.log)

$(LAYOUT)/tile/place.inputs.sha256: FORCE $(LAYOUT)/port/scan_chains.tsv
	$(call stamp,flow/settings.tcl flow/tile/place.tcl flow/scan_stitch.tcl $(TILE_SDC) constraints/llr_tile.scan_chains.tsv $(LAYOUT)/port/scan_chains.tsv)

$(LAYOUT)/tile/place.odb $(LAYOUT)/tile/place.def $(LAYOUT)/tile/scan_chains.tsv &: $(LAYOUT)/tile/place.inputs.sha256 $(LAYOUT)/tile/pdn.odb $(LAYOUT)/port/llr_port_tt.power $(LAYOUT)/port/scan_chains.tsv
	$(call pnr,flow/tile/place.tcl,$(@D)/place.log)
	grep -E '^(placed:|Design area|tns|wns)' $(@D)/place.log
	$(call picture,$(@D)/place.def,$(@D)/place.png,$(LAYOUT)/port/llr_port.lef)

$(LAYOUT)/tile/groute.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/groute.tcl flow/congestion_map.tcl $(TILE_SDC))

$(LAYOUT)/tile/groute.odb: $(LAYOUT)/tile/groute.inputs.sha256 $(LAYOUT)/tile/place.odb
	$(call pnr,flow/groute.tcl,$(@D)/groute.log)
	tclsh flow/congestion_map.tcl $(@D)/congestion.map $(@D)/congestion.png
	cat $(@D)/boundaries.rpt

# partition from the clock tree on; PORT_STAGE_DIR may name a copy of the placed database
PORT_STAGE_DIR ?= $(LAYOUT)/port
export PORT_STAGE_DIR

# The tree builder trades skew for slack unless it is bounded. The slew aim at SS
# leaves the typical corner under the 60 ps limit at register clock pins.
CTS_ARGS := -max_skew 45 -max_slew 55
POST_ROUTE_TCL := tools/port_post_route.tcl
export CTS_ARGS POST_ROUTE_TCL

.PHONY: port-cts port-route port-final final-port

port-cts: $(PORT_STAGE_DIR)/cts.odb
port-route: $(PORT_STAGE_DIR)/route.odb
port-final: $(PORT_STAGE_DIR)/final.def
final-port: port-final

ifneq ($(abspath $(PORT_STAGE_DIR)),$(abspath $(LAYOUT)/port))
$(PORT_STAGE_DIR)/place.odb: $(LAYOUT)/port/place.odb
	mkdir -p $(@D)
	cp $< $@
endif

$(PORT_STAGE_DIR)/cts.args: FORCE
	@mkdir -p $(@D)
	@echo '$(CTS_ARGS)' | cmp -s - $@ || echo '$(CTS_ARGS)' > $@

$(PORT_STAGE_DIR)/cts.inputs.sha256: $(PORT_STAGE_DIR)/cts.args FORCE
	$(call stamp,flow/settings.tcl flow/port/cts.tcl $(PORT_SDC) $(PORT_CHAIN_LIST) $(PORT_STAGE_DIR)/cts.args)

$(PORT_STAGE_DIR)/cts.odb: $(PORT_STAGE_DIR)/cts.inputs.sha256 $(PORT_STAGE_DIR)/place.odb
	$(call pnr,flow/port/cts.tcl,$(@D)/cts.log)
	grep -E '^(placed:|Design area|tns|wns|worst slack)|CTS-0901' $(@D)/cts.log

$(PORT_STAGE_DIR)/route.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/route.tcl $(PORT_SDC) $(PORT_CHAIN_LIST) tools/port_post_route.tcl)

$(PORT_STAGE_DIR)/route.odb: $(PORT_STAGE_DIR)/route.inputs.sha256 $(PORT_STAGE_DIR)/cts.odb
	$(call pnr,flow/port/route.tcl,$(@D)/route.log)
	grep -E '^(placed:|Design area|tns|wns|worst slack|antenna:)' $(@D)/route.log

$(PORT_STAGE_DIR)/final.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/final.tcl tools/write_gds.tcl)

$(PORT_STAGE_DIR)/final.def $(PORT_STAGE_DIR)/final.odb $(PORT_STAGE_DIR)/final.gds $(PORT_STAGE_DIR)/final.v &: $(PORT_STAGE_DIR)/final.inputs.sha256 $(PORT_STAGE_DIR)/route.odb
	$(call pnr,flow/port/final.tcl,$(@D)/final.log)
	$(call pnr,tools/write_gds.tcl,$(@D)/gds.log)
	$(call picture,$(@D)/final.def,$(@D)/final.png)

# tile from the clock tree on; TILE_STAGE_DIR may name a copy of the placed database,
# and TILE_PORT_VIEWS the folder of the partition's LEF and timing views
TILE_STAGE_DIR ?= $(LAYOUT)/tile
TILE_PORT_VIEWS ?= $(LAYOUT)/port
export TILE_STAGE_DIR TILE_PORT_VIEWS

.PHONY: tile-cts tile-route tile-eco tile-final final-tile

tile-cts: $(TILE_STAGE_DIR)/cts.odb
tile-route: $(TILE_STAGE_DIR)/route.odb
tile-eco: $(TILE_STAGE_DIR)/eco.odb
tile-final: $(TILE_STAGE_DIR)/final.def
final-tile: tile-final

ifneq ($(abspath $(TILE_STAGE_DIR)),$(abspath $(LAYOUT)/tile))
$(TILE_STAGE_DIR)/place.odb: $(LAYOUT)/tile/place.odb
	mkdir -p $(@D)
	cp $< $@
endif

# The trees below the regional gates are held to 30 ps of skew, and their
# slew aim leaves the typical corner under 60 ps at register clock pins.
TILE_CTS_ARGS := -max_skew 30 -max_slew 55
export TILE_CTS_ARGS

$(TILE_STAGE_DIR)/cts.args: FORCE
	@mkdir -p $(@D)
	@echo '$(TILE_CTS_ARGS)' | cmp -s - $@ || echo '$(TILE_CTS_ARGS)' > $@

$(TILE_STAGE_DIR)/cts.inputs.sha256: $(TILE_STAGE_DIR)/cts.args FORCE $(TILE_PORT_VIEWS)/llr_port.lef $(TILE_PORT_VIEWS)/llr_port_ss.lib $(TILE_PORT_VIEWS)/llr_port_ff.lib
	$(call stamp,flow/settings.tcl flow/tile/cts.tcl $(TILE_SDC) $(TILE_STAGE_DIR)/cts.args $(TILE_PORT_VIEWS)/llr_port.lef $(TILE_PORT_VIEWS)/llr_port_ss.lib $(TILE_PORT_VIEWS)/llr_port_ff.lib $(TILE_PORT_VIEWS)/llr_port_ss.clock_means $(TILE_PORT_VIEWS)/llr_port_ff.clock_means)

$(TILE_STAGE_DIR)/cts.odb $(TILE_STAGE_DIR)/cts.def &: $(TILE_STAGE_DIR)/cts.inputs.sha256 $(TILE_STAGE_DIR)/place.odb
	$(call pnr,flow/tile/cts.tcl,$(@D)/cts.log)
	grep -E '^(trunk:|gate output|branch|Design area|tns|wns|worst slack)' $(@D)/cts.log

TILE_PORT_GDS ?= $(LAYOUT)/port/final.gds
TILE_POST_ROUTE_TCL := tools/tile_post_route.tcl
export TILE_PORT_GDS TILE_POST_ROUTE_TCL

$(TILE_STAGE_DIR)/route.inputs.sha256: FORCE $(TILE_PORT_VIEWS)/llr_port.lef
	$(call stamp,flow/settings.tcl flow/tile/route.tcl $(TILE_SDC) $(TILE_POST_ROUTE_TCL) $(TILE_PORT_VIEWS)/llr_port.lef)

$(TILE_STAGE_DIR)/route.odb: $(TILE_STAGE_DIR)/route.inputs.sha256 $(TILE_STAGE_DIR)/cts.def
	$(call pnr,flow/tile/route.tcl,$(@D)/route.log)
	grep -E '^(global route:|Design area|tns|wns|worst slack)' $(@D)/route.log
	tclsh flow/congestion_map.tcl $(@D)/congestion.map $(@D)/congestion.png

# timing ECO on the routed database: threshold swaps of buffers, no new wires
$(TILE_STAGE_DIR)/eco.inputs.sha256: FORCE $(TILE_PORT_VIEWS)/llr_port_ss.lib $(TILE_PORT_VIEWS)/llr_port_ff.lib
	$(call stamp,flow/settings.tcl flow/tile/eco.tcl $(TILE_SDC) $(TILE_PORT_VIEWS)/llr_port_ss.lib $(TILE_PORT_VIEWS)/llr_port_ff.lib)

$(TILE_STAGE_DIR)/eco.odb: $(TILE_STAGE_DIR)/eco.inputs.sha256 $(TILE_STAGE_DIR)/route.odb
	$(call pnr,flow/tile/eco.tcl,$(@D)/eco.log)
	grep -E '^eco: (before|after|left)' $(@D)/eco.log

$(TILE_STAGE_DIR)/final.inputs.sha256: FORCE $(TILE_PORT_GDS)
	$(call stamp,flow/settings.tcl flow/tile/final.tcl $(TILE_PORT_GDS))

$(TILE_STAGE_DIR)/final.def $(TILE_STAGE_DIR)/final.gds $(TILE_STAGE_DIR)/final.v &: $(TILE_STAGE_DIR)/final.inputs.sha256 $(TILE_STAGE_DIR)/eco.odb
	$(call pnr,flow/tile/final.tcl,$(@D)/final.log)
	$(call picture,$(@D)/final.def,$(@D)/final.png,$(TILE_PORT_VIEWS)/llr_port.lef)

# trunk and clock gate figures on the routed tile, one corner a session
TRUNK_CORNERS := ss ff tt
ENABLE_CORNERS := ss ff

.PHONY: tile-trunk-report tile-enable-report

tile-trunk-report: $(TILE_STAGE_DIR)/final.def
	status=0; for corner in $(TRUNK_CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DEF=$< laypnr -exit scripts/trunk_report.tcl > $(TILE_STAGE_DIR)/trunk_$$corner.log 2>&1 || status=1; \
	  sed -n '/^trunk delay/,/^\(PASS\|FAIL\)/p' $(TILE_STAGE_DIR)/trunk_$$corner.log; \
	  grep -q '^\(PASS\|FAIL\)' $(TILE_STAGE_DIR)/trunk_$$corner.log || { tail -n 5 $(TILE_STAGE_DIR)/trunk_$$corner.log; status=1; }; \
	done; exit $$status

tile-enable-report: $(TILE_STAGE_DIR)/final.def
	status=0; for corner in $(ENABLE_CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DEF=$< laypnr -exit scripts/enable_report.tcl > $(TILE_STAGE_DIR)/enable_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock gating checks/,/^\(PASS\|FAIL\)/p' $(TILE_STAGE_DIR)/enable_$$corner.log; \
	  grep -q '^\(PASS\|FAIL\)' $(TILE_STAGE_DIR)/enable_$$corner.log || { tail -n 5 $(TILE_STAGE_DIR)/enable_$$corner.log; status=1; }; \
	done; exit $$status

# the router's checker in windows along every partition edge of the routed tile
# OpenROAD runs it on the DEF: laypnr's check_drc counts a line end whose
# keep-out meets a block only as DRT-9906 ("by the stricter reading"), where
# the sign-off check marks it.
TILE_EDGE_DRC_DEF ?= $(TILE_STAGE_DIR)/final.def
TILE_EDGE_DRC_LEF ?= $(TILE_PORT_VIEWS)/llr_port.lef
TILE_EDGE_DRC_REPORT ?= $(dir $(TILE_EDGE_DRC_DEF))edge_drc.rpt

.PHONY: tile-edge-drc

tile-edge-drc: $(TILE_EDGE_DRC_DEF)
	rm -f $(TILE_EDGE_DRC_REPORT)
	status=0; EDGE_DRC_DEF=$(TILE_EDGE_DRC_DEF) EDGE_DRC_LEF=$(TILE_EDGE_DRC_LEF) EDGE_DRC_REPORT=$(TILE_EDGE_DRC_REPORT) \
	  openroad -no_splash -threads 4 -exit flow/tile/edge_drc.tcl > $(TILE_EDGE_DRC_REPORT:.rpt=.log) 2>&1 || status=1; \
	grep -q '^\(PASS\|FAIL\)' $(TILE_EDGE_DRC_REPORT) 2>/dev/null && sed -n '/^markers against/,/^other markers/p;/^\(not \|PASS\|FAIL\)/p' $(TILE_EDGE_DRC_REPORT) \
	  || { tail -n 5 $(TILE_EDGE_DRC_REPORT:.rpt=.log); status=1; }; \
	exit $$status
