# ==============================================================================
# backend.mk
# Clock tree, routing, final database, GDS and views
# ==============================================================================

# Included by the top Makefile, after its stage keys and placement.

.PHONY: cts groute route eco final gds

KLAYOUT      ?= klayout
PYTHON       ?= python3
GDS_LIBS     := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/scan_chains.txt $(FLOW_SCRIPTS) flow/cts.tcl flow/scan_reorder.tcl \
              $(SDC_FUNC) $(SDC_SHIFT)

$(KEY_DIR)/cts.key: $(BUILD_DIR)/3_place.odb FORCE
	$(call stage_key,$(CTS_INPUTS))

# The functional mode first, then the shift mode in a session of its own
$(BUILD_DIR)/4_cts.odb: $(KEY_DIR)/cts.key
	@mkdir -p $(LOG_DIR)
	rm -f $@ $(BUILD_DIR)/4_cts_func.odb
	$(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log
	@test -s $(BUILD_DIR)/4_cts_func.odb && test -s $(BUILD_DIR)/scan_chains_cts.txt
	SHIFT_PASS=1 $(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts_shift.log
	@test -s $@

cts: $(BUILD_DIR)/4_cts.odb clock-report

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# One session for each mode and corner, since a second corner in the session
# gave the fast corner wrong arcs and latencies. Arguments: database,
# parasitics (none for placement estimates), report folder.
CLOCK_MODES   := func shift
CLOCK_CORNERS := slow fast typical

define clock_report
	@mkdir -p $(3) $(LOG_DIR)
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
			CLOCK_OUT=$(3)/$${mode}_$${corner}.rpt \
			$(OPENROAD) scripts/clock_report.tcl 2>&1 \
				| tee $(LOG_DIR)/$(notdir $(3))_$${mode}_$${corner}.log || exit 1; \
		done; \
	done
endef

.PHONY: clock-report check-clock

clock-report: $(BUILD_DIR)/4_cts.odb
	$(call clock_report,$<,,$(BUILD_DIR)/reports/clock_cts)

check-clock: $(BUILD_DIR)/6_final.odb
	$(call clock_report,$<,$(BUILD_DIR)/6_final.spef,$(BUILD_DIR)/reports/clock_final)

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

# Global routing with its repair, and detailed routing, each a stage of its
# own, so that detailed routing starts again from the saved global routes.
# The clock nets are also routed alone, as the reference for the clock
# nets of the full global route (flow/route.tcl).
GROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb $(FLOW_SCRIPTS) flow/route.tcl flow/route_common.tcl $(SDC_FUNC)
ROUTE_INPUTS  := $(BUILD_DIR)/5_route_global.odb $(FLOW_SCRIPTS) flow/droute.tcl flow/route_common.tcl $(SDC_FUNC)

$(KEY_DIR)/groute.key: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stage_key,$(GROUTE_INPUTS))

$(BUILD_DIR)/5_route_global.odb: $(KEY_DIR)/groute.key
	@mkdir -p $(LOG_DIR)
	rm -f $@
	$(TIME) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route_global.log
	@test -s $@

# Detailed routing, in one call of the router (flow/droute.tcl)
$(KEY_DIR)/route.key: $(BUILD_DIR)/5_route_global.odb FORCE
	$(call stage_key,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_route.odb: $(KEY_DIR)/route.key
	@mkdir -p $(LOG_DIR)
	rm -f $@
	DROUTE_LOG=$(LOG_DIR)/5_route.log $(TIME) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOG_DIR)/5_route.log
	@test -s $@

groute: $(BUILD_DIR)/5_route_global.odb
route: $(BUILD_DIR)/5_route.odb

# ------------------------------------------------------------------------------
# Hold repair and violation clean-up on the routed database
# ------------------------------------------------------------------------------

# Threshold-voltage swaps first (flow/eco_swap.tcl), which leave every wire
# in place, then buffers for what swaps could not mend, and after the
# reroute swaps again in both modes, since detailed routing also reroutes
# clock nets and moved hold at FF by up to 19 ps (R11), last with the fast
# corner alone, as sign-off times hold. The functional mode
# first, where setup is tight, then the shift mode, each
# in a session of its own on extracted parasitics. The first session repairs
# slew, capacitance, setup and hold, places its cells and routes them
# globally; the second repairs the hold of its own
# mode, moves the cells at a short to a supply, and detail-routes every
# changed net and the router's violating nets once, since one ECO pass of
# the router costs about as much as a late full pass (R09). A route session
# with nothing to repair keeps the database as it is. The second session
# writes the SPEF of its database.
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/reports/5_route_drc.rpt $(FLOW_SCRIPTS) flow/eco.tcl \
              flow/eco_swap.tcl flow/extract.tcl flow/rc.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(KEY_DIR)/eco.key: $(BUILD_DIR)/5_route.odb FORCE
	$(call stage_key,$(ECO_INPUTS))

$(BUILD_DIR)/5_eco.odb: $(KEY_DIR)/eco.key
	@mkdir -p $(LOG_DIR)
	rm -f $@ $(BUILD_DIR)/5_eco_func.odb $(BUILD_DIR)/5_eco_nets.txt $(BUILD_DIR)/5_route.spef \
		$(BUILD_DIR)/5_swap_func.odb $(BUILD_DIR)/5_eco_route.odb $(BUILD_DIR)/5_eco_swap_func.odb \
		$(BUILD_DIR)/5_eco_swap_shift.odb $(BUILD_DIR)/5_eco_swap_fast_func.odb
	EXTRACT_INPUT=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_route.spef \
		$(TIME) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_route_extract.log
	@test -s $(BUILD_DIR)/5_route.spef
	SWAP_MODE=func SWAP_INPUT=$(BUILD_DIR)/5_route.odb SWAP_SPEF=$(BUILD_DIR)/5_route.spef \
		SWAP_OUTPUT=$(BUILD_DIR)/5_swap_func.odb \
		$(TIME) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/5_swap_func.log
	@test -s $(BUILD_DIR)/5_swap_func.odb
	ECO_STEP=repair ECO_MODE=func ECO_INPUT=$(BUILD_DIR)/5_swap_func.odb ECO_SPEF=$(BUILD_DIR)/5_route.spef \
		ECO_NETS=$(BUILD_DIR)/5_eco_nets.txt ECO_DRC=$(BUILD_DIR)/reports/5_route_drc.rpt \
		ECO_OUTPUT=$(BUILD_DIR)/5_eco_func.odb ECO_LOG=$(LOG_DIR)/5_eco_func.log \
		$(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_eco_func.log
	@test -s $(BUILD_DIR)/5_eco_func.odb && test -f $(BUILD_DIR)/5_eco_nets.txt
	ECO_STEP=route ECO_MODE=shift ECO_INPUT=$(BUILD_DIR)/5_eco_func.odb ECO_SPEF=$(BUILD_DIR)/5_route.spef \
		ECO_NETS=$(BUILD_DIR)/5_eco_nets.txt ECO_DRC=$(BUILD_DIR)/reports/5_route_drc.rpt \
		ECO_OUTPUT=$(BUILD_DIR)/5_eco_route.odb ECO_LOG=$(LOG_DIR)/5_eco_shift.log \
		$(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_eco_shift.log
	@test -s $(BUILD_DIR)/5_eco_route.odb && test -s $(BUILD_DIR)/5_eco_route.spef
	SWAP_MODE=func SWAP_INPUT=$(BUILD_DIR)/5_eco_route.odb SWAP_SPEF=$(BUILD_DIR)/5_eco_route.spef \
		SWAP_OUTPUT=$(BUILD_DIR)/5_eco_swap_func.odb \
		$(TIME) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/5_eco_swap_func.log
	@test -s $(BUILD_DIR)/5_eco_swap_func.odb && test -f $(BUILD_DIR)/5_eco_swap_func.protect
	SWAP_MODE=shift SWAP_INPUT=$(BUILD_DIR)/5_eco_swap_func.odb SWAP_SPEF=$(BUILD_DIR)/5_eco_route.spef \
		SWAP_OUTPUT=$(BUILD_DIR)/5_eco_swap_shift.odb SWAP_PROTECT=$(BUILD_DIR)/5_eco_swap_func.protect \
		$(TIME) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/5_eco_swap_shift.log
	@test -s $(BUILD_DIR)/5_eco_swap_shift.odb
	SWAP_FAST=1 SWAP_MODE=func SWAP_INPUT=$(BUILD_DIR)/5_eco_swap_shift.odb SWAP_SPEF=$(BUILD_DIR)/5_eco_route.spef \
		SWAP_OUTPUT=$(BUILD_DIR)/5_eco_swap_fast_func.odb SWAP_PROTECT=$(BUILD_DIR)/5_eco_swap_func.protect \
		$(TIME) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/5_eco_swap_fast_func.log
	@test -s $(BUILD_DIR)/5_eco_swap_fast_func.odb
	SWAP_FAST=1 SWAP_MODE=shift SWAP_INPUT=$(BUILD_DIR)/5_eco_swap_fast_func.odb SWAP_SPEF=$(BUILD_DIR)/5_eco_route.spef \
		SWAP_OUTPUT=$@ SWAP_PROTECT=$(BUILD_DIR)/5_eco_swap_func.protect \
		$(TIME) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/5_eco_swap_fast_shift.log
	cp $(BUILD_DIR)/5_eco_route.spef $(BUILD_DIR)/5_eco.spef
	@test -s $@ && test -s $(BUILD_DIR)/5_eco.spef

eco: $(BUILD_DIR)/5_eco.odb

# ------------------------------------------------------------------------------
# Fill, final database, netlists and parasitics
# ------------------------------------------------------------------------------

FINAL_INPUTS := $(BUILD_DIR)/5_eco.odb $(FLOW_SCRIPTS) flow/finish.tcl flow/rc.tcl $(SDC_FUNC)

$(KEY_DIR)/final.key: $(BUILD_DIR)/5_eco.odb FORCE
	$(call stage_key,$(FINAL_INPUTS))

$(BUILD_DIR)/6_final.odb: $(KEY_DIR)/final.key
	@mkdir -p $(LOG_DIR)
	rm -f $@ $(BUILD_DIR)/6_final.def
	$(TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log
	@test -s $@ && test -s $(BUILD_DIR)/6_final.def && test -s $(BUILD_DIR)/6_final.spef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Streamed from elsewhere, the vias would be lost.
$(BUILD_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ \
		--lef-files $(STREAM_LEFS) \
		--reference-dir $(BUILD_DIR)

# The fakeram macros ship no layout and stay empty cells (black boxes).
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	rm -f $@
	GDS_ALLOW_EMPTY='fakeram7_256x256' $(TIME) $(KLAYOUT) -zz \
		-rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD_DIR)/6_final.def \
		-rd in_files='$(GDS_LIBS)' \
		-rd seal_file= \
		-rd out_file=$@ \
		-rd tech_file=$(BUILD_DIR)/klayout.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log
	@test -s $@

gds: $(BUILD_DIR)/6_final.gds

final: $(BUILD_DIR)/6_final.gds views

-include flow/views.mk
