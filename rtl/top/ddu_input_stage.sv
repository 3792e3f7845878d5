module ddu_input_stage
  import ddu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       s_axis_tvalid,
  output logic                       tready_reg,
  input  logic [LANES*64-1:0]        s_axis_tdata,
  input  logic [TABLE_W-1:0]         s_axis_tuser,
  input  logic                       s_axis_tlast,

  input  logic [LANES-1:0]           lane_room,

  output logic [5:0]                 salt_index,
  input  logic [KEY_W-1:0]           salt_data,

  output logic [LANES*KEY_W-1:0]     t0_folded,
  output logic [KEY_W-1:0]           t0_salt,
  output logic                       t0_valid,
  output logic                       t1_valid,
  output logic                       t2_valid,

  input  logic [BATCH_W-1:0]         oldest_batch,
  input  logic [BATCH_W-1:0]         oldest_batch_next,
  input  logic [STACKS-1:0]          allow_oldest,
  input  logic [STACKS-1:0]          allow_next,
  output logic                       t3_valid,
  output logic [STACKS-1:0]          t3_eligible,
  output logic [4:0]                 t3_beat,
  output logic [TABLE_W-1:0]         t3_table,
  output logic [BATCH_W-1:0]         t3_batch,
  output logic                       t3_last,

  output logic                       count_beat,
  output logic                       count_batch,
  output logic                       count_stall,
  output logic [1:0]                 count_error
);

  logic                 load_t0;
  logic [LANES-1:0]     t0_clock;
  logic [TABLE_W-1:0]   t0_user;
  logic                 t0_last;

  logic [4:0]           frame_beat;
  logic [BATCH_W-1:0]   batch_number;
  logic [TABLE_W-1:0]   batch_table;
  logic                 salt_clock;
  logic                 next_first;
  logic                 load_salt;

  logic                 first_beat;
  logic                 final_beat;
  logic                 beat_ends_batch;
  logic [TABLE_W-1:0]   beat_table;
  logic                 framing_error;
  logic                 table_error;

  logic [4:0]           t1_beat;
  logic [TABLE_W-1:0]   t1_table;
  logic [BATCH_W-1:0]   t1_batch;
  logic                 t1_last;
  logic [4:0]           t2_beat;
  logic [TABLE_W-1:0]   t2_table;
  logic [BATCH_W-1:0]   t2_batch;
  logic                 t2_last;

  // Ready from lane room, and while the beat that it takes would belong to the oldest open
  // batch or one of the next seven: the ranker counts the records of each batch in the
  // lanes by its number modulo eight. Each beat at the pin register and each beat taken
  // now may end a batch, so the beat taken next belongs at most that many batches later.
  // The count leaves out the beat taken now, whose valid at the pin selects the bound last.
  logic [BATCH_W-1:0]   batches_ahead;
  logic                 ahead_within;

  assign batches_ahead = batch_number - oldest_batch + {7'd0, t0_valid & beat_ends_batch};
  assign ahead_within = load_t0 ? (batches_ahead <= 8'(OPEN_BATCHES - 2)) : (batches_ahead <= 8'(OPEN_BATCHES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_reg <= 1'b0;
    end else begin
      tready_reg <= (&lane_room) & ahead_within;
    end
  end

  // pin register, with each id folded to 32 bits in front of it
  assign load_t0 = s_axis_tvalid & tready_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= load_t0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pin_gate
    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(load_t0),
      .scan_en(scan_en),
      .gated_clk(t0_clock[lane])
    );

    logic [KEY_W-1:0] folded;

    always_ff @(posedge t0_clock[lane]) begin
      folded <= s_axis_tdata[lane*64+32+:32] ^ s_axis_tdata[lane*64+:32];
    end

    assign t0_folded[lane*KEY_W+:KEY_W] = folded;
  end

  always_ff @(posedge t0_clock[0]) begin
    t0_user <= s_axis_tuser;
    t0_last <= s_axis_tlast;
  end

  // batch framing
  assign first_beat = frame_beat == 5'd0;
  assign final_beat = frame_beat == 5'd31;
  assign beat_ends_batch = t0_last | final_beat;
  assign beat_table = first_beat ? t0_user : batch_table;
  assign framing_error = t0_last ^ final_beat;
  assign table_error = !first_beat & (t0_user != batch_table);

  // The salt is read from TUSER at the pins in the cycle that accepts a batch's
  // first beat, so a salt written later waits for the next batch.
  assign next_first = t0_valid ? beat_ends_batch : first_beat;
  assign salt_index = s_axis_tuser;
  assign load_salt = load_t0 & next_first;

  ddu_clock_gate u_salt_gate (
    .clk(clk),
    .enable(load_salt),
    .scan_en(scan_en),
    .gated_clk(salt_clock)
  );

  always_ff @(posedge salt_clock) begin
    t0_salt <= salt_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_beat <= 5'd0;
      batch_number <= '0;
    end else if (t0_valid) begin
      frame_beat <= beat_ends_batch ? 5'd0 : frame_beat + 5'd1;
      batch_number <= batch_number + {7'd0, beat_ends_batch};
    end
  end

  always_ff @(posedge clk) begin
    if (t0_valid & first_beat) begin
      batch_table <= t0_user;
    end
  end

  // sideband pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= t0_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_beat <= frame_beat;
    t1_table <= beat_table;
    t1_batch <= batch_number;
    t1_last <= beat_ends_batch;
    t2_beat <= t1_beat;
    t2_table <= t1_table;
    t2_batch <= t1_batch;
    t2_last <= t1_last;
  end

  // the hold test, one for each shard, uses the previous oldest batch and drains, which can
  // only be more cautious
  always_ff @(posedge clk) begin
    t3_beat <= t2_beat;
    t3_table <= t2_table;
    t3_batch <= t2_batch;
    t3_last <= t2_last;
    t3_eligible <= ({STACKS{t2_batch == oldest_batch}} & allow_oldest) | ({STACKS{t2_batch == oldest_batch_next}} & allow_next);
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_beat <= 1'b0;
      count_batch <= 1'b0;
      count_stall <= 1'b0;
      count_error <= 2'd0;
    end else begin
      count_beat <= t0_valid;
      count_batch <= t0_valid & beat_ends_batch;
      count_stall <= s_axis_tvalid & !tready_reg;
      count_error <= {1'b0, t0_valid & framing_error} + {1'b0, t0_valid & table_error};
    end
  end

endmodule
