HANDOFF_BASE ?= $(OUT)
HANDOFF_FLIGHT ?= build/flight
HANDOFF_FLIGHT_B ?= build/flight_b
HANDOFF_OUT ?= build/handoff

handoff_db_base = $(HANDOFF_BASE)
handoff_db_flight = $(HANDOFF_FLIGHT)
handoff_db_flight_b = $(HANDOFF_FLIGHT_B)
handoff_constraints_base = constraints
handoff_constraints_flight = constraints/flight
handoff_constraints_flight_b = constraints/flight

# The written constraints depend on the helper that the environment file
# sources, so a new release of it writes them again.
handoff_helper = $(shell sed -n 's/^source \(\/[^ ]*\)$$/\1/p' constraints/fncc_environment.sdc)
handoff_sdc = $(sort $(wildcard constraints/*.sdc $(handoff_constraints_$(1))/*.sdc)) $(handoff_helper)
handoff_inputs = flow/views.tcl flow/config.tcl $(handoff_db_$(1))/final.odb $(handoff_db_$(1))/final.v \
	$(call handoff_sdc,$(1))
handoff_env = FLOW_OUT=$(HANDOFF_OUT)/$(1) FLOW_DB=$(handoff_db_$(1)) FLOW_CONSTRAINTS=$(handoff_constraints_$(1))
handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/views/,$(2))
handoff_corner = fncc_$(1).lib fncc_$(1).spef $(foreach mode,$(MODES),fncc_$(mode)_$(1).sdc)
handoff_views = $(call handoff_files,$(1),fncc.gds fncc.lef fncc.v $(foreach corner,$(CORNERS),$(call handoff_corner,$(corner))))

# A step runs again when the content of its inputs changes or an output is
# missing. The digest is taken when the step is reached, so that other
# targets do not read the databases.
handoff_step = out=$(HANDOFF_OUT)/$(1) && mkdir -p $$out/stamps $$out/logs $$out/views && \
	ls $(3) > /dev/null && digest=$$(cat $(3) | sha256sum | cut -c1-64) && \
	if [ -e $$out/stamps/$(2).$$digest ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1) $(2) is up to date"; \
	else \
	  rm -f $$out/stamps/$(2).* && \
	  { $(5) > $$out/logs/$(2).log 2>&1 || { tail -n 30 $$out/logs/$(2).log; false; }; } && \
	  touch $$out/stamps/$(2).$$digest; \
	fi

# one session a corner, one after the other
define handoff_rules
.PHONY: handoff-$(1)-slow handoff-$(1)-typ handoff-$(1)-fast handoff-$(1)-gds handoff-$(1)-check

handoff-$(1)-slow:
	$$(call handoff_step,$(1),slow,$$(call handoff_inputs,$(1)),$$(call handoff_files,$(1),$$(call handoff_corner,slow)),\
	  $$(call handoff_env,$(1)) CORNER=slow $$(OPENROAD) flow/views.tcl)

handoff-$(1)-typ: handoff-$(1)-slow
	$$(call handoff_step,$(1),typ,$$(call handoff_inputs,$(1)),\
	  $$(call handoff_files,$(1),$$(call handoff_corner,typ) fncc.v fncc.lef),\
	  $$(call handoff_env,$(1)) CORNER=typ $$(OPENROAD) flow/views.tcl)

handoff-$(1)-fast: handoff-$(1)-typ
	$$(call handoff_step,$(1),fast,$$(call handoff_inputs,$(1)),$$(call handoff_files,$(1),$$(call handoff_corner,fast)),\
	  $$(call handoff_env,$(1)) CORNER=fast $$(OPENROAD) flow/views.tcl)

handoff-$(1)-gds:
	$$(call handoff_step,$(1),gds,$$(handoff_db_$(1))/final.gds,$$(call handoff_files,$(1),fncc.gds),\
	  cp $$(handoff_db_$(1))/final.gds $$(call handoff_files,$(1),fncc.gds))

handoff-$(1)-check: handoff-$(1)-fast handoff-$(1)-gds
	$$(call handoff_step,$(1),check,flow/handoff_check.tcl flow/handoff_ties.tcl flow/config.tcl $$(handoff_db_$(1))/final.odb $$(call handoff_sdc,$(1)) \
	  $$(call handoff_views,$(1)),,$$(call handoff_env,$(1)) $$(OPENROAD) flow/handoff_check.tcl)
	grep -h "^PASS\|^FAIL\|^handoff_check" $(HANDOFF_OUT)/$(1)/logs/check.log
endef

$(foreach name,base flight flight_b,$(eval $(call handoff_rules,$(name))))

.PHONY: handoff handoff-flight handoff-flight-b
handoff: handoff-base-check
handoff-flight: handoff-flight-check
handoff-flight-b: handoff-flight_b-check

# the base from the flow's own folder comes after its finish stage
ifeq ($(HANDOFF_BASE),$(OUT))
handoff-base-slow handoff-base-gds: | finish
endif

# The flight from its own folder comes after its ECO, when flow/flight.mk is
# included before this file.
ifeq ($(HANDOFF_FLIGHT),$(FLIGHT_OUT))
handoff-flight-slow handoff-flight-gds: | flight
endif
