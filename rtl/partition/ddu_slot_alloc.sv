module ddu_slot_alloc
  import ddu_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic [PORTS_PER_SHARD-1:0]                           head_valid,
  input  logic [PORTS_PER_SHARD-1:0]                           head_close,
  input  logic [PORTS_PER_SHARD-1:0][PORT_BATCH_W-1:0]         head_batch,
  input  logic [PORTS_PER_SHARD-1:0][TABLE_W-1:0]              head_table,
  input  logic [PORTS_PER_SHARD-1:0][SUB_BUCKETS-1:0]          head_sub_select,
  output logic [PORTS_PER_SHARD-1:0]                           taken,
  input  logic [PORTS_PER_SHARD:0][SLOT_W-1:0]                 taken_payload,
  input  logic [PORTS_PER_SHARD-1:0][PORTS_PER_SHARD:0]        taken_bank,
  output logic [SLOTS-1:0]                                     bank_write_enable,
  output logic [SLOTS-1:0][$clog2(SUB_BUCKETS):0]              bank_write_address,
  output logic [SLOTS-1:0][SLOT_W-1:0]                         bank_write_data,
  output logic [1:0][SLOTS-1:0][PORTS_PER_SHARD:0]             collector_select,
  output logic [1:0][$clog2(SLOTS+1)-1:0]                      collector_count,
  input  logic [1:0]                                           collector_issue,
  output logic [2*SUB_BUCKETS-1:0][SLOTS-1:0]                  fill_map,
  input  logic [2*SUB_BUCKETS-1:0]                             row_clear,
  output logic [1:0]                                           half_filling,
  output logic [1:0]                                           half_closed,
  output logic [1:0][3:0]                                      half_number,
  output logic [1:0][TABLE_W-1:0]                              half_table,
  input  logic [1:0]                                           half_free,
  output logic                                                 close_taken,
  output logic                                                 close_half,
  output logic [3:0]                                           close_number,
  output logic [TABLE_W-1:0]                                   close_table,
  output logic [$clog2(PORTS_PER_SHARD+1)-1:0]                 passed_count,
  output logic                                                 retry
);

  localparam int PORTS = PORTS_PER_SHARD;
  localparam int BANKS_IN = PORTS + 1;
  localparam int SUB_W = $clog2(SUB_BUCKETS);
  localparam int SUB_LSB = KEY_W - 2 - SUB_W;
  localparam int ROWS = 2 * SUB_BUCKETS;
  localparam int RANK_W = $clog2(PORTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int INDEX_W = $clog2(SLOTS);
  localparam int SPAN_W = $clog2(SLOTS + PORTS);
  localparam int PASSED_W = $clog2(PORTS + 1);

  function automatic int start_bank(input int row);
    return (row % SUB_BUCKETS) % SLOTS;
  endfunction

  logic [1:0][PORT_BATCH_W-1:0] half_batch;

  // record decode, all from head registers
  logic [PORTS-1:0]                     is_record;
  logic [PORTS-1:0]                     record_half;
  logic [PORTS-1:0][ROWS-1:0]           row_select;
  logic [PORTS-1:0][SLOTS-1:0]          start_select;
  logic [PORTS-1:0][PORTS-1:0]          same_row;
  logic [PORTS-1:0][RANK_W-1:0]         rank;
  logic [PORTS-1:0]                     half_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      is_record[p] = head_valid[p] && !head_close[p];
      record_half[p] = head_batch[p][0];
      for (int x = 0; x < ROWS; x++) begin
        row_select[p][x] = int'(record_half[p]) == x / SUB_BUCKETS && head_sub_select[p][x % SUB_BUCKETS];
      end
      start_select[p] = '0;
      for (int s = 0; s < SUB_BUCKETS; s++) begin
        start_select[p][s % SLOTS] = start_select[p][s % SLOTS] | head_sub_select[p][s];
      end
      half_ok[p] = !half_closed[record_half[p]] && (!half_filling[record_half[p]] || half_batch[record_half[p]] == head_batch[p]);
    end
  end

  // rank: earlier records of the same row in the group; sharing: all records of the
  // group in that row, itself included, less one
  logic [PORTS-1:0][PORTS-1:0]          row_mate;
  logic [PORTS-1:0][RANK_W-1:0]         sharing;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = '0;
      sharing[p] = '0;
      for (int q = 0; q < PORTS; q++) begin
        row_mate[p][q] = q != p && is_record[q] && record_half[q] == record_half[p] && (head_sub_select[q] & head_sub_select[p]) != '0;
        same_row[p][q] = q < p && row_mate[p][q];
        rank[p] = rank[p] + RANK_W'(same_row[p][q]);
        sharing[p] = sharing[p] + RANK_W'(row_mate[p][q]);
      end
    end
  end

  // row of each record, turned so that its start bank comes first
  logic [PORTS-1:0][SLOTS-1:0] turned_row;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      turned_row[p] = '0;
      for (int x = 0; x < ROWS; x++) begin
        for (int j = 0; j < SLOTS; j++) begin
          turned_row[p][j] = turned_row[p][j] | (row_select[p][x] & fill_map[x][(j + start_bank(x)) % SLOTS]);
        end
      end
    end
  end

  // Candidate slots. Free slots of a row are numbered from 0, cyclically from the start
  // bank. The record at place p of the group, with rank r among the m records of its
  // row in the group, may take free slots r, r + m, r + 2m and so on, p + 1 of them at
  // most, so that records of one row never share a candidate. It takes the first
  // candidate whose bank is not a candidate of an earlier stored record of another
  // row. Those candidate sets are excluded as a whole, so the banks taken in a cycle
  // differ without a chain from one record's choice to the next. Free slots are
  // counted as saturating thermometers in a parallel prefix.
  localparam int THERM = SLOTS - 1;

  function automatic logic [THERM:1] thermometer_sum(input logic [THERM:1] low, input logic [THERM:1] high);
    logic [THERM:1] sum;
    sum = low | high;
    for (int n = 2; n <= THERM; n++) begin
      for (int i = 1; i < n; i++) begin
        sum[n] = sum[n] | (low[i] & high[n-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [SLOTS-1:0] to_banks(input logic [SLOTS-1:0] start, input logic [SLOTS-1:0] turned);
    logic [SLOTS-1:0] banks;
    for (int b = 0; b < SLOTS; b++) begin
      banks[b] = 1'b0;
      for (int st = 0; st < SLOTS; st++) begin
        banks[b] = banks[b] | (start[st] & turned[(b - st + SLOTS) % SLOTS]);
      end
    end
    return banks;
  endfunction

  logic [PORTS-1:0][SLOTS-1:0][THERM:1]          free_upto;
  logic [PORTS-1:0][SLOTS-1:0][THERM+1:0]        free_before;
  logic [PORTS-1:0][PORTS-1:0]                   rank_select;
  logic [PORTS-1:0][PORTS-1:0]                   sharing_select;
  logic [PORTS-1:0][PORTS-1:0][SLOTS-1:0]        turned_candidate;
  logic [PORTS-1:0][PORTS-1:0][SLOTS-1:0]        candidate_bank;
  logic [PORTS-1:0][SLOTS-1:0]                   candidate_set;
  logic [PORTS-1:0]                              pass;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        free_upto[p][j] = {{(THERM - 1){1'b0}}, !turned_row[p][j]};
      end
      for (int d = 1; d < SLOTS; d = d * 2) begin
        for (int j = SLOTS - 1; j >= d; j--) begin
          free_upto[p][j] = thermometer_sum(free_upto[p][j-d], free_upto[p][j]);
        end
      end
      // free slots before each place, bit n set when at least n; bit THERM + 1 stays clear
      free_before[p][0] = {{(THERM + 1){1'b0}}, 1'b1};
      for (int j = 1; j < SLOTS; j++) begin
        free_before[p][j] = {1'b0, free_upto[p][j-1], 1'b1};
      end
      for (int r = 0; r < PORTS; r++) begin
        rank_select[p][r] = rank[p] == RANK_W'(r);
        sharing_select[p][r] = sharing[p] == RANK_W'(r);
      end
      // candidate k is free slot r + m k, the one with that many free slots before it
      for (int k = 0; k < PORTS; k++) begin
        for (int j = 0; j < SLOTS; j++) begin
          turned_candidate[p][k][j] = 1'b0;
          if (k <= p) begin
            for (int m = 1; m <= PORTS; m++) begin
              for (int r = 0; r < m; r++) begin
                if (r + m * k <= THERM) begin
                  turned_candidate[p][k][j] = turned_candidate[p][k][j] | (sharing_select[p][m-1] & rank_select[p][r] & free_before[p][j][r+m*k] & !free_before[p][j][r+m*k+1]);
                end
              end
            end
          end
          turned_candidate[p][k][j] = turned_candidate[p][k][j] & !turned_row[p][j];
        end
        candidate_bank[p][k] = to_banks(start_select[p], turned_candidate[p][k]);
      end
      candidate_set[p] = '0;
      for (int k = 0; k < PORTS; k++) begin
        candidate_set[p] = candidate_set[p] | candidate_bank[p][k];
      end
      // no free slot from the rank on: the row is full after the earlier records of it
      pass[p] = 1'b1;
      for (int r = 0; r < PORTS; r++) begin
        pass[p] = pass[p] & !(rank_select[p][r] & free_upto[p][SLOTS-1][r+1]);
      end
      pass[p] = pass[p] & is_record[p];
    end
  end

  // banks that earlier stored records of other rows in the group may take
  logic [PORTS-1:0][SLOTS-1:0]  excluded;
  logic [PORTS-1:0][PORTS-1:0]  candidate_open;
  logic [PORTS-1:0][PORTS-1:0]  candidate_taken;
  logic [PORTS-1:0][SLOTS-1:0]  bank_pick;
  logic [PORTS-1:0][SLOTS-1:0]  turned_pick;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      excluded[p] = '0;
      for (int q = 0; q < p; q++) begin
        excluded[p] = excluded[p] | ({SLOTS{is_record[q] && !pass[q] && !same_row[p][q]}} & candidate_set[q]);
      end
      for (int k = 0; k < PORTS; k++) begin
        candidate_open[p][k] = (candidate_bank[p][k] != '0) && (candidate_bank[p][k] & excluded[p]) == '0;
      end
      bank_pick[p] = '0;
      turned_pick[p] = '0;
      for (int k = 0; k < PORTS; k++) begin
        candidate_taken[p][k] = candidate_open[p][k];
        for (int i = 0; i < k; i++) begin
          candidate_taken[p][k] = candidate_taken[p][k] & !candidate_open[p][i];
        end
        bank_pick[p] = bank_pick[p] | ({SLOTS{candidate_taken[p][k]}} & candidate_bank[p][k]);
        turned_pick[p] = turned_pick[p] | ({SLOTS{candidate_taken[p][k]}} & turned_candidate[p][k]);
      end
    end
  end

  // a record to store with every candidate excluded waits
  logic [PORTS-1:0] conflict;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      conflict[p] = is_record[p] && !pass[p] && candidate_open[p] == '0;
    end
  end

  // collector places, and the count after each prefix of the group
  logic [PORTS-1:0][SPAN_W-1:0]  collector_place;
  logic [PORTS-1:0]              room_ok;
  logic [1:0][PORTS:0][SPAN_W-1:0] collector_prefix;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      collector_prefix[h][0] = SPAN_W'(collector_count[h]);
      for (int p = 0; p < PORTS; p++) begin
        collector_prefix[h][p+1] = collector_prefix[h][p] + SPAN_W'(pass[p] && int'(record_half[p]) == h);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      collector_place[p] = collector_prefix[record_half[p]][p];
      room_ok[p] = !pass[p] || collector_place[p] < SPAN_W'(SLOTS);
    end
  end

  // in-order acceptance
  logic [PORTS-1:0] close_ok;
  logic [PORTS-1:0] hold;
  logic [PORTS-1:0] accept;
  logic             clear;

  // a close ends its group, so that records behind it see the half it closed
  logic [PORTS-1:0] behind_close;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      close_ok[p] = p == 0 && half_ok[p];
      behind_close[p] = p != 0 && head_close[0];
      if (!head_valid[p] || behind_close[p]) begin
        hold[p] = 1'b1;
      end else if (head_close[p]) begin
        hold[p] = !close_ok[p];
      end else begin
        hold[p] = !half_ok[p] || conflict[p] || !room_ok[p];
      end
    end
    clear = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      clear = clear && !hold[p];
      accept[p] = clear;
    end
  end

  assign taken = accept;

  logic [PORTS-1:0] stored;
  logic [PORTS-1:0] passed;

  assign stored = accept & is_record & ~pass;
  assign passed = accept & is_record & pass;

  logic retry_now;

  always_comb begin
    retry_now = 1'b0;
    for (int p = 1; p < PORTS; p++) begin
      retry_now = retry_now | (accept[p-1] && is_record[p] && conflict[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry <= 1'b0;
    end else begin
      retry <= retry_now;
    end
  end

  // fill map
  logic [PORTS-1:0][ROWS-1:0] stored_row;
  logic [ROWS-1:0][SLOTS-1:0] fill_set;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stored_row[p] = {ROWS{stored[p]}} & row_select[p];
    end
    for (int x = 0; x < ROWS; x++) begin
      fill_set[x] = '0;
      for (int b = 0; b < SLOTS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          fill_set[x][b] = fill_set[x][b] | (stored_row[p][x] & turned_pick[p][(b - start_bank(x) + SLOTS) % SLOTS]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_map <= '0;
    end else begin
      for (int x = 0; x < ROWS; x++) begin
        fill_map[x] <= (fill_map[x] & ~{SLOTS{row_clear[x]}}) | fill_set[x];
      end
    end
  end

  // half ownership
  logic [1:0]                   claim;
  logic [1:0][PORT_BATCH_W-1:0] claim_batch;
  logic [1:0][TABLE_W-1:0]      claim_table;
  logic [3:0]                   closes;
  logic [1:0][3:0]              claim_number;

  // the first record of a half in the group claims it. Records are taken in order,
  // so the claim needs only that record's acceptance.
  logic [1:0][PORTS-1:0] first_of_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      claim_batch[h] = '0;
      claim_table[h] = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        first_of_half[h][p] = is_record[p] && int'(record_half[p]) == h;
        if (first_of_half[h][p]) begin
          claim_batch[h] = head_batch[p];
          claim_table[h] = head_table[p];
        end
        for (int q = 0; q < p; q++) begin
          if (is_record[q] && int'(record_half[q]) == h) begin
            first_of_half[h][p] = 1'b0;
          end
        end
      end
      claim[h] = !half_filling[h] && (first_of_half[h] & accept) != '0;
      claim_number[h] = closes + 4'(claim_batch[h] != closes[PORT_BATCH_W-1:0]);
    end
  end

  assign close_taken = accept[0] && head_close[0];
  assign close_half = head_batch[0][0];
  assign close_number = closes;
  assign close_table = head_table[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      half_filling <= '0;
      half_closed <= '0;
      closes <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_free[h]) begin
          half_filling[h] <= 1'b0;
          half_closed[h] <= 1'b0;
        end else if (close_taken && int'(close_half) == h) begin
          half_filling[h] <= 1'b0;
          half_closed[h] <= 1'b1;
        end else if (claim[h]) begin
          half_filling[h] <= 1'b1;
        end
      end
      closes <= closes + 4'(close_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (close_taken && int'(close_half) == h) begin
        half_batch[h] <= head_batch[0];
        half_number[h] <= closes;
        half_table[h] <= head_table[0];
      end else if (claim[h]) begin
        half_batch[h] <= claim_batch[h];
        half_number[h] <= claim_number[h];
        half_table[h] <= claim_table[h];
      end
    end
  end

  // collector fill counts, the late acceptance picks a prefix sum
  logic [1:0][SPAN_W-1:0] collector_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      collector_next[h] = collector_prefix[h][0];
      for (int p = 0; p < PORTS; p++) begin
        if (accept[p]) begin
          collector_next[h] = collector_prefix[h][p+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      collector_count <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (collector_issue[h]) begin
          collector_count[h] <= '0;
        end else begin
          collector_count[h] <= COUNT_W'(collector_next[h]);
        end
      end
    end
  end

  // write stage
  logic [PORTS-1:0]              write_stored;
  logic [PORTS-1:0]              write_passed;
  logic [PORTS-1:0]              write_half;
  logic [PORTS-1:0][SLOTS-1:0]   write_bank;
  logic [PORTS-1:0][INDEX_W-1:0] write_place;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_stored <= '0;
      write_passed <= '0;
    end else begin
      write_stored <= stored;
      write_passed <= passed;
    end
  end

  always_ff @(posedge clk) begin
    write_half <= record_half;
    write_bank <= bank_pick;
    for (int p = 0; p < PORTS; p++) begin
      write_place[p] <= collector_place[p][INDEX_W-1:0];
    end
  end

  always_comb begin
    passed_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      passed_count = passed_count + PASSED_W'(write_passed[p]);
    end
  end

  // slot bank ports, sub-bucket taken from the payload
  logic [SLOTS-1:0][PORTS-1:0]    bank_source;
  logic [SLOTS-1:0][BANKS_IN-1:0] bank_payload_select;
  logic [SLOTS-1:0]               bank_half;

  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      bank_half[b] = 1'b0;
      bank_payload_select[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_source[b][p] = write_stored[p] && write_bank[p][b];
        if (bank_source[b][p]) begin
          bank_half[b] = bank_half[b] | write_half[p];
          bank_payload_select[b] = bank_payload_select[b] | taken_bank[p];
        end
      end
      bank_write_enable[b] = |bank_source[b];
      bank_write_data[b] = '0;
      for (int i = 0; i < BANKS_IN; i++) begin
        if (bank_payload_select[b][i]) begin
          bank_write_data[b] = bank_write_data[b] | taken_payload[i];
        end
      end
      bank_write_address[b] = {bank_half[b], bank_write_data[b][SUB_LSB +: SUB_W]};
    end
  end

  // collector ports
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < SLOTS; e++) begin
        collector_select[h][e] = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (write_passed[p] && int'(write_half[p]) == h && write_place[p] == INDEX_W'(e)) begin
            collector_select[h][e] = collector_select[h][e] | taken_bank[p];
          end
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

  logic [SLOTS-1:0] bank_double_write;

  always_comb begin
    bank_double_write = '0;
    for (int b = 0; b < SLOTS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < p; q++) begin
          bank_double_write[b] = bank_double_write[b] | (stored[p] & stored[q] & bank_pick[p][b] & bank_pick[q][b]);
        end
      end
    end
  end

  logic [PORTS-1:0] foreign_record;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      foreign_record[p] = stored[p] && (half_closed[record_half[p]] || (half_filling[record_half[p]] && half_batch[record_half[p]] != head_batch[p]));
    end
  end

  stored_record_in_own_batch : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) foreign_record == '0);

  close_ends_group : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) close_taken -> accept[PORTS-1:1] == '0);

  one_write_per_bank : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) bank_double_write == '0);

  fill_bit_set_once : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) (fill_set & fill_map) == '0);

  logic [ROWS-1:0] set_in_cleared_row;

  always_comb begin
    for (int x = 0; x < ROWS; x++) begin
      set_in_cleared_row[x] = row_clear[x] && fill_set[x] != '0;
    end
  end

  no_set_in_cleared_row : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) set_in_cleared_row == '0);

  collector_not_overfilled : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) (collector_issue[0] -> collector_next[0] == collector_prefix[0][0]) && (collector_issue[1] -> collector_next[1] == collector_prefix[1][0]));
`endif

endmodule
