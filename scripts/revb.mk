# REVISION B SOURCES
# The frozen RTL, bench, model and case sets are copied into the revision folder, and every patch of eco/revb is
# applied to the copy. The copy's design.json names the copied files, adds the run of the undetected class and lets
# the bench read its case sets from the copy. The specification and the flow files stay those of the checkout.
REVB := build/$(DESIGN)_revb
REVB_SOURCE := $(REVB)/src
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_COPIED := rtl tb model tests/cases
REVB_INPUTS := $(sort $(shell find $(REVB_COPIED) -type f -not -path '*/__pycache__/*')) design.json $(REVB_PATCHES)
REVB_TIME = /usr/bin/time -a -o $(REVB)/logs/run_times.txt -f '$(notdir $@) %e s %M kB'

define REVB_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
copy = sys.argv[2]
bench = design["bench"]
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
bench["plusargs"].append("+test=undetected")
bench["defines"] = {"CASE_FOLDER": f'"{copy}/tests/cases"'}
json.dump(design, sys.stdout, indent=2)
print()
endef
export REVB_DESIGN

$(REVB)/keys/source.key: FORCE
	$(call update_key,$(REVB_INPUTS) scripts/revb.mk,)

# A patch that does not apply whole stops the target, so no partly patched copy gets a design.json.
$(REVB_SOURCE)/design.json: $(REVB)/keys/source.key
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)/tests
	cp -r rtl tb model $(REVB_SOURCE)/
	cp -r tests/cases $(REVB_SOURCE)/tests/
	rm -rf $(REVB_SOURCE)/model/__pycache__
	for file in $(REVB_PATCHES); do \
	  patch -d $(REVB_SOURCE) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	python3 -c "$$REVB_DESIGN" design.json $(REVB_SOURCE) > $@

.PHONY: revb-source
revb-source: $(REVB_SOURCE)/design.json

# REVISION B SYNTHESIS
# The project's synthesis script on the patched RTL, whose files are those of design.json in the copy. The flow
# settings take their build folder from FLOW_BUILD.
REVB_RTL_FILES := $(addprefix $(REVB_SOURCE)/,$(RTL_FILES))
REVB_SYNTH_INPUTS = flow/synth.tcl $(SETTINGS) $(REVB_SOURCE)/design.json $(REVB_RTL_FILES)

$(REVB)/keys/synth.key: $(REVB_SOURCE)/design.json FORCE
	$(call update_key,$(REVB_SYNTH_INPUTS),$(TOP) $(RTL_INCLUDES) CHIEN_LANES=$(CHIEN_LANES))

$(REVB)/synth.v: $(REVB)/keys/synth.key
	@mkdir -p $(REVB)/logs
	FLOW_BUILD=$(REVB) TOP='$(TOP)' RTL_FILES='$(REVB_RTL_FILES)' RTL_INCLUDES='$(RTL_INCLUDES)' \
	  CHIEN_LANES='$(CHIEN_LANES)' $(REVB_TIME) $(YOSYS) -q -l $(REVB)/logs/synth.log -c flow/synth.tcl

.PHONY: revb-synth
revb-synth: $(REVB)/synth.v
