module ddu_drain_seq
  import ddu_pkg::*;
#(
  parameter int OUTSTANDING = 6
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [2*SUB_BUCKETS-1:0][SLOTS-1:0]    fill_map,
  output logic [2*SUB_BUCKETS-1:0]               row_clear,
  input  logic [1:0]                             half_filling,
  input  logic [1:0]                             half_closed,
  input  logic [1:0][3:0]                        half_number,
  input  logic [1:0][TABLE_W-1:0]                half_table,
  output logic [1:0]                             half_free,
  input  logic                                   close_taken,
  input  logic                                   close_half,
  input  logic [3:0]                             close_number,
  input  logic [TABLE_W-1:0]                     close_table,
  input  logic [1:0][$clog2(SLOTS+1)-1:0]        collector_count,
  output logic [1:0]                             collector_issue,
  input  logic                                   uk_accept,
  input  logic                                   im_accept,
  output logic                                   read_enable,
  output logic [$clog2(SUB_BUCKETS):0]           read_address,
  output logic                                   beat_valid,
  output logic                                   beat_pass,
  output logic                                   beat_pass_half,
  output logic [SLOTS-1:0]                       beat_mask,
  output logic                                   beat_last,
  output logic [$clog2(SUB_BUCKETS)-1:0]         beat_sub_bucket,
  output logic [TABLE_W-1:0]                     beat_table,
  output logic [3:0]                             beat_number
);

  localparam int SUB_W = $clog2(SUB_BUCKETS);
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int OUTSTANDING_W = $clog2(OUTSTANDING + 1);

  // room in both output streams
  logic [OUTSTANDING_W-1:0] uk_outstanding;
  logic [OUTSTANDING_W-1:0] im_outstanding;
  logic                     room;

  assign room = uk_outstanding < OUTSTANDING_W'(OUTSTANDING) && im_outstanding < OUTSTANDING_W'(OUTSTANDING);

  // a drain starts in the cycle its close is taken, which saves a cycle of latency
  logic                drain_half;
  logic                draining;
  logic [TABLE_W-1:0]  drain_table;
  logic [3:0]          drain_number;

  assign draining = half_closed[drain_half] || (close_taken && close_half == drain_half);
  assign drain_table = half_closed[drain_half] ? half_table[drain_half] : close_table;
  assign drain_number = half_closed[drain_half] ? half_number[drain_half] : close_number;

  // first non-empty sub-bucket of that half
  logic [SUB_BUCKETS-1:0] occupied;
  logic [SUB_BUCKETS-1:0] first;
  logic [SUB_W-1:0]       first_index;
  logic [SLOTS-1:0]       first_mask;
  logic                   any_occupied;
  logic                   more_occupied;
  logic                   lower_occupied;

  always_comb begin
    for (int s = 0; s < SUB_BUCKETS; s++) begin
      occupied[s] = |fill_map[{drain_half, SUB_W'(s)}];
    end
    lower_occupied = 1'b0;
    for (int s = 0; s < SUB_BUCKETS; s++) begin
      first[s] = occupied[s] && !lower_occupied;
      lower_occupied = lower_occupied | occupied[s];
    end
    any_occupied = |occupied;
    more_occupied = |(occupied & ~first);
    first_index = '0;
    first_mask = '0;
    for (int s = 0; s < SUB_BUCKETS; s++) begin
      if (first[s]) begin
        first_index = first_index | SUB_W'(s);
        first_mask = first_mask | fill_map[{drain_half, SUB_W'(s)}];
      end
    end
  end

  // choice of the beat, pass-through first
  logic [1:0] full;
  logic       flush;
  logic [1:0] issue_full;
  logic       issue_flush;
  logic       issue_read;
  logic       issue_empty;
  logic       issue;
  logic       issue_last;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      full[h] = half_filling[h] && collector_count[h] == COUNT_W'(SLOTS);
    end
    flush = draining && collector_count[drain_half] != '0;
    issue_full[0] = room && full[0];
    issue_full[1] = room && !full[0] && full[1];
    issue_flush = room && full == '0 && flush;
    issue_read = room && full == '0 && draining && !flush && any_occupied;
    issue_empty = room && full == '0 && draining && !flush && !any_occupied;
    issue = issue_full != '0 || issue_flush || issue_read || issue_empty;
    issue_last = (issue_flush && !any_occupied) || (issue_read && !more_occupied) || issue_empty;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      collector_issue[h] = issue_full[h] || (issue_flush && int'(drain_half) == h);
      half_free[h] = issue_last && int'(drain_half) == h;
    end
    for (int x = 0; x < 2 * SUB_BUCKETS; x++) begin
      row_clear[x] = issue_read && x / SUB_BUCKETS == int'(drain_half) && first[x % SUB_BUCKETS];
    end
  end

  // accept comes from ready late in the cycle, so it only picks between counts built before it.
  // both counts are kept as wires, or synthesis folds accept back into the sum
  logic [1:0]                               stream_accept;
  logic [1:0][OUTSTANDING_W-1:0]            outstanding;
  logic [1:0][OUTSTANDING_W-1:0]            outstanding_up;
  logic [1:0][OUTSTANDING_W-1:0]            outstanding_down;
  (* keep *) logic [1:0][OUTSTANDING_W-1:0] outstanding_if_accepted;
  (* keep *) logic [1:0][OUTSTANDING_W-1:0] outstanding_if_held;
  logic [1:0][OUTSTANDING_W-1:0]            outstanding_next;

  assign stream_accept = {im_accept, uk_accept};
  assign outstanding = {im_outstanding, uk_outstanding};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      outstanding_up[k] = outstanding[k] + 1'b1;
      outstanding_down[k] = outstanding[k] - 1'b1;
      outstanding_if_accepted[k] = issue ? outstanding[k] : outstanding_down[k];
      outstanding_if_held[k] = issue ? outstanding_up[k] : outstanding[k];
      outstanding_next[k] = stream_accept[k] ? outstanding_if_accepted[k] : outstanding_if_held[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_half <= 1'b0;
      uk_outstanding <= '0;
      im_outstanding <= '0;
    end else begin
      drain_half <= drain_half ^ issue_last;
      uk_outstanding <= outstanding_next[0];
      im_outstanding <= outstanding_next[1];
    end
  end

  // D0 register
  logic [SLOTS-1:0] flush_mask;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      flush_mask[i] = COUNT_W'(i) < collector_count[drain_half];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      beat_valid <= issue;
      read_enable <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {drain_half, first_index};
    beat_pass <= issue_full != '0 || issue_flush;
    beat_last <= issue_last;
    if (issue_full[0]) begin
      beat_pass_half <= 1'b0;
      beat_mask <= '1;
      beat_sub_bucket <= '0;
      beat_table <= half_table[0];
      beat_number <= half_number[0];
    end else if (issue_full[1]) begin
      beat_pass_half <= 1'b1;
      beat_mask <= '1;
      beat_sub_bucket <= '0;
      beat_table <= half_table[1];
      beat_number <= half_number[1];
    end else begin
      beat_pass_half <= drain_half;
      beat_sub_bucket <= issue_read ? first_index : '0;
      beat_table <= drain_table;
      beat_number <= drain_number;
      if (issue_flush) begin
        beat_mask <= flush_mask;
      end else if (issue_read) begin
        beat_mask <= first_mask;
      end else begin
        beat_mask <= '0;
      end
    end
  end

  // checks
  // They start at the first reset, because the power-up state is arbitrary and
  // the pipelined reset reaches this level a few edges after the top's.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  outstanding_in_range : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) uk_outstanding <= OUTSTANDING_W'(OUTSTANDING) && im_outstanding <= OUTSTANDING_W'(OUTSTANDING));
`endif

endmodule
