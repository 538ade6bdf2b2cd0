# CLOCK ARRIVALS
# Clock arrivals of both routed levels against flow/constraints/clock_arrivals.tsv. The check must
# reject a targets file that the routed databases miss before its pass counts.
CLOCK_TOP ?= $(SLICE_FINAL)/6_final.v
CLOCK_BANK ?= $(BANK_FINAL)/6_final.v
CLOCK_OUT ?= $(BUILD)/clock_arrivals

.PHONY: clock-arrivals

clock-arrivals: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	scripts/clock_arrivals.sh measure $(CLOCK_OUT) $(CLOCK_TOP) $(CLOCK_BANK)
	! scripts/clock_arrivals.sh check $(CLOCK_OUT) tests/cases/clock_targets_missed.tsv > $(CLOCK_OUT)/bad.log 2>&1
	grep -q 'outside' $(CLOCK_OUT)/bad.log
	scripts/clock_arrivals.sh check $(CLOCK_OUT) flow/constraints/clock_arrivals.tsv
