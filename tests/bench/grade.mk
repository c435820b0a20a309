# WUXGA grade testbench

GRADE_RUN := tests/bench/run_grade.sh
GRADE_FULL_RUNS := "wuxga_video" "wuxga_p2_half" "mode_before_vb" "hs_short_ff" "cal_fail_status" \
                   "max_return_hs" "soft_reset_sram" "mode_wait_hs"
GRADE_SHORT_RUNS := "wuxga_video +lines=4" "wuxga_p2_half +lines=4" "mode_before_vb +offsets=3" \
                    "hs_short_ff" "cal_fail_status" "max_return_hs" \
                    "soft_reset_sram +resets=4 +video_resets=2 +quick" "mode_wait_hs +rounds=4"

# Planted faults, each with the run that must fail on it, in its short form (commas for spaces)
# The third is release 2.2.1's scan-out, which sent the command path's frame event at once.
GRADE_FAULTS := grade_fifo_depth_8:wuxga_video,+lines=4 grade_reader_idle:wuxga_p2_half,+lines=4 \
                grade_frame_event_early:mode_before_vb,+offsets=3

.PHONY: grade-bench grade-bench-short grade-bench-fault

grade-bench:
	$(GRADE_RUN) $(GRADE_FULL_RUNS)

grade-bench-short:
	$(GRADE_RUN) $(GRADE_SHORT_RUNS)

# Patch a copy of the RTL for each fault and fail unless its run builds and then fails
grade-bench-fault:
	@status=0; \
	 for fault in $(GRADE_FAULTS); do \
	   name=$${fault%%:*}; run=$$(echo "$${fault#*:}" | tr , ' '); copy=build/grade/$$name; \
	   echo "grade-bench-fault: $$name, run $$run"; \
	   rm -rf $$copy/rtl && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	   patch -s -d $$copy -p1 < tests/cases/$$name.patch || { echo "grade-bench-fault: FAIL $$name does not apply"; exit 1; }; \
	   $(GRADE_RUN) --rtl $$copy/rtl --name $$name "$$run"; result=$$?; \
	   if [ $$result -eq 1 ]; then \
	     echo "grade-bench-fault: $$name made $$run fail, as it must"; \
	   elif [ $$result -eq 0 ]; then \
	     echo "grade-bench-fault: FAIL $$run passed with $$name"; status=1; \
	   else \
	     echo "grade-bench-fault: FAIL $$run could not run with $$name"; status=1; \
	   fi; \
	 done; \
	 exit $$status

# An earlier release's RTL, put back into a copy by a patch, on which each run written for one of
# its faults must fail. Each patch is the difference from this RTL to that release's, written by
#   git diff HEAD 69d6d5f -- rtl > tests/cases/release_3_0_rtl.patch
#   git diff HEAD 8c38082 -- rtl > tests/cases/release_3_0_1_rtl.patch
GRADE_RELEASE_3_0_RUNS := "hs_short_ff" "cal_fail_status" "max_return_hs" \
                          "soft_reset_sram +resets=4 +video_resets=2 +quick"
GRADE_RELEASE_3_0_1_RUNS := "mode_wait_hs +rounds=4"

# $(call release_runs,TARGET,NAME,RUNS)
define release_runs
.PHONY: $(1)
$(1):
	@copy=build/grade/$(2); \
	 rm -rf $$$$copy/rtl && mkdir -p $$$$copy && cp -r rtl $$$$copy/rtl || exit 1; \
	 patch -s -d $$$$copy -p1 < tests/cases/$(2)_rtl.patch || { echo "$(1): FAIL the patch does not apply"; exit 1; }; \
	 $$(GRADE_RUN) --rtl $$$$copy/rtl --name $(2) $(3) | tee $$$$copy/runs.log; \
	 [ $$$${PIPESTATUS[0]} -eq 2 ] && { echo "$(1): FAIL the runs could not run"; exit 1; }; \
	 status=0; \
	 for run in $(3); do \
	   if grep -F -- "grade: $$$$run " $$$$copy/runs.log | grep -Fq "on $(2): FAIL"; then \
	     echo "$(1): $$$$run failed on $(2)'s RTL, as it must"; \
	   else \
	     echo "$(1): FAIL $$$$run did not fail on $(2)'s RTL"; status=1; \
	   fi; \
	 done; \
	 exit $$$$status
endef

$(eval $(call release_runs,grade-bench-release-3-0,release_3_0,$(GRADE_RELEASE_3_0_RUNS)))
$(eval $(call release_runs,grade-bench-release-3-0-1,release_3_0_1,$(GRADE_RELEASE_3_0_1_RUNS)))
