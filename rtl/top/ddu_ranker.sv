module ddu_ranker
  import ddu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic [LANES-1:0]           head_request,
  input  logic [LANES-1:0][1:0]      head_shard,
  input  logic [LANES-1:0]           new_request,
  input  logic [LANES-1:0][1:0]      new_shard,
  output logic [LANES-1:0]           head_grant,
  output logic [LANES-1:0]           new_grant,
  output logic [LANES-1:0][1:0]      head_rank,
  output logic [LANES-1:0][1:0]      new_rank,

  input  logic [LANES-1:0]           head_parity,
  input  logic                       new_valid,
  input  logic [OPEN_W-1:0]          new_slot,
  input  logic                       new_last,
  input  logic [TABLE_W-1:0]         new_table,

  input  logic [STACKS-1:0][2:0]     credit_return,
  input  logic [STACKS-1:0]          drained_return,

  output logic [STACKS-1:0]          close_valid,
  output logic [PORT_BATCH_W-1:0]    close_batch,
  output logic [TABLE_W-1:0]         close_table,
  output logic [BATCH_W-1:0]         oldest_batch,
  output logic [BATCH_W-1:0]         oldest_batch_next,
  output logic [STACKS-1:0]          allow_oldest,
  output logic [STACKS-1:0]          allow_next,
  output logic [OPEN_BATCHES-1:0][TABLE_W-1:0] batch_tables
);

  // count of set inputs as a thermometer saturated at four: bit k-1 means at least k
  function automatic logic [3:0] merge_counts(
    input logic [3:0] a,
    input logic [3:0] b
  );
    logic [3:0] merged;
    merged[0] = a[0] | b[0];
    merged[1] = a[1] | b[1] | (a[0] & b[0]);
    merged[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    merged[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return merged;
  endfunction

  function automatic logic [3:0] count_eight(
    input logic [7:0] bits
  );
    logic [3:0] pair [4];
    logic [3:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {2'b00, bits[2*i] & bits[2*i+1], bits[2*i] | bits[2*i+1]};
    end
    quad[0] = merge_counts(pair[0], pair[1]);
    quad[1] = merge_counts(pair[2], pair[3]);
    return merge_counts(quad[0], quad[1]);
  endfunction

  function automatic logic [1:0] rank_code(
    input logic [2:0] count
  );
    return {count[1], (count[0] & !count[1]) | count[2]};
  endfunction

  logic [2:0]                 start_lane;
  logic [LANES-1:0][LANES-1:0] ahead;

  logic [STACKS-1:0][5:0]     credits;
  logic [STACKS-1:0][2:0]     credit_returned;
  logic [STACKS-1:0]          close_sent;
  logic [STACKS-1:0]          close_send;
  logic [STACKS-1:0]          close_pending;
  logic                       batch_closed;
  logic [OPEN_BATCHES-1:0][TABLE_W-1:0] batch_table;
  logic [STACKS-1:0][1:0]     lag;
  logic [STACKS-1:0][3:0]     limit;

  logic [LANES-1:0][3:0]      head_count;
  logic [LANES-1:0][3:0]      new_count;
  logic [LANES-1:0][3:0]      head_limit;
  logic [LANES-1:0][3:0]      new_limit;
  logic [STACKS-1:0][3:0]     shard_total;
  logic [STACKS-1:0][3:0]     shard_granted;
  logic [STACKS-1:0][5:0]     credits_base;

  // lane j goes ahead of lane i in this cycle's order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead[i][j] = 3'(j - start_lane) < 3'(i - start_lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_lane <= 3'd0;
    end else begin
      start_lane <= start_lane + 3'd1;
    end
  end

  // A partition's close token takes its credit first, and waits until the partition has
  // drained the batch two before (see the drain hold below).
  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      close_send[k] = close_pending[k] & !close_sent[k] & (credits[k] != 6'd0) & (lag[k] <= 2'd1);
      limit[k][0] = credits[k] > {5'd0, close_send[k]};
      limit[k][1] = credits[k] > {4'd0, close_send[k], !close_send[k]};
      limit[k][2] = credits[k] > {4'd0, 1'b1, close_send[k]};
      limit[k][3] = credits[k] > {3'd0, close_send[k], !close_send[k], !close_send[k]};
    end
  end

  // rank within each shard, heads ahead of new records
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] heads_ahead;
      logic [LANES-1:0] heads_same;
      logic [LANES-1:0] news_ahead;
      for (int j = 0; j < LANES; j++) begin
        heads_ahead[j] = head_request[j] & (head_shard[j] == head_shard[i]) & ahead[i][j];
        heads_same[j] = head_request[j] & (head_shard[j] == new_shard[i]);
        news_ahead[j] = new_request[j] & (new_shard[j] == new_shard[i]) & ahead[i][j];
      end
      head_count[i] = count_eight(heads_ahead);
      new_count[i] = merge_counts(count_eight(heads_same), count_eight(news_ahead));
      head_limit[i] = limit[head_shard[i]];
      new_limit[i] = limit[new_shard[i]];
      head_grant[i] = head_request[i] & |(head_limit[i] & ~head_count[i]);
      new_grant[i] = new_request[i] & |(new_limit[i] & ~new_count[i]);
      head_rank[i] = rank_code(head_count[i][2:0]);
      new_rank[i] = rank_code(new_count[i][2:0]);
    end
  end

  // grants per shard for the credit count, as a thermometer
  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      logic [LANES-1:0] heads_in;
      logic [LANES-1:0] news_in;
      for (int j = 0; j < LANES; j++) begin
        heads_in[j] = head_request[j] & (head_shard[j] == k[1:0]);
        news_in[j] = new_request[j] & (new_shard[j] == k[1:0]);
      end
      shard_total[k] = merge_counts(count_eight(heads_in), count_eight(news_in));
      shard_granted[k] = shard_total[k] & limit[k];
    end
  end

  // The returned credits are registered here again, because they come a long way from
  // the port stages and the adder after them would not fit behind the wire.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= credit_return;
    end
  end

  // credits before this cycle's grants, then one select by the grant count
  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      credits_base[k] = credits[k] - {5'd0, close_send[k]} + {3'd0, credit_returned[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < STACKS; k++) begin
        credits[k] <= 6'(QUEUE_DEPTH);
      end
    end else begin
      for (int k = 0; k < STACKS; k++) begin
        casez (shard_granted[k])
          4'b1???: credits[k] <= credits_base[k] - 6'd4;
          4'b01??: credits[k] <= credits_base[k] - 6'd3;
          4'b001?: credits[k] <= credits_base[k] - 6'd2;
          4'b0001: credits[k] <= credits_base[k] - 6'd1;
          default: credits[k] <= credits_base[k];
        endcase
      end
    end
  end

  // Close tokens, each partition's own. A partition's token of the oldest open batch is
  // due once every record of that batch has passed the input stage and every one of them
  // in the partition's shard has been granted. Records in the lanes belong to the oldest
  // open batch or to one of the next seven, so each count is kept by the batch number
  // modulo eight. Entries and grants are counted a cycle late, the entries with the flag of
  // the batch's last beat, so a count is never below the records that it stands for.
  logic                       entry_valid;
  logic [OPEN_W-1:0]          entry_slot;
  logic                       entry_last;
  logic [STACKS-1:0][3:0]     entry_count;
  logic [LANES-1:0]           granted_head;
  logic [LANES-1:0][1:0]      granted_head_shard;
  logic [LANES-1:0]           granted_head_parity;
  logic [LANES-1:0]           granted_new;
  logic [LANES-1:0][1:0]      granted_new_shard;
  logic                       granted_new_parity;
  logic [1:0][STACKS-1:0][2:0] grant_count;
  logic [OPEN_BATCHES-1:0][STACKS-1:0][8:0] outstanding;
  logic [OPEN_BATCHES-1:0]    entered;
  logic [OPEN_W-1:0]          oldest_slot;
  logic [OPEN_W-1:0]          next_slot;

  assign oldest_slot = oldest_batch[OPEN_W-1:0];
  assign next_slot = oldest_batch_next[OPEN_W-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      granted_head <= '0;
      granted_new <= '0;
    end else begin
      entry_valid <= new_valid;
      granted_head <= head_grant;
      granted_new <= new_grant;
    end
  end

  // the records of a beat in each shard
  logic [STACKS-1:0][3:0]     beat_count;

  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      beat_count[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        beat_count[k] = beat_count[k] + {3'd0, new_shard[j] == k[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= new_slot;
    entry_last <= new_last;
    entry_count <= beat_count;
    granted_head_shard <= head_shard;
    granted_head_parity <= head_parity;
    granted_new_shard <= new_shard;
    granted_new_parity <= new_slot[0];
  end

  // the grants of a cycle, by batch parity and shard: at most four a shard
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < STACKS; k++) begin
        grant_count[parity][k] = '0;
        for (int j = 0; j < LANES; j++) begin
          grant_count[parity][k] = grant_count[parity][k]
            + {2'd0, granted_head[j] & (granted_head_shard[j] == k[1:0]) & (granted_head_parity[j] == parity[0])}
            + {2'd0, granted_new[j] & (granted_new_shard[j] == k[1:0]) & (granted_new_parity == parity[0])};
        end
      end
    end
  end

  // Only the oldest open batch and the next are granted, and they differ in parity. A
  // grant counted here was made a cycle before, when the oldest batch was this one or,
  // if that batch closed then, the one before; a closed batch has no record left, so the
  // parity still names the batch.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
        for (int k = 0; k < STACKS; k++) begin
          logic [8:0] added;
          logic [8:0] taken;
          added = (entry_valid & (entry_slot == OPEN_W'(slot))) ? {5'd0, entry_count[k]} : 9'd0;
          if (oldest_slot == OPEN_W'(slot)) begin
            taken = {6'd0, grant_count[oldest_slot[0]][k]};
          end else if (next_slot == OPEN_W'(slot)) begin
            taken = {6'd0, grant_count[next_slot[0]][k]};
          end else begin
            taken = 9'd0;
          end
          outstanding[slot][k] <= outstanding[slot][k] + added - taken;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entered <= '0;
    end else begin
      for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
        if (batch_closed & (oldest_slot == OPEN_W'(slot))) begin
          entered[slot] <= 1'b0;
        end else if (entry_valid & entry_last & (entry_slot == OPEN_W'(slot))) begin
          entered[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_pending <= '0;
    end else begin
      for (int k = 0; k < STACKS; k++) begin
        close_pending[k] <= !batch_closed & entered[oldest_slot] & (outstanding[oldest_slot][k] == 9'd0);
      end
    end
  end

  // the batch closes once every partition has its token
  assign batch_closed = &(close_sent | close_send);

  // the batch after the oldest has a register of its own, which the lanes' hold tests read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_batch <= '0;
      oldest_batch_next <= 8'd1;
      close_sent <= '0;
    end else if (batch_closed) begin
      oldest_batch <= oldest_batch_next;
      oldest_batch_next <= oldest_batch_next + 8'd1;
      close_sent <= '0;
    end else begin
      close_sent <= close_sent | close_send;
    end
  end

  assign close_valid = close_send;
  assign close_batch = oldest_batch[PORT_BATCH_W-1:0];
  assign close_table = batch_table[oldest_slot];

  // Table of each batch in the top, from each of its beats: the input stage gives every
  // beat of a batch the table of its first. The lanes' records take theirs from here.
  always_ff @(posedge clk) begin
    if (new_valid) begin
      batch_table[new_slot] <= new_table;
    end
  end

  assign batch_tables = batch_table;

  // Drain hold. A record of batch b goes to the half of its partition that batch b - 2
  // used, so it is eligible only once that partition has freed the half. lag counts the
  // close tokens that a partition has taken and not drained yet: the oldest open batch o
  // is eligible in a shard while its lag is at most one, and the next while it is zero,
  // both raised by one once the partition has its token of o. The drain pulses are
  // registered here again, as the credits are.
  logic [STACKS-1:0]      drained_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained_seen <= '0;
      lag <= '0;
    end else begin
      drained_seen <= drained_return;
      for (int k = 0; k < STACKS; k++) begin
        lag[k] <= lag[k] + 2'(close_send[k]) - 2'(drained_seen[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      allow_oldest[k] = lag[k] <= 2'd1 + 2'(close_sent[k]);
      allow_next[k] = lag[k] <= 2'(close_sent[k]);
    end
  end

  // checks
  next_follows_oldest: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) oldest_batch_next == oldest_batch + 8'd1);
  // a partition drains only batches whose token it has taken, and holds two at most
  lag_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (lag[0] <= 2'd2) && (lag[1] <= 2'd2) && (lag[2] <= 2'd2) && (lag[3] <= 2'd2));
  drain_follows_close: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ((lag[0] != 2'd0) || !drained_seen[0]) && ((lag[1] != 2'd0) || !drained_seen[1]) && ((lag[2] != 2'd0) || !drained_seen[2]) && ((lag[3] != 2'd0) || !drained_seen[3]));
  // a batch's count stays within its records, and a token leaves none of them behind
  logic outstanding_bounded;

  always_comb begin
    outstanding_bounded = 1'b1;
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      for (int k = 0; k < STACKS; k++) begin
        if (outstanding[slot][k] > 9'd256) outstanding_bounded = 1'b0;
      end
    end
  end

  outstanding_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) outstanding_bounded);

  function automatic logic [4:0] grants_in_shard(
    input logic [LANES-1:0]      heads,
    input logic [LANES-1:0][1:0] heads_shard,
    input logic [LANES-1:0]      news,
    input logic [LANES-1:0][1:0] news_shard,
    input logic [1:0]            shard
  );
    logic [4:0] total;
    total = '0;
    for (int j = 0; j < LANES; j++) begin
      total = total + {4'd0, heads[j] & (heads_shard[j] == shard)} + {4'd0, news[j] & (news_shard[j] == shard)};
    end
    return total;
  endfunction

  function automatic logic [5:0] granted_count(
    input logic [3:0] granted
  );
    return {5'd0, granted[0]} + {5'd0, granted[1]} + {5'd0, granted[2]} + {5'd0, granted[3]};
  endfunction

  credits_not_negative: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (credits[0] <= 6'(QUEUE_DEPTH)) && (credits[1] <= 6'(QUEUE_DEPTH)) && (credits[2] <= 6'(QUEUE_DEPTH)) && (credits[3] <= 6'(QUEUE_DEPTH)));
  grants_within_credits: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (granted_count(shard_granted[0]) + {5'd0, close_send[0]} <= credits[0]) && (granted_count(shard_granted[1]) + {5'd0, close_send[1]} <= credits[1]) && (granted_count(shard_granted[2]) + {5'd0, close_send[2]} <= credits[2]) && (granted_count(shard_granted[3]) + {5'd0, close_send[3]} <= credits[3]));
  grants_within_ports: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd0) <= 5'd4) && (grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd1) <= 5'd4) && (grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd2) <= 5'd4) && (grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd3) <= 5'd4));
  grants_counted: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ({1'b0, grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd0)} == granted_count(shard_granted[0])) && ({1'b0, grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd1)} == granted_count(shard_granted[1])) && ({1'b0, grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd2)} == granted_count(shard_granted[2])) && ({1'b0, grants_in_shard(head_grant, head_shard, new_grant, new_shard, 2'd3)} == granted_count(shard_granted[3])));

endmodule
