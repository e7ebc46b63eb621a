# flight revision 2: the patched RTL and bench in a copy, and a metal-only ECO
# on the flight routed database
REV2 ?= build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2_*.patch))
REV2_INPUTS := $(RTL) $(sort $(wildcard tb/* model/*.py model/fncc_model/*.py tests/cases/* tests/unit/*/* tests/unit/*.py)) design.json

rev2_src_digest := $(call digest,$(REV2_PATCHES) $(REV2_INPUTS),$(REV2_PATCHES) $(REV2_INPUTS))
rev2_synth_digest := $(call digest,flow/synth.tcl flow/clock_gates.py flow/config.tcl,FFT_WIDTH=$(FFT_WIDTH) $(rev2_src_digest))

$(if $(wildcard $(REV2)/design.json),,$(shell rm -f $(REV2)/stamps/rev2-src.*))
$(if $(wildcard $(REV2)/synth.v),,$(shell rm -f $(REV2)/stamps/rev2-synth.*))

.PHONY: rev2-src rev2-synth

# The copy's design.json names the copy's files, so that sign-off runs the
# patched bench on the patched RTL.
rev2-src: $(REV2)/stamps/rev2-src.$(rev2_src_digest)
$(REV2)/stamps/rev2-src.$(rev2_src_digest):
	rm -rf $(REV2_SRC) $(REV2)/stamps/rev2-src.* && mkdir -p $(REV2_SRC) $(REV2)/stamps
	cp -r rtl tb model tests design.json $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	python3 scripts/rev2_design.py $(REV2_SRC)/design.json $(REV2_SRC) > $(REV2)/design.json
	touch $@

rev2-synth: $(REV2)/stamps/rev2-synth.$(rev2_synth_digest)
$(REV2)/stamps/rev2-synth.$(rev2_synth_digest): | $(REV2)/stamps/rev2-src.$(rev2_src_digest)
	rm -f $(REV2)/stamps/rev2-synth.*
	RTL="$(sort $(wildcard $(REV2_SRC)/rtl/*.v))" FLOW_OUT=$(REV2) yosys -q -c flow/synth.tcl > $(REV2)/synth.log 2>&1 \
	  || { tail -n 30 $(REV2)/synth.log; false; }
	touch $@
	cat $(REV2)/reports/synth_cells.txt

# metal-only ECO on the flight routed database
FLIGHT_B_OUT ?= build/flight_b
flight_b_digest := $(call digest,flow/flight_b.tcl flow/eco_lib.tcl flow/droute.tcl flow/repair_setup.tcl flow/wire.tcl flow/config.tcl \
	scripts/logic_diff.py $(FLIGHT_SDC) $(SDC),$(flight_digest) $(rev2_synth_digest))

$(if $(wildcard $(FLIGHT_B_OUT)/final.gds),,$(shell rm -f $(FLIGHT_B_OUT)/stamps/flight-b.*))

.PHONY: flight-b flight-b-signoff flight-b-own-checks spares-report

flight-b: $(FLIGHT_B_OUT)/stamps/flight-b.$(flight_b_digest)
$(FLIGHT_B_OUT)/stamps/flight-b.$(flight_b_digest): | $(FLIGHT_STAMPS)/flight.$(flight_digest) $(REV2)/stamps/rev2-synth.$(rev2_synth_digest)
	mkdir -p $(FLIGHT_B_OUT)/stamps $(FLIGHT_B_OUT)/logs $(FLIGHT_B_OUT)/reports
	rm -f $(FLIGHT_B_OUT)/stamps/flight-b.* $(FLIGHT_B_OUT)/final.*
	python3 scripts/logic_diff.py $(OUT)/synth.v $(REV2)/synth.v > $(FLIGHT_B_OUT)/reports/logic_diff.txt
	head -n 8 $(FLIGHT_B_OUT)/reports/logic_diff.txt
	{ FLIGHT_B_BASE=$(FLIGHT_OUT) FLIGHT_B_OUT=$(FLIGHT_B_OUT) $(OPENROAD) flow/flight_b.tcl \
	    > $(FLIGHT_B_OUT)/logs/flight_b.log 2>&1 || { tail -n 30 $(FLIGHT_B_OUT)/logs/flight_b.log; false; }; }
	touch $@
	grep -h "^flight_b: [a-z_0-9]* *spare_\|new endpoints\|nets, \|antenna" $(FLIGHT_B_OUT)/logs/flight_b.log

flight-b-signoff: flight-b rev2-src
	signoff run signoff/fncc_flight_b.toml -D out=$(FLIGHT_B_OUT) -D base=$(FLIGHT_OUT) -D rev2=$(REV2) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/flight_b

flight-b-own-checks: flight-b
	OWNCHECK_OUT=build/owncheck/flight_b python3 scripts/scan_shift.py $(FLIGHT_B_OUT)/final.odb
	OWNCHECK_OUT=build/owncheck/flight_b python3 scripts/reset_xcheck.py $(FLIGHT_B_OUT)/final.odb
	CHECK_DB=$(FLIGHT_B_OUT)/final.odb $(OPENROAD) scripts/hold_share.tcl
	OWNCHECK_OUT=build/owncheck/flight_b CHECK_DB=$(FLIGHT_B_OUT)/final.odb $(OPENROAD) scripts/clock_tree.tcl
	GRID_START=$(FLIGHT_OUT)/final.odb CHECK_DB=$(FLIGHT_B_OUT)/final.odb $(OPENROAD) scripts/grid_compare.tcl
	SPARE_START=$(FLIGHT_OUT)/final.odb CHECK_DB=$(FLIGHT_B_OUT)/final.odb $(OPENROAD) scripts/spares.tcl

# spares by kind and quarter on any database: make spares-report CHECK_DB=...
spares-report:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/spares.tcl

# hand-off views of revision 2 from its own folder come after its ECO
ifeq ($(HANDOFF_FLIGHT_B),$(FLIGHT_B_OUT))
handoff-flight_b-slow handoff-flight_b-gds: | flight-b
endif
