R13 := $(BUILD)/r13
R13_TILE := $(R13)/tile
R13_HUB := $(R13)/hub
R13_ROOT := $(R13)/root
KIT_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the plan (doc/plan.rst, Spare cells and decap): every register within SPARE_REACH um (the top's west column,
# SPARE_REACH_HUB) of a cluster with a spare flop and at least SPARE_GATES spare gates, each cluster's cells within
# SPARE_SPREAD um of its centre; clusters planned on a grid with every register within SPARE_TARGET um
# of a point, at least SPARE_SHARE percent of a level's cells, each at the nearest free place with a run of
# SPARE_RUN um and SPARE_ROOM um of free row width
SPARE_REACH := 20
SPARE_REACH_HUB := 36
SPARE_SPREAD := 6
SPARE_TARGET := 19
SPARE_GATES := 8
SPARE_SHARE := 1.5
SPARE_CLUSTER_CELLS := 18
SPARE_RUN := 1.4
SPARE_ROOM := 10
SPARE_PLAN = python3 flow/spares/plan.py --target $(SPARE_TARGET) --share $(SPARE_SHARE) \
  --cluster-cells $(SPARE_CLUSTER_CELLS) --run $(SPARE_RUN) --room $(SPARE_ROOM)
SPARE_CHECK = python3 checks/spares.py check --gates $(SPARE_GATES) --spread $(SPARE_SPREAD) --mix flow/spares/mix.tsv
SPARES_TCL := flow/spares/spares.tcl flow/spares/reports.tcl flow/spares/mix.tsv

# The release's own make rules, run in a root whose sources are ECO 1's patched copy and whose build/tile and
# build/hub are release 1.3's folders. The final databases are the base ECO's own; the release's products
# before them are kept as they are, so that their rules stay idle.
R13_KEPT := build/tile/synth.v build/tile/place.odb build/tile/eco.odb build/hub/synth.v build/hub/place.odb \
  build/hub/eco.odb
R13_MAKE = $(MAKE) --no-print-directory -C $(R13_ROOT) $(foreach file,$(R13_KEPT),-o $(file))

.PHONY: r13 r13-tile r13-hub r13-equivalence r13-handoff r13-spares r13-spares-bad-input signoff-r13-tile \
  signoff-r13-hub r13-tile-power r13-own-checks r13-flat-timing r13-shift-windows r13-integration signoff-release-1.2

# the root: ECO 1's sources, the project's scripts, and release 1.3's folders as build/tile and build/hub
$(R13_ROOT)/.root: $(ECO_SRC)/.patched
	rm -rf $(R13_ROOT) && mkdir -p $(R13_ROOT)/build $(R13_TILE) $(R13_HUB)
	for dir in flow constraints tools checks dft tests doc eco runs Makefile; do ln -s $(CURDIR)/$$dir $(R13_ROOT)/$$dir; done
	mkdir -p $(R13_ROOT)/signoff
	for file in signoff/*; do ln -s $(CURDIR)/$$file $(R13_ROOT)/$$file; done
	for mode in func shift; do ln -sfn $(CURDIR)/signoff/sth_hub_r13.$$mode.toml $(R13_ROOT)/signoff/sth_hub.$$mode.toml; done
	for dir in rtl model tb; do ln -s $(CURDIR)/$(ECO_SRC)/$$dir $(R13_ROOT)/$$dir; done
	mkdir -p $(R13_ROOT)/designs
	for file in $(ECO_SRC)/designs/*.json; do sed 's#$(ECO_SRC)/##g' $$file > $(R13_ROOT)/designs/$$(basename $$file); done
	ln -s $(CURDIR)/$(R13_TILE) $(R13_ROOT)/build/tile
	ln -s $(CURDIR)/$(R13_HUB) $(R13_ROOT)/build/hub
	touch $@

# tile: ECO 1's files that release 1.3 keeps (synthesis, chains, the routed database before fill)
$(R13_TILE)/.kept: $(ECO)/.final $(R13_ROOT)/.root
	for file in $(ECO_TILE)/*; do \
	  name=$$(basename $$file); \
	  case $$name in final.*|place.*|route.*|views|img|stages|equivalence.pass|timing.log|gds.log|frozen.toml) continue;; esac; \
	  ln -sfn $(CURDIR)/$$file $(R13_TILE)/$$name; \
	done
	ln -sfn $(CURDIR)/$(ECO_TILE)/stages $(R13_TILE)/stages
	touch $@

# tile: the clusters from release 1.2's registers, then the base ECO on its final database, and last the
# threshold swaps of ECO 1 on any near miss
r13-tile: $(R13)/.tile

$(R13_TILE)/clusters.tsv: $(ECO)/.final flow/spares/plan.py
	@mkdir -p $(@D)
	$(SPARE_PLAN) $(ECO_TILE)/final.def $@

$(R13)/.tile: $(R13_TILE)/.kept $(R13_TILE)/clusters.tsv flow/sth_tile/r13_base.tcl flow/eco/final.tcl \
  flow/sth_tile/vt_final.tcl flow/sth_tile/vt_swap.tcl $(SPARES_TCL) $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	R13_START=$(ECO_TILE)/final.odb R13_START_SPEF=$(ECO_TILE)/final.spef R13_BUILD=$(R13_TILE) \
	  $(LAYOUT) -log $(R13_TILE)/base.log flow/sth_tile/r13_base.tcl > /dev/null || \
	  { tail -n 30 $(R13_TILE)/base.log; exit 1; }
	ECO_BUILD=$(R13_TILE) $(LAYOUT) -log $(R13_TILE)/timing.log flow/sth_tile/vt_final.tcl > /dev/null || \
	  { tail -n 30 $(R13_TILE)/timing.log; exit 1; }
	@grep -h '^eco: [0-9]\|^spares:\|^stream ports' $(R13_TILE)/base.log $(R13_TILE)/timing.log
	touch $@

# tile: GDS and views by the release's rules
$(R13)/.tile-built: $(R13)/.tile flow/sth_tile/views.tcl flow/sth_tile/gds.py
	$(R13_MAKE) gds views
	touch $@

# tile: the placed netlist with its spares against release 1.2's final netlist, scan held off and its outputs left
# out; sign-off's rtl check proves the final netlist against the patched RTL
R13_EQ := $(R13)/equivalence
r13-equivalence: $(R13)/equivalence.pass

$(R13)/equivalence.pass: EQ_TOP := sth_tile
$(R13)/equivalence.pass: EQ_LIBS := $(SS_LIBS)
$(R13)/equivalence.pass: EQ_CLOCKS := clk_strm clk_shift clk_apb clk_scan
$(R13)/equivalence.pass: EQ_CONSTANTS := scan_en: 0
$(R13)/equivalence.pass: $(R13)/.tile flow/sth_tile/r13_equivalence.tcl flow/lib/strip_ports.tcl $(TILE_FLOW)
	rm -rf $(R13_EQ) && mkdir -p $(R13_EQ)/in
	EQUIVALENCE_DB=$(ECO_TILE)/final.odb STRIPPED_NETLIST=$(R13_EQ)/in/golden.v \
	  $(LAYOUT) -log $(R13_EQ)/golden.log flow/sth_tile/r13_equivalence.tcl > /dev/null
	EQUIVALENCE_DB=$(R13_TILE)/place.odb STRIPPED_NETLIST=$(R13_EQ)/in/net.v \
	  $(LAYOUT) -log $(R13_EQ)/net.log flow/sth_tile/r13_equivalence.tcl > /dev/null
	printf '%s\n' "$$netlist_equivalence_job" > $(R13_EQ)/job.yaml
	cd $$(readlink -f $(R13_EQ)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; exit $$status
	touch $@

# hub: release 1.2's routed hub before fill, which is release 1.1's, with its other files kept
$(R13_HUB)/.kept: $(HUB)/eco.odb $(R13_ROOT)/.root
	for file in $(HUB)/*; do \
	  name=$$(basename $$file); \
	  case $$name in final.*|views|img|stages|signoff*|gds.log) continue;; esac; \
	  ln -sfn $(CURDIR)/$$file $(R13_HUB)/$$name; \
	done
	touch $@

r13-hub: $(R13)/.hub

$(R13_HUB)/clusters.tsv: $(HUB)/final.def flow/spares/plan.py
	@mkdir -p $(@D)
	$(SPARE_PLAN) $(HUB)/final.def $@

$(R13)/.hub: $(R13_HUB)/.kept $(R13)/.tile-built $(R13_HUB)/clusters.tsv flow/sth_hub/r13_base.tcl flow/eco/final.tcl \
  $(SPARES_TCL) $(HUB_FLOW) flow/sth_hub/scenes.tcl flow/sth_hub/reports.tcl $(HUB_SDC)
	R13_START=$(HUB)/eco.odb R13_START_SPEF=$(HUB)/final.spef R13_TILE_VIEWS=$(R13_TILE)/views R13_BUILD=$(R13_HUB) \
	  $(LAYOUT) -log $(R13_HUB)/base.log flow/sth_hub/r13_base.tcl > /dev/null || \
	  { tail -n 30 $(R13_HUB)/base.log; exit 1; }
	@grep -h '^eco: [0-9]\|^spares:' $(R13_HUB)/base.log
	touch $@

# both levels' GDS and views by the release's rules
r13: $(R13)/.built

$(R13)/.built: $(R13)/.hub flow/sth_hub/views.tcl flow/sth_hub/gds.py
	$(R13_MAKE) hub-gds hub-views
	touch $@

# the spare check of each level, and layouts without one cluster, which must fail it: the tile's south-west
# corner and the hub's row-turn station
r13-spares: $(R13)/.built checks/spares.py
	$(SPARE_CHECK) --reach $(SPARE_REACH) --def $(R13_TILE)/final.def --list $(R13_TILE)/spares.tsv --lef $(KIT_LEFS)
	$(SPARE_CHECK) --reach $(SPARE_REACH_HUB) --def $(R13_HUB)/final.def --list $(R13_HUB)/spares.tsv \
	  --lef $(KIT_LEFS) $(R13_TILE)/views/sth_tile.lef

R13_SPARES_BAD := $(R13)/spares-bad
r13-spares-bad-input: $(R13)/.built checks/spares.py tests/cases/spare_cluster_removed.py
	rm -rf $(R13_SPARES_BAD) && mkdir -p $(R13_SPARES_BAD)/tile $(R13_SPARES_BAD)/hub
	python3 tests/cases/spare_cluster_removed.py c00 $(R13_TILE)/final.def $(R13_TILE)/spares.tsv $(R13_SPARES_BAD)/tile
	! cmp -s $(R13_TILE)/final.def $(R13_SPARES_BAD)/tile/final.def
	! $(SPARE_CHECK) --reach $(SPARE_REACH) --def $(R13_SPARES_BAD)/tile/final.def \
	  --list $(R13_SPARES_BAD)/tile/spares.tsv --lef $(KIT_LEFS) > $(R13_SPARES_BAD)/tile/check.log
	cat $(R13_SPARES_BAD)/tile/check.log
	grep -q 'spares: FAIL .* um from the nearest usable cluster, over' $(R13_SPARES_BAD)/tile/check.log
	python3 tests/cases/spare_cluster_removed.py c11 $(R13_HUB)/final.def $(R13_HUB)/spares.tsv $(R13_SPARES_BAD)/hub
	! $(SPARE_CHECK) --reach $(SPARE_REACH_HUB) --def $(R13_SPARES_BAD)/hub/final.def \
	  --list $(R13_SPARES_BAD)/hub/spares.tsv --lef $(KIT_LEFS) $(R13_TILE)/views/sth_tile.lef \
	  > $(R13_SPARES_BAD)/hub/check.log
	cat $(R13_SPARES_BAD)/hub/check.log
	grep -q 'spares: FAIL u_station.* um from the nearest usable cluster, over' $(R13_SPARES_BAD)/hub/check.log

# the hand-off by the release's rule, each level's spare list beside it, and the views check reading it back
R13_HANDOFF := $(R13_ROOT)/build/handoff
r13-handoff: $(R13)/.built checks/spares.py checks/views.py
	$(R13_MAKE) handoff
	python3 checks/spares.py list --def $(R13_TILE)/final.def --list $(R13_TILE)/spares.tsv --lef $(KIT_LEFS) \
	  --out $(R13_HANDOFF)/sth_tile/sth_tile_spares.tsv
	python3 checks/spares.py list --def $(R13_HUB)/final.def --list $(R13_HUB)/spares.tsv \
	  --lef $(KIT_LEFS) $(R13_TILE)/views/sth_tile.lef --out $(R13_HANDOFF)/sth_hub/sth_hub_spares.tsv
	$(R13_MAKE) handoff-views HANDOFF_SPARES=1

# whole sign-off of release 1.3's tile, then of the hub around it, each with the shift workload's power and drop
R13_SIGNOFF_JOBS := 8

signoff-r13-tile: $(BUILD)/signoff-r13-tile.done

$(BUILD)/signoff-r13-tile.done: $(R13)/.tile-built
	signoff run signoff/sth_tile_r13.toml -j $(R13_SIGNOFF_JOBS) --out $(BUILD)/signoff-r13-tile
	signoff run signoff/sth_tile_r13.toml -j $(R13_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-r13-tile-shift
	touch $@

R13_TILE_POWER = $(BUILD)/signoff-r13-tile/report.json=signoff/sth_hub_r13.func.toml \
  $(BUILD)/signoff-r13-tile-shift/report.json=signoff/sth_hub_r13.shift.toml
r13-tile-power: $(BUILD)/signoff-r13-tile.done flow/check_tile_power.py
	python3 flow/check_tile_power.py $(R13_TILE_POWER)

signoff-r13-hub: $(BUILD)/signoff-r13-hub.done

$(BUILD)/signoff-r13-hub.done: $(R13)/.built $(BUILD)/signoff-r13-tile.done r13-tile-power
	signoff run signoff/sth_hub_r13.toml -j $(R13_SIGNOFF_JOBS) --out $(BUILD)/signoff-r13-hub
	signoff run signoff/sth_hub_r13.toml -j $(R13_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-r13-hub-shift
	touch $@

# the project's own checks on release 1.3's final netlists, by the release's rules, after the hand-off, which
# traces the same chain descriptions
r13-own-checks: $(R13)/.built r13-handoff r13-spares r13-spares-bad-input
	$(R13_MAKE) own-checks $(ECO_FINAL_CHECKS)

r13-flat-timing: $(R13)/.built
	$(R13_MAKE) flat-timing flat-timing-bad-input

r13-shift-windows: $(R13)/.built
	$(R13_MAKE) shift-windows shift-windows-bad-input

r13-integration: r13-handoff
	$(R13_MAKE) integration-figures integration-bad-input

# release 1.2 (ECO 1): its levels from the sources and their whole sign-off, as `make signoff` ran it
signoff-release-1.2:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-eco-tile eco-handoff eco-own-checks eco-flat-timing
	$(MAKE) --no-print-directory signoff-eco-hub
	$(MAKE) --no-print-directory eco-shift-windows eco-integration

