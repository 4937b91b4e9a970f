# HAND-OFF VIEWS
# Each timing model comes from a session of its own, since with several corners loaded the fast model gets
# the slow clock-to-output. Run with make -j3 at most.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_OPENROAD := openroad -exit -no_init -threads 2
VIEW_MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
VIEW_FILES := $(DESIGN).odb $(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)

ECO_GDS ?= $(ECO_ODB:.odb=.gds)
ECO_VIEWS ?= $(VIEWS)/$(DESIGN)_eco

# Standard-cell Liberty of one corner in a kit folder, the same five groups and three flavours as the flow's
view_libs = $(foreach vt,L R SL,$(addprefix $(1)/asap7sc7p5t_,INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz AO_$(vt)VT_$(2)_nldm_211120.lib.gz OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(2)_nldm_220123.lib))

# TIMING MODEL CONSTRAINTS
# The functional SDC without its port drivers, because write_timing_model would add the clock port's
# driver to every arc. The divided clock is folded into clk as well: the model keeps no arc of a clock
# that is defined inside the block, so the AXI arcs are referred to clk through the clock gate.
$(VIEWS)/model_func.sdc: FORCE
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/create_generated_clock -name axi_clk /d' \
	  -e 's/at_mean_arrival axi_clk/at_mean_arrival clk/' $(FUNC_SDC) > $@.new
	@if grep -n 'set_driving_cell\|create_generated_clock\|axi_clk' $@.new; then \
	  echo "$@: the lines above are left in the model constraints"; rm $@.new; exit 1; fi
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# level, folder, corner, database, Liberty folder, extraction rules, further key inputs
define view_corner
$(2)/keys/model_$(3).key: $(4) $(VIEWS)/model_func.sdc $(7) FORCE
	$$(call update_key,flow/views.tcl $(SETTINGS) $(4) $(VIEWS)/model_func.sdc $(6) \
	  $(call view_libs,$(5),$(3)) $(VIEW_MACRO_LIBS) $(7),$(1) $(3) $(5) $(6))

$(2)/$(DESIGN)_$(3).lib: $(2)/keys/model_$(3).key
	@mkdir -p $(2)/logs
	VIEW_LEVEL=$(1) VIEW_CORNER=$(3) VIEW_ODB=$(4) VIEW_DIR=$(2) VIEW_RULES=$(6) VIEW_SDC=$(VIEWS)/model_func.sdc \
	  VIEW_LIBS='$(call view_libs,$(5),$(3))' $(VIEW_OPENROAD) -log $(2)/logs/model_$(3).log flow/views.tcl

$(2)/$(DESIGN)_$(3).spef: $(2)/$(DESIGN)_$(3).lib
endef

# The port budgets of each mode refer to the register nearest the mean clock arrival, chosen on the slow
# corner's parasitics. write_sdc names it, so the written SDC no longer needs the sign-off helper.
# level, folder, mode, database, Liberty folder, further key inputs
define view_mode
$(2)/keys/sdc_$(3).key: $(4) $(2)/$(DESIGN)_SS.spef $(6) FORCE
	$$(call update_key,flow/views_sdc.tcl $(SETTINGS) $(4) constraints/$(DESIGN)_$(3).sdc $(2)/$(DESIGN)_SS.spef \
	  $(call view_libs,$(5),SS) $(VIEW_MACRO_LIBS) $(6),$(1) $(3) $(5))

$(2)/$(DESIGN)_$(3).sdc: $(2)/keys/sdc_$(3).key
	@mkdir -p $(2)/logs
	VIEW_ODB=$(4) VIEW_MODE_SDC=constraints/$(DESIGN)_$(3).sdc VIEW_SPEF=$(2)/$(DESIGN)_SS.spef VIEW_OUT=$$@ \
	  VIEW_LIBS='$(call view_libs,$(5),SS)' $(VIEW_OPENROAD) -log $(2)/logs/sdc_$(3).log flow/views_sdc.tcl
endef

# level, folder, database, GDS, Liberty folder, extraction rules, further key inputs, target
define view_level
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(2),$(corner),$(3),$(5),$(6),$(7))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(1),$(2),$(mode),$(3),$(5),$(7))))

$(2)/$(DESIGN).odb: $(3) FORCE
	@mkdir -p $(2)
	cmp -s $(3) $$@ || cp $(3) $$@

$(2)/$(DESIGN).gds: $(4) FORCE
	@mkdir -p $(2)
	cmp -s $(4) $$@ || cp $(4) $$@

$(2)/keys/layout.key: $(3) FORCE
	$$(call update_key,flow/views_layout.tcl $(SETTINGS) $(3),$(1))

$(2)/$(DESIGN).lef: $(2)/keys/layout.key
	@mkdir -p $(2)/logs
	VIEW_ODB=$(3) VIEW_DIR=$(2) $(VIEW_OPENROAD) -log $(2)/logs/layout.log flow/views_layout.tcl

$(2)/$(DESIGN).v $(2)/$(DESIGN)_pg.v: $(2)/$(DESIGN).lef

# Every view must be there and hold something. The list gives each file's size and checksum.
$(2)/views.txt: $(addprefix $(2)/,$(VIEW_FILES)) FORCE
	cd $(2) && for file in $(VIEW_FILES); do \
	  test -s $$$$file || { echo "$(2): view $$$$file is missing or empty"; exit 1; }; \
	done; \
	for file in $(VIEW_FILES); do \
	  printf '%s %12d %s\n' "$$$$(sha256sum < $$$$file | cut -c1-16)" "$$$$(stat -c %s $$$$file)" $$$$file; \
	done > views.txt.new && mv views.txt.new views.txt
	cat $$@

.PHONY: $(8)
$(8): $(2)/views.txt
endef

$(eval $(call view_level,$(DESIGN),$(VIEWS)/$(DESIGN),$(BUILD)/final.odb,$(BUILD)/final.gds,$(KIT)/lib/NLDM,$(KIT)/rcx_patterns.rules,,views))

# The ECO views read the updated kit's Liberty and extraction rules. The memories keep the installed views.
$(eval $(call view_level,$(DESIGN)_eco,$(ECO_VIEWS),$(ECO_ODB),$(ECO_GDS),$(KIT_UPDATE)/lib,$(KIT_UPDATE)/rcx_patterns.rules,$(KIT_UPDATE)/kit_update.log,views-eco))
