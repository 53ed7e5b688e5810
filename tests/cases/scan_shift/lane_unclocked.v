// ============================================================================
// lane_unclocked.v      Small lane netlist with one flop off the clock
// ============================================================================

// Six chains of two scan flops. The second flop of chain 2 has its clock
// pin tied low, so the shift simulation must fail on that chain.

module adcbe_lane (ck_smp, ring_data, smp_rst_n, ck_core, core_rst, div_sync, coef_we, coef_re,
    coef_addr, coef_data, coef_rdata, smp_out, stat_valid, stat_locked, stat_guard, nbr_west_in,
    nbr_west_out, nbr_east_in, nbr_east_out, lane_index, scan_en, scan_mode, scan_in, scan_out);
 input ck_smp;
 input [51:0] ring_data;
 input smp_rst_n;
 input ck_core;
 input core_rst;
 input div_sync;
 input coef_we;
 input coef_re;
 input [4:0] coef_addr;
 input [15:0] coef_data;
 output [15:0] coef_rdata;
 output [31:0] smp_out;
 output [1:0] stat_valid;
 output stat_locked;
 output stat_guard;
 input [101:0] nbr_west_in;
 output [101:0] nbr_west_out;
 input [101:0] nbr_east_in;
 output [101:0] nbr_east_out;
 input [2:0] lane_index;
 input scan_en;
 input scan_mode;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire chain0_first;
 wire chain0_second;
 wire chain1_first;
 wire chain1_second;
 wire chain2_first;
 wire chain2_second;
 wire chain3_first;
 wire chain3_second;
 wire chain4_first;
 wire chain4_second;
 wire chain5_first;
 wire chain5_second;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(chain0_first), .QN(chain0_second));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_second), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_second), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(1'b0), .D(1'b0), .SE(scan_en), .SI(chain2_first), .QN(chain2_second));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_second), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(chain3_first), .QN(chain3_second));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_second), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(chain4_first), .QN(chain4_second));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_second), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(chain5_first), .QN(chain5_second));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_second), .Y(scan_out[5]));
endmodule
