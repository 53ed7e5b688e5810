# ============================================================================
# unconstrained_input.sdc  Lane constraints with the slice inputs untimed
# ============================================================================

# The placement check must fail on this file: without their input delay
# the slice words reach the input register with no clocked arrival.
source constraints/adcbe_lane.func.sdc

unset_input_delay -clock ck_smp [get_ports ring_data*]
