module ddu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_stage1_reg <= 1'b0;
      sync_stage2_reg <= 1'b0;
    end else begin
      sync_stage1_reg <= 1'b1;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  // test mode hands the pin straight to the logic, so scan controls every reset
  assign rst_sync_n = test_mode ? rst_async_n : sync_stage2_reg;

endmodule
