module gated_reset_flop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] data,
  output logic [3:0] held
);

  // the enable wraps the reset, so clockgate may gate the reset flops
  always_ff @(posedge clk) begin
    if (enable) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= data;
      end
    end
  end

endmodule
