// Ingest skid buffer with registered ready and register-flush marker injection.
module sb_ingest
  import sb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              core_reset,
  input  logic              test_mode,

  // ingest port
  input  logic              in_tvalid,
  output logic              in_tready,
  input  logic [BEAT_W-1:0] in_tdata,
  input  logic [KEEP_W-1:0] in_tkeep,
  input  logic              in_tlast,

  // control
  input  logic              enable,
  input  logic              tiles_ready,
  input  logic              flush_request,

  // to the hash stage
  output logic              out_valid,
  input  logic              out_ready,
  output logic [BEAT_W-1:0] out_tuple,
  output logic [LANES-1:0]  out_lanes,
  output logic              out_flush,

  // status and events
  output logic              idle,
  output logic [2:0]        accepted_tuples,
  output logic              stalled
);

  localparam int LANE_KEEP_W = TUPLE_W / 8;

  // PORT DECODE
  logic [LANES-1:0] port_lanes;
  logic             ready_q;
  logic             inject_q;
  logic             port_accept;
  logic             accept;
  logic [LANES-1:0] entry_lanes;
  logic             entry_flush;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_lanes[lane] = &in_tkeep[lane*LANE_KEEP_W +: LANE_KEEP_W];
    end
  end

  // Enable closes the port straight from its synchroniser, so that ingest closes within four edges of the write
  // although enable crosses through three stages.
  assign in_tready = ready_q & enable & ~core_reset;
  assign port_accept = in_tvalid & in_tready;

  // The marker beat takes the place of an input beat, so ready is low in the cycle it is injected.
  assign accept = port_accept | inject_q;
  assign entry_lanes = inject_q ? {LANES{1'b0}} : port_lanes;
  assign entry_flush = inject_q | in_tlast;

  // SKID CONTROL
  logic head_valid;
  logic spare_valid;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign pop = head_valid & out_ready;
  assign head_load = (~head_valid | pop) & (spare_valid | accept);
  assign spare_load = accept & head_valid & ~pop;
  assign head_valid_next = (head_valid & ~pop) | spare_valid | accept;
  assign spare_valid_next = (spare_valid & ~pop) | spare_load;

  // FLUSH INJECTION
  logic flush_pending_q;
  logic flush_pending_next;
  logic inject_next;
  logic ready_next;

  assign flush_pending_next = (flush_pending_q & ~inject_q) | flush_request;
  assign inject_next = flush_pending_next & ~spare_valid_next & tiles_ready;
  assign ready_next = ~spare_valid_next & enable & tiles_ready & ~inject_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
      inject_q <= 1'b0;
      flush_pending_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= ready_next;
      inject_q <= inject_next;
      flush_pending_q <= flush_pending_next;
    end
  end

  // ENTRIES
  logic              head_clock;
  logic              spare_clock;
  logic [BEAT_W-1:0] head_tuple;
  logic [LANES-1:0]  head_lanes;
  logic              head_flush;
  logic [BEAT_W-1:0] spare_tuple;
  logic [LANES-1:0]  spare_lanes;
  logic              spare_flush;

  sb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  sb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_tuple <= spare_tuple;
      head_lanes <= spare_lanes;
      head_flush <= spare_flush;
    end else begin
      head_tuple <= in_tdata;
      head_lanes <= entry_lanes;
      head_flush <= entry_flush;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_tuple <= in_tdata;
    spare_lanes <= entry_lanes;
    spare_flush <= entry_flush;
  end

  assign out_valid = head_valid;
  assign out_tuple = head_tuple;
  assign out_lanes = head_lanes;
  assign out_flush = head_flush;

  // STATUS AND EVENTS
  // The accepted lanes are registered at the port and counted behind the register, which keeps the adders off
  // the input paths. The counters see the count in the cycle after the beat.
  logic [LANES-1:0] accepted_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_lanes <= '0;
      stalled <= 1'b0;
    end else begin
      accepted_lanes <= port_accept ? port_lanes : '0;
      stalled <= in_tvalid & ~in_tready;
    end
  end

  always_comb begin
    accepted_tuples = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_tuples = accepted_tuples + {2'b00, accepted_lanes[lane]};
    end
  end

  assign idle = ~head_valid & ~spare_valid & ~flush_pending_q & ~inject_q;

endmodule
