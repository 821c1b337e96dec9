# ============================================================================
# picture_eco.tcl  The partition's ECO cells in their neighbourhood
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- display

# Display controls act only in a GUI session, so this script runs under
# openroad -gui on the offscreen platform. The new cells are copied as
# obstructions onto M7, which the partition does not use, and the other
# cells onto M8, so that each set takes one colour. The database is never
# written.
gui::set_display_controls Layers/*             visible false
gui::set_display_controls Nets/*               visible false
gui::set_display_controls Instances/StdCells/* visible false
gui::set_display_controls Instances/Physical/* visible false

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set layer M8
    if {[string match u_group.u_bound.* $name] || [string match eco_bound_* $name]} {
        set layer M7
        incr added
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {$added == 0} { error "no ECO cells in $::env(PICTURE_DEF)" }
puts "picture_eco: $added new cells"

gui::set_display_controls Layers/M7 visible true
gui::set_display_controls Layers/M7 color #ffff00
gui::set_display_controls Layers/M8 visible true
gui::set_display_controls Layers/M8 color #606060

save_image -area $::env(PICTURE_AREA) -resolution 0.02 $::env(PICTURE_PNG)
