module ddu_compactor
  import ddu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                sorted_valid,
  input  logic                                sorted_pass,
  input  logic                                sorted_last,
  input  logic [$clog2(SUB_BUCKETS)-1:0]      sorted_sub_bucket,
  input  logic [TABLE_W-1:0]                  sorted_table,
  input  logic [3:0]                          sorted_number,
  input  logic [SLOTS-1:0][KEY_W+POS_W:0]     sorted_element,
  output logic                                beat_valid,
  output logic [UK_W-1:0]                     uk_beat,
  output logic [IM_W-1:0]                     im_beat,
  output logic [$clog2(SLOTS+1)-1:0]          unique_added
);

  localparam int SUB_W = $clog2(SUB_BUCKETS);
  localparam int LANE_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int ENTRY_W = 1 + LANE_W + POS_W;
  localparam int UK_BEAT_W = SLOTS * KEY_W;
  localparam int IM_BEAT_W = SLOTS * ENTRY_W + 2 * COUNT_W + SUB_W + 2 + TABLE_W + 4;

  // D5 equal neighbours and unique lanes
  logic [SLOTS-1:0]              valid;
  logic [SLOTS-1:0]              equal;
  logic [SLOTS-1:0]              fresh;
  logic [SLOTS-1:0][LANE_W-1:0]  lane;
  logic [COUNT_W-1:0]            fresh_count;
  logic [COUNT_W-1:0]            valid_count;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      valid[i] = !sorted_element[i][KEY_W+POS_W];
    end
    equal[0] = 1'b0;
    for (int i = 1; i < SLOTS; i++) begin
      equal[i] = !sorted_pass && sorted_element[i][POS_W +: KEY_W] == sorted_element[i-1][POS_W +: KEY_W];
    end
    fresh = valid & ~equal;
    fresh_count = '0;
    valid_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      fresh_count = fresh_count + COUNT_W'(fresh[i]);
      valid_count = valid_count + COUNT_W'(valid[i]);
      lane[i] = LANE_W'(fresh_count - 1'b1);
    end
  end

  logic                          compact_valid;
  logic                          compact_pass;
  logic                          compact_last;
  logic [SUB_W-1:0]              compact_sub_bucket;
  logic [TABLE_W-1:0]            compact_table;
  logic [3:0]                    compact_number;
  logic [SLOTS-1:0][KEY_W-1:0]   compact_key;
  logic [SLOTS-1:0][POS_W-1:0]   compact_position;
  logic [SLOTS-1:0]              compact_entry_valid;
  logic [SLOTS-1:0]              compact_fresh;
  logic [SLOTS-1:0][LANE_W-1:0]  compact_lane;
  logic [COUNT_W-1:0]            compact_unique_count;
  logic [COUNT_W-1:0]            compact_record_count;
  logic                          compact_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      compact_valid <= 1'b0;
    end else begin
      compact_valid <= sorted_valid;
    end
  end

  ddu_clock_gate u_gate (
    .clk(clk),
    .enable(sorted_valid),
    .scan_en(scan_en),
    .gated_clk(compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact_pass <= sorted_pass;
    compact_last <= sorted_last;
    compact_sub_bucket <= sorted_sub_bucket;
    compact_table <= sorted_table;
    compact_number <= sorted_number;
    for (int i = 0; i < SLOTS; i++) begin
      compact_key[i] <= sorted_element[i][POS_W +: KEY_W];
      compact_position[i] <= sorted_element[i][POS_W-1:0];
    end
    compact_entry_valid <= valid;
    compact_fresh <= fresh;
    compact_lane <= lane;
    compact_unique_count <= fresh_count;
    compact_record_count <= valid_count;
  end

  // D6 keys to lanes, inverse-map entries
  logic [SLOTS-1:0][KEY_W-1:0]   uk_lane;
  logic [SLOTS-1:0][ENTRY_W-1:0] im_entry;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      uk_lane[j] = '0;
      for (int i = j; i < SLOTS; i++) begin
        if (compact_fresh[i] && compact_lane[i] == LANE_W'(j)) begin
          uk_lane[j] = uk_lane[j] | compact_key[i];
        end
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      im_entry[i] = compact_entry_valid[i] ? {1'b1, compact_lane[i], compact_position[i]} : '0;
    end
  end

  logic [UK_BEAT_W-1:0] uk_packed;
  logic [IM_BEAT_W-1:0] im_packed;

  assign uk_packed = uk_lane;
  assign im_packed = {compact_number, compact_table, compact_last, compact_pass, compact_sub_bucket, compact_record_count, compact_unique_count, im_entry};
  assign uk_beat = UK_W'(uk_packed);
  assign im_beat = IM_W'(im_packed);
  assign beat_valid = compact_valid;
  assign unique_added = compact_valid && !compact_pass ? compact_unique_count : '0;

endmodule
