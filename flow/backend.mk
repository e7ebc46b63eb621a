CORNERS := slow typ fast

cts_digest := $(call digest,flow/cts.tcl flow/repair_setup.tcl flow/wire.tcl,$(detail_digest))
route_digest := $(call digest,flow/route.tcl flow/diodes.tcl flow/droute.tcl flow/repair_setup.tcl flow/wire.tcl,$(cts_digest))
eco_digest := $(call digest,flow/eco.tcl flow/diodes.tcl flow/repair_routed.tcl flow/eco_lib.tcl flow/droute.tcl flow/repair_setup.tcl flow/wire.tcl,$(route_digest))
close_digest := $(call digest,flow/close.tcl flow/diodes.tcl flow/eco_lib.tcl flow/droute.tcl flow/repair_setup.tcl flow/wire.tcl,$(eco_digest))
finish_digest := $(call digest,flow/finish.tcl flow/eco_lib.tcl,$(close_digest))
views_digest := $(call digest,flow/views.tcl,$(finish_digest))

$(foreach stage,cts route eco close,$(if $(wildcard $(OUT)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))
$(if $(wildcard $(OUT)/final.gds),,$(shell rm -f $(STAMPS)/finish.*))
$(if $(wildcard $(OUT)/views/fncc.lef),,$(shell rm -f $(STAMPS)/views.*))

.PHONY: cts route eco close finish views

cts: $(STAMPS)/cts.$(cts_digest)
$(STAMPS)/cts.$(cts_digest): | $(STAMPS)/detail.$(detail_digest)
	$(call run,cts,$(OPENROAD) flow/cts.tcl,$(cts_digest))
	grep -h "^cts " $(OUT)/logs/cts.log

route: $(STAMPS)/route.$(route_digest)
$(STAMPS)/route.$(route_digest): | $(STAMPS)/cts.$(cts_digest)
	$(call run,route,$(OPENROAD) flow/route.tcl,$(route_digest))
	grep -h "^global func \|^route " $(OUT)/logs/route.log

# repair on the extracted parasitics of the route, and an incremental route
eco: $(STAMPS)/eco.$(eco_digest)
$(STAMPS)/eco.$(eco_digest): | $(STAMPS)/route.$(route_digest)
	$(call run,eco,$(OPENROAD) flow/eco.tcl,$(eco_digest))
	grep -h "^eco " $(OUT)/logs/eco.log

# nets that the repair round's route left near a limit, buffered and routed again
close: $(STAMPS)/close.$(close_digest)
$(STAMPS)/close.$(close_digest): | $(STAMPS)/eco.$(eco_digest)
	$(call run,close,$(OPENROAD) flow/close.tcl,$(close_digest))
	grep -h "^close" $(OUT)/logs/close.log

finish: $(STAMPS)/finish.$(finish_digest)
$(STAMPS)/finish.$(finish_digest): | $(STAMPS)/close.$(close_digest)
	$(call run,finish,$(OPENROAD) flow/finish.tcl,$(finish_digest))

# one session a corner, so that no view mixes corners
views: $(STAMPS)/views.$(views_digest)
$(STAMPS)/views.$(views_digest): | $(STAMPS)/finish.$(finish_digest)
	$(call run,views,(for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done),$(views_digest))
