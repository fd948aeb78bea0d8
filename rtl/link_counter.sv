// Saturating event counter

module link_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [16:0] low_sum;
  logic        high_full;

  // Split the carry so that each half counts on its own
  assign low_sum = {1'b0, count[15:0]} + {15'd0, increment};
  assign high_full = (count[31:16] == 16'hFFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (high_full && low_sum[16]) begin
      count <= 32'hFFFF_FFFF;
    end else if (increment != 2'd0) begin
      count[15:0] <= low_sum[15:0];
      if (low_sum[16]) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
