# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 2_grid

# Each DFFHQN becomes the SDFH of the same size and threshold, under the
# same name, so the equivalence check still pairs the registers. SE joins
# scan_en now; SI is joined when the chains are stitched after placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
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

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "Scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
    puts "Error: flops without a scan twin remain"
    exit 1
}

global_connect
save_stage 3_scan_swap
