# ============================================================================
# top.mk -- ulbf_top flow from synthesis to GDS
# ============================================================================

# Targets for the top level:
#   make top-synth          synthesis with the partitions as black boxes
#   make top-abstract       partition views from its placed database
#   make top-place          every stage through detailed placement
#   make top-<stage>        one stage and those before it (floorplan, pdn,
#                           pins, taps, scan, global-place, resize, stitch)
#   make top-cts            clock trees, partition clock pins, repair
#   make top-global-route   global routing and repair
#   make top-hold           functional hold repair at FF
#   make top-hold-shift     scan shift hold repair
#   make top-detail-route   electrical repair and detailed routing
#   make top-eco-clock      register trees moved on the routed extraction
#   make top-eco            hold, shift hold, then slew and setup twice, repaired on the routes
#   make top-final          fill, final database, DEF, netlist and SPEF
#   make top-gds            GDS with the partition's layout merged
#   make top-report         setup per clock at the slow corner

TOP_BUILD    := build/ulbf_top
TOP_THREADS  ?= 8
TOP_SETTINGS := flow/ulbf_top/settings.tcl
TOP_RTL      ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                $(sort $(wildcard rtl/beam/*.sv))
TOP_SDC      := constraints/ulbf_top.func.sdc constraints/ulbf_top.shift.sdc
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit
TOP_RUN      := scripts/run_stage $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Partition views come from its hand-off once that exists. Until then they
# are written here from a copy of the partition's placed database, and only
# those are prerequisites: the hand-off belongs to the partition's own flow.
TOP_BEAM_ODB ?= build/ulbf_beam/placed.odb
TOP_OWN_VIEWS := $(TOP_BUILD)/beam
ifneq ($(wildcard build/ulbf_beam/views/ulbf_beam.lef),)
TOP_BEAM_DIR  := build/ulbf_beam/views
TOP_VIEW_DEPS :=
else
TOP_BEAM_DIR  := $(TOP_OWN_VIEWS)
TOP_VIEW_DEPS  = $(TOP_VIEWS)
endif
TOP_BEAM_LEF    := $(TOP_BEAM_DIR)/ulbf_beam.lef
TOP_BEAM_LIB_SS := $(TOP_BEAM_DIR)/ulbf_beam_SS.lib
TOP_BEAM_LIB_TT := $(TOP_BEAM_DIR)/ulbf_beam_TT.lib
TOP_BEAM_LIB_FF := $(TOP_BEAM_DIR)/ulbf_beam_FF.lib
TOP_SRAM_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_SRAM_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

TOP_VIEWS := $(TOP_BEAM_LEF) $(TOP_BEAM_LIB_SS) $(TOP_BEAM_LIB_TT) $(TOP_BEAM_LIB_FF)

TOP_ENV := DESIGN=ulbf_top BUILD_DIR=$(TOP_BUILD) DESIGN_SETTINGS=$(TOP_SETTINGS) \
           TOP_BUILD=$(TOP_BUILD) TOP_SRAM_LEF=$(TOP_SRAM_LEF) TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
           TOP_BEAM_LEF=$(TOP_BEAM_LEF) TOP_BEAM_LIB_SS=$(TOP_BEAM_LIB_SS) \
           TOP_BEAM_LIB_TT=$(TOP_BEAM_LIB_TT) TOP_BEAM_LIB_FF=$(TOP_BEAM_LIB_FF)

TOP_COMMON := flow/common/platform.tcl flow/common/openroad.tcl flow/ulbf_top/setup.tcl \
              $(TOP_SETTINGS) $(TOP_SDC) $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/ulbf_top/synth.tcl flow/common/platform.tcl \
	  -- "rtl=$(TOP_RTL)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sha
	@$(TOP_RUN) synth env $(TOP_ENV) TOP_RTL="$(TOP_RTL)" TOP_ABC_DELAY=800 \
	  $(YOSYS) -c flow/ulbf_top/synth.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's database is copied, never built from here: its stages
# belong to its own flow. Delete the copy to take a newer one.
$(TOP_OWN_VIEWS)/ulbf_beam.odb:
	@test -f $(TOP_BEAM_ODB) || { echo "no partition database at $(TOP_BEAM_ODB)" >&2; exit 1; }
	mkdir -p $(@D)
	cp $(TOP_BEAM_ODB) $@

$(TOP_OWN_VIEWS)/ulbf_beam.func.sdc: constraints/ulbf_beam.func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_OWN_VIEWS)/ulbf_beam.lef: flow/ulbf_top/abstract_lef.tcl $(TOP_OWN_VIEWS)/ulbf_beam.odb
	@$(TOP_RUN) abstract_lef env TOP_BEAM_ODB=$(TOP_OWN_VIEWS)/ulbf_beam.odb TOP_BEAM_LEF=$@ \
	  $(TOP_OPENROAD) flow/ulbf_top/abstract_lef.tcl

$(TOP_OWN_VIEWS)/ulbf_beam_cts.odb: flow/ulbf_top/abstract_cts.tcl $(TOP_OWN_VIEWS)/ulbf_beam.odb \
                                   $(TOP_OWN_VIEWS)/ulbf_beam.func.sdc
	@$(TOP_RUN) abstract_cts env TOP_BEAM_ODB=$(TOP_OWN_VIEWS)/ulbf_beam.odb \
	  TOP_BEAM_SDC=$(TOP_OWN_VIEWS)/ulbf_beam.func.sdc TOP_BEAM_CTS_ODB=$@ \
	  $(TOP_OPENROAD) flow/ulbf_top/abstract_cts.tcl

$(TOP_OWN_VIEWS)/ulbf_beam_%.lib: flow/ulbf_top/abstract_lib.tcl flow/common/view_limits.tcl \
                                 $(TOP_OWN_VIEWS)/ulbf_beam_cts.odb \
                                 $(TOP_OWN_VIEWS)/ulbf_beam.func.sdc
	@$(TOP_RUN) abstract_$* env TOP_BEAM_ODB=$(TOP_OWN_VIEWS)/ulbf_beam_cts.odb TOP_CORNER=$* \
	  TOP_BEAM_SDC=$(TOP_OWN_VIEWS)/ulbf_beam.func.sdc TOP_BEAM_DIR=$(TOP_OWN_VIEWS) \
	  $(TOP_OPENROAD) flow/ulbf_top/abstract_lib.tcl

# ----------------------------------------------------------------------------
# Floorplan to scan chains
# ----------------------------------------------------------------------------

TOP_SCAN_SETTINGS := flow/ulbf_top/scan_settings.tcl

# Stages: name, script, input checkpoint and other inputs
define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(3) FORCE
	@$(STAMP) $$@ $(3) $(2) $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@$(TOP_RUN) $(1) env $(TOP_ENV) $(TOP_OPENROAD) $(2)
endef

$(eval $(call top_stage,floorplan,flow/ulbf_top/floorplan.tcl,$(TOP_BUILD)/synth.v $(TOP_VIEW_DEPS)))
$(eval $(call top_stage,pdn,flow/ulbf_top/pdn.tcl,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,pins,flow/ulbf_top/pins.tcl,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,taps,flow/ulbf_top/taps.tcl,$(TOP_BUILD)/pins.odb))
$(eval $(call top_stage,scan,flow/ulbf_top/scan.tcl,$(TOP_BUILD)/taps.odb $(TOP_SCAN_SETTINGS)))
$(eval $(call top_stage,global_place,flow/ulbf_top/global_place.tcl,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,resized,flow/ulbf_top/resize.tcl,$(TOP_BUILD)/global_place.odb))
$(eval $(call top_stage,placed,flow/ulbf_top/detail_place.tcl,$(TOP_BUILD)/resized.odb))
$(eval $(call top_stage,stitched,flow/ulbf_top/scan_chains.tcl,$(TOP_BUILD)/placed.odb $(TOP_SCAN_SETTINGS)))

# ----------------------------------------------------------------------------
# Clock tree to final database
# ----------------------------------------------------------------------------

$(eval $(call top_stage,cts,flow/ulbf_top/cts.tcl,$(TOP_BUILD)/stitched.odb))
$(eval $(call top_stage,global_route,flow/ulbf_top/global_route.tcl,$(TOP_BUILD)/cts.odb))
$(eval $(call top_stage,hold,flow/ulbf_top/hold.tcl,$(TOP_BUILD)/global_route.odb))
$(eval $(call top_stage,hold_shift,flow/ulbf_top/hold_shift.tcl,$(TOP_BUILD)/hold.odb))
$(eval $(call top_stage,detail_route,flow/ulbf_top/detail_route.tcl,$(TOP_BUILD)/hold_shift.odb))

# The ECO passes run on the routed database and its extraction, one
# corner a session: first the clock ECO, then the repairs
$(TOP_BUILD)/stamps/routed.sha: $(TOP_BUILD)/detail_route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/detail_route.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/routed.spef: $(TOP_BUILD)/stamps/routed.sha
	@$(TOP_RUN) routed env $(TOP_ENV) $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

# The clock ECO moves the top's register trees against the partition
# registers on the flat extraction, with the partition's hand-off netlist
# and extractions, and routes and extracts its changes in rounds.
TOP_ECO_ROUTE := flow/ulbf_top/eco_route.tcl
TOP_CLOCK_ECO := flow/ulbf_top/eco_clock.tcl flow/ulbf_top/clock_arrivals.tcl flow/ulbf_top/extract.tcl \
                 $(TOP_ECO_ROUTE) $(TOP_BEAM_DIR)/ulbf_beam.v $(TOP_BEAM_DIR)/ulbf_beam_SS.spef \
                 $(TOP_BEAM_DIR)/ulbf_beam_FF.spef

$(TOP_BUILD)/stamps/eco_clock.sha: $(TOP_BUILD)/detail_route.odb $(TOP_BUILD)/routed.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/detail_route.odb $(TOP_BUILD)/routed.spef $(TOP_CLOCK_ECO) \
	  $(TOP_COMMON) -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_clock.odb: $(TOP_BUILD)/stamps/eco_clock.sha
	@$(TOP_RUN) eco_clock env $(TOP_ENV) $(TOP_OPENROAD) flow/ulbf_top/eco_clock.tcl

$(TOP_BUILD)/stamps/clocked.sha: $(TOP_BUILD)/eco_clock.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_clock.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/clocked.spef: $(TOP_BUILD)/stamps/clocked.sha
	@$(TOP_RUN) clocked env $(TOP_ENV) EXTRACT_STAGE=eco_clock EXTRACT_SPEF=clocked \
	  $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

$(TOP_BUILD)/stamps/eco_hold.sha: $(TOP_BUILD)/eco_clock.odb $(TOP_BUILD)/clocked.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_clock.odb $(TOP_BUILD)/clocked.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=hold" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/stamps/eco_hold.sha
	@$(TOP_RUN) eco_hold env $(TOP_ENV) ECO_PASS=hold $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

$(TOP_BUILD)/stamps/eco_shift_ss.sha: $(TOP_BUILD)/eco_hold.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_hold.odb $(TOP_BUILD)/clocked.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=shift_ss" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_shift_ss.odb: $(TOP_BUILD)/stamps/eco_shift_ss.sha
	@$(TOP_RUN) eco_shift_ss env $(TOP_ENV) ECO_PASS=shift_ss $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

$(TOP_BUILD)/stamps/eco_shift.sha: $(TOP_BUILD)/eco_shift_ss.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_shift_ss.odb $(TOP_BUILD)/clocked.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=shift_ff" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_shift.odb: $(TOP_BUILD)/stamps/eco_shift.sha
	@$(TOP_RUN) eco_shift env $(TOP_ENV) ECO_PASS=shift_ff $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

$(TOP_BUILD)/stamps/eco.sha: $(TOP_BUILD)/eco_shift.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_shift.odb $(TOP_BUILD)/clocked.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=setup" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco.sha
	@$(TOP_RUN) eco env $(TOP_ENV) ECO_PASS=setup $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

# The electrical pass repairs on an extraction of the setup pass's routes.
$(TOP_BUILD)/stamps/eco_routed.sha: $(TOP_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco.spef: $(TOP_BUILD)/stamps/eco_routed.sha
	@$(TOP_RUN) eco_routed env $(TOP_ENV) EXTRACT_STAGE=eco EXTRACT_SPEF=eco \
	  $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

$(TOP_BUILD)/stamps/eco_electrical.sha: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=electrical" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_electrical.odb: $(TOP_BUILD)/stamps/eco_electrical.sha
	@$(TOP_RUN) eco_electrical env $(TOP_ENV) ECO_PASS=electrical $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

# A second electrical pass repairs on an extraction of the first one's
# routes: in run whole-2 the first pass mended 95 of 100 slew misses, and
# the buffer that it put on one long wire (a BUFx16f at y = 163 um, its
# loads at y = 42 to 52 um) left 5 pins at 0.853 ns once routed.
$(TOP_BUILD)/stamps/eco_routed2.sha: $(TOP_BUILD)/eco_electrical.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco2.spef: $(TOP_BUILD)/stamps/eco_routed2.sha
	@$(TOP_RUN) eco_routed2 env $(TOP_ENV) EXTRACT_STAGE=eco_electrical EXTRACT_SPEF=eco2 \
	  $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

$(TOP_BUILD)/stamps/eco_electrical2.sha: $(TOP_BUILD)/eco_electrical.odb $(TOP_BUILD)/eco2.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical.odb $(TOP_BUILD)/eco2.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=electrical2" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_electrical2.odb: $(TOP_BUILD)/stamps/eco_electrical2.sha
	@$(TOP_RUN) eco_electrical2 env $(TOP_ENV) ECO_PASS=electrical2 $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

# A third electrical pass at SS repairs on an extraction of the second
# one's routes: in run whole-8 the second pass left one net over the limit
# (_03227_, 0.357 ns at SS in sign-off), split by that pass itself with its
# buffer legalized across the SRAM spine from its driver (eco.tcl,
# eco_split_outside_macros).
$(TOP_BUILD)/stamps/eco_routed3.sha: $(TOP_BUILD)/eco_electrical2.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical2.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco3.spef: $(TOP_BUILD)/stamps/eco_routed3.sha
	@$(TOP_RUN) eco_routed3 env $(TOP_ENV) EXTRACT_STAGE=eco_electrical2 EXTRACT_SPEF=eco3 \
	  $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

$(TOP_BUILD)/stamps/eco_electrical3.sha: $(TOP_BUILD)/eco_electrical2.odb $(TOP_BUILD)/eco3.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical2.odb $(TOP_BUILD)/eco3.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=electrical3" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_electrical3.odb: $(TOP_BUILD)/stamps/eco_electrical3.sha
	@$(TOP_RUN) eco_electrical3 env $(TOP_ENV) ECO_PASS=electrical3 $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

# A last functional hold pass at FF repairs on an extraction of the third
# electrical pass: in run rc2 one sequencer endpoint on clk_half missed hold
# by 13.4 ps at sign-off after the passes at SS.
$(TOP_BUILD)/stamps/eco_routed4.sha: $(TOP_BUILD)/eco_electrical3.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical3.odb flow/ulbf_top/extract.tcl $(TOP_COMMON) \
	  -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco4.spef: $(TOP_BUILD)/stamps/eco_routed4.sha
	@$(TOP_RUN) eco_routed4 env $(TOP_ENV) EXTRACT_STAGE=eco_electrical3 EXTRACT_SPEF=eco4 \
	  $(TOP_OPENROAD) flow/ulbf_top/extract.tcl

$(TOP_BUILD)/stamps/eco_hold_final.sha: $(TOP_BUILD)/eco_electrical3.odb $(TOP_BUILD)/eco4.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_electrical3.odb $(TOP_BUILD)/eco4.spef flow/ulbf_top/eco.tcl \
	  $(TOP_ECO_ROUTE) $(TOP_COMMON) -- "pass=hold_final" "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_hold_final.odb: $(TOP_BUILD)/stamps/eco_hold_final.sha
	@$(TOP_RUN) eco_hold_final env $(TOP_ENV) ECO_PASS=hold_final $(TOP_OPENROAD) flow/ulbf_top/eco.tcl

# Pins that the last pass's report pairs with a supply net move one track
# away from it and are routed again: in run rc4 the pin of
# s_axil_araddr[5] kept two violations against a VSS strap from the shift
# pass to the last one.
$(TOP_BUILD)/stamps/eco_pins.sha: $(TOP_BUILD)/eco_hold_final.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco_hold_final.odb flow/ulbf_top/eco_pins.tcl \
	  $(TOP_COMMON) -- "threads=$(TOP_THREADS)" "tools=$(TOOL_VERSIONS)"

$(TOP_BUILD)/eco_pins.odb: $(TOP_BUILD)/stamps/eco_pins.sha
	@$(TOP_RUN) eco_pins env $(TOP_ENV) $(TOP_OPENROAD) flow/ulbf_top/eco_pins.tcl

$(eval $(call top_stage,final,flow/ulbf_top/final.tcl,$(TOP_BUILD)/eco_pins.odb))

# Files that a stage writes beside its checkpoint
$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/stitched.odb ;
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The partition's layout comes from its hand-off. The kit ships no layout
# for fakeram_256x64, so the SRAMs stay empty cells.
TOP_BEAM_GDS := build/ulbf_beam/views/ulbf_beam.gds
TOP_PYTHON   ?= $(or $(PYTHON_EXE),python3)

$(TOP_BUILD)/stamps/gds.sha: $(TOP_BUILD)/final.def FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.def $(TOP_BEAM_GDS) $(TOP_BEAM_LEF) flow/ulbf_top/stream_gds.py \
	  flow/common/platform.tcl -- "tools=$(KLAYOUT_VERSION)"

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sha
	@$(TOP_RUN) gds env $(TOP_ENV) $(TOP_PYTHON) flow/ulbf_top/stream_gds.py \
	  --def $(TOP_BUILD)/final.def --top ulbf_top --out $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(TOP_SRAM_LEF) --lef $(TOP_BEAM_LEF) --gds $(TOP_BEAM_GDS) --empty fakeram_256x64

.PHONY: top-synth top-abstract top-floorplan top-pdn top-pins top-taps top-scan \
        top-global-place top-stitch top-resize top-place top-report clean-top \
        top-cts top-global-route top-hold top-hold-shift top-detail-route top-eco-clock top-eco \
        top-final top-gds
top-synth:        $(TOP_BUILD)/synth.v
top-abstract:     $(TOP_VIEW_DEPS)
top-floorplan:    $(TOP_BUILD)/floorplan.odb
top-pdn:          $(TOP_BUILD)/pdn.odb
top-pins:         $(TOP_BUILD)/pins.odb
top-taps:         $(TOP_BUILD)/taps.odb
top-scan:         $(TOP_BUILD)/scan.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-resize:       $(TOP_BUILD)/resized.odb
top-place:        $(TOP_BUILD)/placed.odb
top-stitch:       $(TOP_BUILD)/stitched.odb
top-cts:          $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-hold:         $(TOP_BUILD)/hold.odb
top-hold-shift:   $(TOP_BUILD)/hold_shift.odb
top-detail-route: $(TOP_BUILD)/detail_route.odb
top-eco-clock:    $(TOP_BUILD)/eco_clock.odb
top-eco:          $(TOP_BUILD)/eco_pins.odb
top-final:        $(TOP_BUILD)/final.odb
top-gds:          $(TOP_BUILD)/final.gds

top-report: $(TOP_BUILD)/placed.odb
	@$(TOP_RUN) report env $(TOP_ENV) $(TOP_OPENROAD) flow/ulbf_top/report.tcl

clean-top:
	rm -rf $(TOP_BUILD)
