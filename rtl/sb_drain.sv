// Drain table of the tile's waiting pages and the reader that sends them beat by beat.
module sb_drain
  import sb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  // page closes and tuple writes from the pipes
  input  logic [PIPES-1:0]                  close_want,
  input  logic [PIPES-1:0]                  close_valid,
  input  logic [PIPES-1:0][INDEX_W-1:0]     close_index,
  input  logic [PIPES-1:0]                  close_half,
  input  logic [PIPES-1:0][HOST_PAGE_W-1:0] close_host,
  input  logic [PIPES-1:0][HOST_PAGE_W-1:0] close_link,
  input  logic [PIPES-1:0][COUNT_W-1:0]     close_count,
  input  logic [PIPES-1:0][SEQ_W-1:0]       close_sequence,
  input  logic [PIPES-1:0]                  tuple_written,
  input  logic [PIPES-1:0][FILL_W-1:0]      written_fill,
  input  logic [1:0]                        epoch,
  output logic [63:0]                       slot_waiting,
  // pool reads
  input  logic [BANKS-1:0]                  bank_full,
  output logic [BANKS-1:0]                  read_banks,
  output logic [7:0]                        read_row,
  // beats to the output skid
  output logic                              beat_issue,
  output logic [1:0]                        beat_rotation,
  output logic [LANES-1:0]                  beat_keep,
  output logic                              beat_last,
  output logic [RT_PAGE_W-1:0]              beat_user,
  input  logic                              beat_space,
  output logic                              urgent_held,
  output logic [AGE_W-1:0]                  oldest_age,
  output logic                              empty
);

  localparam int SLOTS = 64;
  localparam int FIELD_W = 1 + HOST_PAGE_W + HOST_PAGE_W + COUNT_W + SEQ_W;
  localparam int TICKS_W = AGE_W + 1;
  localparam int TICK_W = 6;

  // SLOT FIELDS
  // Slot {pipe, index} holds {half, host page, link, count, sequence}. A free slot is loaded
  // whenever its pipe tries to close the page, without waiting for the stall decision. Only the
  // valid bit waits for the close itself, which loads the slot again at the same edge.
  logic [SLOTS-1:0][FIELD_W-1:0] field_q;
  logic [SLOTS-1:0][1:0]         land_epoch_q;
  logic [SLOTS-1:0]              valid_q;
  logic [SLOTS-1:0]              started_q;
  logic [SLOTS-1:0]              urgent_q;
  logic [SLOTS-1:0]              hot_q;
  logic [SLOTS-1:0][1:0]         pressure_q;
  logic [SLOTS-1:0]              landed_q;
  logic [SLOTS-1:0]              close_hit;
  logic [SLOTS-1:0]              full_hit;
  logic [SLOTS-1:0]              slot_load;
  logic [SLOTS-1:0]              urgent_hit;
  logic [SLOTS-1:0]              free_hit;
  logic [SLOTS-1:0]              load_hit;
  logic [SLOTS-1:0]              unload_hit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      close_hit[slot] = close_valid[slot / 32] & (close_index[slot / 32] == 5'(slot));
      full_hit[slot] = close_hit[slot] & close_count[slot / 32][COUNT_W-1];
      slot_load[slot] = close_want[slot / 32] & (close_index[slot / 32] == 5'(slot)) & ~valid_q[slot];
      urgent_hit[slot] = tuple_written[slot / 32] & (close_index[slot / 32] == 5'(slot));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic               slot_clk;
    logic [FIELD_W-1:0] slot_field_q;
    logic [1:0]         slot_land_epoch_q;

    sb_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_field_q <= {close_half[slot / 32], close_host[slot / 32], close_link[slot / 32], close_count[slot / 32], close_sequence[slot / 32]};
      slot_land_epoch_q <= epoch + 2'd2;
    end

    assign field_q[slot] = slot_field_q;
    assign land_epoch_q[slot] = slot_land_epoch_q;
  end

  // SLOT STATE
  logic [SLOTS-1:0] epoch_reached;
  logic [SLOTS-1:0] hot_page;
  logic [SLOTS-1:0] at_risk;
  logic [SLOTS-1:0] young;
  logic [SLOTS-1:0] old;
  logic [SLOTS-1:0] fast_hit;
  logic [SLOTS-1:0] fast_q;
  logic [SLOTS-1:0][TICKS_W-1:0] age_q;     // ticks since the page closed
  logic [AGE_W-1:0]             oldest_q;   // oldest waiting age, ticks of 128 cycles

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      epoch_reached[slot] = land_epoch_q[slot] == epoch;
      hot_page[slot] = urgent_q[slot] & hot_q[slot];
      at_risk[slot] = hot_page[slot] | (pressure_q[slot] == 2'd3);
      young[slot] = age_q[slot] <= TICKS_W'(1);
      old[slot] = age_q[slot][TICKS_W-1:1] >= oldest_q;
    end
  end

  // A partition that writes four tuples into its other half within two age ticks of the close is fast, and
  // it is hot from then until a page of it drains without being fast. The next full page of a hot partition
  // is urgent from the start, because the partition goes on filling the other half at once. A flushed page
  // is not. The time bound matters: a slow partition whose page waits behind a backlog also reaches four
  // tuples, and marking it hot would raise the flag of nearly every tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      started_q <= '0;
      urgent_q <= '0;
      hot_q <= '0;
      fast_q <= '0;
      landed_q <= '0;
    end else begin
      valid_q <= close_hit | (valid_q & ~free_hit);
      started_q <= ~close_hit & ~unload_hit & (started_q | load_hit);
      urgent_q <= (full_hit & hot_q) | (~close_hit & ~free_hit & (urgent_q | (urgent_hit & valid_q)));
      hot_q <= (free_hit & (fast_q | run_hit)) | (~free_hit & (hot_q | fast_hit | run_hit));
      fast_q <= ~close_hit & (fast_q | fast_hit);
      landed_q <= ~close_hit & (landed_q | epoch_reached);
    end
  end

  // PRESSURE
  // While a page waits, its partition fills the other half, and the top two bits of that fill tell how soon
  // the partition will need this half back. The write is registered first, which keeps these flops off the
  // pipes' fill loop, and the pressure follows a cycle late.
  logic [PIPES-1:0]               seen_write_q;
  logic [PIPES-1:0][INDEX_W-1:0]  seen_index_q;
  logic [PIPES-1:0][1:0]          seen_level_q;
  logic [SLOTS-1:0]               pressure_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_write_q <= '0;
    end else begin
      seen_write_q <= tuple_written;
    end
  end

  always_ff @(posedge clk) begin
    seen_index_q <= close_index;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      seen_level_q[pipe] <= written_fill[pipe][FILL_W-1 -: 2];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pressure_hit[slot] = seen_write_q[slot / 32] & (seen_index_q[slot / 32] == 5'(slot)) & valid_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n || close_hit[slot]) begin
        pressure_q[slot] <= 2'd0;
      end else if (pressure_hit[slot]) begin
        pressure_q[slot] <= seen_level_q[slot / 32];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fast_hit[slot] = pressure_hit[slot] & (seen_level_q[slot / 32] != 2'd0) & young[slot];
    end
  end

  // RUN OF ONE PARTITION
  // A run is a series of writes of one partition in consecutive cycles. A long run (nine writes or more) that
  // closes a full page and goes on into the other half makes the partition hot at once, four tuples sooner than
  // the pressure rule above. From the fourth write of a run until the partition is hot, the tile also raises
  // its flag and starts no page of a lower class, so that the return stations and the output skid have made
  // way by the time the page closes. Under a standing backlog that takes the stations most of a page period,
  // and the first page of a burst may close before its run is long. This lets the first page of a hot
  // partition pass a backlog, such as the one that a flush leaves. A long run that ends at its close makes
  // nothing hot.
  logic [PIPES-1:0]              seen_close_q;
  logic [PIPES-1:0][INDEX_W-1:0] run_index_q;
  logic [PIPES-1:0][2:0]         run_length_q;   // further writes of the partition, saturating at 7
  logic [PIPES-1:0]              run_closed_q;
  logic [PIPES-1:0]              run_live_q;     // the pipe wrote in the cycle before
  logic [PIPES-1:0]              run_going;
  logic [PIPES-1:0]              run_long;
  logic                          run_flag;
  logic [SLOTS-1:0]              run_hit;

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      seen_close_q[pipe] <= close_valid[pipe] & close_count[pipe][COUNT_W-1];
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      run_going[pipe] = seen_write_q[pipe] & run_live_q[pipe] & (seen_index_q[pipe] == run_index_q[pipe]);
      run_long[pipe] = run_going[pipe] & (&run_length_q[pipe]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_live_q <= '0;
    end else begin
      run_live_q <= seen_write_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!rst_n || !run_going[pipe]) begin
        run_length_q[pipe] <= '0;
        run_closed_q[pipe] <= 1'b0;
      end else begin
        if (!(&run_length_q[pipe])) begin
          run_length_q[pipe] <= run_length_q[pipe] + 1'b1;
        end
        run_closed_q[pipe] <= run_closed_q[pipe] | (seen_close_q[pipe] & (&run_length_q[pipe]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (seen_write_q[pipe]) begin
        run_index_q[pipe] <= seen_index_q[pipe];
      end
    end
  end

  always_comb begin
    run_flag = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      run_flag = run_flag | (run_going[pipe] & (|run_length_q[pipe][2:1]) & ~hot_q[{1'(pipe), run_index_q[pipe]}]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      run_hit[slot] = run_long[slot / 32] & run_closed_q[slot / 32] & (run_index_q[slot / 32] == 5'(slot)) & valid_q[slot];
    end
  end

  // AGE
  // A tick every 64 cycles ages every slot, up to 31 ticks. A page is young for its first one or two ticks.
  logic [TICK_W-1:0] age_prescale_q;
  logic              age_tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_prescale_q <= '0;
      age_tick_q <= 1'b0;
    end else begin
      age_prescale_q <= age_prescale_q + 1'b1;
      age_tick_q <= &age_prescale_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n || close_hit[slot]) begin
        age_q[slot] <= '0;
      end else if (age_tick_q && !(&age_q[slot])) begin
        age_q[slot] <= age_q[slot] + 1'b1;
      end
    end
  end

  assign slot_waiting = valid_q;

  // OLDEST WAITING PAGE
  // The oldest age, in ticks of 128 cycles, of the pages not yet started is found bit by bit from the top,
  // two bits a cycle, so that no cycle holds more than two wide searches. The upper bits and the slots that
  // match them are registered between the two steps, and slots that have started meanwhile drop out. The
  // result is two cycles old, which the age order tolerates. The tile shows the return stations this age,
  // held below 15, and 15 while it holds a page at risk, so that the stations take such a page first.
  localparam int HALF_W = AGE_W / 2;

  logic [HALF_W-1:0]            upper_q;
  logic                         risk_waiting_q;
  logic [SLOTS-1:0]             upper_match_q;
  logic [AGE_W-1:0]             shown_age_q;
  logic [SLOTS-1:0][AGE_W-1:0]  age_class;
  logic [HALF_W-1:0]            upper_next;
  logic [SLOTS-1:0]             upper_search;
  logic [HALF_W-1:0]            lower_next;
  logic [SLOTS-1:0]             lower_search;
  logic [SLOTS-1:0]             age_bit;
  logic [AGE_W-1:0]             shown_age_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      age_class[slot] = age_q[slot][TICKS_W-1:1];
    end

    upper_search = valid_q & ~started_q;
    for (int bit_index = AGE_W - 1; bit_index >= HALF_W; bit_index--) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        age_bit[slot] = age_class[slot][bit_index];
      end
      upper_next[bit_index - HALF_W] = |(upper_search & age_bit);
      if (upper_next[bit_index - HALF_W]) begin
        upper_search = upper_search & age_bit;
      end
    end

    lower_search = upper_match_q & valid_q & ~started_q;
    for (int bit_index = HALF_W - 1; bit_index >= 0; bit_index--) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        age_bit[slot] = age_class[slot][bit_index];
      end
      lower_next[bit_index] = |(lower_search & age_bit);
      if (lower_next[bit_index]) begin
        lower_search = lower_search & age_bit;
      end
    end

    if (risk_waiting_q) begin
      shown_age_next = '1;
    end else if (&{upper_q, lower_next}) begin
      shown_age_next = AGE_W'((1 << AGE_W) - 2);
    end else begin
      shown_age_next = {upper_q, lower_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '0;
      upper_match_q <= '0;
      oldest_q <= '0;
      risk_waiting_q <= 1'b0;
      shown_age_q <= '0;
    end else begin
      upper_q <= upper_next;
      upper_match_q <= upper_search;
      oldest_q <= {upper_q, lower_next};
      risk_waiting_q <= |(valid_q & ~started_q & at_risk);
      shown_age_q <= shown_age_next;
    end
  end

  assign oldest_age = shown_age_q;

  // SELECTION
  // Pages at risk go first (urgent pages of hot partitions and pressure level 3), then pressure level 2, then
  // the oldest waiting pages, then level 1, then urgent slots, then the rest, each class in round robin from
  // the slot after the last one served. A hot page is due within 16 tuples of its close, sooner than any
  // other. How soon a partition fills its other half depends on how far it has filled it, not on how long
  // its page has waited, so level 2 goes before age. The later classes serve only when the registered
  // oldest age has just moved on. From the eighth tuple of a hot partition's page until that page is
  // started, no page of a lower class is started, so that the output skid has room for the whole hot page
  // when it is ready. Under a standing backlog the skid can take most of a page period to empty. The pick is
  // registered and loaded one cycle later, while the current page is still being read. A page at risk also
  // takes the place of a loaded page of a lower class that has not issued a beat yet, so that a page waiting
  // for the skid does not hold the reader. The class is chosen before the slot being loaded now is taken
  // out, so that the load adds no depth. If that slot was the only one of its class, no pick is made for a
  // cycle, which costs nothing because a page takes four cycles to read.
  logic [SLOTS-1:0] pick_q;
  logic             pick_valid_q;
  logic             pick_risk_q;    // the pick is a page at risk
  logic             page_risk_q;    // the page being read is a page at risk
  logic             swap;
  logic [SLOTS-1:0] after_last_q;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] urgent_ready;
  logic [SLOTS-1:0] high_ready;
  logic [SLOTS-1:0] old_ready;
  logic [SLOTS-1:0] middle_ready;
  logic [SLOTS-1:0] low_ready;
  logic [SLOTS-1:0] class_ready;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] grant;
  logic             load;
  logic             hot_filling;
  logic             hot_closing;
  logic             hot_coming;

  function automatic logic [SLOTS-1:0] prefix_or(input logic [SLOTS-1:0] value);
    logic [SLOTS-1:0] result;
    result = value;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  assign load_hit = load ? pick_q : '0;
  assign ready = valid_q & ~started_q & (landed_q | epoch_reached);
  assign urgent_ready = ready & urgent_q;
  assign hot_coming = hot_filling | hot_closing | run_flag | |(valid_q & at_risk & ~started_q & ~ready);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      high_ready[slot] = ready[slot] & at_risk[slot];
      old_ready[slot] = ready[slot] & old[slot];
      middle_ready[slot] = ready[slot] & (pressure_q[slot] == 2'd2);
      low_ready[slot] = ready[slot] & (pressure_q[slot] == 2'd1);
    end
    if (|high_ready) begin
      class_ready = high_ready;
    end else if (hot_coming) begin
      class_ready = '0;
    end else if (|middle_ready) begin
      class_ready = middle_ready;
    end else if (|old_ready) begin
      class_ready = old_ready;
    end else if (|low_ready) begin
      class_ready = low_ready;
    end else if (|urgent_ready) begin
      class_ready = urgent_ready;
    end else begin
      class_ready = ready;
    end
  end

  assign candidates = class_ready & ~load_hit;
  assign upper = candidates & after_last_q;
  assign grant = (|upper) ? lowest_one(upper) : lowest_one(candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      pick_valid_q <= 1'b0;
      pick_risk_q <= 1'b0;
    end else begin
      pick_q <= grant;
      pick_valid_q <= |candidates;
      pick_risk_q <= |high_ready;
    end
  end

  // PAGE REGISTER
  logic [FIELD_W-1:0]      picked_field;
  logic [5:0]              picked_slot;
  logic                    active_q;
  logic [1:0]              beat_q;
  logic [5:0]              page_slot_q;
  logic                    page_half_q;
  logic [HOST_PAGE_W-1:0]  page_host_q;
  logic [HOST_PAGE_W-1:0]  page_link_q;
  logic [COUNT_W-1:0]      page_count_q;
  logic [SEQ_W-1:0]        page_sequence_q;
  logic                    last_issue;

  always_comb begin
    picked_field = '0;
    picked_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      picked_field = picked_field | ({FIELD_W{pick_q[slot]}} & field_q[slot]);
      picked_slot = picked_slot | ({6{pick_q[slot]}} & 6'(slot));
    end
  end

  assign last_issue = beat_issue & (beat_q == 2'd3);
  assign swap = active_q & (beat_q == 2'd0) & ~beat_issue & pick_valid_q & pick_risk_q & ~page_risk_q;
  assign load = pick_valid_q & (~active_q | last_issue | swap);

  logic page_clk;

  sb_clock_gate u_page_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      after_last_q <= '0;
      page_risk_q <= 1'b0;
    end else begin
      after_last_q <= prefix_or(pick_q) << 1;
      page_risk_q <= pick_risk_q;
    end
    page_slot_q <= picked_slot;
    {page_half_q, page_host_q, page_link_q, page_count_q, page_sequence_q} <= picked_field;
  end

  // The bank set of the next beat is kept in a register, because the pipes' stall decisions wait
  // for the banks that the drain reads.
  logic [BANKS-1:0] beat_banks_q;
  logic [2:0]       picked_rotation;

  assign picked_rotation = {picked_slot[5] ^ picked_slot[2], picked_slot[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q <= '0;
      beat_banks_q <= '0;
    end else if (load) begin
      active_q <= 1'b1;
      beat_q <= '0;
      beat_banks_q <= (8'h0F << picked_rotation) | (8'h0F >> (4'd8 - {1'b0, picked_rotation}));
    end else if (beat_issue) begin
      active_q <= beat_q != 2'd3;
      beat_q <= beat_q + 2'd1;
      beat_banks_q <= {beat_banks_q[3:0], beat_banks_q[7:4]};
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_hit[slot] = last_issue & (page_slot_q == 6'(slot));
      unload_hit[slot] = swap & (page_slot_q == 6'(slot));
    end
  end

  // BEAT ISSUE
  // Beat b of a page holds tuples 4b to 4b + 3, found in banks rotation to rotation + 3. A beat
  // waits while one of its banks has a full write buffer. The oldest buffered write then leaves
  // at the next edge, so a pipe finds room in its bank unless both pipes want that bank.
  logic [HOST_PAGE_W-1:0] beat_word;
  logic [4:0]             first_tuple;

  assign beat_rotation = page_slot_q[1:0];
  assign beat_issue = active_q & beat_space & ~|(beat_banks_q & bank_full);
  assign read_banks = beat_issue ? beat_banks_q : '0;
  assign read_row = {page_slot_q, page_half_q, beat_q[1]};
  assign first_tuple = {1'b0, beat_q, 2'b00};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_keep[lane] = (first_tuple + 5'(lane)) < page_count_q;
    end
    case (beat_q)
      2'd0: beat_word = page_host_q;
      2'd1: beat_word = page_link_q;
      2'd2: beat_word = {{(HOST_PAGE_W - SEQ_W){1'b0}}, page_sequence_q};
      default: beat_word = '0;
    endcase
  end

  assign beat_last = beat_q == 2'd3;
  assign beat_user = {beat_word, page_count_q, beat_q, page_slot_q[4:0], page_slot_q[5], hot_page[page_slot_q]};

  // URGENT FLAG
  // The tile's flag covers hot partitions that are running, not pressure level 3, because the stations serve
  // flagged tiles first and a flag that most tiles raise under a backlog orders nothing. A hot partition runs
  // while the last two writes of its pipe are its own, with or without idle cycles between them, and it fills a
  // page every 16 cycles, so the flag stays up from one page to the next. A waiting page of a hot partition
  // that no longer runs does not raise it, nor does a lone write of one. The flag also rises at the edge at
  // which a hot page closes, and for a run that is not yet hot (see above).
  logic [PIPES-1:0] hot_run_q;    // the pipe's last two writes are of one hot partition
  logic [PIPES-1:0] hot_running;

  always_comb begin
    hot_filling = 1'b0;
    hot_closing = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      hot_filling = hot_filling | (seen_write_q[pipe] & hot_q[{1'(pipe), seen_index_q[pipe]}] & seen_level_q[pipe][1]);
      hot_closing = hot_closing | (close_want[pipe] & close_count[pipe][COUNT_W-1] & hot_q[{1'(pipe), close_index[pipe]}]);
      if (seen_write_q[pipe]) begin
        hot_running[pipe] = hot_q[{1'(pipe), seen_index_q[pipe]}] & (seen_index_q[pipe] == run_index_q[pipe]);
      end else begin
        hot_running[pipe] = hot_run_q[pipe];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_run_q <= '0;
    end else begin
      hot_run_q <= hot_running;
    end
  end

  assign urgent_held = |hot_running | hot_closing | run_flag;




  // STATUS
  assign empty = ~|valid_q & ~active_q;

endmodule
