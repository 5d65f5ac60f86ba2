module request_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sb_pkg::*;

  // SETTINGS
  localparam int ROUNDS = 240;
  localparam int ROUND_CYCLES = 40;         // hclk cycles, 80 ps of clk phase from one round to the next
  localparam int RESET_CYCLE = 14;          // hclk edge of the round that clears the toggles
  localparam int RESET_LOW_CYCLES = 3;
  localparam int CHECK_CYCLE = 12;          // real requests are judged here, before the reset
  localparam int PHASE_BINS = 8;
  localparam int PHASE_BIN_MINIMUM = 10;    // resets in every eighth of the clk period
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND WIRES
  localparam real CLK_PERIOD_NS = 0.888;
  localparam real CLK_START_NS = 0.003;
  localparam real CLK_FIRST_EDGE_NS = CLK_START_NS + CLK_PERIOD_NS / 2.0;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HRESETN_WIRE_NS = 0.150;
  localparam real TOGGLE_WIRE_NS = 0.030;
  localparam real RESET_LEAD_NS = 0.020;    // hresetn falls this long before the clearing edge

  // CONTROL BITS
  localparam logic [2:0] CTRL_ENABLE = 3'b001;
  localparam logic [2:0] CTRL_FLUSH = 3'b010;
  localparam logic [2:0] CTRL_SNAPSHOT = 3'b100;

  // CLOCKS
  // The rising clk edges lie 7 ps off the 8 ps grid on which hclk edges and the wires' arrivals land, so that no
  // clk edge coincides with either.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(CLK_START_NS);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // FABRIC SIDE
  // Flops on hclk, cleared while hresetn is low, as in the register block. The bench changes the write strobe and
  // data at the falling edge.
  logic       hresetn = 1'b0;
  logic       ctrl_write = 1'b0;
  logic [2:0] ctrl_data = '0;
  logic       enable_fabric;
  logic       flush_toggle_fabric;
  logic       snapshot_toggle_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_fabric <= 1'b0;
      flush_toggle_fabric <= 1'b0;
      snapshot_toggle_fabric <= 1'b0;
    end else if (ctrl_write) begin
      enable_fabric <= ctrl_data[0];
      if (ctrl_data[1]) begin
        flush_toggle_fabric <= ~flush_toggle_fabric;
      end
      if (ctrl_data[2]) begin
        snapshot_toggle_fabric <= ~snapshot_toggle_fabric;
      end
    end
  end

  // hresetn reaches the core's synchroniser later than the toggles do.
  logic hresetn_core;
  logic enable_core;
  logic flush_toggle_core;
  logic snapshot_toggle_core;

  assign #(HRESETN_WIRE_NS) hresetn_core = hresetn;
  assign #(TOGGLE_WIRE_NS) enable_core = enable_fabric;
  assign #(TOGGLE_WIRE_NS) flush_toggle_core = flush_toggle_fabric;
  assign #(TOGGLE_WIRE_NS) snapshot_toggle_core = snapshot_toggle_fabric;

  // DESIGN
  logic                              core_reset = 1'b1;
  logic                              enable;
  logic                              flush_request;
  logic                              snapshot_ack_toggle;
  logic [63:0]                       snapshot_tuples_in;
  logic [63:0]                       snapshot_pages_out;
  logic [63:0]                       snapshot_stall_cycles;
  logic [63:0]                       snapshot_refill_words;
  logic [TILES-1:0][FREE_SLOTS_W-1:0] snapshot_level;
  logic [TILES-1:0][FREE_SLOTS_W-1:0] free_slots = '0;

  // The tuple counter steps every cycle, so that each capture loads a new value.
  sb_counters dut (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_mode              (1'b0),
    .enable_fabric          (enable_core),
    .flush_toggle_fabric    (flush_toggle_core),
    .snapshot_toggle_fabric (snapshot_toggle_core),
    .hresetn                (hresetn_core),
    .enable                 (enable),
    .flush_request          (flush_request),
    .accepted_tuples        (3'd1),
    .page_sent              (1'b0),
    .stalled                (1'b0),
    .word_accepted          (1'b0),
    .free_slots             (free_slots),
    .snapshot_ack_toggle    (snapshot_ack_toggle),
    .snapshot_tuples_in     (snapshot_tuples_in),
    .snapshot_pages_out     (snapshot_pages_out),
    .snapshot_stall_cycles  (snapshot_stall_cycles),
    .snapshot_refill_words  (snapshot_refill_words),
    .snapshot_level         (snapshot_level)
  );

  // EVENT COUNTS
  // Sampled at each clk edge, so flush_request counts the cycles in which it was high.
  int          flush_cycles = 0;
  int          acknowledges = 0;
  int          captures = 0;
  logic        ack_before = 1'b0;
  logic [63:0] copy_before = 'x;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (flush_request !== 1'b0) begin
        flush_cycles++;
      end
      if (snapshot_ack_toggle !== ack_before) begin
        acknowledges++;
      end
      if (snapshot_tuples_in !== copy_before) begin
        captures++;
      end
    end
    ack_before = snapshot_ack_toggle;
    copy_before = snapshot_tuples_in;
  end

  // ERRORS
  int errors = 0;
  int reported = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("%s", message);
    end
  endfunction

  // FABRIC ACCESS
  task automatic write_ctrl(logic [2:0] data);
    @(negedge hclk);
    ctrl_write = 1'b1;
    ctrl_data = data;
    @(negedge hclk);
    ctrl_write = 1'b0;
  endtask

  // Waits for a rising hclk edge of the round, counted from the edge at round_start_ns.
  task automatic wait_edge(int cycle, real round_start_ns);
    while ($realtime < round_start_ns + HCLK_PERIOD_NS * (cycle - 0.25)) begin
      @(posedge hclk);
    end
  endtask

  // SEQUENCE
  int racing_resets = 0;
  int flush_resets = 0;
  int acknowledge_resets = 0;
  int capture_resets = 0;
  int requests = 0;
  int phase_count [PHASE_BINS];

  initial begin
    real round_start_ns;
    int flush_start;
    int acknowledge_start;
    int capture_start;
    int phase_ps;
    real edge_ns;
    string counts;

    $timeformat(-9, 3, " ns", 12);
    foreach (phase_count[bin]) begin
      phase_count[bin] = 0;
    end

    // Both resets from time 0
    repeat (10) @(posedge hclk);
    @(negedge clk);
    core_reset = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    for (int round = 0; round < ROUNDS; round++) begin
      round_start_ns = $realtime;

      // A flush and a snapshot, each of which must give exactly one pulse, acknowledge and capture
      flush_start = flush_cycles;
      acknowledge_start = acknowledges;
      capture_start = captures;
      write_ctrl(CTRL_ENABLE | CTRL_FLUSH);
      write_ctrl(CTRL_ENABLE | CTRL_SNAPSHOT);
      requests += 2;
      wait_edge(CHECK_CYCLE, round_start_ns);
      if (flush_cycles - flush_start != 1 || acknowledges - acknowledge_start != 1 || captures - capture_start != 1) begin
        fail($sformatf("round %0d: a flush and a snapshot request gave %0d flush_request cycles, %0d acknowledge changes and %0d captures",
                       round, flush_cycles - flush_start, acknowledges - acknowledge_start, captures - capture_start));
      end
      if (flush_toggle_fabric !== 1'b1 || snapshot_toggle_fabric !== 1'b1) begin
        fail($sformatf("round %0d: toggles %b and %b before the fabric reset, both must be 1", round, flush_toggle_fabric,
                       snapshot_toggle_fabric));
      end

      // hresetn falls just before the edge that clears both toggles.
      flush_start = flush_cycles;
      acknowledge_start = acknowledges;
      capture_start = captures;
      wait_edge(RESET_CYCLE - 1, round_start_ns);
      #(HCLK_PERIOD_NS - RESET_LEAD_NS);
      hresetn = 1'b0;
      edge_ns = $realtime + RESET_LEAD_NS;
      phase_ps = int'((edge_ns - CLK_FIRST_EDGE_NS) * 1000.0) % int'(CLK_PERIOD_NS * 1000.0);
      phase_count[phase_ps * PHASE_BINS / int'(CLK_PERIOD_NS * 1000.0)]++;
      wait_edge(RESET_CYCLE + RESET_LOW_CYCLES, round_start_ns);
      @(negedge hclk);
      hresetn = 1'b1;
      wait_edge(ROUND_CYCLES, round_start_ns);

      if (flush_cycles != flush_start || acknowledges != acknowledge_start || captures != capture_start) begin
        racing_resets++;
        flush_resets += int'(flush_cycles != flush_start);
        acknowledge_resets += int'(acknowledges != acknowledge_start);
        capture_resets += int'(captures != capture_start);
        if (racing_resets <= REPORT_LIMIT) begin
          $display("%t INFO fabric reset clearing the toggles %0d ps after a clk edge gave %0d flush_request cycles, %0d acknowledge changes and %0d captures",
                   edge_ns, phase_ps, flush_cycles - flush_start, acknowledges - acknowledge_start, captures - capture_start);
        end
      end
    end

    // The clearing edges must cover the whole clk period.
    counts = "";
    foreach (phase_count[bin]) begin
      counts = {counts, $sformatf(" %0d", phase_count[bin])};
      if (phase_count[bin] < PHASE_BIN_MINIMUM) begin
        fail($sformatf("only %0d fabric resets in eighth %0d of the clk period", phase_count[bin], bin));
      end
    end
    $display("INFO fabric resets in each eighth of the clk period:%s", counts);
    $display("INFO %0d requests, %0d fabric resets, %0d raised flush_request, %0d an acknowledge, %0d a capture", requests,
             ROUNDS, flush_resets, acknowledge_resets, capture_resets);
    if (racing_resets != 0) begin
      $error("%0d fabric resets made a flush or snapshot request", racing_resets);
    end
    $display("%s request_race (%0d of %0d fabric resets made a request, %0d errors in %0d real requests and phases)",
             racing_resets == 0 && errors == 0 ? "PASS" : "FAIL", racing_resets, ROUNDS, errors, requests);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HCLK_PERIOD_NS * ROUND_CYCLES * (ROUNDS + 2) + 500.0);
    $display("FAIL request_race (watchdog)");
    $finish;
  end

endmodule
