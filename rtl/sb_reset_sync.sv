// Reset synchroniser with asynchronous assertion and synchronous release.
module sb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // STAGES
  // These are the only flops of the design with an asynchronous clear, and they stay outside the scan chains.
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // TEST BYPASS
  // In test mode a released reset_in_n raises the output at once, and the stages' clear asserts it as in
  // functional mode. The bypass is an OR with the gated raw reset, because synthesis built a multiplexer here with
  // a consensus term through which the raw reset reached the core beside the stages while test_mode was 0.
  assign reset_out_n = stage_second | (test_mode & reset_in_n);

endmodule
