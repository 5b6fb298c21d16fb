# ============================================================================
# reports.mk -- crossing report and its bad inputs
# ============================================================================

REPORT_BUILD    ?= build/reports
REPORT_RTL      ?= rtl
REPORT_CASES    := tests/cases/crossing_report
CROSSING_REPORT := python3 scripts/crossing_report.py
REPORT_CHECK    := scripts/checks/run_check

.PHONY: crossing-report test-crossing-report

# ----------------------------------------------------------------------------
# Crossing report
# ----------------------------------------------------------------------------

# The report names the run whose outputs it reads, so REPORT_RUN has no
# default: make crossing-report REPORT_RUN=top-r3. REPORT_RTL names the RTL
# that the run was built from, where the checkout has moved on since.
crossing-report:
	@test -n "$(REPORT_RUN)" || { echo "crossing-report: set REPORT_RUN to the run that made the outputs"; exit 1; }
	$(CROSSING_REPORT) --run $(REPORT_RUN) --rtl $(REPORT_RTL) --out doc/crossings.rst

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case replaces the hierarchy's flat timing log, and the report must
# fail with the finding that the case was made for. The output goes to
# REPORT_BUILD, so a report that wrongly passes leaves doc/ alone.
test-crossing-report:
	@$(REPORT_CHECK) crossing_report $(REPORT_BUILD)/logs/bad_no_table.log \
	  --bad 'flat_timing_top_no_table.log: no pair table' -- \
	  $(CROSSING_REPORT) --run bad-input --flat-top $(REPORT_CASES)/flat_timing_top_no_table.log \
	  --out $(REPORT_BUILD)/bad_no_table.rst
	@$(REPORT_CHECK) crossing_report $(REPORT_BUILD)/logs/bad_unknown_path.log \
	  --bad 'u_regfile.swap_pending_reg/QN -> u_run_ctrl.window_open_reg/D .* matches no crossing' -- \
	  $(CROSSING_REPORT) --run bad-input --flat-top $(REPORT_CASES)/flat_timing_top_unknown_path.log \
	  --out $(REPORT_BUILD)/bad_unknown_path.rst
