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

own-checks-bad-input: dft-bad-input checks-bad-input

# on the placed netlists in CI, and on the final ones with the flat timing at sign-off
own-checks: chains scan-sim reset-sim slvt cell-count own-checks-bad-input
