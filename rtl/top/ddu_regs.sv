module ddu_regs
  import ddu_pkg::*;
#(
  parameter bit SATURATE = SATURATING_COUNTERS
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      request,
  input  logic                      request_write,
  input  logic [7:0]                request_address,
  input  logic [31:0]               request_data,
  output logic                      acknowledge,
  output logic [31:0]               response_data,
  output logic                      response_error,

  input  logic [5:0]                salt_index,
  output logic [KEY_W-1:0]          salt_data,

  input  logic                      count_beat,
  input  logic                      count_batch,
  input  logic                      count_stall,
  input  logic [1:0]                count_error,

  output logic [2:0]                stat_addr,
  output logic [STACKS-1:0]         stat_clear,
  output logic [1:0]                stat_partition,
  input  logic [31:0]               stat_value
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STAT_WAIT,
    ACKNOWLEDGE
  } state_t;

  // stat_addr to captured stat_rdata, through both port registers and the corner stage
  localparam logic [2:0] STAT_DELAY = 3'd7;

  state_t              state;
  logic                request_synced;
  logic                request_taken;
  logic                request_start;
  logic                request_held;
  logic                access_write;
  logic [7:0]          access_address;
  logic [31:0]         access_data;
  logic [2:0]          stat_countdown;

  logic                is_salt;
  logic                is_counter;
  logic                is_stat;
  logic [1:0]          address_partition;

  logic [KEY_W-1:0]    salts [64];
  logic [63:0]         salt_clock;
  logic [63:0]         salt_load;
  logic                salt_write;
  logic [KEY_W-1:0]    salt_write_data;

  logic [3:0][31:0]    counters;
  logic [3:0]          counter_clear;
  logic [3:0][1:0]     counter_increment;

  // request handshake from the ring clock
  ddu_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // A request is served once per high level. A level that falls before the answer
  // is ready was given up by the ring node (ring reset, or its error answer after a
  // core reset), so no acknowledge is raised for it. After a core reset a level that
  // is still high counts as taken for the same reason.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_taken <= 1'b1;
    end else if (!request_synced) begin
      request_taken <= 1'b0;
    end else if (request_start) begin
      request_taken <= 1'b1;
    end
  end

  assign request_start = (state == IDLE) & request_synced & !request_taken;
  assign request_held = request_synced & request_taken;

  always_ff @(posedge clk) begin
    if (request_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  assign is_salt = access_address <= ADDR_SALT_LAST;
  assign is_counter = access_address[7:2] == ADDR_BEATS[7:2];
  assign is_stat = (access_address >= ADDR_PART_BASE) & (access_address < ADDR_PART_BASE + 8'd32) & (access_address[2:0] < 3'(PART_COUNTERS));
  assign address_partition = 2'(access_address[4:3] - 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      stat_addr <= 3'd0;
      stat_clear <= '0;
      stat_countdown <= 3'd0;
    end else begin
      stat_clear <= '0;
      case (state)
        IDLE: begin
          if (request_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_stat) begin
            state <= STAT_WAIT;
            stat_addr <= access_address[2:0];
            stat_clear[address_partition] <= access_write;
            stat_countdown <= STAT_DELAY;
          end else begin
            state <= request_held ? ACKNOWLEDGE : IDLE;
            acknowledge <= request_held;
          end
        end
        STAT_WAIT: begin
          stat_countdown <= stat_countdown - 3'd1;
          if (stat_countdown == 3'd1) begin
            state <= request_held ? ACKNOWLEDGE : IDLE;
            acknowledge <= request_held;
          end
        end
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held while acknowledge is high
  // A saturated counter reads as all ones. The count itself keeps wrapping. A fall of
  // bit 31 without a clear is found a cycle later from registers alone, so none of this
  // logic waits for the adders, and in that cycle the fall itself reads as saturated.
  if (SATURATE) begin : gen_saturate
    logic [3:0] top_was_high;
    logic [3:0] counter_fell;
    logic [3:0] counter_saturated;
    logic [3:0] counter_shown;

    for (genvar n = 0; n < 4; n++) begin : gen_flag
      assign counter_fell[n] = top_was_high[n] && !counters[n][31];
      assign counter_shown[n] = counter_saturated[n] || counter_fell[n];

      always_ff @(posedge clk) begin
        top_was_high[n] <= counters[n][31] && !(!reset_n || counter_clear[n]);
        if (!reset_n || counter_clear[n]) begin
          counter_saturated[n] <= 1'b0;
        end else if (counter_fell[n]) begin
          counter_saturated[n] <= 1'b1;
        end
      end
    end

    // The saturated read is held as one flag beside the response and ORed in on the way
    // to the ring, so that nothing new lies on the response register's own input.
    logic [31:0] response_held;
    logic        response_forced;

    always_ff @(posedge clk) begin
      case (state)
        DECODE: begin
          response_error <= !(is_salt | is_counter | is_stat);
          response_held <= is_salt ? salts[access_address[5:0]] : counters[access_address[1:0]];
          response_forced <= !is_salt && counter_shown[access_address[1:0]];
          stat_partition <= address_partition;
        end
        STAT_WAIT: begin
          response_held <= stat_value;
          response_forced <= 1'b0;
        end
        default: begin
        end
      endcase
    end

    assign response_data = response_held | {32{response_forced}};
  end else begin : gen_wrap
    always_ff @(posedge clk) begin
      case (state)
        DECODE: begin
          response_error <= !(is_salt | is_counter | is_stat);
          response_data <= is_salt ? salts[access_address[5:0]] : counters[access_address[1:0]];
          stat_partition <= address_partition;
        end
        STAT_WAIT: begin
          response_data <= stat_value;
        end
        default: begin
        end
      endcase
    end
  end

  // salts, cleared by the core reset
  assign salt_write = (state == DECODE) & is_salt & access_write;
  assign salt_write_data = reset_n ? access_data : '0;

  for (genvar n = 0; n < 64; n++) begin : gen_salt
    assign salt_load[n] = !reset_n | (salt_write & (access_address[5:0] == n[5:0]));

    ddu_clock_gate u_gate (
      .clk(clk),
      .enable(salt_load[n]),
      .scan_en(scan_en),
      .gated_clk(salt_clock[n])
    );

    logic [KEY_W-1:0] word;

    always_ff @(posedge salt_clock[n]) begin
      word <= salt_write_data;
    end

    assign salts[n] = word;
  end

  // The ring reads the salts through its own mux on the held address, so TUSER
  // reaches only the input stage's salt register and ready never waits for a read.
  assign salt_data = salts[salt_index];

  // top counters, where a write clears
  assign counter_increment[0] = {1'b0, count_beat};
  assign counter_increment[1] = {1'b0, count_batch};
  assign counter_increment[2] = {1'b0, count_stall};
  assign counter_increment[3] = count_error;

  for (genvar n = 0; n < 4; n++) begin : gen_counter
    assign counter_clear[n] = (state == DECODE) & is_counter & access_write & (access_address[1:0] == n[1:0]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counters[n] <= '0;
      end else if (counter_clear[n]) begin
        counters[n] <= {30'd0, counter_increment[n]};
      end else begin
        counters[n] <= counters[n] + {30'd0, counter_increment[n]};
      end
    end
  end

endmodule
