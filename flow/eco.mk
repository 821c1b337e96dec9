# ============================================================================
# eco.mk  Release 1.1 partition ECO on the 1.0 layout
# ============================================================================

# Release 1.1 added the group bound to the partition by an ECO on the
# signed layout of release 1.0. The partition is laid out from its RTL
# (make part), and the Makefile does not include this file. It ran in the tree of
# commit b74a27e, with flow/svt_part/eco.tcl, tools/hooks/eco_*.tcl,
# constraints/part_group_bound.sdc, scripts/abstract_cover.py and
# flow/picture_eco.tcl, and names variables that the Makefile of that
# commit set.

.PHONY: synth-eco unit-eco eco-part gds-eco views-eco release-1.0-part release-1.0-top check-release-1.0 check-eco-abstract

# ECO_B, ECO_STAGE and PV are set in the Makefile.
ECO_UNIT    := part_group_bound

# Release 1.0 as signed (run 021): the layouts that release 1.1 starts from
RELEASE_1_0_PART := 64fb9d9bf79fea2cee655402fba7312a3263a0392b65f147e86a08c705277071
RELEASE_1_0_TOP  := 0ca3203f53af6ea042b95e18d2aa9b2b472bcadb7fb18e47c5efea675f4867f3

# ---------------------------------------------------------------- synthesis

# The whole partition from the 1.1 RTL, the reference of the equivalence
# checks, and the new unit alone, whose cells the ECO takes
INPUTS_eco_synth := $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)

$(ECO_B)/synth.v: $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_B)/logs
	printf '%s\n' $(RTL_FILES) > $(ECO_B)/rtl_files.txt
	$(SYNTHESIZE) $(DESIGN) $(ECO_B) $(SDC_FUNC) $(ECO_B)/rtl_files.txt > $(ECO_B)/logs/synth.log 2>&1 || { tail -20 $(ECO_B)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_B)/logs/synth.log

INPUTS_eco_unit := $(RTL_DIR)/$(ECO_UNIT).sv tools/synth.tcl constraints/$(ECO_UNIT).sdc

$(ECO_B)/unit/synth.v: $(STAMPS)/eco_unit.sha
	@mkdir -p $(ECO_B)/unit/logs
	printf '%s\n' $(RTL_DIR)/$(ECO_UNIT).sv > $(ECO_B)/unit/rtl_files.txt
	$(SYNTHESIZE) $(ECO_UNIT) $(ECO_B)/unit constraints/$(ECO_UNIT).sdc $(ECO_B)/unit/rtl_files.txt > $(ECO_B)/unit/logs/synth.log 2>&1 \
	    || { tail -20 $(ECO_B)/unit/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_B)/unit/logs/synth.log

synth-eco: $(ECO_B)/synth.v
unit-eco:  $(ECO_B)/unit/synth.v

# ---------------------------------------------------------------- ECO stage

# One stage on the routed and filled 1.0 database: the unit's cells and
# their scan links, placement of the new cells alone, ECO routing, fill
# and extraction.
ECO_ENV := BUILD_DIR=$(ECO_B) BASE_DIR=$(B) ECO_UNIT_NETLIST=$(ECO_B)/unit/synth.v
INPUTS_eco := $(B)/9_fill.def $(ECO_B)/unit/synth.v $(DESIGN_DIR)/eco.tcl $(wildcard tools/hooks/eco_*.tcl) $(LAYOUT_COMMON)

$(ECO_B)/$(ECO_STAGE).def: $(STAMPS)/eco.sha
	@mkdir -p $(ECO_B)/logs
	$(ECO_ENV) $(LAYOUT) $(ECO_B)/logs/$(ECO_STAGE).log $(DESIGN_DIR)/eco.tcl > /dev/null || { tail -30 $(ECO_B)/logs/$(ECO_STAGE).log; exit 1; }

# ---------------------------------------------------------------- GDS and views

INPUTS_eco_gds := $(ECO_B)/$(ECO_STAGE).def flow/gds.py

$(ECO_B)/$(DESIGN).gds: $(STAMPS)/eco_gds.sha
	$(PINNED) klayout -zz -rd def_file=$(ECO_B)/$(ECO_STAGE).def -rd out=$@ -rd design=$(DESIGN) -r flow/gds.py > $(ECO_B)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_B)/logs/gds.log; exit 1; }

INPUTS_eco_views := $(ECO_B)/$(ECO_STAGE).def flow/views.tcl $(LAYOUT_COMMON)

$(PV)/$(DESIGN).lef: $(STAMPS)/eco_views.sha
	@mkdir -p $(PV)
	$(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) VIEW_STAGE=$(ECO_STAGE) BUILD_DIR=$(ECO_B) $(LAYOUT) $(ECO_B)/logs/views_$(corner).log flow/views.tcl > /dev/null \
	    || { tail -20 $(ECO_B)/logs/views_$(corner).log; exit 1; };)

$(PV)/$(DESIGN)_exact.lef $(PV)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(PV)/$(DESIGN)_$(corner).lib): $(PV)/$(DESIGN).lef

gds-eco:   $(ECO_B)/$(DESIGN).gds
views-eco: $(PV)/$(DESIGN).lef

eco-part: synth-eco gds-eco views-eco

# ---------------------------------------------------------------- checks

# The layouts that release 1.1 starts from are those signed in release 1.0.
# Each is copied as the start of the sign-off's frozen check only if it
# has the checksum of the signed one.
RELEASE_1_0_DIR := build/release-1.0

define release_copy
	@mkdir -p $(RELEASE_1_0_DIR)
	@if [ "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$(2)" ]; then cp $(1) $(3); echo "release 1.0: $(1) as signed"; \
	else echo "release 1.0: $(1) differs from the signed layout"; rm -f $(3); exit 1; fi
endef

release-1.0-part: $(B)/9_fill.def
	$(call release_copy,$(B)/9_fill.def,$(RELEASE_1_0_PART),$(RELEASE_1_0_DIR)/svt_part.def)

release-1.0-top: $(TOP_B)/13_eco_shift.def
	$(call release_copy,$(TOP_B)/13_eco_shift.def,$(RELEASE_1_0_TOP),$(RELEASE_1_0_DIR)/hati_svt.def)

check-release-1.0: release-1.0-part release-1.0-top

# The checks below need a Python with the KLayout module.
PYTHON_EXE ?= python3

# The ECO keeps the partition's size and pins. Its new wires change the
# abstract's obstructions inside the partition, so no wire of the top,
# which keeps its 1.0 layout, may pass near them at any placement.
check-eco-abstract: $(PV)/$(DESIGN).lef
	$(PYTHON_EXE) scripts/abstract_cover.py $(B)/views/$(DESIGN).lef $(PV)/$(DESIGN).lef $(PV)/$(DESIGN)_exact.lef \
	    $(TOP_B)/13_eco_shift.def
