# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST
# Settings come from the environment: THREADS, SYNTH_DERATE, and for a
# level that holds hardened blocks SYNTH_BLACKBOXES, SYNTH_MACRO_LIBS and
# SYNTH_MACRO_LEFS.

lassign $argv top out_dir sdc file_list
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries

# The first file sets the units (ps, fF), so the macros come last.
foreach vt {RVT LVT SLVT} {
    set tag [string map {VT ""} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}] {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [expr {[info exists env(SYNTH_MACRO_LEFS)] ? $env(SYNTH_MACRO_LEFS) : ""}] {
    read_lef $lef
}

# ---------------------------------------------------------------- cells

# Flops with Q (DFFHQx4) and falling-edge flops have no scan twin, and
# scan flops and clock gates are placed later or by the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------- design

# Hardened blocks stay instances, timed by their own views.
set boxes {}
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$boxes [split [string trim [read [open $file_list]]] "\n"]

# Sign-off pairs registers by name and polarity, so none is dropped,
# joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as groups of cells, so the cell count of each can be read.
set_keep_hierarchy -all -across

flow_source $platform/setRC.tcl
read_sdc -read_dir /opt/signoff $sdc

# Leave the layout a margin on top of the OCV of the constraints.
set_timing_derate -late $env(SYNTH_DERATE) -cell_delay
set_timing_derate -late $env(SYNTH_DERATE) -net_delay

# ---------------------------------------------------------------- build

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
report_results            > $out_dir/synth_results.txt
report_cell_usage         > $out_dir/synth_cells.txt
report_estimate           > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
