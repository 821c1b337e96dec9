# ============================================================================
# floorplan.tcl  Partition outline and SRAM placement
# ============================================================================

# ---------------------------------------------------------------- sizing

# Final utilization counts standard cells and macros over the core. The
# scan flops swapped in later and the tree, hold and repeater cells are
# counted ahead, so that the outline fits the final layout.
set target_utilization  0.53
set layout_growth       1.06
set aspect              [expr {115.0 / 130.0}]
set core_margin         1.08
set row_height          0.27
set site_width          0.054
set height_step         2.16
set width_step          1.08

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

set core_area [expr {(($cell_area + $scan_growth) * $layout_growth + $macro_area) / $target_utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $width_step) * $width_step}]
set core_height [expr {ceil($core_width * $aspect / $height_step) * $height_step - $core_margin}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# ---------------------------------------------------------------- SRAMs

# The two 256x128 macros stand back to back at the middle of the far
# (north) edge, the estimate's high word facing west and the steering
# vector facing east. The 256x64 low word sits in the north-west corner
# facing east, so both halves of the estimate share one channel of logic.
proc find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set estimate_high [find_macro $block fakeram_256x128 *u_h_hi*]
set estimate_low  [find_macro $block fakeram_256x64  *u_h_lo*]
set steering      [find_macro $block fakeram_256x128 *u_v.*]

set core_left   $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]
set centre_x    [expr {$die_width / 2.0}]
set wide_width  [ord::dbu_to_microns [[$estimate_high getMaster] getWidth]]
set wide_height [ord::dbu_to_microns [[$estimate_high getMaster] getHeight]]
set low_width   [ord::dbu_to_microns [[$estimate_low getMaster] getWidth]]
set low_height  [ord::dbu_to_microns [[$estimate_low getMaster] getHeight]]

# Macro pins sit on M4 tracks when the origin is on the 48 nm grid.
proc on_grid {value step} { expr {floor($value / $step + 1e-6) * $step} }

set pair_left [on_grid [expr {$centre_x - $wide_width}] $site_width]
place_macro -macro_name [$estimate_high getName] -orientation R0 -exact \
    -location [list $pair_left [on_grid [expr {$core_top - $wide_height}] 0.048]]
place_macro -macro_name [$steering getName] -orientation MY -exact \
    -location [list [expr {$pair_left + $wide_width}] [on_grid [expr {$core_top - $wide_height}] 0.048]]
place_macro -macro_name [$estimate_low getName] -orientation MY -exact \
    -location [list $core_left [on_grid [expr {$core_top - $low_height}] 0.048]]

foreach inst [list $estimate_high $estimate_low $steering] {
    $inst setPlacementStatus FIRM
}

# Rows stop this far from every macro edge.
set macro_halo_x 2.16
set macro_halo_y 1.08
