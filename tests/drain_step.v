// Values at the formal model's previous step, for checks that change the clock at every step.
module drain_step (
  input  wire [7:0] value,
  output reg  [7:0] value_before
);

  always @($global_clock)
    value_before <= value;

endmodule
