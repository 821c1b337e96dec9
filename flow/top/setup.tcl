# ============================================================================
# setup.tcl  Top-level additions to the common stage setup
# ============================================================================

source [file dirname [info script]]/../setup.tcl

# ---------------------------------------------------------------- partition views

# Each corner takes the partition's own timing view of that corner.
set part_views $env(PART_VIEWS)
foreach corner $corners {
    read_liberty -corner $corner $part_views/svt_part_$corner.lib
}

# Mean insertion inside a partition, from its clock pin to its registers,
# at the slow corner, as the partition's clock tree report gives it. The
# top leaves are balanced to the tap arrival plus this delay.
set part_insertion [expr {[info exists env(PART_INSERTION)] ? $env(PART_INSERTION) : 250.0}]

# scan_mode is static in every mode, so it keeps its functional value in
# the layout. Left free, it would be timed at the core clock through each
# partition's scan-out gate, and the repair would buffer those false paths.
# scan_en is static in both modes, so only its hold is kept: its setup at
# the core clock would size a tree to 5,700 flops and eight partitions for
# no real path.
rename read_constraints read_common_constraints
proc read_constraints {{sdc ""}} {
    read_common_constraints $sdc
    set_case_analysis 0 [get_ports scan_mode]
    set_false_path -setup -from [get_ports scan_en]
}

# The partition abstract is the top's copy, with the drawn metal along the
# edge pins and each pin's stub joined to its port (flow/top/part_lef.py).
proc read_top_physical {} {
    global build_dir
    read_physical
    read_lef $build_dir/svt_part.lef
}

# ---------------------------------------------------------------- geometry

# Partitions stand in two rows of four around the strip, column c holding
# u_part<c> in the north row and u_part<c+4> in the south row. The strip
# is 40 um tall, because at 30 um the buses along it overflowed global
# routing by half next to the partitions' pin edges.
set columns        4
set channel        10.0
set strip_height   40.0
set edge_x          5.0
set edge_y         10.0
set part_halo       1.08
set core_margin     1.08
set place_step      0.432
set row_height      0.27

# Cells of the clock network go on legal sites and are fixed, so that
# legalization moves the logic around them instead. The nearest free
# site on the row is taken, within 40 sites (2.16 um), since taps and
# other fixed cells stand there.
proc place_fixed {inst x y} {
    global core_margin row_height
    set block [ord::get_db_block]
    set width [microns [[$inst getMaster] getWidth]]
    set site  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set row   [expr {round(($y - $core_margin) / $row_height)}]
    set base  [expr {$core_margin + $row * $row_height}]
    set first [expr {round(($x - $width / 2.0 - $core_margin) / $site)}]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$other getBBox]
        if {[microns [$box yMax]] <= $base + 0.001 || [microns [$box yMin]] >= $base + $row_height - 0.001} continue
        lappend fixed [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    set steps {0}
    for {set step 1} {$step <= 40} {incr step} { lappend steps $step [expr {-$step}] }
    foreach step $steps {
        set left [expr {$core_margin + ($first + $step) * $site}]
        set clear 1
        foreach span $fixed {
            lassign $span low high
            if {$left < $high - 0.001 && $left + $width > $low + 0.001} { set clear 0; break }
        }
        if {$clear} break
    }
    if {!$clear} { error "no free site for [$inst getName] near $x $y" }
    if {$step != 0} { puts [format "place_fixed: %s %d sites off %.3f %.3f" [$inst getName] $step $x $y] }
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    place_inst -name [$inst getName] -location [list $left $base] -orientation $orientation -status FIRM
}

proc snap {value step} { expr {round($value / $step) * $step} }
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Partition number, column and row from the instance name
proc partition_index {inst} {
    if {![regexp {^u_part(\d+)$} [$inst getName] -> index]} { error "unexpected partition [$inst getName]" }
    return $index
}

proc partitions {} {
    lsort -command {apply {{a b} { expr {[partition_index $a] - [partition_index $b]} }}} \
        [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq "svt_part" ? $inst : [continue]} }]
}

# Strip and column positions of the placed floorplan, in microns
proc strip_box {} {
    set north {}
    set south {}
    foreach inst [partitions] {
        set box [$inst getBBox]
        if {[partition_index $inst] < $::columns} { lappend north [microns [$box yMin]] } { lappend south [microns [$box yMax]] }
    }
    list [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north]
}

proc column_centre {column} {
    set box [[[ord::get_db_block] findInst u_part$column] getBBox]
    expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}
}
