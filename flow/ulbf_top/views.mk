# ============================================================================
# views.mk -- ulbf_top hand-off views
# ============================================================================

TOP_VIEW_DIR     := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := SS TT FF

TOP_VIEW_FILES := $(TOP_VIEW_DIR)/ulbf_top.lef $(TOP_VIEW_DIR)/ulbf_top.gds \
                  $(TOP_VIEW_DIR)/ulbf_top.v \
                  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/ulbf_top_$(corner).lib \
                    $(TOP_VIEW_DIR)/ulbf_top_$(corner).spef) \
                  $(TOP_VIEW_DIR)/ulbf_top.func.sdc $(TOP_VIEW_DIR)/ulbf_top.shift.sdc

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(TOP_BUILD)/stamps/view_lef.sha: $(TOP_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.odb flow/ulbf_top/view_lef.tcl $(TOP_COMMON) \
	  -- "tools=$(TOOL_VERSIONS)"

$(TOP_VIEW_DIR)/ulbf_top.lef: $(TOP_BUILD)/stamps/view_lef.sha
	@$(TOP_RUN) view_lef env $(TOP_ENV) $(TOP_OPENROAD) flow/ulbf_top/view_lef.tcl

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

$(TOP_BUILD)/model.func.sdc: constraints/ulbf_top.func.sdc flow/ulbf_top/model_sdc.tcl
	tclsh flow/ulbf_top/model_sdc.tcl $< $@

$(TOP_BUILD)/stamps/view_lib_%.sha: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
                                    $(TOP_BUILD)/model.func.sdc FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_BUILD)/model.func.sdc \
	  flow/ulbf_top/view_lib.tcl flow/common/view_limits.tcl $(TOP_COMMON) \
	  -- "corner=$*" "tools=$(TOOL_VERSIONS)"

$(TOP_VIEW_DIR)/ulbf_top_%.lib: $(TOP_BUILD)/stamps/view_lib_%.sha
	@$(TOP_RUN) view_lib_$* env $(TOP_ENV) VIEW_CORNER=$* $(TOP_OPENROAD) flow/ulbf_top/view_lib.tcl

.SECONDARY: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/stamps/view_lib_$(corner).sha)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(TOP_VIEW_DIR)/ulbf_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/ulbf_top.v: $(TOP_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# One extraction serves every corner, since ASAP7 has one set of rules.
$(TOP_VIEW_DIR)/ulbf_top_%.spef: $(TOP_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/ulbf_top.%.sdc: constraints/ulbf_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)
