ASAP7 := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECKS := $(BUILD)/checks

# UPDATED KIT
KIT_UPDATE := build/kit_update
KIT_INPUTS := $(ASAP7)/setRC.tcl $(ASAP7)/rcx_patterns.rules $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef $(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*)))

$(KIT_UPDATE)/keys/kit.key: FORCE
	$(call update_key,scripts/make_updated_kit.py $(KIT_INPUTS),)

$(KIT_UPDATE)/kit_update.log: $(KIT_UPDATE)/keys/kit.key
	@rm -f $@
	python3 scripts/make_updated_kit.py --platform $(ASAP7) --out $(KIT_UPDATE)

.PHONY: updated-kit
updated-kit: $(KIT_UPDATE)/kit_update.log

# CLOCK TREE
# The sign-off tool holds register clock pins to 60 ps at the typical corner. These checks hold every pin of the
# tree to the same figure at every corner. Parasitics are the sign-off run's own, so they follow 'signoff run'.
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_CORNERS := SS TT FF
SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
ECO_ODB ?= build/$(DESIGN)_eco/final.odb
ECO_SPEF_DIR ?= build/signoff/$(DESIGN)_eco/parasitics

clock_spefs = $(foreach corner,$(CLOCK_CORNERS),SPEF_$(corner)=$(1)/$(corner).spef)

# Insertion and skew limits belong to the functional clocks, so shift mode is held to the slew limit alone.
.PHONY: check-clocks check-clocks-eco
check-clocks: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	set -o pipefail; ODB=$< SDC=$(FUNC_SDC) MODE=func CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  $(call clock_spefs,$(SPEF_DIR)) $(OPENROAD) scripts/check_clocks.tcl | tee $(CHECKS)/clocks_func.log
	set -o pipefail; ODB=$< SDC=$(SHIFT_SDC) MODE=shift CLOCKS= CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  $(call clock_spefs,$(SPEF_DIR)) $(OPENROAD) scripts/check_clocks.tcl | tee $(CHECKS)/clocks_shift.log

# The ECO database is timed on the updated kit's Liberty and on parasitics from its scaled rules.
check-clocks-eco: $(ECO_ODB) $(KIT_UPDATE)/kit_update.log
	@mkdir -p $(CHECKS)
	set -o pipefail; ODB=$< SDC=$(FUNC_SDC) MODE=func LIB_DIR=$(KIT_UPDATE)/lib CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  $(call clock_spefs,$(ECO_SPEF_DIR)) $(OPENROAD) scripts/check_clocks.tcl | tee $(CHECKS)/clocks_eco_func.log
	set -o pipefail; ODB=$< SDC=$(SHIFT_SDC) MODE=shift CLOCKS= LIB_DIR=$(KIT_UPDATE)/lib CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  $(call clock_spefs,$(ECO_SPEF_DIR)) $(OPENROAD) scripts/check_clocks.tcl | tee $(CHECKS)/clocks_eco_shift.log

# THRESHOLD FLAVOURS
.PHONY: check-vt check-vt-eco
check-vt: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	set -o pipefail; ODB=$< $(OPENROAD) scripts/check_vt.tcl | tee $(CHECKS)/vt.log

check-vt-eco: $(ECO_ODB)
	@mkdir -p $(CHECKS)
	set -o pipefail; ODB=$< $(OPENROAD) scripts/check_vt.tcl | tee $(CHECKS)/vt_eco.log

# FOUR-STATE RESET
XPROP := $(BUILD)/xprop
XPROP_INPUTS := scripts/xprop_check tests/xprop/fse_xprop_tb.sv $(wildcard rtl/*.sv tb/macros/*.sv) \
  $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v)

$(XPROP)/keys/xprop.key: FORCE
	$(call update_key,$(XPROP_INPUTS),)

$(XPROP)/xprop.pass: $(XPROP)/keys/xprop.key
	@rm -f $@
	XPROP_DIR=$(XPROP) scripts/xprop_check
	cp $(XPROP)/simulation.log $@

.PHONY: xprop
xprop: $(XPROP)/xprop.pass

# The same bench on a routed netlist with the kit's cell models. Any netlist of the block can be given, with its
# own folder (the ECO's: XPROP_NETLIST=build/fse_eco/final.v XPROP_NETLIST_DIR=build/fse_eco/xprop). The final
# one is written with the final database.
XPROP_NETLIST ?= $(BUILD)/final.v
XPROP_NETLIST_DIR ?= $(BUILD)/xprop_netlist
XPROP_NETLIST_INPUTS := scripts/xprop_check scripts/scan_flush tests/xprop/fse_xprop_tb.sv $(wildcard tb/macros/*.sv) \
  $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v

$(XPROP_NETLIST_DIR)/keys/xprop.key: $(if $(filter $(BUILD)/final.v,$(XPROP_NETLIST)),$(BUILD)/final.odb) FORCE
	$(call update_key,$(XPROP_NETLIST_INPUTS) $(XPROP_NETLIST),)

$(XPROP_NETLIST_DIR)/xprop.pass: $(XPROP_NETLIST_DIR)/keys/xprop.key
	@rm -f $@
	XPROP_DIR=$(XPROP_NETLIST_DIR) XPROP_NETLIST=$(XPROP_NETLIST) scripts/xprop_check
	cp $(XPROP_NETLIST_DIR)/simulation.log $@

.PHONY: xprop-netlist
xprop-netlist: $(XPROP_NETLIST_DIR)/xprop.pass

# UNIT MAP
# Registers coloured by unit over the macros, from a placed or routed database.
MAP_STAGE ?= place

$(BUILD)/reports/$(MAP_STAGE)_units.png: $(BUILD)/$(MAP_STAGE).odb scripts/unit_map.tcl scripts/unit_map.py
	MAP_DATABASE=$< MAP_OUTPUT=$(BUILD)/reports/$(MAP_STAGE)_units.map $(OPENROAD) scripts/unit_map.tcl
	python3 scripts/unit_map.py $(BUILD)/reports/$(MAP_STAGE)_units.map $@ 800

.PHONY: unit-map
unit-map: $(BUILD)/reports/$(MAP_STAGE)_units.png

# SCAN FLUSH
# Any netlist of the block can be given. The final one is written with the final database.
SCAN := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_LENGTHS ?= $(BUILD)/reports/scan_chains.txt

.PHONY: scan-flush
scan-flush: $(if $(filter $(BUILD)/final.v,$(SCAN_NETLIST)),$(BUILD)/final.odb)
	@mkdir -p $(SCAN)
	set -o pipefail; scripts/scan_flush --out $(SCAN) --lengths $(SCAN_LENGTHS) $(SCAN_NETLIST) \
	  | tee $(SCAN)/scan_flush.log

# BANNED CELLS
# Instances of cells that the updated kit removed, in any netlist of the block (the final one by default).
BANNED_NETLIST ?= $(BUILD)/final.v

.PHONY: count-banned
count-banned: $(KIT_UPDATE)/kit_update.log $(if $(filter $(BUILD)/final.v,$(BANNED_NETLIST)),$(BUILD)/final.odb)
	@mkdir -p $(CHECKS)
	set -o pipefail; scripts/count_banned --kit-log $< $(BANNED_NETLIST) | tee $(CHECKS)/banned.log

# BAD INPUTS
# Each own check must fail on an input made bad for it. The clock case reads the sign-off parasitics.
.PHONY: check-bad-inputs
check-bad-inputs: $(BUILD)/final.odb $(BUILD)/global_place.odb $(KIT_UPDATE)/kit_update.log
	set -o pipefail; BUILD=$(BUILD) SPEF_DIR=$(SPEF_DIR) KIT_LOG=$(KIT_UPDATE)/kit_update.log \
	  scripts/check_bad_inputs | tee $(BUILD)/bad_inputs.log

# FLOORPLAN PICTURE
# Memories by role and cells by unit, with the pin edges and the clock entry, for the README.
$(BUILD)/reports/floorplan.png: $(BUILD)/place.odb scripts/floorplan_picture.tcl scripts/floorplan_picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$(BUILD)/reports/floorplan_picture.txt $(OPENROAD) scripts/floorplan_picture.tcl
	klayout -zz -r scripts/floorplan_picture.py -rd dump=$(BUILD)/reports/floorplan_picture.txt -rd image=$@ -rd width=1000

.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/reports/floorplan.png

# MEMORY CLOCK POWER
# Each memory clock pin's share of the sign-off power run, by the toggle rate of its gated clock.
.PHONY: memory-clock-power
memory-clock-power:
	python3 scripts/memory_clock_power.py build/signoff/$(DESIGN)

# MEMORY CLOCK ARRIVAL
# Clock arrival and slew at each memory clock pin, at SS and FF, on the sign-off parasitics.
.PHONY: memory-clock-arrival
memory-clock-arrival: $(BUILD)/final.odb
	set -o pipefail; for corner in SS FF; do \
	  CORNER=$$corner ODB=$< SPEF=$(SPEF_DIR)/$$corner.spef $(OPENROAD) scripts/memory_clock_arrival.tcl | grep 'ps slew\|FAIL' || exit 1; \
	done

# SPARES
# Spare groups and revision ties of any database of the block (the final one by default), against the list that
# the global placement stage wrote when it placed them.
SPARE_ODB ?= $(BUILD)/final.odb
SPARE_REPORT ?= $(CHECKS)/spares.txt

.PHONY: spare-report
spare-report: $(if $(filter $(BUILD)/final.odb,$(SPARE_ODB)),$(BUILD)/final.odb)
	@mkdir -p $(dir $(SPARE_REPORT))
	set -o pipefail; SPARE_ODB=$(SPARE_ODB) SPARE_LIST=$(BUILD)/reports/spares_placed.txt \
	  $(OPENROAD) scripts/spare_report.tcl | tee $(SPARE_REPORT)

# POWER WINDOW
# The [power] window of each configuration must be the one that the bench and case files give today.
.PHONY: power-window
power-window:
	python3 scripts/power_window.py --check signoff/$(DESIGN).toml signoff/$(DESIGN)_eco.toml signoff/$(DESIGN)_revb.toml
