// Multi-flop synchroniser for signals entering a clock domain.
module sb_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // STAGES
  // The first stage may go metastable, so it feeds the next stage and nothing else.
  logic [WIDTH-1:0]             stage_first;
  logic [STAGES-2:0][WIDTH-1:0] stage_later;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_later[0] <= stage_first;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      stage_later[stage] <= stage_later[stage-1];
    end
  end

  assign data_out = stage_later[STAGES-2];

endmodule
