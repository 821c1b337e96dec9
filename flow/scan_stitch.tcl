# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

open_stage 4_global_place
source $settings/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set and_master    [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set invert_master [$db findMaster INVx1_ASAP7_75t_R]

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [[[ord::get_db_block] getCoreArea] yMin]
}

# The net behind an input port's buffer, which is added where the port
# has none, so that every port meets exactly one buffer.
proc port_input_net {port} {
    global buffer_master
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lassign [pin_place $bterm] x y

    # Bus brackets stay out of the new names, since the timer would read
    # them as a bit of a bus and leave the nets' parasitics unmatched.
    set plain [string map {[ _ ] {}} $port]
    set buffer [new_cell $buffer_master "scan_input_buffer_$plain" $x $y]
    set inner [new_net "${plain}_buffered"]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# ---------------------------------------------------------------- chains by place

# Flops are cut into vertical stripes of equal count, west to east, one
# stripe a chain. Each chain climbs the west half of its stripe and comes
# down the east half, so both ends lie at the strip-side edge by its pins.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$per_chain > $scan_chain_limit} {
    puts "Error: $flop_count flops need chains of $per_chain, over $scan_chain_limit"
    exit 1
}

set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $flop_count / $scan_chains}] [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap flop [concat $west $east] { lindex $flop 0 }]
}

# ---------------------------------------------------------------- stitching

# SDFH has only QN, so every stage inverts. A chain of odd length gets
# an inverter at its end, so each chain as a whole passes data unchanged.
# The output is forced low outside scan_mode by an AND with scan_mode.
set mode_net [port_input_net $scan_mode_port]
set listing [open $build_dir/reports/scan_chains.tsv w]
puts $listing "chain\tposition\tflop\tqn_inverted"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_input_net "$scan_in_port\[$chain\]"]
    set position 0
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        incr position
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "[$flop getName]_scan"]
        }
        set previous [$output getNet]
        puts $listing "$chain\t$position\t[$flop getName]\t[expr {$position % 2}]"
    }

    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    lassign [pin_place $out_term] x y
    if {[llength $members] % 2} {
        set inverter [new_cell $invert_master "scan_out_invert_$chain" $x $y]
        [$inverter findITerm A] connect $previous
        set previous [new_net "scan_out_inverted_$chain"]
        [$inverter findITerm Y] connect $previous
    }

    # The constant driver that synthesis left on the port goes.
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            odb::dbInst_destroy $driver
        }
    }
    set gate [new_cell $and_master "scan_out_gate_$chain" $x $y]
    set gated [new_net "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    set buffer [new_cell $buffer_master "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
}
close $listing

# Tie cells whose constant no longer reaches anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "Scan stitch: $flop_count flops in $scan_chains chains of at most $per_chain"
global_connect

# ---------------------------------------------------------------- checks

check_stage 5_scan_stitch 1
save_stage 5_scan_stitch
write_verilog -remove_cells {TAPCELL*} $build_dir/5_scan_stitch.v
check_shift_names
