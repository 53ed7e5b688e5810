# target: rtl/top/adcbe_decimator.sv
# The second cycle of units 0 and 1 reads the tail of frame k, not k-1.
s/late\[i\] = tail_prev_q\[ring + 32\];/late[i] = tail_frame_q[ring + 32];/
