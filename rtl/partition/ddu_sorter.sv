module ddu_sorter
  import ddu_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   beat_valid,
  input  logic                                   beat_pass,
  input  logic                                   beat_pass_half,
  input  logic [SLOTS-1:0]                       beat_mask,
  input  logic [TAG_W-1:0]                       beat_tag,
  input  logic [SLOTS-1:0][SLOT_W-1:0]           bank_data,
  input  logic [1:0][SLOTS-1:0][KEY_W+POS_W-1:0] collector_record,
  output logic                                   sorted_valid,
  output logic [TAG_W-1:0]                       sorted_tag,
  output logic [SLOTS-1:0][KEY_W+POS_W:0]        sorted_element
);

  localparam int RECORD_W = KEY_W + POS_W;
  localparam int ELEMENT_W = RECORD_W + 1;
  localparam int LOG_WIDTH = $clog2(SLOTS);
  localparam int WIDTH = 1 << LOG_WIDTH;
  localparam int STAGES = LOG_WIDTH * (LOG_WIDTH + 1) / 2;

  // merge size and partner distance of each compare-exchange stage
  function automatic int stage_size(input int stage);
    int index;
    int size_of_stage;
    index = 0;
    size_of_stage = 2;
    for (int size = 2; size <= WIDTH; size = size * 2) begin
      for (int step = size / 2; step >= 1; step = step / 2) begin
        index = index + 1;
        if (index == stage) begin
          size_of_stage = size;
        end
      end
    end
    return size_of_stage;
  endfunction

  function automatic int stage_step(input int stage);
    int index;
    int step_of_stage;
    index = 0;
    step_of_stage = 1;
    for (int size = 2; size <= WIDTH; size = size * 2) begin
      for (int step = size / 2; step >= 1; step = step / 2) begin
        index = index + 1;
        if (index == stage) begin
          step_of_stage = step;
        end
      end
    end
    return step_of_stage;
  endfunction

  // registers after stage 1, every second stage and the last
  function automatic bit stage_registered(input int stage);
    return stage % 2 == 1 || stage == STAGES;
  endfunction

  // D1 control, registered at the end of D0
  logic                   load_valid;
  logic                   load_pass;
  logic                   load_pass_half;
  logic [SLOTS-1:0]       load_mask;
  logic [TAG_W-1:0]       load_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_pass <= beat_pass;
    load_pass_half <= beat_pass_half;
    load_mask <= beat_mask;
    load_tag <= beat_tag;
  end

  // slot words or collected records, empty slots forced to the end
  logic [WIDTH-1:0][ELEMENT_W-1:0] loaded;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      loaded[i] = {1'b1, RECORD_W'(0)};
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (load_mask[i] && load_pass) begin
        loaded[i] = {1'b0, collector_record[load_pass_half][i][KEY_W-1:0], collector_record[load_pass_half][i][RECORD_W-1:KEY_W]};
      end else if (load_mask[i]) begin
        loaded[i] = {1'b0, bank_data[i][KEY_W-1:0], bank_data[i][RECORD_W-1:KEY_W]};
      end
    end
  end

  // bitonic network
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int SIZE = stage_size(s);
    localparam int STEP = stage_step(s);

    logic [WIDTH-1:0][ELEMENT_W-1:0] previous;
    logic                            previous_valid;
    logic [TAG_W-1:0]                previous_tag;
    logic [WIDTH-1:0][ELEMENT_W-1:0] exchanged;
    logic [WIDTH-1:0][ELEMENT_W-1:0] result;
    logic                            result_valid;
    logic [TAG_W-1:0]                result_tag;

    if (s == 1) begin : g_from_load
      assign previous = loaded;
      assign previous_valid = load_valid;
      assign previous_tag = load_tag;
    end else begin : g_from_stage
      assign previous = g_stage[s-1].result;
      assign previous_valid = g_stage[s-1].result_valid;
      assign previous_tag = g_stage[s-1].result_tag;
    end

    always_comb begin
      exchanged = previous;
      for (int i = 0; i < WIDTH; i++) begin
        if ((i ^ STEP) > i) begin
          if (((i & SIZE) == 0) == (previous[i] > previous[i^STEP])) begin
            exchanged[i] = previous[i^STEP];
            exchanged[i^STEP] = previous[i];
          end
        end
      end
    end

    if (stage_registered(s)) begin : g_register
      logic stage_clk;

      ddu_clock_gate u_gate (
        .clk(clk),
        .enable(previous_valid),
        .scan_en(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        result <= exchanged;
        result_tag <= previous_tag;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          result_valid <= 1'b0;
        end else begin
          result_valid <= previous_valid;
        end
      end
    end else begin : g_wire
      assign result = exchanged;
      assign result_valid = previous_valid;
      assign result_tag = previous_tag;
    end
  end

  assign sorted_valid = g_stage[STAGES].result_valid;
  assign sorted_tag = g_stage[STAGES].result_tag;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      sorted_element[i] = g_stage[STAGES].result[i];
    end
  end

endmodule
