CORNERS := slow typ fast

cts_digest := $(call digest,flow/cts.tcl flow/repair_setup.tcl,$(detail_digest))
route_digest := $(call digest,flow/route.tcl flow/repair_setup.tcl,$(cts_digest))
finish_digest := $(call digest,flow/finish.tcl,$(route_digest))
views_digest := $(call digest,flow/views.tcl,$(finish_digest))

$(foreach stage,cts route,$(if $(wildcard $(OUT)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))
$(if $(wildcard $(OUT)/final.gds),,$(shell rm -f $(STAMPS)/finish.*))
$(if $(wildcard $(OUT)/views/fncc.lef),,$(shell rm -f $(STAMPS)/views.*))

.PHONY: cts route finish views

cts: $(STAMPS)/cts.$(cts_digest)
$(STAMPS)/cts.$(cts_digest): | $(STAMPS)/detail.$(detail_digest)
	$(call run,cts,$(OPENROAD) flow/cts.tcl,$(cts_digest))
	grep -h "^cts " $(OUT)/logs/cts.log

route: $(STAMPS)/route.$(route_digest)
$(STAMPS)/route.$(route_digest): | $(STAMPS)/cts.$(cts_digest)
	$(call run,route,$(OPENROAD) flow/route.tcl,$(route_digest))
	grep -h "^global func \|^route " $(OUT)/logs/route.log

finish: $(STAMPS)/finish.$(finish_digest)
$(STAMPS)/finish.$(finish_digest): | $(STAMPS)/route.$(route_digest)
	$(call run,finish,$(OPENROAD) flow/finish.tcl,$(finish_digest))

# one session a corner, so that no view mixes corners
views: $(STAMPS)/views.$(views_digest)
$(STAMPS)/views.$(views_digest): | $(STAMPS)/finish.$(finish_digest)
	$(call run,views,(for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done),$(views_digest))
