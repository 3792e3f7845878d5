module ddu_crossbar
  import ddu_pkg::*;
#(
  localparam int CANDIDATES = 2 * LANES
) (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       scan_en,

  input  logic [CANDIDATES-1:0]                      candidate_request,
  input  logic [CANDIDATES-1:0]                      candidate_grant,
  input  logic [CANDIDATES-1:0][1:0]                 candidate_rank,
  input  logic [CANDIDATES-1:0][PORT_REC_W-1:0]      candidate_record,

  input  logic [STACKS-1:0]                          close_valid,
  input  logic [PORT_BATCH_W-1:0]                    close_batch,
  input  logic [TABLE_W-1:0]                         close_table,

  output logic [STACKS-1:0][PORTS_PER_SHARD-1:0]     port_valid,
  output logic [STACKS-1:0][PORTS_PER_SHARD*PORT_REC_W-1:0] port_data,
  output logic [STACKS-1:0]                          port_close_valid,
  output logic [PORT_BATCH_W-1:0]                    port_close_batch,
  output logic [TABLE_W-1:0]                         port_close_table
);

  // record without its table
  localparam int ROUTED_W = PORT_REC_W - TABLE_W;

  logic [CANDIDATES-1:0]                  x1_valid;
  logic [CANDIDATES-1:0][1:0]             x1_port;
  logic [CANDIDATES-1:0][ROUTED_W-1:0]    x1_record;
  logic [CANDIDATES-1:0]                  x1_clock;
  logic [1:0][TABLE_W-1:0]                x1_table;
  logic [1:0][TABLE_W-1:0]                parity_table;

  // x1 register at the inner corner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x1_valid <= '0;
      port_close_valid <= '0;
    end else begin
      x1_valid <= candidate_grant;
      port_close_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    x1_port <= candidate_rank;
    port_close_batch <= close_batch;
    port_close_table <= close_table;
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : gen_candidate
    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(candidate_request[c]),
      .scan_en(scan_en),
      .gated_clk(x1_clock[c])
    );

    logic [ROUTED_W-1:0] record;

    always_ff @(posedge x1_clock[c]) begin
      record <= {candidate_record[c][PORT_REC_W-1-:PORT_BATCH_W], candidate_record[c][KEY_W+POS_W-1:0]};
    end

    assign x1_record[c] = record;
  end

  // All requesting records of one batch parity belong to one open batch, so their
  // tables are equal and an OR gives the table without a select.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      parity_table[parity] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate_request[c] & (candidate_record[c][KEY_W+POS_W+TABLE_W] == parity[0])) begin
          parity_table[parity] = parity_table[parity] | candidate_record[c][KEY_W+POS_W+:TABLE_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    x1_table <= parity_table;
  end

  // shard and rank select a port, and the shard bits of the key are the partition number
  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      for (int p = 0; p < PORTS_PER_SHARD; p++) begin
        logic                hit;
        logic [ROUTED_W-1:0] data;
        hit = 1'b0;
        data = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          logic select;
          select = x1_valid[c] & (x1_record[c][KEY_W-1-:2] == k[1:0]) & (x1_port[c] == p[1:0]);
          hit = hit | select;
          data = data | ({ROUTED_W{select}} & x1_record[c]);
        end
        port_valid[k][p] = hit;
        port_data[k][p*PORT_REC_W+:PORT_REC_W] = {data[ROUTED_W-1-:PORT_BATCH_W], x1_table[data[ROUTED_W-PORT_BATCH_W]], data[KEY_W+POS_W-1:KEY_W], k[1:0], data[KEY_W-3:0]};
      end
    end
  end

endmodule
