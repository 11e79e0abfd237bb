ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TILE := $(ECO)/tile
ECO_HUB := $(ECO)/hub
ECO_ROOT := $(ECO)/root
ECO_PATCH := eco/first_fail.patch
ECO_BENCH_RUNS := workload unicast unequal capgap expfull firstfail apply strmreset apbreset crc regs shift

# The release's own make rules, run in a root whose sources are the patched copy and whose build/tile and
# build/hub are the ECO's folders. Products that the ECO makes in its own way, or keeps from the release, are
# never remade there. The ECO's eco.odb is left out of that list, so that a new one is taken up by the rules
# after it, and the release's rule for it stays idle, since it depends on the kept route.odb and on scripts
# older than the ECO's own result.
ECO_KEPT := build/tile/synth.v build/tile/place.odb build/tile/route.odb build/hub/synth.v build/hub/place.odb \
  build/hub/final.def
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_ROOT) $(foreach file,$(ECO_KEPT),-o $(file))

.PHONY: eco-src eco-lint eco-bench eco-synth eco-patch eco eco-equivalence eco-handoff signoff-eco-tile \
  signoff-eco-hub eco-tile-power eco-saturation eco-own-checks eco-flat-timing eco-shift-windows eco-integration

# the sources: a copy of the release's RTL, model, bench and design files with the patch applied
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) eco/relocate.py $(wildcard rtl/*.sv model/* tb/*.sv tb/*.f tb/models/* designs/*.json)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	python3 eco/relocate.py $(ECO_SRC)
	touch $@

# the root for the release's rules, whose design files name the copy's sources from that root
$(ECO_ROOT)/.root: $(ECO_SRC)/.patched
	rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)/build $(ECO_TILE) $(ECO_HUB)
	for dir in flow constraints tools checks dft tests doc eco runs Makefile; do ln -s $(CURDIR)/$$dir $(ECO_ROOT)/$$dir; done
	mkdir -p $(ECO_ROOT)/signoff
	for file in signoff/*; do ln -s $(CURDIR)/$$file $(ECO_ROOT)/$$file; done
	for mode in func shift; do ln -sfn $(CURDIR)/signoff/sth_hub_eco1.$$mode.toml $(ECO_ROOT)/signoff/sth_hub.$$mode.toml; done
	for dir in rtl model tb; do ln -s $(CURDIR)/$(ECO_SRC)/$$dir $(ECO_ROOT)/$$dir; done
	mkdir -p $(ECO_ROOT)/designs
	for file in $(ECO_SRC)/designs/*.json; do sed 's#$(ECO_SRC)/##g' $$file > $(ECO_ROOT)/designs/$$(basename $$file); done
	ln -s $(CURDIR)/$(ECO_TILE) $(ECO_ROOT)/build/tile
	ln -s $(CURDIR)/$(ECO_HUB) $(ECO_ROOT)/build/hub
	touch $@

eco-lint: $(ECO_ROOT)/.root
	$(ECO_MAKE) lint

eco-bench: $(ECO_ROOT)/.root
	$(ECO_MAKE) bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

# tile: the patched RTL synthesized as the release was
ECO_TILE_RTL = $(call design_list,$(ECO_SRC)/designs/sth_tile.json,files)

eco-synth: $(ECO_TILE)/synth.v

$(ECO_TILE)/synth.v: $(ECO_SRC)/.patched constraints/sth_tile.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(ECO_TILE)/stages
	SYNTH_TOP=sth_tile SYNTH_FILES="$(ECO_TILE_RTL)" SYNTH_SDC=constraints/sth_tile.func.sdc SYNTH_OUT=$(ECO_TILE) \
	  SYNTH_ASYNC_INPUTS="rst_strm_n rst_apb_n" $(SYNTHESIZE) > $(ECO_TILE)/synth.log 2>&1 || \
	  { tail -n 30 $(ECO_TILE)/synth.log; exit 1; }

# tile: the registers whose logic is new or changed, and the gates of their cones
$(ECO_TILE)/patch.tcl: $(ECO_TILE)/synth.v $(TILE)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --old $(TILE)/synth.v --new $(ECO_TILE)/synth.v --out $@ \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --liberty $(SS_LIBS) \
	  > $(ECO_TILE)/cones.log
	@head -n 1 $(ECO_TILE)/cones.log

# tile: the cones copied into the release's routed database, the dead gates removed, the new cells placed with
# every old cell locked, clocked from the tree, stitched into the chains, repaired and routed
eco-patch: $(ECO_TILE)/route.odb

# the release's chain table comes with its placement
$(ECO_TILE)/route.odb: $(TILE)/eco.odb $(TILE)/place.odb $(ECO_TILE)/patch.tcl flow/sth_tile/eco1_patch.tcl \
  flow/eco/patch.tcl flow/sth_tile/eco_place_repair.tcl flow/eco/route.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	ECO_BUILD=$(ECO_TILE) ECO_PATCH=$(ECO_TILE)/patch.tcl ECO_CHAINS=$(TILE)/chains.tsv \
	  $(LAYOUT) -log $(ECO_TILE)/patch.log flow/sth_tile/eco1_patch.tcl > /dev/null || \
	  { tail -n 30 $(ECO_TILE)/patch.log; exit 1; }
	@grep '^eco: [0-9]' $(ECO_TILE)/patch.log
	python3 eco/frozen_table.py $(ECO_TILE)/removed.txt $(ECO_TILE)/frozen.toml
	cmp -s $(ECO_TILE)/frozen.toml signoff/sth_tile_eco1.frozen.toml || \
	  { echo "FAIL copy $(ECO_TILE)/frozen.toml into signoff/sth_tile_eco1.frozen.toml"; rm -f $@; exit 1; }

# tile: the last repairs on extracted wires, of the new cells alone
$(ECO_TILE)/eco.odb: $(ECO_TILE)/route.odb flow/sth_tile/eco_wire_repair.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	ECO_BUILD=$(ECO_TILE) ECO_START_CELLS=$(ECO_TILE)/start_cells.txt \
	  $(LAYOUT) -log $(ECO_TILE)/eco.log flow/sth_tile/eco_wire_repair.tcl > /dev/null || \
	  { tail -n 30 $(ECO_TILE)/eco.log; exit 1; }

# hub: the release's routed hub as it stands, with the ECO tile's views and GDS; its DEF is a copy, which the
# frozen table of its sign-off compares with the release's
$(ECO_HUB)/.kept: $(HUB)/final.def $(HUB)/final.gds $(ECO_ROOT)/.root
	@mkdir -p $(ECO_HUB)
	for file in $(HUB)/*; do \
	  name=$$(basename $$file); \
	  case $$name in final.gds|final.def|views|img|stages|signoff*) continue;; esac; \
	  ln -sfn $(CURDIR)/$$file $(ECO_HUB)/$$name; \
	done
	cp $(HUB)/final.def $(ECO_HUB)/final.def
	touch $@

# tile: fill and final checks by the release's rule, then, as the last step, threshold swaps on the near misses
# of the final database, which change no wire
$(ECO)/.final: $(ECO_TILE)/eco.odb $(ECO_ROOT)/.root flow/sth_tile/finish.tcl flow/sth_tile/eco1_timing.tcl \
  flow/sth_tile/vt_swap.tcl
	$(ECO_MAKE) final
	ECO_BUILD=$(ECO_TILE) $(LAYOUT) -log $(ECO_TILE)/timing.log flow/sth_tile/eco1_timing.tcl > /dev/null || \
	  { tail -n 30 $(ECO_TILE)/timing.log; exit 1; }
	@grep '^eco: [0-9]' $(ECO_TILE)/timing.log
	touch $@

# the GDS and views of the tile, and the hub's GDS and views, by the release's rules
eco: $(ECO)/.built

$(ECO)/.built: $(ECO)/.final $(ECO_HUB)/.kept flow/sth_tile/views.tcl flow/sth_tile/gds.py flow/sth_hub/views.tcl \
  flow/sth_hub/gds.py
	$(ECO_MAKE) views gds hub-gds hub-views
	touch $@

eco-equivalence: $(ECO_TILE)/route.odb
	$(ECO_MAKE) equivalence

# whole sign-off of the ECO tile, then of the hub around it, each with the shift workload's power and drop
ECO_SIGNOFF_JOBS := 8

signoff-eco-tile: $(BUILD)/signoff-eco-tile.done

$(BUILD)/signoff-eco-tile.done: $(ECO)/.built
	signoff run signoff/sth_tile_eco1.toml -j $(ECO_SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-tile
	signoff run signoff/sth_tile_eco1.toml -j $(ECO_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-eco-tile-shift
	touch $@

ECO_TILE_POWER = $(BUILD)/signoff-eco-tile/report.json=signoff/sth_hub_eco1.func.toml \
  $(BUILD)/signoff-eco-tile-shift/report.json=signoff/sth_hub_eco1.shift.toml
eco-tile-power: $(BUILD)/signoff-eco-tile.done flow/check_tile_power.py
	python3 flow/check_tile_power.py $(ECO_TILE_POWER)

signoff-eco-hub: $(BUILD)/signoff-eco-hub.done

$(BUILD)/signoff-eco-hub.done: $(BUILD)/signoff-eco-tile.done eco-tile-power
	signoff run signoff/sth_hub_eco1.toml -j $(ECO_SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-hub
	signoff run signoff/sth_hub_eco1.toml -j $(ECO_SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift \
	  --only power,ir --out $(BUILD)/signoff-eco-hub-shift
	touch $@

# The bench cannot reach the top of the pattern count within its time (65,535 patterns, about 1.3 ms), so the
# compare stage alone counts past it in the simulator. A copy that lets the count wrap must fail.
ECO_SATURATION = $(SIMULATE) --top saturation_tb --seed 1 eco/saturation_tb.sv $(ECO_SRC)/rtl/sth_icg.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv

eco-saturation: $(ECO_SRC)/.patched eco/saturation_tb.sv tests/cases/compare_position_wraps.sed
	@mkdir -p $(ECO)/saturation
	$(ECO_SATURATION) $(ECO_SRC)/rtl/sth_compare.sv > $(ECO)/saturation/run.log 2>&1 || true
	tail -n 1 $(ECO)/saturation/run.log | grep -qx 'SATURATION PASS' || { tail -n 5 $(ECO)/saturation/run.log; exit 1; }
	sed -f tests/cases/compare_position_wraps.sed $(ECO_SRC)/rtl/sth_compare.sv > $(ECO)/saturation/sth_compare.sv
	! cmp -s $(ECO_SRC)/rtl/sth_compare.sv $(ECO)/saturation/sth_compare.sv
	$(ECO_SATURATION) $(ECO)/saturation/sth_compare.sv > $(ECO)/saturation/wraps.log 2>&1 || true
	cat $(ECO)/saturation/wraps.log | grep SATURATION && grep -q 'SATURATION FAIL at the top' $(ECO)/saturation/wraps.log

# the project's own checks on the ECO levels' final netlists, by the release's rules
ECO_FINAL_CHECKS := TILE_NETLIST=build/tile/final.v HUB_NETLIST=build/hub/final.v DFT=build/dft-final \
  CHECKS=build/checks-final

# after the hand-off, which traces the same chain descriptions
eco-own-checks: $(ECO)/.built eco-saturation eco-handoff
	$(ECO_MAKE) own-checks $(ECO_FINAL_CHECKS)

eco-handoff: $(ECO)/.built
	$(ECO_MAKE) handoff

eco-flat-timing: $(ECO)/.built
	$(ECO_MAKE) flat-timing flat-timing-bad-input

eco-shift-windows: $(ECO)/.built
	$(ECO_MAKE) shift-windows shift-windows-bad-input

eco-integration: eco-handoff
	$(ECO_MAKE) integration-figures integration-bad-input
