FFT_WIDTH ?= 16
OUT := build/flow
STAMPS := $(OUT)/stamps
RTL := $(sort $(wildcard rtl/*.v))
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := func shift mbist
EARLY_CONFIG ?= signoff/fncc.toml
CHECK_DB ?= $(OUT)/detail.odb

OPENROAD := openroad -no_init -exit
export FLOW_OUT := $(OUT)
export FFT_WIDTH
export TMPDIR := /tmp

.PHONY: synth floorplan scan pdn spares place detail timing timing-detail check-floorplan gate-timing ci-flow early image image-final clean-flow

# A stage runs again when the content of its inputs changes. Each stamp is named
# by a digest of its own scripts and the digest of the stage before it.
digest = $(firstword $(shell { cat $(1) /dev/null; echo '$(2)'; } | sha256sum))
synth_digest := $(call digest,$(RTL) flow/synth.tcl flow/clock_gates.py flow/config.tcl,FFT_WIDTH=$(FFT_WIDTH) $(RTL))
floorplan_digest := $(call digest,flow/floorplan.tcl,$(synth_digest))
scan_digest := $(call digest,flow/scan.tcl,$(floorplan_digest))
pdn_digest := $(call digest,flow/pdn.tcl,$(scan_digest))
spares_digest := $(call digest,flow/spares.tcl,$(pdn_digest))
place_digest := $(call digest,flow/place.tcl flow/scan_chains.tcl flow/wire.tcl $(SDC),$(spares_digest))
detail_digest := $(call digest,flow/detail.tcl,$(place_digest))
timing_digest := $(call digest,flow/report.tcl flow/wire.tcl scripts/port_timing.py $(SDC),$(place_digest))
timing_detail_digest := $(call digest,flow/report.tcl flow/wire.tcl scripts/port_timing.py $(SDC),$(detail_digest))

# a stamp without its output does not count
$(if $(wildcard $(OUT)/synth.v),,$(shell rm -f $(STAMPS)/synth.*))
$(foreach stage,floorplan scan pdn spares place detail,$(if $(wildcard $(OUT)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))

run = mkdir -p $(STAMPS) $(OUT)/logs $(OUT)/reports && rm -f $(STAMPS)/$(1).* && \
	{ $(2) > $(OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(OUT)/logs/$(1).log; false; }; } && \
	touch $(STAMPS)/$(1).$(3)

synth: $(STAMPS)/synth.$(synth_digest)
$(STAMPS)/synth.$(synth_digest):
	$(call run,synth,RTL="$(RTL)" yosys -q -c flow/synth.tcl,$(synth_digest))
	cat $(OUT)/reports/synth_cells.txt

floorplan: $(STAMPS)/floorplan.$(floorplan_digest)
$(STAMPS)/floorplan.$(floorplan_digest): | $(STAMPS)/synth.$(synth_digest)
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl,$(floorplan_digest))

scan: $(STAMPS)/scan.$(scan_digest)
$(STAMPS)/scan.$(scan_digest): | $(STAMPS)/floorplan.$(floorplan_digest)
	$(call run,scan,$(OPENROAD) flow/scan.tcl,$(scan_digest))

pdn: $(STAMPS)/pdn.$(pdn_digest)
$(STAMPS)/pdn.$(pdn_digest): | $(STAMPS)/scan.$(scan_digest)
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl,$(pdn_digest))

spares: $(STAMPS)/spares.$(spares_digest)
$(STAMPS)/spares.$(spares_digest): | $(STAMPS)/pdn.$(pdn_digest)
	$(call run,spares,$(OPENROAD) flow/spares.tcl,$(spares_digest))
	grep -h "^spares:" $(OUT)/logs/spares.log

place: $(STAMPS)/place.$(place_digest)
$(STAMPS)/place.$(place_digest): | $(STAMPS)/spares.$(spares_digest)
	$(call run,place,$(OPENROAD) flow/place.tcl,$(place_digest))

detail: $(STAMPS)/detail.$(detail_digest)
$(STAMPS)/detail.$(detail_digest): | $(STAMPS)/place.$(place_digest)
	$(call run,detail,$(OPENROAD) flow/detail.tcl,$(detail_digest))

# setup at the slow corner in every mode, one session at a time
# The reports fail on a constraint that names nothing, on an endpoint that no
# mode constrains, and on a port whose setup or hold no mode of its budget
# times. Shift mode leaves the memory test entry registers to the other two
# modes, as signoff allows.
report = for mode in $(MODES); do \
	  STAGE=$(1) MODE=$$mode $(OPENROAD) flow/report.tcl > $(OUT)/reports/$(1)_$$mode.txt 2>&1 || exit 1; \
	  grep -H "worst slack\|^tns" $(OUT)/reports/$(1)_$$mode.txt; \
	done; \
	untimed=$$(for mode in $(MODES); do \
	  awk '/unconstrained endpoints/ {take = 1; next} take && /^  / {print $$1; next} {take = 0}' \
	    $(OUT)/reports/$(1)_$$mode.txt | sort -u; \
	done | sort | uniq -c | awk '$$1 == $(words $(MODES)) {print $$2}'); \
	if [ -n "$$untimed" ]; then echo "unconstrained in every mode:" $$untimed; exit 1; fi; \
	python3 scripts/port_timing.py $(foreach mode,$(MODES),$(mode)=$(OUT)/reports/$(1)_$(mode).txt) || exit 1; \
	! grep -H "WARNING STA-[0-9]*.*not found\|no valid objects" $(OUT)/reports/$(1)_*.txt

timing: $(STAMPS)/timing.$(timing_digest)
$(STAMPS)/timing.$(timing_digest): | $(STAMPS)/place.$(place_digest)
	mkdir -p $(OUT)/reports && rm -f $(STAMPS)/timing.*
	$(call report,place)
	touch $@

timing-detail: $(STAMPS)/timing-detail.$(timing_detail_digest)
$(STAMPS)/timing-detail.$(timing_detail_digest): | $(STAMPS)/detail.$(detail_digest)
	mkdir -p $(OUT)/reports && rm -f $(STAMPS)/timing-detail.*
	$(call report,detail)
	touch $@

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# clock gate enables and port register latency on the clock tree database
gate-timing: cts
	CHECK_DB=$(OUT)/cts.odb $(OPENROAD) scripts/gate_timing.tcl

# Global placement leaves cells overlapping, so the floorplan is checked on the
# legalized database, which takes seconds more.
ci-flow: timing detail
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(OUT)/detail.odb

early: detail
	signoff run $(EARLY_CONFIG) --early $(OUT)/detail.odb

image: detail
	STAGE=detail IMAGE=$(OUT)/reports/detail.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/image.tcl

image-final: finish
	STAGE=final IMAGE=$(OUT)/reports/final.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/image.tcl

clean-flow:
	rm -rf $(OUT)

include flow/backend.mk
include flow/flight.mk
include flow/handoff.mk
include flow/flight_b.mk

# continuous integration: the function checks and the flow through placement
# run side by side, then the early sign-off on the legalized database
SIGNOFF_JOBS ?= 6
# --release for the release run, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-layout ci-rev2 ci-antenna ci-units

ci: ci-function ci-layout ci-rev2 ci-antenna ci-units

# every unit testbench, each failing bench named
ci-units:
	status=0; for bench in tests/unit/*/run.py; do python3 $$bench || { echo "unit bench failed: $$bench"; status=1; }; done; exit $$status

# the GDS antenna check on three made-up layouts
ci-antenna:
	python3 tests/antenna/run.py

ci-function:
	signoff run signoff/fncc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# the patched copy of flight revision 2
ci-rev2: rev2-src
	signoff run signoff/fncc_flight_b.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-rev2

ci-layout: ci-flow
	signoff run $(EARLY_CONFIG) --early $(OUT)/detail.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# bench cases from the reference model
.PHONY: model
model:
	python3 model/gen_cases.py

# whole sign-off and the project's own checks on the base, the flight and
# flight revision 2; make -k -j3 signoff runs the three sign-offs side by side
# and goes on past a failing one
.PHONY: signoff base-signoff own-checks
signoff: base-signoff own-checks antenna-gds flight-signoff flight-own-checks flight-antenna-gds \
	flight-b-signoff flight-b-own-checks flight-b-antenna-gds

base-signoff: finish
	signoff run signoff/fncc.toml -D out=$(OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks: finish
	OWNCHECK_OUT=build/owncheck/base python3 scripts/scan_shift.py $(OUT)/final.odb
	OWNCHECK_OUT=build/owncheck/base python3 scripts/reset_xcheck.py $(OUT)/final.odb
	CHECK_DB=$(OUT)/final.odb $(OPENROAD) scripts/hold_share.tcl
	OWNCHECK_OUT=build/owncheck/base CHECK_DB=$(OUT)/final.odb $(OPENROAD) scripts/clock_tree.tcl
	SPARE_START=$(OUT)/spares.odb CHECK_DB=$(OUT)/final.odb $(OPENROAD) scripts/spares.tcl

# antenna ratios on the GDS, with the SRAMs' own metal and gates, which the
# abstracts leave out; each database takes over ten minutes
.PHONY: antenna-gds flight-antenna-gds flight-b-antenna-gds
antenna-gds: finish
	python3 scripts/antenna_gds.py $(OUT)/final.gds build/owncheck/base/antenna

flight-antenna-gds: flight
	python3 scripts/antenna_gds.py $(FLIGHT_OUT)/final.gds build/owncheck/flight/antenna

flight-b-antenna-gds: flight-b
	python3 scripts/antenna_gds.py $(FLIGHT_B_OUT)/final.gds build/owncheck/flight_b/antenna
