.PHONY: netlist-checks mbist-netlist reset-netlist scan-netlist

NETLIST_TOP ?= $(SLICE_FINAL)/6_final.v
NETLIST_BANK ?= $(BANK_FINAL)/6_final.v
NETLIST_JOBS ?= 3

# MBIST ON THE ROUTED NETLISTS
# The routed top with eight routed banks and the SRAM model, against the RTL's cycle count. The bad
# case leaves macro 4 of every bank without a write enable, so MBIST must fail there.
mbist-netlist: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/ci
	! scripts/mbist_netlist.sh --jobs $(NETLIST_JOBS) --work $(BUILD)/mbist_netlist_bad --test mbist \
	  --edit tests/cases/netlist_sram_no_write.sed \
	  $(NETLIST_TOP) $(NETLIST_BANK) > $(BUILD)/ci/mbist-netlist-bad.log 2>&1
	grep -q 'mbist on the netlist' $(BUILD)/ci/mbist-netlist-bad.log
	scripts/mbist_netlist.sh --jobs $(NETLIST_JOBS) --work $(BUILD)/mbist_netlist $(NETLIST_TOP) $(NETLIST_BANK)

# FOUR-STATE RESET ON THE ROUTED NETLISTS
reset-netlist: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/ci
	! scripts/reset_four_state.sh --work $(BUILD)/reset_netlist_bad --netlist $(NETLIST_TOP) --block $(NETLIST_BANK) \
	  --edit tests/cases/netlist_ret_valid_open.sed > $(BUILD)/ci/reset-netlist-bad.log 2>&1
	grep -q 'UNKNOWN cycle [0-9]* ret_valid' $(BUILD)/ci/reset-netlist-bad.log
	scripts/reset_four_state.sh --work $(BUILD)/reset_netlist --netlist $(NETLIST_TOP) --block $(NETLIST_BANK)

# SCAN SHIFT ON THE ROUTED DATABASES
scan-netlist: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	$(MAKE) scan-slice SCAN_BANK_ODB=$(BANK_FINAL)/6_final.odb SCAN_SLICE_ODB=$(SLICE_FINAL)/6_final.odb

netlist-checks: scan-netlist mbist-netlist reset-netlist
