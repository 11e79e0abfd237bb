R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_TILE := $(R14)/tile
R14_HUB := $(R14)/hub
R14_ROOT := $(R14)/root
R14_PATCH := eco/reset_drain.patch
R14_BENCH_RUNS := workload unicast unequal capgap expfull firstfail apply strmreset apbreset crc regs shift

# The release's own make rules, run in a root whose sources are the copy with both patches and whose build/tile
# and build/hub are release 1.4's folders, as for release 1.3. The final DEFs are the ECO's own, so the release's
# fill step never runs there; each GDS is removed before the rules make it again from the ECO's DEF.
R14_KEPT := build/tile/synth.v build/tile/place.odb build/tile/eco.odb build/tile/final.def build/hub/synth.v \
  build/hub/place.odb build/hub/eco.odb build/hub/final.def
R14_MAKE = $(MAKE) --no-print-directory -C $(R14_ROOT) $(foreach file,$(R14_KEPT),-o $(file))
R14_ECO_FLOW := flow/eco/patch.tcl flow/eco/route.tcl flow/eco/final.tcl $(SPARES_TCL)

.PHONY: r14-src r14-lint r14-bench r14-skew r14 r14-tile r14-hub r14-equivalence r14-handoff r14-spares signoff-r14-tile \
  signoff-r14-hub r14-tile-power r14-own-checks r14-flat-timing r14-shift-windows r14-integration \
  signoff-release-1.3

# the sources: the release's RTL, model, bench and design files with ECO 1's patch and then ECO 2's
r14-src: $(R14_SRC)/.patched

$(R14_SRC)/.patched: $(ECO_PATCH) $(R14_PATCH) eco/relocate.py $(wildcard rtl/*.sv model/* tb/*.sv tb/*.f tb/models/* designs/*.json)
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl model tb designs $(R14_SRC)/
	patch -d $(R14_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	patch -d $(R14_SRC) -p1 --no-backup-if-mismatch --forward < $(R14_PATCH)
	python3 eco/relocate.py $(R14_SRC)
	touch $@

# the root for the release's rules
$(R14_ROOT)/.root: $(R14_SRC)/.patched
	rm -rf $(R14_ROOT) && mkdir -p $(R14_ROOT)/build $(R14_TILE) $(R14_HUB)
	for dir in flow constraints tools checks dft tests doc eco runs Makefile; do ln -s $(CURDIR)/$$dir $(R14_ROOT)/$$dir; done
	mkdir -p $(R14_ROOT)/signoff
	for file in signoff/*; do ln -s $(CURDIR)/$$file $(R14_ROOT)/$$file; done
	for mode in func shift; do ln -sfn $(CURDIR)/signoff/sth_hub_r14.$$mode.toml $(R14_ROOT)/signoff/sth_hub.$$mode.toml; done
	for dir in rtl model tb; do ln -s $(CURDIR)/$(R14_SRC)/$$dir $(R14_ROOT)/$$dir; done
	mkdir -p $(R14_ROOT)/designs
	for file in $(R14_SRC)/designs/*.json; do sed 's#$(R14_SRC)/##g' $$file > $(R14_ROOT)/designs/$$(basename $$file); done
	ln -s $(CURDIR)/$(R14_TILE) $(R14_ROOT)/build/tile
	ln -s $(CURDIR)/$(R14_HUB) $(R14_ROOT)/build/hub
	touch $@

r14-lint: $(R14_ROOT)/.root
	$(R14_MAKE) lint

r14-bench: $(R14_ROOT)/.root
	$(R14_MAKE) bench BENCH_RUNS="$(R14_BENCH_RUNS)"

# tile: the RTL of both patches synthesized as the release was, and the registers whose logic changes against
# ECO 1's netlist, from which release 1.3's tile was built
R14_TILE_RTL = $(call design_list,$(R14_SRC)/designs/sth_tile.json,files)

$(R14_TILE)/synth.v: $(R14_SRC)/.patched constraints/sth_tile.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(R14_TILE)/stages
	SYNTH_TOP=sth_tile SYNTH_FILES="$(R14_TILE_RTL)" SYNTH_SDC=constraints/sth_tile.func.sdc SYNTH_OUT=$(R14_TILE) \
	  SYNTH_ASYNC_INPUTS="rst_strm_n rst_apb_n" $(SYNTHESIZE) > $(R14_TILE)/synth.log 2>&1 || \
	  { tail -n 30 $(R14_TILE)/synth.log; exit 1; }

# At ECO 1's 16,384 random patterns the compare by value took 17 bits of the read data, whose change shows only for a
# record read while the stream domain is in reset, as unchanged; sign-off's equivalence found them. A million
# patterns find them.
$(R14_TILE)/patch.tcl: $(R14_TILE)/synth.v $(ECO_TILE)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --patterns 1048576 --old $(ECO_TILE)/synth.v --new $(R14_TILE)/synth.v --out $@ --lef $(KIT_LEFS) \
	  --liberty $(SS_LIBS) > $(R14_TILE)/cones.log
	@head -n 1 $(R14_TILE)/cones.log

# tile: the cones copied into release 1.3's final tile, the dead gates removed, the new cells placed with every
# old cell locked, repaired and routed; the last repairs on extracted wires, of the new cells alone; decap, fill
# and the final checks; and last the threshold swaps on any near miss
r14-tile: $(R14)/.tile

$(R14_TILE)/route.odb: $(R13)/.tile $(R14_TILE)/patch.tcl flow/sth_tile/eco2_patch.tcl flow/sth_tile/eco_place_repair.tcl \
  $(R14_ECO_FLOW) $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	ECO_START=$(R13_TILE)/final.odb ECO_BUILD=$(R14_TILE) ECO_PATCH=$(R14_TILE)/patch.tcl \
	  ECO_CHAINS=$(R13_TILE)/chains.tsv $(LAYOUT) -log $(R14_TILE)/patch.log flow/sth_tile/eco2_patch.tcl > /dev/null || \
	  { tail -n 30 $(R14_TILE)/patch.log; exit 1; }
	@grep '^eco: [0-9]' $(R14_TILE)/patch.log
	python3 eco/frozen_table.py --eco eco2-tile $(R14_TILE)/removed.txt $(R14_TILE)/frozen.toml
	cmp -s $(R14_TILE)/frozen.toml signoff/sth_tile_r14.frozen.toml || \
	  { echo "FAIL copy $(R14_TILE)/frozen.toml into signoff/sth_tile_r14.frozen.toml"; rm -f $@; exit 1; }

$(R14_TILE)/eco.odb: $(R14_TILE)/route.odb flow/sth_tile/eco_wire_repair.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	ECO_BUILD=$(R14_TILE) ECO_START_CELLS=$(R14_TILE)/start_cells.txt \
	  $(LAYOUT) -log $(R14_TILE)/eco.log flow/sth_tile/eco_wire_repair.tcl > /dev/null || \
	  { tail -n 30 $(R14_TILE)/eco.log; exit 1; }

$(R14)/.tile: $(R14_TILE)/eco.odb $(R14_ROOT)/.root flow/sth_tile/eco2_finish.tcl flow/sth_tile/vt_final.tcl \
  flow/sth_tile/vt_swap.tcl $(R14_ECO_FLOW) $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	ECO_BUILD=$(R14_TILE) $(LAYOUT) -log $(R14_TILE)/finish.log flow/sth_tile/eco2_finish.tcl > /dev/null || \
	  { tail -n 30 $(R14_TILE)/finish.log; exit 1; }
	ECO_BUILD=$(R14_TILE) $(LAYOUT) -log $(R14_TILE)/timing.log flow/sth_tile/vt_final.tcl > /dev/null || \
	  { tail -n 30 $(R14_TILE)/timing.log; exit 1; }
	@grep -h '^eco: [0-9]\|^spares:\|^stream ports' $(R14_TILE)/finish.log $(R14_TILE)/timing.log
	touch $@

# tile: GDS and views by the release's rules
$(R14)/.tile-built: $(R14)/.tile flow/sth_tile/views.tcl flow/sth_tile/gds.py
	rm -f $(R14_TILE)/final.gds
	$(R14_MAKE) gds views
	touch $@

# tile: the placed netlist against the RTL of both patches, by the release's rule
r14-equivalence: $(R14)/.tile
	$(R14_MAKE) equivalence

# hub: release 1.3's files that release 1.4 keeps (the release's floorplan, trees and routed database before
# the base ECO, and its bump sources)
$(R14_HUB)/.kept: $(R13)/.hub $(R14_ROOT)/.root
	for file in $(R13_HUB)/*; do \
	  name=$$(basename $$file); \
	  case $$name in synth*|stages|patch.*|cones.log|start*|chains.tsv|removed.txt|place.*|route*|decap_drc_*|final*) continue;; \
	    spares*|finish.log|frozen.toml|views|img|gds.log|signoff*|base.log|clusters.tsv) continue;; esac; \
	  ln -sfn $$(readlink -f $$file) $(R14_HUB)/$$name; \
	done
	touch $@

# hub: the RTL of both patches synthesized as the release was, against release 1.1's tile view as the release's
# netlist was
$(R14_HUB)/synth.v: $(R14_SRC)/.patched $(TILE)/views/sth_tile_SS.lib constraints/sth_hub.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(R14_HUB)/stages
	SYNTH_TOP=sth_hub SYNTH_FILES="$(filter-out $(filter-out $(addprefix $(R14_SRC)/,$(HUB_WRAPPERS)),$(R14_TILE_RTL)),$(call design_list,$(R14_SRC)/designs/sth_hub.json,files))" \
	  SYNTH_SDC=constraints/sth_hub.func.sdc SYNTH_OUT=$(R14_HUB) SYNTH_MACRO_LIBS=$(TILE)/views/sth_tile_SS.lib \
	  SYNTH_ASYNC_INPUTS="rst_strm_n rst_apb_n" $(SYNTHESIZE) > $(R14_HUB)/synth.log 2>&1 || \
	  { tail -n 30 $(R14_HUB)/synth.log; exit 1; }

# The hub's patch is written by hand in the cones' format, against the release's netlist (build/hub/synth.v), whose
# names the hub's database carries: six cells and four inputs of release gates moved onto them. Copied whole, the
# synthesized cones crowded the west column's crossing with the spine past what the router could finish.
$(R14_HUB)/patch.tcl: eco/reset_drain_hub.tcl $(R14_HUB)/synth.v
	cp eco/reset_drain_hub.tcl $@

# hub: the cones copied into release 1.3's final hub with release 1.4's tile views, placed, repaired and routed;
# decap, fill and the final checks
r14-hub: $(R14)/.hub

$(R14_HUB)/route.odb: $(R14_HUB)/.kept $(R14)/.tile-built $(R14_HUB)/patch.tcl flow/sth_hub/eco2_patch.tcl \
  $(R14_ECO_FLOW) $(HUB_FLOW) flow/sth_hub/scenes.tcl flow/sth_hub/reports.tcl $(HUB_SDC)
	ECO_START=$(R13_HUB)/final.odb ECO_TILE_VIEWS=$(R14_TILE)/views ECO_BUILD=$(R14_HUB) ECO_PATCH=$(R14_HUB)/patch.tcl \
	  ECO_CHAINS=$(HUB)/chains.tsv $(LAYOUT) -log $(R14_HUB)/patch.log flow/sth_hub/eco2_patch.tcl > /dev/null || \
	  { tail -n 30 $(R14_HUB)/patch.log; exit 1; }
	@grep '^eco: [0-9]' $(R14_HUB)/patch.log
	python3 eco/frozen_table.py --eco eco2-hub $(R14_HUB)/removed.txt $(R14_HUB)/frozen.toml
	cmp -s $(R14_HUB)/frozen.toml signoff/sth_hub_r14.frozen.toml || \
	  { echo "FAIL copy $(R14_HUB)/frozen.toml into signoff/sth_hub_r14.frozen.toml"; rm -f $@; exit 1; }

$(R14)/.hub: $(R14_HUB)/route.odb flow/sth_hub/eco2_finish.tcl $(R14_ECO_FLOW) $(HUB_FLOW) flow/sth_hub/scenes.tcl \
  flow/sth_hub/reports.tcl $(HUB_SDC)
	ECO_TILE_VIEWS=$(R14_TILE)/views ECO_BUILD=$(R14_HUB) \
	  $(LAYOUT) -log $(R14_HUB)/finish.log flow/sth_hub/eco2_finish.tcl > /dev/null || \
	  { tail -n 30 $(R14_HUB)/finish.log; exit 1; }
	@grep -h '^spares:' $(R14_HUB)/finish.log
	touch $@

# both levels' GDS and views by the release's rules
r14: $(R14)/.built

$(R14)/.built: $(R14)/.hub flow/sth_hub/views.tcl flow/sth_hub/gds.py
	rm -f $(R14_HUB)/final.gds
	$(R14_MAKE) hub-gds hub-views
	touch $@

# the spare check of each level: ECO 2 uses no spare and moves none
r14-spares: $(R14)/.built checks/spares.py
	$(SPARE_CHECK) --reach $(SPARE_REACH) --def $(R14_TILE)/final.def --list $(R14_TILE)/spares.tsv --lef $(KIT_LEFS)
	$(SPARE_CHECK) --reach $(SPARE_REACH_HUB) --def $(R14_HUB)/final.def --list $(R14_HUB)/spares.tsv \
	  --lef $(KIT_LEFS) $(R14_TILE)/views/sth_tile.lef

# the hand-off by the release's rule, each level's spare list beside it, and the views check reading it back
R14_HANDOFF := $(R14_ROOT)/build/handoff
r14-handoff: $(R14)/.built checks/spares.py checks/views.py
	$(R14_MAKE) handoff
	python3 checks/spares.py list --def $(R14_TILE)/final.def --list $(R14_TILE)/spares.tsv --lef $(KIT_LEFS) \
	  --out $(R14_HANDOFF)/sth_tile/sth_tile_spares.tsv
	python3 checks/spares.py list --def $(R14_HUB)/final.def --list $(R14_HUB)/spares.tsv \
	  --lef $(KIT_LEFS) $(R14_TILE)/views/sth_tile.lef --out $(R14_HANDOFF)/sth_hub/sth_hub_spares.tsv
	$(R14_MAKE) handoff-views HANDOFF_SPARES=1

# whole sign-off of release 1.4's tile, then of the hub around it, each with the shift workload's power and drop
R14_SIGNOFF_JOBS := 8

signoff-r14-tile: $(BUILD)/signoff-r14-tile.done

$(BUILD)/signoff-r14-tile.done: $(R14)/.tile-built
	signoff run signoff/sth_tile_r14.toml -j $(R14_SIGNOFF_JOBS) --out $(BUILD)/signoff-r14-tile
	signoff run signoff/sth_tile_r14.toml -j $(R14_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-r14-tile-shift
	touch $@

R14_TILE_POWER = $(BUILD)/signoff-r14-tile/report.json=signoff/sth_hub_r14.func.toml \
  $(BUILD)/signoff-r14-tile-shift/report.json=signoff/sth_hub_r14.shift.toml
r14-tile-power: $(BUILD)/signoff-r14-tile.done flow/check_tile_power.py
	python3 flow/check_tile_power.py $(R14_TILE_POWER)

signoff-r14-hub: $(BUILD)/signoff-r14-hub.done

$(BUILD)/signoff-r14-hub.done: $(R14)/.built $(BUILD)/signoff-r14-tile.done r14-tile-power
	signoff run signoff/sth_hub_r14.toml -j $(R14_SIGNOFF_JOBS) --out $(BUILD)/signoff-r14-hub
	signoff run signoff/sth_hub_r14.toml -j $(R14_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-r14-hub-shift
	touch $@

# the project's own checks on release 1.4's final netlists, by the release's rules, after the hand-off, which
# traces the same chain descriptions
r14-own-checks: $(R14)/.built r14-handoff r14-spares r14-skew
	$(R14_MAKE) own-checks $(ECO_FINAL_CHECKS)

r14-flat-timing: $(R14)/.built
	$(R14_MAKE) flat-timing flat-timing-bad-input

r14-shift-windows: $(R14)/.built
	$(R14_MAKE) shift-windows shift-windows-bad-input

r14-integration: r14-handoff
	$(R14_MAKE) integration-figures integration-bad-input

# release 1.3: its levels from the sources and their whole sign-off, as `make signoff` ran it
signoff-release-1.3:
	$(MAKE) --no-print-directory r13
	$(MAKE) --no-print-directory signoff-r13-tile r13-handoff r13-own-checks r13-flat-timing r13-equivalence
	$(MAKE) --no-print-directory signoff-r13-hub
	$(MAKE) --no-print-directory r13-shift-windows r13-integration

# Every level that ships, from the sources: releases 1.1 to 1.3's databases, ECO 2, the tile's sign-off beside
# the hand-off and the own checks, the hub's sign-off, and last the shift windows, eight short sign-off runs.
signoff:
	$(MAKE) --no-print-directory r14
	$(MAKE) --no-print-directory signoff-r14-tile r14-handoff r14-own-checks r14-flat-timing r14-equivalence
	$(MAKE) --no-print-directory signoff-r14-hub
	$(MAKE) --no-print-directory r14-shift-windows r14-integration

# the testbench with T3's APB reset synchronizer an edge behind the hub's, on the RTL of both patches, where it must
# pass, and on ECO 1's, where the first access to T3 after the APB reset must end with PSLVERR
R14_SKEW = $(SIMULATE) -f tb/sth_hub_tb.f tb/sth_hub_skew_tb.sv --top sth_hub_skew_tb --seed 1 +test=apbreset

r14-skew: $(R14_ROOT)/.root $(ECO_SRC)/.patched
	rm -rf $(R14)/skew && mkdir -p $(R14)/skew/release-1.3
	cd $(R14_ROOT) && $(R14_SKEW) > $(CURDIR)/$(R14)/skew/run.log 2>&1 || true
	tail -n 1 $(R14)/skew/run.log | grep -qx 'BENCH PASS' || { tail -n 5 $(R14)/skew/run.log; exit 1; }
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(R14_SRC)/tb $(R14)/skew/release-1.3/
	cd $(R14)/skew/release-1.3 && $(R14_SKEW) > ../release-1.3.log 2>&1 || true
	grep -m 1 'first access after APB reset, tile 3' $(R14)/skew/release-1.3.log
	grep -q 'BENCH FAIL' $(R14)/skew/release-1.3.log
