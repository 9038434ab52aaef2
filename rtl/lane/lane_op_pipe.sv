// Operation words of the I2, A, R and W stages.
module lane_op_pipe
  import lane_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  lane_op_t issue_op,
  output lane_op_t op_i2,
  output lane_op_t op_a,
  output lane_op_t op_r,
  output lane_op_t op_w
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_i2 <= '0;
      op_a  <= '0;
      op_r  <= '0;
      op_w  <= '0;
    end else begin
      op_i2 <= issue_op;
      op_a  <= op_i2;
      op_r  <= op_a;
      op_w  <= op_r;
    end
  end

endmodule
