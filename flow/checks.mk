# ============================================================================
# checks.mk -- the project's own sign-off checks and their bad inputs
# ============================================================================

CHECK_BUILD    := build/checks
CHECK_RUN      := scripts/checks/run_check
CHECK_CASES    := tests/cases/checks
CHECK_STA      := sta -no_init -no_splash -threads 3 -exit
CHECK_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: checks checks-beam checks-top test-checks \
        check-reset-x check-scan-beam check-scan-top check-clock-beam check-clock-top \
        check-layout-beam check-layout-top check-flat check-flat-beam check-gating \
        check-flat-slew check-trunk-routes check-bus-routes check-reset-paths check-power-up \
        test-check-reset-x test-check-scan test-check-clock test-check-layout test-check-flat \
        test-check-gating test-check-flat-slew test-check-trunk-routes test-check-bus-routes \
        test-check-reset-paths test-check-power-up

# make -k checks runs every check even when one before it fails.
checks: checks-beam checks-top

checks-beam: check-reset-x check-gating check-power-up check-scan-beam check-clock-beam check-layout-beam check-flat-beam
checks-top: check-reset-paths check-scan-top check-clock-top check-layout-top check-flat \
            check-flat-slew check-trunk-routes check-bus-routes

# ----------------------------------------------------------------------------
# Four-state reset simulation (RTL)
# ----------------------------------------------------------------------------

check-reset-x:
	@$(CHECK_RUN) reset_xcheck $(CHECK_BUILD)/logs/reset_xcheck.log -- \
	  scripts/checks/reset_xcheck.sh $(CHECK_BUILD)/reset_xcheck

# ----------------------------------------------------------------------------
# Clock gating simulation (RTL)
# ----------------------------------------------------------------------------

check-gating:
	@$(CHECK_RUN) clock_gating $(CHECK_BUILD)/logs/clock_gating.log -- \
	  scripts/checks/clock_gating.sh $(CHECK_BUILD)/clock_gating

# ----------------------------------------------------------------------------
# Reset from given power-up states (RTL)
# ----------------------------------------------------------------------------

check-power-up:
	@$(CHECK_RUN) power_up $(CHECK_BUILD)/logs/power_up.log -- \
	  scripts/checks/power_up.sh $(CHECK_BUILD)/power_up

# ----------------------------------------------------------------------------
# Reset assertion paths (RTL)
# ----------------------------------------------------------------------------

check-reset-paths:
	@$(CHECK_RUN) "reset_paths ulbf_top" $(CHECK_BUILD)/logs/reset_paths.log -- \
	  python3 scripts/checks/reset_paths.py --out $(CHECK_BUILD)/reset_paths

# ----------------------------------------------------------------------------
# Scan shift simulation (final netlists)
# ----------------------------------------------------------------------------

check-scan-beam:
	@$(CHECK_RUN) "scan_shift ulbf_beam" $(CHECK_BUILD)/logs/scan_shift_beam.log -- \
	  python3 scripts/checks/scan_shift.py ulbf_beam --out $(CHECK_BUILD)/scan_shift_beam

# The top's chains run through its own netlist and the partition's. Other
# files can be named, such as a netlist written from the top's clock tree
# database. The bad inputs read the same files.
SCAN_TOP_BUILD    ?= build/ulbf_top
SCAN_TOP_NETLIST  ?= $(SCAN_TOP_BUILD)/final.v
SCAN_BEAM_NETLIST ?= build/ulbf_beam/final.v
SCAN_BEAM_CHAINS  ?= build/ulbf_beam/scan_chains.txt
SCAN_TOP_INPUTS    = --build $(SCAN_TOP_BUILD) --netlist $(SCAN_TOP_NETLIST) \
                     --beam-netlist $(SCAN_BEAM_NETLIST) --beam-chains $(SCAN_BEAM_CHAINS)
SCAN_BEAM_INPUTS   = --netlist $(SCAN_BEAM_NETLIST) --chains $(SCAN_BEAM_CHAINS)

check-scan-top:
	@$(CHECK_RUN) "scan_shift ulbf_top" $(CHECK_BUILD)/logs/scan_shift_top.log -- \
	  python3 scripts/checks/scan_shift.py ulbf_top $(SCAN_TOP_INPUTS) \
	  --out $(CHECK_BUILD)/scan_shift_top

# ----------------------------------------------------------------------------
# Clock insertion and skew (final netlists with parasitics)
# ----------------------------------------------------------------------------

# Folders with each level's final.v and final.spef, for the clock and flat
# timing checks
CHECK_TOP_BUILD  := build/ulbf_top
CHECK_BEAM_BUILD := build/ulbf_beam
CHECK_ROUTED     := CHECK_TOP_BUILD=$(CHECK_TOP_BUILD) CHECK_BEAM_BUILD=$(CHECK_BEAM_BUILD)

check-clock-beam:
	@$(CHECK_RUN) "clock_tree ulbf_beam" $(CHECK_BUILD)/logs/clock_tree_beam.log -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) $(CHECK_STA) scripts/checks/clock_tree.tcl

check-clock-top:
	@$(CHECK_RUN) "clock_tree ulbf_top" $(CHECK_BUILD)/logs/clock_tree_top.log -- \
	  env CHECK_LEVEL=ulbf_top $(CHECK_ROUTED) $(CHECK_STA) scripts/checks/clock_tree.tcl

# ----------------------------------------------------------------------------
# SLVT share, utilization and channels (databases)
# ----------------------------------------------------------------------------

check-layout-beam:
	@$(CHECK_RUN) "layout_figures ulbf_beam" $(CHECK_BUILD)/logs/layout_figures_beam.log -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_OPENROAD) scripts/checks/layout_figures.tcl

check-layout-top:
	@$(CHECK_RUN) "layout_figures ulbf_top" $(CHECK_BUILD)/logs/layout_figures_top.log -- \
	  env CHECK_LEVEL=ulbf_top $(CHECK_OPENROAD) scripts/checks/layout_figures.tcl

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

check-flat:
	@$(CHECK_RUN) "flat_timing ulbf_top" $(CHECK_BUILD)/logs/flat_timing_top.log -- \
	  env CHECK_LEVEL=ulbf_top $(CHECK_ROUTED) $(CHECK_STA) scripts/checks/flat_timing.tcl

# The same script on the partition alone
check-flat-beam:
	@$(CHECK_RUN) "flat_timing ulbf_beam" $(CHECK_BUILD)/logs/flat_timing_beam.log -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) $(CHECK_STA) scripts/checks/flat_timing.tcl

# ----------------------------------------------------------------------------
# Transition limits across the hierarchy
# ----------------------------------------------------------------------------

check-flat-slew:
	@$(CHECK_RUN) "flat_slew ulbf_top" $(CHECK_BUILD)/logs/flat_slew_top.log -- \
	  env CHECK_LEVEL=ulbf_top $(CHECK_ROUTED) $(CHECK_STA) scripts/checks/flat_slew.tcl

# ----------------------------------------------------------------------------
# Routes of the top's clock trunks and port buses (final database)
# ----------------------------------------------------------------------------

CHECK_PYTHON := $(CHECK_OPENROAD) -python

check-trunk-routes:
	@$(CHECK_RUN) trunk_routes $(CHECK_BUILD)/logs/trunk_routes_top.log -- \
	  $(CHECK_PYTHON) scripts/checks/trunk_routes.py $(CHECK_TOP_BUILD)/final.odb

check-bus-routes:
	@$(CHECK_RUN) bus_routes $(CHECK_BUILD)/logs/bus_routes_top.log -- \
	  $(CHECK_PYTHON) scripts/checks/bus_routes.py $(CHECK_TOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each target runs a check on its kept bad input, and succeeds only when the
# check fails with the finding that the input was made for.
test-checks: test-check-reset-x test-check-gating test-check-power-up test-check-reset-paths test-check-scan \
             test-check-clock test-check-layout test-check-flat test-check-flat-slew \
             test-check-trunk-routes test-check-bus-routes

test-check-reset-x:
	@$(CHECK_RUN) reset_xcheck $(CHECK_BUILD)/logs/bad_reset_xcheck.log \
	  --bad '^XCHECK FAIL read of STATUS returned [0-9a-f]*x' -- \
	  scripts/checks/reset_xcheck.sh $(CHECK_BUILD)/bad_reset_xcheck \
	  $(CHECK_CASES)/reset_xcheck_overflow_unreset.patch
	@$(CHECK_RUN) reset_xcheck $(CHECK_BUILD)/logs/bad_reset_xcheck_rvalid.log \
	  --bad '^XCHECK FAIL unknown at .* rvalid x' -- \
	  scripts/checks/reset_xcheck.sh $(CHECK_BUILD)/bad_reset_xcheck_rvalid \
	  $(CHECK_CASES)/reset_xcheck_rvalid_unreset.patch

test-check-gating:
	@$(CHECK_RUN) clock_gating $(CHECK_BUILD)/logs/clock_gating_held_on.log \
	  --bad '^GATING FAIL u_beam0 gclk_smp: [1-9][0-9]* edges in downlink, expected 0' -- \
	  scripts/checks/clock_gating.sh $(CHECK_BUILD)/clock_gating_held_on \
	  $(CHECK_CASES)/gating_held_on.patch
	@$(CHECK_RUN) clock_gating $(CHECK_BUILD)/logs/clock_gating_inverted_clock.log \
	  --bad '^GATING FAIL u_beam0 gclk_fast rose 0\.40[0-9] ns after clk_fast edge' -- \
	  scripts/checks/clock_gating.sh $(CHECK_BUILD)/clock_gating_inverted_clock \
	  $(CHECK_CASES)/gating_inverted_clock.patch
	@$(CHECK_RUN) clock_gating $(CHECK_BUILD)/logs/clock_gating_divider_clear.log \
	  --bad '^GATING FAIL power-on: phase counter xx' -- \
	  scripts/checks/clock_gating.sh $(CHECK_BUILD)/clock_gating_divider_clear \
	  $(CHECK_CASES)/divider_clear.patch

# The divider clear of the RTL before the mend: the delay line powers up
# with its low 9 bits at 1 and stops the divided clocks before their first
# edge, with the stream registers out of reset.
test-check-power-up:
	@$(CHECK_RUN) power_up $(CHECK_BUILD)/logs/bad_power_up.log \
	  --bad '^POWERUP FAIL trial 0: beam_tvalid 1 beam_tuser 1 beam_tdata bae3e728254e7c4c4f8df52b6331b0b5 after clk_fast edge 3 ' -- \
	  scripts/checks/power_up.sh $(CHECK_BUILD)/bad_power_up \
	  $(CHECK_CASES)/power_up_early_clear.patch

# The case wraps the top with one path of each kind that must be listed,
# and two that must be allowed.
RESET_PATHS_LISTED := 'top output +case_valid ' 'SRAM pin +u_case_ram\.u_macro\.ce_in ' \
                      'SRAM pin +u_case_ram\.u_macro\.we_in ' 'clock gate enable +u_case_gate\.u_icg\.ENA ' \
                      'u_case_sync\.u_stage2 +register +case_hold\[7:0\] D ' 'port rst_n +register +case_direct D '
RESET_PATHS_ALLOWED := 'register that the reset clears +case_count\[7:0\] D ' \
                       'first synchronizer stage +case_stage1 D '

test-check-reset-paths:
	@$(CHECK_RUN) "reset_paths reset_paths_case" $(CHECK_BUILD)/logs/bad_reset_paths.log \
	  --bad '^FAIL reset_paths reset_paths_case: [0-9]+ unsynchronized assertion paths' -- \
	  python3 scripts/checks/reset_paths.py --out $(CHECK_BUILD)/bad_reset_paths \
	  --top reset_paths_case --extra $(CHECK_CASES)/reset_paths_case.sv
	@sed -n '/^Unsynchronized assertion paths/,$$p' $(CHECK_BUILD)/logs/bad_reset_paths.log \
	  > $(CHECK_BUILD)/bad_reset_paths/listed.txt
	@sed -n '/^Allowed endpoints/,/^Unsynchronized assertion paths/p' $(CHECK_BUILD)/logs/bad_reset_paths.log \
	  > $(CHECK_BUILD)/bad_reset_paths/allowed.txt
	@for finding in $(RESET_PATHS_LISTED); do \
	  grep -q -E "$$finding" $(CHECK_BUILD)/bad_reset_paths/listed.txt \
	    || { echo "reset_paths: not listed: $$finding"; exit 1; }; \
	done
	@for finding in $(RESET_PATHS_ALLOWED); do \
	  grep -q -E "$$finding" $(CHECK_BUILD)/bad_reset_paths/allowed.txt \
	    || { echo "reset_paths: not allowed: $$finding"; exit 1; }; \
	done

test-check-scan:
	@$(CHECK_RUN) "scan_shift ulbf_beam" $(CHECK_BUILD)/logs/bad_scan_swap.log \
	  --bad '^SCAN FAIL chain 2 flop (100|700) holds' -- \
	  python3 scripts/checks/scan_shift.py ulbf_beam $(SCAN_BEAM_INPUTS) \
	  --out $(CHECK_BUILD)/bad_scan_swap --edit $(CHECK_CASES)/scan_shift_swap.edit
	@$(CHECK_RUN) "scan_shift ulbf_beam" $(CHECK_BUILD)/logs/bad_scan_cut.log \
	  --bad '^SCAN FAIL chain 1 out at cycle' -- \
	  python3 scripts/checks/scan_shift.py ulbf_beam $(SCAN_BEAM_INPUTS) \
	  --out $(CHECK_BUILD)/bad_scan_cut --edit $(CHECK_CASES)/scan_shift_cut.edit
	@$(CHECK_RUN) "scan_shift ulbf_top" $(CHECK_BUILD)/logs/bad_scan_top_swap.log \
	  --bad '^SCAN FAIL chain 17 flop (40|240) holds' -- \
	  python3 scripts/checks/scan_shift.py ulbf_top $(SCAN_TOP_INPUTS) \
	  --out $(CHECK_BUILD)/bad_scan_top_swap --edit $(CHECK_CASES)/scan_shift_top_swap.edit

test-check-clock:
	@$(CHECK_RUN) "clock_tree ulbf_beam" $(CHECK_BUILD)/logs/bad_clock_tree.log \
	  --bad '^SS +clk_fast / clk_half .* FAIL' -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) CHECK_EDIT=$(CHECK_CASES)/clock_tree_slow_fast_tree.sed \
	  CHECK_OUT=$(CHECK_BUILD)/bad_clock_tree $(CHECK_STA) scripts/checks/clock_tree.tcl
	@$(CHECK_RUN) "clock_tree ulbf_beam" $(CHECK_BUILD)/logs/bad_clock_tree_leaf.log \
	  --bad '^FAIL clock_tree: [0-9]+ register clock pins see no rising clock edge at SS' -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) CHECK_SDC_EXTRA=$(CHECK_CASES)/clock_leaf_cut.sdc \
	  $(CHECK_STA) scripts/checks/clock_tree.tcl

test-check-layout:
	@mkdir -p $(CHECK_BUILD)/cases
	@for case in layout_beam_slvt layout_beam_core layout_top_channel; do \
	  env CASE_ODB=$(CHECK_BUILD)/cases/$$case.odb $(CHECK_OPENROAD) $(CHECK_CASES)/$$case.tcl \
	    > $(CHECK_BUILD)/cases/$$case.log 2>&1 || { tail $(CHECK_BUILD)/cases/$$case.log; exit 1; }; \
	done
	@$(CHECK_RUN) "layout_figures ulbf_beam" $(CHECK_BUILD)/logs/bad_layout_beam.log \
	  --bad '^SLVT share .* FAIL' -- \
	  env CHECK_LEVEL=ulbf_beam CHECK_ODB=$(CHECK_BUILD)/cases/layout_beam_slvt.odb \
	  CHECK_START_ODB=$(CHECK_BUILD)/cases/layout_beam_core.odb \
	  $(CHECK_OPENROAD) scripts/checks/layout_figures.tcl
	@grep -q '^starting utilization .* FAIL' $(CHECK_BUILD)/logs/bad_layout_beam.log \
	  || { echo "layout_figures: the smaller core was not caught"; exit 1; }
	@$(CHECK_RUN) "layout_figures ulbf_top" $(CHECK_BUILD)/logs/bad_layout_top.log \
	  --bad 'u_schedule_ram.u_macro +u_bank1_ram4.u_macro +[0-9.]+ +plain +FAIL' -- \
	  env CHECK_LEVEL=ulbf_top CHECK_TOP_ODB=$(CHECK_BUILD)/cases/layout_top_channel.odb \
	  $(CHECK_OPENROAD) scripts/checks/layout_figures.tcl

# The cases run on the partition alone, in under a minute each against
# about three for the whole hierarchy.
test-check-flat:
	@$(CHECK_RUN) "flat_timing ulbf_beam" $(CHECK_BUILD)/logs/bad_flat_timing.log \
	  --bad '^SS +clk_smp +clk_fast .*FAIL untimed' -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) CHECK_SDC_EXTRA=$(CHECK_CASES)/flat_timing_false_path.sdc \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl
	@$(CHECK_RUN) "flat_timing ulbf_beam" $(CHECK_BUILD)/logs/bad_flat_timing_net.log \
	  --bad '^SS +[0-9]+ drivers without parasitics: [0-9]+ with no load, 1 unexplained' -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) CHECK_SPEF_EDIT=$(CHECK_CASES)/flat_timing_drop_net.sed \
	  CHECK_OUT=$(CHECK_BUILD)/bad_flat_timing_net $(CHECK_STA) scripts/checks/flat_timing.tcl
	@$(CHECK_RUN) "flat_timing ulbf_beam" $(CHECK_BUILD)/logs/bad_flat_timing_leaf.log \
	  --bad '^FAIL flat_timing ulbf_beam at SS: .* [1-9][0-9]* endpoints unconstrained' -- \
	  env CHECK_LEVEL=ulbf_beam $(CHECK_ROUTED) CHECK_SDC_EXTRA=$(CHECK_CASES)/clock_leaf_cut.sdc \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl

# The bad input of the checks below is release 1.0's routed design (run
# whole-10), which the checkout does not hold. RELEASE_BUILD names a copy of
# its ulbf_top and ulbf_beam folders. Where there is none, the checks fail
# on the missing files and the targets fail for want of the finding.
RELEASE_BUILD  ?= build/release-1.0
RELEASE_ROUTED := CHECK_TOP_BUILD=$(RELEASE_BUILD)/ulbf_top CHECK_BEAM_BUILD=$(RELEASE_BUILD)/ulbf_beam

# 75 pins inside the partitions and 6 at the top over 320 ps at SS, the
# corner that the case reads
test-check-flat-slew:
	@$(CHECK_RUN) "flat_slew ulbf_top" $(CHECK_BUILD)/logs/bad_flat_slew.log \
	  --bad '^SS +81 pins over their limit, 75 inside the partitions \(worst 1750\.[0-9] ps\) and 6 at the top \(worst 434\.[0-9] ps\)' -- \
	  env CHECK_LEVEL=ulbf_top CHECK_CORNERS=SS $(RELEASE_ROUTED) $(CHECK_STA) scripts/checks/flat_slew.tcl
	@grep -q '^ *434\.[0-9] *320\.0 *wire1005/A$$' $(CHECK_BUILD)/logs/bad_flat_slew.log \
	  || { echo "flat_slew: wire1005/A was not listed"; exit 1; }

# The west clk_smp branch runs 128.9 of its 135.2 um on M5. The two cases
# edit copies of build/ulbf_top/final.odb, whichever run built it.
test-check-trunk-routes:
	@$(CHECK_RUN) trunk_routes $(CHECK_BUILD)/logs/bad_trunk_routes.log \
	  --bad '^net[0-9]+ +trunk_clk_smp_west[0-9]+ +3 +[0-9.]+ +135\.2 +[0-9.]+ +100\.0 +FAIL layers +.*M5 128\.9' -- \
	  $(CHECK_PYTHON) scripts/checks/trunk_routes.py $(RELEASE_BUILD)/ulbf_top/final.odb
	@grep -q '^FAIL trunk_routes: 6 of 12 trunk nets miss' $(CHECK_BUILD)/logs/bad_trunk_routes.log \
	  || { echo "trunk_routes: not the six side branches of release 1.0"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/cases
	@for case in trunk_routes_unknown_buffer trunk_routes_no_wire; do \
	  env CASE_ODB=$(CHECK_BUILD)/cases/$$case.odb $(CHECK_OPENROAD) $(CHECK_CASES)/$$case.tcl \
	    > $(CHECK_BUILD)/cases/$$case.log 2>&1 || { tail $(CHECK_BUILD)/cases/$$case.log; exit 1; }; \
	done
	@$(CHECK_RUN) trunk_routes $(CHECK_BUILD)/logs/bad_trunk_routes_buffer.log \
	  --bad '^FAIL trunk_routes: cannot classify clock_repeater_case/A on trunk net' -- \
	  $(CHECK_PYTHON) scripts/checks/trunk_routes.py $(CHECK_BUILD)/cases/trunk_routes_unknown_buffer.odb
	@$(CHECK_RUN) trunk_routes $(CHECK_BUILD)/logs/bad_trunk_routes_wire.log \
	  --bad '^FAIL trunk_routes: trunk net [^ ]+ \(driven by trunk_clk_half_east[0-9]+\) has no wire' -- \
	  $(CHECK_PYTHON) scripts/checks/trunk_routes.py $(CHECK_BUILD)/cases/trunk_routes_no_wire.odb

# The antenna nets run 1.56 times their distance in the median and up to 4.23.
test-check-bus-routes:
	@$(CHECK_RUN) bus_routes $(CHECK_BUILD)/logs/bad_bus_routes.log \
	  --bad '^antenna +385 +1\.56 +[0-9.]+ +4\.23 +[0-9]+ +FAIL' -- \
	  $(CHECK_PYTHON) scripts/checks/bus_routes.py $(RELEASE_BUILD)/ulbf_top/final.odb
