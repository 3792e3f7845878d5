module ddu_top
  import ddu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic [511:0]               s_axis_tdata,
  input  logic [TABLE_W-1:0]         s_axis_tuser,
  input  logic                       s_axis_tlast,

  output logic                       uk0_valid,
  input  logic                       uk0_ready,
  output logic [UK_W-1:0]            uk0_data,
  output logic                       im0_valid,
  input  logic                       im0_ready,
  output logic [IM_W-1:0]            im0_data,

  output logic                       uk1_valid,
  input  logic                       uk1_ready,
  output logic [UK_W-1:0]            uk1_data,
  output logic                       im1_valid,
  input  logic                       im1_ready,
  output logic [IM_W-1:0]            im1_data,

  output logic                       uk2_valid,
  input  logic                       uk2_ready,
  output logic [UK_W-1:0]            uk2_data,
  output logic                       im2_valid,
  input  logic                       im2_ready,
  output logic [IM_W-1:0]            im2_data,

  output logic                       uk3_valid,
  input  logic                       uk3_ready,
  output logic [UK_W-1:0]            uk3_data,
  output logic                       im3_valid,
  input  logic                       im3_ready,
  output logic [IM_W-1:0]            im3_data,

  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic [47:0]                ring_in_data,
  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic [47:0]                ring_out_data,

  input  logic                       scan_en,
  input  logic                       test_mode,
  // the top's own chain inputs are joined after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int CANDIDATES = 2 * LANES;

  // resets
  logic                                    core_reset_sync_n;
  logic                                    core_reset_n;
  logic                                    ring_reset_n;
  logic                                    core_reset_ring_n;
  logic [STACKS-1:0]                       partition_reset_n;

  // input stage
  logic                                    tready_reg;
  logic [LANES-1:0]                        lane_room;
  logic [5:0]                              salt_index;
  logic [KEY_W-1:0]                        salt_data;
  logic [LANES*KEY_W-1:0]                  t0_folded;
  logic [KEY_W-1:0]                        t0_salt;
  logic                                    t0_valid;
  logic                                    t1_valid;
  logic                                    t2_valid;
  logic                                    t3_valid;
  logic [STACKS-1:0]                       t3_eligible;
  logic [4:0]                              t3_beat;
  logic [TABLE_W-1:0]                      t3_table;
  logic [BATCH_W-1:0]                      t3_batch;
  logic                                    t3_last;
  logic                                    count_beat;
  logic                                    count_batch;
  logic                                    count_stall;
  logic [1:0]                              count_error;

  // lanes
  logic [LANES-1:0][KEY_W-1:0]             new_key;
  logic [LANES-1:0]                        new_grant;
  logic [LANES-1:0]                        new_request;
  logic [LANES-1:0][1:0]                   new_shard;
  logic [LANES-1:0][1:0]                   new_rank;
  logic [LANES-1:0]                        head_valid;
  logic [LANES-1:0]                        head_eligible;
  logic [LANES-1:0][KEY_W-1:0]             head_key;
  logic [LANES-1:0][4:0]                   head_beat;
  logic [LANES-1:0][TABLE_W-1:0]           head_table;
  logic [OPEN_BATCHES-1:0][TABLE_W-1:0]    batch_tables;
  logic [LANES-1:0][BATCH_W-1:0]           head_batch;
  logic [LANES-1:0]                        head_grant;
  logic [LANES-1:0]                        head_request;
  logic [LANES-1:0]                        head_parity;
  logic [LANES-1:0][1:0]                   head_shard;
  logic [LANES-1:0][1:0]                   head_rank;

  // ranker
  logic [BATCH_W-1:0]                      oldest_batch;
  logic [BATCH_W-1:0]                      oldest_batch_next;
  logic [STACKS-1:0]                       allow_oldest;
  logic [STACKS-1:0]                       allow_next;
  logic [STACKS-1:0]                       ranker_close_valid;
  logic [PORT_BATCH_W-1:0]                 ranker_close_batch;
  logic [TABLE_W-1:0]                      ranker_close_table;
  logic [STACKS-1:0][2:0]                  credit_return;
  logic [STACKS-1:0]                       drained_return;

  // crossbar
  logic [CANDIDATES-1:0]                   candidate_request;
  logic [CANDIDATES-1:0]                   candidate_grant;
  logic [CANDIDATES-1:0][1:0]              candidate_rank;
  logic [CANDIDATES-1:0][PORT_REC_W-1:0]   candidate_record;
  logic [STACKS-1:0][PORTS_PER_SHARD-1:0]  port_valid;
  logic [STACKS-1:0][PORTS_PER_SHARD*PORT_REC_W-1:0] port_data;
  logic [STACKS-1:0]                       port_close_valid;
  logic [PORT_BATCH_W-1:0]                 port_close_batch;
  logic [TABLE_W-1:0]                      port_close_table;

  // partition ports
  logic [STACKS-1:0][PORTS_PER_SHARD-1:0]  rec_valid;
  logic [STACKS-1:0][PORTS_PER_SHARD*PORT_REC_W-1:0] rec_data;
  logic [STACKS-1:0]                       close_valid;
  logic [STACKS-1:0][PORT_BATCH_W-1:0]     close_batch;
  logic [STACKS-1:0][TABLE_W-1:0]          close_table;
  logic [STACKS-1:0][2:0]                  credit;
  logic [STACKS-1:0]                       drained;
  logic [STACKS-1:0][2:0]                  partition_stat_addr;
  logic [STACKS-1:0]                       partition_stat_clear;
  logic [STACKS-1:0][31:0]                 stat_rdata;
  logic [STACKS-1:0][31:0]                 stat_value;
  logic [1:0]                              stat_partition;
  logic [1:0]                              stat_corner_partition;
  logic [31:0]                             stat_corner_value;
  logic [STACKS-1:0]                       uk_valid;
  logic [STACKS-1:0]                       im_valid;

  // registers and ring
  logic [2:0]                              stat_addr;
  logic [STACKS-1:0]                       stat_clear;
  logic                                    request;
  logic                                    request_write;
  logic [7:0]                              request_address;
  logic [31:0]                             request_data;
  logic                                    acknowledge;
  logic [31:0]                             response_data;
  logic                                    response_error;
  logic                                    ring_in_ready_reg;
  logic                                    ring_out_valid_reg;

  // core reset, one pipeline stage to the top's logic and one to each partition
  ddu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // ring reset, and the core reset as the ring node sees it
  ddu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_reset_n)
  );

  ddu_reset_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_ring_n)
  );

  // handshake outputs held off by the raw resets
  assign s_axis_tready = tready_reg & rst_n;
  assign ring_in_ready = ring_in_ready_reg & ring_rst_n;
  assign ring_out_valid = ring_out_valid_reg & ring_rst_n;
  assign uk0_valid = uk_valid[0] & rst_n;
  assign uk1_valid = uk_valid[1] & rst_n;
  assign uk2_valid = uk_valid[2] & rst_n;
  assign uk3_valid = uk_valid[3] & rst_n;
  assign im0_valid = im_valid[0] & rst_n;
  assign im1_valid = im_valid[1] & rst_n;
  assign im2_valid = im_valid[2] & rst_n;
  assign im3_valid = im_valid[3] & rst_n;

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:STACKS*PART_SCAN_CHAINS] = '0;

  ddu_input_stage u_input (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .tready_reg(tready_reg),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .lane_room(lane_room),
    .salt_index(salt_index),
    .salt_data(salt_data),
    .t0_folded(t0_folded),
    .t0_salt(t0_salt),
    .t0_valid(t0_valid),
    .t1_valid(t1_valid),
    .t2_valid(t2_valid),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .t3_valid(t3_valid),
    .t3_eligible(t3_eligible),
    .t3_beat(t3_beat),
    .t3_table(t3_table),
    .t3_batch(t3_batch),
    .t3_last(t3_last),
    .count_beat(count_beat),
    .count_batch(count_batch),
    .count_stall(count_stall),
    .count_error(count_error)
  );

  ddu_regs u_regs (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .salt_index(salt_index),
    .salt_data(salt_data),
    .count_beat(count_beat),
    .count_batch(count_batch),
    .count_stall(count_stall),
    .count_error(count_error),
    .stat_addr(stat_addr),
    .stat_clear(stat_clear),
    .stat_partition(stat_partition),
    .stat_value(stat_corner_value)
  );

  // The counter read returns through one register at the inner corner, because the
  // port stages of the eastern partitions lie too far from the registers for one cycle.
  always_ff @(posedge clk) begin
    stat_corner_partition <= stat_partition;
    stat_corner_value <= stat_value[stat_corner_partition];
  end

  ddu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset_n(ring_reset_n),
    .core_reset_n(core_reset_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready_reg(ring_in_ready_reg),
    .ring_in_data(ring_in_data),
    .ring_out_valid_reg(ring_out_valid_reg),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // hash lanes
  ddu_hash_lane u_hash0 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[31:0]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[0])
  );

  ddu_hash_lane u_hash1 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[63:32]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[1])
  );

  ddu_hash_lane u_hash2 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[95:64]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[2])
  );

  ddu_hash_lane u_hash3 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[127:96]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[3])
  );

  ddu_hash_lane u_hash4 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[159:128]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[4])
  );

  ddu_hash_lane u_hash5 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[191:160]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[5])
  );

  ddu_hash_lane u_hash6 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[223:192]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[6])
  );

  ddu_hash_lane u_hash7 (
    .clk(clk),
    .scan_en(scan_en),
    .folded(t0_folded[255:224]),
    .salt(t0_salt),
    .load_t1(t0_valid),
    .load_t2(t1_valid),
    .load_t3(t2_valid),
    .key(new_key[7])
  );

  // lane buffers
  ddu_lane_buffer #(.LANE(0)) u_buffer0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[0]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[0]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[0]),
    .head_eligible(head_eligible[0]),
    .head_shard(head_shard[0]),
    .head_key(head_key[0]),
    .head_beat(head_beat[0]),
    .head_batch(head_batch[0]),
    .head_grant(head_grant[0]),
    .room(lane_room[0])
  );

  ddu_lane_buffer #(.LANE(1)) u_buffer1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[1]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[1]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[1]),
    .head_eligible(head_eligible[1]),
    .head_shard(head_shard[1]),
    .head_key(head_key[1]),
    .head_beat(head_beat[1]),
    .head_batch(head_batch[1]),
    .head_grant(head_grant[1]),
    .room(lane_room[1])
  );

  ddu_lane_buffer #(.LANE(2)) u_buffer2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[2]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[2]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[2]),
    .head_eligible(head_eligible[2]),
    .head_shard(head_shard[2]),
    .head_key(head_key[2]),
    .head_beat(head_beat[2]),
    .head_batch(head_batch[2]),
    .head_grant(head_grant[2]),
    .room(lane_room[2])
  );

  ddu_lane_buffer #(.LANE(3)) u_buffer3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[3]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[3]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[3]),
    .head_eligible(head_eligible[3]),
    .head_shard(head_shard[3]),
    .head_key(head_key[3]),
    .head_beat(head_beat[3]),
    .head_batch(head_batch[3]),
    .head_grant(head_grant[3]),
    .room(lane_room[3])
  );

  ddu_lane_buffer #(.LANE(4)) u_buffer4 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[4]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[4]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[4]),
    .head_eligible(head_eligible[4]),
    .head_shard(head_shard[4]),
    .head_key(head_key[4]),
    .head_beat(head_beat[4]),
    .head_batch(head_batch[4]),
    .head_grant(head_grant[4]),
    .room(lane_room[4])
  );

  ddu_lane_buffer #(.LANE(5)) u_buffer5 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[5]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[5]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[5]),
    .head_eligible(head_eligible[5]),
    .head_shard(head_shard[5]),
    .head_key(head_key[5]),
    .head_beat(head_beat[5]),
    .head_batch(head_batch[5]),
    .head_grant(head_grant[5]),
    .room(lane_room[5])
  );

  ddu_lane_buffer #(.LANE(6)) u_buffer6 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[6]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[6]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[6]),
    .head_eligible(head_eligible[6]),
    .head_shard(head_shard[6]),
    .head_key(head_key[6]),
    .head_beat(head_beat[6]),
    .head_batch(head_batch[6]),
    .head_grant(head_grant[6]),
    .room(lane_room[6])
  );

  ddu_lane_buffer #(.LANE(7)) u_buffer7 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .new_valid(t3_valid),
    .new_key(new_key[7]),
    .new_beat(t3_beat),
    .new_batch(t3_batch),
    .new_grant(new_grant[7]),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .head_valid(head_valid[7]),
    .head_eligible(head_eligible[7]),
    .head_shard(head_shard[7]),
    .head_key(head_key[7]),
    .head_beat(head_beat[7]),
    .head_batch(head_batch[7]),
    .head_grant(head_grant[7]),
    .room(lane_room[7])
  );

  // candidates: heads in 0 to 7, new records in 8 to 15
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_candidate
    assign new_shard[lane] = new_key[lane][KEY_W-1-:2];
    assign new_request[lane] = t3_valid & t3_eligible[new_shard[lane]];
    assign head_parity[lane] = head_batch[lane][0];
    assign head_request[lane] = head_valid[lane] & head_eligible[lane];
    assign head_table[lane] = batch_tables[head_batch[lane][OPEN_W-1:0]];
    assign candidate_record[lane] = {head_batch[lane][PORT_BATCH_W-1:0], head_table[lane], head_beat[lane], 3'(lane), head_key[lane]};
    assign candidate_record[LANES+lane] = {t3_batch[PORT_BATCH_W-1:0], t3_table, t3_beat, 3'(lane), new_key[lane]};
  end

  assign candidate_request = {new_request, head_request};
  assign candidate_grant = {new_grant, head_grant};
  assign candidate_rank = {new_rank, head_rank};

  ddu_ranker u_ranker (
    .clk(clk),
    .reset_n(core_reset_n),
    .head_request(head_request),
    .head_shard(head_shard),
    .new_request(new_request),
    .new_shard(new_shard),
    .head_grant(head_grant),
    .new_grant(new_grant),
    .head_rank(head_rank),
    .new_rank(new_rank),
    .head_parity(head_parity),
    .new_valid(t3_valid),
    .new_slot(t3_batch[OPEN_W-1:0]),
    .new_last(t3_last),
    .new_table(t3_table),
    .credit_return(credit_return),
    .drained_return(drained_return),
    .close_valid(ranker_close_valid),
    .close_batch(ranker_close_batch),
    .close_table(ranker_close_table),
    .oldest_batch(oldest_batch),
    .oldest_batch_next(oldest_batch_next),
    .allow_oldest(allow_oldest),
    .allow_next(allow_next),
    .batch_tables(batch_tables)
  );

  // x1 at the inner corner
  ddu_crossbar u_crossbar (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .candidate_request(candidate_request),
    .candidate_grant(candidate_grant),
    .candidate_rank(candidate_rank),
    .candidate_record(candidate_record),
    .close_valid(ranker_close_valid),
    .close_batch(ranker_close_batch),
    .close_table(ranker_close_table),
    .port_valid(port_valid),
    .port_data(port_data),
    .port_close_valid(port_close_valid),
    .port_close_batch(port_close_batch),
    .port_close_table(port_close_table)
  );

  // x2 next to each partition
  ddu_port_stage u_port0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .partition_reset_in_n(core_reset_sync_n),
    .scan_en(scan_en),
    .record_valid_in(port_valid[0]),
    .record_data_in(port_data[0]),
    .close_valid_in(port_close_valid[0]),
    .close_batch_in(port_close_batch),
    .close_table_in(port_close_table),
    .stat_addr_in(stat_addr),
    .stat_clear_in(stat_clear[0]),
    .partition_reset_n(partition_reset_n[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .close_valid(close_valid[0]),
    .close_batch(close_batch[0]),
    .close_table(close_table[0]),
    .stat_addr(partition_stat_addr[0]),
    .stat_clear(partition_stat_clear[0]),
    .credit(credit[0]),
    .drained(drained[0]),
    .stat_rdata(stat_rdata[0]),
    .credit_return(credit_return[0]),
    .drained_return(drained_return[0]),
    .stat_value(stat_value[0])
  );

  ddu_port_stage u_port1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .partition_reset_in_n(core_reset_sync_n),
    .scan_en(scan_en),
    .record_valid_in(port_valid[1]),
    .record_data_in(port_data[1]),
    .close_valid_in(port_close_valid[1]),
    .close_batch_in(port_close_batch),
    .close_table_in(port_close_table),
    .stat_addr_in(stat_addr),
    .stat_clear_in(stat_clear[1]),
    .partition_reset_n(partition_reset_n[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .close_valid(close_valid[1]),
    .close_batch(close_batch[1]),
    .close_table(close_table[1]),
    .stat_addr(partition_stat_addr[1]),
    .stat_clear(partition_stat_clear[1]),
    .credit(credit[1]),
    .drained(drained[1]),
    .stat_rdata(stat_rdata[1]),
    .credit_return(credit_return[1]),
    .drained_return(drained_return[1]),
    .stat_value(stat_value[1])
  );

  ddu_port_stage u_port2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .partition_reset_in_n(core_reset_sync_n),
    .scan_en(scan_en),
    .record_valid_in(port_valid[2]),
    .record_data_in(port_data[2]),
    .close_valid_in(port_close_valid[2]),
    .close_batch_in(port_close_batch),
    .close_table_in(port_close_table),
    .stat_addr_in(stat_addr),
    .stat_clear_in(stat_clear[2]),
    .partition_reset_n(partition_reset_n[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .close_valid(close_valid[2]),
    .close_batch(close_batch[2]),
    .close_table(close_table[2]),
    .stat_addr(partition_stat_addr[2]),
    .stat_clear(partition_stat_clear[2]),
    .credit(credit[2]),
    .drained(drained[2]),
    .stat_rdata(stat_rdata[2]),
    .credit_return(credit_return[2]),
    .drained_return(drained_return[2]),
    .stat_value(stat_value[2])
  );

  ddu_port_stage u_port3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .partition_reset_in_n(core_reset_sync_n),
    .scan_en(scan_en),
    .record_valid_in(port_valid[3]),
    .record_data_in(port_data[3]),
    .close_valid_in(port_close_valid[3]),
    .close_batch_in(port_close_batch),
    .close_table_in(port_close_table),
    .stat_addr_in(stat_addr),
    .stat_clear_in(stat_clear[3]),
    .partition_reset_n(partition_reset_n[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .close_valid(close_valid[3]),
    .close_batch(close_batch[3]),
    .close_table(close_table[3]),
    .stat_addr(partition_stat_addr[3]),
    .stat_clear(partition_stat_clear[3]),
    .credit(credit[3]),
    .drained(drained[3]),
    .stat_rdata(stat_rdata[3]),
    .credit_return(credit_return[3]),
    .drained_return(drained_return[3]),
    .stat_value(stat_value[3])
  );

  // partitions
  ddu_partition u_part0 (
    .clk(clk),
    .rst_n(partition_reset_n[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .close_valid(close_valid[0]),
    .close_batch(close_batch[0]),
    .close_table(close_table[0]),
    .credit(credit[0]),
    .drained(drained[0]),
    .stat_addr(partition_stat_addr[0]),
    .stat_clear(partition_stat_clear[0]),
    .stat_rdata(stat_rdata[0]),
    .uk_valid(uk_valid[0]),
    .uk_ready(uk0_ready),
    .uk_data(uk0_data),
    .im_valid(im_valid[0]),
    .im_ready(im0_ready),
    .im_data(im0_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  ddu_partition u_part1 (
    .clk(clk),
    .rst_n(partition_reset_n[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .close_valid(close_valid[1]),
    .close_batch(close_batch[1]),
    .close_table(close_table[1]),
    .credit(credit[1]),
    .drained(drained[1]),
    .stat_addr(partition_stat_addr[1]),
    .stat_clear(partition_stat_clear[1]),
    .stat_rdata(stat_rdata[1]),
    .uk_valid(uk_valid[1]),
    .uk_ready(uk1_ready),
    .uk_data(uk1_data),
    .im_valid(im_valid[1]),
    .im_ready(im1_ready),
    .im_data(im1_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  ddu_partition u_part2 (
    .clk(clk),
    .rst_n(partition_reset_n[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .close_valid(close_valid[2]),
    .close_batch(close_batch[2]),
    .close_table(close_table[2]),
    .credit(credit[2]),
    .drained(drained[2]),
    .stat_addr(partition_stat_addr[2]),
    .stat_clear(partition_stat_clear[2]),
    .stat_rdata(stat_rdata[2]),
    .uk_valid(uk_valid[2]),
    .uk_ready(uk2_ready),
    .uk_data(uk2_data),
    .im_valid(im_valid[2]),
    .im_ready(im2_ready),
    .im_data(im2_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  ddu_partition u_part3 (
    .clk(clk),
    .rst_n(partition_reset_n[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .close_valid(close_valid[3]),
    .close_batch(close_batch[3]),
    .close_table(close_table[3]),
    .credit(credit[3]),
    .drained(drained[3]),
    .stat_addr(partition_stat_addr[3]),
    .stat_clear(partition_stat_clear[3]),
    .stat_rdata(stat_rdata[3]),
    .uk_valid(uk_valid[3]),
    .uk_ready(uk3_ready),
    .uk_data(uk3_data),
    .im_valid(im_valid[3]),
    .im_ready(im3_ready),
    .im_data(im3_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  // checks
  // The drain hold keeps the records of batch b + 2 in the lanes until every partition
  // has freed the half of batch b, so no record at the head of a partition's queue ever
  // waits for its half. The names reach into the partitions, so the check lives here
  // and not in the partition, whose own testbench sends such records on purpose.
`ifndef SYNTHESIS
  logic [STACKS-1:0] waits_for_half;

  assign waits_for_half[0] = u_part0.u_alloc.head_valid[0] && !u_part0.u_alloc.head_close[0] && !u_part0.u_alloc.half_ok[0];
  assign waits_for_half[1] = u_part1.u_alloc.head_valid[0] && !u_part1.u_alloc.head_close[0] && !u_part1.u_alloc.half_ok[0];
  assign waits_for_half[2] = u_part2.u_alloc.head_valid[0] && !u_part2.u_alloc.head_close[0] && !u_part2.u_alloc.half_ok[0];
  assign waits_for_half[3] = u_part3.u_alloc.head_valid[0] && !u_part3.u_alloc.head_close[0] && !u_part3.u_alloc.half_ok[0];

  no_record_waits_for_half: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) waits_for_half == '0);
`endif

endmodule
