# target: rtl/top/adcbe_output_stage.sv
# Each unit drives the out_data word of release 1.0's order.
s/localparam int WORD = (unit + 2) % 8;/localparam int WORD = unit;/
