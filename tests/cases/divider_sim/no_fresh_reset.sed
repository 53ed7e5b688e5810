# ============================================================================
# no_fresh_reset.sed    Output stage frame flags left out of reset
# ============================================================================
# target: rtl/top/adcbe_output_stage.sv

# out_valid is unknown for a few ck_div2 cycles after the power-up reset
# is released, and known from then on.
/fresh_q <= 8'd0;/d
