// Proof module for the yield revision's low flag (make eco-yield-low-proof). The flag's first form compared the
// counter's next value, behind its carry chain; the form in credit_counters.patch adds only the three low bits.
// Both are written here as functions of one counter's base value (at most 511, as {1'b0, 9 bits}), the grant
// that reaches it, and the take, and Yosys's SAT solver proves them equal for every input.
module low_flag_proof (
  input  logic [8:0] base_count,
  input  logic [5:0] grant,
  input  logic       grant_here,
  input  logic       take,
  output logic       equal
);
  logic [9:0] base;
  logic [9:0] added;
  logic       fits;
  logic       fits_after_take;
  logic       first_form;

  assign base            = {1'b0, base_count};
  assign added           = base + (grant_here ? {4'd0, grant} : 10'd0);
  assign fits            = added <= 10'd511;
  assign fits_after_take = added <= 10'd512;
  assign first_form      = take ? (fits_after_take ? (added < 10'd5) : (base < 10'd5))
                                : (fits ? (added < 10'd4) : (base < 10'd4));

  logic [5:0] grant_in;
  logic       both_below_8;
  logic [3:0] low_bits_sum;
  logic       new_form;

  assign grant_in     = grant_here ? grant : 6'd0;
  assign both_below_8 = (base[9:3] == 7'd0) & (grant_in[5:3] == 3'd0);
`ifdef WRONG_SUM
  // a seeded fault, to see the proof fail: the sum drops its carry into bit 3
  assign low_bits_sum = {1'b0, base[2:0] + grant_in[2:0]};
`else
  assign low_bits_sum = {1'b0, base[2:0]} + {1'b0, grant_in[2:0]};
`endif
  assign new_form  = take ? (both_below_8 & (low_bits_sum < 4'd5)) : (both_below_8 & (low_bits_sum < 4'd4));

  assign equal = first_form == new_form;
endmodule
