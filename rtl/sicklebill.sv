// Top level of the partitioner, with the spine units on both clocks and the eight tiles.
module sicklebill
  import sb_pkg::*;
(
  // core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // ingest
  input  logic                in_tvalid,
  output logic                in_tready,
  input  logic [BEAT_W-1:0]   in_tdata,
  input  logic [KEEP_W-1:0]   in_tkeep,
  input  logic                in_tlast,

  // egress
  output logic                eg_tvalid,
  input  logic                eg_tready,
  output logic [BEAT_W-1:0]   eg_tdata,
  output logic [KEEP_W-1:0]   eg_tkeep,
  output logic                eg_tlast,
  output logic [EG_USER_W-1:0] eg_tuser,

  // refill
  input  logic                rf_valid,
  output logic                rf_ready,
  input  logic [HOST_PAGE_W-1:0] rf_data,

  // fabric clock and reset
  input  logic                hclk,
  input  logic                hresetn,

  // AHB-Lite slave
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  // scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int TILE_W = PART_W - LOCAL_PART_W;
  localparam int BEAT_NUMBER_W = $clog2(PAGE_BEATS);

  // CORE RESET
  logic             core_reset;
  logic             reset_base;
  logic [ROWS-1:0]  reset_row;
  logic [TILES-1:0] tile_rst_n;
  logic             core_in_reset;

  sb_core_reset u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_reset    (core_reset),
    .reset_base    (reset_base),
    .reset_row     (reset_row),
    .tile_rst_n    (tile_rst_n),
    .core_in_reset (core_in_reset)
  );

  // REGISTER BLOCK
  logic                               enable_fabric;
  logic                               flush_toggle_fabric;
  logic                               snapshot_toggle_fabric;
  logic                               enable;
  logic                               fabric_reset;
  logic                               flush_request;
  logic                               snapshot_ack_toggle;
  logic [63:0]                        snapshot_tuples_in;
  logic [63:0]                        snapshot_pages_out;
  logic [63:0]                        snapshot_stall_cycles;
  logic [63:0]                        snapshot_refill_words;
  logic [TILES-1:0][FREE_SLOTS_W-1:0] snapshot_level;
  logic [TILES-1:0][FREE_SLOTS_W-1:0] free_slots;
  logic [2:0]                         accepted_tuples;
  logic                               stalled;
  logic                               page_sent;
  logic                               word_accepted;
  logic                               tiles_ready;
  logic                               empty;

  sb_regs u_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .test_mode              (test_mode),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .enable_fabric          (enable_fabric),
    .flush_toggle_fabric    (flush_toggle_fabric),
    .snapshot_toggle_fabric (snapshot_toggle_fabric),
    .fabric_reset           (fabric_reset),
    .core_in_reset          (core_in_reset),
    .core_ready             (tiles_ready),
    .empty                  (empty),
    .snapshot_ack_toggle    (snapshot_ack_toggle),
    .snapshot_tuples_in     (snapshot_tuples_in),
    .snapshot_pages_out     (snapshot_pages_out),
    .snapshot_stall_cycles  (snapshot_stall_cycles),
    .snapshot_refill_words  (snapshot_refill_words),
    .snapshot_level         (snapshot_level)
  );

  sb_counters u_counters (
    .clk                    (clk),
    .reset                  (reset_base),
    .test_mode              (test_mode),
    .enable_fabric          (enable_fabric),
    .flush_toggle_fabric    (flush_toggle_fabric),
    .snapshot_toggle_fabric (snapshot_toggle_fabric),
    .hresetn                (hresetn),
    .enable                 (enable),
    .flush_request          (flush_request),
    .fabric_reset           (fabric_reset),
    .accepted_tuples        (accepted_tuples),
    .page_sent              (page_sent),
    .stalled                (stalled),
    .word_accepted          (word_accepted),
    .free_slots             (free_slots),
    .snapshot_ack_toggle    (snapshot_ack_toggle),
    .snapshot_tuples_in     (snapshot_tuples_in),
    .snapshot_pages_out     (snapshot_pages_out),
    .snapshot_stall_cycles  (snapshot_stall_cycles),
    .snapshot_refill_words  (snapshot_refill_words),
    .snapshot_level         (snapshot_level)
  );

  // TILE PORTS
  logic [TILES-1:0]                        bc_valid;
  logic [TILES-1:0][LANES-1:0]             bc_mask;
  logic [ROWS-1:0][LANES*LOCAL_PART_W-1:0] bc_part;
  logic [ROWS-1:0][BEAT_W-1:0]             bc_tuple;
  logic [ROWS-1:0]                         bc_flush;
  logic [TILES-1:0][PIPES-1:0]             bc_credit;
  logic [TILES-1:0]                        rt_valid;
  logic [TILES-1:0]                        rt_ready;
  logic [TILES-1:0][BEAT_W-1:0]            rt_data;
  logic [TILES-1:0][LANES-1:0]             rt_keep;
  logic [TILES-1:0]                        rt_last;
  logic [TILES-1:0][RT_USER_W-1:0]         rt_user;
  logic [TILES-1:0]                        tile_rf_valid;
  logic [ROWS-1:0][HOST_PAGE_W-1:0]        row_rf_data;
  logic [TILES-1:0][PIPES-1:0]             fl_pop;
  logic [TILES-1:0]                        tile_ready;
  logic [TILES-1:0]                        flush_done;
  logic [TILES-1:0][TILE_CHAINS-1:0]       tile_scan_in;
  logic [TILES-1:0][TILE_CHAINS-1:0]       tile_scan_out;

  // INGEST AND HASH
  // Index r of the broadcast chain is the input of station r.
  // The top row's forward outputs are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS:0]                         bcast_valid;
  logic [ROWS:0]                         bcast_ready;
  logic [ROWS:0][BEAT_W-1:0]             bcast_tuple;
  logic [ROWS:0][LANES*LOCAL_PART_W-1:0] bcast_part;
  logic [ROWS:0][LANES*TILE_W-1:0]       bcast_tile;
  logic [ROWS:0][LANES-1:0]              bcast_lanes;
  logic [ROWS:0]                         bcast_flush;
  logic [ROWS:0][1:0][LANES-1:0]         bcast_mask;
  logic [ROWS:0][1:0][PIPES-1:0][LANES-1:0] bcast_need;
  logic [ROWS:0][1:0]                    bcast_want;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0]                       bcast_idle;
  logic                                  ingest_idle;

  sb_ingest u_ingest (
    .clk             (clk),
    .reset           (reset_base),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .in_tdata        (in_tdata),
    .in_tkeep        (in_tkeep),
    .in_tlast        (in_tlast),
    .enable          (enable),
    .tiles_ready     (tiles_ready),
    .flush_request   (flush_request),
    .out_valid       (bcast_valid[0]),
    .out_ready       (bcast_ready[0]),
    .out_tuple       (bcast_tuple[0]),
    .out_lanes       (bcast_lanes[0]),
    .out_flush       (bcast_flush[0]),
    .idle            (ingest_idle),
    .accepted_tuples (accepted_tuples),
    .stalled         (stalled)
  );

  // the key is the low half of each lane
  logic [LANES*KEY_W-1:0] ingest_keys;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ingest_keys[lane*KEY_W +: KEY_W] = bcast_tuple[0][lane*TUPLE_W +: KEY_W];
    end
  end

  sb_hash u_hash (
    .keys       (ingest_keys),
    .local_part (bcast_part[0]),
    .tile       (bcast_tile[0])
  );

  // BROADCAST STATIONS
  // Row 0 works out its own requirement from the hash.
  assign bcast_mask[0] = '0;
  assign bcast_need[0] = '0;
  assign bcast_want[0] = '0;

  sb_bcast_station #(
    .ROW (0)
  ) u_bcast0 (
    .clk       (clk),
    .reset     (reset_row[0]),
    .test_mode (test_mode),
    .in_valid  (bcast_valid[0]),
    .in_ready  (bcast_ready[0]),
    .in_tuple  (bcast_tuple[0]),
    .in_part   (bcast_part[0]),
    .in_tile   (bcast_tile[0]),
    .in_lanes  (bcast_lanes[0]),
    .in_flush  (bcast_flush[0]),
    .in_mask   (bcast_mask[0]),
    .in_need   (bcast_need[0]),
    .in_want   (bcast_want[0]),
    .out_valid (bcast_valid[1]),
    .out_ready (bcast_ready[1]),
    .out_tuple (bcast_tuple[1]),
    .out_part  (bcast_part[1]),
    .out_tile  (bcast_tile[1]),
    .out_lanes (bcast_lanes[1]),
    .out_flush (bcast_flush[1]),
    .out_mask  (bcast_mask[1]),
    .out_need  (bcast_need[1]),
    .out_want  (bcast_want[1]),
    .bc_valid  (bc_valid[0 +: 2]),
    .bc_mask   (bc_mask[0 +: 2]),
    .bc_part   (bc_part[0]),
    .bc_tuple  (bc_tuple[0]),
    .bc_flush  (bc_flush[0]),
    .bc_credit (bc_credit[0 +: 2]),
    .idle      (bcast_idle[0])
  );

  sb_bcast_station #(
    .ROW (1)
  ) u_bcast1 (
    .clk       (clk),
    .reset     (reset_row[1]),
    .test_mode (test_mode),
    .in_valid  (bcast_valid[1]),
    .in_ready  (bcast_ready[1]),
    .in_tuple  (bcast_tuple[1]),
    .in_part   (bcast_part[1]),
    .in_tile   (bcast_tile[1]),
    .in_lanes  (bcast_lanes[1]),
    .in_flush  (bcast_flush[1]),
    .in_mask   (bcast_mask[1]),
    .in_need   (bcast_need[1]),
    .in_want   (bcast_want[1]),
    .out_valid (bcast_valid[2]),
    .out_ready (bcast_ready[2]),
    .out_tuple (bcast_tuple[2]),
    .out_part  (bcast_part[2]),
    .out_tile  (bcast_tile[2]),
    .out_lanes (bcast_lanes[2]),
    .out_flush (bcast_flush[2]),
    .out_mask  (bcast_mask[2]),
    .out_need  (bcast_need[2]),
    .out_want  (bcast_want[2]),
    .bc_valid  (bc_valid[2 +: 2]),
    .bc_mask   (bc_mask[2 +: 2]),
    .bc_part   (bc_part[1]),
    .bc_tuple  (bc_tuple[1]),
    .bc_flush  (bc_flush[1]),
    .bc_credit (bc_credit[2 +: 2]),
    .idle      (bcast_idle[1])
  );

  sb_bcast_station #(
    .ROW (2)
  ) u_bcast2 (
    .clk       (clk),
    .reset     (reset_row[2]),
    .test_mode (test_mode),
    .in_valid  (bcast_valid[2]),
    .in_ready  (bcast_ready[2]),
    .in_tuple  (bcast_tuple[2]),
    .in_part   (bcast_part[2]),
    .in_tile   (bcast_tile[2]),
    .in_lanes  (bcast_lanes[2]),
    .in_flush  (bcast_flush[2]),
    .in_mask   (bcast_mask[2]),
    .in_need   (bcast_need[2]),
    .in_want   (bcast_want[2]),
    .out_valid (bcast_valid[3]),
    .out_ready (bcast_ready[3]),
    .out_tuple (bcast_tuple[3]),
    .out_part  (bcast_part[3]),
    .out_tile  (bcast_tile[3]),
    .out_lanes (bcast_lanes[3]),
    .out_flush (bcast_flush[3]),
    .out_mask  (bcast_mask[3]),
    .out_need  (bcast_need[3]),
    .out_want  (bcast_want[3]),
    .bc_valid  (bc_valid[4 +: 2]),
    .bc_mask   (bc_mask[4 +: 2]),
    .bc_part   (bc_part[2]),
    .bc_tuple  (bc_tuple[2]),
    .bc_flush  (bc_flush[2]),
    .bc_credit (bc_credit[4 +: 2]),
    .idle      (bcast_idle[2])
  );

  sb_bcast_station #(
    .ROW (3)
  ) u_bcast3 (
    .clk       (clk),
    .reset     (reset_row[3]),
    .test_mode (test_mode),
    .in_valid  (bcast_valid[3]),
    .in_ready  (bcast_ready[3]),
    .in_tuple  (bcast_tuple[3]),
    .in_part   (bcast_part[3]),
    .in_tile   (bcast_tile[3]),
    .in_lanes  (bcast_lanes[3]),
    .in_flush  (bcast_flush[3]),
    .in_mask   (bcast_mask[3]),
    .in_need   (bcast_need[3]),
    .in_want   (bcast_want[3]),
    .out_valid (bcast_valid[4]),
    .out_ready (bcast_ready[4]),
    .out_tuple (bcast_tuple[4]),
    .out_part  (bcast_part[4]),
    .out_tile  (bcast_tile[4]),
    .out_lanes (bcast_lanes[4]),
    .out_flush (bcast_flush[4]),
    .out_mask  (bcast_mask[4]),
    .out_need  (bcast_need[4]),
    .out_want  (bcast_want[4]),
    .bc_valid  (bc_valid[6 +: 2]),
    .bc_mask   (bc_mask[6 +: 2]),
    .bc_part   (bc_part[3]),
    .bc_tuple  (bc_tuple[3]),
    .bc_flush  (bc_flush[3]),
    .bc_credit (bc_credit[6 +: 2]),
    .idle      (bcast_idle[3])
  );

  // The top row forwards nothing.
  assign bcast_ready[ROWS] = 1'b0;

  // RETURN STATIONS
  // Index r of the return chain is the output of station r. The top row has no source above it.
  logic [ROWS:0]                         return_valid;
  logic [ROWS:0][BEAT_W-1:0]             return_data;
  logic [ROWS:0][LANES-1:0]              return_keep;
  logic [ROWS:0]                         return_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS:0]                         return_ready;
  logic [ROWS:0]                         return_urgent;    // not carried to the egress
  logic [ROWS:0]                         return_next;
  logic [ROWS:0]                         return_pending;
  logic [ROWS:0][AGE_W-1:0]              return_age;       // oldest page waiting in and above a row
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS:0][PART_W-1:0]             return_part;
  logic [ROWS:0][BEAT_NUMBER_W-1:0]      return_beat;
  logic [ROWS:0][COUNT_W-1:0]            return_count;
  logic [ROWS:0][HOST_PAGE_W-1:0]        return_word;
  logic [ROWS-1:0]                       return_idle;
  logic                                  egress_idle;

  assign return_valid[ROWS] = 1'b0;
  assign return_data[ROWS] = '0;
  assign return_keep[ROWS] = '0;
  assign return_last[ROWS] = 1'b0;
  assign return_urgent[ROWS] = 1'b0;
  assign return_next[ROWS] = 1'b0;
  assign return_pending[ROWS] = 1'b0;
  assign return_age[ROWS] = '0;
  assign return_part[ROWS] = '0;
  assign return_beat[ROWS] = '0;
  assign return_count[ROWS] = '0;
  assign return_word[ROWS] = '0;

  sb_return_station #(
    .ROW (3)
  ) u_return3 (
    .clk        (clk),
    .reset      (reset_row[3]),
    .test_mode  (test_mode),
    .up_valid   (return_valid[4]),
    .up_ready   (return_ready[4]),
    .up_data    (return_data[4]),
    .up_keep    (return_keep[4]),
    .up_last    (return_last[4]),
    .up_urgent  (return_urgent[4]),
    .up_next    (return_next[4]),
    .up_pending (return_pending[4]),
    .up_age     (return_age[4]),
    .up_part    (return_part[4]),
    .up_beat    (return_beat[4]),
    .up_count   (return_count[4]),
    .up_word    (return_word[4]),
    .rt_valid   (rt_valid[6 +: 2]),
    .rt_ready   (rt_ready[6 +: 2]),
    .rt_data    (rt_data[6 +: 2]),
    .rt_keep    (rt_keep[6 +: 2]),
    .rt_last    (rt_last[6 +: 2]),
    .rt_user    (rt_user[6 +: 2]),
    .out_valid  (return_valid[3]),
    .out_ready  (return_ready[3]),
    .out_data   (return_data[3]),
    .out_keep   (return_keep[3]),
    .out_last   (return_last[3]),
    .out_urgent (return_urgent[3]),
    .out_next   (return_next[3]),
    .out_pending (return_pending[3]),
    .out_age    (return_age[3]),
    .out_part   (return_part[3]),
    .out_beat   (return_beat[3]),
    .out_count  (return_count[3]),
    .out_word   (return_word[3]),
    .idle       (return_idle[3])
  );

  sb_return_station #(
    .ROW (2)
  ) u_return2 (
    .clk        (clk),
    .reset      (reset_row[2]),
    .test_mode  (test_mode),
    .up_valid   (return_valid[3]),
    .up_ready   (return_ready[3]),
    .up_data    (return_data[3]),
    .up_keep    (return_keep[3]),
    .up_last    (return_last[3]),
    .up_urgent  (return_urgent[3]),
    .up_next    (return_next[3]),
    .up_pending (return_pending[3]),
    .up_age     (return_age[3]),
    .up_part    (return_part[3]),
    .up_beat    (return_beat[3]),
    .up_count   (return_count[3]),
    .up_word    (return_word[3]),
    .rt_valid   (rt_valid[4 +: 2]),
    .rt_ready   (rt_ready[4 +: 2]),
    .rt_data    (rt_data[4 +: 2]),
    .rt_keep    (rt_keep[4 +: 2]),
    .rt_last    (rt_last[4 +: 2]),
    .rt_user    (rt_user[4 +: 2]),
    .out_valid  (return_valid[2]),
    .out_ready  (return_ready[2]),
    .out_data   (return_data[2]),
    .out_keep   (return_keep[2]),
    .out_last   (return_last[2]),
    .out_urgent (return_urgent[2]),
    .out_next   (return_next[2]),
    .out_pending (return_pending[2]),
    .out_age    (return_age[2]),
    .out_part   (return_part[2]),
    .out_beat   (return_beat[2]),
    .out_count  (return_count[2]),
    .out_word   (return_word[2]),
    .idle       (return_idle[2])
  );

  sb_return_station #(
    .ROW (1)
  ) u_return1 (
    .clk        (clk),
    .reset      (reset_row[1]),
    .test_mode  (test_mode),
    .up_valid   (return_valid[2]),
    .up_ready   (return_ready[2]),
    .up_data    (return_data[2]),
    .up_keep    (return_keep[2]),
    .up_last    (return_last[2]),
    .up_urgent  (return_urgent[2]),
    .up_next    (return_next[2]),
    .up_pending (return_pending[2]),
    .up_age     (return_age[2]),
    .up_part    (return_part[2]),
    .up_beat    (return_beat[2]),
    .up_count   (return_count[2]),
    .up_word    (return_word[2]),
    .rt_valid   (rt_valid[2 +: 2]),
    .rt_ready   (rt_ready[2 +: 2]),
    .rt_data    (rt_data[2 +: 2]),
    .rt_keep    (rt_keep[2 +: 2]),
    .rt_last    (rt_last[2 +: 2]),
    .rt_user    (rt_user[2 +: 2]),
    .out_valid  (return_valid[1]),
    .out_ready  (return_ready[1]),
    .out_data   (return_data[1]),
    .out_keep   (return_keep[1]),
    .out_last   (return_last[1]),
    .out_urgent (return_urgent[1]),
    .out_next   (return_next[1]),
    .out_pending (return_pending[1]),
    .out_age    (return_age[1]),
    .out_part   (return_part[1]),
    .out_beat   (return_beat[1]),
    .out_count  (return_count[1]),
    .out_word   (return_word[1]),
    .idle       (return_idle[1])
  );

  sb_return_station #(
    .ROW (0)
  ) u_return0 (
    .clk        (clk),
    .reset      (reset_row[0]),
    .test_mode  (test_mode),
    .up_valid   (return_valid[1]),
    .up_ready   (return_ready[1]),
    .up_data    (return_data[1]),
    .up_keep    (return_keep[1]),
    .up_last    (return_last[1]),
    .up_urgent  (return_urgent[1]),
    .up_next    (return_next[1]),
    .up_pending (return_pending[1]),
    .up_age     (return_age[1]),
    .up_part    (return_part[1]),
    .up_beat    (return_beat[1]),
    .up_count   (return_count[1]),
    .up_word    (return_word[1]),
    .rt_valid   (rt_valid[0 +: 2]),
    .rt_ready   (rt_ready[0 +: 2]),
    .rt_data    (rt_data[0 +: 2]),
    .rt_keep    (rt_keep[0 +: 2]),
    .rt_last    (rt_last[0 +: 2]),
    .rt_user    (rt_user[0 +: 2]),
    .out_valid  (return_valid[0]),
    .out_ready  (return_ready[0]),
    .out_data   (return_data[0]),
    .out_keep   (return_keep[0]),
    .out_last   (return_last[0]),
    .out_urgent (return_urgent[0]),
    .out_next   (return_next[0]),
    .out_pending (return_pending[0]),
    .out_age    (return_age[0]),
    .out_part   (return_part[0]),
    .out_beat   (return_beat[0]),
    .out_count  (return_count[0]),
    .out_word   (return_word[0]),
    .idle       (return_idle[0])
  );

  // EGRESS
  sb_egress u_egress (
    .clk       (clk),
    .reset     (reset_base),
    .test_mode (test_mode),
    .in_valid  (return_valid[0]),
    .in_ready  (return_ready[0]),
    .in_data   (return_data[0]),
    .in_keep   (return_keep[0]),
    .in_last   (return_last[0]),
    .in_part   (return_part[0]),
    .in_beat   (return_beat[0]),
    .in_count  (return_count[0]),
    .in_word   (return_word[0]),
    .eg_tvalid (eg_tvalid),
    .eg_tready (eg_tready),
    .eg_tdata  (eg_tdata),
    .eg_tkeep  (eg_tkeep),
    .eg_tlast  (eg_tlast),
    .eg_tuser  (eg_tuser),
    .idle      (egress_idle),
    .page_sent (page_sent)
  );

  // REFILL
  sb_refill u_refill (
    .clk           (clk),
    .reset         (reset_base),
    .core_reset    (core_reset),
    .reset_row     (reset_row),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .tile_rf_valid (tile_rf_valid),
    .row_rf_data   (row_rf_data),
    .fl_pop        (fl_pop),
    .free_slots    (free_slots),
    .word_accepted (word_accepted)
  );

  // STATUS
  sb_tile_status u_tile_status (
    .clk         (clk),
    .reset       (reset_base),
    .reset_row   (reset_row),
    .tile_ready  (tile_ready),
    .flush_done  (flush_done),
    .row_idle    (bcast_idle & return_idle),
    .base_idle   (ingest_idle & egress_idle),
    .tiles_ready (tiles_ready),
    .empty       (empty)
  );

  // TILES
  sb_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .bc_valid   (bc_valid[0]),
    .bc_mask    (bc_mask[0]),
    .bc_part    (bc_part[0]),
    .bc_tuple   (bc_tuple[0]),
    .bc_flush   (bc_flush[0]),
    .bc_credit  (bc_credit[0]),
    .rt_valid   (rt_valid[0]),
    .rt_ready   (rt_ready[0]),
    .rt_data    (rt_data[0]),
    .rt_keep    (rt_keep[0]),
    .rt_last    (rt_last[0]),
    .rt_user    (rt_user[0]),
    .rf_valid   (tile_rf_valid[0]),
    .rf_data    (row_rf_data[0]),
    .fl_pop     (fl_pop[0]),
    .tile_ready (tile_ready[0]),
    .flush_done (flush_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  sb_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .bc_valid   (bc_valid[1]),
    .bc_mask    (bc_mask[1]),
    .bc_part    (bc_part[0]),
    .bc_tuple   (bc_tuple[0]),
    .bc_flush   (bc_flush[0]),
    .bc_credit  (bc_credit[1]),
    .rt_valid   (rt_valid[1]),
    .rt_ready   (rt_ready[1]),
    .rt_data    (rt_data[1]),
    .rt_keep    (rt_keep[1]),
    .rt_last    (rt_last[1]),
    .rt_user    (rt_user[1]),
    .rf_valid   (tile_rf_valid[1]),
    .rf_data    (row_rf_data[0]),
    .fl_pop     (fl_pop[1]),
    .tile_ready (tile_ready[1]),
    .flush_done (flush_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  sb_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .bc_valid   (bc_valid[2]),
    .bc_mask    (bc_mask[2]),
    .bc_part    (bc_part[1]),
    .bc_tuple   (bc_tuple[1]),
    .bc_flush   (bc_flush[1]),
    .bc_credit  (bc_credit[2]),
    .rt_valid   (rt_valid[2]),
    .rt_ready   (rt_ready[2]),
    .rt_data    (rt_data[2]),
    .rt_keep    (rt_keep[2]),
    .rt_last    (rt_last[2]),
    .rt_user    (rt_user[2]),
    .rf_valid   (tile_rf_valid[2]),
    .rf_data    (row_rf_data[1]),
    .fl_pop     (fl_pop[2]),
    .tile_ready (tile_ready[2]),
    .flush_done (flush_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  sb_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .bc_valid   (bc_valid[3]),
    .bc_mask    (bc_mask[3]),
    .bc_part    (bc_part[1]),
    .bc_tuple   (bc_tuple[1]),
    .bc_flush   (bc_flush[1]),
    .bc_credit  (bc_credit[3]),
    .rt_valid   (rt_valid[3]),
    .rt_ready   (rt_ready[3]),
    .rt_data    (rt_data[3]),
    .rt_keep    (rt_keep[3]),
    .rt_last    (rt_last[3]),
    .rt_user    (rt_user[3]),
    .rf_valid   (tile_rf_valid[3]),
    .rf_data    (row_rf_data[1]),
    .fl_pop     (fl_pop[3]),
    .tile_ready (tile_ready[3]),
    .flush_done (flush_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  sb_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .bc_valid   (bc_valid[4]),
    .bc_mask    (bc_mask[4]),
    .bc_part    (bc_part[2]),
    .bc_tuple   (bc_tuple[2]),
    .bc_flush   (bc_flush[2]),
    .bc_credit  (bc_credit[4]),
    .rt_valid   (rt_valid[4]),
    .rt_ready   (rt_ready[4]),
    .rt_data    (rt_data[4]),
    .rt_keep    (rt_keep[4]),
    .rt_last    (rt_last[4]),
    .rt_user    (rt_user[4]),
    .rf_valid   (tile_rf_valid[4]),
    .rf_data    (row_rf_data[2]),
    .fl_pop     (fl_pop[4]),
    .tile_ready (tile_ready[4]),
    .flush_done (flush_done[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  sb_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .bc_valid   (bc_valid[5]),
    .bc_mask    (bc_mask[5]),
    .bc_part    (bc_part[2]),
    .bc_tuple   (bc_tuple[2]),
    .bc_flush   (bc_flush[2]),
    .bc_credit  (bc_credit[5]),
    .rt_valid   (rt_valid[5]),
    .rt_ready   (rt_ready[5]),
    .rt_data    (rt_data[5]),
    .rt_keep    (rt_keep[5]),
    .rt_last    (rt_last[5]),
    .rt_user    (rt_user[5]),
    .rf_valid   (tile_rf_valid[5]),
    .rf_data    (row_rf_data[2]),
    .fl_pop     (fl_pop[5]),
    .tile_ready (tile_ready[5]),
    .flush_done (flush_done[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  sb_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .bc_valid   (bc_valid[6]),
    .bc_mask    (bc_mask[6]),
    .bc_part    (bc_part[3]),
    .bc_tuple   (bc_tuple[3]),
    .bc_flush   (bc_flush[3]),
    .bc_credit  (bc_credit[6]),
    .rt_valid   (rt_valid[6]),
    .rt_ready   (rt_ready[6]),
    .rt_data    (rt_data[6]),
    .rt_keep    (rt_keep[6]),
    .rt_last    (rt_last[6]),
    .rt_user    (rt_user[6]),
    .rf_valid   (tile_rf_valid[6]),
    .rf_data    (row_rf_data[3]),
    .fl_pop     (fl_pop[6]),
    .tile_ready (tile_ready[6]),
    .flush_done (flush_done[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  sb_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .bc_valid   (bc_valid[7]),
    .bc_mask    (bc_mask[7]),
    .bc_part    (bc_part[3]),
    .bc_tuple   (bc_tuple[3]),
    .bc_flush   (bc_flush[3]),
    .bc_credit  (bc_credit[7]),
    .rt_valid   (rt_valid[7]),
    .rt_ready   (rt_ready[7]),
    .rt_data    (rt_data[7]),
    .rt_keep    (rt_keep[7]),
    .rt_last    (rt_last[7]),
    .rt_user    (rt_user[7]),
    .rf_valid   (tile_rf_valid[7]),
    .rf_data    (row_rf_data[3]),
    .fl_pop     (fl_pop[7]),
    .tile_ready (tile_ready[7]),
    .flush_done (flush_done[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // SCAN
  // Chain j passes through chain j mod 8 of four tiles, across the spine in the lower row of the pair, up on the
  // right and back across: tiles 0, 1, 3, 2 for j < 8 and 4, 5, 7, 6 for j >= 8. Layout inserts the spine's own
  // scan flops between the last tile and scan_out.
  assign tile_scan_in[0] = scan_in[TILE_CHAINS-1:0];
  assign tile_scan_in[1] = tile_scan_out[0];
  assign tile_scan_in[3] = tile_scan_out[1];
  assign tile_scan_in[2] = tile_scan_out[3];
  assign scan_out[TILE_CHAINS-1:0] = tile_scan_out[2];

  assign tile_scan_in[4] = scan_in[TOP_CHAINS-1:TILE_CHAINS];
  assign tile_scan_in[5] = tile_scan_out[4];
  assign tile_scan_in[7] = tile_scan_out[5];
  assign tile_scan_in[6] = tile_scan_out[7];
  assign scan_out[TOP_CHAINS-1:TILE_CHAINS] = tile_scan_out[6];



endmodule
