# ============================================================================
# power_grid.tcl  Supply grid and its checks
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 1_floorplan

source $settings/grid.tcl
pdngen
global_connect

# ---------------------------------------------------------------- checks

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

save_stage 2_grid
