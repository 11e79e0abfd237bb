CHECKS := $(BUILD)/checks
TILE_NETLIST ?= $(TILE)/place.v
HUB_NETLIST ?= $(HUB)/place.v
RESET_RTL := $(call design_list,designs/sth_hub.json,files)
RESET_MODELS := $(wildcard tb/models/*.sv)
RESET_SIMULATE = timeout 600 $(SIMULATE) --top reset_tb --seed 1 checks/reset_tb.sv
PLANNED_CELLS := 204000
FLAT := $(BUILD)/flat
FLAT_CORNERS := SS FF
TILE_FINAL ?= $(TILE)/final.v
HUB_FINAL ?= $(HUB)/final.v
FLAT_SESSION = TILE_FINAL=$(TILE_FINAL) HUB_FINAL=$(HUB_FINAL) $(LAYOUT)

.PHONY: reset-sim slvt cell-count flat-timing flat-timing-bad-input own-checks own-checks-bad-input checks-bad-input

# the RTL hub in four states through both resets and the shift-mode phase reset
reset-sim: $(CHECKS)/reset.log

$(CHECKS)/reset.log: checks/reset_tb.sv $(RESET_RTL) $(RESET_MODELS)
	@mkdir -p $(@D)
	$(RESET_SIMULATE) $(RESET_RTL) $(RESET_MODELS) > $@.part 2>&1 || { tail -n 25 $@.part; exit 1; }
	@tail -n 2 $@.part
	@tail -n 1 $@.part | grep -qx 'RESET PASS' || { echo 'reset-sim FAIL: no RESET PASS line'; exit 1; }
	@mv $@.part $@

# threshold flavours of each level's cells, and the whole hub against the plan
slvt: $(TILE_NETLIST) $(HUB_NETLIST)
	python3 checks/cells.py slvt $(TILE_NETLIST) $(HUB_NETLIST)

cell-count: $(TILE_NETLIST) $(HUB_NETLIST)
	python3 checks/cells.py count --tile $(TILE_NETLIST) --hub $(HUB_NETLIST) --planned $(PLANNED_CELLS)

# both modes across the hierarchy, each tile linked from its final netlist and parasitics, one corner a session
flat-timing: checks/flat_timing.tcl checks/flat_timing.py $(TILE)/final.def $(HUB)/final.def
	@mkdir -p $(FLAT)
	rm -f $(FLAT)/flat_timing.tsv
	@for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_TABLE=$(FLAT)/flat_timing.tsv $(FLAT_SESSION) -log $(FLAT)/$$corner.log \
	    checks/flat_timing.tcl > /dev/null || \
	    { tail -n 20 $(FLAT)/$$corner.log; echo "flat-timing FAIL: the $$corner session stopped"; exit 1; }; \
	  grep '^flat ' $(FLAT)/$$corner.log; \
	done
	python3 checks/flat_timing.py $(FLAT)/flat_timing.tsv $(FLAT_CORNERS)

# A stream clock at half its period must fail the flat check in func mode, with setup at least 0.4 ns short, so
# that the case stands apart from the slack that the real layout has.
FLAT_BAD := $(FLAT)/bad
flat-timing-bad-input: checks/flat_timing.tcl checks/flat_timing.py tests/cases/flat_fast_clock.sdc $(TILE)/final.def \
  $(HUB)/final.def
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	FLAT_CORNER=SS FLAT_TABLE=$(FLAT_BAD)/flat_timing.tsv FLAT_FUNC_EXTRA=tests/cases/flat_fast_clock.sdc \
	  $(FLAT_SESSION) -log $(FLAT_BAD)/SS.log checks/flat_timing.tcl > /dev/null || \
	  { tail -n 20 $(FLAT_BAD)/SS.log; exit 1; }
	grep '^flat ' $(FLAT_BAD)/SS.log
	! python3 checks/flat_timing.py $(FLAT_BAD)/flat_timing.tsv SS > $(FLAT_BAD)/judge.log
	cat $(FLAT_BAD)/judge.log && grep -q 'flat-timing FAIL: .*func SS setup -' $(FLAT_BAD)/judge.log
	awk -F '\t' '$$1 == "func" && $$2 == "SS" && $$3 < -0.4 { short = 1 } END { exit !short }' $(FLAT_BAD)/flat_timing.tsv

# An RTL copy whose divider has no reset and one whose cluster scan enable is not forced low in reset must
# fail the reset run, a netlist with too many SLVT cells the share and a cut netlist the count.
CHECKS_BAD := $(CHECKS)/bad
checks-bad-input: $(TILE_NETLIST) $(HUB_NETLIST)
	rm -rf $(CHECKS_BAD) && mkdir -p $(CHECKS_BAD)
	sed -f tests/cases/shift_div_no_reset.sed rtl/sth_shift_div.sv > $(CHECKS_BAD)/sth_shift_div.sv
	! cmp -s rtl/sth_shift_div.sv $(CHECKS_BAD)/sth_shift_div.sv
	! $(RESET_SIMULATE) $(patsubst rtl/sth_shift_div.sv,$(CHECKS_BAD)/sth_shift_div.sv,$(RESET_RTL)) $(RESET_MODELS) \
	  > $(CHECKS_BAD)/reset_divider.log 2>&1
	tail -n 2 $(CHECKS_BAD)/reset_divider.log && grep -q 'RESET FAIL' $(CHECKS_BAD)/reset_divider.log
	sed -f tests/cases/seq_scan_en_unforced.sed rtl/sth_seq.sv > $(CHECKS_BAD)/sth_seq.sv
	! cmp -s rtl/sth_seq.sv $(CHECKS_BAD)/sth_seq.sv
	! $(RESET_SIMULATE) $(patsubst rtl/sth_seq.sv,$(CHECKS_BAD)/sth_seq.sv,$(RESET_RTL)) $(RESET_MODELS) \
	  > $(CHECKS_BAD)/reset_scan_en.log 2>&1
	tail -n 2 $(CHECKS_BAD)/reset_scan_en.log
	grep -q 'in reset: clus0_scan_en is x' $(CHECKS_BAD)/reset_scan_en.log
	! python3 checks/cells.py slvt tests/cases/slvt_heavy.v > $(CHECKS_BAD)/slvt.log
	cat $(CHECKS_BAD)/slvt.log && grep -q 'slvt FAIL: .* SLVT, limit' $(CHECKS_BAD)/slvt.log
	head -c 4000 $(TILE_NETLIST) > $(CHECKS_BAD)/tile_cut.v
	! python3 checks/cells.py count --tile $(CHECKS_BAD)/tile_cut.v --hub $(HUB_NETLIST) --planned $(PLANNED_CELLS) \
	  > $(CHECKS_BAD)/count.log
	cat $(CHECKS_BAD)/count.log && grep -q 'count FAIL' $(CHECKS_BAD)/count.log

# Each RTL copy must end its bench run in BENCH FAIL, with the error that its fault gives. The simulator can
# exit 0 from a run stopped at 20 errors, so the bench's last verdict line is judged and its exit status is not;
# a run with fewer errors prints the simulator's own error report after that line.
BENCH_BAD := $(BUILD)/bench-bad
bench_bad = rm -rf $(BENCH_BAD)/$(1) && mkdir -p $(BENCH_BAD)/$(1) && \
  sed -f tests/cases/$(1).sed rtl/$(2) > $(BENCH_BAD)/$(1)/$(2) && ! cmp -s rtl/$(2) $(BENCH_BAD)/$(1)/$(2) && \
  sed 's|^rtl/$(2)$$|$(BENCH_BAD)/$(1)/$(2)|' tb/sth_hub_tb.f > $(BENCH_BAD)/$(1)/bench.f && \
  ! cmp -s tb/sth_hub_tb.f $(BENCH_BAD)/$(1)/bench.f && \
  { $(SIMULATE) -f $(BENCH_BAD)/$(1)/bench.f --top sth_hub_tb --seed 1 +test=$(3) > $(BENCH_BAD)/$(1)/run.log 2>&1 || true; } && \
  grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/$(1)/run.log | tail -n 1 | tee $(BENCH_BAD)/$(1)/verdict && \
  grep -q '^BENCH FAIL' $(BENCH_BAD)/$(1)/verdict && \
  grep -m 1 -E '$(4)' $(BENCH_BAD)/$(1)/run.log

.PHONY: bench-bad-input

bench-bad-input: tb/sth_hub_tb.f $(wildcard rtl/*.sv tb/*.sv tb/models/* model/*) $(wildcard tests/cases/*.sed)
	$(call bench_bad,hub_tile_phases_rotated,sth_hub.sv,shift,strm_out .* in test mode. expected)
	$(call bench_bad,hub_strm_clock_func,sth_hub.sv,shift,strm_out changed .* after test_ph0_out rose)
	$(call bench_bad,seq_window_kept_by_apply,sth_seq.sv,apply,cluster [0-7] scan_en 0 capture 0. expected 1 0)
	$(call bench_bad,slot_fetched_flips,sth_slot.sv,unicast,strm_out data of input cycle [0-9]+ .WORD_PAYLOAD.)
	$(call bench_bad,slot_opcode_zero_drains,sth_slot.sv,unicast,strm_out data of input cycle [0-9]+ .WORD_PAYLOAD.)
	$(call bench_bad,slot_spread_bit_dropped,sth_slot.sv,unequal,strm_out data of input cycle [0-9]+ .WORD_PAYLOAD.)
	$(call bench_bad,fifo_stimulus_slot_ungated,sth_fifo.sv,capgap,cluster [0-7] vector [0-9]+ heads differ)
	$(call bench_bad,regs_capture_bit7_ignored,sth_tile_regs.sv,regs,APB write 00000080 to 104: PSLVERR 1. expected 0)

own-checks-bad-input: dft-bad-input checks-bad-input bench-bad-input

# on the placed netlists in CI, and on the final ones with the flat timing at sign-off
own-checks: chains scan-sim reset-sim slvt cell-count own-checks-bad-input

# each level's hand-off views read back against its final netlist and the constraints of both modes
VIEWS_BAD := $(CHECKS)/views-bad
view_check = python3 checks/views.py --top sth_$(1) --netlist $(HANDOFF)/sth_$(1)/sth_$(1).v --lef $(2) --lib SS=$(3) \
  $(foreach corner,TT FF,--lib $(corner)=$(HANDOFF)/sth_$(1)/sth_$(1)_$(corner).lib) \
  --sdc func=$(HANDOFF)/sth_$(1)/sth_$(1).func.sdc --sdc shift=$(HANDOFF)/sth_$(1)/sth_$(1).shift.sdc \
  --signoff signoff/sth_$(1).toml $(if $(HANDOFF_SPARES),--spares $(HANDOFF)/sth_$(1)/sth_$(1)_spares.tsv)

.PHONY: handoff-views handoff-views-bad-input

handoff-views: checks/views.py checks/sdc_ports.tcl
	$(call view_check,tile,$(HANDOFF)/sth_tile/sth_tile.lef,$(HANDOFF)/sth_tile/sth_tile_SS.lib)
	$(call view_check,hub,$(HANDOFF)/sth_hub/sth_hub.lef,$(HANDOFF)/sth_hub/sth_hub_SS.lib)

# A hub LEF without one scan output and a slow hub view whose test_si[1] has lost its arcs to clk_test must fail.
handoff-views-bad-input: checks/views.py checks/sdc_ports.tcl tests/cases/hub_views_pin_dropped.sed \
  tests/cases/hub_views_arc_dropped.sed
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/hub_views_pin_dropped.sed $(HANDOFF)/sth_hub/sth_hub.lef > $(VIEWS_BAD)/sth_hub.lef
	! cmp -s $(HANDOFF)/sth_hub/sth_hub.lef $(VIEWS_BAD)/sth_hub.lef
	! $(call view_check,hub,$(VIEWS_BAD)/sth_hub.lef,$(HANDOFF)/sth_hub/sth_hub_SS.lib) > $(VIEWS_BAD)/pin.log
	cat $(VIEWS_BAD)/pin.log && grep -q 'views FAIL: sth_hub.lef: no pin test_so\[2\]' $(VIEWS_BAD)/pin.log
	sed -f tests/cases/hub_views_arc_dropped.sed $(HANDOFF)/sth_hub/sth_hub_SS.lib > $(VIEWS_BAD)/sth_hub_SS.lib
	! cmp -s $(HANDOFF)/sth_hub/sth_hub_SS.lib $(VIEWS_BAD)/sth_hub_SS.lib
	! $(call view_check,hub,$(HANDOFF)/sth_hub/sth_hub.lef,$(VIEWS_BAD)/sth_hub_SS.lib) > $(VIEWS_BAD)/arc.log
	cat $(VIEWS_BAD)/arc.log
	grep -q 'views FAIL: sth_hub_SS.lib (SS): shift input test_si\[1\] has no setup arc to clk_test' $(VIEWS_BAD)/arc.log

# figures for chip integration from the final hub: pin sides and layers, the bump array, and the clock insertion
# delay at each corner, one corner and mode a session on the hand-off netlist and parasitics
INTEGRATION ?= $(BUILD)/integration
INSERTION_CORNERS := SS TT FF

.PHONY: integration-figures integration-bad-input shift-windows shift-windows-bad-input

integration-figures: checks/pins.py checks/clock_insertion.tcl
	@mkdir -p $(INTEGRATION)
	python3 checks/pins.py $(HUB)/views/sth_hub.lef --bumps $(HUB)/bumps.tsv > $(INTEGRATION)/pins.tsv || \
	  { tail -n 3 $(INTEGRATION)/pins.tsv; exit 1; }
	rm -f $(INTEGRATION)/insertion.tsv
	@for corner in $(INSERTION_CORNERS); do for mode in func shift; do \
	  INSERTION_CORNER=$$corner INSERTION_MODE=$$mode HANDOFF=$(HANDOFF) INSERTION_TABLE=$(INTEGRATION)/insertion.tsv \
	    sta -no_splash -exit checks/clock_insertion.tcl > $(INTEGRATION)/insertion_$${corner}_$$mode.log 2>&1 || \
	    { tail -n 20 $(INTEGRATION)/insertion_$${corner}_$$mode.log; echo "insertion FAIL: $$corner $$mode"; exit 1; }; \
	  grep '^insertion ' $(INTEGRATION)/insertion_$${corner}_$$mode.log; \
	done; done

# A pin moved off the die edge must fail the pin table, and a hand-off folder without parasitics the insertion run.
integration-bad-input: checks/pins.py checks/clock_insertion.tcl tests/cases/hub_pin_inside.sed
	rm -rf $(INTEGRATION)/bad && mkdir -p $(INTEGRATION)/bad/sth_hub $(INTEGRATION)/bad/sth_tile
	sed -f tests/cases/hub_pin_inside.sed $(HUB)/views/sth_hub.lef > $(INTEGRATION)/bad/sth_hub.lef
	! cmp -s $(HUB)/views/sth_hub.lef $(INTEGRATION)/bad/sth_hub.lef
	! python3 checks/pins.py $(INTEGRATION)/bad/sth_hub.lef > $(INTEGRATION)/bad/pins.tsv
	tail -n 1 $(INTEGRATION)/bad/pins.tsv && grep -q 'pins FAIL: 1 signal pins lie on no single edge: apb_paddr\[0\]' \
	  $(INTEGRATION)/bad/pins.tsv
	ln -s $(abspath $(HANDOFF))/sth_hub/sth_hub.v $(INTEGRATION)/bad/sth_hub/sth_hub.v
	ln -s $(abspath $(HANDOFF))/sth_tile/sth_tile_SS.lib $(INTEGRATION)/bad/sth_tile/sth_tile_SS.lib
	! INSERTION_CORNER=SS INSERTION_MODE=func HANDOFF=$(INTEGRATION)/bad INSERTION_TABLE=$(INTEGRATION)/bad/insertion.tsv \
	  sta -no_splash -exit checks/clock_insertion.tcl > $(INTEGRATION)/bad/insertion.log 2>&1
	grep 'sth_hub.spef is missing' $(INTEGRATION)/bad/insertion.log
	! test -s $(INTEGRATION)/bad/insertion.tsv

# Shift power of the hub in each 2.5 ns window of one shift period, each window centred on the edge of one test
# phase. The sign-off's power over a window measures the top (the tiles count at their fixed power there) and the
# tile as u_tile0, and every tile is taken at that tile's power at the same distance from its own phase.
WINDOWS ?= $(BUILD)/shift-windows
WINDOW_RUNS := $(foreach level,hub tile,$(foreach window,0 1 2 3,$(WINDOWS)/$(level)_w$(window)/report.json))

shift-windows: $(WINDOW_RUNS) checks/shift_windows.py
	python3 checks/shift_windows.py table $(WINDOWS)

$(WINDOWS)/windows.tsv: checks/shift_windows.py checks/phase_probe.sv tb/sth_hub_tb.sv
	@mkdir -p $(@D)
	$(SIMULATE) -f tb/sth_hub_tb.f checks/phase_probe.sv --top phase_probe --seed 1 +test=shift +period_ns=1 \
	  > $(WINDOWS)/phase.log 2>&1 || { tail -n 20 $(WINDOWS)/phase.log; exit 1; }
	python3 checks/shift_windows.py configs $(WINDOWS)/phase.log $(WINDOWS)

$(WINDOWS)/%/report.json: $(WINDOWS)/windows.tsv $(TILE)/final.def $(HUB)/final.def
	signoff run $(WINDOWS)/$*.toml -D power_mode=shift -D power_run=test=shift --only power -j $(SIGNOFF_JOBS) \
	  --out $(WINDOWS)/$* > $(WINDOWS)/$*.log 2>&1 || { tail -n 20 $(WINDOWS)/$*.log; exit 1; }
	@grep -E '^(PASS|FAIL) +power|note: activity is counted|^figures' $(WINDOWS)/$*.log

# A window run whose power was counted over the whole workload must fail the table.
shift-windows-bad-input: $(WINDOW_RUNS) checks/shift_windows.py tests/cases/shift_window_whole_run.sed
	rm -rf $(WINDOWS)/bad && mkdir -p $(WINDOWS)/bad
	for run in $(patsubst $(WINDOWS)/%/report.json,%,$(WINDOW_RUNS)); do \
	  mkdir -p $(WINDOWS)/bad/$$run && cp $(WINDOWS)/$$run/report.json $(WINDOWS)/bad/$$run; \
	done
	sed -f tests/cases/shift_window_whole_run.sed $(WINDOWS)/hub_w2/report.json > $(WINDOWS)/bad/hub_w2/report.json
	! cmp -s $(WINDOWS)/hub_w2/report.json $(WINDOWS)/bad/hub_w2/report.json
	! python3 checks/shift_windows.py table $(WINDOWS)/bad > $(WINDOWS)/bad/table.log
	cat $(WINDOWS)/bad/table.log && grep -q 'shift-windows FAIL: .*hub_w2.* not a 2.5 ns window' $(WINDOWS)/bad/table.log
