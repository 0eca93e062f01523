# Mutant proofs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := ../build/formal
SBY := sby -f
ABC := timeout 600 yosys-abc

.PHONY: all bad channel-filter channel-filter-bad lane lane-update lane-sums lane-bad restart-check restart-check-bad

all: channel-filter lane restart-check

bad: channel-filter-bad lane-bad restart-check-bad

# Mutant 109: the lower channel filter's accumulate enable stuck at 1
$(BUILD)/acc_channel_filter_mutant.v: ../rtl/acc_channel_filter.v
	mkdir -p $(BUILD)
	sed -e 's/^module acc_channel_filter (/module acc_channel_filter_mutant (/' \
	    -e "s/end else if (accumulate) begin/end else if (1'b1) begin/" $< >$@
	grep -q "end else if (1'b1) begin" $@

# Build the miter AIG with SymbiYosys and prove it in ABC: $(1) task
# Prove by a 20-frame base case and 4-step induction after ABC merges the registers that both copies share,
# because PDR took 226 s to 507 s on this miter. The assertions are ORed into one output, which ind needs.
define channel_filter_proof
	mkdir -p $(BUILD)/channel_filter_$(1)
	$(SBY) -d $(BUILD)/channel_filter_$(1)/sby channel_filter.sby $(1)
	$(ABC) -c "read_aiger $(BUILD)/channel_filter_$(1)/sby/model/design_aiger.aig; fold; strash; bmc3 -F 20; \
	    &get -n; &scorr; &put; orpos; ind -F 4" | tee $(BUILD)/channel_filter_$(1)/abc.log
	grep -q "^No output asserted in 20 frames" $(BUILD)/channel_filter_$(1)/abc.log
	grep -q "^Networks are equivalent" $(BUILD)/channel_filter_$(1)/abc.log
endef

channel-filter: $(BUILD)/acc_channel_filter_mutant.v
	@echo "formal: mutant 109, channel filter"
	$(call channel_filter_proof,proof)
	@echo "formal: mutant 109 proved equivalent at the channel filter's readers"

# Without the start in reset the copies can differ from the first step, which must give a counterexample
channel-filter-bad: $(BUILD)/acc_channel_filter_mutant.v
	$(call channel_filter_proof,bad)

# Mutant 19: lane 1 clears lane_step_q to 16'h1000 instead of zero
$(BUILD)/acc_lane_mutant.v: ../rtl/acc_lane.v
	mkdir -p $(BUILD)
	sed -e 's/^module acc_lane #(/module acc_lane_mutant #(/' \
	    -e "/end else if (pass_start & ~step_valid) begin/,/end\$$/ s/lane_step_q <= 16'd0;/lane_step_q <= 16'h1000;/" $< >$@
	test "$$(grep -c "16'h1000" $@)" -eq 1

LANE_FILES := ../rtl/acc_lane.v $(BUILD)/acc_lane_mutant.v ../rtl/acc_complex_multiply.v ../rtl/acc_lane_lfsr.v \
              lane_memories.sv lane_miter.sv
LANE_READ := read_slang -D MUTANT=acc_lane_mutant

# Build the miter AIG of one part: $(1) part, $(2) defines, $(3) commands after the flattening
define lane_model
	mkdir -p $(BUILD)/lane_$(1)
	yosys -q -l $(BUILD)/lane_$(1)/yosys.log \
	    -p "$(LANE_READ) $(2) --top lane_miter $(LANE_FILES); script lane_prep.ys; $(3) script lane_aiger.ys; write_aiger -I -B -zinit $(BUILD)/lane_$(1)/miter.aig"
endef

lane: lane-update lane-sums

# Coefficient updates equal, from a 20-frame base case and 4-step induction after ABC merges the shared registers
lane-update: $(BUILD)/acc_lane_mutant.v
	@echo "formal: mutant 19, coefficient updates"
	$(call lane_model,update,,)
	$(ABC) -c "read_aiger $(BUILD)/lane_update/miter.aig; fold; strash; bmc3 -F 20; &get -n; &scorr; &put; ind -F 4" \
	    | tee $(BUILD)/lane_update/abc.log
	grep -q "^No output asserted in 20 frames" $(BUILD)/lane_update/abc.log
	grep -q "^Networks are equivalent" $(BUILD)/lane_update/abc.log
	@echo "formal: mutant 19, lane 1's coefficient updates proved equal"

# Lane outputs equal, with the mutant's coefficient registers driven from the original's, which lane-update shows equal
lane-sums: lane-update
	@echo "formal: mutant 19, lane outputs"
	$(call lane_model,sums,-D SUMS,connect -set mutant.coefficient_new original.coefficient_new; \
	    connect -set mutant.coefficient_cross original.coefficient_cross;)
	$(ABC) -c "read_aiger $(BUILD)/lane_sums/miter.aig; fold; strash; &get -n; &scorr; &put; pdr" \
	    | tee $(BUILD)/lane_sums/abc.log
	grep -q "^Property proved" $(BUILD)/lane_sums/abc.log
	@echo "formal: mutant 19, lane 1's outputs proved equal"

# Without the zero operands of a restart pass the mutant shows, which must give a counterexample
lane-bad: $(BUILD)/acc_lane_mutant.v
	$(call lane_model,bad,-D NO_ZERO_OPERANDS -D NO_HELPERS,)
	$(ABC) -c "read_aiger $(BUILD)/lane_bad/miter.aig; fold; strash; bmc3 -F 300; write_cex -a $(BUILD)/lane_bad/trace.aiw" \
	    | tee $(BUILD)/lane_bad/abc.log
	! grep "was asserted in frame" $(BUILD)/lane_bad/abc.log

# The zero operands in every bench run, on the RTL
restart-check:
	./restart_check.sh

# A history memory cleared to all ones, which must fail
$(BUILD)/acc_lane_ones.v: ../rtl/acc_lane.v
	mkdir -p $(BUILD)
	sed -e 's/\.wdata  *(newest),/.wdata  (clear ? {64{1'"'"'b1}} : newest),/' $< >$@
	grep -q "clear ? {64{1'b1}} : newest" $@

restart-check-bad: $(BUILD)/acc_lane_ones.v
	./restart_check.sh build/formal/acc_lane_ones.v build/formal/restart_check_bad workload
