// Miter of the drain against its mutant whose closed run in pipe 0 does not hold its mark.
module drain_run_miter
  import sb_pkg::*;
#(
  parameter bit FAULT = 1'b0   // the copy's mark is never set, which the proof must refuse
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
  // The first two edges are edges of reset. The properties of the inputs hold from the first edge on, and
  // the invariants below from the second.
  logic started = 1'b0;
  logic settled = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always @* begin
    if (!settled)
      assume (!rst_n);
  end

  // THE MUTANT'S MARK
  // The mutant differs from the drain only in the run mark of pipe 0, which here follows the mutant's rule on
  // the drain's state. The mark feeds only run_hit and run_hit only the hot flags, so while the mutant's next hot
  // flags are the drain's, every other register of the mutant and every output stays the drain's. The rules
  // below restate the drain's, and the proof target checks them against its source.
  localparam int SLOTS = 64;

  logic             mutant_mark_q;
  logic [SLOTS-1:0] mutant_run_hit;
  logic [SLOTS-1:0] design_hot_next;
  logic [SLOTS-1:0] mutant_hot_next;

  always @(posedge clk) begin
    if (!rst_n || !`D.run_going[0])
      mutant_mark_q <= 1'b0;
    else
      mutant_mark_q <= FAULT ? 1'b0 : (1'b0 | (`D.seen_close_q[0] & (&`D.run_length_q[0])));
  end

  always @* begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      mutant_run_hit[slot] = `D.run_long[slot / 32] & ((slot / 32 == 0) ? mutant_mark_q : `D.run_closed_q[1]) &
                             (`D.run_index_q[slot / 32] == 5'(slot)) & `D.valid_q[slot];
    end
    design_hot_next = (`D.free_hit & (`D.fast_q | `D.run_hit)) | (~`D.free_hit & (`D.hot_q | `D.fast_hit | `D.run_hit));
    mutant_hot_next = (`D.free_hit & (`D.fast_q | mutant_run_hit)) |
                      (~`D.free_hit & (`D.hot_q | `D.fast_hit | mutant_run_hit));
  end

  always @* begin
    if (settled) begin
      if (rst_n)
        assert (mutant_hot_next == design_hot_next);
      assert (!mutant_mark_q || `D.run_closed_q[0]);
    end
  end

  // INPUTS
  // The tile holds test_mode low in the functional mode (Sicklebill-PRT interface, Ports). Every other
  // assumption is a property of the tail pipe or the pool that drain_pipe_check or drain_pool_check proves.
  logic [PIPES-1:0]              written_q;
  logic [PIPES-1:0][INDEX_W-1:0] index_q;
  logic [PIPES-1:0][FILL_W-1:0]  fill_q;
  logic                          out_of_reset_q;
  logic [1:0]                    epoch_q;

  always_ff @(posedge clk) begin
    written_q <= tuple_written;
    index_q <= close_index;
    fill_q <= written_fill;
    out_of_reset_q <= rst_n;
    epoch_q <= epoch;
  end

  always @* begin
    assume (!test_mode);
    if (started) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        assume (!close_valid[pipe] || close_want[pipe]);
        assume (!close_valid[pipe] || !slot_waiting[{1'(pipe), close_index[pipe]}]);
        assume (!(close_valid[pipe] && close_count[pipe][COUNT_W-1]) || (tuple_written[pipe] && written_fill[pipe] == '0));
        assume (!(tuple_written[pipe] && written_fill[pipe] == '0) || (close_valid[pipe] && close_count[pipe][COUNT_W-1]));
        assume (!(close_valid[pipe] && tuple_written[pipe]) || close_count[pipe][COUNT_W-1]);
        assume (!(written_q[pipe] && tuple_written[pipe] && close_index[pipe] == index_q[pipe]) ||
                written_fill[pipe] == fill_q[pipe] + 4'd1);
      end
      if (out_of_reset_q)
        assume (epoch == epoch_q || epoch == epoch_q + 2'd1);
    end
  end

  // WHY THE HOLD TERM IS NOT NEEDED
  // The held mark matters only while the run goes on after a full close of its partition in the run, and then
  // only if that page is freed while it is not fast. The fill counts the writes into the other half since the
  // close. The page is not ready before fill 1, not started before fill 3 and has issued at most one beat at
  // fill 4, and the fourth write makes it fast while it is young. Both marks are set at fill 1, so the
  // partition is hot from fill 2.
  logic [5:0] run_slot;
  logic       run_on;
  logic       closed;
  logic [3:0] fill;

  assign run_slot = {1'b0, `D.run_index_q[0]};
  assign run_on = `D.run_going[0];
  assign closed = `D.run_closed_q[0];
  assign fill = fill_q[0];

  logic [5:0] seen_slot;
  assign seen_slot = {1'b0, `D.seen_index_q[0]};

  always @* begin
    if (settled) begin
      // An edge of reset clears the drain's table and its registered writes.
      if (!out_of_reset_q)
        assert (`D.valid_q == '0 && `D.seen_write_q == '0 && `D.run_closed_q == '0 && !mutant_mark_q);
      // The drain's registered write matches the one taken here.
      assert (!`D.seen_write_q[0] || written_q[0]);
      assert (`D.seen_index_q[0] == index_q[0]);
      assert (`D.seen_level_q[0] == fill_q[0][FILL_W-1 -: 2]);
      assert (!`D.seen_close_q[0] || fill_q[0] == '0);
      assert (!closed || (&`D.run_length_q[0]));
      assert (!`D.age_tick_q || `D.age_prescale_q == '0);
      // The pick is one ready slot or none, and the page being read is valid and started.
      assert ((`D.pick_q & (`D.pick_q - 64'd1)) == '0);
      assert (`D.pick_valid_q == (|`D.pick_q));
      assert ((`D.pick_q & ~(`D.valid_q & ~`D.started_q)) == '0);
      assert (!`D.active_q || (`D.valid_q[`D.page_slot_q] && `D.started_q[`D.page_slot_q]));
      assert ((`D.valid_q & `D.started_q) == (`D.active_q ? (64'd1 << `D.page_slot_q) : 64'd0));
      // The write just after a full close.
      if (`D.seen_write_q[0] && fill == '0) begin
        assert (`D.seen_close_q[0]);
        assert (`D.valid_q[seen_slot] && !`D.started_q[seen_slot] && !`D.landed_q[seen_slot]);
        assert (`D.land_epoch_q[seen_slot] == epoch_q + 2'd2);
        assert (`D.age_q[seen_slot] == '0 && !`D.fast_q[seen_slot] && !`D.pick_q[seen_slot]);
        if (closed && run_on)
          assert (`D.hot_q[run_slot]);
      end
      if (run_on && closed && fill >= 4'd1 && fill <= 4'd4) begin
        assert (`D.valid_q[run_slot] && !`D.fast_q[run_slot]);
        assert (`D.age_q[run_slot] <= 5'd1);
        assert (`D.age_q[run_slot] == '0 || (`D.age_prescale_q >= 6'd1 && `D.age_prescale_q <= 6'(fill)));
      end
      if (run_on && closed && fill == 4'd1)
        assert (mutant_mark_q && !`D.started_q[run_slot] && !`D.pick_q[run_slot]);
      if (run_on && closed && fill == 4'd2)
        assert (!`D.started_q[run_slot] && `D.hot_q[run_slot]);
      if (run_on && closed && fill == 4'd3)
        assert (`D.hot_q[run_slot] && (!`D.started_q[run_slot] || `D.beat_q == 2'd0));
      if (run_on && closed && fill == 4'd4)
        assert (`D.hot_q[run_slot] && (!`D.started_q[run_slot] || `D.beat_q <= 2'd1));
      if (run_on && closed && fill >= 4'd5)
        assert (`D.hot_q[run_slot] && (!`D.valid_q[run_slot] || `D.fast_q[run_slot]));
    end
  end

endmodule
