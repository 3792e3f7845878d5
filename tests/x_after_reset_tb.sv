module x_after_reset_tb;

  import ddu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.7;

  // reset lengths in edges of the reset's own clock, minimums of the interface specification
  int core_reset_cycles = 16;
  int ring_reset_periods = 6;
  int partition_reset_cycles = 2;
  int idle_cycles = 300;

  // top ports, every input at a known value from time zero
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic                       s_axis_tvalid = 1'b0;
  logic                       s_axis_tready;
  logic [511:0]               s_axis_tdata = '0;
  logic [TABLE_W-1:0]         s_axis_tuser = '0;
  logic                       s_axis_tlast = 1'b0;
  logic [STACKS-1:0]          uk_valid;
  logic [STACKS-1:0]          uk_ready = '1;
  logic [UK_W-1:0]            uk_data [STACKS];
  logic [STACKS-1:0]          im_valid;
  logic [STACKS-1:0]          im_ready = '1;
  logic [IM_W-1:0]            im_data [STACKS];
  logic                       ring_in_valid = 1'b0;
  logic                       ring_in_ready;
  logic [47:0]                ring_in_data = '0;
  logic                       ring_out_valid;
  logic                       ring_out_ready = 1'b1;
  logic [47:0]                ring_out_data;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // partition ports
  logic                                  part_rst_n = 1'b0;
  logic [PORTS_PER_SHARD-1:0]            rec_valid = '0;
  logic [PORTS_PER_SHARD*PORT_REC_W-1:0] rec_data = '0;
  logic                                  close_valid = 1'b0;
  logic [PORT_BATCH_W-1:0]               close_batch = '0;
  logic [TABLE_W-1:0]                    close_table = '0;
  logic [2:0]                            credit;
  logic                                  drained;
  logic [2:0]                            stat_addr = '0;
  logic                                  stat_clear = 1'b0;
  logic [31:0]                           stat_rdata;
  logic                                  part_uk_valid;
  logic                                  part_uk_ready = 1'b1;
  logic [UK_W-1:0]                       part_uk_data;
  logic                                  part_im_valid;
  logic                                  part_im_ready = 1'b1;
  logic [IM_W-1:0]                       part_im_data;
  logic [PART_SCAN_CHAINS-1:0]           part_scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0]           part_scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  ddu_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .uk0_valid(uk_valid[0]),
    .uk0_ready(uk_ready[0]),
    .uk0_data(uk_data[0]),
    .im0_valid(im_valid[0]),
    .im0_ready(im_ready[0]),
    .im0_data(im_data[0]),
    .uk1_valid(uk_valid[1]),
    .uk1_ready(uk_ready[1]),
    .uk1_data(uk_data[1]),
    .im1_valid(im_valid[1]),
    .im1_ready(im_ready[1]),
    .im1_data(im_data[1]),
    .uk2_valid(uk_valid[2]),
    .uk2_ready(uk_ready[2]),
    .uk2_data(uk_data[2]),
    .im2_valid(im_valid[2]),
    .im2_ready(im_ready[2]),
    .im2_data(im_data[2]),
    .uk3_valid(uk_valid[3]),
    .uk3_ready(uk_ready[3]),
    .uk3_data(uk_data[3]),
    .im3_valid(im_valid[3]),
    .im3_ready(im_ready[3]),
    .im3_data(im_data[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ddu_partition u_partition (
    .clk(clk),
    .rst_n(part_rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .close_valid(close_valid),
    .close_batch(close_batch),
    .close_table(close_table),
    .credit(credit),
    .drained(drained),
    .stat_addr(stat_addr),
    .stat_clear(stat_clear),
    .stat_rdata(stat_rdata),
    .uk_valid(part_uk_valid),
    .uk_ready(part_uk_ready),
    .uk_data(part_uk_data),
    .im_valid(part_im_valid),
    .im_ready(part_im_ready),
    .im_data(part_im_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_in),
    .scan_out(part_scan_out)
  );

  // resets, released between edges so that exactly the given number of edges samples them low
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_periods=%d", ring_reset_periods));
    void'($value$plusargs("partition_reset_cycles=%d", partition_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("resets: rst_n %0d clk cycles, ring_rst_n %0d ring_clk periods, partition rst_n %0d clk cycles",
             core_reset_cycles, ring_reset_periods, partition_reset_cycles);
    fork
      #(core_reset_cycles * CLK_PERIOD) rst_n = 1'b1;
      #(RING_PHASE + RING_PERIOD / 2 + (ring_reset_periods - 1) * RING_PERIOD + RING_PERIOD / 4) ring_rst_n = 1'b1;
      #(partition_reset_cycles * CLK_PERIOD) part_rst_n = 1'b1;
    join_none
  end

  // the top's handshake outputs are held low by the raw resets from time zero; the partition's
  // outputs are zero from the second edge that samples its reset
  int clk_edges = 0;
  int unknown_samples = 0;
  bit partition_watched = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    partition_watched <= clk_edges >= 1;
  end

  task automatic sample(string name, logic [2:0] value, bit watched);
    if (watched && $isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $error("%s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    sample("s_axis_tready", {2'b00, s_axis_tready}, 1'b1);
    for (int k = 0; k < STACKS; k++) begin
      sample($sformatf("uk%0d_valid", k), {2'b00, uk_valid[k]}, 1'b1);
      sample($sformatf("im%0d_valid", k), {2'b00, im_valid[k]}, 1'b1);
    end
    sample("ring_in_ready", {2'b00, ring_in_ready}, 1'b1);
    sample("ring_out_valid", {2'b00, ring_out_valid}, 1'b1);
    sample("partition uk_valid", {2'b00, part_uk_valid}, partition_watched);
    sample("partition im_valid", {2'b00, part_im_valid}, partition_watched);
    sample("partition credit", credit, partition_watched);
    sample("partition drained", {2'b00, drained}, partition_watched);
  end

  // idle after the last release, then the verdict
  initial begin
    wait (rst_n && ring_rst_n && part_rst_n);
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD / 4);
    if (unknown_samples == 0) begin
      $display("X CHECK PASS: no control output unknown over %0d clk edges", clk_edges);
    end else begin
      $error("X CHECK FAIL: %0d unknown samples of control outputs", unknown_samples);
    end
    $finish;
  end

endmodule
