// ============================================================================
// bank_scheduler.sv : cluster expansion and leaf bank read issue
// ============================================================================

module bank_scheduler
  import matcher_pkg::*;
#(
  parameter int WINDOW      = 5,
  parameter int QUEUE_DEPTH = 16,
  parameter int ORDER_DEPTH = 8
)(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // item order from the descent
  input  logic                                  order_push,
  input  logic [SLOT_BITS-1:0]                  order_slot,
  input  logic                                  order_write,
  input  logic [LEAF_ADDR_BITS-1:0]             order_address,

  // head window of the cluster queue
  input  logic [WINDOW-1:0]                     window_valid,
  input  logic [SLOT_BITS-1:0]                  window_slot,
  input  logic [WINDOW-1:0][LEAF_ADDR_BITS-1:0] window_base,
  input  logic [WINDOW-1:0][COUNT_BITS-1:0]     window_count,
  input  logic [WINDOW-1:0]                     window_end,
  output logic [2:0]                            window_pop,

  // leaf banks
  output logic [BANKS-1:0]                      leaf_enable,
  output logic [BANKS-1:0]                      leaf_write_enable,
  output logic [BANKS-1:0][LEAF_ROW_BITS-1:0]   leaf_row,
  output logic                                  issue_fire,
  output logic [SLOT_BITS-1:0]                  issue_slot,
  output logic                                  write_done,

  // match stage
  input  logic                                  stage_ready,
  output logic [BANKS-1:0]                      leaf_valid,
  output logic [SLOT_BITS-1:0]                  leaf_slot,
  output logic                                  leaf_event_end
);

  localparam int WORDS       = 4;
  localparam int PICKS       = LANES / 2;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int PENDING_BITS = 7;
  localparam int BANK_BITS    = $clog2(BANKS);

  // ==========================================================================
  // Expansion
  // ==========================================================================
  // The head cluster may be left half expanded. Its remaining words are kept
  // here, so the queue entry is popped only once it is used up.
  logic                          partial;
  logic [COUNT_BITS-1:0]         partial_remaining;
  logic [LEAF_ADDR_BITS-1:0]     partial_address;

  logic                                  expand_enable;
  logic [WINDOW-1:0][COUNT_BITS-1:0]     remaining;
  logic [WINDOW-1:0][LEAF_ADDR_BITS-1:0] start;
  logic [WINDOW-1:0][4:0][LEAF_ADDR_BITS-1:0] start_plus;
  logic [WINDOW-1:0][2:0]                capped;
  logic [WINDOW-1:0]                     in_reach;
  logic [WINDOW:0][4:0]                  ahead;
  logic [WINDOW-1:0]                     reached;
  logic [WINDOW-1:0]                     whole;
  logic [WORDS-1:0]                      word_valid;
  logic [WORDS-1:0][LEAF_ADDR_BITS-1:0]  word_address;
  logic [2:0]                            word_count;
  logic                                  expand_end;
  logic                                  partial_next;
  logic [COUNT_BITS-1:0]                 partial_remaining_next;
  logic [LEAF_ADDR_BITS-1:0]             partial_address_next;

  // window entries, the first one possibly partly used
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      remaining[i] = window_count[i];
      start[i]     = window_base[i];
    end
    if (partial) begin
      remaining[0] = partial_remaining;
      start[0]     = partial_address;
    end
  end

  // Addresses are formed beside the word counts rather than after them,
  // which keeps the adders off the longest path.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int m = 0; m <= 4; m++) begin
        start_plus[i][m] = start[i] + LEAF_ADDR_BITS'(m);
      end
    end
  end

  // Words ahead of each entry, with every entry counted as five at most, so
  // a sum of four or less means that all earlier entries are used up.
  always_comb begin
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < WINDOW; i++) begin
      ahead[i]  = sum;
      capped[i] = (remaining[i] > COUNT_BITS'(5)) ? 3'd5 : remaining[i][2:0];
      sum       = sum + 5'(capped[i]);
    end
    ahead[WINDOW] = sum;
  end

  // entries in reach: valid and with no event end ahead of them
  always_comb begin
    logic open;
    open = expand_enable;
    for (int i = 0; i < WINDOW; i++) begin
      in_reach[i] = open & window_valid[i];
      open        = in_reach[i] & ~window_end[i];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      reached[i] = in_reach[i] &
                   ((ahead[i] < 5'd4) | ((ahead[i] == 5'd4) & (remaining[i] == '0)));
      whole[i]   = reached[i] & (ahead[i+1] <= 5'd4);
    end
  end

  // leaf word addresses
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      word_valid[k]   = 1'b0;
      word_address[k] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        for (int m = 0; m <= k; m++) begin
          if (reached[i] && ahead[i] == 5'(k - m) && ahead[i+1] > 5'(k)) begin
            word_valid[k]   = 1'b1;
            word_address[k] = start_plus[i][m];
          end
        end
      end
    end
  end

  // entries used up, event end and the entry left half expanded
  always_comb begin
    window_pop             = 3'd0;
    expand_end             = 1'b0;
    partial_next           = 1'b0;
    partial_remaining_next = partial_remaining;
    partial_address_next   = partial_address;
    for (int i = 0; i < WINDOW; i++) begin
      if (whole[i]) begin
        window_pop = window_pop + 3'd1;
        expand_end = expand_end | window_end[i];
      end else if (reached[i]) begin
        partial_next           = 1'b1;
        partial_remaining_next = remaining[i] + COUNT_BITS'(ahead[i]) - COUNT_BITS'(4);
        for (int m = 1; m <= 4; m++) begin
          if (ahead[i] == 5'(4 - m)) begin
            partial_address_next = start_plus[i][m];
          end
        end
      end
    end
  end

  always_comb begin
    word_count = '0;
    for (int k = 0; k < WORDS; k++) begin
      word_count = word_count + 3'(word_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= 1'b0;
    end else if (expand_enable) begin
      partial <= partial_next;
    end
  end

  always_ff @(posedge clk) begin
    if (expand_enable) begin
      partial_remaining <= partial_remaining_next;
      partial_address   <= partial_address_next;
    end
  end

  // ==========================================================================
  // Expanded words
  // ==========================================================================
  // Two entries, so that the expansion is enabled by a registered count and
  // not by the room check of the bank queues.
  logic [1:0][SLOT_BITS-1:0]                   spread_slot_store;
  logic [1:0]                                  spread_end_store;
  logic [1:0][WORDS-1:0]                       spread_valid_store;
  logic [1:0][WORDS-1:0][LEAF_ADDR_BITS-1:0]   spread_address_store;
  logic                                        spread_write_pointer;
  logic                                        spread_read_pointer;
  logic [1:0]                                  spread_count;
  logic                                        spread_push;
  logic                                        spread_valid;
  logic [SLOT_BITS-1:0]                        spread_slot;
  logic                                        spread_end;
  logic [WORDS-1:0]                            spread_word_valid;
  logic [WORDS-1:0][LEAF_ADDR_BITS-1:0]        spread_address;
  logic                                        spread_fire;

  assign expand_enable = spread_count != 2'd2;
  assign spread_push   = expand_enable & ((word_count != 3'd0) | expand_end);

  always_ff @(posedge clk) begin
    if (spread_push) begin
      spread_slot_store[spread_write_pointer]    <= window_slot;
      spread_end_store[spread_write_pointer]     <= expand_end;
      spread_valid_store[spread_write_pointer]   <= word_valid;
      spread_address_store[spread_write_pointer] <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_write_pointer <= 1'b0;
      spread_read_pointer  <= 1'b0;
      spread_count         <= '0;
    end else begin
      if (spread_push) begin
        spread_write_pointer <= ~spread_write_pointer;
      end
      if (spread_fire) begin
        spread_read_pointer <= ~spread_read_pointer;
      end
      spread_count <= spread_count + 2'(spread_push) - 2'(spread_fire);
    end
  end

  assign spread_valid      = spread_count != '0;
  assign spread_slot       = spread_slot_store[spread_read_pointer];
  assign spread_end        = spread_end_store[spread_read_pointer];
  assign spread_word_valid = spread_valid_store[spread_read_pointer];
  assign spread_address    = spread_address_store[spread_read_pointer];

  // ==========================================================================
  // Per-bank word queues
  // ==========================================================================
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][SLOT_BITS-1:0]     queue_slot;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][LEAF_ROW_BITS-1:0] queue_row;
  logic [BANKS-1:0][QUEUE_BITS-1:0]                     queue_write_pointer;
  logic [BANKS-1:0][QUEUE_BITS-1:0]                     queue_read_pointer;
  logic [BANKS-1:0][QUEUE_BITS:0]                       queue_count;
  logic [BANKS-1:0][WORDS-1:0]                          bank_hit;
  logic [BANKS-1:0][WORDS-1:0][QUEUE_BITS-1:0]          bank_position;
  logic [BANKS-1:0][QUEUE_BITS:0]                       bank_words;
  logic [BANKS-1:0]                                     bank_room;
  logic [2:0]                                           spread_words;
  logic [BANKS-1:0]                                     pop;

  // position of each word in its bank queue
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_words[b] = '0;
      for (int k = 0; k < WORDS; k++) begin
        bank_hit[b][k]      = spread_word_valid[k] & (spread_address[k][1:0] == 2'(b));
        bank_position[b][k] = queue_write_pointer[b] + QUEUE_BITS'(bank_words[b]);
        bank_words[b]       = bank_words[b] + (QUEUE_BITS+1)'(bank_hit[b][k]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_room[b] = bank_words[b] <= (QUEUE_BITS+1)'(QUEUE_DEPTH) - queue_count[b];
    end
  end

  assign spread_fire = spread_valid & (&bank_room);

  always_comb begin
    spread_words = '0;
    for (int k = 0; k < WORDS; k++) begin
      spread_words = spread_words + 3'(spread_word_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        for (int k = 0; k < WORDS; k++) begin
          if (spread_fire && bank_hit[b][k] && bank_position[b][k] == QUEUE_BITS'(e)) begin
            queue_slot[b][e] <= spread_slot;
            queue_row[b][e]  <= spread_address[k][LEAF_ADDR_BITS-1:2];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (spread_fire) begin
          queue_write_pointer[b] <= queue_write_pointer[b] + QUEUE_BITS'(bank_words[b]);
        end
        if (pop[b]) begin
          queue_read_pointer[b] <= queue_read_pointer[b] + 1'b1;
        end
        queue_count[b] <= queue_count[b] + (spread_fire ? bank_words[b] : '0) - (QUEUE_BITS+1)'(pop[b]);
      end
    end
  end

  // ==========================================================================
  // Order of events and leaf writes in the leaf stage
  // ==========================================================================
  logic [ORDER_DEPTH-1:0][SLOT_BITS-1:0]      order_slot_store;
  logic [ORDER_DEPTH-1:0]                     order_write_store;
  logic [ORDER_DEPTH-1:0][LEAF_ADDR_BITS-1:0] order_address_store;
  logic [ORDER_BITS-1:0]                      order_write_pointer;
  logic [ORDER_BITS-1:0]                      order_read_pointer;
  logic [ORDER_BITS:0]                        order_count;
  logic                                       order_pop;
  logic                                       head_valid;
  logic [SLOT_BITS-1:0]                       head_slot;
  logic                                       head_write;
  logic [LEAF_ADDR_BITS-1:0]                  head_address;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot_store[order_write_pointer]    <= order_slot;
      order_write_store[order_write_pointer]   <= order_write;
      order_address_store[order_write_pointer] <= order_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_count         <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + (ORDER_BITS+1)'(order_push) - (ORDER_BITS+1)'(order_pop);
    end
  end

  assign head_valid   = order_count != '0;
  assign head_slot    = order_slot_store[order_read_pointer];
  assign head_write   = order_write_store[order_read_pointer];
  assign head_address = order_address_store[order_read_pointer];

  // ==========================================================================
  // Words waiting per slot and expansion complete
  // ==========================================================================
  logic [SLOTS-1:0][PENDING_BITS-1:0] pending;
  logic [SLOTS-1:0]                   expanded;
  logic [2:0]                         pop_words;
  logic [PENDING_BITS-1:0]            head_pending;
  logic                               head_expanded;
  logic                               event_done;

  always_comb begin
    head_pending  = '0;
    head_expanded = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_slot == SLOT_BITS'(s)) begin
        head_pending  = pending[s];
        head_expanded = expanded[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      expanded <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (spread_fire && spread_slot == SLOT_BITS'(s)) begin
          if (head_slot == SLOT_BITS'(s)) begin
            pending[s] <= pending[s] + PENDING_BITS'(spread_words) - PENDING_BITS'(pop_words);
          end else begin
            pending[s] <= pending[s] + PENDING_BITS'(spread_words);
          end
        end else if (head_slot == SLOT_BITS'(s)) begin
          pending[s] <= pending[s] - PENDING_BITS'(pop_words);
        end
        if (spread_fire && spread_end && spread_slot == SLOT_BITS'(s)) begin
          expanded[s] <= 1'b1;
        end else if (event_done && head_slot == SLOT_BITS'(s)) begin
          expanded[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bank pick
  // ==========================================================================
  // A bank pops its head word only while it belongs to the oldest item, so
  // every cycle carries the words of one event. Below eight lanes the search
  // starts after the last bank served, because a fixed order leaves the last
  // bank to drain alone at the end of every event (16 cycles instead of 11
  // for 32 even words at LANES = 6).
  logic                                   issue_valid;
  logic                                   issue_write;
  logic [BANKS-1:0]                       issue_read;
  logic [BANKS-1:0]                       issue_bank_write;
  logic [BANKS-1:0][LEAF_ROW_BITS-1:0]    issue_row;
  logic                                   issue_end;
  logic                                   load;
  logic [BANKS-1:0]                       eligible;
  logic                                   write_go;
  logic [BANK_BITS-1:0]                   pick_first;
  logic [BANK_BITS-1:0]                   pick_last;

  assign issue_fire = issue_valid & (issue_write | stage_ready);
  assign load       = ~issue_valid | issue_fire;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = head_valid & ~head_write & (queue_count[b] != '0) &
                    (queue_slot[b][queue_read_pointer[b]] == head_slot);
    end
  end

  always_comb begin
    logic [BANK_BITS-1:0] bank;
    pop       = '0;
    pop_words = '0;
    pick_last = pick_first - 1'b1;
    for (int k = 0; k < BANKS; k++) begin
      bank = (PICKS < BANKS) ? pick_first + BANK_BITS'(k) : BANK_BITS'(k);
      if (load && eligible[bank] && (PICKS >= BANKS || pop_words < 3'(PICKS))) begin
        pop[bank] = 1'b1;
        pop_words = pop_words + 3'd1;
        pick_last = bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_first <= '0;
    end else if (pop != '0) begin
      pick_first <= pick_last + 1'b1;
    end
  end

  assign event_done = load & head_valid & ~head_write & head_expanded &
                      (head_pending == PENDING_BITS'(pop_words));
  assign write_go   = load & head_valid & head_write;
  assign order_pop  = event_done | write_go;

  // ==========================================================================
  // Issue register, which drives the SRAM inputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_write      <= 1'b0;
      issue_read       <= '0;
      issue_bank_write <= '0;
      issue_end        <= 1'b0;
    end else if (load) begin
      issue_valid <= (pop != '0) | event_done | write_go;
      issue_write <= write_go;
      issue_read  <= pop;
      issue_end   <= event_done;
      for (int b = 0; b < BANKS; b++) begin
        issue_bank_write[b] <= write_go & (head_address[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_slot <= head_slot;
      for (int b = 0; b < BANKS; b++) begin
        if (write_go) begin
          issue_row[b] <= head_address[LEAF_ADDR_BITS-1:2];
        end else begin
          issue_row[b] <= queue_row[b][queue_read_pointer[b]];
        end
      end
    end
  end

  assign leaf_enable       = issue_fire ? (issue_read | issue_bank_write) : '0;
  assign leaf_write_enable = issue_bank_write;
  assign leaf_row          = issue_row;
  assign write_done        = issue_fire & issue_write;

  // ==========================================================================
  // Words to the match stage, aligned with the SRAM read data
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid     <= '0;
      leaf_event_end <= 1'b0;
    end else begin
      leaf_valid     <= issue_fire ? issue_read : '0;
      leaf_event_end <= issue_fire & issue_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      leaf_slot <= issue_slot;
    end
  end

endmodule
