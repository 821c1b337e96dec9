# ============================================================================
# Makefile  Hati-SVT partition build, from RTL to hand-off views
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := help

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: ci signoff checks pictures check-part-bench check-fourstate check-monitors check-merge-bound check-stored-bits check-equivalence-final check-floorplan check-floorplan-placed check-cells check-scan-part check-floorplan-top check-cells-top check-scan-top check-flat check-idle-power handoff help synth-part floorplan-part place-part equivalence-part finish-part cts-part route-part \
        gds-part views-part part signoff-part clean-part tool-versions FORCE

DESIGN      := svt_part
B           ?= build/$(DESIGN)
STAMPS      := $(B)/stamps
PV          := $(B)/views
DESIGN_DIR  := flow/$(DESIGN)
SDC_FUNC    := constraints/$(DESIGN)_func.sdc
SDC_SHIFT   := constraints/$(DESIGN)_shift.sdc
RTL_DIR     ?= rtl
RTL_FILES    = $(RTL_DIR)/svt_pkg.sv $(sort $(wildcard $(RTL_DIR)/part_*.sv)) $(RTL_DIR)/svt_part.sv \
               $(RTL_DIR)/svt_sram_256x128.sv $(RTL_DIR)/svt_sram_256x64.sv $(RTL_DIR)/svt_clock_gate.sv

export DESIGN DESIGN_DIR SDC_FUNC SDC_SHIFT THREADS
export BUILD_DIR := $(B)

help:
	@echo "make synth-part         synthesis and cell counts by unit"
	@echo "make place-part         floorplan, grid, scan swap, global placement, scan stitch and checks"
	@echo "make equivalence-part   equivalence of the placed netlist with the RTL"
	@echo "make route-part         placement finish, clock tree and routing"
	@echo "make gds-part           fill and the merged GDS"
	@echo "make views-part         LEF, Liberty at each corner, netlist and SPEF for the top"
	@echo "make part               all of the above"
	@echo "make signoff-part       the sign-off run of the partition"
	@echo "make clean-part         removes $(B)"
	@echo "make top                the top to GDS and views (flow/top.mk)"
	@echo "make handoff            the hand-off views of both levels in build/handoff"
	@echo "make signoff            every level from RTL, the sign-off runs and the own checks"
	@echo "make check-monitors     gate closing and normalizer monitors in the testbench runs"
	@echo "make check-merge-bound  egress merge total bound fails on a broken round robin"
	@echo "make check-stored-bits  unread vector store bits reach no output (mutant 23)"
	@echo "make check-part-bench   the partition alone against the model, damaged copies failing"
	@echo "make check-equivalence-final  routed partition netlist against the RTL"

# ---------------------------------------------------------------- content stamps

# A stage runs again only when the content of its inputs changes: each
# stamp holds the inputs' checksums and is rewritten only when they differ.
SETTINGS_WORDS := $(SYNTH_DERATE) $(shell $(TOOL_VERSIONS))

$(STAMPS)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(INPUTS_$*)); echo '$(SETTINGS_WORDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

FORCE:

LAYOUT_COMMON := flow/setup.tcl $(SDC_FUNC)

# ---------------------------------------------------------------- synthesis

INPUTS_synth := $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)

$(B)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(B)/logs
	printf '%s\n' $(RTL_FILES) > $(B)/rtl_files.txt
	$(SYNTHESIZE) $(DESIGN) $(B) $(SDC_FUNC) $(B)/rtl_files.txt > $(B)/logs/synth.log 2>&1 || { tail -20 $(B)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(B)/logs/synth.log

synth-part: $(B)/synth.v

# ---------------------------------------------------------------- layout stages

INPUTS_floorplan    := $(B)/synth.v flow/floorplan.tcl $(DESIGN_DIR)/floorplan.tcl $(DESIGN_DIR)/pins.tcl $(LAYOUT_COMMON)
INPUTS_power_grid   := $(B)/1_floorplan.def flow/power_grid.tcl $(DESIGN_DIR)/grid.tcl $(LAYOUT_COMMON)
INPUTS_scan_swap    := $(B)/2_grid.def flow/scan_swap.tcl $(LAYOUT_COMMON)
INPUTS_global_place := $(B)/3_scan_swap.def flow/global_place.tcl flow/checks.tcl $(LAYOUT_COMMON)
INPUTS_scan_stitch  := $(B)/4_global_place.def flow/scan_stitch.tcl flow/checks.tcl $(DESIGN_DIR)/scan.tcl $(LAYOUT_COMMON)
INPUTS_place_finish := $(B)/5_scan_stitch.def flow/place_finish.tcl $(LAYOUT_COMMON)
INPUTS_clock_tree   := $(B)/6_place_finish.def flow/clock_tree.tcl $(LAYOUT_COMMON)
INPUTS_route        := $(B)/7_clock_tree.def flow/route.tcl $(LAYOUT_COMMON)
INPUTS_fill         := $(B)/8_route.def flow/fill.tcl $(LAYOUT_COMMON)

define layout_stage
$(B)/$(1).def: $(STAMPS)/$(2).sha
	@mkdir -p $(B)/logs
	$(LAYOUT) $(B)/logs/$(1).log flow/$(2).tcl > /dev/null || { tail -30 $(B)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_grid,power_grid))
$(eval $(call layout_stage,3_scan_swap,scan_swap))
$(eval $(call layout_stage,4_global_place,global_place))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch))
$(eval $(call layout_stage,6_place_finish,place_finish))
$(eval $(call layout_stage,7_clock_tree,clock_tree))
$(eval $(call layout_stage,8_route,route))
$(eval $(call layout_stage,9_fill,fill))

floorplan-part: $(B)/1_floorplan.def
place-part:     $(B)/5_scan_stitch.def
finish-part:    $(B)/6_place_finish.def
cts-part:       $(B)/7_clock_tree.def
route-part:     $(B)/8_route.def

# ---------------------------------------------------------------- equivalence

INPUTS_equivalence := $(B)/5_scan_stitch.v $(B)/synth.v $(RTL_FILES) $(EQUIVALENCE_FILES)

$(B)/equivalence/passed: $(STAMPS)/equivalence.sha
	rm -f $@
	printf '%s\n' $(RTL_FILES) > $(B)/rtl_files.txt
	$(EQUIVALENCE) $(B)/equivalence $(B)/rtl_files.txt $(B)/5_scan_stitch.v $(B)/stages > $(B)/logs/equivalence.log 2>&1 || { tail -20 $(B)/logs/equivalence.log; exit 1; }
	touch $@

$(B)/5_scan_stitch.v: $(B)/5_scan_stitch.def

equivalence-part: $(B)/equivalence/passed

# ---------------------------------------------------------------- GDS

INPUTS_gds := $(B)/9_fill.def flow/gds.py

$(B)/$(DESIGN).gds: $(STAMPS)/gds.sha
	$(PINNED) klayout -zz -rd def_file=$(B)/9_fill.def -rd out=$@ -rd design=$(DESIGN) -r flow/gds.py > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }

gds-part: $(B)/$(DESIGN).gds

# ---------------------------------------------------------------- views

VIEW_CORNERS := fast typical slow
INPUTS_views := $(B)/9_fill.def flow/views.tcl $(LAYOUT_COMMON)

$(B)/views/$(DESIGN).lef: $(STAMPS)/views.sha
	@mkdir -p $(B)/views
	$(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) $(LAYOUT) $(B)/logs/views_$(corner).log flow/views.tcl > /dev/null || { tail -20 $(B)/logs/views_$(corner).log; exit 1; };)

$(B)/views/$(DESIGN)_exact.lef: $(B)/views/$(DESIGN).lef

views-part: $(B)/views/$(DESIGN).lef

# Stand-alone constraints of each mode and corner for hand-off, one
# session each: the port budgets as numbers from the clock arrival of the
# signed layout at that corner, timed on the parasitics that the sign-off
# run extracted there
SIGNED ?= build/signoff
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_SDC_NAMES := $(foreach mode,func shift,$(foreach pair,$(HANDOFF_CORNERS),$(mode)_$(firstword $(subst :, ,$(pair)))))
HANDOFF_SDC_SESSION = $(PINNED) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl

# handoff_sdc LOG_FOLDER SPEF_FOLDER ENV: every mode at every corner
define handoff_sdc
	$(foreach mode,func shift,$(foreach pair,$(HANDOFF_CORNERS),\
	    CORNERS=$(firstword $(subst :, ,$(pair))) SDC_MODE=$(mode) HANDOFF_SPEF=$(2)/$(lastword $(subst :, ,$(pair))).spef $(3) \
	    $(HANDOFF_SDC_SESSION) > $(1)/handoff_sdc_$(mode)_$(firstword $(subst :, ,$(pair))).log 2>&1 \
	    || { tail -20 $(1)/handoff_sdc_$(mode)_$(firstword $(subst :, ,$(pair))).log; exit 1; };))
endef

INPUTS_handoff_sdc := $(PV)/$(DESIGN).lef $(PV)/$(DESIGN).v $(foreach pair,$(HANDOFF_CORNERS),$(SIGNED)/$(DESIGN)/parasitics/$(lastword $(subst :, ,$(pair))).spef) \
                      flow/handoff_sdc.tcl flow/gate_arcs.tcl $(SDC_FUNC) $(SDC_SHIFT)
PART_HANDOFF_SDC := $(foreach name,$(HANDOFF_SDC_NAMES),$(PV)/$(DESIGN)_$(name).sdc)

$(PV)/$(DESIGN)_func_slow.sdc: $(STAMPS)/handoff_sdc.sha
	$(call handoff_sdc,$(B)/logs,$(SIGNED)/$(DESIGN)/parasitics,)

$(filter-out $(PV)/$(DESIGN)_func_slow.sdc,$(PART_HANDOFF_SDC)): $(PV)/$(DESIGN)_func_slow.sdc

part: place-part equivalence-part route-part gds-part views-part

signoff-part: part
	signoff run signoff/$(DESIGN).toml

clean-part:
	rm -rf $(B)

# ---------------------------------------------------------------- top level

include flow/top.mk

# ---------------------------------------------------------------- continuous integration

# The function checks, the partition through global placement with its
# stage checks and equivalence, the early sign-off of both levels, and the
# floorplan and scan targets. The top's netlist needs the partition's
# timing views, so the partition is carried to its views first.
CI_OUT := build/signoff

ci:
	signoff run signoff/hati_svt.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci_function
	python3 model/test_model.py
	$(MAKE) check-fourstate check-merge-bound check-part-bench
	$(MAKE) place-part equivalence-part
	$(MAKE) check-floorplan
	signoff run signoff/svt_part.toml --early $(B)/5_scan_stitch.def --out $(CI_OUT)/ci_early_part
	$(MAKE) views-part synth-top
	signoff run signoff/hati_svt.toml --early $(TOP_B)/synth.v --out $(CI_OUT)/ci_early_top

# ---------------------------------------------------------------- own checks

# These read what is already built and never rebuild it, so a damaged copy
# is judged as it is.
PL := $(B)/views/svt_part.lef

check-fourstate:
	tools/check_fourstate.sh

check-monitors:
	tools/check_monitors.sh

check-merge-bound:
	tools/check_merge_bound.sh

check-stored-bits:
	scripts/check_stored_bits.sh

# The partition alone against the model, on the RTL and on damaged copies
# that must fail: one whose group bound is cut off, which must fail on its
# aborts, and the survivor 108 of the top's mutant draw, whose group count
# goes astray
PART_BENCH := build/checks/part_bench

# part_bench_damaged NAME PATCH: the bench on a patched copy of the RTL must fail
define part_bench_damaged
	rm -rf $(PART_BENCH)/$(1) && mkdir -p $(PART_BENCH)/$(1)
	cp -r rtl $(PART_BENCH)/$(1)/
	patch -d $(PART_BENCH)/$(1) -p1 < $(2) > /dev/null
	! CPUS=$(CPUS) tools/check_part_bench.sh $(PART_BENCH)/$(1)/rtl > $(PART_BENCH)/$(1).log 2>&1
endef

check-part-bench:
	@mkdir -p $(PART_BENCH)
	CPUS=$(CPUS) tools/check_part_bench.sh $(RTL_DIR)
	$(call part_bench_damaged,no_group_bound,tests/cases/no_group_bound.patch)
	grep -rq --include='*.log' 'aborts expected .*, seen' $(PART_BENCH)/checks_part_bench_no_group_bound_rtl
	$(call part_bench_damaged,mutant_top_108,tests/cases/mutant_top_108.patch)
	@echo "check-part-bench: PASS, and the copies without the group bound and with top mutant 108 fail"

# The power floor that the proof of mutant 8 assumes, from the distributor's
# group bound through the tone queue to the accumulators
FORMAL_B := $(CURDIR)/build/formal

formal-mutant-8:
	cd formal && sby -f -d $(FORMAL_B)/ingress_group_length ingress_group_length.sby
	test -e $(FORMAL_B)/ingress_group_length/PASS
	cd formal && sby -f -d $(FORMAL_B)/queue_order queue_order.sby
	test -e $(FORMAL_B)/queue_order/PASS
	cd formal && sby -f -d $(FORMAL_B)/part_power_read part_power_read.sby
	test -e $(FORMAL_B)/part_power_read/PASS
	cd formal && sby -f -d $(FORMAL_B)/strip_tone_link strip_tone_link.sby prove
	test -e $(FORMAL_B)/strip_tone_link/PASS

.PHONY: formal-mutant-8

# The facts behind the proofs of the group mutants 13 and 103, and the same
# job on a copy whose pipeline starts a tone without waiting for its h,
# which must fail
GROUP_DAMAGED := $(FORMAL_B)/group_mutants_damaged

formal-group-mutants:
	cd formal && sby -f -d $(FORMAL_B)/group_mutants group_mutants.sby
	test -e $(FORMAL_B)/group_mutants/PASS
	mkdir -p $(GROUP_DAMAGED)
	sed "s/assign start     = tone_valid \&\& !h_busy \&\&/assign start     = tone_valid \&\&/" rtl/part_mac.sv > $(GROUP_DAMAGED)/part_mac.sv
	! cmp -s rtl/part_mac.sv $(GROUP_DAMAGED)/part_mac.sv
	sed "s|^../rtl/part_mac.sv$$|$(GROUP_DAMAGED)/part_mac.sv|" formal/group_mutants.sby > $(GROUP_DAMAGED)/job.sby
	cd formal && ! sby -f -d $(GROUP_DAMAGED)/run $(GROUP_DAMAGED)/job.sby > $(GROUP_DAMAGED)/run.log 2>&1
	test -e $(GROUP_DAMAGED)/run/FAIL
	@echo "formal-group-mutants: PASS, and the damaged copy fails"

.PHONY: formal-group-mutants

check-floorplan:
	python3 scripts/check_floorplan.py partition $(B)/5_scan_stitch.def

check-floorplan-placed:
	python3 scripts/check_floorplan.py partition $(B)/6_place_finish.def --stage placed

check-cells:
	python3 scripts/check_cells.py partition $(B)/9_fill.def

check-scan-part:
	tools/check_scan.sh partition $(PV)/svt_part.v $(B)/9_fill.def

check-floorplan-top:
	python3 scripts/check_floorplan.py top build/hati_svt/5_scan_stitch.def --lef $(PL)

check-cells-top:
	python3 scripts/check_cells.py top $(TOP_B)/13_eco_shift.def --lef $(PL)

check-scan-top:
	tools/check_scan.sh top build/hati_svt/5_scan_stitch.v build/hati_svt/5_scan_stitch.def $(PV)/svt_part.v $(B)/9_fill.def $(PL)

# The delivered netlist of the routed partition against the RTL. The
# sign-off's comparison leaves the multipliers' products to random cycles.
EQUIVALENCE_FINAL := build/checks/equivalence_final
EQUIVALENCE_STAGES ?= $(B)/stages

check-equivalence-final:
	mkdir -p $(EQUIVALENCE_FINAL)
	printf '%s\n' $(RTL_FILES) > $(EQUIVALENCE_FINAL)/rtl_files.txt
	$(EQUIVALENCE) $(EQUIVALENCE_FINAL)/proof $(EQUIVALENCE_FINAL)/rtl_files.txt \
	    $${NETLIST:-$(PV)/svt_part.v} $(EQUIVALENCE_STAGES) > $(EQUIVALENCE_FINAL)/proof.log 2>&1 \
	    || { tail -5 $(EQUIVALENCE_FINAL)/proof.log; exit 1; }
	grep -h "Verdict" $(EQUIVALENCE_FINAL)/proof.log | cut -c1-120

check-flat:
	tools/check_flat_timing.sh top

check-idle-power:
	tools/check_idle_power.sh

checks: check-fourstate check-monitors check-merge-bound check-stored-bits check-part-bench check-equivalence-final check-floorplan check-floorplan-placed check-cells check-scan-part \
        check-floorplan-top check-cells-top check-scan-top check-flat check-idle-power

# ---------------------------------------------------------------- pictures

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(2) PICTURE_DEF=$(1) PICTURE_PNG=$(3) \
          PICTURE_LEFS="$(4)" openroad -no_init -exit flow/picture.tcl > /dev/null

pictures:
	$(call PICTURE,$(B)/1_floorplan.def,0.12,doc/svt_part_floorplan.png,)
	$(call PICTURE,$(B)/8_route.def,0.12,doc/svt_part_placed.png,)
	$(call PICTURE,build/hati_svt/1_floorplan.def,0.5,doc/hati_svt_floorplan.png,$(PL))
	$(call PICTURE,$(TOP_B)/13_eco_shift.def,0.5,doc/layout.png,$(PL))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_B)/13_eco_shift.def PICTURE_LEFS="$(PL)" \
	    PICTURE_STRIP=doc/strip.png PICTURE_CLOCK=doc/clock_tree.png \
	    openroad -gui -no_init -exit flow/picture_units.tcl > /dev/null

# ---------------------------------------------------------------- sign-off

# Every level from its RTL to GDS and views, each level's sign-off run,
# the project's own checks and the hand-off set, whose parasitics are the
# sign-off runs' own. A failing item stops nothing after it, so the whole
# list of misses is seen in one pass; the target fails at the end if any
# of them failed. SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) part
	status=0; \
	signoff run signoff/svt_part.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) top || status=1; \
	signoff run signoff/hati_svt.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff-sdc || status=1; \
	[ $$status -eq 0 ] || { echo "make signoff: some levels or checks failed"; exit 1; }

# ---------------------------------------------------------------- hand-off

# What chip integration takes, one folder a level, each with the commit
# that built it and a list of checksums. The top's netlist instantiates
# svt_part eight times, and each instance takes the partition's netlist
# and parasitics. The partition's folder also holds the copy of its
# abstract that the top is laid out with.
HANDOFF := build/handoff

PART_HANDOFF = $(B)/$(DESIGN).gds $(PV)/$(DESIGN).lef $(PV)/$(DESIGN).v \
               $(foreach corner,slow typical fast,$(PV)/$(DESIGN)_$(corner).lib) \
               $(PART_HANDOFF_SDC)
TOP_HANDOFF  = $(TOP_B)/$(TOP).gds $(TOP_B)/views/$(TOP).lef $(TOP_B)/views/$(TOP).v \
               $(foreach corner,slow typical fast,$(TOP_B)/views/$(TOP)_$(corner).lib) \
               $(TOP_HANDOFF_SDC) \
               $(TOP_B)/reports/tap_arrival_slow.txt $(TOP_B)/reports/tap_arrival_fast.txt \
               $(TOP_DIR)/htree.tcl $(TOP_DIR)/tap_report.tcl \
               build/checks/flat_top/placements.txt doc/integration.rst

# Figures of the own checks that go with the views, as their logs give them
FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,build/checks/flat_top/$(mode)_$(corner).log))
IDLE_LOG  := build/checks/idle_power/power.log

# The top's constraints for hand-off, as the partition's above
TOP_HANDOFF_SDC := $(foreach name,$(HANDOFF_SDC_NAMES),$(TOP_B)/views/$(TOP)_$(name).sdc)
TOP_INPUTS_handoff_sdc := $(TOP_B)/views/$(TOP).lef $(TOP_B)/views/$(TOP).v \
                          $(foreach pair,$(HANDOFF_CORNERS),$(SIGNED)/$(TOP)/parasitics/$(lastword $(subst :, ,$(pair))).spef) \
                          flow/handoff_sdc.tcl flow/gate_arcs.tcl $(TOP_SDC_SHIFT) $(TOP_COMMON)

$(TOP_B)/views/$(TOP)_func_slow.sdc: $(TOP_STAMPS)/handoff_sdc.sha
	$(call handoff_sdc,$(TOP_B)/logs,$(SIGNED)/$(TOP)/parasitics,$(TOP_ENV))

$(filter-out $(TOP_B)/views/$(TOP)_func_slow.sdc,$(TOP_HANDOFF_SDC)): $(TOP_B)/views/$(TOP)_func_slow.sdc

HANDOFF_SDC = $(PART_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
$(TOP_B)/reports/tap_arrival_fast.txt: $(TOP_B)/reports/tap_arrival_slow.txt

# gather LEVEL FILES: copies the files and the sign-off run's parasitics
# of each corner, and writes the commit and the checksums
define gather
	mkdir -p $(HANDOFF)/$(1)
	cp $(2) $(HANDOFF)/$(1)/
	for pair in $(HANDOFF_CORNERS); do \
	    cp $(SIGNED)/$(1)/parasitics/$${pair#*:}.spef $(HANDOFF)/$(1)/$(1)_$${pair%:*}.spef || exit 1; \
	done
	{ git rev-parse HEAD; git status --porcelain --untracked-files=no | sed 's/^/modified: /'; } > $(HANDOFF)/$(1)/COMMIT
endef

# figures FILE PATTERN LOGS: the matching lines of the logs, each of which
# must hold some
define figures
	for log in $(3); do \
	    grep -E '$(2)' $$log > /dev/null || { echo "handoff: no figures in $$log" >&2; exit 1; }; \
	    echo "# $$(basename $$log)"; grep -E '$(2)' $$log; echo; \
	done > $(1)
endef

sums = cd $(HANDOFF)/$(1) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS

handoff: gds-part views-part gds-top views-top taps-top $(HANDOFF_SDC)
	rm -rf $(HANDOFF)
	$(call gather,$(DESIGN),$(PART_HANDOFF))
	cp $(TOP_B)/svt_part.lef $(HANDOFF)/$(DESIGN)/$(DESIGN)_top.lef
	$(call sums,$(DESIGN))
	$(call gather,$(TOP),$(TOP_HANDOFF))
	awk '/^11 Partition port budgets$$/ { keep = 1 } /^12 Verification$$/ { keep = 0 } keep' doc/specification.rst \
	    > $(HANDOFF)/$(TOP)/port_budgets.rst
	grep -q '^u_part7 ' $(HANDOFF)/$(TOP)/port_budgets.rst || { echo "handoff: no port budgets in the specification"; exit 1; }
	$(call figures,$(HANDOFF)/$(TOP)/flat_timing.txt,^(FIGURE|flat_timing) ,$(FLAT_LOGS))
	$(call figures,$(HANDOFF)/$(TOP)/idle_power.txt,^(FIGURE|idle_power),$(IDLE_LOG))
	$(call sums,$(TOP))
	@echo "hand-off set in $(HANDOFF): $$(ls $(HANDOFF)/$(DESIGN) | wc -l) and $$(ls $(HANDOFF)/$(TOP) | wc -l) files"

# Each delivered SDC read by a fresh timer with the delivered netlist,
# timing models and parasitics of its corner alone, against the signed
# setup and hold slack of that mode and corner
HANDOFF_CHECKS ?= build/checks/handoff_sdc
HANDOFF_CHECK_CORNERS ?= $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair))))

check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	for level in $(DESIGN) $(TOP); do for mode in func shift; do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    log=$(HANDOFF_CHECKS)/$${level}_$${mode}_$$corner.log; \
	    HANDOFF=$(HANDOFF) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner SIGNED_REPORT=$(SIGNED)/$$level/report.json \
	        CHECK_WORK=$(HANDOFF_CHECKS)/liberty \
	        $(PINNED) sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_check.tcl > $$log 2>&1; \
	    grep -E "^($$level |fail:|Error)" $$log; \
	    grep -q "^handoff_check $$level $$mode $$corner: PASS" $$log || { echo "check-handoff-sdc: $$level $$mode $$corner failed (log $$log)"; status=1; }; \
	done; done; done; \
	[ $$status -eq 0 ] && echo "check-handoff-sdc: PASS" || { echo "check-handoff-sdc: FAIL"; exit 1; }
