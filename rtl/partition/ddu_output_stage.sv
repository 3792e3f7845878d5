module ddu_output_stage #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             accept
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 fifo_empty;
  logic                 load_output;
  logic                 push;
  logic                 pop;

  // ready steers the enables directly
  assign fifo_empty = count == '0;
  assign load_output = (!out_valid || out_ready) && (!fifo_empty || in_valid);
  assign push = in_valid && (!fifo_empty || (out_valid && !out_ready));
  assign pop = !fifo_empty && (!out_valid || out_ready);
  assign accept = out_valid && out_ready;

  // fifo storage
  logic [WIDTH-1:0] fifo_data [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign fifo_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // output register
  logic             output_clk;
  logic [WIDTH-1:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        fifo_head = fifo_data[e];
      end
    end
  end

  ddu_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= fifo_empty ? in_data : fifo_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !out_ready) || !fifo_empty || in_valid;
    end
  end

  // checks
  fifo_never_overflows : assert property (@(posedge clk) disable iff (reset) !(push && !pop && count == COUNT_W'(DEPTH)));

endmodule
