include tools/tools.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SIGNOFF_DIR := /opt/signoff
export THREADS

# cores for each sign-off run, so that two can go side by side with a layout run
SIGNOFF_JOBS := 4

BUILD := build
TILE := $(BUILD)/tile
TILE_SCRATCH := $(BUILD)/tile_scratch

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
TILE_RTL := $(call design_list,designs/sth_tile.json,files)
TILE_SDC := constraints/sth_tile.func.sdc constraints/sth_tile.shift.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
TILE_FLOW := flow/sth_tile/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS)
TILE_SCENES := flow/sth_tile/scenes.tcl flow/sth_tile/reports.tcl
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

BENCH_RUNS := workload unicast unequal capgap expfull lastfail apply strmreset apbreset crc regs shift

.PHONY: all ci lint bench synth floorplan place tile clock route tile-eco final gds views equivalence pictures signoff-ld signoff-early \
  signoff-tile handoff signoff clean
.DELETE_ON_ERROR:

all: views

# lint
lint:
	$(LINT) --top sth_tile $(TILE_RTL)
	$(LINT) --top sth_hub $(wildcard rtl/*.sv)

# testbench, one simulator run a test; each log must end in BENCH PASS
bench: $(foreach run,$(BENCH_RUNS),$(BUILD)/bench/$(run).log)

$(BUILD)/bench/%.log: tb/sth_hub_tb.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/* model/*)
	@mkdir -p $(@D)
	$(SIMULATE) -f tb/sth_hub_tb.f --top sth_hub_tb --seed 1 +test=$* > $@.part 2>&1
	@tail -n 1 $@.part | grep -qx 'BENCH PASS' || { tail -n 20 $@.part; exit 1; }
	@mv $@.part $@

# tile: synthesis
synth: $(TILE)/synth.v

$(TILE)/synth.v: $(TILE_RTL) constraints/sth_tile.func.sdc tools/synth.tcl designs/sth_tile.json
	@mkdir -p $(@D)
	rm -rf $(TILE)/stages
	SYNTH_TOP=sth_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/sth_tile.func.sdc SYNTH_OUT=$(TILE) \
	  SYNTH_ASYNC_INPUTS="rst_strm_n rst_apb_n" $(SYNTHESIZE) > $(TILE)/synth.log 2>&1 || { tail -n 30 $(TILE)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(TILE)/synth.log || true

# tile: floorplan, scan swap, taps and grid
floorplan: $(TILE)/floorplan.odb

$(TILE)/floorplan.odb: $(TILE)/synth.v flow/sth_tile/floorplan.tcl $(TILE_FLOW) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/floorplan.log flow/sth_tile/floorplan.tcl > /dev/null || { tail -n 30 $(TILE)/floorplan.log; exit 1; }

# tile: placement, chains and repairs; the flow that CI runs ends here
place: $(TILE)/place.odb
tile: $(TILE)/place.odb

$(TILE)/place.odb: $(TILE)/floorplan.odb flow/sth_tile/place.tcl $(TILE_FLOW) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/place.log flow/sth_tile/place.tcl > /dev/null || { tail -n 30 $(TILE)/place.log; exit 1; }

# tile: clock trees, with the port budgets against their mean arrival, and repairs in both modes at SS and FF
clock: $(TILE)/clock.odb

$(TILE)/clock.odb: $(TILE)/place.odb flow/sth_tile/clock.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/clock.log flow/sth_tile/clock.tcl > /dev/null || { tail -n 30 $(TILE)/clock.log; exit 1; }

# tile: global and detailed routing, with repairs on the global routes and on extracted wires
route: $(TILE)/route.odb

$(TILE)/route.odb: $(TILE)/clock.odb flow/sth_tile/route.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/route.log flow/sth_tile/route.tcl > /dev/null || { tail -n 30 $(TILE)/route.log; exit 1; }

# tile: the last near misses, each cell of their paths in its best size and threshold
tile-eco: $(TILE)/eco.odb

$(TILE)/eco.odb: $(TILE)/route.odb flow/sth_tile/eco.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/eco.log flow/sth_tile/eco.tcl > /dev/null || { tail -n 30 $(TILE)/eco.log; exit 1; }

# tile: fill, final checks, and the database, DEF, netlist and parasitics that are handed on
final: $(TILE)/final.def

$(TILE)/final.def: $(TILE)/eco.odb flow/sth_tile/finish.tcl $(TILE_FLOW) $(TILE_SCENES) $(TILE_SDC)
	$(LAYOUT) -log $(TILE)/final.log flow/sth_tile/finish.tcl > /dev/null || { tail -n 30 $(TILE)/final.log; exit 1; }

# tile: GDS, the platform's cells merged into the final DEF by KLayout
gds: $(TILE)/final.gds

$(TILE)/final.gds: $(TILE)/final.def flow/sth_tile/gds.py
	klayout -zz -r flow/sth_tile/gds.py -rd def_file=$(TILE)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(TILE)/gds.log 2>&1 || { tail -n 30 $(TILE)/gds.log; exit 1; }

# tile: abstract and timing views for the hub, one corner and mode a session, from the final database
views: $(TILE)/views/sth_tile.lef $(TILE)/views/sth_tile_TT.lib $(TILE)/views/sth_tile_FF.lib

$(TILE)/views/sth_tile.lef: $(TILE)/views/sth_tile_SS.lib

$(TILE)/views/sth_tile_%.lib: $(TILE)/final.gds flow/sth_tile/views.tcl flow/sth_tile/routed.tcl $(TILE_FLOW) $(TILE_SDC)
	@mkdir -p $(@D)
	for mode in func shift; do \
	  CORNER=$* VIEW_MODE=$$mode $(LAYOUT) -log $(TILE)/views/views_$*_$$mode.log flow/sth_tile/views.tcl > /dev/null || \
	    { tail -n 30 $(TILE)/views/views_$*_$$mode.log; exit 1; }; \
	done

# tile: the placed netlist against the RTL, scan held off and its outputs left out
EQ := $(TILE_SCRATCH)/equivalence
equivalence: $(TILE)/equivalence.pass

$(TILE)/equivalence.pass: EQ_TOP := sth_tile
$(TILE)/equivalence.pass: EQ_LIBS := $(SS_LIBS)
$(TILE)/equivalence.pass: EQ_CLOCKS := clk_strm clk_shift clk_apb clk_scan
$(TILE)/equivalence.pass: EQ_CONSTANTS := scan_en: 0
$(TILE)/equivalence.pass: REF_REMOVE := scan_out
$(TILE)/equivalence.pass: $(TILE)/place.odb $(TILE)/synth.v flow/sth_tile/equivalence.tcl $(TILE_FLOW) $(TILE_RTL)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(REFERENCE) --top sth_tile $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(REFERENCE_REMOVE) -o $(EQ)/in/ref.v $(TILE_RTL) \
	  > $(EQ)/reference.log 2>&1 || { tail -n 20 $(EQ)/reference.log; exit 1; }
	cp -r $(TILE)/stages $(EQ)/in/stages
	STRIPPED_NETLIST=$(EQ)/in/net.v $(LAYOUT) -log $(EQ)/strip.log flow/sth_tile/equivalence.tcl > /dev/null
	printf '%s\n' "$$equivalence_job" > $(EQ)/job.yaml
	cd $$(readlink -f $(EQ)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; exit $$status
	touch $@

# pictures, from the DEF by the open layout viewer
pictures: $(TILE)/img/sth_tile_placed.png $(TILE)/img/sth_tile_routed.png

$(TILE)/img/sth_tile_placed.png: $(TILE)/place.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	  openroad -no_init -exit flow/lib/picture.tcl > $(TILE)/img/picture.log 2>&1

$(TILE)/img/sth_tile_routed.png: $(TILE)/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	  openroad -no_init -exit flow/lib/picture.tcl > $(TILE)/img/picture_routed.log 2>&1

# sign-off of the tile's configuration and sources, and of the placed constraints and taps
signoff-ld:
	signoff run signoff/sth_tile.toml --only lock,design --out $(BUILD)/signoff-tile-ld

signoff-early: $(TILE)/place.odb
	signoff run signoff/sth_tile.toml --early $(TILE)/place.def --out $(BUILD)/signoff-tile-early

# whole sign-off of the routed tile in both modes with the power of broadcast compare, then power and drop of
# the scan shift
signoff-tile: $(BUILD)/signoff-tile.done

$(BUILD)/signoff-tile.done: $(TILE)/final.gds $(TILE)/synth.v
	signoff run signoff/sth_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-tile
	signoff run signoff/sth_tile.toml -j $(SIGNOFF_JOBS) -D power_mode=shift -D power_run=test=shift --only power,ir \
	  --out $(BUILD)/signoff-tile-shift
	touch $@

# The hub's sign-off counts each tile at the power that the tile's own sign-off measured, which its power files
# must give. A file that still holds an older figure must fail the comparison.
TILE_POWER = $(BUILD)/signoff-tile/report.json=signoff/sth_hub.func.toml \
  $(BUILD)/signoff-tile-shift/report.json=signoff/sth_hub.shift.toml
tile-power: $(BUILD)/signoff-tile.done flow/check_tile_power.py tests/cases/tile_power_stale.sed
	python3 flow/check_tile_power.py $(TILE_POWER)
	@mkdir -p $(BUILD)/tile-power
	sed -f tests/cases/tile_power_stale.sed signoff/sth_hub.func.toml > $(BUILD)/tile-power/sth_hub.func.toml
	! python3 flow/check_tile_power.py $(BUILD)/signoff-tile/report.json=$(BUILD)/tile-power/sth_hub.func.toml \
	  > $(BUILD)/tile-power/stale.log
	cat $(BUILD)/tile-power/stale.log && grep -q 'FAIL .*sth_tile at 4.672 mW' $(BUILD)/tile-power/stale.log

# hand-off views of both levels, from the final databases, with the chain descriptions traced from the final
# netlists
HANDOFF := $(BUILD)/handoff
FINAL_CHECKS = TILE_NETLIST=$(TILE)/final.v HUB_NETLIST=$(HUB)/final.v DFT=$(BUILD)/dft-final CHECKS=$(BUILD)/checks-final

handoff: views hub-views gds hub-gds
	$(MAKE) --no-print-directory chains $(FINAL_CHECKS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sth_tile $(HANDOFF)/sth_hub
	for level in tile hub; do \
	  for kind in gds v spef; do cp $(BUILD)/$$level/final.$$kind $(HANDOFF)/sth_$$level/sth_$$level.$$kind; done; \
	  cp $(BUILD)/$$level/views/sth_$$level.lef $(BUILD)/$$level/views/sth_$${level}_*.lib constraints/sth_$$level.*.sdc \
	    $(BUILD)/dft-final/$${level}_chains.txt $(HANDOFF)/sth_$$level; \
	done
	cp $(BUILD)/dft-final/hub_channels.txt $(HANDOFF)/sth_hub
	@ls $(HANDOFF)/sth_tile $(HANDOFF)/sth_hub
	$(MAKE) --no-print-directory handoff-views handoff-views-bad-input

# release 1.1: every level from its sources to GDS and its whole sign-off, then the project's own checks on the
# final netlists; the shift windows, eight short sign-off runs, come after the hub's sign-off
signoff-release-1.1: handoff signoff-tile
	$(MAKE) --no-print-directory signoff-hub flat-timing flat-timing-bad-input
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECKS)
	$(MAKE) --no-print-directory shift-windows shift-windows-bad-input integration-figures integration-bad-input

# continuous integration: each step is judged on its own, and a summary line closes the run. The function steps
# (benches, coverage and mutants, from the RTL alone) run beside the layout steps, which go in order.
CI := $(BUILD)/ci
CI_LAYOUT_STEPS := lint tile-flow tile-equivalence tile-targets tile-early hub-flow hub-targets hub-early \
  targets-bad-input own-checks
CI_FUNCTION_STEPS := tile-function hub-function shipped-lint shipped-skew shipped-tile-function shipped-hub-function
CI_STEPS := $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@steps() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI)/$$step.log 2>&1; then \
	      echo pass > $(CI)/$$step.result; else echo FAIL > $(CI)/$$step.result; fi; \
	  done; \
	}; \
	steps $(CI_FUNCTION_STEPS) & steps $(CI_LAYOUT_STEPS); wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI)/$$step.result 2>/dev/null)" = pass ]; then \
	    echo "ci step $$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "ci step $$step: FAIL"; tail -n 15 $(CI)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-lint: lint
ci-tile-flow: tile
ci-tile-equivalence: equivalence
ci-tile-targets: tile
	python3 flow/check_targets.py tile $(TILE)/place.def $(TILE)/chains.tsv
ci-tile-early: tile
	signoff run signoff/sth_tile.toml --early $(TILE)/place.def --out $(CI)/signoff-tile-early
ci-hub-flow: hub
ci-hub-targets: hub
	python3 flow/check_targets.py hub $(HUB)/place.def $(HUB)/chains.tsv --tile-lef $(TILE)/views/sth_tile.lef
ci-hub-early: hub views
	signoff run signoff/sth_hub.toml --early $(HUB)/place.def --out $(CI)/signoff-hub-early

# the target check must fail on a mirrored tile that is not mirrored, on a die taller than the frozen outline and
# on an unbalanced chain table, and the bump check on a moved bump
ci-targets-bad-input: tile hub
	sed -f tests/cases/hub_south_unmirrored.sed $(HUB)/place.def > $(CI)/hub_south_unmirrored.def
	! python3 flow/check_targets.py hub $(CI)/hub_south_unmirrored.def $(HUB)/chains.tsv --tile-lef $(TILE)/views/sth_tile.lef
	sed -f tests/cases/hub_die_taller.sed $(HUB)/place.def > $(CI)/hub_die_taller.def
	! cmp -s $(HUB)/place.def $(CI)/hub_die_taller.def
	! python3 flow/check_targets.py hub $(CI)/hub_die_taller.def $(HUB)/chains.tsv --tile-lef $(TILE)/views/sth_tile.lef \
	  > $(CI)/hub_die_taller.log
	cat $(CI)/hub_die_taller.log && grep -q 'FAIL.*frozen outline' $(CI)/hub_die_taller.log
	! python3 flow/check_targets.py tile $(TILE)/place.def tests/cases/tile_chains_unbalanced.tsv
	sed -f tests/cases/bump_moved.sed signoff/sth_hub.bumps.toml > $(CI)/bump_moved.toml
	! cmp -s signoff/sth_hub.bumps.toml $(CI)/bump_moved.toml
	! python3 flow/check_bumps.py $(HUB)/bump_sources.toml $(CI)/bump_moved.toml > $(CI)/bump_moved.log
	cat $(CI)/bump_moved.log && grep -q 'FAIL bump sources of VDD' $(CI)/bump_moved.log

ci-own-checks: own-checks

CI_FUNCTION := lock,design,bench,coverage

# release 1.1
ci-tile-function:
	signoff run signoff/sth_tile.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI)/signoff-tile-function
ci-hub-function:
	signoff run signoff/sth_hub.toml --only $(CI_FUNCTION),mutants -j $(SIGNOFF_JOBS) --out $(CI)/signoff-hub-function

# the RTL that ships: the target that makes its sources, and the name in its tomls (signoff/sth_tile_NAME.toml,
# signoff/sth_hub_NAME.toml)
CI_SHIPPED_SRC := r14-src
CI_SHIPPED := r14

ci-shipped-lint: $(CI_SHIPPED)-lint
ci-shipped-skew: $(CI_SHIPPED)-skew

ci-shipped-tile-function: $(CI_SHIPPED_SRC)
	signoff run signoff/sth_tile_$(CI_SHIPPED).toml --only $(CI_FUNCTION),mutants -j $(SIGNOFF_JOBS) \
	  --out $(CI)/signoff-shipped-tile-function
ci-shipped-hub-function: $(CI_SHIPPED_SRC)
	signoff run signoff/sth_hub_$(CI_SHIPPED).toml --only $(CI_FUNCTION),mutants -j $(SIGNOFF_JOBS) \
	  --out $(CI)/signoff-shipped-hub-function

clean:
	rm -rf $(TILE) $(TILE_SCRATCH)

-include flow/sth_hub/hub.mk
-include dft/dft.mk
-include checks/checks.mk
-include eco/eco1.mk
-include eco/r13.mk
-include eco/eco2.mk
