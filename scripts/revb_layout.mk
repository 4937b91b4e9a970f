# REVISION B LAYOUT
# The kit-update ECO's routed database is copied as the start and revision B is joined in metal on it: spare and
# revision cells are connected (flow/revb.tcl), the changed nets routed (flow/revb_route.tcl), and the result is
# timed on the updated kit as the ECO's is. If the route leaves violations, the nets in its markers lose their wires
# as well and the route is tried again from the same start, with the markers of every earlier try, twice at most. If
# the router stops on a pin without an access point (DRT-1231), as the kit-update ECO's route did twice in the clean
# run of 35302e1, that pin's net loses its wires too and the route is tried again, four times at most.
# REVB and REVB_TIME come from scripts/revb.mk.

$(REVB)/keys/start.key: $(ECO)/final.odb FORCE
	$(call update_key,$(ECO)/final.odb,)

$(REVB)/start.odb: $(REVB)/keys/start.key
	cp $(ECO)/final.odb $@

$(REVB)/keys/connect.key: $(REVB)/start.odb $(KIT_UPDATE)/kit_update.log FORCE
	$(call update_key,flow/revb.tcl $(SETTINGS) $(ECO_KIT_KEY) $(REVB)/start.odb $(BUILD)/reports/scan_chains.txt,)

$(REVB)/connect.odb: $(REVB)/keys/connect.key
	@mkdir -p $(REVB)/logs
	REVB_INPUT=$(REVB)/start.odb REVB_OUTPUT=$@ REVB_CHAIN_LENGTHS=$(BUILD)/reports/scan_chains.txt \
	  $(REVB_TIME) $(OPENROAD) -log $(REVB)/logs/connect.log flow/revb.tcl

$(REVB)/keys/final.key: $(REVB)/connect.odb FORCE
	$(call update_key,flow/revb_route.tcl flow/via_guard.tcl flow/eco_timing.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_KIT_KEY) \
	  $(REVB)/connect.odb,)

$(REVB)/final.odb: $(REVB)/keys/final.key
	@mkdir -p $(REVB)/logs
	@rm -f $(REVB)/reroute_markers.txt $(REVB)/reroute_nets.txt $(REVB)/reroute_pins.txt
	@touch $(REVB)/reroute_nets.txt $(REVB)/reroute_pins.txt
	set -o pipefail; markers=0; pins=0; \
	for attempt in 1 2 3 4 5 6 7; do \
	  rm -f $(REVB)/reroute_markers.txt; \
	  if REVB_REROUTE_NETS=$(REVB)/reroute_nets.txt REVB_REROUTE_PINS=$(REVB)/reroute_pins.txt $(REVB_TIME) \
	      $(OPENROAD) -log $(REVB)/logs/route_$$attempt.log flow/revb_route.tcl 2>&1 | tee $(REVB)/logs/route_$$attempt.out; then \
	    break; \
	  fi; \
	  test $$attempt -lt 7 || exit 1; \
	  grep -oE 'Pin [^ ]+ does not have access point' $(REVB)/logs/route_$$attempt.out | cut -d' ' -f2 \
	    > $(REVB)/reroute_new.txt; \
	  if [ $$pins -lt 4 ] && [ -s $(REVB)/reroute_new.txt ]; then \
	    cat $(REVB)/reroute_new.txt >> $(REVB)/reroute_pins.txt; pins=$$((pins + 1)); \
	  elif [ $$markers -lt 2 ] && [ -s $(REVB)/reroute_markers.txt ]; then \
	    cat $(REVB)/reroute_markers.txt >> $(REVB)/reroute_nets.txt; markers=$$((markers + 1)); \
	  else \
	    exit 1; \
	  fi; \
	done
	ECO_DIR=$(REVB) ECO_INPUT=$@ ECO_CORNER=SS ECO_MODE=func ECO_SPEF=$(REVB)/final.spef \
	  $(OPENROAD) -log $(REVB)/logs/final_SS_func.log flow/eco_timing.tcl
	ECO_DIR=$(REVB) ECO_INPUT=$@ ECO_CORNER=FF ECO_MODE=func ECO_SPEF=$(REVB)/final_FF.spef \
	  $(OPENROAD) -log $(REVB)/logs/final_FF_func.log flow/eco_timing.tcl
	ECO_DIR=$(REVB) ECO_INPUT=$@ ECO_CORNER=FF ECO_MODE=shift ECO_SPEF=$(REVB)/final_FF.spef \
	  $(OPENROAD) -log $(REVB)/logs/final_FF_shift.log flow/eco_timing.tcl
	rm -f $(REVB)/final_FF.spef

$(REVB)/keys/gds.key: $(REVB)/final.odb FORCE
	$(call update_key,flow/stream.py $(REVB)/final.def $(ECO_KIT_KEY),$(ECO_STREAM_LEFS) $(ECO_STREAM_GDS))

$(REVB)/final.gds: $(REVB)/keys/gds.key
	set -o pipefail; $(REVB_TIME) $(KLAYOUT) -r flow/stream.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd design=$(TOP) \
	  -rd def_file=$(REVB)/final.def -rd lef_files='$(ECO_STREAM_LEFS)' -rd gds_files='$(ECO_STREAM_GDS)' \
	  -rd allow_empty='fake(ram|regfile).*' -rd out_file=$@ 2>&1 | tee $(REVB)/logs/stream.log

.PHONY: revb
revb: $(REVB)/final.odb $(REVB)/final.gds

# REVISION B SIGN-OFF
# Every check runs on the revision B database, with its own chain lengths for the scan flush, and the target
# fails at the end if any of them failed. The change share against the start must be zero.
.PHONY: signoff-revb
signoff-revb: $(REVB)/final.gds revb-synth
	status=0; \
	signoff run signoff/$(DESIGN)_revb.toml --out build/signoff/$(DESIGN)_revb -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-clocks-eco ECO_ODB=$(REVB)/final.odb ECO_SPEF_DIR=build/signoff/$(DESIGN)_revb/parasitics \
	  CHECKS=$(REVB)/checks || status=1; \
	$(MAKE) check-vt-eco ECO_ODB=$(REVB)/final.odb CHECKS=$(REVB)/checks || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(REVB)/final.v SCAN=$(REVB)/scan SCAN_LENGTHS=$(REVB)/reports/scan_chains.txt || status=1; \
	$(MAKE) xprop-netlist XPROP_NETLIST=$(REVB)/final.v XPROP_NETLIST_DIR=$(REVB)/xprop || status=1; \
	$(MAKE) count-banned BANNED_NETLIST=$(REVB)/final.v CHECKS=$(REVB)/checks || status=1; \
	$(MAKE) spare-report SPARE_ODB=$(REVB)/final.odb SPARE_REPORT=$(REVB)/checks/spares.txt || status=1; \
	$(MAKE) eco-share ECO_SHARE_START=$(REVB)/start.odb ECO_SHARE_ODB=$(REVB)/final.odb ECO_SHARE_DIR=$(REVB)/checks \
	  ECO_SHARE_LIMIT=0 || status=1; \
	exit $$status

# HAND-OFF VIEWS
# As the ECO's, on the updated kit's Liberty and extraction rules.
$(eval $(call view_level,$(DESIGN)_revb,$(VIEWS)/$(DESIGN)_revb,$(REVB)/final.odb,$(REVB)/final.gds,$(KIT_UPDATE)/lib,$(KIT_UPDATE)/rcx_patterns.rules,$(KIT_UPDATE)/kit_update.log,views-revb))
