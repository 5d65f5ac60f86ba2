// Behavioural stand-in for the library's flip-flop with asynchronous set and reset, for netlist simulation only.
module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  // The output switches 20 ps after the clock, as in the scan cell models.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= #0.02 ~D;
    end
  end

endmodule
