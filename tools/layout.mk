LAYOUT := $(BUILD)
PORT_NETLIST ?= $(SYN)/llr_port/llr_port.v
PORT_SDC ?= constraints/llr_port.func.sdc
TILE_NETLIST ?= $(SYN)/llr_tile/llr_tile.v
TILE_SDC ?= constraints/llr_tile.func.sdc
export PORT_NETLIST PORT_SDC TILE_NETLIST TILE_SDC

PORT_PLACE_TARGET := port-place
PORT_CORNERS := ss ff tt
PORT_ABSTRACT := $(LAYOUT)/port/llr_port.lef $(foreach corner,$(PORT_CORNERS),$(LAYOUT)/port/llr_port_$(corner).lib $(LAYOUT)/port/llr_port_$(corner).power)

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
$(LAYOUT)/port/floorplan.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/floorplan.tcl $(PORT_NETLIST) $(PORT_SDC))

$(LAYOUT)/port/floorplan.odb: $(LAYOUT)/port/floorplan.inputs.sha256 $(PORT_NETLIST)
	$(call pnr,flow/port/floorplan.tcl,$(@D)/floorplan.log)
	grep '^floorplan:' $(@D)/floorplan.log

$(LAYOUT)/port/pdn.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/pdn.tcl)

$(LAYOUT)/port/pdn.odb: $(LAYOUT)/port/pdn.inputs.sha256 $(LAYOUT)/port/floorplan.odb
	$(call pnr,flow/port/pdn.tcl,$(@D)/pdn.log)

$(LAYOUT)/port/place.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/port/place.tcl $(PORT_SDC))

$(LAYOUT)/port/place.odb $(LAYOUT)/port/place.def $(LAYOUT)/port/place.v &: $(LAYOUT)/port/place.inputs.sha256 $(LAYOUT)/port/pdn.odb
	$(call pnr,flow/port/place.tcl,$(@D)/place.log)
	grep -E '^(placed:|Design area|tns|wns)' $(@D)/place.log
	$(call picture,$(@D)/place.def,$(@D)/place.png)

$(LAYOUT)/port/abstract.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/abstract.tcl $(PORT_SDC))

# One session a corner, so that each view holds its own corner's delays.
$(PORT_ABSTRACT) &: $(LAYOUT)/port/abstract.inputs.sha256 $(LAYOUT)/port/place.odb
	$(foreach corner,$(PORT_CORNERS),CORNER=$(corner) $(call pnr,flow/abstract.tcl,$(LAYOUT)/port/abstract_$(corner).log);)

# tile
$(LAYOUT)/tile/floorplan.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/tile/floorplan.tcl $(TILE_NETLIST) $(TILE_SDC))

$(LAYOUT)/tile/floorplan.odb: $(LAYOUT)/tile/floorplan.inputs.sha256 $(TILE_NETLIST) $(PORT_ABSTRACT)
	$(call pnr,flow/tile/floorplan.tcl,$(@D)/floorplan.log)
	grep '^tile:' $(@D)/floorplan.log

$(LAYOUT)/tile/pdn.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/tile/pdn.tcl)

$(LAYOUT)/tile/pdn.odb: $(LAYOUT)/tile/pdn.inputs.sha256 $(LAYOUT)/tile/floorplan.odb
	$(call pnr,flow/tile/pdn.tcl,$(@D)/pdn.log)

$(LAYOUT)/tile/place.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/tile/place.tcl $(TILE_SDC))

$(LAYOUT)/tile/place.odb $(LAYOUT)/tile/place.def &: $(LAYOUT)/tile/place.inputs.sha256 $(LAYOUT)/tile/pdn.odb $(LAYOUT)/port/llr_port_tt.power
	$(call pnr,flow/tile/place.tcl,$(@D)/place.log)
	grep -E '^(placed:|Design area|tns|wns)' $(@D)/place.log
	$(call picture,$(@D)/place.def,$(@D)/place.png,$(LAYOUT)/port/llr_port.lef)

$(LAYOUT)/tile/groute.inputs.sha256: FORCE
	$(call stamp,flow/settings.tcl flow/groute.tcl flow/congestion_map.tcl $(TILE_SDC))

$(LAYOUT)/tile/groute.odb: $(LAYOUT)/tile/groute.inputs.sha256 $(LAYOUT)/tile/place.odb
	$(call pnr,flow/groute.tcl,$(@D)/groute.log)
	tclsh flow/congestion_map.tcl $(@D)/congestion.map $(@D)/congestion.png
	cat $(@D)/boundaries.rpt
