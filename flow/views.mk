# HAND-OFF VIEWS
# Built from the final database into build/views. VIEWS_DB and VIEWS_PARASITICS=placement give
# early views of a placed database, with parasitics estimated from placement at the platform's
# nominal wire values. check-views rejects those, because no corner then has sign-off's scale.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF = $(VIEWS_DIR)/tbd.spef
VIEWS_PARASITICS ?= extracted
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_CORNERS = slow typ fast
VIEWS_BOUNDARY_SDC = $(foreach mode,func shift,$(VIEWS_CORNERS:%=$(VIEWS_DIR)/tbd_$(mode)_boundary_%.sdc))

# one corner's standard cells and SRAM in each timing model
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LIBERTY_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)/lib/$(VIEWS_SRAM_NAME)_slow_1p08V_125C.lib
VIEWS_LIBERTY_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)/lib/$(VIEWS_SRAM_NAME)_typ_1p20V_25C.lib
VIEWS_LIBERTY_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)/lib/$(VIEWS_SRAM_NAME)_fast_1p32V_m55C.lib

# antenna areas of the cells at the block's pins
VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_SRAM)/lef/$(VIEWS_SRAM_NAME).lef

# an OpenROAD session logged in build/views/logs, with the log's end shown when it fails
VIEWS_RUN = mkdir -p $(VIEWS_DIR)/logs && $(2) $(VIEWS_OPENROAD) flow/views/$(1).tcl > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-boundary-sdc check-views clean-views

views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-boundary-sdc check-views

views-gds: $(VIEWS_DIR)/tbd.gds
views-lef: $(VIEWS_DIR)/tbd.lef
views-lib: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tbd_%.lib)
views-netlist: $(VIEWS_DIR)/tbd.v
views-spef: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tbd_%.spef)
views-sdc: $(VIEWS_DIR)/tbd_func.sdc $(VIEWS_DIR)/tbd_shift.sdc
views-boundary-sdc: $(VIEWS_BOUNDARY_SDC)

# the flow's GDS, with the SRAM layouts merged
$(VIEWS_DIR)/tbd.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The flow writes the final netlist without the physical-only cells (fill), as integration
# expects for timing and equivalence.
$(VIEWS_DIR)/tbd.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# plain SDC, the port budgets resolved on the final tree, in each mode
$(VIEWS_DIR)/tbd_%.sdc: constraints/tbd_%.sdc $(VIEWS_DB) flow/views/sdc.tcl
	$(call VIEWS_RUN,sdc,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBERTY="$(VIEWS_LIBERTY_slow)" VIEWS_SOURCE_SDC=$< \
		VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_OUT_SDC=$@,sdc_$*)

$(VIEWS_DIR)/tbd.lef: $(VIEWS_DB) flow/views/abstract.tcl
	$(call VIEWS_RUN,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_LEF=$@,abstract)

# PARASITICS
# The platform's rules give one nominal extraction. Each corner's SPEF is a copy of it with
# sign-off's capacitance scale for that corner in its header, made by the same procedure as
# the ECO stage's copies (flow/spef_corners.tcl), so a corner's views see the wires as
# sign-off does.
$(VIEWS_SPEF): $(VIEWS_DB) flow/views/extract.tcl
	$(call VIEWS_RUN,extract,VIEWS_DB=$(VIEWS_DB) VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@,extract)

$(VIEWS_DIR)/tbd_%.spef: $(VIEWS_SPEF) flow/spef_corners.tcl flow/views/scale_spef.tcl
	$(call VIEWS_RUN,scale_spef,VIEWS_SPEF=$< VIEWS_CORNER=$* VIEWS_CORNER_SPEF=$@,scale_spef_$*)

views_parasitics = $(if $(filter placement,$(VIEWS_PARASITICS)),placement,$(VIEWS_DIR)/tbd_$(1).spef)

# write_timing_model counts an input's driving cell into every arc, so the models are written
# under the functional constraints without it.
$(VIEWS_DIR)/model_func.sdc: constraints/tbd_func.sdc
	mkdir -p $(VIEWS_DIR)
	{ echo "# flow/views.mk: $< without set_driving_cell, for the timing models"; \
	  sed '/^set_driving_cell/d' $<; } > $@
	! grep -q "^set_driving_cell" $@

# TIMING VIEWS OF EACH CORNER
# The Liberty model, and the port delays against the block's clock ports for a top that times
# the block by that model. Each corner is written in a session of its own, with only its own
# libraries and its own SPEF loaded, because a session with several corners mixes their clock
# latencies.
define VIEWS_CORNER_RULES
$(VIEWS_DIR)/tbd_$(1).lib: $(VIEWS_DB) $(VIEWS_DIR)/model_func.sdc $(filter %.spef,$(call views_parasitics,$(1))) flow/views/timing_model.tcl
	test -n "$(VIEWS_LIBERTY_$(1))"
	$$(call VIEWS_RUN,timing_model,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBERTY="$(VIEWS_LIBERTY_$(1))" \
		VIEWS_SDC=$(VIEWS_DIR)/model_func.sdc VIEWS_PARASITICS=$(call views_parasitics,$(1)) \
		VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CORNER=$(1) VIEWS_LIB=$$@,timing_model_$(1))

$(VIEWS_DIR)/tbd_%_boundary_$(1).sdc: constraints/tbd_%.sdc $(VIEWS_DB) $(filter %.spef,$(call views_parasitics,$(1))) flow/views/boundary_sdc.tcl
	$$(call VIEWS_RUN,boundary_sdc,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBERTY="$(VIEWS_LIBERTY_$(1))" VIEWS_SOURCE_SDC=$$< \
		VIEWS_PARASITICS=$(call views_parasitics,$(1)) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CORNER=$(1) \
		VIEWS_OUT_SDC=$$@,boundary_$$*_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_CORNER_RULES,$(corner))))

# pins and directions against the RTL's top module, the area against the outline, and each
# corner's models and boundary SDC against sign-off's capacitance scale for that corner
check-views: $(VIEWS_DIR)/tbd.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tbd_%.lib) $(VIEWS_BOUNDARY_SDC)
	python3 scripts/check_views.py rtl/tbd.v flow/spef_corners.tcl $^

clean-views:
	rm -rf $(VIEWS_DIR)
