# Mutant proofs

BUILD := ../build/formal
SBY := sby -f

.PHONY: all bad channel-filter channel-filter-bad

all: channel-filter

bad: channel-filter-bad

# Mutant 109: the lower channel filter's accumulate enable stuck at 1
$(BUILD)/acc_channel_filter_mutant.v: ../rtl/acc_channel_filter.v
	mkdir -p $(BUILD)
	sed -e 's/^module acc_channel_filter (/module acc_channel_filter_mutant (/' \
	    -e "s/end else if (accumulate) begin/end else if (1'b1) begin/" $< >$@
	grep -q "end else if (1'b1) begin" $@

channel-filter: $(BUILD)/acc_channel_filter_mutant.v
	$(SBY) -d $(BUILD)/channel_filter_proof channel_filter.sby proof
	@echo "formal: mutant 109 proved equivalent at the channel filter's readers"

# Without the start in reset the copies can differ from the first step, which must give a counterexample
channel-filter-bad: $(BUILD)/acc_channel_filter_mutant.v
	$(SBY) -d $(BUILD)/channel_filter_bad channel_filter.sby bad
