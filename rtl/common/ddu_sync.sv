module ddu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_reg;
  logic [WIDTH-1:0] sync_stage2_reg;

  always_ff @(posedge clk) begin
    sync_stage1_reg <= d;
    sync_stage2_reg <= sync_stage1_reg;
  end

  assign q = sync_stage2_reg;

endmodule
