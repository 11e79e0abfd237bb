HUB := $(BUILD)/hub
HUB_RTL := $(call design_list,designs/sth_hub.json,files)
HUB_SDC := constraints/sth_hub.func.sdc constraints/sth_hub.shift.sdc
HUB_FLOW := flow/sth_hub/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS)
HUB_TILE_VIEWS := $(TILE)/views/sth_tile.lef $(TILE)/views/sth_tile_SS.lib

# the hub is synthesized with each tile as a cell of its timing view, so the tile's own RTL stays out;
# the clock and reset wrappers that both levels use stay in
HUB_WRAPPERS := rtl/sth_clk_mux.sv rtl/sth_rst_sync.sv rtl/sth_sync.sv rtl/sth_icg.sv
HUB_SYNTH_RTL := $(filter-out $(filter-out $(HUB_WRAPPERS),$(TILE_RTL)),$(HUB_RTL))

HUB_SCENES := flow/sth_hub/scenes.tcl flow/sth_hub/reports.tcl $(TILE)/views/sth_tile_TT.lib $(TILE)/views/sth_tile_FF.lib

.PHONY: hub hub-synth hub-floorplan hub-place hub-clock hub-route hub-eco hub-final hub-gds hub-views hub-pictures \
  signoff-hub-ld signoff-hub-early signoff-hub

hub: $(HUB)/place.odb

# a plain make builds the hub through its GDS and views as well
all: hub-views hub-gds

# hub: synthesis
hub-synth: $(HUB)/synth.v

$(HUB)/synth.v: $(HUB_SYNTH_RTL) $(TILE)/views/sth_tile_SS.lib constraints/sth_hub.func.sdc tools/synth.tcl designs/sth_hub.json
	@mkdir -p $(@D)
	rm -rf $(HUB)/stages
	SYNTH_TOP=sth_hub SYNTH_FILES="$(HUB_SYNTH_RTL)" SYNTH_SDC=constraints/sth_hub.func.sdc SYNTH_OUT=$(HUB) \
	  SYNTH_MACRO_LIBS=$(TILE)/views/sth_tile_SS.lib SYNTH_ASYNC_INPUTS="rst_strm_n rst_apb_n" \
	  $(SYNTHESIZE) > $(HUB)/synth.log 2>&1 || { tail -n 30 $(HUB)/synth.log; exit 1; }

# hub: outline, tiles, pins, station fence, scan swap, taps, grid and bumps
hub-floorplan: $(HUB)/floorplan.odb

$(HUB)/floorplan.odb: $(HUB)/synth.v $(HUB_TILE_VIEWS) flow/sth_hub/floorplan.tcl flow/sth_hub/taps.tcl \
  flow/sth_hub/pdn.tcl flow/check_bumps.py signoff/sth_hub.bumps.toml $(HUB_FLOW) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/floorplan.log flow/sth_hub/floorplan.tcl > /dev/null || { tail -n 30 $(HUB)/floorplan.log; exit 1; }
	python3 flow/check_bumps.py $(HUB)/bump_sources.toml signoff/sth_hub.bumps.toml || { rm -f $@; exit 1; }

# hub: port buffers, placement, chains and repairs
hub-place: $(HUB)/place.odb

$(HUB)/place.odb: $(HUB)/floorplan.odb flow/sth_hub/place.tcl flow/sth_hub/scan_chains.tcl $(HUB_FLOW) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/place.log flow/sth_hub/place.tcl > /dev/null || { tail -n 30 $(HUB)/place.log; exit 1; }

# hub: trunks to the tiles, the top's trees behind the tiles' own latency, phase chains, and repairs in both
# modes at every corner
hub-clock: $(HUB)/clock.odb

$(HUB)/clock.odb: $(HUB)/place.odb flow/sth_hub/clock.tcl flow/sth_hub/trunks.tcl $(HUB_FLOW) $(HUB_SCENES) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/clock.log flow/sth_hub/clock.tcl > /dev/null || { tail -n 30 $(HUB)/clock.log; exit 1; }

# hub: global and detailed routing, with repairs on the global routes and on extracted wires
hub-route: $(HUB)/route.odb

$(HUB)/route.odb: $(HUB)/clock.odb flow/sth_hub/route.tcl $(HUB_FLOW) $(HUB_SCENES) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/route.log flow/sth_hub/route.tcl > /dev/null || { tail -n 30 $(HUB)/route.log; exit 1; }

# hub: the trunks and trees in step again on extracted wires, and the repairs of what that moved
hub-eco: $(HUB)/eco.odb

$(HUB)/eco.odb: $(HUB)/route.odb flow/sth_hub/eco.tcl flow/sth_hub/trunks.tcl $(HUB_FLOW) $(HUB_SCENES) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/eco.log flow/sth_hub/eco.tcl > /dev/null || { tail -n 30 $(HUB)/eco.log; exit 1; }

# hub: fill, final checks, and the database, DEF, netlist and parasitics that are handed on
hub-final: $(HUB)/final.def

$(HUB)/final.def: $(HUB)/eco.odb flow/sth_hub/finish.tcl $(HUB_FLOW) $(HUB_SCENES) $(HUB_SDC)
	$(LAYOUT) -log $(HUB)/final.log flow/sth_hub/finish.tcl > /dev/null || { tail -n 30 $(HUB)/final.log; exit 1; }

# hub: GDS, the platform's cells and the tile's GDS merged into the final DEF by KLayout, cells kept as instances
hub-gds: $(HUB)/final.gds

$(HUB)/final.gds: $(HUB)/final.def $(TILE)/final.gds $(TILE)/views/sth_tile.lef flow/sth_hub/gds.py
	klayout -zz -r flow/sth_hub/gds.py -rd def_file=$(HUB)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd tile_lef=$(TILE)/views/sth_tile.lef -rd tile_gds=$(TILE)/final.gds > $(HUB)/gds.log 2>&1 || \
	  { tail -n 30 $(HUB)/gds.log; exit 1; }

# hub: abstract and timing views, one corner and mode a session, from SDCs without drivers
hub-views: $(HUB)/views/sth_hub.lef $(HUB)/views/sth_hub_TT.lib $(HUB)/views/sth_hub_FF.lib

$(HUB)/views/sth_hub.lef: $(HUB)/views/sth_hub_SS.lib

$(HUB)/views/sth_hub_%.lib: $(HUB)/final.gds flow/sth_hub/views.tcl flow/sth_hub/routed.tcl $(HUB_FLOW) $(HUB_SCENES) \
  $(HUB_SDC)
	@mkdir -p $(@D)
	for mode in func shift; do \
	  CORNER=$* VIEW_MODE=$$mode $(LAYOUT) -log $(HUB)/views/views_$*_$$mode.log flow/sth_hub/views.tcl > /dev/null || \
	    { tail -n 30 $(HUB)/views/views_$*_$$mode.log; exit 1; }; \
	done

# the placed and the routed hub, drawn by the open layout viewer
hub-pictures: $(HUB)/img/sth_hub_placed.png $(HUB)/img/sth_hub_routed.png $(HUB)/img/sth_hub_small.png

$(HUB)/img/sth_hub_placed.png: $(HUB)/place.odb flow/sth_hub/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HUB)/place.def PICTURE_LEF=$(TILE)/views/sth_tile.lef PICTURE_PNG=$@ \
	  PICTURE_WIDTH=2000 openroad -no_init -exit flow/sth_hub/picture.tcl > $(HUB)/img/picture.log 2>&1

$(HUB)/img/sth_hub_routed.png: $(HUB)/final.def flow/sth_hub/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HUB)/final.def PICTURE_LEF=$(TILE)/views/sth_tile.lef PICTURE_PNG=$@ \
	  PICTURE_WIDTH=2000 openroad -no_init -exit flow/sth_hub/picture.tcl > $(HUB)/img/picture_routed.log 2>&1

$(HUB)/img/sth_hub_small.png: $(HUB)/final.def flow/sth_hub/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HUB)/final.def PICTURE_LEF=$(TILE)/views/sth_tile.lef PICTURE_PNG=$@ \
	  PICTURE_WIDTH=900 openroad -no_init -exit flow/sth_hub/picture.tcl > $(HUB)/img/picture_small.log 2>&1

# sign-off of the hub's configuration and sources, and of its placed constraints and taps
signoff-hub-ld:
	signoff run signoff/sth_hub.toml --only lock,design --out $(BUILD)/signoff-hub-ld

signoff-hub-early: $(HUB)/place.odb
	signoff run signoff/sth_hub.toml --early $(HUB)/place.def --out $(BUILD)/signoff-hub-early

# whole sign-off of the routed hub, both modes, with each workload's power as its own variant
signoff-hub: $(HUB)/final.gds $(HUB)/synth.v tile-power
	signoff run signoff/sth_hub.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-hub
	signoff run signoff/sth_hub.toml -j $(SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift --only power,ir \
	  --out $(BUILD)/signoff-hub-shift
