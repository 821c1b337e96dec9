# ============================================================================
# pins.tcl  Partition pins on the strip-side edge
# ============================================================================

# Every pin is on the south edge, which faces the strip in the north row
# (R0) and again in the south row, where the copies are mirrored (MX).
# Tones arrive on the west half and vectors leave on the east half, next
# to the estimate and steering SRAMs that feed them.

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
proc span {from to} {
    global die_width
    format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# The clock pin sits at the centre of the edge, right beside the top's
# branch tap, so the partition's tree starts from the middle of its logic.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

set_io_pin_constraint -region [span 0.02 0.48] -group -order \
    -pin_names {ti_valid ti_credit ti_data[*] ti_cal[*]}
set_io_pin_constraint -region [span 0.52 0.66] -group -order \
    -pin_names {rst_n cfg_enable cfg_flush cfg_mu[*] cfg_flush_mask[*] st_* scan_en scan_mode}
set_io_pin_constraint -region [span 0.52 0.66] -group -order \
    -pin_names {scan_in[*] scan_out[*]}
set_io_pin_constraint -region [span 0.66 0.98] -group -order \
    -pin_names {vo_valid vo_ready vo_data[*]}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
