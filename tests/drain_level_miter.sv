// Miter of the drain against its mutant whose level 1 takes pressure 0 for one slot.
module drain_level_miter
  import sb_pkg::*;
#(
  parameter int SLOT = 4,
  parameter bit FAULT = 1'b0   // level 2 also takes a different constant for the slot, which the proof must refuse
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic                              test_mode,
  input logic [PIPES-1:0]                  close_want,
  input logic [PIPES-1:0]                  close_valid,
  input logic [PIPES-1:0][INDEX_W-1:0]     close_index,
  input logic [PIPES-1:0]                  close_half,
  input logic [PIPES-1:0][HOST_PAGE_W-1:0] close_host,
  input logic [PIPES-1:0][HOST_PAGE_W-1:0] close_link,
  input logic [PIPES-1:0][COUNT_W-1:0]     close_count,
  input logic [PIPES-1:0][SEQ_W-1:0]       close_sequence,
  input logic [PIPES-1:0]                  tuple_written,
  input logic [PIPES-1:0][FILL_W-1:0]      written_fill,
  input logic [1:0]                        epoch,
  input logic [BANKS-1:0]                  bank_full,
  input logic                              beat_space
);

  localparam int SLOTS = 64;
  localparam int FIELD_W = 1 + HOST_PAGE_W + HOST_PAGE_W + COUNT_W + SEQ_W;
  localparam int EPOCH_EDGES = 8;

  // THE DRAIN
  logic [63:0]          slot_waiting;
  logic [BANKS-1:0]     read_banks;
  logic [7:0]           read_row;
  logic                 beat_issue;
  logic [1:0]           beat_rotation;
  logic [LANES-1:0]     beat_keep;
  logic                 beat_last;
  logic [RT_PAGE_W-1:0] beat_user;
  logic                 urgent_held;
  logic [AGE_W-1:0]     oldest_age;
  logic                 empty;

  sb_drain u_design (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .close_want (close_want), .close_valid (close_valid),
    .close_index (close_index), .close_half (close_half), .close_host (close_host), .close_link (close_link),
    .close_count (close_count), .close_sequence (close_sequence), .tuple_written (tuple_written),
    .written_fill (written_fill), .epoch (epoch), .slot_waiting (slot_waiting), .bank_full (bank_full),
    .read_banks (read_banks), .read_row (read_row), .beat_issue (beat_issue), .beat_rotation (beat_rotation),
    .beat_keep (beat_keep), .beat_last (beat_last), .beat_user (beat_user), .beat_space (beat_space),
    .urgent_held (urgent_held), .oldest_age (oldest_age), .empty (empty)
  );

`define D u_design

  // START
  // The first two edges are edges of reset, and the clock changes at every step of the formal model.
  logic started = 1'b0;
  logic settled = 1'b0;
  logic clk_step_q;
  logic [1:0] epoch_step_q;
  logic [4:0] unused_step_q;

  drain_step u_step (.value ({5'd0, clk, epoch}), .value_before ({unused_step_q, clk_step_q, epoch_step_q}));

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // INPUTS
  // The tile holds test_mode low in the functional mode (Sicklebill-PRT interface, Ports). The other
  // assumptions are properties of the tail pipes and the pool that drain_pipe_check and drain_pool_check prove.
  logic                          out_of_reset_q;
  logic [1:0]                    epoch_q;
  logic [4:0]                    quiet_q;

  always_ff @(posedge clk) begin
    out_of_reset_q <= rst_n;
    epoch_q <= epoch;
    if (!rst_n || epoch != epoch_q)
      quiet_q <= '0;
    else if (quiet_q != '1)
      quiet_q <= quiet_q + 5'd1;
  end

  always @* begin
    assume (clk != clk_step_q);
    assume (!test_mode);
    if (!settled)
      assume (!rst_n);
    if (started) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        assume (!close_valid[pipe] || close_want[pipe]);
        assume (!close_valid[pipe] || !slot_waiting[{1'(pipe), close_index[pipe]}]);
      end
    end
    if (settled) begin
      assume ((clk && !clk_step_q) || epoch == epoch_step_q);
      if (out_of_reset_q)
        assume (epoch == epoch_q || epoch == epoch_q + 2'd1);
      assume (quiet_q <= 5'(EPOCH_EDGES));
    end
  end

  // THE MUTANT'S PICK
  // The mutant's level 1 changes only its pick, which here follows the mutant's selection on the drain's state.
  // While the mutant loads a page exactly when the drain does, and the same page, its state stays the drain's
  // but for the pick and the page register, which is kept here too. The selection below restates the drain's
  // with the mutant's level 1, and the proof target checks it against the drain's source.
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

  logic [SLOTS-1:0]   mutant_middle_ready;
  logic [SLOTS-1:0]   mutant_low_ready;
  logic [SLOTS-1:0]   mutant_class_ready;
  logic [SLOTS-1:0]   mutant_candidates;
  logic [SLOTS-1:0]   mutant_upper;
  logic [SLOTS-1:0]   mutant_grant;
  logic [SLOTS-1:0]   mutant_pick_q;
  logic               mutant_pick_valid_q;
  logic               mutant_swap;
  logic               mutant_load;
  logic [FIELD_W-1:0] mutant_picked_field;
  logic [5:0]         mutant_picked_slot;

  always @* begin
    mutant_middle_ready = `D.middle_ready;
    mutant_low_ready = `D.low_ready;
    mutant_low_ready[SLOT] = `D.ready[SLOT] & (`D.pressure_q[SLOT] == 2'd0);
    if (FAULT)
      mutant_middle_ready[SLOT] = `D.ready[SLOT] & (`D.pressure_q[SLOT] == 2'd3);
    if (|`D.high_ready) begin
      mutant_class_ready = `D.high_ready;
    end else if (`D.hot_coming) begin
      mutant_class_ready = '0;
    end else if (|mutant_middle_ready) begin
      mutant_class_ready = mutant_middle_ready;
    end else if (|`D.old_ready) begin
      mutant_class_ready = `D.old_ready;
    end else if (|mutant_low_ready) begin
      mutant_class_ready = mutant_low_ready;
    end else if (|`D.urgent_ready) begin
      mutant_class_ready = `D.urgent_ready;
    end else begin
      mutant_class_ready = `D.ready;
    end
    mutant_candidates = mutant_class_ready & ~`D.load_hit;
    mutant_upper = mutant_candidates & `D.after_last_q;
    mutant_grant = (|mutant_upper) ? lowest_one(mutant_upper) : lowest_one(mutant_candidates);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_pick_q <= '0;
      mutant_pick_valid_q <= 1'b0;
    end else begin
      mutant_pick_q <= mutant_grant;
      mutant_pick_valid_q <= |mutant_candidates;
    end
  end

  assign mutant_swap = `D.active_q & (`D.beat_q == 2'd0) & ~`D.beat_issue & mutant_pick_valid_q & `D.pick_risk_q &
                       ~`D.page_risk_q;
  assign mutant_load = mutant_pick_valid_q & (~`D.active_q | `D.last_issue | mutant_swap);

  always @* begin
    mutant_picked_field = '0;
    mutant_picked_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mutant_picked_field = mutant_picked_field | ({FIELD_W{mutant_pick_q[slot]}} & `D.field_q[slot]);
      mutant_picked_slot = mutant_picked_slot | ({6{mutant_pick_q[slot]}} & 6'(slot));
    end
  end

  // The mutant's page register, which also loads in reset
  logic               mutant_page_clk;
  logic [5:0]         mutant_page_slot_q;
  logic [FIELD_W-1:0] mutant_page_field_q;

  sb_clock_gate u_mutant_page_gate (
    .clk       (clk),
    .enable    (mutant_load | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (mutant_page_clk)
  );

  always_ff @(posedge mutant_page_clk) begin
    mutant_page_slot_q <= mutant_picked_slot;
    mutant_page_field_q <= mutant_picked_field;
  end

  // SAME LOADS AND SAME PAGE
  // The beat fields and read_row are taken only with beat_issue (the output skid's landing register and the
  // banks' read enables), which needs active_q, so the page register must agree only while a page is active.
  always @* begin
    if (settled && rst_n) begin
      assert (mutant_load == `D.load);
      assert (mutant_swap == `D.swap);
      if (`D.load)
        assert (mutant_pick_q == `D.pick_q);
    end
    if (settled && `D.active_q) begin
      assert (mutant_page_slot_q == `D.page_slot_q);
      assert (mutant_page_field_q == {`D.page_half_q, `D.page_host_q, `D.page_link_q, `D.page_count_q,
                                      `D.page_sequence_q});
    end
  end

  // WHY LEVEL 1 NEVER DECIDES A LOADED PICK
  // The classes after the oldest age serve only while no ready slot is as old as the registered oldest age.
  // That age is never above the age of a slot that waits unstarted, unless a page was loaded at one of the last
  // two edges, and a page that has not landed yet is younger than two ticks. After such a load the reader
  // holds a page with at most one beat issued, so the pick is not loaded before it is made again.
  logic loaded_q;
  logic loaded_before_q;

  always_ff @(posedge clk) begin
    loaded_q <= rst_n & `D.load;
    loaded_before_q <= rst_n & loaded_q;
  end

  logic [SLOTS-1:0] waiting;
  logic             gap;

  assign waiting = `D.valid_q & ~`D.started_q;
  assign gap = (|`D.ready) & ~(|`D.old_ready);

  always @* begin
    if (settled) begin
      // picks and pages
      assert ((`D.pick_q & (`D.pick_q - 64'd1)) == '0);
      assert (`D.pick_valid_q == (|`D.pick_q));
      assert ((`D.pick_q & ~waiting) == '0);
      assert (!`D.active_q || (`D.valid_q[`D.page_slot_q] && `D.started_q[`D.page_slot_q]));
      assert ((`D.valid_q & `D.started_q) == (`D.active_q ? (64'd1 << `D.page_slot_q) : 64'd0));
      assert (!`D.age_tick_q || `D.age_prescale_q == '0);
      // recent loads
      assert (!loaded_q || (`D.active_q && `D.beat_q == 2'd0));
      assert (!loaded_before_q || (`D.active_q && `D.beat_q <= 2'd1));
      // the oldest age
      assert (`D.upper_match_q != '0 || `D.upper_q == '0);
      assert (`D.oldest_q == '0 || (|(waiting & `D.old)) || loaded_q || loaded_before_q);
      assert (!gap || loaded_q || loaded_before_q);
      // the mutant's pick differs only while it cannot be loaded
      if (mutant_pick_q != `D.pick_q || mutant_pick_valid_q != `D.pick_valid_q)
        assert (`D.active_q && `D.beat_q != 2'd3 && !`D.pick_risk_q);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0] distance;

    assign distance = `D.land_epoch_q[slot] - epoch;

    always @* begin
      if (settled) begin
        if (`D.upper_match_q[slot]) begin
          assert (`D.valid_q[slot] && `D.age_class[slot] >= {`D.upper_q, 2'b00});
          assert (!`D.started_q[slot] || loaded_q);
        end
        // A page lands within 2 * EPOCH_EDGES + 2 edges of its close, before its age reaches 2.
        if (`D.valid_q[slot] && !`D.landed_q[slot]) begin
          assert (distance != 2'd3);
          assert (`D.age_q[slot] <= 5'd1);
          if (distance == 2'd2)
            assert (`D.age_q[slot] == '0 || `D.age_prescale_q <= 6'(quiet_q) + 6'd2);
          if (distance == 2'd1)
            assert (`D.age_q[slot] == '0 || `D.age_prescale_q <= 6'(quiet_q) + 6'd12);
        end
      end
    end
  end

endmodule
