module ddu_ring_node
  import ddu_pkg::*;
(
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         core_reset_n,

  input  logic         ring_in_valid,
  output logic         ring_in_ready_reg,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid_reg,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,

  output logic         request,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [31:0]  request_data,
  input  logic         acknowledge,
  input  logic [31:0]  response_data,
  input  logic         response_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    SEND
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [47:0]  packet;
  logic [47:0]  packet_next;
  logic         acknowledge_synced;
  logic         core_ready;
  logic         accept;
  logic         execute;

  // crossings from the core clock
  ddu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  ddu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset_n),
    .q(core_ready)
  );

  // packet decode
  assign accept = ring_in_valid & ring_in_ready_reg;
  assign execute = (ring_in_data[47:46] == RING_OP_READ || ring_in_data[47:46] == RING_OP_WRITE) && ring_in_data[44:40] == RING_NODE;

  always_comb begin
    state_next = state;
    packet_next = packet;
    case (state)
      IDLE: begin
        if (accept) begin
          packet_next = ring_in_data;
          if (!execute) begin
            state_next = SEND;
          end else if (!core_ready) begin
            state_next = SEND;
            packet_next[47:45] = {RING_OP_RESPONSE, 1'b1};
          end else begin
            state_next = ISSUE;
          end
        end
      end
      ISSUE: begin
        if (!core_ready) begin
          state_next = SEND;
          packet_next[47:45] = {RING_OP_RESPONSE, 1'b1};
        end else if (!acknowledge_synced) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = SEND;
          packet_next[47:45] = {RING_OP_RESPONSE, 1'b1};
        end else if (acknowledge_synced) begin
          state_next = SEND;
          packet_next[47:45] = {RING_OP_RESPONSE, response_error};
          if (packet[47:46] == RING_OP_READ && !response_error) begin
            packet_next[31:0] = response_data;
          end
        end
      end
      default: begin
        if (ring_out_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ring_in_ready_reg <= 1'b0;
      ring_out_valid_reg <= 1'b0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      ring_in_ready_reg <= state_next == IDLE;
      ring_out_valid_reg <= state_next == SEND;
      request <= state_next == WAIT;
    end
  end

  always_ff @(posedge ring_clk) begin
    packet <= packet_next;
  end

  // held fields for the core clock
  assign request_write = packet[47:46] == RING_OP_WRITE;
  assign request_address = packet[39:32];
  assign request_data = packet[31:0];
  assign ring_out_data = packet;

endmodule
