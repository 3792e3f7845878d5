module ddu_partition
  import ddu_pkg::*;
#(
  parameter bit SATURATE = SATURATING_COUNTERS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [PORTS_PER_SHARD-1:0]              rec_valid,
  input  logic [PORTS_PER_SHARD*PORT_REC_W-1:0]   rec_data,
  input  logic                                    close_valid,
  input  logic [PORT_BATCH_W-1:0]                 close_batch,
  input  logic [TABLE_W-1:0]                      close_table,
  output logic [2:0]                              credit,
  output logic                                    drained,
  input  logic [2:0]                              stat_addr,
  input  logic                                    stat_clear,
  output logic [31:0]                             stat_rdata,
  output logic                                    uk_valid,
  input  logic                                    uk_ready,
  output logic [UK_W-1:0]                         uk_data,
  output logic                                    im_valid,
  input  logic                                    im_ready,
  output logic [IM_W-1:0]                         im_data,
  input  logic                                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // chains are stitched by the layout flow
  input  logic                                    test_mode,
  input  logic [PART_SCAN_CHAINS-1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0]             scan_out
);

  localparam int PORTS = PORTS_PER_SHARD;
  localparam int SUB_W = $clog2(SUB_BUCKETS);
  localparam int ROWS = 2 * SUB_BUCKETS;
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int PASSED_W = $clog2(PORTS + 1);
  localparam int OUTPUT_FIFO_DEPTH = 6;
  localparam int TAG_W = 1 + 1 + SUB_W + TABLE_W + 4;
  localparam int COUNTERS = PART_COUNTERS;

  assign scan_out = '0;

  // pin registers
  logic                              rst_n_pin;
  logic                              reset;
  logic [PORTS-1:0]                  rec_valid_pin;
  logic [PORTS-1:0][PORT_REC_W-1:0]  rec_data_pin;
  logic                              close_valid_pin;
  logic [PORT_BATCH_W-1:0]           close_batch_pin;
  logic [TABLE_W-1:0]                close_table_pin;
  logic [2:0]                        stat_addr_pin;
  logic                              stat_clear_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = !rst_n_pin;

  // valids sampled at the edge where rst_n is first seen high must count, so the
  // pin registers take no reset and are ignored while the pinned reset is active
  logic [PORTS-1:0] rec_valid_taken;
  logic             close_valid_taken;
  logic             stat_clear_taken;

  always_ff @(posedge clk) begin
    rec_valid_pin <= rec_valid;
    close_valid_pin <= close_valid;
    stat_clear_pin <= stat_clear;
    rec_data_pin <= rec_data;
    close_batch_pin <= close_batch;
    close_table_pin <= close_table;
    stat_addr_pin <= stat_addr;
  end

  assign rec_valid_taken = reset ? '0 : rec_valid_pin;
  assign close_valid_taken = !reset && close_valid_pin;
  assign stat_clear_taken = !reset && stat_clear_pin;

  // input queue
  logic [PORTS-1:0]                   head_valid;
  logic [PORTS-1:0]                   head_close;
  logic [PORTS-1:0][PORT_BATCH_W-1:0] head_batch;
  logic [PORTS-1:0][TABLE_W-1:0]      head_table;
  logic [PORTS-1:0][SUB_BUCKETS-1:0]  head_sub_select;
  logic [PORTS-1:0]                   taken;
  logic [PORTS:0][SLOT_W-1:0]         taken_payload;
  logic [PORTS-1:0][PORTS:0]          taken_bank;

  ddu_input_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(rec_valid_taken),
    .in_record(rec_data_pin),
    .in_close(close_valid_taken),
    .in_close_batch(close_batch_pin),
    .in_close_table(close_table_pin),
    .head_valid(head_valid),
    .head_close(head_close),
    .head_batch(head_batch),
    .head_table(head_table),
    .head_sub_select(head_sub_select),
    .taken(taken),
    .taken_payload(taken_payload),
    .taken_bank(taken_bank)
  );

  // credits
  // the port registers hold the complement, so that the inverted output of each flop drives
  // its port without an inverter in the 150 ps output budget
  logic [2:0] taken_count;
  logic [2:0] credit_n;

  always_comb begin
    taken_count = '0;
    for (int k = 0; k < PORTS; k++) begin
      taken_count = taken_count + 3'(taken[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_n <= '1;
    end else begin
      credit_n <= ~taken_count;
    end
  end

  assign credit = ~credit_n;

  // slot allocator
  logic [SLOTS-1:0]                 bank_write_enable;
  logic [SLOTS-1:0][SUB_W:0]        bank_write_address;
  logic [SLOTS-1:0][SLOT_W-1:0]     bank_write_data;
  logic [1:0][SLOTS-1:0][PORTS:0]   collector_select;
  logic [1:0][COUNT_W-1:0]          collector_count;
  logic [1:0]                       collector_issue;
  logic [ROWS-1:0][SLOTS-1:0]       fill_map;
  logic [ROWS-1:0]                  row_clear;
  logic [1:0]                       half_filling;
  logic [1:0]                       half_closed;
  logic [1:0][3:0]                  half_number;
  logic [1:0][TABLE_W-1:0]          half_table;
  logic [1:0]                       half_free;
  logic                             close_taken;
  logic                             close_half;
  logic [3:0]                       close_number;
  logic [TABLE_W-1:0]               close_table_taken;
  logic [PASSED_W-1:0]              passed_count;
  logic                             retry;

  ddu_slot_alloc u_alloc (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_close(head_close),
    .head_batch(head_batch),
    .head_table(head_table),
    .head_sub_select(head_sub_select),
    .taken(taken),
    .taken_payload(taken_payload),
    .taken_bank(taken_bank),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .collector_select(collector_select),
    .collector_count(collector_count),
    .collector_issue(collector_issue),
    .fill_map(fill_map),
    .row_clear(row_clear),
    .half_filling(half_filling),
    .half_closed(half_closed),
    .half_number(half_number),
    .half_table(half_table),
    .half_free(half_free),
    .close_taken(close_taken),
    .close_half(close_half),
    .close_number(close_number),
    .close_table(close_table_taken),
    .passed_count(passed_count),
    .retry(retry)
  );

  // pass-through collectors
  logic [1:0][SLOTS-1:0][KEY_W+POS_W-1:0] collector_record;

  for (genvar h = 0; h < 2; h++) begin : g_collector
    ddu_pass_collector u_collector (
      .clk(clk),
      .scan_en(scan_en),
      .taken_payload(taken_payload),
      .entry_select(collector_select[h]),
      .entry_record(collector_record[h])
    );
  end

  // drain sequencer, D0
  logic                   uk_accept;
  logic                   im_accept;
  logic                   read_enable;
  logic [SUB_W:0]         read_address;
  logic                   beat_valid;
  logic                   beat_pass;
  logic                   beat_pass_half;
  logic [SLOTS-1:0]       beat_mask;
  logic                   beat_last;
  logic [SUB_W-1:0]       beat_sub_bucket;
  logic [TABLE_W-1:0]     beat_table;
  logic [3:0]             beat_number;

  ddu_drain_seq #(
    .OUTSTANDING(OUTPUT_FIFO_DEPTH + 1)
  ) u_drain (
    .clk(clk),
    .reset(reset),
    .fill_map(fill_map),
    .row_clear(row_clear),
    .half_filling(half_filling),
    .half_closed(half_closed),
    .half_number(half_number),
    .half_table(half_table),
    .half_free(half_free),
    .close_taken(close_taken),
    .close_half(close_half),
    .close_number(close_number),
    .close_table(close_table_taken),
    .collector_count(collector_count),
    .collector_issue(collector_issue),
    .uk_accept(uk_accept),
    .im_accept(im_accept),
    .read_enable(read_enable),
    .read_address(read_address),
    .beat_valid(beat_valid),
    .beat_pass(beat_pass),
    .beat_pass_half(beat_pass_half),
    .beat_mask(beat_mask),
    .beat_last(beat_last),
    .beat_sub_bucket(beat_sub_bucket),
    .beat_table(beat_table),
    .beat_number(beat_number)
  );

  // one pulse for each batch whose half is free again, which lets the top send the
  // records of the batch two later; held as its complement like the credit
  logic drained_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      drained_n <= 1'b1;
    end else begin
      drained_n <= !(|half_free);
    end
  end

  assign drained = !drained_n;

  // slot banks
  logic [SLOTS-1:0][SLOT_W-1:0] bank_read_data;

  for (genvar b = 0; b < SLOTS; b++) begin : g_bank
    ddu_slot_bank u_bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(bank_read_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b])
    );
  end

  // sorter, D1 to D4
  logic                              sorted_valid;
  logic [TAG_W-1:0]                  sorted_tag;
  logic [SLOTS-1:0][KEY_W+POS_W:0]   sorted_element;

  ddu_sorter #(
    .TAG_W(TAG_W)
  ) u_sorter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_pass(beat_pass),
    .beat_pass_half(beat_pass_half),
    .beat_mask(beat_mask),
    .beat_tag({beat_pass, beat_last, beat_sub_bucket, beat_table, beat_number}),
    .bank_data(bank_read_data),
    .collector_record(collector_record),
    .sorted_valid(sorted_valid),
    .sorted_tag(sorted_tag),
    .sorted_element(sorted_element)
  );

  // compactor, D5 and D6
  logic                 out_beat_valid;
  logic [UK_W-1:0]      uk_beat;
  logic [IM_W-1:0]      im_beat;
  logic [COUNT_W-1:0]   unique_added;

  ddu_compactor u_compactor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sorted_valid(sorted_valid),
    .sorted_pass(sorted_tag[TAG_W-1]),
    .sorted_last(sorted_tag[TAG_W-2]),
    .sorted_sub_bucket(sorted_tag[TABLE_W+4 +: SUB_W]),
    .sorted_table(sorted_tag[4 +: TABLE_W]),
    .sorted_number(sorted_tag[3:0]),
    .sorted_element(sorted_element),
    .beat_valid(out_beat_valid),
    .uk_beat(uk_beat),
    .im_beat(im_beat),
    .unique_added(unique_added)
  );

  // output streams, D7
  ddu_output_stage #(
    .WIDTH(UK_W),
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) u_uk_out (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(out_beat_valid),
    .in_data(uk_beat),
    .out_valid(uk_valid),
    .out_ready(uk_ready),
    .out_data(uk_data),
    .accept(uk_accept)
  );

  ddu_output_stage #(
    .WIDTH(IM_W),
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) u_im_out (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(out_beat_valid),
    .in_data(im_beat),
    .out_valid(im_valid),
    .out_ready(im_ready),
    .out_data(im_data),
    .accept(im_accept)
  );

  // counters
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_added;
  logic [PASSED_W-1:0]       records_in;

  always_comb begin
    records_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      records_in = records_in + PASSED_W'(rec_valid_taken[p]);
    end
    counter_added[STAT_RECORDS_IN] = 32'(records_in);
    counter_added[STAT_UNIQUE_OUT] = 32'(unique_added);
    counter_added[STAT_PASS_THROUGH] = 32'(passed_count);
    counter_added[STAT_BATCHES_DRAINED] = 32'(beat_valid && beat_last);
    counter_added[STAT_RETRY_CYCLES] = 32'(retry);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (stat_clear_taken && stat_addr_pin == 3'(i)) begin
          counter[i] <= counter_added[i];
        end else begin
          counter[i] <= counter[i] + counter_added[i];
        end
      end
    end
  end

  logic [31:0] counter_selected;
  logic [31:0] stat_rdata_n;

  always_comb begin
    counter_selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (stat_addr_pin == 3'(i)) begin
        counter_selected = counter[i];
      end
    end
  end

  // A saturated counter reads as all ones. The count itself keeps wrapping. A fall of
  // bit 31 without a clear is found a cycle later from registers alone, so none of this
  // logic waits for the adders, and in that cycle the fall itself reads as saturated.
  if (SATURATE) begin : gen_saturate
    logic [COUNTERS-1:0] counter_clear;
    logic [COUNTERS-1:0] top_was_high;
    logic [COUNTERS-1:0] counter_fell;
    logic [COUNTERS-1:0] counter_saturated;
    logic                saturated_selected;

    always_comb begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_clear[i] = stat_clear_taken && stat_addr_pin == 3'(i);
        counter_fell[i] = top_was_high[i] && !counter[i][31];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < COUNTERS; i++) begin
        top_was_high[i] <= counter[i][31] && !(reset || counter_clear[i]);
        if (reset || counter_clear[i]) begin
          counter_saturated[i] <= 1'b0;
        end else if (counter_fell[i]) begin
          counter_saturated[i] <= 1'b1;
        end
      end
    end

    always_comb begin
      saturated_selected = 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        if (stat_addr_pin == 3'(i)) begin
          saturated_selected = counter_saturated[i] || counter_fell[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      stat_rdata_n <= reset ? '1 : ~(counter_selected | {32{saturated_selected}});
    end
  end else begin : gen_wrap
    always_ff @(posedge clk) begin
      if (reset) begin
        stat_rdata_n <= '1;
      end else begin
        stat_rdata_n <= ~counter_selected;
      end
    end
  end

  assign stat_rdata = ~stat_rdata_n;

endmodule
