# flight stepping: an ECO on the base routed database
FLIGHT_BASE ?= $(OUT)
FLIGHT_OUT ?= build/flight
FLIGHT_STAMPS := $(FLIGHT_OUT)/stamps
FLIGHT_SDC := $(sort $(wildcard constraints/flight/*.sdc))

# The base is linked by its finish digest when it is the flow's own folder.
# Any other base, such as a copy kept for tests, is named by its path only.
flight_base_stamp := $(if $(filter $(OUT),$(FLIGHT_BASE)),$(STAMPS)/finish.$(finish_digest))
flight_digest := $(call digest,flow/flight.tcl flow/diodes.tcl flow/eco_lib.tcl flow/droute.tcl flow/repair_setup.tcl flow/wire.tcl flow/config.tcl \
	$(FLIGHT_SDC) $(SDC),$(if $(flight_base_stamp),$(finish_digest),$(FLIGHT_BASE)))

$(if $(wildcard $(FLIGHT_OUT)/final.gds),,$(shell rm -f $(FLIGHT_STAMPS)/flight.*))

.PHONY: flight flight-signoff flight-own-checks

flight: $(FLIGHT_STAMPS)/flight.$(flight_digest)
$(FLIGHT_STAMPS)/flight.$(flight_digest): | $(flight_base_stamp)
	mkdir -p $(FLIGHT_STAMPS) $(FLIGHT_OUT)/logs && rm -f $(FLIGHT_STAMPS)/flight.* $(FLIGHT_OUT)/final.*
	{ FLIGHT_BASE=$(FLIGHT_BASE) FLIGHT_OUT=$(FLIGHT_OUT) $(OPENROAD) flow/flight.tcl \
	    > $(FLIGHT_OUT)/logs/flight.log 2>&1 || { tail -n 30 $(FLIGHT_OUT)/logs/flight.log; false; }; }
	touch $@
	grep -h "^flight[: ]" $(FLIGHT_OUT)/logs/flight.log

flight-signoff: flight
	signoff run signoff/fncc_flight.toml -D out=$(FLIGHT_OUT) -D base=$(FLIGHT_BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/flight

flight-own-checks: flight
	OWNCHECK_OUT=build/owncheck/flight python3 scripts/scan_shift.py $(FLIGHT_OUT)/final.odb
	OWNCHECK_OUT=build/owncheck/flight python3 scripts/reset_xcheck.py $(FLIGHT_OUT)/final.odb
	CHECK_DB=$(FLIGHT_OUT)/final.odb $(OPENROAD) scripts/hold_share.tcl
	OWNCHECK_OUT=build/owncheck/flight CHECK_DB=$(FLIGHT_OUT)/final.odb $(OPENROAD) scripts/clock_tree.tcl
	GRID_START=$(FLIGHT_BASE)/final.odb CHECK_DB=$(FLIGHT_OUT)/final.odb $(OPENROAD) scripts/grid_compare.tcl
	SPARE_START=$(FLIGHT_BASE)/final.odb CHECK_DB=$(FLIGHT_OUT)/final.odb $(OPENROAD) scripts/spares.tcl
