// Miter of a tail pipe against a copy whose tail table reads on every cycle.
module tail_read_miter
  import sb_pkg::*;
(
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

  // OUTPUTS OF BOTH COPIES
  logic                   head_release [2];
  logic                   pop_need [2];
  logic                   pop_take [2];
  logic                   write_want [2];
  logic [2:0]             write_bank [2];
  logic [7:0]             write_row [2];
  logic [TUPLE_W-1:0]     write_data [2];
  logic                   write_commit [2];
  logic                   close_want [2];
  logic                   close_valid [2];
  logic [INDEX_W-1:0]     close_index [2];
  logic                   close_half [2];
  logic [HOST_PAGE_W-1:0] close_host [2];
  logic [HOST_PAGE_W-1:0] close_link [2];
  logic [COUNT_W-1:0]     close_count [2];
  logic [SEQ_W-1:0]       close_sequence [2];
  logic                   tuple_written [2];
  logic [FILL_W-1:0]      written_fill [2];
  logic                   idle [2];
  logic                   fill_empty [2];

`define TAIL_READ_PORTS(n) \
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .tile_ready (tile_ready), .sweep_valid (sweep_valid), \
    .sweep_index (sweep_index), .head_valid (head_valid), .head_flush (head_flush), \
    .head_has_tuple (head_has_tuple), .head_index (head_index), .head_tuple (head_tuple), \
    .head_release (head_release[n]), .pop_need (pop_need[n]), .pop_take (pop_take[n]), .pop_ready (pop_ready), \
    .pop_word (pop_word), .write_want (write_want[n]), .write_bank (write_bank[n]), .write_row (write_row[n]), \
    .write_data (write_data[n]), .write_commit (write_commit[n]), .write_ready (write_ready), \
    .slot_waiting (slot_waiting), .close_want (close_want[n]), .close_valid (close_valid[n]), \
    .close_index (close_index[n]), .close_half (close_half[n]), .close_host (close_host[n]), \
    .close_link (close_link[n]), .close_count (close_count[n]), .close_sequence (close_sequence[n]), \
    .tuple_written (tuple_written[n]), .written_fill (written_fill[n]), .idle (idle[n]), \
    .fill_empty (fill_empty[n])

  sb_tail_pipe #(.PIPE(1'b0)) u_design (`TAIL_READ_PORTS(0));
  sb_tail_pipe_mutant #(.PIPE(1'b0)) u_mutant (`TAIL_READ_PORTS(1));

  // COMMON START
  // Both copies start from one state, whatever it is.
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (u_design.walk_active_q == u_mutant.walk_active_q);
      assume (u_design.walk_index_q == u_mutant.walk_index_q);
      assume (u_design.update_tuple_q == u_mutant.update_tuple_q);
      assume (u_design.update_walk_q == u_mutant.update_walk_q);
      assume (u_design.use_hold_q == u_mutant.use_hold_q);
      assume (u_design.update_index_q == u_mutant.update_index_q);
      assume (u_design.update_data_q == u_mutant.update_data_q);
      assume (u_design.hold_q == u_mutant.hold_q);
      assume (u_design.fill_flags_q == u_mutant.fill_flags_q);
      assume (u_design.u_table.u_ram.rdata_out == u_mutant.u_table.u_ram.rdata_out);
      assume (u_design.u_data_gate.u_cell.enable_latched == u_mutant.u_data_gate.u_cell.enable_latched);
      assume (u_design.u_hold_gate.u_cell.enable_latched == u_mutant.u_hold_gate.u_cell.enable_latched);
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_word
    always @* begin
      if (!started)
        assume (u_design.u_table.u_ram.mem[word] == u_mutant.u_table.u_ram.mem[word]);
      assert (u_design.u_table.u_ram.mem[word] == u_mutant.u_table.u_ram.mem[word]);
    end
  end

  // STATE
  // Only the read register and the held entry may differ, and only while the pipe does not use them.
  always @* begin
    assert (u_design.walk_active_q == u_mutant.walk_active_q);
    assert (u_design.walk_index_q == u_mutant.walk_index_q);
    assert (u_design.update_tuple_q == u_mutant.update_tuple_q);
    assert (u_design.update_walk_q == u_mutant.update_walk_q);
    assert (u_design.use_hold_q == u_mutant.use_hold_q);
    assert (u_design.update_index_q == u_mutant.update_index_q);
    assert (u_design.update_data_q == u_mutant.update_data_q);
    assert (u_design.fill_flags_q == u_mutant.fill_flags_q);
    assert (u_design.u_data_gate.u_cell.enable_latched == u_mutant.u_data_gate.u_cell.enable_latched);
    assert (u_design.u_hold_gate.u_cell.enable_latched == u_mutant.u_hold_gate.u_cell.enable_latched);
    if (u_design.use_hold_q)
      assert (u_design.hold_q == u_mutant.hold_q);
    if (u_design.update_valid && !u_design.use_hold_q)
      assert (u_design.u_table.u_ram.rdata_out == u_mutant.u_table.u_ram.rdata_out);
  end

  // OUTPUTS
  // Strobes always, and each field while the strobe that its user samples it with is high. The drain also matches
  // close_index against its slots on tuple_written, so that field is held equal always.
  always @* begin
    assert (head_release[0] == head_release[1]);
    assert (close_index[0] == close_index[1]);
    assert (pop_need[0] == pop_need[1]);
    assert (pop_take[0] == pop_take[1]);
    assert (write_want[0] == write_want[1]);
    assert (write_commit[0] == write_commit[1]);
    assert (close_want[0] == close_want[1]);
    assert (close_valid[0] == close_valid[1]);
    assert (tuple_written[0] == tuple_written[1]);
    assert (idle[0] == idle[1]);
    assert (fill_empty[0] == fill_empty[1]);
    if (write_want[0]) begin
      assert (write_bank[0] == write_bank[1]);
      assert (write_row[0] == write_row[1]);
      assert (write_data[0] == write_data[1]);
    end
    if (close_want[0]) begin
      assert (close_half[0] == close_half[1]);
      assert (close_host[0] == close_host[1]);
      assert (close_link[0] == close_link[1]);
      assert (close_count[0] == close_count[1]);
      assert (close_sequence[0] == close_sequence[1]);
    end
    if (tuple_written[0])
      assert (written_fill[0] == written_fill[1]);
  end

endmodule
