# ============================================================================
# pins.tcl  Top pins by edge, next to the units they feed
# ============================================================================

# Decoder pins west and precoder pins east, centred on the strip. The
# clock, resets and AXI port sit south around the central channel, which
# leads them to the middle of the strip. Scan pins go north, each
# partition's chains above its own column and the top's chains at the
# centre.
set pin_spread 40.0
set south_spread 30.0

proc edge_span {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}

# Clock on M7 at the mouth of the central channel, where the H-tree trunk starts
set south_gap_left  [microns [[[[ord::get_db_block] findInst u_part[expr {$columns + 1}]] getBBox] xMax]]
set south_gap_right [microns [[[[ord::get_db_block] findInst u_part[expr {$columns + 2}]] getBBox] xMin]]
set channel_centre  [expr {($south_gap_left + $south_gap_right) / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $channel_centre 0] -force_to_die_boundary

set_io_pin_constraint -region [edge_span left [expr {$strip_bottom - $pin_spread}] [expr {$strip_top + $pin_spread}]] \
    -group -order -pin_names {dec_valid dec_ready dec_data[*]}
set_io_pin_constraint -region [edge_span right [expr {$strip_bottom - $pin_spread}] [expr {$strip_top + $pin_spread}]] \
    -group -order -pin_names {pre_valid pre_ready pre_data[*]}

set_io_pin_constraint -region [edge_span bottom [expr {$channel_centre - $south_spread}] [expr {$channel_centre + $south_spread}]] \
    -group -order -pin_names {rst_n axi_rst_n axi_clk_out s_axi_*}

# Partition chains 20p to 20p+19 above column p mod 4
set chains_per_part 20
for {set column 0} {$column < $columns} {incr column} {
    set centre [column_centre $column]
    set names {}
    foreach part [list $column [expr {$column + $columns}]] {
        for {set chain 0} {$chain < $chains_per_part} {incr chain} {
            set bit [expr {$part * $chains_per_part + $chain}]
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set_io_pin_constraint -region [edge_span top [expr {$centre - $pin_spread}] [expr {$centre + $pin_spread}]] \
        -group -order -pin_names $names
}
set names {scan_en scan_mode}
for {set bit [expr {2 * $columns * $chains_per_part}]} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -region [edge_span top [expr {$die_centre - $pin_spread}] [expr {$die_centre + $pin_spread}]] \
    -group -order -pin_names $names

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
