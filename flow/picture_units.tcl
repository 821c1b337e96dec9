# ============================================================================
# picture_units.tcl  Top pictures of the clock H-tree and the strip units
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} {
    ord::dbu_to_microns $value
}

# ---------------------------------------------------------------- geometry

set die [$block getDieArea]
set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top    [microns [$die yMax]]
set die_middle [expr {($die_bottom + $die_top) / 2.0}]

# The strip is the gap between the two partition rows.
set partitions {}
set strip_bottom $die_bottom
set strip_top    $die_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend partitions $inst
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $die_middle} {
        set strip_bottom [expr {max($strip_bottom, [microns [$box yMax]])}]
    } else {
        set strip_top [expr {min($strip_top, [microns [$box yMin]])}]
    }
}
if {[llength $partitions] != 8 || $strip_top <= $strip_bottom} {
    error "expected eight partitions around a strip, found [llength $partitions]"
}

proc pin_centre {pattern} {
    set xs {}
    set ys {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    if {![llength $xs]} { error "no top pins match $pattern" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ---------------------------------------------------------------- display

# Display controls take effect only in a GUI session, so this script runs
# under openroad -gui on the offscreen platform. With every layer off, the
# partition abstracts show only their outlines.
gui::set_display_controls Layers/*             visible false
gui::set_display_controls Nets/*               visible false
gui::set_display_controls Instances/StdCells/* visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls Misc/Scale\ bar      visible false

# ---------------------------------------------------------------- clock tree

# Each partition's clock pin is traced back to the clk port through its
# branch gate and the H-tree buffers. The root is the last driver that
# every path shares.
set clock_net [[$block findBTerm clk] getNet]
set tree_nets [list $clock_net]
set part_gates [dict create]
set paths {}
foreach inst $partitions {
    set net [[$inst findITerm clk] getNet]
    set path {}
    while {$net ne $clock_net} {
        lappend tree_nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no driver on [$net getName]" }
        lappend path $driver
        set input [$driver findITerm CLK]
        if {$input ne "NULL"} {
            dict set part_gates $driver $inst
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "[$driver getName] has no clock input" }
        set net [$input getNet]
    }
    lappend paths $path
}
set tree_nets  [lsort -unique $tree_nets]
if {[dict size $part_gates] != 8} { error "found [dict size $part_gates] partition gates on the clock paths" }

set root ""
foreach driver [lindex $paths 0] {
    set shared 1
    foreach path $paths {
        if {$driver ni $path} { set shared 0 }
    }
    if {$shared} {
        set root $driver
        break
    }
}
if {$root eq ""} { error "the partition clock paths share no driver" }
puts "clock tree: [llength $tree_nets] nets, root [$root getName]"

foreach net $tree_nets {
    focus_net [$net getName]
}
gui::set_display_controls Nets/Clock  visible true
gui::set_display_controls Nets/Signal visible true
gui::set_display_controls Layers/M6   visible true
gui::set_display_controls Layers/M7   visible true
gui::set_display_controls Layers/M6   color #ff9a1f
gui::set_display_controls Layers/M7   color #4ea1ff

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The two gates of a column stand back to back in the strip, so they share
# one mark: the north partition's gate is named above it, the south one's
# below.
dict for {gate part} $part_gates {
    lassign [centre $gate] x y
    set name [lindex [split [$gate getName] .] 0]
    add_label -position [list $x $y] -color #ff3b3b -size 14 "\u25cf"
    if {[lindex [centre $part] 1] > $die_middle} {
        add_label -position [list $x [expr {$y + 3}]] -anchor "bottom center" -color #ff3b3b -size 11 $name
    } else {
        add_label -position [list $x [expr {$y - 3}]] -anchor "top center" -color #ff3b3b -size 11 $name
    }
}
lassign [centre $root] x y
add_label -position [list [expr {$x + 2}] [expr {$y + 3}]] -anchor "bottom left" -color white -size 11 "root"
lassign [pin_centre clk] x y
add_label -position [list [expr {$x + 2}] [expr {$y + 3}]] -anchor "bottom left" -color white -size 11 "clk"

set legend_x $die_right
set legend_y $die_top
foreach inst $partitions {
    set legend_x [expr {min($legend_x, [microns [[$inst getBBox] xMin]] + 4)}]
    set legend_y [expr {min($legend_y, [microns [[$inst getBBox] yMin]] + 4)}]
}
add_label -position [list $legend_x $legend_y] -anchor "bottom left" -color #ff3b3b -size 12 \
    "\u25cf partition branch gates"
add_label -position [list $legend_x [expr {$legend_y + 7}]] -anchor "bottom left" -color #4ea1ff -size 12 \
    "M7, trunk and taps"
add_label -position [list $legend_x [expr {$legend_y + 14}]] -anchor "bottom left" -color #ff9a1f -size 12 \
    "M6, east-west arms"

save_image -area [list $die_left $die_bottom $die_right $die_top] -resolution 0.35 $::env(PICTURE_CLOCK)

gui::clear_labels
focus_net -clear
gui::set_display_controls Layers/* visible false
gui::set_display_controls Nets/*   visible false

# ---------------------------------------------------------------- strip units

# The GUI has eight highlight colours, too few for nine units and too
# alike. Each unit's cells are therefore copied as obstructions onto a
# layer that nothing else in this view uses, and the layer takes the
# unit's colour. The database is never written. The last row takes every
# cell that no unit claims.
set units {
    {u_ingress.*}                   #3b8cff  V5   "distributor"
    {u_cal_table.*}                 #ffe600  M6   "calibration table"
    {u_strip0.*}                    #ff2020  V6   "strip stage 0"
    {u_strip1.*}                    #ff8c00  M7   "strip stage 1"
    {u_strip2.*}                    #00ffe0  V7   "strip stage 2"
    {u_strip3.*}                    #a64dff  M8   "strip stage 3"
    {u_egress.*}                    #33ff33  V8   "egress"
    {u_axi_regs.*}                  #ff40c0  M9   "AXI registers"
    {u_clock_reset.* u_gate_*}      #ffffff  V9   "clock and reset"
    {*}                             #909090  Pad  "buffers and top glue"
}
set unit_count [expr {[llength $units] / 4}]

set counts [lrepeat $unit_count 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set unit 0
    foreach {patterns color layer label} $units {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found 1 }
        }
        if {$found} break
        incr unit
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lset counts $unit [expr {[lindex $counts $unit] + 1}]
}

# Layers are drawn at half strength over the black background, so each
# legend mark takes the colour as it shows in the picture.
proc shown {color} {
    scan $color "#%2x%2x%2x" red green blue
    format "#%02x%02x%02x" [expr {$red / 2}] [expr {$green / 2}] [expr {$blue / 2}]
}

set margin   12.0
set legend_y [expr {$strip_top + $margin / 2.0}]
set step     [expr {($die_right - $die_left) / $unit_count}]
set unit 0
foreach {patterns color layer label} $units {
    if {[lindex $counts $unit] == 0} { error "no cells of $label ($patterns)" }
    gui::set_display_controls Layers/$layer visible true
    gui::set_display_controls Layers/$layer color $color
    set x [expr {$die_left + ($unit + 0.2) * $step}]
    add_label -position [list $x $legend_y] -anchor "right center" -color [shown $color] -size 16 "\u25a0"
    add_label -position [list [expr {$x + 1}] $legend_y] -anchor "left center" -color #c0c0c0 -size 13 $label
    puts [format "strip: %-22s %6d cells" $label [lindex $counts $unit]]
    incr unit
}

lassign [pin_centre dec_*] x y
add_label -position [list [expr {$die_left + 1}] $y] -anchor "left center" -color white -size 12 "decoder"
lassign [pin_centre pre_*] x y
add_label -position [list [expr {$die_right - 1}] $y] -anchor "right center" -color white -size 12 "precoder"
lassign [pin_centre s_axi_*] x y
add_label -position [list $x [expr {$strip_bottom - $margin / 2.0}]] -color white -size 12 \
    "AXI and clk pins on the south edge"

save_image -area [list $die_left [expr {$strip_bottom - $margin}] $die_right [expr {$strip_top + $margin}]] \
    -resolution 0.2 $::env(PICTURE_STRIP)
