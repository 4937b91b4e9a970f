SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN := fse
BUILD := build/$(DESIGN)
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/fse_func.sdc
SHIFT_SDC := constraints/fse_shift.sdc

OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys
TIME = /usr/bin/time -a -o $(BUILD)/logs/run_times.txt -f '$(notdir $@) %e s %M kB'

# Chien search lanes for a trial synthesis, empty for the RTL default
CHIEN_LANES ?=

# DESIGN SOURCES
ifneq ($(wildcard design.json),)
design_key = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"] or []; print(value if isinstance(value, str) else " ".join(value))')
TOP := $(call design_key,top)
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
else
TOP := fse
RTL_FILES := rtl/fse_gf_pkg.sv $(filter-out rtl/fse_gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES :=
endif

# CONTENT KEYS
# A stage reruns when the content of its inputs changes. Dates are not used, because the checkout is
# laid out afresh while the build folder is kept. A key file is rewritten only when its hash changes.
define update_key
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE

# SYNTHESIS
$(BUILD)/keys/synth.key: FORCE
	$(call update_key,flow/synth.tcl $(SETTINGS) $(RTL_FILES) $(wildcard design.json),$(TOP) $(RTL_INCLUDES) CHIEN_LANES=$(CHIEN_LANES))

$(BUILD)/synth.v: $(BUILD)/keys/synth.key
	TOP='$(TOP)' RTL_FILES='$(RTL_FILES)' RTL_INCLUDES='$(RTL_INCLUDES)' CHIEN_LANES='$(CHIEN_LANES)' \
	  $(TIME) $(YOSYS) -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

.PHONY: synth
synth: $(BUILD)/synth.v

# PHYSICAL STAGES
# target, stage (script and checkpoint name), previous checkpoint, further inputs
define openroad_stage
$(BUILD)/keys/$(2).key: $(3) FORCE
	$$(call update_key,flow/$(2).tcl $(SETTINGS) $(3) $(4))

$(BUILD)/$(2).odb: $(BUILD)/keys/$(2).key
	$$(TIME) $$(OPENROAD) -log $(BUILD)/logs/$(2).log flow/$(2).tcl

.PHONY: $(1)
$(1): $(BUILD)/$(2).odb
endef

$(eval $(call openroad_stage,floorplan,floorplan,$(BUILD)/synth.v,))
$(eval $(call openroad_stage,pdn,pdn,$(BUILD)/floorplan.odb,))
$(eval $(call openroad_stage,gpl,global_place,$(BUILD)/pdn.odb,$(FUNC_SDC)))
$(eval $(call openroad_stage,place,place,$(BUILD)/global_place.odb,$(FUNC_SDC)))

# CHECKS
.PHONY: check-floorplan early clean
check-floorplan: $(BUILD)/global_place.odb
	CHECK_DATABASE=$< CHECK_SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)
