# ============================================================================
# bumps.tcl  Flip-chip bump feed points on the M9 mesh
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 2_grid

# Each supply has a bump every 50 um in both directions, the two nets
# interleaved half a pitch apart. A bump pad of 16 um lands on every M9
# strap of its net beneath it, so each such strap gets feed points along
# the pad, to avoid crowding the current into one via stack.
set bump_pitch  50.0
set pad_size    16.0
set feed_step    6.0
set bump_offset [dict create VDD 25.0 VSS 50.0]

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

set listing [open $build_dir/reports/power_sources.toml w]
puts $listing "\[power\]"
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set points {}
    set offset [dict get $bump_offset $name]
    for {set x $offset} {$x < $die_width - $pad_size / 2} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y < $die_height - $pad_size / 2} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) > $pad_size / 2} continue
                foreach step [list -$feed_step 0 $feed_step] {
                    set feed_y [expr {$y + $step}]
                    if {$feed_y > $low && $feed_y < $high} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
                    }
                }
            }
        }
    }
    puts "Bumps: $name has [llength $points] feed points on [llength $straps] M9 straps"
    puts $listing "sources.$name = \[\n    [join $points ",\n    "],\n\]"
}
close $listing
