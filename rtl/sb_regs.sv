// Register block on the fabric clock, with the fabric side of the snapshot handshake.
module sb_regs
  import sb_pkg::*;
(
  input  logic                              hclk,
  input  logic                              hresetn,
  input  logic                              test_mode,

  // AHB-Lite
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,

  // control toward the core clock
  output logic                              enable_fabric,
  output logic                              flush_toggle_fabric,
  output logic                              snapshot_toggle_fabric,

  // status and snapshot from the core clock
  input  logic                              fabric_reset,
  input  logic                              core_in_reset,
  input  logic                              core_ready,
  input  logic                              empty,
  input  logic                              snapshot_ack_toggle,
  input  logic [63:0]                       snapshot_tuples_in,
  input  logic [63:0]                       snapshot_pages_out,
  input  logic [63:0]                       snapshot_stall_cycles,
  input  logic [63:0]                       snapshot_refill_words,
  input  logic [TILES-1:0][FREE_SLOTS_W-1:0] snapshot_level
);

  // WORD ADDRESSES
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CTRL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] FREE_LEVEL_ADDRESS = 10'h004;
  localparam logic [9:0] TUPLES_IN_ADDRESS = 10'h008;
  localparam logic [9:0] PAGES_OUT_ADDRESS = 10'h00A;
  localparam logic [9:0] STALL_CYCLES_ADDRESS = 10'h00C;
  localparam logic [9:0] REFILL_WORDS_ADDRESS = 10'h00E;

  // control bits
  localparam int ENABLE_BIT = 0;
  localparam int FLUSH_BIT = 1;
  localparam int SNAPSHOT_BIT = 2;

  // BUS
  logic        write_strobe;
  logic [9:0]  word_address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  sb_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .write_strobe  (write_strobe),
    .word_address  (word_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // SYNCHRONISERS
  logic core_in_reset_sync;
  logic core_ready_sync;
  logic empty_sync;
  logic ack_sync;
  logic core_fabric_reset_sync;

  sb_sync #(.WIDTH(1)) u_sync_core_in_reset (
    .clk      (hclk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  sb_sync #(.WIDTH(1)) u_sync_core_ready (
    .clk      (hclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  sb_sync #(.WIDTH(1)) u_sync_empty (
    .clk      (hclk),
    .data_in  (empty),
    .data_out (empty_sync)
  );

  sb_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (hclk),
    .data_in  (snapshot_ack_toggle),
    .data_out (ack_sync)
  );

  // One stage more than the acknowledge, so that an acknowledge sent before the core saw a fabric reset lands
  // here before the end of that reset does.
  sb_sync #(.WIDTH(1), .STAGES(3)) u_sync_core_fabric_reset (
    .clk      (hclk),
    .data_in  (fabric_reset),
    .data_out (core_fabric_reset_sync)
  );

  // CORE OUT OF THE FABRIC RESET
  // The core's acknowledge toggle survives a fabric reset. After each fabric reset, no snapshot request is sent
  // until the core has been seen in that reset and out of it again, and an acknowledge that lands meanwhile
  // belongs to a request from before the reset and is dropped.
  logic core_reset_seen_q;
  logic core_settled_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen_q <= 1'b0;
      core_settled_q <= 1'b0;
    end else begin
      if (core_fabric_reset_sync) begin
        core_reset_seen_q <= 1'b1;
      end
      if (core_reset_seen_q && !core_fabric_reset_sync) begin
        core_settled_q <= 1'b1;
      end
    end
  end

  // CONTROL
  logic ctrl_write;
  logic snapshot_busy;
  logic snapshot_request;
  logic snapshot_send;
  logic request_sent_q;
  logic ack_seen;
  logic ack_edge;
  logic ack_taken;
  logic copy_load;
  logic copy_clear;

  assign ctrl_write = write_strobe & (word_address == CTRL_ADDRESS);
  assign ack_edge = ack_sync ^ ack_seen;

  // A request is taken while none is pending and sent once the core is out of the last fabric reset.
  assign snapshot_request = ctrl_write & write_data[SNAPSHOT_BIT] & ~snapshot_busy;
  assign snapshot_send = (snapshot_request | (snapshot_busy & ~request_sent_q)) & core_settled_q;

  // A core reset aborts a pending snapshot; an acknowledge with no request sent is ignored.
  assign ack_taken = ack_edge & request_sent_q;
  assign copy_clear = ~hresetn | core_in_reset_sync;
  assign copy_load = ~copy_clear & ack_taken;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_fabric <= 1'b0;
      flush_toggle_fabric <= 1'b0;
      snapshot_toggle_fabric <= 1'b0;
      snapshot_busy <= 1'b0;
      request_sent_q <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable_fabric <= write_data[ENABLE_BIT];
      end
      if (ctrl_write && write_data[FLUSH_BIT]) begin
        flush_toggle_fabric <= ~flush_toggle_fabric;
      end
      if (core_in_reset_sync || ack_taken) begin
        snapshot_busy <= 1'b0;
        request_sent_q <= 1'b0;
      end else begin
        if (snapshot_request) begin
          snapshot_busy <= 1'b1;
        end
        if (snapshot_send) begin
          snapshot_toggle_fabric <= ~snapshot_toggle_fabric;
          request_sent_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    ack_seen <= ack_sync;
  end

  // SNAPSHOT COPY
  logic                               copy_clock;
  logic [63:0]                        copy_tuples_in;
  logic [63:0]                        copy_pages_out;
  logic [63:0]                        copy_stall_cycles;
  logic [63:0]                        copy_refill_words;
  logic [TILES-1:0][FREE_SLOTS_W-1:0] copy_level;

  sb_clock_gate u_copy_gate (
    .clk       (hclk),
    .enable    (copy_load | copy_clear),
    .test_mode (test_mode),
    .gated_clk (copy_clock)
  );

  // The core-side registers are stable here: they were written before the acknowledge toggle crossed.
  always_ff @(posedge copy_clock) begin
    if (copy_clear) begin
      copy_tuples_in <= '0;
      copy_pages_out <= '0;
      copy_stall_cycles <= '0;
      copy_refill_words <= '0;
      copy_level <= '0;
    end else begin
      copy_tuples_in <= snapshot_tuples_in;
      copy_pages_out <= snapshot_pages_out;
      copy_stall_cycles <= snapshot_stall_cycles;
      copy_refill_words <= snapshot_refill_words;
      copy_level <= snapshot_level;
    end
  end

  // READ
  logic [31:0] status_word;
  logic [31:0] snapshot_word;

  assign status_word = {28'd0, core_in_reset_sync, snapshot_busy, empty_sync, core_ready_sync};

  always_comb begin
    snapshot_word = 32'd0;
    case (word_address)
      FREE_LEVEL_ADDRESS + 10'd0: snapshot_word = {7'd0, copy_level[1], 7'd0, copy_level[0]};
      FREE_LEVEL_ADDRESS + 10'd1: snapshot_word = {7'd0, copy_level[3], 7'd0, copy_level[2]};
      FREE_LEVEL_ADDRESS + 10'd2: snapshot_word = {7'd0, copy_level[5], 7'd0, copy_level[4]};
      FREE_LEVEL_ADDRESS + 10'd3: snapshot_word = {7'd0, copy_level[7], 7'd0, copy_level[6]};
      TUPLES_IN_ADDRESS: snapshot_word = copy_tuples_in[31:0];
      TUPLES_IN_ADDRESS + 10'd1: snapshot_word = copy_tuples_in[63:32];
      PAGES_OUT_ADDRESS: snapshot_word = copy_pages_out[31:0];
      PAGES_OUT_ADDRESS + 10'd1: snapshot_word = copy_pages_out[63:32];
      STALL_CYCLES_ADDRESS: snapshot_word = copy_stall_cycles[31:0];
      STALL_CYCLES_ADDRESS + 10'd1: snapshot_word = copy_stall_cycles[63:32];
      REFILL_WORDS_ADDRESS: snapshot_word = copy_refill_words[31:0];
      REFILL_WORDS_ADDRESS + 10'd1: snapshot_word = copy_refill_words[63:32];
      default: snapshot_word = 32'd0;
    endcase
  end

  always_comb begin
    case (word_address)
      ID_ADDRESS: read_data = BLOCK_ID;
      CTRL_ADDRESS: read_data = {31'd0, enable_fabric};
      STATUS_ADDRESS: read_data = status_word;
      default: read_data = core_in_reset_sync ? 32'd0 : snapshot_word;
    endcase
  end

endmodule
