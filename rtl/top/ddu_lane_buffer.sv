module ddu_lane_buffer
  import ddu_pkg::*;
#(
  // rotates the shard preference of the head and of the reads, so that the lanes
  // offer different shards in the same cycle
  parameter int LANE = 0
)
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               new_valid,
  input  logic [KEY_W-1:0]   new_key,
  input  logic [4:0]         new_beat,
  input  logic [BATCH_W-1:0] new_batch,
  input  logic               new_grant,

  input  logic [BATCH_W-1:0] oldest_batch,
  input  logic [BATCH_W-1:0] oldest_batch_next,
  input  logic [STACKS-1:0]  allow_oldest,
  input  logic [STACKS-1:0]  allow_next,

  output logic               head_valid,
  output logic               head_eligible,
  output logic [1:0]         head_shard,
  output logic [KEY_W-1:0]   head_key,
  output logic [4:0]         head_beat,
  output logic [BATCH_W-1:0] head_batch,
  input  logic               head_grant,

  output logic               room
);

  // The batches in the top span OPEN_BATCHES numbers at most, so the low OPEN_W bits of a
  // batch number tell them apart. A queue holds the records of one shard, so a stored
  // record is {batch bits, beat, key without its shard bits}. The table of a record is that
  // of its batch, which the ranker keeps.
  localparam int TELL_W = OPEN_W;
  localparam int SUB_KEY_W = KEY_W - 2;
  localparam int RECORD_W = TELL_W + 5 + SUB_KEY_W;
  // Each shard has its own queue: a list of pages of the macro and a front queue of three
  // entries (the head and two prefetched records) after the read port. A page is two
  // words, and the 32 pages are shared by the shards.
  localparam int FRONT = 3;
  localparam int PAGE_WORDS = 2;
  localparam int WORD_W = $clog2(PAGE_WORDS);
  localparam int PAGES = 64 / PAGE_WORDS;
  localparam int PAGE_W = 6 - WORD_W;
  // The records still in flight when the loader sees ready fall are six, and they need
  // five new pages at most: three in one shard and one in each other, each shard's last
  // page full.
  localparam int PAGES_IN_FLIGHT = 5;

  typedef logic [RECORD_W-1:0] record_t;

  function automatic logic [1:0] front_next(input logic [1:0] entry);
    return (entry == 2'(FRONT - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // The hold test of a record of a shard, against this cycle's oldest batch and drains,
  // which can only be more cautious a cycle later.
  function automatic logic batch_eligible(
    input logic [TELL_W-1:0]  batch,
    input logic [BATCH_W-1:0] oldest,
    input logic [BATCH_W-1:0] oldest_next,
    input logic               allow_o,
    input logic               allow_n
  );
    return ((batch == oldest[TELL_W-1:0]) & allow_o) | ((batch == oldest_next[TELL_W-1:0]) & allow_n);
  endfunction

  function automatic logic [TELL_W-1:0] record_batch(input record_t record);
    return record[RECORD_W-1-:TELL_W];
  endfunction

  record_t           new_record;
  record_t           ram_record;
  // the word's upper bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]       ram_write_data;
  logic [1:0]        new_shard;

  // pages: which are free, how many, and the page after each one in its shard's list
  logic [PAGES-1:0]       page_free;
  logic [PAGE_W:0]        free_pages;
  logic [PAGES-1:0][PAGE_W-1:0] page_next;
  logic [PAGE_W-1:0]      first_free;
  // each shard's list: its first page and word, its last page and the words used in it,
  // and the words held
  logic [STACKS-1:0][PAGE_W-1:0] head_page;
  logic [STACKS-1:0][WORD_W-1:0] head_word;
  logic [STACKS-1:0][PAGE_W-1:0] tail_page;
  logic [STACKS-1:0][WORD_W:0] tail_used;
  logic [STACKS-1:0][6:0] ram_count;
  // the shard whose read returns in this cycle, one bit a shard
  logic [STACKS-1:0] pending;
  logic [1:0]        preference;

  logic [STACKS-1:0] need;
  logic [STACKS-1:0] starved;
  logic              read_issue;
  logic [1:0]        issue_shard;
  logic              page_done;
  logic [STACKS-1:0] bypass_open;
  logic              new_bypass;
  logic              new_page;
  logic [5:0]        write_address;
  logic              ram_write;
  logic              ram_commit;

  logic [STACKS-1:0][1:0] front_head;
  logic [STACKS-1:0][1:0] front_tail;
  logic [STACKS-1:0][1:0] front_count;
  logic [STACKS-1:0] front_write;
  logic [STACKS-1:0] front_bypass;
  logic [STACKS-1:0] front_pop;
  record_t           front_source [STACKS];
  logic [STACKS-1:0] source_eligible;
  logic [STACKS-1:0] source_oldest;
  record_t           front [STACKS][FRONT];
  logic [STACKS-1:0][TELL_W-1:0] first_batch;
  logic [STACKS-1:0][TELL_W-1:0] second_batch;
  logic [STACKS-1:0] first_eligible;
  logic [STACKS-1:0] second_eligible;
  logic [STACKS-1:0] first_oldest;
  logic [STACKS-1:0] second_oldest;

  logic [1:0]        head_select;
  record_t           head_record;

  assign new_record = {new_batch[TELL_W-1:0], new_beat, new_key[SUB_KEY_W-1:0]};
  assign ram_record = ram_read_data[RECORD_W-1:0];
  assign new_shard = new_key[KEY_W-1-:2];

  // the hold test of each source of a front entry
  logic [STACKS-1:0] ram_eligible;
  logic              ram_oldest;
  logic [STACKS-1:0] new_eligible;
  logic              new_oldest;

  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      ram_eligible[k] = batch_eligible(record_batch(ram_record), oldest_batch, oldest_batch_next, allow_oldest[k], allow_next[k]);
      new_eligible[k] = batch_eligible(record_batch(new_record), oldest_batch, oldest_batch_next, allow_oldest[k], allow_next[k]);
    end
  end

  assign ram_oldest = record_batch(ram_record) == oldest_batch[TELL_W-1:0];
  assign new_oldest = record_batch(new_record) == oldest_batch[TELL_W-1:0];

  // a shard preference that turns every cycle, offset by the lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preference <= 2'(LANE);
    end else begin
      preference <= preference + 2'd1;
    end
  end

  // One read a cycle refills the front queue of one shard: first a shard whose front
  // queue is empty, then any with room, each in the order of the preference.
  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      need[k] = (ram_count[k] != 7'd0) & ({1'b0, front_count[k]} + {2'b00, pending[k]} < 3'(FRONT));
      starved[k] = need[k] & (front_count[k] == 2'd0) & !pending[k];
    end
    read_issue = |need;
    issue_shard = preference;
    for (int step = 3; step >= 0; step--) begin
      if (need[2'(preference + 2'(step))]) issue_shard = 2'(preference + 2'(step));
    end
    for (int step = 3; step >= 0; step--) begin
      if (starved[2'(preference + 2'(step))]) issue_shard = 2'(preference + 2'(step));
    end
    for (int k = 0; k < STACKS; k++) begin
      bypass_open[k] = (ram_count[k] == 7'd0) & !pending[k] & (front_count[k] != 2'(FRONT));
    end
  end

  // the lowest free page
  always_comb begin
    first_free = '0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (page_free[page]) first_free = PAGE_W'(page);
    end
  end

  // A read that takes the last word of a page frees the page, and the shard's list goes on
  // at the page after it, looked up once for the shard that is read.
  logic [PAGE_W-1:0]      page_after;

  assign page_done = read_issue & (head_word[issue_shard] == WORD_W'(PAGE_WORDS - 1));
  assign page_after = page_next[head_page[issue_shard]];

  // counts for both outcomes of the new record's grant, which selects them last
  logic [PAGE_W:0]        free_pages_kept;
  logic [PAGE_W:0]        free_pages_taken;
  logic [STACKS-1:0][6:0] ram_count_kept;
  logic [STACKS-1:0][6:0] ram_count_stored;

  always_comb begin
    free_pages_kept = free_pages + (PAGE_W + 1)'(page_done);
    free_pages_taken = free_pages - (PAGE_W + 1)'(!page_done);
    for (int k = 0; k < STACKS; k++) begin
      logic taken;
      taken = read_issue & (issue_shard == 2'(k));
      ram_count_kept[k] = ram_count[k] - 7'(taken);
      ram_count_stored[k] = ram_count[k] + 7'(!taken);
    end
  end

  // A new record goes straight into its shard's front queue when the shard has no word in
  // the register file. Otherwise it is written into the free word at its shard's tail, on
  // a new page once the last one is full, and the tail moves only when it was not
  // granted, so no grant reaches a macro pin.
  assign new_bypass = bypass_open[new_shard];
  assign new_page = (ram_count[new_shard] == 7'd0) ? (head_word[new_shard] == '0) : tail_used[new_shard][WORD_W];
  assign write_address = new_page ? {first_free, WORD_W'(0)} : {tail_page[new_shard], tail_used[new_shard][WORD_W-1:0]};
  assign ram_write = new_valid & !new_bypass & !(new_page & (free_pages == '0));
  assign ram_commit = ram_write & !new_grant;
  assign ram_write_data = {{(64 - RECORD_W){1'b0}}, new_record};

  ddu_lane_ram u_ram (
    .clk(clk),
    .read_enable(read_issue),
    .read_address({head_page[issue_shard], head_word[issue_shard]}),
    .read_data(ram_read_data),
    .write_enable(ram_write),
    .write_address(write_address),
    .write_data(ram_write_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_free <= '1;
      free_pages <= (PAGE_W + 1)'(PAGES);
      head_page <= '0;
      head_word <= '0;
      tail_page <= '0;
      tail_used <= '0;
      ram_count <= '0;
      pending <= '0;
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if (ram_commit & new_page & (first_free == PAGE_W'(page))) begin
          page_free[page] <= 1'b0;
        end else if (page_done & (head_page[issue_shard] == PAGE_W'(page))) begin
          page_free[page] <= 1'b1;
        end
      end
      free_pages <= (ram_commit & new_page) ? free_pages_taken : free_pages_kept;
      for (int k = 0; k < STACKS; k++) begin
        logic stored;
        logic taken;
        stored = ram_commit & (new_shard == 2'(k));
        taken = read_issue & (issue_shard == 2'(k));
        if (stored) begin
          if (new_page) begin
            tail_page[k] <= first_free;
            tail_used[k] <= (WORD_W + 1)'(1);
          end else begin
            tail_used[k] <= tail_used[k] + (WORD_W + 1)'(1);
          end
        end
        // an empty list starts on its new page; a list that empties keeps its last page
        // while that page has free words
        if (taken) begin
          head_word[k] <= head_word[k] + WORD_W'(1);
          // a page linked in this cycle is not in page_next yet
          if (head_word[k] == WORD_W'(PAGE_WORDS - 1)) begin
            head_page[k] <= (stored & new_page & (head_page[k] == tail_page[k])) ? first_free : page_after;
          end
        end
        if (stored & new_page & (ram_count[k] == 7'd0)) begin
          head_page[k] <= first_free;
          head_word[k] <= '0;
        end
        ram_count[k] <= stored ? ram_count_stored[k] : ram_count_kept[k];
      end
      for (int k = 0; k < STACKS; k++) begin
        pending[k] <= read_issue & (issue_shard == 2'(k));
      end
    end
  end

  // the link from a shard's last page to its new one
  always_ff @(posedge clk) begin
    if (ram_commit & new_page & (ram_count[new_shard] != 7'd0)) begin
      page_next[tail_page[new_shard]] <= first_free;
    end
  end

  // front queues
  for (genvar shard = 0; shard < STACKS; shard++) begin : gen_shard
    assign front_bypass[shard] = new_valid & new_bypass & (new_shard == 2'(shard));
    assign front_write[shard] = pending[shard] | front_bypass[shard];
    assign front_pop[shard] = head_grant & (head_select == 2'(shard));
    assign front_source[shard] = pending[shard] ? ram_record : new_record;
    assign source_eligible[shard] = pending[shard] ? ram_eligible[shard] : new_eligible[shard];
    assign source_oldest[shard] = pending[shard] ? ram_oldest : new_oldest;

    for (genvar entry = 0; entry < FRONT; entry++) begin : gen_entry
      logic    entry_clock;
      record_t stored;

      ddu_clock_gate u_gate (
        .clk(clk),
        .enable(front_write[shard] & (front_tail[shard] == 2'(entry))),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= front_source[shard];
      end

      assign front[shard][entry] = stored;
    end

    // a bypassed record enters the queue only when it was not granted
    logic push;
    assign push = pending[shard] | (front_bypass[shard] & !new_grant);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        front_head[shard] <= 2'd0;
        front_tail[shard] <= 2'd0;
        front_count[shard] <= 2'd0;
      end else begin
        if (front_pop[shard]) begin
          front_head[shard] <= front_next(front_head[shard]);
        end
        if (push) begin
          front_tail[shard] <= front_next(front_tail[shard]);
        end
        case ({push, front_pop[shard]})
          2'b10: front_count[shard] <= front_count[shard] + 2'd1;
          2'b01: front_count[shard] <= front_count[shard] - 2'd1;
          default: front_count[shard] <= front_count[shard];
        endcase
      end
    end

    // the hold test of the first two entries, every entry of the queue being in this shard
    assign first_batch[shard] = record_batch(front[shard][front_head[shard]]);
    assign second_batch[shard] = record_batch(front[shard][front_next(front_head[shard])]);
    assign first_eligible[shard] = batch_eligible(first_batch[shard], oldest_batch, oldest_batch_next, allow_oldest[shard], allow_next[shard]);
    assign second_eligible[shard] = batch_eligible(second_batch[shard], oldest_batch, oldest_batch_next, allow_oldest[shard], allow_next[shard]);
    assign first_oldest[shard] = first_batch[shard] == oldest_batch[TELL_W-1:0];
    assign second_oldest[shard] = second_batch[shard] == oldest_batch[TELL_W-1:0];
  end

  // The head offered to the ranker is the first entry of one shard's front queue. The
  // shard, its valid and its hold test are registers, loaded with the next cycle's
  // choice: a head of the oldest open batch that passes the hold test first, then any
  // head that passes it, then any head, and among equals the first in the order of the
  // preference. The choice is made for each outcome of this cycle's two grants, which
  // select it last.
  logic [3:0]        view_valid;
  logic [3:0]        view_eligible;
  logic [3:0][1:0]   view_shard;
  logic [3:0][STACKS-1:0] chosen;
  // shard k comes before shard j in this cycle's order of the preference
  logic [STACKS-1:0][STACKS-1:0] ahead_of;

  always_comb begin
    for (int k = 0; k < STACKS; k++) begin
      for (int j = 0; j < STACKS; j++) begin
        ahead_of[k][j] = 2'(2'(k) - preference) < 2'(2'(j) - preference);
      end
    end
  end

  always_comb begin
    for (int outcome = 0; outcome < 4; outcome++) begin
      logic [STACKS-1:0] next_valid;
      logic [STACKS-1:0] next_eligible;
      logic [STACKS-1:0] next_oldest;
      for (int k = 0; k < STACKS; k++) begin
        logic arriving;
        logic pop;
        arriving = pending[k] | (front_bypass[k] & !outcome[0]);
        pop = outcome[1] & (head_select == 2'(k));
        if (pop) begin
          next_valid[k] = front_count[k][1] | arriving;
          next_eligible[k] = front_count[k][1] ? second_eligible[k] : source_eligible[k];
          next_oldest[k] = front_count[k][1] ? second_oldest[k] : source_oldest[k];
        end else begin
          next_valid[k] = (front_count[k] != 2'd0) | arriving;
          next_eligible[k] = (front_count[k] != 2'd0) ? first_eligible[k] : source_eligible[k];
          next_oldest[k] = (front_count[k] != 2'd0) ? first_oldest[k] : source_oldest[k];
        end
      end
      view_valid[outcome] = |next_valid;
      view_eligible[outcome] = |(next_valid & next_eligible);
      for (int k = 0; k < STACKS; k++) begin
        logic [2:0] rank_k;
        rank_k = {next_valid[k] & next_eligible[k] & next_oldest[k], next_valid[k] & next_eligible[k], next_valid[k]};
        chosen[outcome][k] = next_valid[k];
        for (int j = 0; j < STACKS; j++) begin
          logic [2:0] rank_j;
          rank_j = {next_valid[j] & next_eligible[j] & next_oldest[j], next_valid[j] & next_eligible[j], next_valid[j]};
          if (j != k) begin
            chosen[outcome][k] = chosen[outcome][k] & ((rank_k > rank_j) | ((rank_k == rank_j) & ahead_of[k][j]));
          end
        end
      end
      view_shard[outcome] = {chosen[outcome][2] | chosen[outcome][3], chosen[outcome][1] | chosen[outcome][3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_select <= 2'd0;
    end else begin
      head_valid <= view_valid[{head_grant, new_grant}];
      head_select <= view_shard[{head_grant, new_grant}];
    end
  end

  always_ff @(posedge clk) begin
    head_eligible <= view_eligible[{head_grant, new_grant}];
  end

  // The head's batch number is rebuilt from its low bits and the oldest open batch; the
  // crossbar takes its two low bits and the table of its batch.
  logic [TELL_W-1:0] head_tell;

  assign head_shard = head_select;
  assign head_record = front[head_select][front_head[head_select]];
  assign {head_tell, head_beat, head_key[SUB_KEY_W-1:0]} = head_record;
  assign head_key[KEY_W-1-:2] = head_select;
  assign head_batch = oldest_batch + BATCH_W'(TELL_W'(head_tell - oldest_batch[TELL_W-1:0]));

  // room for the records in flight
  assign room = free_pages >= (PAGE_W + 1)'(PAGES_IN_FLIGHT);

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(new_valid & !new_bypass & !new_grant & new_page & (free_pages == '0)));
  free_pages_counted: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) free_pages == (PAGE_W + 1)'($countones(page_free)));
  pages_held: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) 7'(PAGES - free_pages) * 7'(PAGE_WORDS) >= ram_count[0] + ram_count[1] + ram_count[2] + ram_count[3]);
  head_view_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_valid == ((front_count[0] != 2'd0) | (front_count[1] != 2'd0) | (front_count[2] != 2'd0) | (front_count[3] != 2'd0)));
  head_view_present: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_valid |-> front_count[head_select] != 2'd0);
  head_grant_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_grant |-> head_valid & head_eligible);
  new_grant_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) new_grant |-> new_valid);
  head_within_hold: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_grant |-> (8'(head_batch - oldest_batch) < 8'd2));
  new_within_hold: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) new_grant |-> (8'(new_batch - oldest_batch) < 8'd2));
  new_within_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) new_valid |-> (8'(new_batch - oldest_batch) < 8'(OPEN_BATCHES)));

endmodule
