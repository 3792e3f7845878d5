module ddu_lane_buffer
  import ddu_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               new_valid,
  input  logic [KEY_W-1:0]   new_key,
  input  logic [4:0]         new_beat,
  input  logic [TABLE_W-1:0] new_table,
  input  logic [BATCH_W-1:0] new_batch,
  input  logic               new_grant,

  input  logic [BATCH_W-1:0] oldest_batch,
  input  logic [BATCH_W-1:0] oldest_batch_next,
  input  logic [STACKS-1:0]  allow_oldest,
  input  logic [STACKS-1:0]  allow_next,

  output logic               head_valid,
  output logic               head_eligible,
  output logic [1:0]         head_shard,
  output logic [KEY_W-1:0]   head_key,
  output logic [4:0]         head_beat,
  output logic [TABLE_W-1:0] head_table,
  output logic [BATCH_W-1:0] head_batch,
  input  logic               head_grant,

  output logic               room
);

  // record word: {batch, table, beat, key}, the key's top bits naming the shard
  localparam int RECORD_W = BATCH_W + TABLE_W + 5 + KEY_W;
  localparam int FRONT = 3;
  // records still in flight when the loader sees ready fall
  localparam int ROOM_LIMIT = 64 - 6;

  typedef logic [RECORD_W-1:0] record_t;

  record_t           new_record;
  record_t           ram_record;
  // the word's upper bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]       ram_write_data;

  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic [6:0]        ram_count;
  logic              ram_empty;
  logic              ram_full;
  logic              read_pending;
  logic              read_issue;
  logic              ram_write;
  logic              ram_commit;

  record_t           front [FRONT];
  logic [FRONT-1:0]  entry_eligible;
  logic [FRONT-1:0]  front_clock;
  logic [FRONT-1:0]  front_load;
  logic [1:0]        front_head;
  logic [1:0]        front_tail;
  logic [1:0]        front_count;
  logic [1:0]        head_after;
  logic [6:0]        ram_count_kept;
  logic [6:0]        ram_count_stored;
  logic              bypass_open;
  logic              front_write;
  logic              front_push;
  logic              front_pop;
  record_t           front_source;
  logic              source_eligible;
  record_t           head_record;
  logic [1:0]        after_shard;
  logic              head_entry_eligible;
  logic              after_entry_eligible;
  logic              view_valid;
  logic              view_eligible;
  logic [1:0]        view_shard;

  logic [7:0]        occupancy;

  assign new_record = {new_batch, new_table, new_beat, new_key};
  assign ram_record = ram_read_data[RECORD_W-1:0];

  // front queue and ram order
  assign ram_empty = ram_count == 7'd0;
  assign ram_full = ram_count[6];
  assign read_issue = !ram_empty & ({1'b0, front_count} + {2'b00, read_pending} < 3'd3);
  assign bypass_open = ram_empty & !read_pending & (front_count != 2'd3);

  // The new record is written every cycle into the free slot at the tail, and the
  // pointer moves only when it was not granted, so no grant reaches a macro pin.
  assign ram_write = new_valid & !bypass_open & !ram_full;
  assign ram_commit = ram_write & !new_grant;
  assign ram_write_data = {{(64 - RECORD_W){1'b0}}, new_record};

  ddu_lane_ram u_ram (
    .clk(clk),
    .read_enable(read_issue),
    .read_address(read_pointer),
    .read_data(ram_read_data),
    .write_enable(ram_write),
    .write_address(write_pointer),
    .write_data(ram_write_data)
  );

  // both counts are ready before the grant, which only picks one
  assign ram_count_kept = ram_count - {6'd0, read_issue};
  assign ram_count_stored = ram_count + {6'd0, !read_issue};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      ram_count <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      if (ram_commit) begin
        write_pointer <= write_pointer + 6'd1;
        ram_count <= ram_count_stored;
      end else begin
        ram_count <= ram_count_kept;
      end
      read_pointer <= read_pointer + {5'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // front entries
  assign front_write = read_pending | (bypass_open & new_valid);
  assign front_push = read_pending | (bypass_open & new_valid & !new_grant);
  assign front_pop = head_grant;
  assign front_source = read_pending ? ram_record : new_record;
  assign source_eligible = ((front_source[RECORD_W-1-:BATCH_W] == oldest_batch) & allow_oldest[front_source[KEY_W-1-:2]]) | ((front_source[RECORD_W-1-:BATCH_W] == oldest_batch_next) & allow_next[front_source[KEY_W-1-:2]]);

  for (genvar entry = 0; entry < FRONT; entry++) begin : gen_front
    assign front_load[entry] = front_write & (front_tail == entry[1:0]);

    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(front_load[entry]),
      .scan_en(scan_en),
      .gated_clk(front_clock[entry])
    );

    record_t stored;

    always_ff @(posedge front_clock[entry]) begin
      stored <= front_source;
    end

    assign front[entry] = stored;

    // the hold test, in the record's shard, uses this cycle's oldest batch and drains,
    // which can only be more cautious
    assign entry_eligible[entry] = ((stored[RECORD_W-1-:BATCH_W] == oldest_batch) & allow_oldest[stored[KEY_W-1-:2]]) | ((stored[RECORD_W-1-:BATCH_W] == oldest_batch_next) & allow_next[stored[KEY_W-1-:2]]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_head <= 2'd0;
      front_tail <= 2'd0;
      front_count <= 2'd0;
    end else begin
      if (front_pop) begin
        front_head <= head_after;
      end
      if (front_push) begin
        front_tail <= (front_tail == 2'd2) ? 2'd0 : front_tail + 2'd1;
      end
      case ({front_push, front_pop})
        2'b10: front_count <= front_count + 2'd1;
        2'b01: front_count <= front_count - 2'd1;
        default: front_count <= front_count;
      endcase
    end
  end

  assign head_after = (front_head == 2'd2) ? 2'd0 : front_head + 2'd1;

  // head record for the crossbar, and the entry behind it
  always_comb begin
    case (front_head)
      2'd1: begin
        head_record = front[1];
        head_entry_eligible = entry_eligible[1];
      end
      2'd2: begin
        head_record = front[2];
        head_entry_eligible = entry_eligible[2];
      end
      default: begin
        head_record = front[0];
        head_entry_eligible = entry_eligible[0];
      end
    endcase
  end

  always_comb begin
    case (head_after)
      2'd1: begin
        after_shard = front[1][KEY_W-1-:2];
        after_entry_eligible = entry_eligible[1];
      end
      2'd2: begin
        after_shard = front[2][KEY_W-1-:2];
        after_entry_eligible = entry_eligible[2];
      end
      default: begin
        after_shard = front[0][KEY_W-1-:2];
        after_entry_eligible = entry_eligible[0];
      end
    endcase
  end

  assign {head_batch, head_table, head_beat, head_key} = head_record;

  // The ranker reads the head's valid, hold test and shard from registers, which
  // take the next head's values with the grants as the last select.
  always_comb begin
    if (front_pop ? front_count[1] : (front_count != 2'd0)) begin
      view_valid = 1'b1;
      view_eligible = front_pop ? after_entry_eligible : head_entry_eligible;
      view_shard = front_pop ? after_shard : head_record[KEY_W-1-:2];
    end else begin
      view_valid = front_push;
      view_eligible = source_eligible;
      view_shard = front_source[KEY_W-1-:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= view_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_eligible <= view_eligible;
    head_shard <= view_shard;
  end

  // room for the records in flight
  assign occupancy = {1'b0, ram_count} + {6'd0, front_count} + {7'd0, read_pending};
  assign room = occupancy <= 8'(ROOM_LIMIT);

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(new_valid & !bypass_open & !new_grant & ram_full));
  head_view_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_valid == (front_count != 2'd0));
  head_view_shard: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_valid |-> head_shard == head_key[KEY_W-1-:2]);
  head_grant_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_grant |-> head_valid & head_eligible);
  new_grant_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) new_grant |-> new_valid);
  head_within_hold: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_grant |-> (8'(head_batch - oldest_batch) < 8'd2));
  new_within_hold: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) new_grant |-> (8'(new_batch - oldest_batch) < 8'd2));

endmodule
