# ============================================================================
# div2_out_hold.sdc     Shift constraints that the flat timing must fail
# ============================================================================

source constraints/adcbe.shift.sdc

# ck_div2_out would have to hold 1 ns past the port registers' clock, which
# the forwarded clock never does
set_output_delay {*}$shift_clock -min -1000.0 [get_ports ck_div2_out]
