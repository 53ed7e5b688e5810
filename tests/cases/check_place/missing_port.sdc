# ============================================================================
# missing_port.sdc      Lane constraints naming a port that does not exist
# ============================================================================

# The placement check must fail on this file: the input delay names a
# port that the lane does not have, so it constrains nothing.
source constraints/adcbe_lane.func.sdc

set_input_delay -clock ck_core -max 500.0 [get_ports coef_strobe]
