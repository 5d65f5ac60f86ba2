`timescale 1ns / 1ps

module sb_tb;

  // SIZES
  localparam int PARTITIONS = 512;
  localparam int TILES = 8;
  localparam int PAGE_TUPLES = 16;
  localparam int FREE_DEPTH = 256;
  localparam int KEYS = 2048;
  localparam int KEYS_PER_PARTITION = 4;
  localparam int STIM_DEPTH = 32768;
  localparam int WINDOWS = 8;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FREE_LEVEL = 12'h010;
  localparam logic [11:0] ADDR_TUPLES_IN = 12'h020;
  localparam logic [11:0] ADDR_PAGES_OUT = 12'h028;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_REFILL_WORDS = 12'h038;
  localparam logic [31:0] BLOCK_ID = 32'h5B7A_0100;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h4;
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_EMPTY = 1;
  localparam int STATUS_SNAPSHOT_BUSY = 2;
  localparam int STATUS_CORE_IN_RESET = 3;

  // STIMULUS WORDS OF THE REFERENCE MODEL
  localparam logic [3:0] ACTION_BEAT = 4'd0;
  localparam logic [3:0] ACTION_REG_FLUSH = 4'd1;
  localparam logic [3:0] ACTION_IDLE = 4'd2;
  localparam logic [3:0] ACTION_WINDOW_START = 4'd3;
  localparam logic [3:0] ACTION_WINDOW_END = 4'd4;
  localparam logic [3:0] ACTION_NO_STALL_START = 4'd5;
  localparam logic [3:0] ACTION_NO_STALL_END = 4'd6;
  localparam logic [3:0] ACTION_SEGMENT = 4'd7;
  localparam logic [3:0] ACTION_END = 4'd15;
  localparam logic [1:0] LANE_EMPTY = 2'd0;
  localparam logic [1:0] LANE_TUPLE = 2'd1;
  localparam logic [1:0] LANE_PARTIAL = 2'd2;
  localparam int NO_STALL_MEASURED = 'h200;

  // RATE WINDOWS
  localparam int WINDOW_SPREAD = 1;
  localparam int WINDOW_TILE_BURST = 2;
  localparam int WINDOW_TILE_TURN = 3;
  localparam int WINDOW_ONE_PARTITION = 4;
  localparam int WINDOW_WORKLOAD = 5;
  localparam int WINDOW_PARTITION_ORDER = 6;

  // LIMITS
  localparam int ERROR_LIMIT = 12;
  localparam int NO_PROGRESS_LIMIT = 8000;
  localparam int SWEEP_CYCLES = 32;
  localparam int SYNC_STAGES = 2;
  localparam int STOP_CYCLES_PER_PAGE = 4;
  localparam int STOP_MARGIN_CYCLES = 256;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [511:0] in_tdata = '0;
  logic [63:0] in_tkeep = '0;
  logic in_tlast = 1'b0;
  logic eg_tvalid;
  logic eg_tready = 1'b0;
  logic [511:0] eg_tdata;
  logic [63:0] eg_tkeep;
  logic eg_tlast;
  logic [47:0] eg_tuser;
  logic rf_valid = 1'b0;
  logic rf_ready;
  logic [31:0] rf_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  sicklebill dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tuser(eg_tuser),
    .rf_valid(rf_valid),
    .rf_ready(rf_ready),
    .rf_data(rf_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real clk_period_ns = 0.888;
  real hclk_period_ns = 2.0;
  string test_name = "workload";
  int unsigned seed = 1;
  int watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  // CLOCKS
  initial begin
    #0.001;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // ERRORS
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $error("bench failed");
      $finish;
    end
  endfunction

  // CRC-32C
  logic [31:0] crc_table [256];

  initial begin
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      logic [31:0] crc;
      crc = 32'(byte_value);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      crc_table[byte_value] = crc;
    end
  end

  function automatic logic [31:0] crc_update(logic [31:0] state, logic [7:0] data);
    return (state >> 8) ^ crc_table[state[7:0] ^ data];
  endfunction

  function automatic logic [8:0] partition_of(logic [63:0] key);
    logic [31:0] state = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++)
      state = crc_update(state, key[8*i +: 8]);
    return ~state[8:0];
  endfunction

  // KEY TABLE
  logic [79:0] key_table [KEYS];

  function automatic logic [63:0] key_for(int partition);
    return key_table[partition * KEYS_PER_PARTITION + int'($urandom_range(KEYS_PER_PARTITION - 1))][79:16];
  endfunction

  task automatic load_keys();
    logic [31:0] state;
    int wrong = 0;
    for (int i = 0; i < KEYS; i++)
      key_table[i] = '0;
    $readmemh("tests/cases/keys.hex", key_table);
    if (key_table[0] == '0 || key_table[KEYS - 1] == '0)
      fail("tests/cases/keys.hex is missing or short");

    // Check value of the polynomial, then the bench's hash against the model's table.
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++)
      state = crc_update(state, 8'h31 + 8'(i));
    if (~state != 32'hE306_9283)
      fail($sformatf("CRC-32C check value %08h", ~state));
    for (int i = 0; i < KEYS; i++)
      if (key_table[i][15:0] != 16'(i / KEYS_PER_PARTITION) || 16'(partition_of(key_table[i][79:16])) != key_table[i][15:0])
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d keys of tests/cases/keys.hex disagree with the bench's partition function", wrong));
  endtask

  // CYCLE COUNT AND RESET TRACKING
  longint cycle = 0;
  longint last_progress = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;
  bit core_up = 1'b0;
  int core_resets = 0;
  bit stall_slack = 1'b0;
  int first_in_ready_edge = 0;
  int first_rf_ready_edge = 0;
  int bypassed_edges = 0;  // synchroniser edges that the last release skipped in test mode
  longint last_refill_cycle = 0;

  // SCOREBOARD
  logic [127:0] open_tuples [PARTITIONS][PAGE_TUPLES];
  int open_fill [PARTITIONS];
  logic [127:0] expected_tuples [PARTITIONS][$];
  int expected_count [PARTITIONS][$];
  longint expected_closed [PARTITIONS][$];  // cycle of the beat that closed the page, -1 if not timed
  int pending_pages = 0;
  int out_seq [PARTITIONS];
  bit chain_open [PARTITIONS];
  logic [31:0] chain_link [PARTITIONS];

  // Host page states (a page that is absent was never issued)
  localparam byte HOST_ISSUED = 1;
  localparam byte HOST_LINKED = 2;
  localparam byte HOST_WRITTEN = 3;
  localparam byte HOST_DEAD = 4;
  byte host_state [int unsigned];

  // Counters as the block must count them since the last core reset
  longint tuples_in = 0;
  longint pages_out = 0;
  longint stall_cycles = 0;
  longint refill_words = 0;
  longint tuples_total = 0;
  longint pages_total = 0;

  // PAGE WAIT
  bit page_wait_timed = 1'b0;
  longint page_wait_max = 0;
  int page_wait_pages = 0;
  int page_wait_partition = 0;

  function automatic void close_page(int partition);
    for (int i = 0; i < open_fill[partition]; i++)
      expected_tuples[partition].push_back(open_tuples[partition][i]);
    expected_count[partition].push_back(open_fill[partition]);
    expected_closed[partition].push_back(page_wait_timed ? cycle : -1);
    open_fill[partition] = 0;
    pending_pages++;
  endfunction

  function automatic void expect_tuple(logic [127:0] tuple);
    int partition = int'(partition_of(tuple[63:0]));
    open_tuples[partition][open_fill[partition]] = tuple;
    open_fill[partition]++;
    if (open_fill[partition] == PAGE_TUPLES)
      close_page(partition);
  endfunction

  function automatic void expect_flush();
    for (int partition = 0; partition < PARTITIONS; partition++)
      if (open_fill[partition] != 0)
        close_page(partition);
  endfunction

  function automatic int open_tuple_count();
    int total = 0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      total += open_fill[partition];
    return total;
  endfunction

  function automatic int open_chains();
    int total = 0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      total += int'(chain_open[partition]);
    return total;
  endfunction

  function automatic void issue_host_page(logic [31:0] word);
    if (host_state.exists(word))
      fail($sformatf("refill word %08h issued twice by the bench", word));
    host_state[word] = HOST_ISSUED;
  endfunction

  // Everything in the core is lost, and pages issued before the reset must never appear again.
  function automatic void clear_core_state();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      open_fill[partition] = 0;
      expected_tuples[partition].delete();
      expected_count[partition].delete();
      expected_closed[partition].delete();
      out_seq[partition] = 0;
      chain_open[partition] = 1'b0;
    end
    pending_pages = 0;
    foreach (host_state[word])
      if (host_state[word] == HOST_ISSUED || host_state[word] == HOST_LINKED)
        host_state[word] = HOST_DEAD;
    tuples_in = 0;
    pages_out = 0;
    stall_cycles = 0;
    refill_words = 0;
  endfunction

  // SEGMENT DIGESTS
  bit segment_active = 1'b0;
  int segment_base [PARTITIONS];
  int segment_pages [PARTITIONS];
  int segment_tuples [PARTITIONS];
  logic [31:0] segment_digest [PARTITIONS];

  function automatic void segment_begin();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      segment_base[partition] = out_seq[partition];
      segment_pages[partition] = 0;
      segment_tuples[partition] = 0;
      segment_digest[partition] = 32'hFFFF_FFFF;
    end
    segment_active = 1'b1;
  endfunction

  // EGRESS PAGE CHECK
  int page_beat = 0;
  bit order_logging = 1'b0;
  int page_order [$];  // partitions in the order their pages completed at egress
  int page_partition;
  int page_count;
  logic [31:0] page_host;
  logic [31:0] page_link;
  int page_seq;
  longint page_first_cycle;
  logic [127:0] page_data [PAGE_TUPLES];

  function automatic void check_host_pages(int partition, int seq);
    string where = $sformatf("page of partition %0d sequence %0d", partition, seq);
    if (page_host == 0)
      fail({where, ": host page 0"});
    else if (chain_open[partition]) begin
      if (page_host != chain_link[partition])
        fail($sformatf("%s: host page %08h, link of the previous page was %08h", where, page_host, chain_link[partition]));
    end else if (!host_state.exists(page_host))
      fail($sformatf("%s: host page %08h was never issued", where, page_host));
    else if (host_state[page_host] == HOST_DEAD)
      fail($sformatf("%s: host page %08h was issued before the last core reset", where, page_host));
    else if (host_state[page_host] != HOST_ISSUED)
      fail($sformatf("%s: host page %08h is already used (state %0d)", where, page_host, host_state[page_host]));
    host_state[page_host] = HOST_WRITTEN;

    if (page_link == 0)
      fail({where, ": link 0"});
    else if (!host_state.exists(page_link))
      fail($sformatf("%s: link %08h was never issued", where, page_link));
    else if (host_state[page_link] == HOST_DEAD)
      fail($sformatf("%s: link %08h was issued before the last core reset", where, page_link));
    else if (host_state[page_link] != HOST_ISSUED)
      fail($sformatf("%s: link %08h is already used (state %0d)", where, page_link, host_state[page_link]));
    host_state[page_link] = HOST_LINKED;
    chain_link[partition] = page_link;
    chain_open[partition] = 1'b1;
  endfunction

  function automatic void check_page();
    int partition = page_partition;
    int count;
    longint closed;
    string where = $sformatf("page of partition %0d sequence %0d", partition, page_seq);

    if (page_seq != out_seq[partition])
      fail($sformatf("%s: sequence %0d expected", where, out_seq[partition]));
    out_seq[partition] = (out_seq[partition] + 1) % 512;
    check_host_pages(partition, page_seq);
    pages_out++;
    pages_total++;
    if (order_logging)
      page_order.push_back(partition);

    if (expected_count[partition].size() == 0) begin
      fail($sformatf("%s: unexpected page (count %0d, host page %08h, first tuple %032h)", where, page_count, page_host, page_data[0]));
      return;
    end
    count = expected_count[partition].pop_front();
    closed = expected_closed[partition].pop_front();
    pending_pages--;
    if (page_count != count)
      fail($sformatf("%s: count %0d, expected %0d", where, page_count, count));
    for (int i = 0; i < count; i++) begin
      logic [127:0] tuple = expected_tuples[partition].pop_front();
      if (i < page_count && page_data[i] !== tuple)
        fail($sformatf("%s: tuple %0d is %032h, expected %032h", where, i, page_data[i], tuple));
    end
    if (closed >= 0) begin
      page_wait_pages++;
      if (page_first_cycle - closed > page_wait_max) begin
        page_wait_max = page_first_cycle - closed;
        page_wait_partition = partition;
      end
    end

    if (segment_active) begin
      logic [31:0] digest = segment_digest[partition];
      int relative = (page_seq - segment_base[partition] + 512) % 512;
      digest = crc_update(digest, 8'(relative));
      digest = crc_update(digest, 8'(relative >> 8));
      digest = crc_update(digest, 8'(page_count));
      for (int i = 0; i < page_count && i < PAGE_TUPLES; i++)
        for (int b = 0; b < 16; b++)
          digest = crc_update(digest, page_data[i][8*b +: 8]);
      segment_digest[partition] = digest;
      segment_pages[partition]++;
      segment_tuples[partition] += page_count;
    end
  endfunction

  // EGRESS MONITOR
  bit egress_held = 1'b0;
  bit egress_valid_before = 1'b0;
  longint egress_rise_cycle = 0;
  logic [511:0] egress_last_data;
  logic [63:0] egress_last_keep;
  logic egress_last_last;
  logic [47:0] egress_last_user;
  longint egress_beats = 0;

  always @(posedge clk) begin : egress_monitor
    logic [15:0] keep;
    int beat;
    if (reset_seen && core_up && low_edges == 0) begin
      // A beat once offered stays until it is taken. The data of a slot with tkeep low is unspecified.
      if (egress_held) begin
        if (eg_tvalid !== 1'b1)
          fail($sformatf("eg_tvalid %b before the beat was taken", eg_tvalid));
        else if ({eg_tkeep, eg_tlast, eg_tuser} !== {egress_last_keep, egress_last_last, egress_last_user})
          fail($sformatf("egress sideband changed while eg_tready was low (user %012h to %012h)", egress_last_user, eg_tuser));
        else
          for (int slot = 0; slot < 4; slot++)
            if (egress_last_keep[16*slot] && eg_tdata[128*slot +: 128] !== egress_last_data[128*slot +: 128])
              fail($sformatf("egress slot %0d changed while eg_tready was low", slot));
      end
    end
    egress_held = eg_tvalid === 1'b1 && !eg_tready && low_edges == 0;
    if (eg_tvalid === 1'b1 && !egress_valid_before)
      egress_rise_cycle = cycle;
    egress_valid_before = eg_tvalid === 1'b1;
    egress_last_data = eg_tdata;
    egress_last_keep = eg_tkeep;
    egress_last_last = eg_tlast;
    egress_last_user = eg_tuser;

    if (reset_seen && low_edges >= 5 && eg_tvalid !== 1'b0)
      fail($sformatf("eg_tvalid %b during core reset", eg_tvalid));

    if (reset_seen && low_edges < 3 && eg_tvalid === 1'b1 && eg_tready) begin
      last_progress = cycle;
      egress_beats++;
      beat = page_beat;
      if ($isunknown({eg_tlast, eg_tkeep, eg_tuser}))
        fail($sformatf("unknown bits on egress beat %0d: tlast %b, tkeep %016h, tuser %012h", beat, eg_tlast, eg_tkeep, eg_tuser));
      if (eg_tuser[10:9] !== 2'(beat))
        fail($sformatf("egress beat field %0d on beat %0d of a page", eg_tuser[10:9], beat));
      if (eg_tlast !== (beat == 3))
        fail($sformatf("eg_tlast %b on beat %0d of a page", eg_tlast, beat));
      if (beat == 0) begin
        page_partition = int'(eg_tuser[8:0]);
        page_count = int'(eg_tuser[15:11]);
        page_host = eg_tuser[47:16];
        page_first_cycle = cycle;
        if (page_count == 0 || page_count > PAGE_TUPLES) begin
          fail($sformatf("egress page count %0d", page_count));
          page_count = PAGE_TUPLES;
        end
      end else begin
        if (eg_tuser[8:0] !== 9'(page_partition))
          fail($sformatf("partition %0d on beat %0d of a page of partition %0d", eg_tuser[8:0], beat, page_partition));
        if (eg_tuser[15:11] !== 5'(page_count))
          fail($sformatf("count %0d on beat %0d of a page of count %0d", eg_tuser[15:11], beat, page_count));
      end
      case (beat)
        1: page_link = eg_tuser[47:16];
        2: begin
          page_seq = int'(eg_tuser[24:16]);
          if (eg_tuser[47:25] !== '0)
            fail($sformatf("sequence word %08h has bits above 8", eg_tuser[47:16]));
        end
        3: if (eg_tuser[47:16] !== '0)
          fail($sformatf("word %08h on beat 3", eg_tuser[47:16]));
        default: ;
      endcase
      for (int slot = 0; slot < 4; slot++) begin
        keep = eg_tkeep[16*slot +: 16];
        if (4 * beat + slot < page_count) begin
          if (keep !== 16'hFFFF)
            fail($sformatf("eg_tkeep %04h on slot %0d of beat %0d, count %0d", keep, slot, beat, page_count));
          if ($isunknown(eg_tdata[128*slot +: 128]))
            fail($sformatf("unknown bits in slot %0d of beat %0d of a page of partition %0d: %032h", slot, beat,
                           page_partition, eg_tdata[128*slot +: 128]));
          page_data[4 * beat + slot] = eg_tdata[128*slot +: 128];
        end else if (keep !== 16'h0000)
          fail($sformatf("eg_tkeep %04h on empty slot %0d of beat %0d, count %0d", keep, slot, beat, page_count));
      end
      if (beat == 3) begin
        check_page();
        page_beat = 0;
      end else
        page_beat = beat + 1;
    end
    if (low_edges >= 3)
      page_beat = 0;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Control outputs are judged from the first core reset on. Sign-off runs the bench in two states, so this
  // check and the unknown-bit checks elsewhere act only in a four-state simulation.
  always @(posedge clk) begin : control_monitor
    if (reset_seen && $isunknown({in_tready, eg_tvalid, rf_ready}))
      fail($sformatf("unknown control output: in_tready %b, eg_tvalid %b, rf_ready %b", in_tready, eg_tvalid, rf_ready));
  end

  // INGEST DRIVER
  localparam int ENTRY_BEAT = 0;
  localparam int ENTRY_GAP = 1;
  localparam int ENTRY_WINDOW_START = 2;
  localparam int ENTRY_WINDOW_END = 3;
  localparam int ENTRY_NO_STALL_START = 4;
  localparam int ENTRY_NO_STALL_END = 5;

  typedef struct {
    int kind;
    logic [511:0] data;
    logic [63:0] keep;
    logic last;
    int value;
  } entry_t;

  entry_t ingest_queue [$];
  bit offering = 1'b0;
  int gap_left = 0;
  bit window_armed [WINDOWS];
  bit window_done [WINDOWS];
  longint idle_cycles = 0;
  longint stalled_cycles = 0;
  longint window_first_idle [WINDOWS];
  longint window_first_stalled [WINDOWS];
  longint window_last_idle [WINDOWS];
  longint window_last_stalled [WINDOWS];
  longint window_first_egress [WINDOWS];
  longint window_last_egress [WINDOWS];
  longint window_first_cycle [WINDOWS];
  longint window_first_tuples [WINDOWS];
  longint window_last_cycle [WINDOWS];
  longint window_last_tuples [WINDOWS];
  real window_first_ns [WINDOWS];
  real window_last_ns [WINDOWS];
  longint last_accept_cycle = 0;
  longint last_accept_idle = 0;
  longint last_accept_stalled = 0;
  longint last_accept_egress = 0;
  longint tuples_before_last_accept = 0;
  real last_accept_ns = 0.0;
  bit no_stall_armed = 1'b0;
  bit no_stall = 1'b0;
  int no_stall_misses = 0;
  int no_stall_window = 0;
  int no_stall_label = 0;
  longint no_stall_cycles = 0;
  longint no_stall_first_miss = 0;
  bit ingest_must_stop = 1'b0;

  always @(posedge clk) begin : ingest_driver
    int lanes;
    entry_t entry;

    if (reset_seen && no_stall && low_edges == 0) begin
      no_stall_cycles++;
      if (!offering)
        fail("testbench did not feed the stream in a no-stall window");
      else if (in_tready !== 1'b1) begin
        if (no_stall_misses == 0)
          no_stall_first_miss = cycle;
        no_stall_misses++;
      end
    end

    if (reset_seen && ingest_must_stop && in_tready !== 1'b0)
      fail($sformatf("in_tready %b while ingest must be stopped", in_tready));

    if (in_tvalid && in_tready) begin
      lanes = 0;
      for (int lane = 0; lane < 4; lane++)
        if (in_tkeep[16*lane +: 16] == 16'hFFFF) begin
          expect_tuple(in_tdata[128*lane +: 128]);
          lanes++;
        end
      if (in_tlast)
        expect_flush();
      for (int id = 0; id < WINDOWS; id++)
        if (window_armed[id]) begin
          window_armed[id] = 1'b0;
          window_first_cycle[id] = cycle;
          window_first_tuples[id] = tuples_total;
          window_first_ns[id] = $realtime;
          window_first_idle[id] = idle_cycles;
          window_first_stalled[id] = stalled_cycles;
          window_first_egress[id] = egress_beats;
        end
      last_accept_cycle = cycle;
      last_accept_ns = $realtime;
      last_accept_idle = idle_cycles;
      last_accept_stalled = stalled_cycles;
      last_accept_egress = egress_beats;
      tuples_before_last_accept = tuples_total;
      tuples_total += lanes;
      tuples_in += lanes;
      offering = 1'b0;
      last_progress = cycle;
    end else if (in_tvalid && !in_tready && core_up) begin
      stall_cycles++;
      stalled_cycles++;
    end else if (!in_tvalid)
      idle_cycles++;

    if (!offering) begin
      if (gap_left > 0)
        gap_left--;
      else begin
        while (ingest_queue.size() != 0 && ingest_queue[0].kind != ENTRY_BEAT && ingest_queue[0].kind != ENTRY_GAP) begin
          entry = ingest_queue.pop_front();
          case (entry.kind)
            ENTRY_WINDOW_START: window_armed[entry.value] = 1'b1;
            ENTRY_WINDOW_END: begin
              window_done[entry.value] = 1'b1;
              window_last_cycle[entry.value] = last_accept_cycle;
              window_last_tuples[entry.value] = tuples_before_last_accept;
              window_last_ns[entry.value] = last_accept_ns;
              window_last_idle[entry.value] = last_accept_idle;
              window_last_stalled[entry.value] = last_accept_stalled;
              window_last_egress[entry.value] = last_accept_egress;
            end
            ENTRY_NO_STALL_START: begin
              no_stall_armed = 1'b1;
              no_stall_misses = 0;
              no_stall_cycles = 0;
              no_stall_label = entry.value;
              no_stall_window++;
            end
            ENTRY_NO_STALL_END: begin
              no_stall = 1'b0;
              if (no_stall_label & NO_STALL_MEASURED) begin
                $display("FIGURE hot_mixed_stall_cycles %0d", no_stall_misses);
                $display("no-stall window %0d, partition %0d on lane 0 of every beat: in_tready low in %0d of %0d cycles",
                         no_stall_window, no_stall_label % PARTITIONS, no_stall_misses, no_stall_cycles);
              end
              if (no_stall_misses != 0)
                fail($sformatf("no-stall window %0d: in_tready low in %0d of %0d cycles, the first at cycle %0d", no_stall_window,
                               no_stall_misses, no_stall_cycles, no_stall_first_miss));
            end
            default: ;
          endcase
        end
        if (ingest_queue.size() != 0) begin
          entry = ingest_queue.pop_front();
          if (entry.kind == ENTRY_GAP)
            gap_left = entry.value - 1;
          else begin
            in_tdata <= entry.data;
            in_tkeep <= entry.keep;
            in_tlast <= entry.last;
            offering = 1'b1;
            if (no_stall_armed) begin
              no_stall_armed = 1'b0;
              no_stall = 1'b1;
            end
          end
        end
      end
    end
    in_tvalid <= offering;
  end

  task automatic push_entry(entry_t entry);
    while (ingest_queue.size() >= 64)
      @(posedge clk);
    ingest_queue.push_back(entry);
  endtask

  task automatic push_beat(logic [511:0] data, logic [63:0] keep, logic last);
    entry_t entry;
    entry.kind = ENTRY_BEAT;
    entry.data = data;
    entry.keep = keep;
    entry.last = last;
    entry.value = 0;
    push_entry(entry);
  endtask

  task automatic push_marker(int kind, int value);
    entry_t entry;
    entry.kind = kind;
    entry.data = '0;
    entry.keep = '0;
    entry.last = 1'b0;
    entry.value = value;
    push_entry(entry);
  endtask

  task automatic wait_ingest_idle();
    while (ingest_queue.size() != 0 || offering || gap_left != 0)
      @(posedge clk);
  endtask

  // REFILL DRIVER
  localparam int REFILL_OFF = 0;
  localparam int REFILL_ON = 1;
  localparam int REFILL_RANDOM = 2;
  int refill_mode = REFILL_OFF;
  int refill_percent = 100;
  int refill_budget = -1;
  int unsigned refill_serial = 0;
  bit refill_offering = 1'b0;
  longint refill_total = 0;

  function automatic logic [31:0] next_refill_word();
    logic [31:0] word;
    do begin
      refill_serial++;
      word = (refill_serial * 32'h9E37_79B1) ^ 32'h6A09_E667;
    end while (word == 0);
    return word;
  endfunction

  always @(posedge clk) begin : refill_driver
    if (rf_valid && rf_ready) begin
      issue_host_page(rf_data);
      refill_words++;
      refill_total++;
      refill_offering = 1'b0;
      last_progress = cycle;
      last_refill_cycle = cycle;
    end
    if (!refill_offering && refill_mode != REFILL_OFF && refill_budget != 0
        && (refill_mode == REFILL_ON || int'($urandom_range(99)) < refill_percent)) begin
      rf_data <= next_refill_word();
      refill_offering = 1'b1;
      if (refill_budget > 0)
        refill_budget--;
    end
    rf_valid <= refill_offering;
  end

  // EGRESS READY
  localparam int EGRESS_READY = 0;
  localparam int EGRESS_HOLD = 1;
  localparam int EGRESS_RANDOM = 2;
  int egress_mode = EGRESS_READY;
  int egress_percent = 100;

  always @(posedge clk) begin : egress_driver
    case (egress_mode)
      EGRESS_READY: eg_tready <= 1'b1;
      EGRESS_HOLD: eg_tready <= 1'b0;
      default: eg_tready <= int'($urandom_range(99)) < egress_percent;
    endcase
  end

  // RESET MONITOR
  // Counted at the falling edge so that every block sees one value at a rising edge.
  always @(negedge clk)
    cycle++;

  always @(posedge rst_n)
    bypassed_edges = test_mode ? SYNC_STAGES : 0;

  always @(posedge clk) begin : reset_monitor
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      core_up = 1'b0;
    end else begin
      // A beat waiting at release may stall in cycles that the core, still in reset, does not count.
      if (low_edges != 0 && core_resets != 0 && in_tvalid)
        stall_slack = 1'b1;
      low_edges = 0;
      high_edges++;
      if (high_edges >= 3 - bypassed_edges)
        core_up = 1'b1;
    end

    // Transfers may complete on the first two edges after rst_n falls, and none after that.
    if (low_edges >= 3) begin
      if (in_tready !== 1'b0)
        fail($sformatf("in_tready %b %0d edges into a core reset", in_tready, low_edges));
      if (rf_ready !== 1'b0)
        fail($sformatf("rf_ready %b %0d edges into a core reset", rf_ready, low_edges));
    end
    if (low_edges == 6) begin
      if (reset_seen)
        core_resets++;
      reset_seen = 1'b1;
      clear_core_state();
    end
    if (reset_seen && rst_n && high_edges <= SWEEP_CYCLES + 1 - bypassed_edges && in_tready !== 1'b0)
      fail($sformatf("in_tready %b %0d edges after core reset release, before the tables can be swept", in_tready, high_edges));
    if (reset_seen && rst_n && high_edges <= 3 - bypassed_edges && rf_ready !== 1'b0)
      fail($sformatf("rf_ready %b %0d edges after core reset release", rf_ready, high_edges));
    if (rst_n && in_tready === 1'b1 && first_in_ready_edge == 0)
      first_in_ready_edge = high_edges;
    if (rst_n && rf_ready === 1'b1 && first_rf_ready_edge == 0)
      first_rf_ready_edge = high_edges;
    if (!rst_n) begin
      first_in_ready_edge = 0;
      first_rf_ready_edge = 0;
    end

    if (reset_seen && cycle - last_progress > NO_PROGRESS_LIMIT && (offering || pending_pages != 0) && !finished) begin
      finished = 1'b1;
      $display("%t ERROR no transfer for %0d cycles (offering %0d, %0d pages outstanding)", $realtime, NO_PROGRESS_LIMIT,
               offering, pending_pages);
      $display("BENCH FAIL");
      $error("no progress");
      $finish;
    end
    if (cycle > longint'(watchdog_cycles) && !finished) begin
      finished = 1'b1;
      $display("%t ERROR watchdog: run exceeded %0d cycles (offering %0d, queue %0d, pending pages %0d, page beat %0d)",
               $realtime, watchdog_cycles, offering, ingest_queue.size(), pending_pages, page_beat);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // AHB MONITOR
  always @(posedge hclk) begin : ahb_monitor
    if (reset_seen) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp %b, not OKAY", ahb_hresp));
    end
  end

  // AHB ACCESS
  // Inputs change at the falling edge of hclk. Set from a task at a rising edge, they were taken by the slave at
  // that same edge in the simulator, a race that the half-cycle offset avoids.
  task automatic ahb_address(logic select, logic [1:0] transfer, logic write, logic [2:0] size, logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = transfer;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // Data phase with no transfer behind it, read data taken at the edge that ends it
  task automatic ahb_data(logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = write_data;
    @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  function automatic void check_read_known(logic [11:0] address, logic [31:0] read_data);
    if ($isunknown(read_data))
      fail($sformatf("read of 0x%03h returns unknown bits %08h", address, read_data));
  endfunction

  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    ahb_address(1'b1, 2'b10, write, 3'b010, address);
    ahb_data(write ? write_data : 32'h0, read_data);
    if (!write)
      check_read_known(address, read_data);
  endtask

  // A write and a read of one address back to back, the read's address phase in the write's data phase.
  task automatic ahb_write_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    ahb_address(1'b1, 2'b10, 1'b1, 3'b010, address);
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    ahb_data(32'h0, read_data);
    check_read_known(address, read_data);
  endtask

  task automatic ahb_write_as(logic select, logic [1:0] transfer, logic [2:0] size, logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_address(select, transfer, 1'b1, size, address);
    ahb_data(data, unused);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int status_bit, logic value, int reads, string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (status[status_bit] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d (%s) not %0d after %0d reads", status_bit, what, value, reads));
  endtask

  task automatic read_counter(logic [11:0] address, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(address, low);
    ahb_read(address + 12'h4, high);
    value = longint'({high, low});
  endtask

  task automatic take_snapshot(logic enable);
    ahb_write(ADDR_CTRL, CTRL_SNAPSHOT | (enable ? CTRL_ENABLE : 32'h0));
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 200, "snapshot_busy");
  endtask

  // Exact only when the block is quiet, so refill must be stopped beforehand.
  task automatic check_counters(logic enable);
    longint value;
    logic [31:0] level_word;
    int level_sum = 0;
    take_snapshot(enable);
    read_counter(ADDR_TUPLES_IN, value);
    if (value != tuples_in)
      fail($sformatf("TUPLES_IN %0d, expected %0d", value, tuples_in));
    read_counter(ADDR_PAGES_OUT, value);
    if (value != pages_out)
      fail($sformatf("PAGES_OUT %0d, expected %0d", value, pages_out));
    read_counter(ADDR_REFILL_WORDS, value);
    if (value != refill_words)
      fail($sformatf("REFILL_WORDS %0d, expected %0d", value, refill_words));
    read_counter(ADDR_STALL_CYCLES, value);
    if (stall_slack ? (value > stall_cycles + 1 || value + 3 < stall_cycles) : value != stall_cycles)
      fail($sformatf("STALL_CYCLES %0d, expected %0d", value, stall_cycles));
    for (int word = 0; word < TILES / 2; word++) begin
      ahb_read(ADDR_FREE_LEVEL + 12'(4 * word), level_word);
      if (level_word[8:0] > 9'(FREE_DEPTH) || level_word[24:16] > 9'(FREE_DEPTH) || level_word[15:9] != 0 || level_word[31:25] != 0)
        fail($sformatf("FREE_LEVEL%0d reads %08h", word, level_word));
      level_sum += int'(level_word[8:0]) + int'(level_word[24:16]);
    end
    // Every page on egress took one link, and every open chain one first host page.
    if (longint'(level_sum) != refill_words - pages_out - longint'(open_chains()))
      fail($sformatf("free levels add to %0d, expected %0d", level_sum, refill_words - pages_out - open_chains()));
  endtask

  task automatic check_levels(int expected [TILES], string when);
    logic [31:0] level_word;
    for (int word = 0; word < TILES / 2; word++) begin
      ahb_read(ADDR_FREE_LEVEL + 12'(4 * word), level_word);
      if (int'(level_word[8:0]) != expected[2 * word] || int'(level_word[24:16]) != expected[2 * word + 1])
        fail($sformatf("%s: FREE_LEVEL%0d reads %08h, expected tiles %0d and %0d at %0d and %0d", when, word, level_word,
                       2 * word, 2 * word + 1, expected[2 * word], expected[2 * word + 1]));
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(bit check_empty);
    wait_ingest_idle();
    while (pending_pages != 0 || page_beat != 0)
      @(posedge clk);
    if (check_empty)
      wait_status(STATUS_EMPTY, 1'b1, 400, "empty");
  endtask

  // BRING-UP
  task automatic bring_up(bit enable);
    logic [31:0] status;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(0.37 * clk_period_ns);
    while (low_edges < 6)
      @(posedge clk);
    #(0.37 * clk_period_ns);
    rst_n = 1'b1;
    ahb_expect(ADDR_ID, BLOCK_ID, "ID");
    wait_status(STATUS_CORE_READY, 1'b1, 200, "core_ready");
    read_status(status);
    if (status[3:0] !== 4'b0011)
      fail($sformatf("STATUS %08h after reset, expected ready and empty", status));
    if (enable)
      ahb_write(ADDR_CTRL, CTRL_ENABLE);
  endtask

  // TRAFFIC
  longint unsigned row_serial = 0;
  logic [15:0] row_tag = 16'hE000;

  function automatic logic [127:0] make_tuple(logic [63:0] key);
    row_serial++;
    return {row_tag, 48'(row_serial), key};
  endfunction

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  // Rates of valid lanes, partial lanes and gaps in percent, of tlast in per mille. Keys are random, or from the
  // table for one tile, or for a subset of partitions spread over every tile.
  task automatic random_beats(int beats, int valid_percent, int partial_percent, int last_per_mille, int gap_percent,
                              int tile = -1, int partitions = PARTITIONS);
    for (int i = 0; i < beats; i++) begin
      logic [511:0] data;
      logic [63:0] keep;
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] key;
        if (tile >= 0)
          key = key_for(64 * tile + int'($urandom_range(63)));
        else if (partitions < PARTITIONS)
          key = key_for(int'($urandom_range(partitions - 1)) * (PARTITIONS / partitions) + int'($urandom_range(1)));
        else
          key = random_key();
        if (int'($urandom_range(99)) < valid_percent) begin
          data[128*lane +: 128] = make_tuple(key);
          keep[16*lane +: 16] = 16'hFFFF;
        end else begin
          data[128*lane +: 128] = {$urandom, $urandom, key};
          keep[16*lane +: 16] = int'($urandom_range(99)) < partial_percent ? 16'($urandom_range(16'hFFFE)) : 16'h0;
        end
      end
      if (gap_percent != 0 && int'($urandom_range(99)) < gap_percent)
        push_marker(ENTRY_GAP, 1 + int'($urandom_range(6)));
      push_beat(data, keep, last_per_mille != 0 && int'($urandom_range(999)) < last_per_mille);
    end
  endtask

  int background_running = 0;

  task automatic background_beats(int beats, int valid_percent, int partial_percent, int last_per_mille, int gap_percent,
                                  int partitions = PARTITIONS);
    background_running++;
    fork
      begin
        random_beats(beats, valid_percent, partial_percent, last_per_mille, gap_percent, -1, partitions);
        background_running--;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background_running != 0)
      @(posedge clk);
  endtask

  // Sixteen partitions, two in each tile, fill pages quickly.
  task automatic few_partition_beats(int beats);
    for (int i = 0; i < beats; i++) begin
      logic [511:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[128*lane +: 128] = make_tuple(key_for(64 * int'($urandom_range(TILES - 1)) + 20 + int'($urandom_range(1))));
      push_beat(data, '1, 1'b0);
    end
  endtask

  task automatic background_few(int beats);
    background_running++;
    fork
      begin
        few_partition_beats(beats);
        background_running--;
      end
    join_none
  endtask

  task automatic marker_beat();
    push_beat({16{32'hDEAD_BEEF}}, '0, 1'b1);
  endtask

  // Tuples in random partition order, a fixed number for each partition.
  task automatic budget_beats(int per_partition);
    int budget [PARTITIONS];
    int open_list [$];
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      budget[partition] = per_partition;
      open_list.push_back(partition);
    end
    while (open_list.size() != 0) begin
      logic [511:0] data;
      logic [63:0] keep = '0;
      for (int lane = 0; lane < 4 && open_list.size() != 0; lane++) begin
        int pick = int'($urandom_range(open_list.size() - 1));
        int partition = open_list[pick];
        data[128*lane +: 128] = make_tuple(key_for(partition));
        keep[16*lane +: 16] = 16'hFFFF;
        budget[partition]--;
        if (budget[partition] == 0)
          open_list.delete(pick);
      end
      push_beat(data, keep, 1'b0);
    end
  endtask

  // MODEL STIMULUS FILES
  logic [63:0] stimulus [STIM_DEPTH];
  logic [71:0] expected_digest [PARTITIONS];

  task automatic play_file(string name);
    logic [15:0] segment_id;
    longint unsigned serial = 0;
    logic [31:0] status;
    for (int i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < PARTITIONS; i++)
      expected_digest[i] = '0;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expected_digest);
    if (stimulus[0][63:60] != ACTION_SEGMENT || stimulus[0][15:0] == 0 || expected_digest[0] == 0) begin
      fail($sformatf("tests/cases/%s.stim.hex or .expect.hex is missing or malformed", name));
      return;
    end
    segment_id = stimulus[0][15:0];
    wait_drained(1'b0);
    segment_begin();

    for (int i = 1; i < STIM_DEPTH; i++) begin
      logic [63:0] word = stimulus[i];
      logic [3:0] action = word[63:60];
      if (action == ACTION_END)
        break;
      case (action)
        ACTION_BEAT: begin
          logic [511:0] data;
          logic [63:0] keep;
          for (int lane = 0; lane < 4; lane++) begin
            logic [13:0] field = word[14*lane +: 14];
            logic [63:0] key = key_table[field[10:0]][79:16];
            case (field[13:12])
              LANE_TUPLE: begin
                data[128*lane +: 128] = {segment_id, 48'(serial), key};
                keep[16*lane +: 16] = 16'hFFFF;
                serial++;
              end
              LANE_PARTIAL: begin
                data[128*lane +: 128] = {16'hBAD0, 48'(serial), key};
                keep[16*lane +: 16] = 16'hFFFF ^ (16'h1 << field[3:0]);
              end
              default: begin
                data[128*lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
                keep[16*lane +: 16] = 16'h0;
              end
            endcase
          end
          push_beat(data, keep, word[56]);
        end
        ACTION_REG_FLUSH: begin
          longint value;
          wait_ingest_idle();
          expect_flush();
          ahb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH | CTRL_SNAPSHOT);
          wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 200, "snapshot_busy");
          read_counter(ADDR_TUPLES_IN, value);
          if (value != tuples_in)
            fail($sformatf("TUPLES_IN %0d in a snapshot taken with the flush, expected %0d", value, tuples_in));
          wait_drained(1'b1);
        end
        ACTION_IDLE: push_marker(ENTRY_GAP, int'(word[15:0]));
        ACTION_WINDOW_START: push_marker(ENTRY_WINDOW_START, int'(word[7:0]));
        ACTION_WINDOW_END: push_marker(ENTRY_WINDOW_END, int'(word[7:0]));
        ACTION_NO_STALL_START: push_marker(ENTRY_NO_STALL_START, int'(word[15:0]));
        ACTION_NO_STALL_END: push_marker(ENTRY_NO_STALL_END, 0);
        default: fail($sformatf("tests/cases/%s.stim.hex line %0d: action %0d", name, i, action));
      endcase
    end

    wait_drained(1'b1);
    segment_active = 1'b0;
    begin
      int wrong = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        logic [71:0] seen = {16'(segment_pages[partition]), 24'(segment_tuples[partition]), segment_digest[partition]};
        if (seen != expected_digest[partition]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: partition %0d gave %0d pages, %0d tuples, digest %08h; the model expects %0d, %0d, %08h",
                           name, partition, segment_pages[partition], segment_tuples[partition], segment_digest[partition],
                           expected_digest[partition][71:56], expected_digest[partition][55:32], expected_digest[partition][31:0]));
        end
      end
      if (wrong != 0)
        fail($sformatf("%s: %0d partitions differ from the reference model", name, wrong));
      else
        $display("%t %s: every partition matches the reference model", $realtime, name);
    end
  endtask

  // FIGURES
  task automatic report_window(int id, string name, real minimum);
    real rate;
    if (!window_done[id] || window_last_cycle[id] <= window_first_cycle[id]) begin
      fail($sformatf("rate window %s was not measured", name));
      return;
    end
    rate = real'(window_last_tuples[id] - window_first_tuples[id]) / real'(window_last_cycle[id] - window_first_cycle[id]);
    $display("FIGURE %s %0.4f", name, rate);
    $display("%s: %0d tuples in %0d cycles, in_tready low in %0d of them, no beat offered in %0d, %0d egress beats",
             name, window_last_tuples[id] - window_first_tuples[id], window_last_cycle[id] - window_first_cycle[id],
             window_last_stalled[id] - window_first_stalled[id], window_last_idle[id] - window_first_idle[id],
             window_last_egress[id] - window_first_egress[id]);
    if (rate < minimum)
      fail($sformatf("%s %0.4f is below %0.2f", name, rate, minimum));
  endtask

  // FINAL CHECKS
  task automatic finish_run(logic enable);
    marker_beat();
    wait_drained(1'b1);
    if (open_tuple_count() != 0)
      fail($sformatf("%0d tuples still open after the final flush", open_tuple_count()));
    // A word still offered here waits on a full list, so the levels hold still.
    refill_mode = REFILL_OFF;
    wait_cycles(40);
    check_counters(enable);
  endtask

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d tuples, %0d pages, %0d refill words, %0d core resets", tuples_total, pages_total, refill_total, core_resets);
    if (errors != 0 || finished) begin
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", errors);
    end else
      $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    int beats = 6000;
    int warm = 2600;
    void'($value$plusargs("beats=%d", beats));
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    random_beats(warm, 100, 0, 0, 0);
    push_marker(ENTRY_WINDOW_START, WINDOW_WORKLOAD);
    random_beats(beats - warm, 100, 0, 0, 0);
    push_marker(ENTRY_WINDOW_END, WINDOW_WORKLOAD);
    finish_run(1'b1);
    report_window(WINDOW_WORKLOAD, "tuples_per_cycle", 3.96);
    $display("FIGURE window_start_ns %0.3f", window_first_ns[WINDOW_WORKLOAD]);
    $display("FIGURE window_end_ns %0.3f", window_last_ns[WINDOW_WORKLOAD]);
  endtask

  task automatic test_spread();
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    play_file("spread");
    finish_run(1'b1);
    report_window(WINDOW_SPREAD, "tuples_per_cycle_spread", 3.96);
  endtask

  task automatic test_hot();
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    wait_cycles(300);
    play_file("hot");
    finish_run(1'b1);
    report_window(WINDOW_ONE_PARTITION, "one_partition_tuples_per_cycle", 0.99);
  endtask

  task automatic test_hot_order();
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    wait_cycles(300);
    play_file("hot_order");
    finish_run(1'b1);
  endtask

  // Tuples of the listed partitions in list order, four to a beat.
  task automatic partition_beats(ref int partitions [$]);
    while (partitions.size() != 0) begin
      logic [511:0] data = '0;
      logic [63:0] keep = '0;
      for (int lane = 0; lane < 4 && partitions.size() != 0; lane++) begin
        data[128*lane +: 128] = make_tuple(key_for(partitions.pop_front()));
        keep[16*lane +: 16] = 16'hFFFF;
      end
      push_beat(data, keep, 1'b0);
    end
  endtask

  function automatic void repeat_partition(ref int partitions [$], input int partition, input int count);
    repeat (count)
      partitions.push_back(partition);
  endfunction

  // LONE PAGE LATENCY
  // Fifteen tuples wait in local partitions 0 to 15 of every tile, and a lone sixteenth tuple then fills each
  // page in a quiet block, which puts that last write into every bank from both pipes. Per the latency plan
  // the tuple is written 4 + row edges after ingest, and the first drain read comes 4 edges after the write:
  // epoch e + 2 begins an edge after the close when no write is buffered, then the pick is registered, the
  // page loaded and beat 0 read. The drain path takes 5 + row edges, and 7 and 8 for tiles 6 and 7. Row 0
  // takes one edge more on the ingest path than the plan's rule gives, because station 0 decides at its head
  // and copies the beat into its delivery register.
  function automatic int lone_page_cycles(int tile);
    int row = tile / 2;
    return (4 + row + (row == 0 ? 1 : 0)) + 4 + (row == 3 ? 7 + tile % 2 : 5 + row);
  endfunction

  task automatic page_latency();
    int partitions [$];
    int partition;
    int latency;
    int longest = 0;
    longint accepted_at;
    logic [511:0] data = '0;
    for (int tile = 0; tile < TILES; tile++)
      for (int local_partition = 0; local_partition < 16; local_partition++)
        repeat_partition(partitions, 64 * tile + local_partition, PAGE_TUPLES - 1);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
    if (pending_pages != 0 || eg_tvalid !== 1'b0)
      fail("a page left before it was full");

    for (int tile = 0; tile < TILES; tile++)
      for (int local_partition = 0; local_partition < 16; local_partition++) begin
        partition = 64 * tile + local_partition;
        data[127:0] = make_tuple(key_for(partition));
        push_beat(data, 64'h0000_0000_0000_FFFF, 1'b0);
        wait_ingest_idle();
        accepted_at = last_accept_cycle;
        while (egress_rise_cycle <= accepted_at && cycle - accepted_at < 200)
          @(posedge clk);
        latency = int'(egress_rise_cycle - accepted_at);
        if (egress_rise_cycle <= accepted_at)
          fail($sformatf("lone page of partition %0d: no egress beat within 200 cycles", partition));
        else if (latency != lone_page_cycles(tile))
          fail($sformatf("lone page of partition %0d: eg_tvalid %0d cycles after the last tuple was taken, the latency plan gives %0d",
                         partition, latency, lone_page_cycles(tile)));
        if (tile == 7 && latency > longest)
          longest = latency;
        wait_drained(1'b0);
        wait_cycles(8);
      end
    $display("FIGURE page_latency_cycles %0d", longest);
  endtask

  task automatic test_tile();
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    wait_cycles(300);
    page_latency();
    play_file("tile");
    play_file("partition_order");
    finish_run(1'b1);
    // A random burst loses rate to the uneven split between the two pipes. The intake model of the reference
    // model gives 1.84 tuples a cycle at a depth of 8 and 1.77 at 6, and the floor is 0.04 below.
    report_window(WINDOW_TILE_BURST, "tile_burst_tuples_per_cycle", sb_pkg::INTAKE_DEPTH >= 8 ? 1.80 : 1.73);
    report_window(WINDOW_TILE_TURN, "tile_turn_tuples_per_cycle", 1.96);
    // Partition order sends sixteen beats in a row to one tile, so the block must keep at least that tile's rate.
    report_window(WINDOW_PARTITION_ORDER, "tuples_per_cycle_partition_order", 2.0);
  endtask

  // DRAIN ORDER
  // Slot {pipe, index} of a tile belongs to local partition 2 * index + pipe. In every test tile, with egress
  // held, four pages fill the return path and leave the drain's reader stuck on one of them (blockers in slots
  // 48 to 51). Thirteen pages then wait in the drain table, their partitions write into the other halves to
  // set the pages' classes, and the row's other tile closes three plain pages behind them.
  localparam int ORDER_PAGES = 13;
  localparam int ORDER_PARTNER_PAGES = 3;
  localparam int ORDER_RANKED = 5;            // level 3 and level 2 pages, in their order

  // Local partitions of the test tiles, in the order of the lists
  function automatic void tile_partitions(ref int partitions [$], input int parity, input int local_partition, input int count);
    for (int tile = parity; tile < TILES; tile += 2)
      repeat_partition(partitions, 64 * tile + local_partition, count);
  endfunction

  function automatic string order_text(int partitions [ORDER_PAGES]);
    string text = "";
    foreach (partitions[i])
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", partitions[i])};
    return text;
  endfunction

  function automatic int first_of(int local_partition, int tile);
    foreach (page_order[i])
      if (page_order[i] == 64 * tile + local_partition)
        return i;
    return -1;
  endfunction

  function automatic int second_of(int local_partition, int tile);
    int seen = 0;
    foreach (page_order[i])
      if (page_order[i] == 64 * tile + local_partition) begin
        seen++;
        if (seen == 2)
          return i;
      end
    return -1;
  endfunction

  task automatic hold_with_blockers(int parity);
    int partitions [$];
    int blockers [4] = '{33, 35, 37, 39};
    egress_mode = EGRESS_HOLD;
    foreach (blockers[i])
      tile_partitions(partitions, parity, blockers[i], PAGE_TUPLES);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
  endtask

  task automatic release_egress();
    page_order.delete();
    order_logging = 1'b1;
    egress_mode = EGRESS_READY;
    wait_drained(1'b0);
    order_logging = 1'b0;
  endtask

  // Test tiles are those of the given parity, and the other tile of each row is the partner.
  task automatic drain_order(int parity);
    int partitions [$];
    int partner [ORDER_PARTNER_PAGES] = '{40, 42, 41};
    int expected [ORDER_PAGES] = '{60, 9, 21, 10, 18, 13, 25, 6, 8, 14, 46, 3, 59};
    int where;
    int previous;
    int partner_before;
    int ranked_last;

    hold_with_blockers(parity);

    // Full pages, with partition 14 last on pipe 0 and the pipe then idle.
    foreach (expected[i])
      if (expected[i] != 14)
        tile_partitions(partitions, parity, expected[i], PAGE_TUPLES);
    tile_partitions(partitions, parity, 14, PAGE_TUPLES);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);

    // Writes into the other halves give pressure level 3 (60, the last on pipe 0), level 2 (10, 18, 21 and 9,
    // the last on pipe 1), level 1 (13) and urgency alone (6 and 25). Pages 8, 14, 46, 3 and 59 stay plain.
    tile_partitions(partitions, parity, 10, 9);
    tile_partitions(partitions, parity, 18, 9);
    tile_partitions(partitions, parity, 6, 2);
    tile_partitions(partitions, parity, 60, 13);
    tile_partitions(partitions, parity, 13, 5);
    tile_partitions(partitions, parity, 25, 2);
    // Partitions 21 and 9 alternate, so that the pipe's last table read returns the fill before the last write.
    repeat (9) begin
      tile_partitions(partitions, parity, 21, 1);
      tile_partitions(partitions, parity, 9, 1);
    end
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
    foreach (partner[i])
      tile_partitions(partitions, 1 - parity, partner[i], PAGE_TUPLES);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
    if (page_beat != 0 || pending_pages == 0 || eg_tvalid !== 1'b1)
      fail("drain order: egress was not held with pages waiting");

    // Level 3 first, then level 2 in round robin from the slot after the last one served. The other pages
    // closed together, so they share the oldest age, which goes before level 1, urgency and the rest: they
    // follow in any order. A station takes the tile with the page at level 3 first.
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2) begin
      partner_before = 0;
      where = first_of(60, tile);
      for (int i = 0; i < where; i++)
        if (page_order[i] / 64 == (tile ^ 1))
          partner_before++;
      if (partner_before != 0)
        fail($sformatf("station %0d sent %0d pages of tile %0d before the page at pressure level 3 of tile %0d",
                       tile / 2, partner_before, tile ^ 1, tile));
      previous = -1;
      foreach (expected[i]) begin
        where = first_of(expected[i], tile);
        if (where < 0 || (i < ORDER_RANKED && where <= previous) || (i >= ORDER_RANKED && where <= ranked_last)) begin
          fail($sformatf("drain order of tile %0d: the page of local partition %0d left out of place, expected order %s",
                         tile, expected[i], order_text(expected)));
          break;
        end
        previous = where;
        if (i == ORDER_RANKED - 1)
          ranked_last = where;
      end
    end

    // A page that waits unstarted while its partition fills the other half must keep its own header and data:
    // partition 60 closes a page into its slot and stalls on the next one. It writes four tuples beyond that
    // page while the page is young, and partition 6 does the same, so both drain as hot partitions. Partition
    // 60's second full page is therefore urgent from its close and leaves before the plain page of partition
    // 19, which closed long before it.
    hold_with_blockers(parity);
    tile_partitions(partitions, parity, 6, PAGE_TUPLES - 2 + 4);
    tile_partitions(partitions, parity, 60, 3 + PAGE_TUPLES);
    tile_partitions(partitions, parity, 19, PAGE_TUPLES);
    tile_partitions(partitions, parity, 21, PAGE_TUPLES - 9);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2)
      if (second_of(60, tile) < 0 || first_of(19, tile) < 0 || second_of(60, tile) > first_of(19, tile))
        fail($sformatf("tile %0d: the second full page of hot partition %0d left after the plain page of partition %0d",
                       tile, 64 * tile + 60, 64 * tile + 19));

    // A flushed page of a hot partition is not urgent, and a full page closing elsewhere on its pipe leaves it
    // so. It waits behind the flushed page of partition 0, the next slot in round robin.
    hold_with_blockers(parity);
    tile_partitions(partitions, parity, 0, 1);
    partition_beats(partitions);
    marker_beat();
    wait_ingest_idle();
    wait_cycles(100);
    tile_partitions(partitions, parity, 20, PAGE_TUPLES);
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(100);
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2)
      if (first_of(0, tile) < 0 || first_of(0, tile) > first_of(6, tile))
        fail($sformatf("tile %0d: the flushed page of hot partition %0d left before that of partition %0d", tile,
                       64 * tile + 6, 64 * tile));

    run_order(parity);
    young_order(parity);
  endtask

  // Tuples of one partition in each test tile in turn, in beats of that partition alone, so that its pipe
  // writes them in consecutive cycles.
  task automatic run_beats(int parity, int local_partition, int count);
    int partitions [$];
    for (int tile = parity; tile < TILES; tile += 2) begin
      repeat_partition(partitions, 64 * tile + local_partition, count);
      partition_beats(partitions);
    end
  endtask

  // RUN RULE AND AGE ORDER
  // A run is long from its ninth write. Partitions 44 (pipe 0) and 3 (pipe 1) hold seven tuples and close their
  // pages with the ninth write of a run that goes on for two tuples more, so both turn hot and their pages are
  // at risk. Partitions 48 (pipe 0) and 49 (pipe 1) hold eight and close with the eighth write of such a run, so
  // their pages are only urgent. They and the plain pages of 2 and 57 close some 300 cycles after the plain page
  // of 30, which is therefore the oldest. No other partition of pipe 1 writes after the run of 3, whose page is
  // then urgent by its own write alone.
  // Partition 48 is the last to write on pipe 0 before the wait, and its run is the pipe's next write, so the
  // run must start afresh after the idle cycles although the partition is the same. Every other run starts
  // right after a write of another partition of its pipe.
  localparam int RUN_LONG = 9;
  localparam int RUN_AGE_CYCLES = 300;

  task automatic run_order(int parity);
    int partitions [$];
    int at_risk [2] = '{44, 3};
    int younger [4] = '{48, 49, 2, 57};
    int oldest;

    hold_with_blockers(parity);
    tile_partitions(partitions, parity, 30, PAGE_TUPLES);
    partition_beats(partitions);

    // The four partitions alternate on each pipe, so that none of them starts a run here, and 48 and 49 write
    // last.
    for (int tile = parity; tile < TILES; tile += 2)
      for (int i = 0; i < PAGE_TUPLES - RUN_LONG + 1; i++) begin
        partitions.push_back(64 * tile + 48);
        partitions.push_back(64 * tile + 49);
        if (i < PAGE_TUPLES - RUN_LONG) begin
          partitions.push_back(64 * tile + 44);
          partitions.push_back(64 * tile + 3);
        end
      end
    partition_beats(partitions);
    wait_ingest_idle();
    wait_cycles(RUN_AGE_CYCLES);

    run_beats(parity, 48, RUN_LONG - 1 + 2);
    tile_partitions(partitions, parity, 2, PAGE_TUPLES);
    tile_partitions(partitions, parity, 57, PAGE_TUPLES);
    partition_beats(partitions);
    run_beats(parity, 49, RUN_LONG - 1 + 2);
    run_beats(parity, 44, RUN_LONG + 2);
    run_beats(parity, 3, RUN_LONG + 2);
    wait_ingest_idle();
    wait_cycles(100);
    if (page_beat != 0 || pending_pages == 0 || eg_tvalid !== 1'b1)
      fail("run order: egress was not held with pages waiting");

    // Pages at risk first, then the oldest page, then the rest.
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2) begin
      oldest = first_of(30, tile);
      foreach (at_risk[i])
        if (first_of(at_risk[i], tile) < 0 || first_of(at_risk[i], tile) > oldest)
          fail($sformatf("tile %0d: the page closed by the ninth write of a run of partition %0d left after the older plain page of partition %0d",
                         tile, 64 * tile + at_risk[i], 64 * tile + 30));
      foreach (younger[i])
        if (first_of(younger[i], tile) < 0 || first_of(younger[i], tile) < oldest)
          fail($sformatf("tile %0d: the page of partition %0d left before the older plain page of partition %0d", tile,
                         64 * tile + younger[i], 64 * tile + 30));
    end

    // The tuples beyond the runs go out as flushed pages.
    marker_beat();
    wait_drained(1'b0);
  endtask

  // YOUNG BOUND AND AGE ORDER
  // Each test tile gives eight local partitions to each of three roles, shifted by eight a tile, so that every
  // slot takes every role in one of the eight tiles. Tile t uses local partitions (8t + offset) mod 64: late
  // from offset 0, old from 24, early from 48, and blockers at 9, 11, 13 and 15. Every role partition holds 15
  // tuples before the round, so that a single write closes its page.
  //
  // First the late partitions close their pages, then the early ones, and each writes four tuples into its
  // other half, the early ones at most 32 cycles after the close (age 0 or 1, young) and the late ones 266 to
  // 287 cycles after it (age 4 or 5). Only the early partitions are fast, so only their pages are at risk and
  // must leave before every page of a late partition.
  //
  // Then the old partitions close plain pages, and some 290 cycles later the early and late partitions close
  // their next pages. The early partitions are still hot, so their pages are urgent from the close and go
  // first. The first of them closes alone and takes the reader from a blocker page that has not issued a beat,
  // and the others must not take it back: it leaves first, and the rest follow in slot order after it. Where
  // the blockers left the reader part-way through a page, the early pages follow that page in slot order
  // instead. The old pages are then the oldest, and every one of them must leave before the late partitions'
  // plain pages.
  localparam int ROLE_PAGES = 8;
  localparam int ROLE_LATE = 0;
  localparam int ROLE_OLD = 24;
  localparam int ROLE_EARLY = 48;
  localparam int LATE_GAP_CYCLES = 215;
  localparam int OLD_GAP_CYCLES = 120;

  typedef int queue_t [$];

  function automatic int shifted_partition(int tile, int offset);
    return 64 * tile + (8 * tile + offset) % 64;
  endfunction

  function automatic int slot_of(int partition);
    return 32 * (partition % 2) + (partition % 64) / 2;
  endfunction

  // Beats with lane j in test tile parity + 2j, each lane to the shifted partition of its tile.
  task automatic shifted_beats(int parity, int offset, int count);
    repeat (count) begin
      logic [511:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[128*lane +: 128] = make_tuple(key_for(shifted_partition(parity + 2 * lane, offset)));
      push_beat(data, '1, 1'b0);
    end
  endtask

  task automatic shifted_blockers(int parity);
    egress_mode = EGRESS_HOLD;
    for (int blocker = 9; blocker <= 15; blocker += 2)
      shifted_beats(parity, blocker, PAGE_TUPLES);
    wait_ingest_idle();
    wait_cycles(100);
  endtask

  function automatic int role_first(int tile, int offset);
    int first = -1;
    for (int i = 0; i < ROLE_PAGES; i++) begin
      int where = first_of(shifted_partition(tile, offset + i) % 64, tile);
      if (where < 0)
        return -1;
      if (first < 0 || where < first)
        first = where;
    end
    return first;
  endfunction

  function automatic int role_last(int tile, int offset);
    int last = -1;
    for (int i = 0; i < ROLE_PAGES; i++) begin
      int where = first_of(shifted_partition(tile, offset + i) % 64, tile);
      if (where < 0)
        return page_order.size();
      if (where > last)
        last = where;
    end
    return last;
  endfunction

  function automatic int role_index(int tile, int offset, int partition);
    for (int i = 0; i < ROLE_PAGES; i++)
      if (partition == shifted_partition(tile, offset + i))
        return i;
    return -1;
  endfunction

  // Partitions of a role in slot order, from the first slot at or after the given one
  function automatic queue_t round_robin(int tile, int offset, int first_slot);
    queue_t order;
    for (int step = 0; step < 64; step++)
      for (int i = 0; i < ROLE_PAGES; i++)
        if (slot_of(shifted_partition(tile, offset + i)) == (first_slot + step) % 64)
          order.push_back(shifted_partition(tile, offset + i));
    return order;
  endfunction

  function automatic string queue_text(queue_t partitions);
    string text = "";
    foreach (partitions[i])
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", partitions[i])};
    return text;
  endfunction

  task automatic young_order(int parity);
    queue_t early_pages;
    int previous_page;

    for (int offset = 0; offset < 64; offset += 24)
      for (int i = 0; i < ROLE_PAGES; i++)
        shifted_beats(parity, offset + i, PAGE_TUPLES - 1);
    wait_ingest_idle();

    // Four tuples into the other halves, young and late
    shifted_blockers(parity);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_LATE + i, 1);
    push_marker(ENTRY_GAP, LATE_GAP_CYCLES);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_EARLY + i, 1);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_EARLY + i, 4);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_LATE + i, 4);
    wait_ingest_idle();
    wait_cycles(100);
    if (page_beat != 0 || pending_pages == 0 || eg_tvalid !== 1'b1)
      fail("young order: egress was not held with pages waiting");
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2)
      if (role_last(tile, ROLE_EARLY) > role_first(tile, ROLE_LATE))
        fail($sformatf("tile %0d: a page whose partition wrote four tuples while it was young left after one whose partition wrote them 266 to 287 cycles after its close (local partitions %0d to %0d and %0d to %0d)",
                       tile, shifted_partition(tile, ROLE_EARLY) % 64, shifted_partition(tile, ROLE_EARLY + ROLE_PAGES - 1) % 64,
                       shifted_partition(tile, ROLE_LATE) % 64, shifted_partition(tile, ROLE_LATE + ROLE_PAGES - 1) % 64));

    // Next pages of the hot and the plain partitions, behind older plain pages
    shifted_blockers(parity);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_OLD + i, 1);
    push_marker(ENTRY_GAP, OLD_GAP_CYCLES);
    shifted_beats(parity, ROLE_EARLY, PAGE_TUPLES - 4);
    push_marker(ENTRY_GAP, 60);
    for (int i = 1; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_EARLY + i, PAGE_TUPLES - 4);
    for (int i = 0; i < ROLE_PAGES; i++)
      shifted_beats(parity, ROLE_LATE + i, PAGE_TUPLES - 4);
    wait_ingest_idle();
    wait_cycles(150);
    if (page_beat != 0 || pending_pages == 0 || eg_tvalid !== 1'b1)
      fail("age order: egress was not held with pages waiting");
    release_egress();
    for (int tile = parity; tile < TILES; tile += 2) begin
      // Early pages in the order they left, and the tile's page before them
      early_pages.delete();
      previous_page = -1;
      foreach (page_order[i]) begin
        if (role_index(tile, ROLE_EARLY, page_order[i]) >= 0)
          early_pages.push_back(page_order[i]);
        else if (early_pages.size() == 0 && page_order[i] / 64 == tile)
          previous_page = page_order[i];
      end
      if (early_pages != round_robin(tile, ROLE_EARLY, slot_of(shifted_partition(tile, ROLE_EARLY)))
          && (previous_page < 0 || early_pages != round_robin(tile, ROLE_EARLY, slot_of(previous_page) + 1)))
        fail($sformatf("tile %0d: pages at risk left in the order %s, not in slot order from partition %0d, which closed first, nor from the page read before them",
                       tile, queue_text(early_pages), shifted_partition(tile, ROLE_EARLY)));
      if (role_last(tile, ROLE_EARLY) > role_first(tile, ROLE_OLD))
        fail($sformatf("tile %0d: an older plain page left before the next full page of a hot partition (local partitions %0d to %0d)",
                       tile, shifted_partition(tile, ROLE_EARLY) % 64, shifted_partition(tile, ROLE_EARLY + ROLE_PAGES - 1) % 64));
      if (role_last(tile, ROLE_OLD) > role_first(tile, ROLE_LATE))
        fail($sformatf("tile %0d: a plain page of local partitions %0d to %0d left after a page of local partitions %0d to %0d, which closed some 290 cycles later",
                       tile, shifted_partition(tile, ROLE_OLD) % 64, shifted_partition(tile, ROLE_OLD + ROLE_PAGES - 1) % 64,
                       shifted_partition(tile, ROLE_LATE) % 64, shifted_partition(tile, ROLE_LATE + ROLE_PAGES - 1) % 64));
    end
  endtask

  // In each tile in turn, pipe 0 alternates between indices a and a + 1 and pipe 1 between a - 4 and a - 3.
  // With equal fills both pipes then write the same bank, and each pipe writes it in two cycles running, while
  // the drain reads their pages. The shared write buffers fill and empty in every order. The pattern repeats
  // on some banks only, so it runs for a = 4 and again for a = 5.
  task automatic bank_collisions(int beats);
    int partitions [$];
    for (int offset = 0; offset < 2; offset++)
      for (int tile = 0; tile < TILES; tile++) begin
        repeat (beats) begin
          partitions.push_back(64 * tile + 8 + 2 * offset);
          partitions.push_back(64 * tile + 1 + 2 * offset);
          partitions.push_back(64 * tile + 10 + 2 * offset);
          partitions.push_back(64 * tile + 3 + 2 * offset);
        end
        partition_beats(partitions);
      end
  endtask

  task automatic test_backpressure();
    longint accepted;
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    wait_cycles(300);
    drain_order(0);
    drain_order(1);
    bank_collisions(48);
    wait_ingest_idle();

    // Egress random, ingest with gaps and partial lanes, a flush in the middle. Keys go to 128 partitions so
    // that the flush makes few pages.
    egress_mode = EGRESS_RANDOM;
    egress_percent = 50;
    random_beats(400, 90, 40, 0, 20, -1, 64);
    marker_beat();
    random_beats(400, 90, 40, 0, 20, -1, 64);
    wait_ingest_idle();

    // egress held until ingest stops, then released
    egress_mode = EGRESS_HOLD;
    background_few(600);
    wait_cycles(600);
    accepted = tuples_total;
    wait_cycles(200);
    if (tuples_total != accepted || !offering)
      fail($sformatf("ingest did not stop with egress held for 600 cycles (%0d tuples taken in the last 200)",
                     tuples_total - accepted));
    if (eg_tvalid !== 1'b1)
      fail("no egress beat offered while egress is held");
    egress_mode = EGRESS_READY;
    wait_background();

    // bursty egress with refill gaps
    egress_mode = EGRESS_RANDOM;
    egress_percent = 85;
    refill_mode = REFILL_RANDOM;
    refill_percent = 30;
    random_beats(800, 95, 20, 0, 5, -1, 64);
    wait_ingest_idle();
    egress_percent = 20;
    random_beats(200, 100, 0, 0, 0, -1, 64);
    wait_ingest_idle();
    egress_mode = EGRESS_READY;
    refill_mode = REFILL_ON;
    finish_run(1'b1);
  endtask

  task automatic test_refill();
    int full [TILES];
    int empty [TILES];
    longint accepted;
    refill_mode = REFILL_ON;
    refill_budget = TILES * FREE_DEPTH;
    bring_up(1'b0);

    // Refill offered from reset until every list is full, after which rf_ready must stay low.
    while (refill_words != TILES * FREE_DEPTH && cycle - last_refill_cycle < 2000)
      @(posedge clk);
    if (refill_words != TILES * FREE_DEPTH)
      fail($sformatf("refill stopped at %0d words with the lists not full", refill_words));
    repeat (300) begin
      @(posedge clk);
      if (rf_ready !== 1'b0)
        fail($sformatf("rf_ready %b with every free list full", rf_ready));
    end
    take_snapshot(1'b0);
    for (int tile = 0; tile < TILES; tile++) begin
      full[tile] = FREE_DEPTH;
      empty[tile] = 0;
    end
    check_levels(full, "lists full");

    // Exactly the pages of the full lists: three pages and a final link for each partition.
    ahb_write(ADDR_CTRL, CTRL_ENABLE);
    budget_beats(3 * PAGE_TUPLES);
    wait_drained(1'b1);
    foreach (host_state[word])
      if (host_state[word] == HOST_ISSUED)
        fail($sformatf("host page %08h from the full lists was never used", word));
    take_snapshot(1'b1);
    check_levels(empty, "lists used up");

    // Lists dry: ingest stalls until refill resumes.
    refill_budget = -1;
    refill_mode = REFILL_OFF;
    background_few(300);
    wait_cycles(700);
    accepted = tuples_total;
    wait_cycles(300);
    if (tuples_total != accepted || !offering)
      fail($sformatf("ingest did not stop with every free list dry (%0d tuples taken in the last 300 cycles)",
                     tuples_total - accepted));
    refill_mode = REFILL_ON;
    wait_background();
    finish_run(1'b1);
  endtask

  // Egress takes one page every four cycles. The margin covers the flush walk, the drain latency and the
  // crossing of STATUS.empty into hclk.
  task automatic wait_stop_empty(longint start, int pages, string what);
    logic [31:0] status;
    longint bound = longint'(STOP_CYCLES_PER_PAGE) * pages + STOP_MARGIN_CYCLES;
    do
      read_status(status);
    while (status[STATUS_EMPTY] !== 1'b1 && cycle - start <= bound);
    if (status[STATUS_EMPTY] === 1'b1 && cycle - start <= bound)
      $display("%s: STATUS.empty after %0d cycles with %0d pages to send, bound %0d", what, cycle - start, pages, bound);
    else
      fail($sformatf("%s: STATUS.empty not seen within %0d cycles with %0d pages to send", what, bound, pages));
    wait_status(STATUS_EMPTY, 1'b1, 400, "empty");
    if (pending_pages != 0)
      fail($sformatf("%s: STATUS.empty with %0d pages still expected", what, pending_pages));
  endtask

  task automatic test_flush();
    logic [31:0] status;
    int levels [TILES];
    longint start;
    int pages;
    bring_up(1'b1);

    // Stop sequence with nearly empty lists: twelve words a tile, then ten partitions opened in each tile.
    refill_mode = REFILL_ON;
    refill_budget = 12 * TILES;
    wait_cycles(200);
    take_snapshot(1'b1);
    for (int tile = 0; tile < TILES; tile++)
      levels[tile] = 12;
    check_levels(levels, "twelve words a tile");
    for (int i = 0; i < 20; i++) begin
      logic [511:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[128*lane +: 128] = make_tuple(key_for(64 * ((4 * i + lane) % TILES) + 2 * ((4 * i + lane) / TILES)));
      push_beat(data, '1, 1'b0);
    end
    wait_ingest_idle();
    wait_cycles(100);
    read_status(status);
    if (status[STATUS_EMPTY])
      fail("STATUS.empty with tuples held in open pages");

    // Clear enable, flush, wait for empty. The flush needs eight more links a tile than the lists hold.
    ahb_write(ADDR_CTRL, 32'h0);
    wait_cycles(20);
    ingest_must_stop = 1'b1;
    random_beats(1, 100, 0, 0, 0);
    expect_flush();
    ahb_write(ADDR_CTRL, CTRL_FLUSH);
    wait_cycles(600);
    read_status(status);
    if (status[STATUS_EMPTY])
      fail("STATUS.empty while the flush waits for links");
    if (pages_out != 2 * TILES || pending_pages != 8 * TILES)
      fail($sformatf("flush with two links a tile: %0d pages out and %0d waiting, expected %0d and %0d", pages_out,
                     pending_pages, 2 * TILES, 8 * TILES));
    refill_budget = -1;
    wait_stop_empty(cycle, pending_pages, "stop with the links withheld, from the refill");

    // The beat held back by the stop goes in after enable returns. Pages are timed from here on, because
    // those of the stop above waited for links on purpose.
    page_wait_timed = 1'b1;
    ingest_must_stop = 1'b0;
    ahb_write(ADDR_CTRL, CTRL_ENABLE);
    marker_beat();
    wait_drained(1'b1);

    // Short batches, flush markers and register flushes
    play_file("short");

    // Stop sequence in full traffic
    background_beats(2000, 100, 0, 0, 0);
    wait_cycles(800);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_cycles(20);
    ingest_must_stop = 1'b1;
    expect_flush();
    pages = pending_pages;
    start = cycle;
    ahb_write(ADDR_CTRL, CTRL_FLUSH);
    wait_stop_empty(start, pages, "stop in full traffic, from the flush write");
    ingest_must_stop = 1'b0;
    ahb_write(ADDR_CTRL, CTRL_ENABLE);
    wait_background();
    finish_run(1'b1);

    if (page_wait_pages == 0)
      fail("no page was timed from its close to its first beat");
    $display("FIGURE page_wait_max_cycles %0d", page_wait_max);
    $display("page wait: longest %0d cycles from close to beat 0, partition %0d, over %0d pages", page_wait_max,
             page_wait_partition, page_wait_pages);
  endtask

  // With in_test_mode set, test_mode rises with the fall of rst_n and stays high until the core has left reset.
  // It holds every clock gate open, so no refill word may be taken meanwhile, and in_tready is low throughout.
  task automatic core_reset_in_traffic(bit hold_egress, bit in_test_mode);
    logic [31:0] data;
    longint value;
    wait_cycles(1000);
    if (hold_egress) begin
      egress_mode = EGRESS_HOLD;
      wait_cycles(300);
    end

    // Snapshot pending, then a transfer on every port as rst_n falls, refill aside in test mode.
    ahb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SNAPSHOT);
    if (in_test_mode) begin
      refill_mode = REFILL_OFF;
      while (!offering || refill_offering)
        @(posedge clk);
    end else
      while (!offering || !refill_offering)
        @(posedge clk);
    ahb_address(1'b1, 2'b10, 1'b0, 3'b010, ADDR_TUPLES_IN);
    #(0.3 * hclk_period_ns);
    test_mode = in_test_mode;
    rst_n = 1'b0;
    ahb_data(32'h0, data);
    egress_mode = EGRESS_READY;

    // Counters read 0 at once while the core is in reset.
    wait_status(STATUS_CORE_IN_RESET, 1'b1, 40, "core_in_reset");
    read_status(data);
    if (data[STATUS_CORE_READY] || data[STATUS_SNAPSHOT_BUSY])
      fail($sformatf("STATUS %08h in core reset", data));
    read_counter(ADDR_TUPLES_IN, value);
    if (value != 0)
      fail($sformatf("TUPLES_IN reads %0d in core reset", value));
    read_counter(ADDR_PAGES_OUT, value);
    if (value != 0)
      fail($sformatf("PAGES_OUT reads %0d in core reset", value));
    read_counter(ADDR_REFILL_WORDS, value);
    if (value != 0)
      fail($sformatf("REFILL_WORDS reads %0d in core reset", value));
    read_counter(ADDR_STALL_CYCLES, value);
    if (value != 0)
      fail($sformatf("STALL_CYCLES reads %0d in core reset", value));
    for (int word = 0; word < TILES / 2; word++)
      ahb_expect(ADDR_FREE_LEVEL + 12'(4 * word), 32'h0, "FREE_LEVEL in core reset");
    ahb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH | CTRL_SNAPSHOT);
    read_status(data);
    if (data[STATUS_SNAPSHOT_BUSY])
      fail("snapshot request taken in core reset");
    while (low_edges < 40)
      @(posedge clk);

    // Release, with a transfer waiting on every port, refill aside in test mode. In test mode the release is not
    // synchronised, so it is kept well away from a clk edge.
    #(0.41 * clk_period_ns);
    rst_n = 1'b1;
    ahb_access(1'b0, ADDR_STATUS, 32'h0, data);
    if (!offering || (!refill_offering && !in_test_mode))
      fail("testbench offered no beat or refill word at reset release");

    // Back to functional mode long before the sweep ends. The synchroniser stages must be set by then, or the
    // fall of test_mode would take the core back into reset.
    if (in_test_mode) begin
      while (high_edges < 12)
        @(posedge clk);
      #(0.41 * clk_period_ns);
      test_mode = 1'b0;
      refill_mode = REFILL_ON;
    end
    while (high_edges < 52)
      @(posedge clk);
    if (first_rf_ready_edge == 0 || first_rf_ready_edge > 6 - bypassed_edges)
      fail($sformatf("rf_ready first high %0d edges after core reset release, expected by edge %0d", first_rf_ready_edge,
                     6 - bypassed_edges));
    if (first_in_ready_edge == 0 || first_in_ready_edge > 49 - bypassed_edges)
      fail($sformatf("in_tready first high %0d edges after core reset release, expected by edge %0d", first_in_ready_edge,
                     49 - bypassed_edges));
    wait_status(STATUS_CORE_READY, 1'b1, 200, "core_ready after core reset");
    if (hold_egress)
      egress_mode = EGRESS_READY;
  endtask

  task automatic test_core_reset();
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    background_beats(3000, 100, 5, 0, 0);
    core_reset_in_traffic(1'b0, 1'b0);
    core_reset_in_traffic(1'b1, 1'b0);
    core_reset_in_traffic(1'b0, 1'b1);
    wait_background();
    finish_run(1'b1);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    longint pages_before;
    longint value;
    bring_up(1'b1);
    refill_mode = REFILL_ON;
    // Traffic on 128 partitions, so that full pages are on their way when the reset comes.
    background_beats(2500, 100, 5, 0, 0, 64);
    wait_cycles(1200);
    if (pending_pages == 0)
      fail("no full page on its way at the fabric reset");

    // A write of every control bit in the cycle hresetn falls must be lost.
    ahb_address(1'b1, 2'b10, 1'b1, 3'b010, ADDR_CTRL);
    #(0.3 * hclk_period_ns);
    hresetn = 1'b0;
    ahb_data(CTRL_ENABLE | CTRL_FLUSH | CTRL_SNAPSHOT, data);

    // Ingest stops after the beats in flight while the core keeps draining.
    wait_cycles(24);
    ingest_must_stop = 1'b1;
    pages_before = pages_total;
    wait_cycles(400);
    if (pages_total == pages_before)
      fail("no page drained during the fabric reset");

    // Release, with a read of CTRL whose address phase is the first cycle after it. Both change half a cycle
    // before the rising edge that first sees them, as a reset released by a flop on the edge before would.
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_data(32'h0, data);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %08h in the first cycle after the fabric reset", data));
    read_counter(ADDR_TUPLES_IN, value);
    if (value != 0)
      fail($sformatf("TUPLES_IN reads %0d after the fabric reset, before a snapshot", value));
    repeat (8) @(posedge hclk);
    read_status(data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("STATUS %08h after the fabric reset, expected core_ready alone", data));
    wait_cycles(40);
    ingest_must_stop = 1'b0;
    ahb_write(ADDR_CTRL, CTRL_ENABLE);
    ahb_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL");
    wait_background();
    finish_run(1'b1);
  endtask

  // FABRIC RESET BETWEEN SNAPSHOT REQUESTS
  localparam int ENABLE_CLOSE_EDGES = 4;
  localparam int ENABLE_CLOSE_TRIALS = 8;
  localparam int PLAIN_SNAPSHOTS = 8;
  localparam int SNAPSHOT_OFFSETS = 24;
  localparam int SNAPSHOT_EXTRA_CYCLES = 5;
  localparam int SNAPSHOT_BUSY_LIMIT = 200;  // hclk cycles, a watchdog only

  typedef longint counts_t [4];
  localparam string COUNTER_NAMES [4] = '{"TUPLES_IN", "PAGES_OUT", "STALL_CYCLES", "REFILL_WORDS"};

  bit snapshot_feeding = 1'b0;

  function automatic counts_t bench_counts();
    return '{tuples_in, pages_out, stall_cycles, refill_words};
  endfunction

  // Writes enable 0 in traffic and returns the clk edge, counted from the hclk edge that ends the write, at which
  // the last beat was taken (0 if none was taken after that hclk edge).
  task automatic close_ingest(output int last_edge);
    real write_end_ns;
    real edge_ns [$];
    ahb_write(ADDR_CTRL, 32'h0);
    write_end_ns = $realtime;
    while (edge_ns.size() < 16) begin
      @(posedge clk);
      if ($realtime > write_end_ns)
        edge_ns.push_back($realtime);
    end
    @(negedge clk);
    last_edge = 0;
    foreach (edge_ns[i])
      if (last_accept_ns >= edge_ns[i])
        last_edge = i + 1;
  endtask

  // A snapshot request, then a read of STATUS in every cycle until snapshot_busy reads 0. busy_cycles counts the
  // hclk edges from the end of the write to the end of the first read that returns 0.
  task automatic request_snapshot(bit address_set, output counts_t at_request, output counts_t at_done,
                                  output logic [31:0] first_status, output int busy_cycles);
    logic [31:0] status;
    if (!address_set)
      ahb_address(1'b1, 2'b10, 1'b1, 3'b010, ADDR_CTRL);
    @(negedge hclk);
    ahb_haddr = ADDR_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hwdata = CTRL_ENABLE | CTRL_SNAPSHOT;
    @(posedge hclk);
    at_request = bench_counts();
    busy_cycles = 0;
    do begin
      @(posedge hclk);
      busy_cycles++;
      status = ahb_hrdata;
      check_read_known(ADDR_STATUS, status);
      if (busy_cycles == 1)
        first_status = status;
    end while (status[STATUS_SNAPSHOT_BUSY] === 1'b1 && busy_cycles < SNAPSHOT_BUSY_LIMIT);
    at_done = bench_counts();
    ahb_data(32'h0, status);
  endtask

  // Every counter of the copy must lie between the bench's counts at the request and when snapshot_busy read 0.
  // Every link sent took a word, so the words held cannot exceed the words taken less the pages sent.
  task automatic check_copy(counts_t at_request, counts_t at_done, output string problems);
    counts_t copy;
    logic [31:0] level_word;
    int level_sum = 0;
    problems = "";
    for (int i = 0; i < 4; i++) begin
      read_counter(ADDR_TUPLES_IN + 12'(8 * i), copy[i]);
      if (copy[i] < at_request[i] || copy[i] > at_done[i])
        problems = {problems, $sformatf(", %s %0d outside %0d to %0d", COUNTER_NAMES[i], copy[i], at_request[i], at_done[i])};
    end
    for (int word = 0; word < TILES / 2; word++) begin
      ahb_read(ADDR_FREE_LEVEL + 12'(4 * word), level_word);
      if (level_word[8:0] > 9'(FREE_DEPTH) || level_word[24:16] > 9'(FREE_DEPTH) || level_word[15:9] != 0 || level_word[31:25] != 0)
        problems = {problems, $sformatf(", FREE_LEVEL%0d reads %08h", word, level_word)};
      level_sum += int'(level_word[8:0]) + int'(level_word[24:16]);
    end
    if (longint'(level_sum) > copy[3] - copy[1])
      problems = {problems, $sformatf(", free levels add to %0d with %0d words taken and %0d pages sent", level_sum, copy[3],
                                      copy[1])};
  endtask

  // A snapshot request, hresetn falling offset_cycles after the hclk edge that ends it and rising at the first
  // falling edge at least low_cycles later, then a second request whose address phase is the first cycle after
  // the release. The release and that address phase change half a cycle before the edge that first sees them, as
  // in test_fabric_reset.
  task automatic snapshot_across_fabric_reset(real offset_cycles, int low_cycles, int busy_limit, output int busy_cycles,
                                              output bit lost);
    logic [31:0] first_status;
    real fall_ns;
    real release_ns;
    counts_t at_request;
    counts_t at_done;
    string problems;

    ahb_write(ADDR_CTRL, CTRL_ENABLE | CTRL_SNAPSHOT);
    #(offset_cycles * hclk_period_ns);
    hresetn = 1'b0;
    fall_ns = $realtime;
    do
      @(negedge hclk);
    while ($realtime - fall_ns < low_cycles * hclk_period_ns - 0.001);
    hresetn = 1'b1;
    release_ns = $realtime;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    request_snapshot(1'b1, at_request, at_done, first_status, busy_cycles);

    check_copy(at_request, at_done, problems);
    if (first_status[STATUS_SNAPSHOT_BUSY] !== 1'b1)
      problems = {$sformatf(", STATUS %08h in the transfer after the request", first_status), problems};
    else if (busy_cycles > busy_limit)
      problems = {$sformatf(", snapshot_busy high for %0d hclk cycles, limit %0d", busy_cycles, busy_limit), problems};
    lost = problems.len() != 0;
    if (lost)
      fail($sformatf("fabric reset %0.2f hclk cycle after a snapshot request and low for %0.2f cycles%s", offset_cycles,
                     (release_ns - fall_ns) / hclk_period_ns, problems));
  endtask

  task automatic test_fabric_snapshot();
    logic [31:0] first_status;
    counts_t at_request;
    counts_t at_done;
    string problems;
    int last_edge;
    int latest_edge = 0;
    int timed = 0;
    int busy_cycles;
    int plain_most = 0;
    int busy_most = 0;
    int lost_count = 0;
    bit lost;
    bring_up(1'b1);
    refill_mode = REFILL_ON;

    // Traffic on 64 partitions, so that pages leave from the start
    snapshot_feeding = 1'b1;
    background_running++;
    fork
      begin
        while (snapshot_feeding)
          random_beats(32, 100, 5, 0, 0, -1, 64);
        background_running--;
      end
    join_none
    wait_cycles(600);

    // Enable written low in traffic, at several phases of clk against hclk
    for (int trial = 0; trial < ENABLE_CLOSE_TRIALS; trial++) begin
      close_ingest(last_edge);
      if (last_edge > ENABLE_CLOSE_EDGES)
        fail($sformatf("a beat was taken at clk edge %0d after the hclk edge that ends a write of enable 0", last_edge));
      if (last_edge > 0)
        timed++;
      if (last_edge > latest_edge)
        latest_edge = last_edge;
      ahb_write(ADDR_CTRL, CTRL_ENABLE);
      wait_cycles(20 + trial);
    end
    $display("enable 0: last beat at clk edge %0d after the write at the latest, beats after the write in %0d of %0d trials",
             latest_edge, timed, ENABLE_CLOSE_TRIALS);
    if (timed < ENABLE_CLOSE_TRIALS / 2)
      fail($sformatf("ingest took beats after the write of enable 0 in only %0d of %0d trials", timed, ENABLE_CLOSE_TRIALS));

    // Snapshots with no reset give the usual time that snapshot_busy stays high.
    for (int trial = 0; trial < PLAIN_SNAPSHOTS; trial++) begin
      request_snapshot(1'b0, at_request, at_done, first_status, busy_cycles);
      check_copy(at_request, at_done, problems);
      if (busy_cycles >= SNAPSHOT_BUSY_LIMIT)
        problems = {$sformatf(", snapshot_busy still high after %0d hclk cycles", busy_cycles), problems};
      if (first_status[STATUS_SNAPSHOT_BUSY] !== 1'b1 || problems.len() != 0)
        fail($sformatf("snapshot in traffic, STATUS %08h after the request%s", first_status, problems));
      if (busy_cycles > plain_most)
        plain_most = busy_cycles;
      wait_cycles(5 + trial);
    end
    if (at_request[0] < 1000 || at_request[1] < 20 || at_request[3] < 200)
      fail($sformatf("%0d tuples, %0d pages and %0d refill words before the fabric resets, expected more", at_request[0],
                     at_request[1], at_request[3]));

    // After a fabric reset the request may wait five hclk cycles more for the core.
    for (int low_cycles = 2; low_cycles <= 3; low_cycles++)
      for (int step = 0; step < SNAPSHOT_OFFSETS; step++) begin
        snapshot_across_fabric_reset(0.1 + 1.4 * step / (SNAPSHOT_OFFSETS - 1), low_cycles,
                                     plain_most + SNAPSHOT_EXTRA_CYCLES, busy_cycles, lost);
        lost_count += int'(lost);
        if (busy_cycles > busy_most)
          busy_most = busy_cycles;
        wait_cycles(int'($urandom_range(12)));
      end
    $display("fabric_snapshot: %0d of %0d requests after a fabric reset failed, snapshot_busy high for at most %0d hclk cycles against %0d without a reset",
             lost_count, 2 * SNAPSHOT_OFFSETS, busy_most, plain_most);

    snapshot_feeding = 1'b0;
    wait_background();
    finish_run(1'b1);
  endtask

  localparam longint STALL_HOLD_CYCLES = 8192 + 64;

  task automatic test_registers();
    logic [31:0] data;
    int levels [TILES];
    longint tuples_low;
    longint value;
    longint stall_before_snapshot;
    longint stall_after_snapshot;
    bring_up(1'b0);

    // Identity, control and unmapped words
    ahb_expect(ADDR_ID, BLOCK_ID, "ID");
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, BLOCK_ID, "ID after a write");
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFF8);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after writing unused bits");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h3, "STATUS");
    foreach (levels[tile])
      levels[tile] = 0;
    check_levels(levels, "before refill");
    ahb_expect(12'h00C, 32'h0, "unmapped 0x00C");

    // Transfer types, select and size
    ahb_write_as(1'b1, 2'b00, 3'b010, ADDR_CTRL, CTRL_ENABLE);
    ahb_write_as(1'b1, 2'b01, 3'b010, ADDR_CTRL, CTRL_ENABLE);
    ahb_write_as(1'b0, 2'b10, 3'b010, ADDR_CTRL, CTRL_ENABLE);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after IDLE, BUSY and unselected writes");
    ahb_write_as(1'b1, 2'b11, 3'b000, ADDR_CTRL + 12'h1, CTRL_ENABLE);
    ahb_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL after a SEQ byte write");
    ahb_write_read(ADDR_CTRL, 32'h0, data);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %08h right after a write of 0", data));
    ahb_write_read(ADDR_CTRL, CTRL_ENABLE, data);
    if (data !== CTRL_ENABLE)
      fail($sformatf("CTRL reads %08h right after a write of enable", data));
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_expect(12'h040, 32'h0, "unmapped 0x040");
    ahb_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
    ahb_expect(12'h820, 32'h0, "unmapped 0x820");

    // Disabled ingest takes nothing. The beat is held long enough to carry STALL_CYCLES past bit 13.
    ingest_must_stop = 1'b1;
    random_beats(1, 100, 0, 0, 0);
    // The hold is deliberate, so it counts as progress for the hang check.
    while (stall_cycles < STALL_HOLD_CYCLES) begin
      @(posedge clk);
      last_progress = cycle;
    end
    if (tuples_total != 0)
      fail("a beat was taken with CTRL.enable low");

    // Steering with no pops: each word to the tile with most free slots, lowest first.
    refill_mode = REFILL_ON;
    refill_budget = 100;
    wait_cycles(300);
    stall_before_snapshot = stall_cycles;
    take_snapshot(1'b0);
    stall_after_snapshot = stall_cycles;
    for (int tile = 0; tile < TILES; tile++)
      levels[tile] = tile < 4 ? 13 : 12;
    check_levels(levels, "100 words");
    read_counter(ADDR_REFILL_WORDS, value);
    if (value != 100)
      fail($sformatf("REFILL_WORDS %0d, expected 100", value));
    read_counter(ADDR_STALL_CYCLES, value);
    if (value < stall_before_snapshot || value > stall_after_snapshot)
      fail($sformatf("STALL_CYCLES %0d with a beat held by enable, bench counted %0d before the snapshot request and %0d after it",
                     value, stall_before_snapshot, stall_after_snapshot));

    // Enable, traffic, and a snapshot in mid-traffic bounded by the bench's own counts.
    ingest_must_stop = 1'b0;
    refill_budget = -1;
    ahb_write(ADDR_CTRL, CTRL_ENABLE);
    ahb_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL enabled");
    background_beats(600, 90, 10, 2, 10);
    wait_cycles(300);
    tuples_low = tuples_in;
    take_snapshot(1'b1);
    read_counter(ADDR_TUPLES_IN, value);
    if (value > tuples_in || value < tuples_low)
      fail($sformatf("TUPLES_IN snapshot %0d in mid-traffic, bench counted %0d before and %0d after", value, tuples_low, tuples_in));
    read_status(data);
    if (data[STATUS_EMPTY])
      fail("STATUS.empty in mid-traffic");
    wait_background();
    finish_run(1'b1);
  endtask

  // MAIN
  initial begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      open_fill[partition] = 0;
      out_seq[partition] = 0;
      chain_open[partition] = 1'b0;
    end
    for (int id = 0; id < WINDOWS; id++) begin
      window_armed[id] = 1'b0;
      window_done[id] = 1'b0;
    end
    #0.002;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
    load_keys();
    case (test_name)
      "workload": test_workload();
      "spread": test_spread();
      "hot": test_hot();
      "hot_order": test_hot_order();
      "tile": test_tile();
      "backpressure": test_backpressure();
      "refill": test_refill();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "fabric_snapshot": test_fabric_snapshot();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
