# ============================================================================
# Makefile -- Harmotome-ULBF implementation flow
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8

OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS    := yosys

TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Beam partition
# ----------------------------------------------------------------------------

BEAM_BUILD    := build/ulbf_beam
BEAM_DESIGN   := designs/ulbf_beam.json
BEAM_RTL      := $(shell python3 -c 'import json, sys; \
                   print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BEAM_DESIGN))
BEAM_SETTINGS := flow/ulbf_beam/settings.tcl
BEAM_SDC      := constraints/ulbf_beam.func.sdc constraints/ulbf_beam.shift.sdc
BEAM_COMMON   := flow/common/platform.tcl flow/common/openroad.tcl \
                 $(BEAM_SETTINGS) $(BEAM_SDC)
# Synthesis reads only the file list of the design description, which the
# stamp names, so a change to its bench runs leaves the partition built.
BEAM_SYNTH    := $(BEAM_RTL) flow/common/synth.tcl \
                 flow/common/platform.tcl $(BEAM_SETTINGS)
BEAM_ENV      := DESIGN=ulbf_beam BUILD_DIR=$(BEAM_BUILD) \
                 DESIGN_SETTINGS=$(BEAM_SETTINGS)
STAMP         := scripts/content_stamp
RUN           := scripts/run_stage $(BEAM_BUILD)

# Synthesis
$(BEAM_BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(BEAM_SYNTH) -- "rtl=$(BEAM_RTL)" "tools=$(TOOL_VERSIONS)"

$(BEAM_BUILD)/synth.v: $(BEAM_BUILD)/stamps/synth.sha
	@$(RUN) synth env $(BEAM_ENV) RTL_FILES="$(BEAM_RTL)" \
	  $(YOSYS) -c flow/common/synth.tcl

# OpenROAD stages: name, script, input checkpoint
define beam_stage
$(BEAM_BUILD)/stamps/$(1).sha: $(3) FORCE
	@$(STAMP) $$@ $(3) $(2) $(BEAM_COMMON) \
	  -- "threads=$(THREADS)" "tools=$(TOOL_VERSIONS)"

$(BEAM_BUILD)/$(1).odb: $(BEAM_BUILD)/stamps/$(1).sha
	@$(RUN) $(1) env $(BEAM_ENV) $(OPENROAD) $(2)
endef

$(eval $(call beam_stage,floorplan,flow/ulbf_beam/floorplan.tcl,$(BEAM_BUILD)/synth.v))
$(eval $(call beam_stage,pins,flow/ulbf_beam/pins.tcl,$(BEAM_BUILD)/floorplan.odb))
$(eval $(call beam_stage,pdn,flow/ulbf_beam/pdn.tcl,$(BEAM_BUILD)/pins.odb))
$(eval $(call beam_stage,taps,flow/common/taps.tcl,$(BEAM_BUILD)/pdn.odb))
$(eval $(call beam_stage,scan,flow/common/scan.tcl,$(BEAM_BUILD)/taps.odb))
$(eval $(call beam_stage,global_place,flow/common/global_place.tcl,$(BEAM_BUILD)/scan.odb))
$(eval $(call beam_stage,resized,flow/common/resize.tcl,$(BEAM_BUILD)/global_place.odb))
$(eval $(call beam_stage,placed,flow/common/detail_place.tcl,$(BEAM_BUILD)/resized.odb))
$(eval $(call beam_stage,stitched,flow/common/scan_chains.tcl,$(BEAM_BUILD)/placed.odb))
$(eval $(call beam_stage,cts,flow/common/cts.tcl,$(BEAM_BUILD)/stitched.odb))
$(eval $(call beam_stage,global_route,flow/common/global_route.tcl,$(BEAM_BUILD)/cts.odb))
$(eval $(call beam_stage,detail_route,flow/common/detail_route.tcl,$(BEAM_BUILD)/global_route.odb))
$(eval $(call beam_stage,final,flow/common/final.tcl,$(BEAM_BUILD)/detail_route.odb))

# Files that a stage writes beside its checkpoint
$(BEAM_BUILD)/scan_chains.txt: $(BEAM_BUILD)/stitched.odb ;
$(BEAM_BUILD)/final.def $(BEAM_BUILD)/final.v $(BEAM_BUILD)/final.spef: $(BEAM_BUILD)/final.odb ;

# GDS
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_VERSION := $(shell $(PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

$(BEAM_BUILD)/stamps/gds.sha: $(BEAM_BUILD)/final.def FORCE
	@$(STAMP) $@ $(BEAM_BUILD)/final.def flow/common/gds.tcl flow/common/platform.tcl \
	  scripts/stream_gds.py -- "tools=$(KLAYOUT_VERSION)"

$(BEAM_BUILD)/final.gds: $(BEAM_BUILD)/stamps/gds.sha
	@$(RUN) gds env $(BEAM_ENV) PYTHON=$(PYTHON) tclsh flow/common/gds.tcl

# Each target runs its stage and those before it that are out of date.
# beam-place runs the whole flow through detailed placement, beam-views
# through the hand-off views.
.PHONY: beam-synth beam-floorplan beam-pins beam-pdn beam-taps beam-scan \
        beam-global-place beam-resize beam-place beam-stitch beam-cts \
        beam-global-route beam-detail-route beam-final beam-gds
beam-synth:        $(BEAM_BUILD)/synth.v
beam-floorplan:    $(BEAM_BUILD)/floorplan.odb
beam-pins:         $(BEAM_BUILD)/pins.odb
beam-pdn:          $(BEAM_BUILD)/pdn.odb
beam-taps:         $(BEAM_BUILD)/taps.odb
beam-scan:         $(BEAM_BUILD)/scan.odb
beam-global-place: $(BEAM_BUILD)/global_place.odb
beam-resize:       $(BEAM_BUILD)/resized.odb
beam-place:        $(BEAM_BUILD)/placed.odb
beam-stitch:       $(BEAM_BUILD)/stitched.odb
beam-cts:          $(BEAM_BUILD)/cts.odb
beam-global-route: $(BEAM_BUILD)/global_route.odb
beam-detail-route: $(BEAM_BUILD)/detail_route.odb
beam-final:        $(BEAM_BUILD)/final.odb
beam-gds:          $(BEAM_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Beam partition hand-off views
# ----------------------------------------------------------------------------

BEAM_VIEWS   := $(BEAM_BUILD)/views
BEAM_CORNERS := SS TT FF

BEAM_VIEW_FILES := $(BEAM_VIEWS)/ulbf_beam.lef $(BEAM_VIEWS)/ulbf_beam.gds \
                   $(BEAM_VIEWS)/ulbf_beam.v \
                   $(foreach corner,$(BEAM_CORNERS),$(BEAM_VIEWS)/ulbf_beam_$(corner).lib \
                     $(BEAM_VIEWS)/ulbf_beam_$(corner).spef) \
                   $(BEAM_VIEWS)/ulbf_beam.func.sdc $(BEAM_VIEWS)/ulbf_beam.shift.sdc

$(BEAM_BUILD)/stamps/view_lef.sha: $(BEAM_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BEAM_BUILD)/final.odb flow/common/abstract.tcl $(BEAM_COMMON) \
	  -- "tools=$(TOOL_VERSIONS)"

$(BEAM_VIEWS)/ulbf_beam.lef: $(BEAM_BUILD)/stamps/view_lef.sha
	@$(RUN) view_lef env $(BEAM_ENV) $(OPENROAD) flow/common/abstract.tcl

$(BEAM_VIEWS)/ulbf_beam.gds: $(BEAM_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BEAM_VIEWS)/ulbf_beam.v: $(BEAM_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(BEAM_VIEWS)/ulbf_beam_%.spef: $(BEAM_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(BEAM_VIEWS)/ulbf_beam.%.sdc: constraints/ulbf_beam.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing views are written from the functional SDC without its port
# drivers, one corner to a session.
$(BEAM_BUILD)/model.func.sdc: constraints/ulbf_beam.func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(BEAM_BUILD)/stamps/view_lib_%.sha: $(BEAM_BUILD)/final.odb $(BEAM_BUILD)/final.spef \
                                     $(BEAM_BUILD)/model.func.sdc FORCE
	@$(STAMP) $@ $(BEAM_BUILD)/final.odb $(BEAM_BUILD)/final.spef $(BEAM_BUILD)/model.func.sdc \
	  flow/common/timing_view.tcl flow/common/view_limits.tcl $(BEAM_COMMON) \
	  -- "corner=$*" "tools=$(TOOL_VERSIONS)"

$(BEAM_VIEWS)/ulbf_beam_%.lib: $(BEAM_BUILD)/stamps/view_lib_%.sha
	@mkdir -p $(@D)
	@$(RUN) view_lib_$* env $(BEAM_ENV) VIEW_CORNER=$* $(OPENROAD) flow/common/timing_view.tcl

.SECONDARY: $(foreach corner,$(BEAM_CORNERS),$(BEAM_BUILD)/stamps/view_lib_$(corner).sha)

.PHONY: beam-views beam-shift-report
beam-views: $(BEAM_VIEW_FILES)

# Shift-mode timing of the final partition, which the stages do not report
beam-shift-report: $(BEAM_BUILD)/final.odb $(BEAM_BUILD)/final.spef
	@$(RUN) report_shift env $(BEAM_ENV) $(OPENROAD) flow/common/report_shift.tcl

# ----------------------------------------------------------------------------
# Beam partition checks
# ----------------------------------------------------------------------------

BEAM_CHECK := env $(BEAM_ENV) $(OPENROAD)

.PHONY: beam-check beam-early ci-beam test-beam-check

# Floorplan and scan targets on the placed design
beam-check: $(BEAM_BUILD)/placed.odb
	@$(RUN) check_placed env CHECK_ODB=$< $(BEAM_CHECK) scripts/check_floorplan.tcl

# CI: global placement, then constraints, placement, supplies and the
# floorplan targets on a legalized copy
ci-beam: $(BEAM_BUILD)/global_place.odb
	@$(RUN) ci_func env CHECK_ODB=$< CHECK_MODE=func $(BEAM_CHECK) flow/common/ci_check.tcl
	@$(RUN) ci_shift env CHECK_ODB=$< CHECK_MODE=shift $(BEAM_CHECK) flow/common/ci_check.tcl
	@$(RUN) ci_floorplan env CHECK_ODB=$(BEAM_BUILD)/ci_legalized.odb \
	  $(BEAM_CHECK) scripts/check_floorplan.tcl

# Each case edits a copy of the placed design, and the floorplan check must
# fail on it.
BEAM_CHECK_CASES := $(wildcard tests/cases/beam_floorplan_*.tcl)

test-beam-check: $(BEAM_BUILD)/placed.odb
	@for case in $(BEAM_CHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  $(RUN) $$name env $(BEAM_ENV) CASE_ODB=$(BEAM_BUILD)/tests/$$name.odb \
	    $(OPENROAD) $$case || exit 1; \
	  if env CHECK_ODB=$(BEAM_BUILD)/tests/$$name.odb $(BEAM_CHECK) scripts/check_floorplan.tcl \
	      > $(BEAM_BUILD)/logs/$$name.check.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad design"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BEAM_BUILD)/logs/$$name.check.log; \
	done

# Sign-off's early checks on the placed design. BEAM_SIGNOFF can name a
# draft configuration in place of the committed one.
BEAM_SIGNOFF ?= signoff/ulbf_beam.toml

beam-early: $(BEAM_BUILD)/placed.odb
	signoff run $(BEAM_SIGNOFF) --early $< --out $(BEAM_BUILD)/early

.PHONY: clean-beam
clean-beam:
	rm -rf $(BEAM_BUILD)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

-include flow/ulbf_top/top.mk
-include flow/ulbf_top/views.mk
-include flow/checks.mk
-include flow/reports.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff rebuilds the partition to its hand-off views and the top to
# GDS, then runs the sign-off command at both levels, records its figures in
# runs/signoff.csv, runs the project's own checks and writes the crossing
# report of the run named by SIGNOFF_RUN. It takes hours, so it runs outside
# CI. Every step runs even when one before it fails, and the target fails if
# any of them did.
SIGNOFF_RUN ?= local
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory beam-views || status=1; \
	$(MAKE) --no-print-directory top-gds top-views || status=1; \
	signoff run signoff/ulbf_beam.toml --record || status=1; \
	signoff run signoff/ulbf_top.toml --record || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory crossing-report REPORT_RUN=$(SIGNOFF_RUN) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# make ci runs what every landing must pass, in about 20 minutes:
#   model tests, the reset assertion paths of the RTL, its reset from given
#   power-up states, sign-off's function
#   checks at both levels, the partition through global placement with its
#   checks, and sign-off's early checks on the placed partition and on the
#   top's synthesized netlist.
CI_BUILD := build/ci

.PHONY: ci ci-model ci-function-beam ci-function-top ci-early-beam ci-early-top

ci: ci-model
	@mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory check-reset-paths test-check-reset-paths \
	  check-power-up test-check-power-up
	@$(MAKE) --no-print-directory -j 3 ci-function-beam ci-function-top ci-flow
	@$(MAKE) --no-print-directory ci-early-beam ci-early-top
	@echo "CI PASS"

ci-model:
	python3 -m pytest -q tests/test_model.py
	tclsh tests/view_limits_test.tcl

ci-function-beam:
	@mkdir -p $(CI_BUILD)
	signoff run signoff/ulbf_beam.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_BUILD)/function_beam > $(CI_BUILD)/function_beam.log 2>&1 \
	  || { cat $(CI_BUILD)/function_beam.log; exit 1; }
	@tail -n 12 $(CI_BUILD)/function_beam.log

ci-function-top:
	@mkdir -p $(CI_BUILD)
	signoff run signoff/ulbf_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_BUILD)/function_top > $(CI_BUILD)/function_top.log 2>&1 \
	  || { cat $(CI_BUILD)/function_top.log; exit 1; }
	@tail -n 12 $(CI_BUILD)/function_top.log

.PHONY: ci-flow
ci-flow:
	@$(MAKE) --no-print-directory ci-beam beam-check test-beam-check top-synth

ci-early-beam:
	signoff run signoff/ulbf_beam.toml --early $(BEAM_BUILD)/placed.odb \
	  --out $(CI_BUILD)/early_beam

ci-early-top:
	signoff run signoff/ulbf_top.toml --early $(TOP_BUILD)/synth.v \
	  --out $(CI_BUILD)/early_top
