module ddu_port_stage
  import ddu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                partition_reset_in_n,
  input  logic                                scan_en,

  input  logic [PORTS_PER_SHARD-1:0]          record_valid_in,
  input  logic [PORTS_PER_SHARD*PORT_REC_W-1:0] record_data_in,
  input  logic                                close_valid_in,
  input  logic [PORT_BATCH_W-1:0]             close_batch_in,
  input  logic [TABLE_W-1:0]                  close_table_in,
  input  logic [2:0]                          stat_addr_in,
  input  logic                                stat_clear_in,

  output logic                                partition_reset_n,
  output logic [PORTS_PER_SHARD-1:0]          rec_valid,
  output logic [PORTS_PER_SHARD*PORT_REC_W-1:0] rec_data,
  output logic                                close_valid,
  output logic [PORT_BATCH_W-1:0]             close_batch,
  output logic [TABLE_W-1:0]                  close_table,
  output logic [2:0]                          stat_addr,
  output logic                                stat_clear,

  input  logic [2:0]                          credit,
  input  logic                                drained,
  input  logic [31:0]                         stat_rdata,
  output logic [2:0]                          credit_return,
  output logic                                drained_return,
  output logic [31:0]                         stat_value
);

  logic [PORTS_PER_SHARD-1:0] port_clock;

  // partition reset pipeline stage
  always_ff @(posedge clk) begin
    partition_reset_n <= partition_reset_in_n;
  end

  // x2 port register next to the partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= '0;
      close_valid <= 1'b0;
      stat_addr <= 3'd0;
      stat_clear <= 1'b0;
      credit_return <= 3'd0;
      drained_return <= 1'b0;
    end else begin
      rec_valid <= record_valid_in;
      close_valid <= close_valid_in;
      stat_addr <= stat_addr_in;
      stat_clear <= stat_clear_in;
      credit_return <= credit;
      drained_return <= drained;
    end
  end

  for (genvar p = 0; p < PORTS_PER_SHARD; p++) begin : gen_port
    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(record_valid_in[p]),
      .scan_en(scan_en),
      .gated_clk(port_clock[p])
    );

    logic [PORT_REC_W-1:0] record;

    always_ff @(posedge port_clock[p]) begin
      record <= record_data_in[p*PORT_REC_W+:PORT_REC_W];
    end

    assign rec_data[p*PORT_REC_W+:PORT_REC_W] = record;
  end

  always_ff @(posedge clk) begin
    close_batch <= close_batch_in;
    close_table <= close_table_in;
    stat_value <= stat_rdata;
  end

endmodule
