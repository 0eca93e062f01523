# Worst paths by mode and corner

WORST_MODES := func scan_shift
WORST_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
WORST_SIGNOFF ?= build/signoff/acc

# Hold the worst slack and every endpoint's slack to sign-off's within 1 ps
# Sign-off's timing tables give slack to 1 fs, and the same timer on the same inputs repeats it within
# 8 fs (run release-13). On that build, unscaled parasitics moved the worst fast-corner hold slack by only
# 4.8 ps, and single endpoints by up to 319 ps at the slow corner.
WORST_TOLERANCE ?= 0.001

# Parasitics of each corner
# The hand-off files carry sign-off's capacitance scale of the slow and fast corners. The typical corner
# takes the flow's own extraction, which is unscaled there as in sign-off.
WORST_SPEF_slow_1p08V_125C = $(HANDOFF)/acc_slow.spef
WORST_SPEF_fast_1p32V_m40C = $(HANDOFF)/acc_fast.spef
WORST_SPEF_typ_1p20V_25C = $(FLOW_RESULTS)/6_final.spef

WORST_RUN = $(FLOW_MAKE) NUM_CORES=4 run RUN_SCRIPT=scripts/worst_paths.tcl CHECK_ODB=$(FINAL_ODB) \
    WORST_TOLERANCE=$(WORST_TOLERANCE)
WORST_SESSION = $(WORST_RUN) WORST_MODE=$(1) WORST_CORNER=$(2) CHECK_SPEF=$(WORST_SPEF_$(2)) \
    CHECK_SDC=constraints/acc_$(1).sdc

.PHONY: worst-paths worst-paths-bad

# Time each mode and corner in a session of its own
worst-paths:
	$(foreach mode,$(WORST_MODES),$(foreach corner,$(WORST_CORNERS),\
	    rm -f $(FLOW_REPORTS)/worst_paths_$(mode)_$(corner).rpt && \
	    $(call WORST_SESSION,$(mode),$(corner)) WORST_SIGNOFF=$(WORST_SIGNOFF) \
	    RUN_LOG_NAME_STEM=worst_paths_$(mode)_$(corner) REPORT_FILE=$(FLOW_REPORTS)/worst_paths_$(mode)_$(corner).rpt &&)) true

# Raise sign-off's worst setup slack of func at the slow corner by 5 ps, which must fail
WORST_BAD := build/worst_paths_bad
worst-paths-bad:
	mkdir -p $(WORST_BAD)/timing/func/slow_1p08V_125C
	awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%.6f", $$3 + 0.005) } { print }' \
	    $(WORST_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv >$(WORST_BAD)/timing/func/slow_1p08V_125C/sta.tsv
	grep -P '^worst\tmax\t' $(WORST_BAD)/timing/func/slow_1p08V_125C/sta.tsv
	$(call WORST_SESSION,func,slow_1p08V_125C) WORST_SIGNOFF=$(WORST_BAD) \
	    RUN_LOG_NAME_STEM=worst_paths_bad REPORT_FILE=$(FLOW_REPORTS)/worst_paths_bad.rpt
