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
  logic                 out_valid_n;
  logic [WIDTH-1:0]     out_data_n;

  // the port registers hold the complement, so that the inverted output of each flop drives
  // its port without an inverter in the 150 ps output budget
  assign out_valid = !out_valid_n;
  assign out_data = ~out_data_n;

  assign fifo_empty = count == '0;
  assign accept = out_valid && out_ready;

  // ready arrives late, so it only picks between two next states built from registers.
  // the next states are kept as wires, or synthesis folds ready back into the sums and enables
  (* keep *) logic [1:0]                load_by_ready;
  logic [1:0]                           push_by_ready;
  logic [1:0]                           pop_by_ready;
  (* keep *) logic [1:0][COUNT_W-1:0]   count_by_ready;
  (* keep *) logic [1:0][POINTER_W-1:0] write_by_ready;
  (* keep *) logic [1:0][POINTER_W-1:0] read_by_ready;
  (* keep *) logic [1:0]                valid_n_by_ready;
  logic [COUNT_W-1:0]                   count_up;
  logic [COUNT_W-1:0]                   count_down;
  logic [POINTER_W-1:0]                 write_advanced;
  logic [POINTER_W-1:0]                 read_advanced;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign write_advanced = write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_advanced = read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      load_by_ready[r] = (!out_valid || r == 1) && (!fifo_empty || in_valid);
      push_by_ready[r] = in_valid && (!fifo_empty || (out_valid && r == 0));
      pop_by_ready[r] = !fifo_empty && (!out_valid || r == 1);
      if (push_by_ready[r] && !pop_by_ready[r]) begin
        count_by_ready[r] = count_up;
      end else if (pop_by_ready[r] && !push_by_ready[r]) begin
        count_by_ready[r] = count_down;
      end else begin
        count_by_ready[r] = count;
      end
      write_by_ready[r] = push_by_ready[r] ? write_advanced : write_pointer;
      read_by_ready[r] = pop_by_ready[r] ? read_advanced : read_pointer;
      valid_n_by_ready[r] = !((out_valid && r == 0) || !fifo_empty || in_valid);
    end
  end

  // fifo storage, written whenever a beat arrives so that ready stays off the entry gates
  logic [WIDTH-1:0] fifo_data [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && write_pointer == POINTER_W'(e)),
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
      write_pointer <= out_ready ? write_by_ready[1] : write_by_ready[0];
      read_pointer <= out_ready ? read_by_ready[1] : read_by_ready[0];
      count <= out_ready ? count_by_ready[1] : count_by_ready[0];
    end
  end

  // output register
  // ready drives the select of each bit through a buffer tree, because a clock gate's early
  // clock and enable setup would take most of the ready budget
  logic [WIDTH-1:0]            fifo_head;
  logic [WIDTH-1:0]            loaded_data;
  (* keep *) logic [WIDTH-1:0] accepted_data_n;
  (* keep *) logic [WIDTH-1:0] stalled_data_n;

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        fifo_head = fifo_data[e];
      end
    end
  end

  assign loaded_data = fifo_empty ? in_data : fifo_head;
  assign accepted_data_n = load_by_ready[1] ? ~loaded_data : out_data_n;
  assign stalled_data_n = load_by_ready[0] ? ~loaded_data : out_data_n;

  // both candidates are kept as wires, so that ready meets only the last mux of each bit
  always_ff @(posedge clk) begin
    out_data_n <= out_ready ? accepted_data_n : stalled_data_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_n <= 1'b1;
    end else begin
      out_valid_n <= out_ready ? valid_n_by_ready[1] : valid_n_by_ready[0];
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

  fifo_never_overflows : assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(in_valid && count == COUNT_W'(DEPTH)));
`endif

endmodule
