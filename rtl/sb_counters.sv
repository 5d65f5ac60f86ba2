// Core-clock side of the register block, with the control synchronisers, event counters and snapshot capture.
module sb_counters
  import sb_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_mode,

  // from the fabric clock domain
  input  logic                              enable_fabric,
  input  logic                              flush_toggle_fabric,
  input  logic                              snapshot_toggle_fabric,
  input  logic                              hresetn,

  // control for the core
  output logic                              enable,
  output logic                              flush_request,

  // the fabric reset as the core sees it, back to the fabric clock
  output logic                              fabric_reset,

  // events
  input  logic [2:0]                        accepted_tuples,
  input  logic                              page_sent,
  input  logic                              stalled,
  input  logic                              word_accepted,
  input  logic [TILES-1:0][FREE_SLOTS_W-1:0] free_slots,

  // snapshot, held for the fabric clock
  output logic                              snapshot_ack_toggle,
  output logic [63:0]                       snapshot_tuples_in,
  output logic [63:0]                       snapshot_pages_out,
  output logic [63:0]                       snapshot_stall_cycles,
  output logic [63:0]                       snapshot_refill_words,
  output logic [TILES-1:0][FREE_SLOTS_W-1:0] snapshot_level
);

  // SYNCHRONISERS
  // hresetn falls before the hclk edge that clears the toggles, but two synchronisers may resolve a cycle apart.
  // The toggles therefore cross through one stage more than hresetn, so that the core sees the reset no later than
  // a toggle cleared by it. Enable keeps the toggles' depth, so that a flush written after enable cleared is
  // never injected ahead of a beat accepted under the old enable.
  localparam int REQUEST_STAGES = 3;

  logic flush_toggle;
  logic snapshot_toggle;
  logic fabric_reset_n;

  sb_sync #(.WIDTH(1), .STAGES(REQUEST_STAGES)) u_sync_enable (
    .clk      (clk),
    .data_in  (enable_fabric),
    .data_out (enable)
  );

  sb_sync #(.WIDTH(1), .STAGES(REQUEST_STAGES)) u_sync_flush (
    .clk      (clk),
    .data_in  (flush_toggle_fabric),
    .data_out (flush_toggle)
  );

  sb_sync #(.WIDTH(1), .STAGES(REQUEST_STAGES)) u_sync_snapshot (
    .clk      (clk),
    .data_in  (snapshot_toggle_fabric),
    .data_out (snapshot_toggle)
  );

  sb_sync #(.WIDTH(1)) u_sync_fabric_reset (
    .clk      (clk),
    .data_in  (hresetn),
    .data_out (fabric_reset_n)
  );

  assign fabric_reset = ~fabric_reset_n;

  // REQUESTS
  // A fabric reset clears the toggles at their source. Toggle changes seen during either reset are absorbed.
  logic flush_seen_q;
  logic snapshot_seen_q;
  logic absorb;
  logic capture;

  assign absorb = reset | fabric_reset;
  assign capture = ~absorb & (snapshot_toggle != snapshot_seen_q);

  always_ff @(posedge clk) begin
    flush_seen_q <= flush_toggle;
    snapshot_seen_q <= snapshot_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
      snapshot_ack_toggle <= 1'b0;
    end else begin
      flush_request <= ~fabric_reset & (flush_toggle != flush_seen_q);
      if (capture) begin
        snapshot_ack_toggle <= ~snapshot_ack_toggle;
      end
    end
  end

  // EVENT COUNTERS
  logic [63:0] tuples_in_q;
  logic [63:0] pages_out_q;
  logic [63:0] stall_cycles_q;
  logic [63:0] refill_words_q;

  sb_event_counter #(
    .STEP_W (3)
  ) u_tuples_in (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .step      (accepted_tuples),
    .count     (tuples_in_q)
  );

  sb_event_counter #(
    .STEP_W (1)
  ) u_pages_out (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .step      (page_sent),
    .count     (pages_out_q)
  );

  sb_event_counter #(
    .STEP_W (1)
  ) u_stall_cycles (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .step      (stalled),
    .count     (stall_cycles_q)
  );

  sb_event_counter #(
    .STEP_W (1)
  ) u_refill_words (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .step      (word_accepted),
    .count     (refill_words_q)
  );

  // SNAPSHOT
  // The copy and the acknowledge toggle change on the same edge. The fabric side reads the copy only after
  // the toggle has passed its synchroniser, and by then the copy is stable.
  logic snapshot_clock;

  sb_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_tuples_in <= tuples_in_q;
    snapshot_pages_out <= pages_out_q;
    snapshot_stall_cycles <= stall_cycles_q;
    snapshot_refill_words <= refill_words_q;
    for (int tile = 0; tile < TILES; tile++) begin
      snapshot_level[tile] <= FREE_SLOTS_W'(FREE_DEPTH) - free_slots[tile];
    end
  end

endmodule
