# ============================================================================
# setup.tcl  Technology, libraries and corners for every stage
# ============================================================================

set design    $env(DESIGN)
set build_dir $env(BUILD_DIR)
set settings  $env(DESIGN_DIR)
set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count $env(THREADS)
file mkdir $build_dir/reports

# ---------------------------------------------------------------- corners

# Setup is repaired at the slow corner and hold at both; a view writer
# names one corner alone.
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "slow fast"}]
set corner_tag [dict create slow SS fast FF typical TT]
set macro_masters {fakeram_256x128 fakeram_256x64}

define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The SRAMs have one typical view, which serves every corner.
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# ---------------------------------------------------------------- physical

proc read_physical {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# ---------------------------------------------------------------- cells

# Cells that repair and the tree may not use: the kit's weak x1p and xp
# sizes, flops without a scan twin, and latches.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG*}
set tap_master    TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------- constraints

# The layout is built under the functional constraints with scan_en and
# scan_mode left free, so that shift paths get their hold repair too.
# Names that match nothing are counted for the stage checks.
proc read_constraints {{sdc ""}} {
    global env
    if {$sdc eq ""} { set sdc $env(SDC_FUNC) }
    utl::teeStringBegin
    read_sdc $sdc
    set ::sdc_unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} [utl::teeStringEnd]]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    source $::platform/setRC.tcl
}

# ---------------------------------------------------------------- stage ends

# Behind the tree the clocks are propagated, and the port budgets are
# read again so that they count from the tree's mean arrival.
proc open_stage {name {tree_built 0}} {
    global build_dir
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Stage hooks of the layout tool, kept with the tool's own files
proc stage_hook {name} {
    global env
    if {[info exists env(LAYOUT_HOOKS)] && [file exists $env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $env(LAYOUT_HOOKS)/$name.tcl]
        return 1
    }
    return 0
}

# Extraction of the routed layout for the timer. The layout tool's hook
# hands it over directly; OpenROAD goes through a SPEF file.
proc timed_extraction {} {
    global platform build_dir
    set ::extraction_rules $platform/rcx_patterns.rules
    if {![stage_hook timed_extraction]} {
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef $build_dir/timed.spef
        read_spef $build_dir/timed.spef
    }
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}
