// Properties of the modules that drive the drain's inputs, which the drain order miters take as assumptions.

// A tail pipe from its first reset on: how its page closes and tuple writes relate, and what a close needs.
module drain_pipe_check
  import sb_pkg::*;
#(
  parameter bit PIPE = 1'b0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_mode,
  input logic                   tile_ready,
  input logic                   sweep_valid,
  input logic [INDEX_W-1:0]     sweep_index,
  input logic                   head_valid,
  input logic                   head_flush,
  input logic                   head_has_tuple,
  input logic [INDEX_W-1:0]     head_index,
  input logic [TUPLE_W-1:0]     head_tuple,
  input logic                   pop_ready,
  input logic [HOST_PAGE_W-1:0] pop_word,
  input logic                   write_ready,
  input logic [31:0]            slot_waiting
);

  logic                   head_release;
  logic                   pop_need;
  logic                   pop_take;
  logic                   write_want;
  logic [2:0]             write_bank;
  logic [7:0]             write_row;
  logic [TUPLE_W-1:0]     write_data;
  logic                   write_commit;
  logic                   close_want;
  logic                   close_valid;
  logic [INDEX_W-1:0]     close_index;
  logic                   close_half;
  logic [HOST_PAGE_W-1:0] close_host;
  logic [HOST_PAGE_W-1:0] close_link;
  logic [COUNT_W-1:0]     close_count;
  logic [SEQ_W-1:0]       close_sequence;
  logic                   tuple_written;
  logic [FILL_W-1:0]      written_fill;
  logic                   idle;
  logic                   fill_empty;

  sb_tail_pipe #(.PIPE(PIPE)) u_pipe (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .tile_ready (tile_ready), .sweep_valid (sweep_valid),
    .sweep_index (sweep_index), .head_valid (head_valid), .head_flush (head_flush),
    .head_has_tuple (head_has_tuple), .head_index (head_index), .head_tuple (head_tuple),
    .head_release (head_release), .pop_need (pop_need), .pop_take (pop_take), .pop_ready (pop_ready),
    .pop_word (pop_word), .write_want (write_want), .write_bank (write_bank), .write_row (write_row),
    .write_data (write_data), .write_commit (write_commit), .write_ready (write_ready),
    .slot_waiting (slot_waiting), .close_want (close_want), .close_valid (close_valid),
    .close_index (close_index), .close_half (close_half), .close_host (close_host), .close_link (close_link),
    .close_count (close_count), .close_sequence (close_sequence), .tuple_written (tuple_written),
    .written_fill (written_fill), .idle (idle), .fill_empty (fill_empty)
  );

  // The tuple write, index and fill of the cycle before, as taken at the last edge.
  logic               written_q;
  logic [INDEX_W-1:0] index_q;
  logic [FILL_W-1:0]  fill_q;

  always_ff @(posedge clk) begin
    written_q <= tuple_written;
    index_q <= close_index;
    fill_q <= written_fill;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk)
    checking <= 1'b1;

  always @* begin
    if (!checking)
      assume (!rst_n);
    if (checking) begin
      // The update stage holds a tuple or a walk step, never both.
      assert (!(u_pipe.update_tuple_q && u_pipe.update_walk_q));
      // A tuple that follows a written one of the same partition takes its entry from the held copy.
      if (written_q && u_pipe.update_tuple_q && u_pipe.update_index_q == index_q) begin
        assert (u_pipe.use_hold_q);
        assert (u_pipe.hold_q[TAIL_FILL_LSB +: FILL_W] == fill_q);
      end
      // A close is one that the pipe wants, and only into a slot that holds no page.
      assert (!close_valid || close_want);
      assert (!close_valid || !slot_waiting[close_index]);
      // A full page closes with a tuple write that leaves the other half empty, and a tuple write
      // leaves a half empty only when it closes a full page.
      assert (!(close_valid && close_count[COUNT_W-1]) || (tuple_written && written_fill == '0));
      assert (!(tuple_written && written_fill == '0) || (close_valid && close_count[COUNT_W-1]));
      // A close at a tuple write is one of a full page, never of a flushed one.
      assert (!(close_valid && tuple_written) || close_count[COUNT_W-1]);
      // Writes of one partition in consecutive cycles raise its fill by one each.
      assert (!(written_q && tuple_written && close_index == index_q) || written_fill == fill_q + 4'd1);
    end
  end

endmodule

// The pool from its first reset on: the landing epoch moves on by at most one at each edge out of reset, and at
// least every EPOCH_EDGES edges while the drain reads no bank at three edges in a row.
module drain_pool_check
  import sb_pkg::*;
#(
  parameter int EPOCH_EDGES = 8
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          test_mode,
  input logic [PIPES-1:0]              write_want,
  input logic [PIPES-1:0][2:0]         write_bank,
  input logic [PIPES-1:0][7:0]         write_row,
  input logic [PIPES-1:0][TUPLE_W-1:0] write_data,
  input logic [PIPES-1:0]              write_commit,
  input logic [BANKS-1:0]              read_banks,
  input logic [7:0]                    read_row
);

  logic [PIPES-1:0]              write_ready;
  logic [LANES-1:0][TUPLE_W-1:0] pair_data;
  logic [BANKS-1:0]              bank_full;
  logic [1:0]                    epoch;
  logic                          empty;

  sb_pool u_pool (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .write_want (write_want), .write_bank (write_bank),
    .write_row (write_row), .write_data (write_data), .write_commit (write_commit), .write_ready (write_ready),
    .read_banks (read_banks), .read_row (read_row), .pair_data (pair_data), .bank_full (bank_full),
    .epoch (epoch), .empty (empty)
  );

  // STEPS OF THE FORMAL MODEL
  // The clock changes at every step, so that k steps hold k / 2 edges. The epoch then changes only at a step
  // at which the clock rises.
  logic       clk_step_q;
  logic [1:0] epoch_step_q;
  logic [4:0] unused_step_q;

  drain_step u_step (.value ({5'd0, clk, epoch}), .value_before ({unused_step_q, clk_step_q, epoch_step_q}));

  // EDGES
  logic             out_of_reset_q;
  logic [1:0]       epoch_q;
  logic [4:0]       quiet_q;          // edges since the epoch last moved on
  logic [BANKS-1:0] read_q;
  logic [BANKS-1:0] read_before_q;

  always_ff @(posedge clk) begin
    out_of_reset_q <= rst_n;
    epoch_q <= epoch;
    if (!rst_n || epoch != epoch_q)
      quiet_q <= '0;
    else if (quiet_q != '1)
      quiet_q <= quiet_q + 5'd1;
    read_q <= rst_n ? read_banks : '0;
    read_before_q <= rst_n ? read_q : '0;
  end

  logic started = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    checking <= started;
  end

  always @* begin
    assume (clk != clk_step_q);
    if (!checking)
      assume (!rst_n);
    if (checking && rst_n)
      assume ((read_banks & read_q & read_before_q) == '0);
    if (checking) begin
      assert ((clk && !clk_step_q) || epoch == epoch_step_q);
      if (out_of_reset_q)
        assert (epoch == epoch_q || epoch == epoch_q + 2'd1);
      assert (quiet_q <= 5'(EPOCH_EDGES));
    end
  end

  // The older of two buffered writes leaves first, so an old write never waits behind a new one.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @* begin
      if (checking && u_pool.g_bank[bank].u_port.valid_q == 2'b11) begin
        if (u_pool.g_bank[bank].u_port.old_q == 2'b01)
          assert (!u_pool.g_bank[bank].u_port.older_q);
        if (u_pool.g_bank[bank].u_port.old_q == 2'b10)
          assert (u_pool.g_bank[bank].u_port.older_q);
      end
    end
  end

endmodule

// The drain from its first reset on, with any inputs: no bank is read at three edges in a row.
module drain_read_check
  import sb_pkg::*;
(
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

  sb_drain u_drain (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .close_want (close_want), .close_valid (close_valid),
    .close_index (close_index), .close_half (close_half), .close_host (close_host), .close_link (close_link),
    .close_count (close_count), .close_sequence (close_sequence), .tuple_written (tuple_written),
    .written_fill (written_fill), .epoch (epoch), .slot_waiting (slot_waiting), .bank_full (bank_full),
    .read_banks (read_banks), .read_row (read_row), .beat_issue (beat_issue), .beat_rotation (beat_rotation),
    .beat_keep (beat_keep), .beat_last (beat_last), .beat_user (beat_user), .beat_space (beat_space),
    .urgent_held (urgent_held), .oldest_age (oldest_age), .empty (empty)
  );

  // Reads at the last two edges out of reset.
  logic [BANKS-1:0] read_q;
  logic [BANKS-1:0] read_before_q;

  always_ff @(posedge clk) begin
    read_q <= rst_n ? read_banks : '0;
    read_before_q <= rst_n ? read_q : '0;
  end

  // The first two edges are edges of reset.
  logic started = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    checking <= started;
  end

  // A beat reads four neighbouring banks, and the next beat of the page reads the other four.
  function automatic logic whole(input logic [BANKS-1:0] banks);
    return banks == 8'h0F || banks == 8'h1E || banks == 8'h3C || banks == 8'h78 ||
           banks == 8'hF0 || banks == 8'hE1 || banks == 8'hC3 || banks == 8'h87;
  endfunction

  logic [BANKS-1:0] banks;

  assign banks = u_drain.beat_banks_q;

  always @* begin
    if (!checking)
      assume (!rst_n);
    if (checking) begin
      assert (!u_drain.active_q || whole(banks));
      assert (read_q == '0 || whole(read_q));
      assert (read_before_q == '0 || whole(read_before_q));
      assert ((read_q & banks) == '0 || u_drain.beat_q == 2'd0);
      assert ((read_q & read_before_q) == '0 || !u_drain.active_q || u_drain.beat_q == 2'd1);
      if (rst_n)
        assert ((read_banks & read_q & read_before_q) == '0);
    end
  end

endmodule
