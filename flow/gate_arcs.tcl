# ============================================================================
# gate_arcs.tcl  Sequential libraries with unconditioned clock gate arcs
# ============================================================================

# The kit's clock gates carry a condition on ENA and SE on their CLK to
# GCLK delay arcs. With SE held high by case analysis in shift mode, the
# timer then passes no clock edge through a gate and leaves every register
# behind it untimed. The copy drops that condition from the delay arcs
# alone and fails where it finds none.
proc read_gate_arc_library {path work {corner ""}} {
    set condition {when : "(ENA) + (!ENA * SE)";}
    file mkdir $work
    set copy_path $work/[file tail $path]

    set source [open $path]
    set copy [open $copy_path w]
    set dropped 0
    set arc_type ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(timing|internal_power|pin)\s*\(} $line]} { set arc_type "" }
        regexp {^\s*timing_type : (\w+);} $line -> arc_type
        if {[string trim $line] eq $condition && [string match combinational* $arc_type]} {
            incr dropped
            continue
        }
        puts $copy $line
    }
    close $source
    close $copy

    if {!$dropped} { error "no clock gate condition found in [file tail $path]" }
    if {$corner eq ""} { read_liberty $copy_path } else { read_liberty -corner $corner $copy_path }
    return $dropped
}
