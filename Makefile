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
$(eval $(call openroad_stage,spares,spares,$(BUILD)/global_place.odb,$(FUNC_SDC)))
$(eval $(call openroad_stage,place,place,$(BUILD)/spares.odb,$(FUNC_SDC) flow/repair.tcl))
$(eval $(call openroad_stage,cts,cts,$(BUILD)/place.odb,$(FUNC_SDC) flow/repair.tcl))
$(eval $(call openroad_stage,hold,hold,$(BUILD)/cts.odb,$(FUNC_SDC)))
$(eval $(call openroad_stage,hold-shift,hold_shift,$(BUILD)/hold.odb,$(SHIFT_SDC)))
$(eval $(call openroad_stage,grt,global_route,$(BUILD)/hold_shift.odb,$(FUNC_SDC) flow/repair.tcl))
$(eval $(call openroad_stage,hold-route,hold_route,$(BUILD)/global_route.odb,$(FUNC_SDC)))
$(eval $(call openroad_stage,route,detail_route,$(BUILD)/hold_route.odb,flow/via_guard.tcl))
$(eval $(call openroad_stage,final,final,$(BUILD)/detail_route.odb,$(FUNC_SDC)))

# GDS
# The kit's cell layouts are streamed into the final DEF with the platform's layer map. The memories have
# no layout and stay empty cells.
KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MACROS := $(if $(wildcard design.json),$(call design_key,macros))
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
STREAM_GDS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT := klayout -zz

$(BUILD)/keys/gds.key: $(BUILD)/final.odb FORCE
	$(call update_key,flow/stream.py $(BUILD)/final.def,$(MACROS))

$(BUILD)/final.gds: $(BUILD)/keys/gds.key
	set -o pipefail; $(TIME) $(KLAYOUT) -r flow/stream.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd design=$(TOP) \
	  -rd def_file=$(BUILD)/final.def -rd lef_files='$(STREAM_LEFS)' -rd gds_files='$(STREAM_GDS)' \
	  -rd allow_empty='fake(ram|regfile).*' -rd out_file=$@ 2>&1 | tee $(BUILD)/logs/stream.log

.PHONY: gds
gds: $(BUILD)/final.gds $(BUILD)/reports/layout.png

# Layout picture: M3, M4, M6 and M7 with the cell outlines, since the M2 rails and the M8 and M9 straps cover the
# rest.
PICTURE_LAYERS := 30/0 40/0 60/0 70/0 235/5

$(BUILD)/keys/picture.key: $(BUILD)/final.gds FORCE
	$(call update_key,flow/layout_picture.py $(BUILD)/final.gds,$(PICTURE_LAYERS))

$(BUILD)/reports/layout.png: $(BUILD)/keys/picture.key
	$(KLAYOUT) -r flow/layout_picture.py -rd gds_file=$(BUILD)/final.gds -rd layer_properties=$(KIT)/KLayout/asap7.lyp \
	  -rd width=1600 -rd height=1000 -rd layers='$(PICTURE_LAYERS)' -rd out_file=$@

# DROP MAPS
# Pictures of the static drop on each rail from the pin voltages of the sign-off run, over the whole die and over
# the north-west memory corner.
SIGNOFF_IR := build/signoff/$(DESIGN)/ir
DROP_CORNER := 0 64 104 129

.PHONY: drop-maps
drop-maps:
	@mkdir -p $(BUILD)/reports
	for net in VDD VSS; do \
	  supply=$$([ $$net = VDD ] && echo 0.7 || echo 0); \
	  python3 scripts/drop_map.py $(SIGNOFF_IR)/$$net.voltage.csv $(BUILD)/reports/drop_$$net.png --supply $$supply --bin 1.0 || exit 1; \
	  python3 scripts/drop_map.py $(SIGNOFF_IR)/$$net.voltage.csv $(BUILD)/reports/drop_$${net}_corner.png --supply $$supply \
	    --region $(DROP_CORNER) || exit 1; \
	done

# SIGN-OFF
# Three levels: the block on the installed kit, its kit-update ECO (scripts/eco.mk) and revision B in metal on
# the ECO (scripts/revb_layout.mk). The block's sign-off runs beside the build of the other two, whose sign-offs
# then run side by side. Every check runs, and a target fails at the end if any of its checks failed.
# SIGNOFF_FLAGS=--record renews the levels' rows of runs/signoff.csv. The clock checks read the parasitics of the
# sign-off run.
.PHONY: signoff signoff-fse
signoff:
	status=0; \
	$(MAKE) $(BUILD)/final.gds $(KIT_UPDATE)/kit_update.log || status=1; \
	$(MAKE) -k -j2 signoff-fse revb || status=1; \
	$(MAKE) -k -j2 signoff-eco signoff-revb || status=1; \
	exit $$status

signoff-fse: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) xprop-netlist || status=1; \
	$(MAKE) count-banned || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) power-window || status=1; \
	$(MAKE) check-bad-inputs || status=1; \
	exit $$status

# CHECKS
.PHONY: check-floorplan early clean
check-floorplan: $(BUILD)/global_place.odb
	CHECK_DATABASE=$< CHECK_SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/eco.mk
include scripts/views.mk
include scripts/revb.mk
include scripts/revb_layout.mk

# CONTINUOUS INTEGRATION
# Function checks on the RTL, the flow through global placement, the early constraint check on the placed
# database, the floorplan and scan targets, and the design and bench of revision B. Each signoff run gets its own
# folder, since a run empties it.
CI_SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

.PHONY: ci
ci:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF_FUNCTION) --out build/ci/function -j $(SIGNOFF_JOBS)
	$(MAKE) gpl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/global_place.odb --out build/ci/early -j $(SIGNOFF_JOBS)
	$(MAKE) check-floorplan
	$(MAKE) updated-kit revb-source
	signoff run signoff/$(DESIGN)_revb.toml --only design,bench --out build/ci/revb_function -j $(SIGNOFF_JOBS)
