# target: rtl/top/adcbe_decimator.sv
# The head wrap takes lane 1's ring from lane 2.
s/head_q\[1\]       <= ring_sample(lane_smp, 4);/head_q[1]       <= ring_sample(lane_smp, 8);/
