DFT := $(BUILD)/dft
TILE_NETLIST ?= $(TILE)/place.v
TILE_CHAIN_TABLE ?= $(TILE)/chains.tsv
HUB_NETLIST ?= $(HUB)/place.v
HUB_CHAIN_TABLE ?= $(HUB)/chains.tsv
SCAN_SEED ?= 1
SCAN_SIMULATE = $(SIMULATE) --top scan_shift_tb --seed $(SCAN_SEED)

.PHONY: chains scan-sim dft-bad-input

# chain descriptions of both levels and the hub's channels, traced from the netlists
chains: $(DFT)/tile_chains.txt $(DFT)/hub_chains.txt $(DFT)/hub_channels.txt

$(DFT)/tile_chains.txt: $(TILE_NETLIST) $(TILE_CHAIN_TABLE) dft/chains.py
	@mkdir -p $(@D)
	python3 dft/chains.py --platform $(PLATFORM_DIR) tile $(TILE_NETLIST) $(TILE_CHAIN_TABLE) $@

$(DFT)/hub_chains.txt $(DFT)/hub_channels.txt &: $(HUB_NETLIST) $(HUB_CHAIN_TABLE) $(TILE_NETLIST) \
  $(DFT)/tile_chains.txt dft/chains.py
	python3 dft/chains.py --platform $(PLATFORM_DIR) hub $(HUB_NETLIST) $(HUB_CHAIN_TABLE) $(TILE_NETLIST) \
	  $(DFT)/tile_chains.txt $(DFT)/hub_chains.txt $(DFT)/hub_channels.txt

# a random pattern through every channel of the hub netlist with its tiles, on the kit's cell models
scan-sim: $(DFT)/scan_shift.pass

$(DFT)/scan_shift.pass: $(DFT)/hub_channels.txt $(HUB_NETLIST) $(TILE_NETLIST) dft/scan_shift.py dft/scan_shift_tb.sv
	python3 dft/scan_shift.py --simulator "$(SCAN_SIMULATE)" --platform $(PLATFORM_DIR) \
	  --channels $(DFT)/hub_channels.txt --work $(DFT)/scan_shift $(HUB_NETLIST) $(TILE_NETLIST)
	touch $@

# A tile netlist with one scan input tied low must fail the trace and the shift, a chain table with two
# cells swapped must fail the trace, and so must a hub netlist whose test_si[0] and test_si[1] are swapped,
# since each channel must reach the top's chain of its own number after T7. Each run must fail for that
# reason, not for another.
DFT_BAD := $(DFT)/bad
dft-bad-input: $(DFT)/hub_channels.txt
	rm -rf $(DFT_BAD) && mkdir -p $(DFT_BAD)
	sed -f tests/cases/broken_chain.sed $(TILE_NETLIST) > $(DFT_BAD)/tile.v
	! cmp -s $(TILE_NETLIST) $(DFT_BAD)/tile.v
	! python3 dft/chains.py --platform $(PLATFORM_DIR) tile $(DFT_BAD)/tile.v $(TILE_CHAIN_TABLE) \
	  $(DFT_BAD)/tile_chains.txt > $(DFT_BAD)/trace_cut.log
	cat $(DFT_BAD)/trace_cut.log && grep -q 'reaches 0 scan inputs' $(DFT_BAD)/trace_cut.log
	! python3 dft/scan_shift.py --simulator "$(SCAN_SIMULATE)" --platform $(PLATFORM_DIR) \
	  --channels $(DFT)/hub_channels.txt --work $(DFT_BAD)/scan_shift $(HUB_NETLIST) $(DFT_BAD)/tile.v \
	  > $(DFT_BAD)/shift.log
	cat $(DFT_BAD)/shift.log && grep -q 'SCAN FAIL: [1-9][0-9]* bits wrong' $(DFT_BAD)/scan_shift/scan_shift.log
	sed -f tests/cases/chain_table_swapped.sed $(TILE_CHAIN_TABLE) > $(DFT_BAD)/chains.tsv
	! python3 dft/chains.py --platform $(PLATFORM_DIR) tile $(TILE_NETLIST) $(DFT_BAD)/chains.tsv \
	  $(DFT_BAD)/tile_chains.txt > $(DFT_BAD)/trace_swap.log
	cat $(DFT_BAD)/trace_swap.log && grep -q 'table has' $(DFT_BAD)/trace_swap.log
	sed -f tests/cases/hub_channel_inputs_swapped.sed $(HUB_NETLIST) > $(DFT_BAD)/hub.v
	! cmp -s $(HUB_NETLIST) $(DFT_BAD)/hub.v
	! python3 dft/chains.py --platform $(PLATFORM_DIR) hub $(DFT_BAD)/hub.v $(HUB_CHAIN_TABLE) $(TILE_NETLIST) \
	  $(DFT)/tile_chains.txt $(DFT_BAD)/hub_chains.txt $(DFT_BAD)/hub_channels.txt > $(DFT_BAD)/trace_order.log
	cat $(DFT_BAD)/trace_order.log && grep -q 'not the head of top chain 0' $(DFT_BAD)/trace_order.log
