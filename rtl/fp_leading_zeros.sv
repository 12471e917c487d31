// Leading-zero count of up to 31 bits as a balanced tree; an all-zero value counts WIDTH.
module fp_leading_zeros #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       count
);

  // Ones below the value stop the count at WIDTH.
  logic [31:0] padded;

  assign padded = {value, {(32 - WIDTH){1'b1}}};

  logic       any_2   [16];
  logic       count_2 [16];
  logic       any_4   [8];
  logic [1:0] count_4 [8];
  logic       any_8   [4];
  logic [2:0] count_8 [4];
  logic       any_16  [2];
  logic [3:0] count_16[2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      any_2[i]   = padded[2*i+1] | padded[2*i];
      count_2[i] = ~padded[2*i+1];
    end

    for (int i = 0; i < 8; i++) begin
      any_4[i]   = any_2[2*i+1] | any_2[2*i];
      count_4[i] = any_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end

    for (int i = 0; i < 4; i++) begin
      any_8[i]   = any_4[2*i+1] | any_4[2*i];
      count_8[i] = any_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end

    for (int i = 0; i < 2; i++) begin
      any_16[i]   = any_8[2*i+1] | any_8[2*i];
      count_16[i] = any_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end

    count = any_16[1] ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  end

endmodule
