# ============================================================================
# top.mk  Top-level build of hati_svt around the hardened partitions
# ============================================================================

.SECONDEXPANSION:
.PHONY: synth-top floorplan-top grid-top place-top htree-top cts-top route-top \
        taps-top bumps-top gds-top top signoff-top clean-top FORCE

TOP          := hati_svt
TOP_B        ?= build/$(TOP)
TOP_STAMPS   := $(TOP_B)/stamps
TOP_DIR      := flow/top
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc

# Partition hand-off: abstract, timing views by corner and layout
PART_VIEWS   ?= build/svt_part/views
PART_GDS     ?= build/svt_part/svt_part.gds
PART_FILES    = $(PART_VIEWS)/svt_part.lef $(foreach corner,slow fast typical,$(PART_VIEWS)/svt_part_$(corner).lib)

# Mean insertion inside a partition at the slow corner, in ps
PART_INSERTION ?= 250

TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_B) DESIGN_DIR=$(TOP_DIR) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) \
          PART_VIEWS=$(PART_VIEWS) PART_INSERTION=$(PART_INSERTION)

# ---------------------------------------------------------------- content stamps

$(TOP_STAMPS)/%.sha: $$(TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(TOP_INPUTS_$*)); echo '$(SETTINGS_WORDS) $(PART_INSERTION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of top $* changed"; fi

FORCE:

TOP_COMMON := flow/setup.tcl $(TOP_DIR)/setup.tcl $(TOP_SDC_FUNC) $(PART_FILES)

# ---------------------------------------------------------------- synthesis

# The partitions stay black boxes, timed by their slow view.
TOP_INPUTS_synth := $(RTL_FILES) tools/synth.tcl $(TOP_SDC_FUNC) $(PART_FILES)

$(TOP_B)/synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_B)/logs
	printf '%s\n' $(RTL_FILES) > $(TOP_B)/rtl_files.txt
	SYNTH_BLACKBOXES=svt_part SYNTH_MACRO_LIBS=$(PART_VIEWS)/svt_part_slow.lib SYNTH_MACRO_LEFS=$(PART_VIEWS)/svt_part.lef \
	    $(SYNTHESIZE) $(TOP) $(TOP_B) $(TOP_SDC_FUNC) $(TOP_B)/rtl_files.txt > $(TOP_B)/logs/synth.log 2>&1 \
	    || { tail -20 $(TOP_B)/logs/synth.log; exit 1; }

synth-top: $(TOP_B)/synth.v

# ---------------------------------------------------------------- layout stages

TOP_INPUTS_floorplan  := $(TOP_B)/synth.v $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pins.tcl $(TOP_COMMON)
TOP_INPUTS_grid       := $(TOP_B)/1_floorplan.def flow/power_grid.tcl $(TOP_DIR)/grid.tcl $(TOP_COMMON)
TOP_INPUTS_place      := $(TOP_B)/2_grid.def $(TOP_DIR)/place.tcl $(TOP_COMMON)
TOP_INPUTS_htree      := $(TOP_B)/3_place.def $(TOP_DIR)/htree.tcl $(TOP_COMMON)
TOP_INPUTS_clock_tree := $(TOP_B)/4_htree.def $(TOP_DIR)/clock_tree.tcl $(TOP_DIR)/arrival.tcl $(TOP_COMMON)
TOP_INPUTS_route      := $(TOP_B)/5_clock_tree.def $(TOP_DIR)/route.tcl $(TOP_COMMON)

define top_stage
$(TOP_B)/$(1).def: $(TOP_STAMPS)/$(2).sha
	@mkdir -p $(TOP_B)/logs
	$(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/$(1).log $(3) > /dev/null || { tail -30 $(TOP_B)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_DIR)/floorplan.tcl))
$(eval $(call top_stage,2_grid,grid,flow/power_grid.tcl))
$(eval $(call top_stage,3_place,place,$(TOP_DIR)/place.tcl))
$(eval $(call top_stage,4_htree,htree,$(TOP_DIR)/htree.tcl))
$(eval $(call top_stage,5_clock_tree,clock_tree,$(TOP_DIR)/clock_tree.tcl))
$(eval $(call top_stage,6_route,route,$(TOP_DIR)/route.tcl))

floorplan-top: $(TOP_B)/1_floorplan.def
grid-top:      $(TOP_B)/2_grid.def
place-top:     $(TOP_B)/3_place.def
htree-top:     $(TOP_B)/4_htree.def
cts-top:       $(TOP_B)/5_clock_tree.def
route-top:     $(TOP_B)/6_route.def

# ---------------------------------------------------------------- bumps

# Feed points of the bump mesh, in the form of the sign-off's power sources
TOP_INPUTS_bumps := $(TOP_B)/2_grid.def $(TOP_DIR)/bumps.tcl $(TOP_COMMON)

$(TOP_B)/reports/power_sources.toml: $(TOP_STAMPS)/bumps.sha
	$(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/bumps.log $(TOP_DIR)/bumps.tcl > /dev/null || { tail -20 $(TOP_B)/logs/bumps.log; exit 1; }

bumps-top: $(TOP_B)/reports/power_sources.toml

# ---------------------------------------------------------------- tap arrivals

# One session a corner, after the clock tree and again after routing
TAP_STAGE ?= 6_route
TOP_INPUTS_taps = $(TOP_B)/$(TAP_STAGE).def $(TOP_DIR)/tap_report.tcl $(TOP_DIR)/arrival.tcl $(TOP_COMMON)

$(TOP_B)/reports/tap_arrival_slow.txt: $(TOP_STAMPS)/taps.sha
	$(foreach corner,slow fast,CORNERS=$(corner) TAP_STAGE=$(TAP_STAGE) $(TOP_ENV) $(LAYOUT) $(TOP_B)/logs/taps_$(corner).log \
	    $(TOP_DIR)/tap_report.tcl > /dev/null || { tail -20 $(TOP_B)/logs/taps_$(corner).log; exit 1; };)

taps-top: $(TOP_B)/reports/tap_arrival_slow.txt

# ---------------------------------------------------------------- GDS

TOP_INPUTS_gds := $(TOP_B)/6_route.def $(TOP_DIR)/gds.py $(PART_VIEWS)/svt_part.lef $(PART_GDS)

$(TOP_B)/$(TOP).gds: $(TOP_STAMPS)/gds.sha
	klayout -zz -rd def=$(TOP_B)/6_route.def -rd out=$@ -rd design=$(TOP) \
	    -rd part_lef=$(PART_VIEWS)/svt_part.lef -rd part_gds=$(PART_GDS) -r $(TOP_DIR)/gds.py \
	    > $(TOP_B)/logs/gds.log 2>&1 || { tail -20 $(TOP_B)/logs/gds.log; exit 1; }

gds-top: $(TOP_B)/$(TOP).gds

# ---------------------------------------------------------------- all

top: route-top taps-top bumps-top gds-top

signoff-top: top
	signoff run signoff/$(TOP).toml

clean-top:
	rm -rf $(TOP_B)
