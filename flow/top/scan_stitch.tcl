# ============================================================================
# scan_stitch.tcl  Top scan chains stitched by placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

open_stage 4_global_place

# Chains 160 to 177 belong to the top, the lower ones to the partitions.
set scan_chains      18
set scan_first_chain 160
set scan_chain_limit 400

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

# New cells at a north pin start on the top row below it.
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - [dbu 1.08]}]
}

# The net behind an input port's buffer
proc port_input_net {port} {
    global buffer_master
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lassign [pin_place $bterm] x y
    set buffer [new_cell $buffer_master "scan_input_buffer_[string map {[ _ ] ""} $port]" $x $y]
    set inner [new_net "[string map {[ _ ] ""} $port]_buffered"]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# ---------------------------------------------------------------- chains by place

# The AXI clock branch comes from the divider and the core branch from the
# H-tree arms, and the two agree at the slow corner only: at the fast one
# the AXI registers are clocked about 100 ps earlier. A scan path between
# the two would need that much padding, so each chain holds flops of one
# branch. A flop belongs to the AXI branch when its clock, through a clock
# gate or not, comes from the scan clock mux.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match *u_clock_mux.u_cell [$driver getName]]} { return axi }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} { return core }
        set net [$clock_pin getNet]
    }
    return core
}

set groups [dict create axi {} core {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend groups [expr {[clock_source $inst] eq "axi" ? "axi" : "core"}] $flop
    }
}
set flop_count [expr {[llength [dict get $groups axi]] + [llength [dict get $groups core]]}]

# Chains go to the two branches by their share of the flops, at least
# one each. Flops of a branch are cut into vertical stripes of equal
# count, west to east, one stripe a chain. Each chain runs down the west
# half of its stripe and back up the east half, so both ends face the
# north scan pins.
set axi_chains [expr {max(1, round(double($scan_chains) * [llength [dict get $groups axi]] / $flop_count))}]
set branch_chains [dict create axi $axi_chains core [expr {$scan_chains - $axi_chains}]]
set per_chain 0
set chains {}
foreach branch {axi core} {
    set members [lsort -integer -index 1 [dict get $groups $branch]]
    set count [llength $members]
    set number [dict get $branch_chains $branch]
    for {set chain 0} {$chain < $number} {incr chain} {
        set stripe [lrange $members [expr {$chain * $count / $number}] [expr {($chain + 1) * $count / $number - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 2 [lrange $stripe $half end]]
        lappend chains [lmap flop [concat $west $east] { lindex $flop 0 }]
        set per_chain [expr {max($per_chain, [llength $stripe])}]
    }
    puts "Scan stitch: $count flops of the $branch branch in $number chains"
}
if {$per_chain > $scan_chain_limit} {
    puts "Error: chains of $per_chain flops, over $scan_chain_limit"
    exit 1
}

# The divider is clocked from the trunk, some 400 ps ahead of the leaves,
# so it ends its chain: its output then meets only the scan-out gate, and
# no later stage has to be padded for hold against it.
set early_flops u_clock_reset.divider*
set chains [lmap members $chains {
    set early {}
    set rest {}
    foreach flop $members {
        set name [$flop getName]
        if {[string match $early_flops $name]} {
            lappend early $flop
        } else {
            lappend rest $flop
        }
    }
    concat $rest $early
}]

# ---------------------------------------------------------------- stitching

# SDFH has only QN, so every stage inverts. A chain of odd length gets
# an inverter at its end, so each chain as a whole passes data unchanged.
# The output is forced low outside scan_mode by an AND with scan_mode.
set mode_net [port_input_net scan_mode]
set listing [open $build_dir/reports/scan_chains.tsv w]
puts $listing "chain\tposition\tflop\tqn_inverted"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$scan_first_chain + $chain}]
    set members [lindex $chains $chain]
    set previous [port_input_net "scan_in\[$bit\]"]
    set position 0
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        incr position
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "[$flop getName]_scan"]
        }
        set previous [$output getNet]
        puts $listing "$bit\t$position\t[$flop getName]\t[expr {$position % 2}]"
    }

    set out_term [$block findBTerm "scan_out\[$bit\]"]
    lassign [pin_place $out_term] x y
    if {[llength $members] % 2} {
        set inverter [new_cell $invert_master "scan_out_invert_$bit" $x $y]
        [$inverter findITerm A] connect $previous
        set previous [new_net "scan_out_inverted_$bit"]
        [$inverter findITerm Y] connect $previous
    }

    # The constant driver that synthesis left on the port goes.
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set gate [new_cell $and_master "scan_out_gate_$bit" $x $y]
    set gated [new_net "scan_out_gated_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    set buffer [new_cell $buffer_master "scan_out_buffer_$bit" $x $y]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
}
close $listing

# The partitions' chains leave through the AND gates of the RTL, which
# would drive their ports straight. Each such port gets a buffer of its own
# at the pin, like the top's chains.
for {set bit 0} {$bit < $scan_first_chain} {incr bit} {
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set out_net  [$out_term getNet]
    set driver {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} continue
    lassign [pin_place $out_term] x y
    set inner [new_net "scan_out_unbuffered_$bit"]
    foreach iterm [$out_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [new_cell $buffer_master "scan_out_buffer_$bit" $x $y]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $out_net
}

# Tie cells and port buffers whose constant no longer reaches anything
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set swept 1
        }
    }
}

puts "Scan stitch: $flop_count flops in $scan_chains chains of at most $per_chain"
global_connect

# ---------------------------------------------------------------- checks

check_top_stage 5_scan_stitch
save_stage 5_scan_stitch
write_verilog -remove_cells {TAPCELL*} $build_dir/5_scan_stitch.v
check_shift_names
