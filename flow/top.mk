# ============================================================================
# top.mk  Top-level build of hati_svt around the hardened partitions
# ============================================================================

.SECONDEXPANSION:
.PHONY: synth-top floorplan-top grid-top place-top htree-top cts-top route-top fill-top eco-top \
        taps-top bumps-top gds-top views-top top early-top signoff-top clean-top FORCE

TOP          := hati_svt
TOP_B        ?= build/$(TOP)
TOP_STAMPS   := $(TOP_B)/stamps
TOP_DIR      := flow/top
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc
TOP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Partition hand-off: abstract, timing views by corner and layout
PART_VIEWS   ?= build/svt_part/views
PART_GDS     ?= build/svt_part/svt_part.gds
PART_FILES    = $(PART_VIEWS)/svt_part.lef $(foreach corner,slow fast typical,$(PART_VIEWS)/svt_part_$(corner).lib)

# Mean insertion inside a partition at the slow corner, in ps: the mean of
# the min and max clock tree paths of the slow view at a 20 ps tap slew.
PART_INSERTION ?= 228

TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_B) DESIGN_DIR=$(TOP_DIR) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) \
          PART_VIEWS=$(PART_VIEWS) PART_INSERTION=$(PART_INSERTION)

# ---------------------------------------------------------------- content stamps

$(TOP_STAMPS)/%.sha: $$(TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(TOP_INPUTS_$*)); echo '$(SETTINGS_WORDS) $(PART_INSERTION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of top $* changed"; fi

FORCE:

TOP_COMMON := flow/setup.tcl $(TOP_DIR)/setup.tcl $(TOP_SDC_FUNC) $(PART_FILES) $(TOP_B)/svt_part.lef $(wildcard tools/hooks/*.tcl)

# ---------------------------------------------------------------- partition abstract

# A copy of the abstract with the drawn metal along the edge pins, their
# stubs joined to them (the views stage writes both abstracts)
$(TOP_B)/svt_part.lef: $(PART_VIEWS)/svt_part.lef $(PART_VIEWS)/svt_part_exact.lef $(TOP_DIR)/part_lef.py
	@mkdir -p $(@D)
	python3 $(TOP_DIR)/part_lef.py $(PART_VIEWS)/svt_part.lef $(PART_VIEWS)/svt_part_exact.lef $@

# ---------------------------------------------------------------- synthesis

# The partitions stay black boxes, timed by their slow view.
TOP_INPUTS_synth := $(TOP_RTL_FILES) tools/synth.tcl $(TOP_SDC_FUNC) $(PART_FILES)

$(TOP_B)/synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_B)/logs
	printf '%s\n' $(TOP_RTL_FILES) > $(TOP_B)/rtl_files.txt
	SYNTH_BLACKBOXES=svt_part SYNTH_MACRO_LIBS=$(PART_VIEWS)/svt_part_slow.lib SYNTH_MACRO_LEFS=$(PART_VIEWS)/svt_part.lef \
	    $(SYNTHESIZE) $(TOP) $(TOP_B) $(TOP_SDC_FUNC) $(TOP_B)/rtl_files.txt > $(TOP_B)/logs/synth.log 2>&1 \
	    || { tail -20 $(TOP_B)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TOP_B)/logs/synth.log

synth-top: $(TOP_B)/synth.v

# ---------------------------------------------------------------- layout stages

TOP_INPUTS_floorplan    := $(TOP_B)/synth.v $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pins.tcl $(TOP_COMMON)
TOP_INPUTS_grid         := $(TOP_B)/1_floorplan.def flow/power_grid.tcl $(TOP_DIR)/grid.tcl $(TOP_COMMON)
TOP_INPUTS_scan_swap    := $(TOP_B)/2_grid.def $(TOP_DIR)/scan_swap.tcl $(TOP_COMMON)
TOP_INPUTS_global_place := $(TOP_B)/3_scan_swap.def $(TOP_DIR)/global_place.tcl $(TOP_COMMON)
TOP_INPUTS_scan_stitch  := $(TOP_B)/4_global_place.def $(TOP_DIR)/scan_stitch.tcl $(TOP_DIR)/checks.tcl $(TOP_COMMON) $(TOP_SDC_SHIFT)
TOP_INPUTS_place        := $(TOP_B)/5_scan_stitch.def $(TOP_DIR)/place.tcl $(TOP_COMMON)
TOP_INPUTS_htree        := $(TOP_B)/6_place.def $(TOP_DIR)/htree.tcl $(TOP_COMMON)
TOP_INPUTS_clock_tree   := $(TOP_B)/7_htree.def $(TOP_DIR)/clock_tree.tcl $(TOP_DIR)/arrival.tcl $(TOP_COMMON)
TOP_INPUTS_route        := $(TOP_B)/8_clock_tree.def $(TOP_DIR)/route.tcl $(TOP_COMMON)
TOP_INPUTS_fill         := $(TOP_B)/9_route.def $(TOP_DIR)/fill.tcl $(TOP_COMMON)

define top_stage
$(TOP_B)/$(1).def: $(TOP_STAMPS)/$(2).sha
	@mkdir -p $(TOP_B)/logs
	$(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/$(1).log $(3) > /dev/null || { tail -30 $(TOP_B)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_DIR)/floorplan.tcl))
$(eval $(call top_stage,2_grid,grid,flow/power_grid.tcl))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_DIR)/scan_swap.tcl))
$(eval $(call top_stage,4_global_place,global_place,$(TOP_DIR)/global_place.tcl))
$(eval $(call top_stage,5_scan_stitch,scan_stitch,$(TOP_DIR)/scan_stitch.tcl))
$(eval $(call top_stage,6_place,place,$(TOP_DIR)/place.tcl))
$(eval $(call top_stage,7_htree,htree,$(TOP_DIR)/htree.tcl))
$(eval $(call top_stage,8_clock_tree,clock_tree,$(TOP_DIR)/clock_tree.tcl))
$(eval $(call top_stage,9_route,route,$(TOP_DIR)/route.tcl))
$(eval $(call top_stage,10_fill,fill,$(TOP_DIR)/fill.tcl))

floorplan-top: $(TOP_B)/1_floorplan.def
grid-top:      $(TOP_B)/2_grid.def
place-top:     $(TOP_B)/6_place.def
htree-top:     $(TOP_B)/7_htree.def
cts-top:       $(TOP_B)/8_clock_tree.def
route-top:     $(TOP_B)/9_route.def
fill-top:      $(TOP_B)/10_fill.def

# ---------------------------------------------------------------- ECO

# The last setup misses are repaired on the routed database by sizing, in a
# session with the slow corner alone.
TOP_INPUTS_eco := $(TOP_B)/10_fill.def $(TOP_DIR)/eco.tcl $(TOP_COMMON)

$(TOP_B)/11_eco.def: $(TOP_STAMPS)/eco.sha
	@mkdir -p $(TOP_B)/logs
	CORNERS=slow $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/11_eco.log $(TOP_DIR)/eco.tcl > /dev/null || { tail -30 $(TOP_B)/logs/11_eco.log; exit 1; }

# Functional hold with both corners, so that setup at the slow one holds
TOP_INPUTS_eco_hold := $(TOP_B)/11_eco.def $(TOP_DIR)/eco_hold.tcl $(TOP_COMMON)

$(TOP_B)/11_eco_hold.def: $(TOP_STAMPS)/eco_hold.sha
	@mkdir -p $(TOP_B)/logs
	$(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/11_eco_hold.log $(TOP_DIR)/eco_hold.tcl > /dev/null || { tail -30 $(TOP_B)/logs/11_eco_hold.log; exit 1; }

# Setup at the slow corner once more, with the hold buffers kept
TOP_INPUTS_eco_setup := $(TOP_B)/11_eco_hold.def $(TOP_DIR)/eco_setup.tcl $(TOP_COMMON)

$(TOP_B)/12_eco_setup.def: $(TOP_STAMPS)/eco_setup.sha
	@mkdir -p $(TOP_B)/logs
	CORNERS=slow $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/12_eco_setup.log $(TOP_DIR)/eco_setup.tcl > /dev/null || { tail -30 $(TOP_B)/logs/12_eco_setup.log; exit 1; }

# Hold in shift mode at the fast corner, in a session of its own, last
TOP_INPUTS_eco_shift := $(TOP_B)/12_eco_setup.def $(TOP_DIR)/eco_shift.tcl $(TOP_SDC_SHIFT) $(TOP_COMMON)

$(TOP_B)/13_eco_shift.def: $(TOP_STAMPS)/eco_shift.sha
	@mkdir -p $(TOP_B)/logs
	CORNERS=fast $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/13_eco_shift.log $(TOP_DIR)/eco_shift.tcl > /dev/null || { tail -30 $(TOP_B)/logs/13_eco_shift.log; exit 1; }

eco-top: $(TOP_B)/13_eco_shift.def

# ---------------------------------------------------------------- bumps

# Feed points of the bump mesh, in the form of the sign-off's power sources
TOP_INPUTS_bumps := $(TOP_B)/2_grid.def $(TOP_DIR)/bumps.tcl $(TOP_COMMON)

$(TOP_B)/reports/power_sources.toml: $(TOP_STAMPS)/bumps.sha
	$(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/bumps.log $(TOP_DIR)/bumps.tcl > /dev/null || { tail -20 $(TOP_B)/logs/bumps.log; exit 1; }

bumps-top: $(TOP_B)/reports/power_sources.toml

# ---------------------------------------------------------------- tap arrivals

# One session a corner, after the clock tree and again after fill
TAP_STAGE ?= 13_eco_shift
TOP_INPUTS_taps = $(TOP_B)/$(TAP_STAGE).def $(TOP_DIR)/tap_report.tcl $(TOP_DIR)/arrival.tcl $(TOP_COMMON)

$(TOP_B)/reports/tap_arrival_slow.txt: $(TOP_STAMPS)/taps.sha
	$(foreach corner,slow fast,CORNERS=$(corner) TAP_STAGE=$(TAP_STAGE) $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/taps_$(corner).log \
	    $(TOP_DIR)/tap_report.tcl > /dev/null || { tail -20 $(TOP_B)/logs/taps_$(corner).log; exit 1; };)

taps-top: $(TOP_B)/reports/tap_arrival_slow.txt

# ---------------------------------------------------------------- GDS

TOP_INPUTS_gds := $(TOP_B)/13_eco_shift.def $(TOP_DIR)/gds.py $(TOP_B)/svt_part.lef $(PART_GDS)

$(TOP_B)/$(TOP).gds: $(TOP_STAMPS)/gds.sha
	$(PINNED) klayout -zz -rd def=$(TOP_B)/13_eco_shift.def -rd out=$@ -rd design=$(TOP) \
	    -rd part_lef=$(TOP_B)/svt_part.lef -rd part_gds=$(PART_GDS) -r $(TOP_DIR)/gds.py \
	    > $(TOP_B)/logs/gds.log 2>&1 || { tail -20 $(TOP_B)/logs/gds.log; exit 1; }

gds-top: $(TOP_B)/$(TOP).gds

# ---------------------------------------------------------------- views

# The top's hand-off views, one session a corner, from the final stage:
# abstract, timing model and parasitics by corner, netlist
TOP_VIEW_STAGE := 13_eco_shift
TOP_VIEW_CORNERS := slow fast typical
TOP_INPUTS_views := $(TOP_B)/$(TOP_VIEW_STAGE).def $(TOP_DIR)/views.tcl $(TOP_COMMON)

$(TOP_B)/views/$(TOP).lef: $(TOP_STAMPS)/views.sha
	@mkdir -p $(TOP_B)/views $(TOP_B)/logs
	$(foreach corner,$(TOP_VIEW_CORNERS),CORNERS=$(corner) VIEW_STAGE=$(TOP_VIEW_STAGE) $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/views_$(corner).log \
	    $(TOP_DIR)/views.tcl > /dev/null || { tail -20 $(TOP_B)/logs/views_$(corner).log; exit 1; };)

views-top: $(TOP_B)/views/$(TOP).lef

# ---------------------------------------------------------------- all

top: eco-top taps-top bumps-top gds-top views-top

# Constraints and taps on the placed top, before the tree
early-top: $(TOP_B)/6_place.def
	signoff run signoff/$(TOP).toml --early $(TOP_B)/6_place.def --out build/signoff/early_top

signoff-top: top
	signoff run signoff/$(TOP).toml

clean-top:
	rm -rf $(TOP_B)
