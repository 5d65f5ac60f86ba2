// Shifts a flush pattern through every scan chain of the top's netlist and measures the length of each chain.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sb_pkg::*;

  localparam int HEADER_CYCLES = 32;         // zeros ahead of the flush pattern
  localparam int FLUSH_CYCLES = 96;          // flush bits beyond the longest chain
  localparam int MIN_WINDOW = 64;            // fewest bits a measured length rests on
  localparam int MAX_CYCLES = 16384;
  localparam realtime PERIOD = 10ns;

  // PORTS
  logic                    clk = 1'b0;
  logic                    hclk = 1'b0;
  logic                    scan_en = 1'b1;
  logic                    test_mode = 1'b1;
  logic [TOP_CHAINS-1:0]   scan_in = '0;
  logic [TOP_CHAINS-1:0]   scan_out;

  sicklebill dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_tvalid     (1'b0),
    .in_tready     (),
    .in_tdata      ('0),
    .in_tkeep      ('0),
    .in_tlast      (1'b0),
    .eg_tvalid     (),
    .eg_tready     (1'b0),
    .eg_tdata      (),
    .eg_tkeep      (),
    .eg_tlast      (),
    .eg_tuser      (),
    .rf_valid      (1'b0),
    .rf_ready      (),
    .rf_data       ('0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks shift at 100 MHz, with hclk behind clk by +hclk_lag_ns (a quarter period unless given). A bit that
  // crosses between the domains without its lockup latch is then taken on the edge that launched it, which
  // shortens its chain by a cycle. A lag of a quarter period shows this on the way into hclk, three quarters on
  // the way out.
  realtime hclk_lag = PERIOD / 4;

  always #(PERIOD / 2) clk = ~clk;

  always @(clk) begin
    hclk <= #(hclk_lag) clk;
  end

  // PATTERN
  // Zeros, then 0011 repeated. Bit t enters at clock edge t + 1 and leaves a chain of length flops at the falling
  // edge after clock edge t + length, inverted when the length is odd, because every scan flop has only QN.
  int unsigned length [TOP_CHAINS];
  bit          pattern [MAX_CYCLES];
  logic        seen [TOP_CHAINS][MAX_CYCLES + 1];
  int          cycles;

  function automatic bit flush_bit(int t);
    return t < HEADER_CYCLES ? 1'b0 : 1'(((t - HEADER_CYCLES) >> 1) & 1);
  endfunction

  // Whether every bit seen from cycle delay on is the pattern delayed by that many cycles, inverted or not.
  function automatic bit aligned(int chain, int delay, bit invert);
    for (int t = delay; t <= cycles; t++) begin
      if (seen[chain][t] !== (pattern[t - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    real lag_ns;
    int  longest;
    int  shortest;
    int  failures;

    if ($value$plusargs("hclk_lag_ns=%f", lag_ns)) begin
      if (lag_ns < 0.0 || lag_ns * 1ns >= PERIOD) begin
        $display("FAIL scan_shift_top (hclk lag of %0.3f ns outside one period)", lag_ns);
        $fatal(1);
      end
      hclk_lag = lag_ns * 1ns;
    end
    longest = 0;
    shortest = MAX_CYCLES;
    for (int j = 0; j < TOP_CHAINS; j++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", j), length[j]) || length[j] == 0) begin
        $display("FAIL scan_shift_top (no length for chain %0d)", j);
        $fatal(1);
      end
      longest = length[j] > longest ? length[j] : longest;
      shortest = length[j] < shortest ? length[j] : shortest;
    end
    cycles = longest + HEADER_CYCLES + FLUSH_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift_top (chains of %0d flops exceed the bench's %0d cycles)", longest, MAX_CYCLES);
      $fatal(1);
    end
    for (int t = 0; t < cycles; t++) begin
      pattern[t] = flush_bit(t);
    end
    $display("INFO shift period %0.1f ns, hclk %0.3f ns behind clk, %0d cycles", PERIOD / 1ns, hclk_lag / 1ns,
             cycles);

    // SHIFT
    // New inputs are set at each falling edge of clk, after the outputs have been sampled there.
    scan_in = {TOP_CHAINS{pattern[0]}};
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk);
      for (int j = 0; j < TOP_CHAINS; j++) begin
        seen[j][t] = scan_out[j];
      end
      if (t < cycles) begin
        scan_in = {TOP_CHAINS{pattern[t]}};
      end
    end

    // MEASURE
    // The length is the shortest delay at which the output follows the pattern, in either sense, to the end of the
    // run. It must equal the flop count, and the output must be inverted exactly when that count is odd. A chain
    // still unknown from the start, or one that never follows the pattern, gives no length.
    failures = 0;
    for (int j = 0; j < TOP_CHAINS; j++) begin
      int measured;
      bit inverted;
      bit expect_inverted;
      measured = 0;
      inverted = 1'b0;
      expect_inverted = length[j] % 2;
      for (int delay = 1; delay <= cycles - MIN_WINDOW && measured == 0; delay++) begin
        if (aligned(j, delay, expect_inverted)) begin
          measured = delay;
          inverted = expect_inverted;
        end else if (aligned(j, delay, !expect_inverted)) begin
          measured = delay;
          inverted = !expect_inverted;
        end
      end
      if (measured == 0) begin
        int unknown;
        unknown = 0;
        for (int t = length[j]; t <= cycles; t++) begin
          unknown += $isunknown(seen[j][t]);
        end
        $display("INFO chain %0d: %0d flops expected, pattern not seen (%0d unknown bits after cycle %0d)", j,
                 length[j], unknown, length[j]);
        failures++;
      end else if (measured == int'(length[j]) && inverted == expect_inverted) begin
        $display("INFO chain %0d: %0d flops expected, %0d measured, %0d bits out as shifted in%s", j, length[j],
                 measured, cycles - measured + 1, inverted ? ", inverted" : "");
      end else begin
        $display("INFO chain %0d: %0d flops expected (output %s), %0d measured (output %s)", j, length[j],
                 expect_inverted ? "inverted" : "true", measured, inverted ? "inverted" : "true");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS scan_shift_top (%0d chains of %0d to %0d flops)", TOP_CHAINS, shortest, longest);
    end else begin
      $display("FAIL scan_shift_top (%0d of %0d chains broken)", failures, TOP_CHAINS);
      $fatal(1, "scan chains broken");
    end
    $finish;
  end

endmodule
