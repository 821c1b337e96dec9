# ============================================================================
# floorplan.tcl  Top outline, partitions, strip, regions and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_physical
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# ---------------------------------------------------------------- outline

set block       [ord::get_db_block]
set part_master [[ord::get_db] findMaster svt_part]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set die_width  [snap [expr {2 * $edge_x + $columns * $part_width + ($columns - 1) * $channel}] $place_step]
set die_height [snap [expr {2 * $edge_y + 2 * $part_height + $strip_height}] [expr {2 * $row_height}]]

puts [format "Outline: partition %.2f x %.2f um, die %.2f x %.2f um" $part_width $part_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- partitions

# Every partition has its pins on its own south edge. The north row is
# placed R0 and the south row MX, so all pins face the strip. The x
# origin stays on a common multiple of the site and the M5 pitch, so the
# partition pins sit on the top's M5 tracks.
set south_y [snap $edge_y $row_height]
set north_y [snap [expr {$south_y + $part_height + $strip_height}] $row_height]

foreach inst [partitions] {
    set index  [partition_index $inst]
    set column [expr {$index % $columns}]
    set x [snap [expr {$edge_x + $column * ($part_width + $channel)}] $place_step]
    if {$index < $columns} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

lassign [strip_box] strip_bottom strip_top
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
set die_centre   [expr {$die_width / 2.0}]
puts [format "Strip: %.2f to %.2f um, %.2f um tall" $strip_bottom $strip_top [expr {$strip_top - $strip_bottom}]]

# ---------------------------------------------------------------- taps

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $part_halo -halo_width_y $part_halo

# ---------------------------------------------------------------- placement area

# The top logic is placed in the strip alone. Blockages over both rows
# keep cells out of the channels and the edge bands, where the repair
# had put thousands of buffers far from their nets. Within the strip the
# units take their places by their connections. Fences held to each
# unit's own span piled cells on their edges and cost up to 450 ps. The
# blockages are soft, since the taps in the bands stand under them.
set core [$block getCoreArea]
foreach span [list [list [$core yMin] [dbu $strip_bottom]] [list [dbu $strip_top] [$core yMax]]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] [lindex $span 0] [$core xMax] [lindex $span 1]]
    $blockage setSoft
}

set column_0 [column_centre 0]
set column_1 [column_centre 1]
set column_3 [column_centre [expr {$columns - 1}]]

# ---------------------------------------------------------------- clock gates

# Each column's branch gates stand at the column centre on the strip's
# middle rows: the partition gates beside the partition taps, then the
# strip stage gate. The ingress and egress gates take the end columns,
# the counter gate the column west of the root, and the calibration
# table's gate on the AXI clock the west column beside its table. These
# are the last cells of the H-tree, so they are fixed before placement.
# The gates of the top logic move to their registers once these are
# placed.
proc place_gate {name x y} {
    set inst [[ord::get_db_block] findInst $name.u_cell]
    if {$inst eq "NULL"} { error "clock gate $name.u_cell not found" }
    place_fixed $inst $x $y
}

set gate_rows [dict create north 2 strip 0 south -2 extra -4]
for {set column 0} {$column < $columns} {incr column} {
    set centre [column_centre $column]
    place_gate u_gate_part$column [expr {$centre}] [expr {$strip_middle + [dict get $gate_rows north] * $row_height}]
    place_gate u_gate_part[expr {$column + $columns}] $centre [expr {$strip_middle + [dict get $gate_rows south] * $row_height}]
    place_gate u_gate_strip$column $centre [expr {$strip_middle + [dict get $gate_rows strip] * $row_height}]
}
set extra_y [expr {$strip_middle + [dict get $gate_rows extra] * $row_height}]
place_gate u_gate_ingress $column_0 $extra_y
place_gate u_gate_count   $column_1 $extra_y
place_gate u_gate_egress  $column_3 $extra_y
place_gate u_gate_cal     $column_0 [expr {$extra_y - 2 * $row_height}]

# ---------------------------------------------------------------- pins

source $settings/pins.tcl

report_design_area
save_stage 1_floorplan
