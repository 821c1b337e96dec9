# ============================================================================
# eco.tcl  Group bound unit added to the routed release 1.0 partition
# ============================================================================

source [file dirname [info script]]/../setup.tcl

read_db $env(BASE_DIR)/9_fill.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the release 1.0 layout" }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: $inst_name/$pin is not connected" }
    return $net
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

# ---------------------------------------------------------------- unit netlist

# The unit's cells as the synthesis of the module alone wrote them. Its
# registers keep their names under the instance path of the RTL.
set unit_path u_group.u_bound
set netlist [open $env(ECO_UNIT_NETLIST)]
set text [read $netlist]
close $netlist

set unit_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} continue
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)} $body] {
        dict set pins $pin [string trimleft $net \\]
    }
    lappend unit_cells [list $master [string trimleft $name \\] $pins]
}
set instances [regexp -all {\n\s*\w+_ASAP7_75t_\w+\s} $text]
if {$instances != [llength $unit_cells]} { error "ECO: read [llength $unit_cells] of the unit's $instances cells" }
regexp {module\s+\w+\s*\(([^)]*)\)} $text -> port_list
set unit_ports [lmap port [split $port_list ,] { string trim $port }]
puts "ECO: [llength $unit_cells] cells of the unit, ports $unit_ports"

# ---------------------------------------------------------------- unit ports in the layout

# Registers hold their RTL values (synthesis keeps polarity), so each
# such input is the register's QN through a new inverter.
set anchor      [find_inst {u_group.group_open$_SDFFE_PP0P_}]
set restart_reg {u_queue.head_data[158]$_DFF_P_}

set register_inputs [dict create \
    cfg_enable   {enable$_SDFF_PP0_} \
    group_open   {u_group.group_open$_SDFFE_PP0P_} \
    head_restart $restart_reg \
    head_last    {u_queue.head_data[157]$_DFF_P_}]
for {set bit 0} {$bit < 5} {incr bit} {
    dict set register_inputs "head_group\[$bit\]" "u_queue.head_data\[[expr {152 + $bit}]\]\$_DFF_P_"
    dict set register_inputs "local_group\[$bit\]" "u_group.local_group\[$bit\]\$_SDFFE_PP0P_"
}

# Loads of head_restart before the edit, scan aside: they take the new
# restart in its place
set restart_loads {}
foreach iterm [[pin_net $restart_reg QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend restart_loads $iterm
    }
}
if {[llength $restart_loads] == 0} { error "ECO: head_restart has no loads" }

# Copies of an input port through its buffer tree, inverter pairs
# included, with the sink nearest the anchor first
proc port_copies {port anchor} {
    set start [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [$anchor getLocation] ax ay
    set copies {}
    set queue [list $start 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        set nearest inf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out [expr {$inverted ^ [string match INV* $master]}] }
                continue
            }
            lassign [pin_place $iterm] x y
            set nearest [expr {min($nearest, abs($x - $ax) + abs($y - $ay))}]
        }
        if {!$inverted} { lappend copies [list $net $nearest] }
    }
    lmap copy [lsort -real -index 1 $copies] { lindex $copy 0 }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A net ahead of any buffers on its way
proc driver_side {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# pop as the credit register's D has it before synthesis gated it with
# the reset: the AND's other input. The reset reaches that AND late, from
# its port, so the unit must not take the gated net.
set reset_copies [port_copies rst_n $anchor]
set credit_gate [driver_of [driver_side [pin_net {u_queue.ti_credit$_SDFF_PP0_} D]]]
if {$credit_gate eq "" || ![string match AND2* [[$credit_gate getMaster] getName]]} {
    error "ECO: the credit register's D is not gated by an AND"
}
set pop_net ""
foreach pin {A B} {
    set net [[$credit_gate findITerm $pin] getNet]
    if {$net ni $reset_copies} { set pop_net $net }
}
if {$pop_net eq "" || [llength [lsearch -all -exact $reset_copies [[$credit_gate findITerm A] getNet]]] + \
        [llength [lsearch -all -exact $reset_copies [[$credit_gate findITerm B] getNet]]] != 1} {
    error "ECO: the credit register's gate does not take pop and the reset"
}

stage_hook eco_begin
# restart takes the place of a register output ahead of the admission
# logic, so the two inverters on its way are strong low-threshold cells.
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set fast_inverter   [$db findMaster INVx2_ASAP7_75t_SL]
lassign [$anchor getLocation] anchor_x anchor_y
set added {}

proc add_cell {master name} {
    global anchor_x anchor_y added
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "ECO: cannot create $name" }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

set port_nets [dict create]
dict set port_nets clk   [pin_net [$anchor getName] CLK]
dict set port_nets rst_n [lindex $reset_copies 0]
dict set port_nets pop   [driver_side $pop_net]
dict for {port register} $register_inputs {
    set plain [string map {[ _ ] {}} $port]
    set master [expr {$port eq "head_restart" ? $fast_inverter : $inverter_master}]
    set inverter [add_cell $master eco_bound_${plain}_invert]
    set net [odb::dbNet_create $block eco_bound_$plain]
    [$inverter findITerm A] connect [pin_net $register QN]
    [$inverter findITerm Y] connect $net
    dict set port_nets $port $net
}
dict set port_nets restart [odb::dbNet_create $block $unit_path.restart]

foreach port $unit_ports {
    set keys [expr {$port in {head_group local_group} ? [lmap bit {0 1 2 3 4} { string cat $port "\[" $bit "\]" }] : [list $port]}]
    foreach key $keys {
        if {![dict exists $port_nets $key]} { error "ECO: unit port $key has no net in the layout" }
    }
}

# ---------------------------------------------------------------- unit cells

# Plain flops become their scan twins, as the scan swap made every other.
set scan_enable [pin_net [$anchor getName] SE]
set flops {}
set unit_nets {}
foreach cell $unit_cells {
    lassign $cell master name pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    set master_ref [$db findMaster $master]
    if {$master_ref eq "NULL"} { error "ECO: no cell $master" }
    # Bus brackets in a name are escaped, as in every other cell of the layout
    set inst [add_cell $master_ref $unit_path.[string map {[ \\[ ] \\]} $name]]
    dict for {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet $unit_path.$net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $unit_path.$net_name]
                lappend unit_nets $net
            }
        }
        [$inst findITerm $pin] connect $net
    }
    if {[string match SDFH* $master]} {
        [$inst findITerm SE] connect $scan_enable
        lappend flops $inst
    }
}

foreach net $unit_nets {
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    if {$drivers != 1} { error "ECO: [$net getName] has $drivers drivers" }
}

# The restart replaces head_restart at its loads, which read it inverted
set inverter [add_cell $fast_inverter eco_bound_restart_invert]
set restart_inverted [odb::dbNet_create $block eco_bound_restart_inverted]
[$inverter findITerm A] connect [dict get $port_nets restart]
[$inverter findITerm Y] connect $restart_inverted
foreach iterm $restart_loads {
    $iterm disconnect
    $iterm connect $restart_inverted
}

# ---------------------------------------------------------------- scan

# The new flops join the chain behind group_open, in front of its next
# flop. Each SDFH inverts, so an odd number of them is followed by an
# inverter, which keeps the chain's polarity and its end as they were.
set link [pin_net [$anchor getName] QN]
set next {}
foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
}
if {[llength $next] != 1} { error "ECO: group_open drives [llength $next] scan inputs" }
set next [lindex $next 0]
$next disconnect
set previous $link
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
if {[llength $flops] % 2} {
    set inverter [add_cell $inverter_master eco_bound_scan_invert]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block eco_bound_scan_inverted]
    [$inverter findITerm Y] connect $previous
}
$next connect $previous
puts "ECO: [llength $flops] flops stitched in front of [[$next getInst] getName]"

# ---------------------------------------------------------------- place and route

# Only the new cells move: the rest are locked while they are placed, and
# fill and decap give way where a new cell needs the room.
set fill_pattern {^(FILLER|DECAP)}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [regexp $fill_pattern [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set extraction_rules $platform/rcx_patterns.rules
if {![stage_hook eco_route]} {
    remove_fillers
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
        -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }

set fill_masters {}
foreach vt {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement

set moved [open $build_dir/reports/eco_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $moved [format "%-48s %-24s %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / 1000.0}]]
}
close $moved

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/grid_${net}_eco.rpt
}
save_stage 10_eco

# ---------------------------------------------------------------- routed timing

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_eco.spef
read_spef $build_dir/10_eco.spef
report_worst_slack -max > $build_dir/reports/eco_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_wns.txt
report_tns >> $build_dir/reports/eco_wns.txt
report_checks -path_delay max -corner slow -through [get_nets $unit_path.restart] > $build_dir/reports/eco_restart_paths.txt
report_checks -path_delay max -corner slow -to [get_pins $unit_path.*/D] >> $build_dir/reports/eco_restart_paths.txt
report_checks -path_delay min -corner fast -to [get_pins $unit_path.*/D] > $build_dir/reports/eco_hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 > $build_dir/reports/eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/reports/eco_hold_all.txt
