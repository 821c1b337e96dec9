# ============================================================================
# htree.tcl  Scripted H-tree from the clock pin to the partition taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 6_place
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set block       [ord::get_db_block]
set clock_port  [$block findBTerm clk]
set clock_net   [$clock_port getNet]
set htree_cell  BUFx12f_ASAP7_75t_L
set leaf_cell   BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------- geometry

lassign [strip_box] strip_bottom strip_top
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [column_centre $column]
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                 [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [microns $port_x]
set core_bottom [microns [[$block getCoreArea] yMin]]

proc row_y {offset} {
    expr {$::strip_middle + $offset * $::row_height}
}

# insert_buffer drives the given loads, which must all be on one net.
proc drive {name cell loads x y} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name \
                    -location [list $x $y]]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    place_fixed $inst $x $y
    return $inst
}

proc input_pin {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# ---------------------------------------------------------------- loads of the port clock

# The port net reaches clock gates, the divider, the scan clock mux and
# the free-running registers of the distributor, the register file and
# the reset unit. Each load joins the column nearest to it.
proc nearest_column {x} {
    set best 0
    for {set column 1} {$column < $::columns} {incr column} {
        if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} { set best $column }
    }
    return $best
}

set clock_mux [[lindex [lmap iterm [$clock_net getITerms] {
    expr {[string match *u_clock_mux* [[$iterm getInst] getName]] ? $iterm : [continue]}
}] 0] getInst]

# The divider is the flop that feeds the scan clock mux through inverters.
proc feeding_flop {inst depth} {
    if {$depth == 0} { return "" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[[$source getMaster] findMTerm CLK] ne "NULL" && [[$source getMaster] findMTerm ENA] eq "NULL"} { return $source }
            if {[llength [$source getITerms]] <= 4} {
                set found [feeding_flop $source [expr {$depth - 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}
set divider [feeding_flop $clock_mux 3]
puts "H-tree: scan clock mux [$clock_mux getName], divider [$divider getName]"

# ---------------------------------------------------------------- gate places

# Each gate of the top logic moves from its column to the middle of the
# registers that it clocks, since the units spread along the strip and a
# gate at the column lengthened its leaf tree by up to 300 ps. The column
# buffers reach the gates on the H-tree layers.
proc sink_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set low  [expr {$::strip_bottom + $::part_halo + $::row_height}]
    set high [expr {$::strip_top - $::part_halo - 2 * $::row_height}]
    list $x [expr {min(max($y, $low), $high)}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$load getMaster] isBlock]} { lappend registers $load }
    }
    if {![llength $registers]} continue
    place_fixed $inst {*}[sink_centre $registers]
}
set gates    [dict create]
set leaves   [dict create]
set part_loads [dict create]
set early    {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]]
    lassign [$iterm getAvgXY] found x y
    set column [nearest_column [microns $x]]
    if {$inst eq $divider || $inst eq $clock_mux} {
        lappend early $name
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        dict lappend gates $column $name
    } else {
        dict lappend leaves $column $name
    }
}

# ---------------------------------------------------------------- gate size

# The RTL wraps the smallest clock gate, which takes over 100 ps to drive
# a leaf tree's root. Every branch gate is raised to the same larger size,
# so that all branches keep equal cells.
set gate_cell ICGx4_ASAP7_75t_R
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set box [$inst getBBox]
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            place_fixed $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]
        }
    }
}

# ---------------------------------------------------------------- leaf drivers

# Free-running registers hang behind a buffer at their column centre, in
# the place of a clock gate, so their branch has the same depth as the
# gated ones.
set column_loads [dict create]
dict for {column pins} $leaves {
    set registers [lmap pin $pins { [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]] }]
    set inst [drive htree_leaf$column $leaf_cell $pins {*}[sink_centre $registers]]
    dict lappend column_loads $column [input_pin $inst]
    lappend leaf_nets [[output_net $inst] getName]
}
dict for {column pins} $gates {
    foreach pin $pins {
        set gate [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[string match u_gate_part* [$gate getName]]} {
            dict lappend part_loads $column $pin
        } else {
            dict lappend column_loads $column $pin
        }
    }
}


# ---------------------------------------------------------------- H-tree

# Each column has two buffers side by side on the half arm: one drives
# only the gates of its two partitions, so that every column carries the
# same load to the taps, and the other drives the top's gates and leaf
# buffer of that column, whose number differs from column to column.
# Both are one level below the half arm, so the top leaves keep their depth.
# A column without top loads has the first buffer alone.
set column_nets {}
set half_loads [dict create]
for {set column 0} {$column < $columns} {incr column} {
    set inst [drive htree_column$column $htree_cell [dict get $part_loads $column] [lindex $column_x $column] [row_y 1]]
    dict lappend half_loads [expr {$column / 2}] [input_pin $inst]
    lappend column_nets [[output_net $inst] getName]
    if {![dict exists $column_loads $column]} continue
    set inst [drive htree_strip$column $htree_cell [dict get $column_loads $column] \
                  [expr {[lindex $column_x $column] + 2.0}] [row_y 1]]
    dict lappend half_loads [expr {$column / 2}] [input_pin $inst]
    lappend column_nets [[output_net $inst] getName]
}

# Each root arm runs 157 um on M6, and the router lays the two arms on
# different tracks with different jogs: at sign-off's extraction the west
# arm took 62 ps and the east one 45, which spread the taps by 26 ps. A
# repeater in the middle of each arm quarters the wire delay of each
# piece, and with it the difference that routing makes. It stands a row
# below the arm, since the column buffers take the arm's row there.
set half_nets {}
set root_loads {}
foreach half {0 1} {
    set inst [drive htree_half$half $htree_cell [dict get $half_loads $half] [lindex $half_x $half] [row_y 1]]
    lappend half_nets [[output_net $inst] getName]
    set middle [drive htree_arm$half $htree_cell [input_pin $inst] \
                    [expr {([lindex $half_x $half] + $root_x) / 2.0}] [row_y -1]]
    lappend root_loads [input_pin $middle]
    lappend half_nets [[output_net $middle] getName]
}

# The divider and the test input of the scan clock mux take the trunk
# clock, so the AXI branch starts three levels early and has room for the
# divider, the mux and the gate of the calibration table.
set root  [drive htree_root $htree_cell $root_loads $root_x [row_y 1]]

# The divider and the mux hang on a buffer of their own beside them, so
# the long trunk wire never reaches their clock pins, whose slew would
# otherwise be over the limit. Its name keeps it out of the leaf trees,
# which are padded to the partitions' insertion.
set early_insts [list $divider $clock_mux]
set early_leaf [drive htree_early $leaf_cell $early {*}[sink_centre $early_insts]]
set trunk [drive htree_trunk $htree_cell [concat [input_pin $root] [input_pin $early_leaf]] $port_x [expr {$core_bottom + 2 * $row_height}]]
set root_net  [[output_net $root] getName]
set trunk_net [[output_net $trunk] getName]

# ---------------------------------------------------------------- shift-mode balance

# In the functional mode the AXI branch starts behind the divider, in
# shift mode at the mux's test input, which comes earlier by the divider's
# clock-to-output and the inverter behind it. A short chain of buffers on
# the test input makes up that difference at the slow corner, so that the
# AXI registers keep their place against the core registers in both modes
# and shift-mode hold asks for no padding that would cost functional setup.
source [file dirname [info script]]/arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set test_pin [get_pins [lsearch -inline -glob $early *u_clock_mux*]]
set func_pin ""
foreach iterm [$clock_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach source [[$input getNet] getITerms] {
                if {[$source isOutputSignal] && [$source getInst] eq $divider} {
                    set func_pin [get_pins [get_full_name [get_pins -of_objects [get_cells [$clock_mux getName]] \
                                                              -filter "name == [[$iterm getMTerm] getName]"]]]
                }
            }
        }
    }
}
if {$func_pin eq ""} { error "no functional input of [$clock_mux getName] behind the divider" }

set test_cell BUFx2_ASAP7_75t_L
lassign [sink_centre [list $clock_mux]] mux_x mux_y
set added 0
while {$added < 12} {
    set test_time [clock_arrival $test_pin slow]
    set func_time [clock_arrival $func_pin slow]
    if {$test_time eq "" || $func_time eq ""} { error "no arrival at the scan clock mux inputs" }
    if {$test_time >= $func_time - 4.0} break
    # The rows beside the mux are full of fixed clock cells: the chain
    # takes the nearest row with a free site.
    set buffer [insert_buffer -buffer_cell $test_cell -load_pins $test_pin -buffer_name htree_test$added \
                    -net_name htree_test$added -location [list $mux_x $mux_y]]
    set inst [$block findInst [get_full_name $buffer]]
    set placed 0
    foreach row {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        if {![catch {place_fixed $inst $mux_x [expr {$mux_y + $row * $row_height}]}]} {
            set placed 1
            break
        }
    }
    if {!$placed} { error "no free site for the test clock chain near $mux_x $mux_y" }
    estimate_parasitics -placement
    incr added
}
puts [format "H-tree: %d buffers on the test clock, arrivals %.1f (test) and %.1f (functional) ps at the slow corner" \
          $added [clock_arrival $test_pin slow] [clock_arrival $func_pin slow]]

# ---------------------------------------------------------------- AXI leaves

# The free AXI registers hang behind a leaf buffer of their own, so the
# scan clock mux drives only that buffer, the calibration gate and the
# forwarded clock. The gate then sees no leaf tree ahead of it, and each
# branch can be padded to the target alone.
set axi_net [output_net $clock_mux]
set axi_flops {}
foreach iterm [$axi_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    lappend axi_flops $inst
}
set axi_pins [lmap inst $axi_flops { get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK" }]
set axi_leaf [drive htree_leaf_axi $leaf_cell $axi_pins {*}[sink_centre $axi_flops]]
puts "H-tree: [llength $axi_flops] free AXI registers behind [$axi_leaf getName]"

# ---------------------------------------------------------------- layers

# Trunk and taps run north and south on M7, the arms east and west on M6,
# all at double width and spacing.
create_ndr -name htree -width {M6 0.064 M7 0.064} -spacing {M6 0.08 M7 0.08}
foreach net [concat $trunk_net $root_net $half_nets $column_nets] {
    assign_ndr -ndr htree -net $net
}

set tap_nets {}
foreach inst [partitions] {
    set net [[$inst findITerm clk] getNet]
    lappend tap_nets [$net getName]
    assign_ndr -ndr htree -net [$net getName]
}

# The layout tool's hook (tools/hooks/htree_layers.tcl) holds each net to
# its layer: trunk and taps on M7, root, half and column arms on M6.
set htree_vertical_nets   [concat $trunk_net $tap_nets]
set htree_horizontal_nets [concat $root_net $half_nets $column_nets]
if {![stage_hook htree_layers]} { error "the H-tree's layers need the layout tool's hook" }

# Later repairs would buffer the long arms for slew at one side only and
# unbalance the taps by 40 ps, so the H-tree nets are left untouched.
set_dont_touch [get_nets [concat $trunk_net $root_net $half_nets $column_nets $tap_nets]]

# ---------------------------------------------------------------- legalize

detailed_placement
check_placement

set report [open $build_dir/reports/htree_cells.txt w]
foreach inst [$block getInsts] {
    if {![string match htree_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $report [format "%-20s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $report

# The nets that the leaf tree builder may buffer
set fd [open $build_dir/reports/leaf_nets.txt w]
puts $fd [join $leaf_nets \n]
close $fd

save_stage 7_htree
