module ddu_input_queue
  import ddu_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 scan_en,
  input  logic [PORTS_PER_SHARD-1:0]                           in_valid,
  input  logic [PORTS_PER_SHARD-1:0][PORT_REC_W-1:0]           in_record,
  input  logic                                                 in_close,
  input  logic [PORT_BATCH_W-1:0]                              in_close_batch,
  input  logic [TABLE_W-1:0]                                   in_close_table,
  output logic [PORTS_PER_SHARD-1:0]                           head_valid,
  output logic [PORTS_PER_SHARD-1:0]                           head_close,
  output logic [PORTS_PER_SHARD-1:0][PORT_BATCH_W-1:0]         head_batch,
  output logic [PORTS_PER_SHARD-1:0][TABLE_W-1:0]              head_table,
  output logic [PORTS_PER_SHARD-1:0][SUB_BUCKETS-1:0]          head_sub_select,
  input  logic [PORTS_PER_SHARD-1:0]                           taken,
  output logic [PORTS_PER_SHARD:0][SLOT_W-1:0]                 taken_payload,
  output logic [PORTS_PER_SHARD-1:0][PORTS_PER_SHARD:0]        taken_bank
);

  localparam int PORTS = PORTS_PER_SHARD;
  localparam int BANKS = PORTS + 1;
  localparam int ROWS = (QUEUE_DEPTH + BANKS - 1) / BANKS;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ITEM_COUNT_W = $clog2(BANKS + 1);
  localparam int ENTRY_W = PORT_REC_W + 1;
  localparam int SUB_W = $clog2(SUB_BUCKETS);
  localparam int SUB_LSB = KEY_W - 2 - SUB_W;
  localparam int CTRL_W = 1 + PORT_BATCH_W + TABLE_W + SUB_BUCKETS;
  localparam int WINDOW = 2 * PORTS;

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row);
    if (row == ROW_W'(ROWS - 1)) begin
      return '0;
    end
    return row + 1'b1;
  endfunction

  // bank plus step, with the row carry on top
  function automatic logic [BANK_W:0] bank_step(input logic [BANK_W-1:0] bank, input logic [BANK_W:0] step);
    logic [BANK_W:0] sum;
    sum = {1'b0, bank} + step;
    if (sum >= (BANK_W + 1)'(BANKS)) begin
      return {1'b1, BANK_W'(sum - (BANK_W + 1)'(BANKS))};
    end
    return sum;
  endfunction

  // row and place of each bank in a run of entries from a base
  function automatic logic [BANKS-1:0][ROW_W-1:0] read_rows(input logic [ROW_W-1:0] base_row, input logic [BANK_W-1:0] base_bank);
    logic [BANKS-1:0][ROW_W-1:0] rows;
    for (int b = 0; b < BANKS; b++) begin
      rows[b] = BANK_W'(b) >= base_bank ? base_row : next_row(base_row);
    end
    return rows;
  endfunction

  function automatic logic [BANKS-1:0][ROWS-1:0] row_selects(input logic [BANKS-1:0][ROW_W-1:0] rows);
    logic [BANKS-1:0][ROWS-1:0] selects;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        selects[b][r] = rows[b] == ROW_W'(r);
      end
    end
    return selects;
  endfunction

  function automatic logic [BANKS-1:0][BANK_W-1:0] read_offsets(input logic [BANK_W-1:0] base_bank);
    logic [BANKS-1:0][BANK_W-1:0] offsets;
    for (int b = 0; b < BANKS; b++) begin
      offsets[b] = BANK_W'(b) >= base_bank ? BANK_W'(b) - base_bank : BANK_W'(b) + BANK_W'(BANKS) - base_bank;
    end
    return offsets;
  endfunction

  // sub-bucket decoded here, ahead of the allocator loop
  function automatic logic [CTRL_W-1:0] entry_ctrl(input logic [ENTRY_W-1:0] entry);
    logic [SUB_BUCKETS-1:0] sub_select;
    for (int s = 0; s < SUB_BUCKETS; s++) begin
      sub_select[s] = entry[SUB_LSB +: SUB_W] == SUB_W'(s);
    end
    return {entry[ENTRY_W-1], entry[PORT_REC_W-1 -: PORT_BATCH_W], entry[SLOT_W-1 -: TABLE_W], sub_select};
  endfunction

  // pointers
  logic [ROW_W-1:0]   head_row;
  logic [BANK_W-1:0]  head_bank;
  logic [ROW_W-1:0]   tail_row;
  logic [BANK_W-1:0]  tail_bank;
  logic [COUNT_W-1:0] count;

  // incoming items in port order, close last
  logic [PORTS:0]                     item_valid;
  logic [PORTS:0][ENTRY_W-1:0]        item_data;
  logic [PORTS:0][ITEM_COUNT_W-1:0]   item_offset;
  logic [ITEM_COUNT_W-1:0]            item_count;
  logic [PORTS:0][CTRL_W-1:0]         arrival_ctrl;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      item_valid[p] = in_valid[p];
      item_data[p] = {1'b0, in_record[p]};
    end
    item_valid[PORTS] = in_close;
    item_data[PORTS] = {1'b1, in_close_batch, in_close_table, (SLOT_W - TABLE_W)'(0)};
  end

  always_comb begin
    item_count = '0;
    for (int i = 0; i <= PORTS; i++) begin
      item_offset[i] = item_count;
      item_count = item_count + ITEM_COUNT_W'(item_valid[i]);
    end
  end

  always_comb begin
    for (int x = 0; x <= PORTS; x++) begin
      arrival_ctrl[x] = '0;
      for (int i = 0; i <= PORTS; i++) begin
        if (item_valid[i] && item_offset[i] == ITEM_COUNT_W'(x)) begin
          arrival_ctrl[x] = arrival_ctrl[x] | entry_ctrl(item_data[i]);
        end
      end
    end
  end

  // write side, one entry per bank
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][ROW_W-1:0]        bank_write_row;
  logic [BANKS-1:0][ENTRY_W-1:0]      bank_write_data;
  logic [BANKS-1:0][ITEM_COUNT_W-1:0] bank_offset;
  logic [BANKS-1:0][ROWS-1:0]         entry_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (BANK_W'(b) >= tail_bank) begin
        bank_offset[b] = ITEM_COUNT_W'(BANK_W'(b) - tail_bank);
        bank_write_row[b] = tail_row;
      end else begin
        bank_offset[b] = ITEM_COUNT_W'(BANK_W'(b) + BANK_W'(BANKS) - tail_bank);
        bank_write_row[b] = next_row(tail_row);
      end
      bank_write[b] = bank_offset[b] < item_count;
      bank_write_data[b] = '0;
      for (int i = 0; i <= PORTS; i++) begin
        if (item_valid[i] && item_offset[i] == bank_offset[b]) begin
          bank_write_data[b] = bank_write_data[b] | item_data[i];
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        entry_write[b][r] = bank_write[b] && bank_write_row[b] == ROW_W'(r);
      end
    end
  end

  // storage, one clock gate per entry
  logic [ENTRY_W-1:0] storage [BANKS][ROWS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic               entry_clk;
      logic [ENTRY_W-1:0] entry;

      ddu_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[b][r]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_write_data[b];
      end

      assign storage[b][r] = entry;
    end
  end

  // entries behind the head, read by a registered plan
  logic [BANKS-1:0][ROWS-1:0]    window_read_row;
  logic [BANKS-1:0][BANK_W-1:0]  window_read_offset;
  logic [BANKS-1:0][ENTRY_W-1:0] window_entry;
  logic [PORTS-1:0][CTRL_W-1:0]  stored_ctrl;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      window_entry[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (window_read_row[b][r]) begin
          window_entry[b] = window_entry[b] | storage[b][r];
        end
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      stored_ctrl[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (window_read_offset[b] == BANK_W'(j)) begin
          stored_ctrl[j] = stored_ctrl[j] | entry_ctrl(window_entry[b]);
        end
      end
    end
  end

  // head window after this cycle's writes
  logic [PORTS-1:0][CTRL_W-1:0]  head_ctrl;
  logic [WINDOW-1:0][CTRL_W-1:0] window_ctrl;
  logic [WINDOW-1:0]             window_valid;
  logic [COUNT_W:0]              filled;

  assign filled = {1'b0, count} + (COUNT_W + 1)'(item_count);

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_valid[j] = (COUNT_W + 1)'(j) < filled;
      window_ctrl[j] = '0;
      for (int x = 0; x <= PORTS; x++) begin
        if (x <= j && count == COUNT_W'(j - x)) begin
          window_ctrl[j] = arrival_ctrl[x];
        end
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      if (COUNT_W'(j) < count) begin
        window_ctrl[j] = head_ctrl[j];
      end
    end
    for (int j = PORTS; j < WINDOW; j++) begin
      if (COUNT_W'(j) < count) begin
        window_ctrl[j] = stored_ctrl[j-PORTS];
      end
    end
  end

  // head shift by entries taken
  logic [PORTS:0]               shift;
  logic [PORTS-1:0][CTRL_W-1:0] head_ctrl_next;
  logic [PORTS-1:0]             head_valid_next;

  always_comb begin
    shift[0] = !taken[0];
    for (int k = 1; k < PORTS; k++) begin
      shift[k] = taken[k-1] && !taken[k];
    end
    shift[PORTS] = taken[PORTS-1];
    for (int i = 0; i < PORTS; i++) begin
      head_ctrl_next[i] = '0;
      head_valid_next[i] = 1'b0;
      for (int k = 0; k <= PORTS; k++) begin
        head_ctrl_next[i] = head_ctrl_next[i] | ({CTRL_W{shift[k]}} & window_ctrl[i+k]);
        head_valid_next[i] = head_valid_next[i] | (shift[k] & window_valid[i+k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_ctrl <= head_ctrl_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      head_close[i] = head_ctrl[i][CTRL_W-1];
      head_batch[i] = head_ctrl[i][CTRL_W-2 -: PORT_BATCH_W];
      head_table[i] = head_ctrl[i][SUB_BUCKETS +: TABLE_W];
      head_sub_select[i] = head_ctrl[i][SUB_BUCKETS-1:0];
    end
  end

  // pointer update
  logic [ITEM_COUNT_W-1:0] taken_count;
  logic [ROW_W-1:0]        head_row_next;
  logic [BANK_W-1:0]       head_bank_next;
  logic [ROW_W-1:0]        tail_row_next;
  logic [BANK_W-1:0]       tail_bank_next;

  logic [PORTS:0][BANK_W:0]                head_step;
  logic [PORTS:0][ROW_W-1:0]               head_row_candidate;
  logic [PORTS:0][BANK_W:0]                window_step;
  logic [PORTS:0][ROW_W-1:0]               window_row_candidate;
  logic [PORTS:0][COUNT_W-1:0]             count_candidate;
  logic [COUNT_W-1:0]                      count_next;
  logic [BANKS-1:0][ROWS-1:0]              window_read_row_next;
  logic [BANKS-1:0][BANK_W-1:0]            window_read_offset_next;
  logic [BANK_W:0]                         tail_step;

  always_comb begin
    taken_count = '0;
    for (int k = 0; k < PORTS; k++) begin
      taken_count = taken_count + ITEM_COUNT_W'(taken[k]);
    end
    for (int k = 0; k <= PORTS; k++) begin
      head_step[k] = bank_step(head_bank, (BANK_W + 1)'(k));
      head_row_candidate[k] = head_step[k][BANK_W] ? next_row(head_row) : head_row;
      window_step[k] = bank_step(head_step[k][BANK_W-1:0], (BANK_W + 1)'(PORTS));
      window_row_candidate[k] = window_step[k][BANK_W] ? next_row(head_row_candidate[k]) : head_row_candidate[k];
      count_candidate[k] = count + COUNT_W'(item_count) - COUNT_W'(k);
    end
    head_row_next = '0;
    head_bank_next = '0;
    count_next = '0;
    window_read_row_next = '0;
    window_read_offset_next = '0;
    for (int k = 0; k <= PORTS; k++) begin
      if (shift[k]) begin
        head_row_next = head_row_next | head_row_candidate[k];
        head_bank_next = head_bank_next | head_step[k][BANK_W-1:0];
        count_next = count_next | count_candidate[k];
        window_read_row_next = window_read_row_next | row_selects(read_rows(window_row_candidate[k], window_step[k][BANK_W-1:0]));
        window_read_offset_next = window_read_offset_next | read_offsets(window_step[k][BANK_W-1:0]);
      end
    end
  end

  assign tail_step = bank_step(tail_bank, (BANK_W + 1)'(item_count));
  assign tail_bank_next = tail_step[BANK_W-1:0];
  assign tail_row_next = tail_step[BANK_W] ? next_row(tail_row) : tail_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row <= '0;
      head_bank <= '0;
      tail_row <= '0;
      tail_bank <= '0;
      count <= '0;
      window_read_row <= row_selects(read_rows('0, BANK_W'(PORTS)));
      window_read_offset <= read_offsets(BANK_W'(PORTS));
    end else begin
      head_row <= head_row_next;
      head_bank <= head_bank_next;
      window_read_row <= window_read_row_next;
      window_read_offset <= window_read_offset_next;
      tail_row <= tail_row_next;
      tail_bank <= tail_bank_next;
      count <= count_next;
    end
  end

  // payload of the entries taken, read one cycle later
  logic [BANKS-1:0][ROWS-1:0]   taken_read_row;
  logic [PORTS-1:0][BANK_W:0]   head_offset_step;
  logic [PORTS-1:0][BANKS-1:0]  taken_bank_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_offset_step[p] = bank_step(head_bank, (BANK_W + 1)'(p));
      for (int b = 0; b < BANKS; b++) begin
        taken_bank_next[p][b] = head_offset_step[p][BANK_W-1:0] == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_read_row <= row_selects(read_rows(head_row, head_bank));
    taken_bank <= taken_bank_next;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      taken_payload[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (taken_read_row[b][r]) begin
          taken_payload[b] = taken_payload[b] | storage[b][r][SLOT_W-1:0];
        end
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

  queue_never_overflows : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) filled <= (COUNT_W + 1)'(QUEUE_DEPTH));

  take_only_valid_heads : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) COUNT_W'(taken_count) <= count);
`endif

endmodule
