module ddu_pass_collector
  import ddu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic [PORTS_PER_SHARD:0][SLOT_W-1:0]          taken_payload,
  input  logic [SLOTS-1:0][PORTS_PER_SHARD:0]           entry_select,
  output logic [SLOTS-1:0][KEY_W+POS_W-1:0]             entry_record
);

  localparam int RECORD_W = KEY_W + POS_W;

  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic                entry_clk;
    logic [RECORD_W-1:0] entry_data;
    logic [RECORD_W-1:0] entry;

    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(|entry_select[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_comb begin
      entry_data = '0;
      for (int i = 0; i <= PORTS_PER_SHARD; i++) begin
        if (entry_select[e][i]) begin
          entry_data = entry_data | taken_payload[i][RECORD_W-1:0];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign entry_record[e] = entry;
  end

endmodule
