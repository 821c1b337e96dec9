# ============================================================================
# scan_swap.tcl  Top flops replaced by their scan twins
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 2_grid

# Each DFFHQN becomes the SDFH of the same size and threshold under the
# same name. The reset synchronizers sample their pins as data and stay
# plain flops, so no chain can load a metastable first stage.
set synchronizers {u_clock_reset.u_core_sync.* u_clock_reset.u_axi_sync.*}
set synchronizer_count 10

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc is_synchronizer {name} {
    foreach pattern $::synchronizers {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# ---------------------------------------------------------------- checks

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![is_synchronizer [$inst getName]]} { incr left }
}
puts "Scan swap: $swapped flops replaced, [llength $kept] synchronizer flops kept, $left other plain flops left"
if {$left > 0 || [llength $kept] != $synchronizer_count} {
    puts "Error: expected $synchronizer_count synchronizer flops and no other plain flop"
    exit 1
}

set report [open $build_dir/reports/scan_kept.txt w]
puts $report [join [lsort $kept] \n]
close $report

global_connect
save_stage 3_scan_swap
