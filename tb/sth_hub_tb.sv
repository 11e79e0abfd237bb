`timescale 1ns/1ps

module sth_hub_tb;
  import sth_model::*;

  localparam real APB_PERIOD = 10.0;
  localparam real APB_FIRST_RISE = 3.3;
  localparam real TEST_PERIOD = 2.5;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_ERRORS = 20;

  // register addresses
  localparam logic [11:0] HUB_MODE = 12'h000;
  localparam logic [11:0] HUB_APPLY = 12'h004;
  localparam logic [11:0] HUB_STATUS = 12'h008;
  localparam logic [11:0] HUB_CLEAR = 12'h00C;
  localparam logic [11:0] HUB_ID_ADDRESS = 12'h010;
  localparam logic [7:0] TILE_PATTERN = 8'h00;
  localparam logic [7:0] TILE_CAPTURE = 8'h04;
  localparam logic [7:0] TILE_MASK = 8'h10;
  localparam logic [7:0] TILE_STATUS = 8'h40;
  localparam logic [7:0] TILE_FAIL = 8'h44;
  localparam logic [7:0] TILE_CLEAR = 8'h48;

  function automatic real plusarg_real(string name, real fallback);
    string text;
    if ($value$plusargs({name, "=%s"}, text))
      return text.atoreal();
    return fallback;
  endfunction

  real period = plusarg_real("period_ns", 1.0);
  string test_name;
  int seed;
  int error_count = 0;
  int apb_edges = 0;
  bit bench_running = 0;
  bit stream_checks = 1;
  bit stream_driver = 1;
  longint edge_count = 0;

  // ports
  logic         clk_strm;
  logic         clk_apb;
  logic         clk_test;
  logic         rst_strm_n;
  logic         rst_apb_n;
  logic [31:0]  strm_in_data;
  logic         strm_in_valid;
  logic         strm_in_sop;
  wire  [31:0]  strm_out_data;
  wire          strm_out_valid;
  wire          strm_out_sop;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [255:0] clus_head [TILES];
  wire  [255:0] clus_tail [TILES];
  wire          clus_shift_clk [TILES];
  wire          clus_scan_en [TILES];
  wire          clus_capture [TILES];
  logic         test_mode;
  logic         test_scan_en;
  logic [3:0]   test_si;
  wire  [3:0]   test_so;
  wire          test_ph0_out;

  logic [255:0] cluster_fault [TILES];
  chain_image_t cluster_chains [TILES];
  bit           test_clock_run = 1;

  sth_hub dut (
    .clk_strm        (clk_strm),
    .rst_strm_n      (rst_strm_n),
    .strm_in_data    (strm_in_data),
    .strm_in_valid   (strm_in_valid),
    .strm_in_sop     (strm_in_sop),
    .strm_out_data   (strm_out_data),
    .strm_out_valid  (strm_out_valid),
    .strm_out_sop    (strm_out_sop),
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clus0_head      (clus_head[0]),
    .clus0_tail      (clus_tail[0]),
    .clus0_shift_clk (clus_shift_clk[0]),
    .clus0_scan_en   (clus_scan_en[0]),
    .clus0_capture   (clus_capture[0]),
    .clus1_head      (clus_head[1]),
    .clus1_tail      (clus_tail[1]),
    .clus1_shift_clk (clus_shift_clk[1]),
    .clus1_scan_en   (clus_scan_en[1]),
    .clus1_capture   (clus_capture[1]),
    .clus2_head      (clus_head[2]),
    .clus2_tail      (clus_tail[2]),
    .clus2_shift_clk (clus_shift_clk[2]),
    .clus2_scan_en   (clus_scan_en[2]),
    .clus2_capture   (clus_capture[2]),
    .clus3_head      (clus_head[3]),
    .clus3_tail      (clus_tail[3]),
    .clus3_shift_clk (clus_shift_clk[3]),
    .clus3_scan_en   (clus_scan_en[3]),
    .clus3_capture   (clus_capture[3]),
    .clus4_head      (clus_head[4]),
    .clus4_tail      (clus_tail[4]),
    .clus4_shift_clk (clus_shift_clk[4]),
    .clus4_scan_en   (clus_scan_en[4]),
    .clus4_capture   (clus_capture[4]),
    .clus5_head      (clus_head[5]),
    .clus5_tail      (clus_tail[5]),
    .clus5_shift_clk (clus_shift_clk[5]),
    .clus5_scan_en   (clus_scan_en[5]),
    .clus5_capture   (clus_capture[5]),
    .clus6_head      (clus_head[6]),
    .clus6_tail      (clus_tail[6]),
    .clus6_shift_clk (clus_shift_clk[6]),
    .clus6_scan_en   (clus_scan_en[6]),
    .clus6_capture   (clus_capture[6]),
    .clus7_head      (clus_head[7]),
    .clus7_tail      (clus_tail[7]),
    .clus7_shift_clk (clus_shift_clk[7]),
    .clus7_scan_en   (clus_scan_en[7]),
    .clus7_capture   (clus_capture[7]),
    .clk_test        (clk_test),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_si         (test_si),
    .test_so         (test_so),
    .test_ph0_out    (test_ph0_out)
  );

  for (genvar n = 0; n < TILES; n++) begin : cluster
    sth_cluster_model u_cluster (
      .active     (bench_running),
      .sample_clk (clk_strm),
      .shift_clk  (clus_shift_clk[n]),
      .scan_en    (clus_scan_en[n]),
      .capture    (clus_capture[n]),
      .head       (clus_head[n]),
      .tail       (clus_tail[n]),
      .fault      (cluster_fault[n]),
      .chains     (cluster_chains[n])
    );
  end

  // clocks
  initial begin
    clk_strm = 1'b0;
    forever #(period / 2.0) clk_strm = ~clk_strm;
  end

  initial begin
    clk_apb = 1'b0;
    #(APB_FIRST_RISE);
    forever begin
      clk_apb = ~clk_apb;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    clk_test = 1'b0;
    forever begin
      #(TEST_PERIOD / 2.0);
      clk_test = test_clock_run ? ~clk_test : 1'b0;
    end
  end

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, stream cycle %0d: %s", $realtime, edge_count, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  // models
  register_model registers;
  hub_model reference;
  tile_model planner [TILES];
  random_source source;

  // stream driver
  typedef struct {
    stream_word_t word;
    int tag;
  } drive_entry_t;

  typedef struct {
    out_expect_t expect_entry;
    int tag;
  } out_record_t;

  drive_entry_t drive_queue [$];
  longint push_count;
  out_record_t out_queue [$];
  longint out_base = 0;
  bit rst_at_posedge = 0;
  bit interval_low_now = 1;
  bit interval_low_before = 1;
  longint last_reset_edge = 1;
  longint shift_grid = 0;
  bit grid_known = 0;
  logic [31:0] intended_value [int];
  logic [31:0] intended_care [int];
  bit slot_checked [int];
  int next_tag;
  real last_strm_rise = 0.0;

  // cluster monitors
  typedef struct {
    longint serial;
    longint first_edge;
    longint shift_edge;
    longint release_edge;
    bit unicast;
  } tracker_t;

  logic [255:0] head_before [TILES];
  logic shift_before [TILES];
  logic scan_before [TILES];
  logic capture_before [TILES];
  int high_cycles [TILES];
  logic [TILES-1:0] rise_flag;
  bit tile_on [TILES];
  int tile_length [TILES];
  int tile_window [TILES];
  longint controls_from [TILES];
  int tile_shifts [TILES];
  bit last_end_valid [TILES];
  longint last_end [TILES];
  longint last_shift [TILES];
  longint latency_low [TILES];
  longint latency_high [TILES];
  bit chaos [TILES];
  vector_record_t expected_vectors [TILES][$];
  load_event_t pending_loads [TILES][$];
  tracker_t trackers [TILES][$];
  longint shift_log [TILES][$];
  bit log_shifts;
  logic [255:0] fault_plan [longint];
  longint pending_unknown_from [TILES];
  longint pending_unknown_to [TILES];

  // sticky status seen from outside
  sticky_flags fail_flags [TILES];
  sticky_flags cause_flags [TILES];
  sticky_flags loaded_flags [TILES];
  sticky_flags crc_flags;
  level_windows apply_windows;
  bit apply_open;
  longint apply_may_from;
  longint apply_must_from;

  typedef struct {
    longint may_from;
    longint must_from;
    slot_table_t table_value;
  } merge_entry_t;

  merge_entry_t merge_history [$];
  longint reset_fall_edge;

  // generator
  longint gap_until;
  longint last_scan_word;
  int gap_adjust;
  bit gap_free;
  int mask_percent;
  int idle_percent;

  function automatic slot_table_t disabled_table();
    slot_table_t value;
    value.unicast = 0;
    for (int j = 0; j < TILES; j++) begin
      value.slot[j].enable = 0;
      value.slot[j].width_code = 0;
      value.slot[j].offset = 0;
      value.slot[j].group = 0;
    end
    return value;
  endfunction

  function automatic longint max_edge(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min_edge(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint apb_lag();
    return longint'($ceil(4.0 * APB_PERIOD / period)) + 4;
  endfunction

  function automatic void initialise_models();
    merge_entry_t entry;
    registers = new();
    reference = new(registers);
    for (int j = 0; j < TILES; j++) begin
      planner[j] = new(j);
      fail_flags[j] = new();
      cause_flags[j] = new();
      loaded_flags[j] = new();
      cluster_fault[j] = '0;
      tile_on[j] = 0;
      tile_length[j] = 16;
      tile_window[j] = 4;
      controls_from[j] = 0;
      tile_shifts[j] = 0;
      last_end_valid[j] = 0;
      last_end[j] = 0;
      last_shift[j] = -100;
      latency_low[j] = 0;
      latency_high[j] = 1000;
      chaos[j] = 0;
      high_cycles[j] = 0;
      head_before[j] = '0;
      shift_before[j] = 1'b0;
      scan_before[j] = 1'b0;
      capture_before[j] = 1'b0;
      pending_unknown_from[j] = NEVER;
      pending_unknown_to[j] = NEVER;
    end
    crc_flags = new();
    apply_windows = new();
    apply_open = 0;
    entry.may_from = 0;
    entry.must_from = 0;
    entry.table_value = disabled_table();
    merge_history.push_back(entry);
    push_count = 0;
    gap_until = 0;
    last_scan_word = -100;
    gap_adjust = 0;
    gap_free = 0;
    mask_percent = 0;
    idle_percent = 0;
    next_tag = 1;
    log_shifts = 0;
    rise_flag = '0;
  endfunction

  // stream edges and resets
  always @(posedge clk_strm) begin
    edge_count = edge_count + 1;
    rst_at_posedge = rst_strm_n;
    last_strm_rise = $realtime;
  end

  for (genvar n = 0; n < TILES; n++) begin : shift_clock_watch
    always @(posedge clus_shift_clk[n])
      if (bench_running) begin
        if ($realtime != last_strm_rise)
          fail($sformatf("clus%0d_shift_clk rises away from a clk_strm edge", n));
        rise_flag[n] = 1'b1;
      end
  end

  // in shift mode the top's registers, strm_out among them, change only where test_ph0 rises
  real last_ph0_rise = -1.0;
  bit phase_watch = 0;

  always @(posedge test_ph0_out)
    last_ph0_rise = $realtime;

  always @(strm_out_data or strm_out_valid or strm_out_sop)
    if (phase_watch && $realtime != last_ph0_rise)
      fail($sformatf("strm_out changed %0.3f ns after test_ph0_out rose", $realtime - last_ph0_rise));

  // outputs are judged once the reset has acted at the first edges
  always @(negedge clk_strm)
    if (bench_running && edge_count < 3) begin
      for (int n = 0; n < TILES; n++) begin
        shift_before[n] = clus_shift_clk[n];
        scan_before[n] = clus_scan_en[n];
        capture_before[n] = clus_capture[n];
      end
      rise_flag = '0;
    end else if (bench_running) begin
      interval_low_before = interval_low_now;
      interval_low_now = !rst_at_posedge || !rst_strm_n;
      check_out_stream(edge_count);
      collect_model_events();
      for (int n = 0; n < TILES; n++)
        monitor_cluster(n, edge_count);
      if (interval_low_now || interval_low_before)
        last_reset_edge = edge_count + 1;
      else if (last_reset_edge == edge_count) begin
        // the divider leaves reset at the next edge, so clk_shift rises one edge later
        shift_grid = edge_count + 2;
        grid_known = 1;
      end
      if (stream_driver)
        drive_next(edge_count + 1, last_reset_edge == edge_count + 1);
    end

  function automatic bit on_grid(longint at);
    return grid_known && at >= shift_grid && ((at - shift_grid) % SHIFT_PERIOD) == 0;
  endfunction

  function automatic longint grid_ceiling(longint at);
    if (!grid_known || at <= shift_grid)
      return shift_grid;
    return shift_grid + ((at - shift_grid + SHIFT_PERIOD - 1) / SHIFT_PERIOD) * SHIFT_PERIOD;
  endfunction

  // driving
  function automatic stream_word_t idle_word();
    stream_word_t word;
    logic [31:0] junk;
    junk = source.next32();
    word.valid = 1'b0;
    word.sop = junk[0];
    word.data = source.next32();
    return word;
  endfunction

  function automatic void push_entry(stream_word_t word, int tag = 0);
    drive_entry_t entry;
    entry.word = word;
    entry.tag = tag;
    drive_queue.push_back(entry);
    push_count++;
  endfunction

  function automatic void push_word(bit sop, logic [31:0] data, int tag = 0);
    stream_word_t word;
    word.valid = 1'b1;
    word.sop = sop;
    word.data = data;
    push_entry(word, tag);
  endfunction

  function automatic void push_idle(int count = 1);
    repeat (count)
      push_entry(idle_word());
  endfunction

  function automatic void drive_next(longint target, bit ignored);
    drive_entry_t entry;
    out_record_t record;
    if (drive_queue.size() != 0)
      entry = drive_queue.pop_front();
    else begin
      entry.word = idle_word();
      entry.tag = 0;
    end
    record.expect_entry = reference.step(target, entry.word, ignored);
    record.tag = entry.tag;
    if (out_queue.size() == 0)
      out_base = target;
    out_queue.push_back(record);
    strm_in_valid = entry.word.valid;
    strm_in_sop = entry.word.sop;
    strm_in_data = entry.word.data;
  endfunction

  // out stream, word by word
  function automatic void check_out_stream(longint m);
    longint n;
    out_record_t record;
    stream_word_t expected;
    logic [31:0] care;
    bit lost;
    n = m - HUB_LATENCY;
    if (!stream_checks)
      return;
    lost = last_reset_edge >= n;
    if (out_queue.size() == 0 || n < out_base) begin
      if (lost && {strm_out_valid, strm_out_sop, strm_out_data} !== 34'b0)
        fail($sformatf("strm_out not cleared by stream reset: %b %b %h", strm_out_valid, strm_out_sop, strm_out_data));
      return;
    end
    record = out_queue.pop_front();
    out_base++;
    expected = record.expect_entry.word;
    care = record.expect_entry.care;
    if (lost) begin
      expected = '0;
      care = '1;
    end
    if ({strm_out_valid, strm_out_sop} !== {expected.valid, expected.sop}) begin
      fail($sformatf("strm_out word of input cycle %0d: valid/sop %b%b, expected %b%b (data %h, expected %h)",
                     n, strm_out_valid, strm_out_sop, expected.valid, expected.sop, strm_out_data, expected.data));
      return;
    end
    if (!lost && record.expect_entry.kind == WORD_SLOT) begin
      check_slot(m, strm_out_data, record.expect_entry.crc_error, record.tag);
      return;
    end
    if ((strm_out_data & care) !== (expected.data & care))
      fail($sformatf("strm_out data of input cycle %0d (%s): %h, expected %h under care %h",
                     n, record.expect_entry.kind.name(), strm_out_data, expected.data, care));
  endfunction

  // model events into the monitors
  function automatic void collect_model_events();
    vector_record_t record;
    cause_event_t cause_entry;
    load_event_t load_entry;
    release_event_t release_entry;
    tracker_t tracker;
    longint header_edge;
    for (int n = 0; n < TILES; n++) begin
      while (reference.tile[n].records.size() != 0) begin
        record = reference.tile[n].records.pop_front();
        if (chaos[n])
          continue;
        expected_vectors[n].push_back(record);
        tracker.serial = record.serial;
        tracker.first_edge = record.first_edge;
        tracker.shift_edge = -1;
        tracker.release_edge = -1;
        tracker.unicast = record.unicast;
        trackers[n].push_back(tracker);
      end
      while (reference.tile[n].causes.size() != 0) begin
        cause_entry = reference.tile[n].causes.pop_front();
        cause_flags[n].add(32'h1 << cause_entry.cause, cause_entry.cycle - 2, cause_entry.cycle + 16, cause_entry.certain);
      end
      while (reference.tile[n].loads.size() != 0) begin
        load_entry = reference.tile[n].loads.pop_front();
        pending_loads[n].push_back(load_entry);
        loaded_flags[n].add(32'h1, load_entry.cycle, load_entry.cycle + 8);
      end
      while (reference.tile[n].releases.size() != 0) begin
        release_entry = reference.tile[n].releases.pop_front();
        for (int i = 0; i < trackers[n].size(); i++)
          if (trackers[n][i].serial == release_entry.serial)
            trackers[n][i].release_edge = release_entry.cycle;
      end
    end
    while (reference.crc_events.size() != 0) begin
      header_edge = reference.crc_events.pop_front();
      crc_flags.add(32'h1, header_edge, header_edge + 8);
    end
    while (reference.apply_headers.size() != 0) begin
      header_edge = reference.apply_headers.pop_front() + tile_offset(TILES - 1);
      if (apply_open) begin
        apply_windows.add(apply_may_from, apply_must_from, header_edge, header_edge + 16);
        apply_open = 0;
      end
    end
  endfunction

  // cluster ports at every stream cycle
  function automatic bit expected_controls(int n, longint m, output bit scan_en, output bit capture);
    scan_en = 0;
    capture = 0;
    if (test_mode === 1'b1 || !rst_strm_n || interval_low_now)
      return 1;
    if (m < controls_from[n])
      return 0;
    if (!tile_on[n])
      return 1;
    if (last_end_valid[n]) begin
      capture_controls(int'((m - last_end[n]) / SHIFT_PERIOD), tile_window[n], scan_en, capture);
      return 1;
    end
    scan_en = 1;
    return 1;
  endfunction

  function automatic void apply_load(int n, load_event_t load_entry);
    if (expected_vectors[n].size() != 0 && !chaos[n])
      fail($sformatf("tile %0d: %0d vectors never shifted before the APPLY header", n, expected_vectors[n].size()));
    expected_vectors[n].delete();
    tile_on[n] = load_entry.enable;
    tile_length[n] = load_entry.pattern_length;
    tile_window[n] = load_entry.capture_window;
    tile_shifts[n] = 0;
    last_end_valid[n] = 0;
    controls_from[n] = load_entry.cycle + 12;
    latency_low[n] = 0;
    latency_high[n] = 1000;
  endfunction

  function automatic void monitor_cluster(int n, longint m);
    logic shift_now;
    logic scan_now;
    logic capture_now;
    bit expected_scan;
    bit expected_capture;
    bit rose;
    shift_now = clus_shift_clk[n];
    scan_now = clus_scan_en[n];
    capture_now = clus_capture[n];

    while (pending_loads[n].size() != 0 && pending_loads[n][0].cycle <= m)
      apply_load(n, pending_loads[n].pop_front());

    if (rst_at_posedge && test_mode === 1'b0 && $isunknown({shift_now, scan_now, capture_now}))
      fail($sformatf("cluster %0d controls unknown: shift_clk %b scan_en %b capture %b", n, shift_now, scan_now, capture_now));

    // forwarded clock: two stream cycles high per shift, on the clk_shift grid
    rose = shift_now === 1'b1 && shift_before[n] !== 1'b1;
    if (rise_flag[n] && !rose)
      fail($sformatf("clus%0d_shift_clk pulse shorter than half a stream cycle", n));
    rise_flag[n] = 1'b0;
    if (shift_now === 1'b1)
      high_cycles[n]++;
    else begin
      // a stream reset that falls during the high phase ends it at the next edge
      if (high_cycles[n] == 1 && !interval_low_now)
        fail($sformatf("clus%0d_shift_clk high for one stream cycle only", n));
      high_cycles[n] = 0;
    end
    if (high_cycles[n] > 2)
      fail($sformatf("clus%0d_shift_clk high for more than two stream cycles", n));
    if (rose)
      handle_shift(n, m);

    // controls change only at clk_shift edges, outside reset
    if ((scan_now !== scan_before[n] || capture_now !== capture_before[n]) && !interval_low_now && test_mode !== 1'b1
        && !on_grid(m))
      fail($sformatf("cluster %0d scan_en/capture changed at cycle %0d, off the clk_shift grid", n, m));
    if (expected_controls(n, m, expected_scan, expected_capture))
      if (scan_now !== expected_scan || capture_now !== expected_capture)
        fail($sformatf("cluster %0d scan_en %b capture %b, expected %b %b (%0d cycles after the pattern end)",
                       n, scan_now, capture_now, expected_scan, expected_capture,
                       last_end_valid[n] ? m - last_end[n] : -1));

    head_before[n] = clus_head[n];
    shift_before[n] = shift_now;
    scan_before[n] = scan_now;
    capture_before[n] = capture_now;
  endfunction

  function automatic void handle_shift(int n, longint m);
    vector_record_t record;
    longint bound;
    longint ready;
    bit pattern_end;
    int differing;
    if (test_mode === 1'b1) begin
      fail($sformatf("clus%0d_shift_clk pulses in shift mode", n));
      return;
    end
    if (!rst_at_posedge) begin
      fail($sformatf("clus%0d_shift_clk rises at cycle %0d after rst_strm_n fell, so clk_shift did not stop", n, m));
      return;
    end
    // the edge came before the reset fell; the reset has since cleared the model's state
    if (interval_low_now)
      return;
    if (!on_grid(m))
      fail($sformatf("cluster %0d shift at cycle %0d is off the clk_shift grid (grid from %0d)", n, m, shift_grid));
    if (scan_before[n] !== 1'b1 || capture_before[n] !== 1'b0)
      fail($sformatf("cluster %0d shifts with scan_en %b capture %b", n, scan_before[n], capture_before[n]));
    if (!tile_on[n] || m < controls_from[n] - 8) begin
      fail($sformatf("cluster %0d shifts while its tile is disabled", n));
      return;
    end

    // earliest legal shift
    bound = last_shift[n] + SHIFT_PERIOD;
    if (last_end_valid[n])
      bound = max_edge(bound, last_end[n] + SHIFT_PERIOD * (tile_window[n] + 1));
    if (m < bound)
      fail($sformatf("cluster %0d shift at cycle %0d, before the earliest legal edge %0d", n, m, bound));

    tile_shifts[n]++;
    pattern_end = (tile_shifts[n] % tile_length[n]) == 0;
    if (!chaos[n]) begin
      if (expected_vectors[n].size() == 0) begin
        fail($sformatf("cluster %0d shifts with no vector sent", n));
        return;
      end
      record = expected_vectors[n].pop_front();
      if (head_before[n] !== record.heads) begin
        differing = 0;
        while (differing < CHAINS && head_before[n][differing] === record.heads[differing])
          differing++;
        fail($sformatf("cluster %0d vector %0d heads differ first at chain %0d: %h, expected %h", n, record.serial,
                       differing, head_before[n], record.heads));
      end
      if (record.pattern_end != pattern_end)
        fail($sformatf("tile %0d: model pattern end %0d against shift count %0d", n, record.pattern_end, tile_shifts[n]));

      // one latency from the vector's last word to its shift, unless held by a capture or an earlier shift
      ready = record.last_edge;
      if (m - ready < 6)
        fail($sformatf("cluster %0d shift %0d cycles after its vector reached the tile", n, m - ready));
      latency_high[n] = min_edge(latency_high[n], m - ready);
      if (m > grid_ceiling(bound) + SHIFT_PERIOD)
        latency_low[n] = max_edge(latency_low[n], m - ready - (SHIFT_PERIOD - 1));
      if (latency_low[n] > latency_high[n]) begin
        fail($sformatf("cluster %0d shift latency varies: vector %0d shifted %0d cycles after its last word", n,
                       record.serial, m - ready));
        latency_low[n] = 0;
        latency_high[n] = 1000;
      end

      if (record.fail != 0)
        fail_flags[n].add(record.fail, m, m + 12);
      for (int i = 0; i < trackers[n].size(); i++)
        if (trackers[n][i].serial == record.serial)
          trackers[n][i].shift_edge = m;
      if (log_shifts)
        shift_log[n].push_back(m);

      // cluster defect on a planned shift
      cluster_fault[n] = '0;
      if (fault_plan.exists((record.serial + 1) * TILES + n))
        cluster_fault[n] = fault_plan[(record.serial + 1) * TILES + n];
    end
    if (pattern_end) begin
      last_end[n] = m;
      last_end_valid[n] = 1;
    end
    last_shift[n] = m;
  endfunction

  // pending seen from outside, from vector and response lifetimes
  function automatic bit tile_pending(int n, longint first, longint last, bit want_must);
    tracker_t t;
    longint end_may;
    longint end_must;
    if (pending_unknown_from[n] <= last && pending_unknown_to[n] >= first)
      return !want_must;
    if (reference.tile[n].pointer != 0) begin
      if (want_must && reference.tile[n].first_edge + 6 <= first)
        return 1;
      if (!want_must && reference.tile[n].first_edge - 2 <= last)
        return 1;
    end
    for (int i = 0; i < trackers[n].size(); i++) begin
      t = trackers[n][i];
      end_may = t.shift_edge < 0 ? NEVER : t.shift_edge + 14;
      end_must = t.shift_edge < 0 ? NEVER : t.shift_edge + 1;
      if (want_must && t.first_edge + 6 <= first && end_must >= last)
        return 1;
      if (!want_must && t.first_edge - 2 <= last && end_may >= first)
        return 1;
      if (t.unicast && t.shift_edge >= 0) begin
        end_may = t.release_edge < 0 ? NEVER : t.release_edge + 8;
        end_must = t.release_edge < 0 ? NEVER : t.release_edge - 2;
        if (want_must && t.shift_edge + 10 <= first && end_must >= last)
          return 1;
        if (!want_must && t.shift_edge <= last && end_may >= first)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void prune_trackers(longint m);
    tracker_t kept [$];
    for (int n = 0; n < TILES; n++) begin
      kept.delete();
      for (int i = 0; i < trackers[n].size(); i++)
        if (trackers[n][i].shift_edge < 0 || trackers[n][i].shift_edge + 14 > m - 400
            || (trackers[n][i].unicast && (trackers[n][i].release_edge < 0 || trackers[n][i].release_edge + 8 > m - 400)))
          kept.push_back(trackers[n][i]);
      trackers[n] = kept;
    end
  endfunction

  function automatic bit apply_pending_must(longint first, longint last);
    if (apply_open && apply_must_from <= first)
      return 1;
    return apply_windows.must(first, last);
  endfunction

  function automatic bit apply_pending_may(longint first, longint last);
    if (apply_open && apply_may_from <= last)
      return 1;
    return apply_windows.may(first, last);
  endfunction

  function automatic void group_bounds(longint first, longint last, logic [7:0] fail_must, logic [7:0] fail_may,
                                       output logic [3:0] must, output logic [3:0] may);
    logic [3:0] table_must;
    logic [3:0] table_may;
    bit possible;
    bit any;
    must = 4'hF;
    may = 4'h0;
    any = 0;
    foreach (merge_history[i]) begin
      possible = merge_history[i].may_from <= last
                 && (i == merge_history.size() - 1 || merge_history[i+1].must_from > first);
      if (!possible)
        continue;
      table_must = 0;
      table_may = 0;
      for (int j = 0; j < TILES; j++)
        if (merge_history[i].table_value.slot[j].enable) begin
          table_must[merge_history[i].table_value.slot[j].group] |= fail_must[j];
          table_may[merge_history[i].table_value.slot[j].group] |= fail_may[j];
        end
      must = must & table_must;
      may = may | table_may;
      any = 1;
    end
    if (!any)
      must = 0;
  endfunction

  function automatic void status_bounds(longint first, longint last, output logic [31:0] must, output logic [31:0] may);
    logic [7:0] fail_must;
    logic [7:0] fail_may;
    logic [7:0] error_must;
    logic [7:0] error_may;
    logic [3:0] groups_must;
    logic [3:0] groups_may;
    bit pending_must;
    bit pending_may;
    for (int n = 0; n < TILES; n++) begin
      fail_must[n] = fail_flags[n].must(first, last) != 0;
      fail_may[n] = fail_flags[n].may(first, last) != 0;
      error_must[n] = cause_flags[n].must(first, last) != 0;
      error_may[n] = cause_flags[n].may(first, last) != 0;
    end
    group_bounds(first, last, fail_must, fail_may, groups_must, groups_may);
    pending_must = 0;
    pending_may = 0;
    for (int n = 0; n < TILES; n++) begin
      pending_must |= tile_pending(n, first, last, 1);
      pending_may |= tile_pending(n, first, last, 0);
    end
    must = status_word(groups_must, |error_must, 1'b0, pending_must, apply_pending_must(first, last), fail_must,
                       error_must, crc_flags.must(first, last) != 0);
    may = status_word(groups_may, |error_may, 1'b0, pending_may, apply_pending_may(first, last), fail_may, error_may,
                      crc_flags.may(first, last) != 0);
  endfunction

  function automatic void check_slot(longint m, logic [31:0] observed, bit crc_error, int tag);
    logic [31:0] must;
    logic [31:0] may;
    logic [31:0] care;
    // the egress reads the merged status a few cycles before the word leaves
    status_bounds(m - 10, m - 2, must, may);
    must[5] = crc_error;
    may[5] = crc_error;
    if ($isunknown(observed) || (observed & ~may) != 0 || (must & ~observed) != 0)
      fail($sformatf("status slot %h outside the model's bounds: must %h, may %h", observed, must, may));
    if (intended_value.exists(tag)) begin
      care = intended_care[tag];
      if (((must ^ may) & care) != 0)
        fail($sformatf("final status slot not settled in the model: must %h, may %h", must, may));
      if ((observed & care) !== (intended_value[tag] & care))
        fail($sformatf("final status slot %h, the run expects %h under %h", observed, intended_value[tag], care));
      slot_checked[tag] = 1;
    end
    prune_trackers(m);
  endfunction

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output longint setup_edge,
                              output longint done_edge);
    int waits;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup_edge = edge_count;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b", apb_pready));
      waits++;
      if (waits > 32) begin
        fail($sformatf("APB %s of %h not done in 32 cycles", write ? "write" : "read", address));
        break;
      end
      @(negedge clk_apb);
    end
    if (waits < 2)
      fail($sformatf("APB access to %h with %0d wait states, fewer than two", address, waits));
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
      fail($sformatf("APB response to %h unknown: %b %h", address, apb_pslverr, apb_prdata));
    @(posedge clk_apb);
    done_edge = edge_count;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] ignored;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(1, address, data, ignored, error, setup_edge, done_edge);
    if (error !== expect_error)
      fail($sformatf("APB write %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] value;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, address, 0, value, error, setup_edge, done_edge);
    if (error !== expect_error)
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, expect_error));
    else if (!expect_error && value !== expected)
      fail($sformatf("APB read of %h: %h, expected %h", address, value, expected));
    else if (expect_error && !register_model::mapped(address) && value !== 32'h0)
      fail($sformatf("APB read of unmapped %h gives %h, expected 0", address, value));
  endtask

  function automatic logic [31:0] slot_bits(bit enable, int width_code, int offset, int group);
    return {14'b0, 2'(group), 3'b0, 5'(offset), 1'b0, 3'(width_code), 3'b0, enable};
  endfunction

  function automatic logic [11:0] tile_address(int tile, logic [7:0] offset);
    return 12'h100 * (tile + 1) + 12'(offset);
  endfunction

  // settings through the register model
  task automatic write_setting(logic [11:0] address, logic [31:0] data);
    bit expect_error;
    expect_error = registers.write(address, data);
    apb_write(address, data, expect_error);
  endtask

  task automatic check_setting(logic [11:0] address);
    apb_read(address, registers.read(address), !register_model::mapped(address));
  endtask

  task automatic request_apply(bit expect_error);
    logic [31:0] ignored;
    bit error;
    longint setup_edge;
    longint done_edge;
    merge_entry_t entry;
    bit refused;
    refused = registers.write(HUB_APPLY, 32'h1);
    if (refused != expect_error)
      fail("bench: APPLY refusal in the register model differs from the run's intent");
    if (!refused) begin
      apply_open = 1;
      apply_may_from = edge_count;
      apply_must_from = NEVER;
      entry.may_from = edge_count;
      entry.must_from = NEVER;
      entry.table_value = registers.table_now();
      merge_history.push_back(entry);
    end
    apb_transfer(1, HUB_APPLY, 32'h1, ignored, error, setup_edge, done_edge);
    if (error !== refused)
      fail($sformatf("APB write of APPLY: PSLVERR %b, expected %b", error, refused));
    if (!refused) begin
      reference.arm(registers.table_now());
      apply_must_from = done_edge + 4;
      merge_history[merge_history.size() - 1].must_from = done_edge + 2;
      for (int n = 0; n < TILES; n++)
        loaded_flags[n].clear(setup_edge, done_edge + 4);
    end
  endtask

  task automatic clear_tile(int tile, bit expect_error = 0);
    logic [31:0] ignored;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(1, tile_address(tile, TILE_CLEAR), 32'h1, ignored, error, setup_edge, done_edge);
    if (error !== expect_error)
      fail($sformatf("tile %0d CLEAR: PSLVERR %b, expected %b", tile, error, expect_error));
    if (!error) begin
      fail_flags[tile].clear(setup_edge, done_edge);
      cause_flags[tile].clear(setup_edge, done_edge);
    end
  endtask

  task automatic clear_hub();
    logic [31:0] ignored;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(1, HUB_CLEAR, 32'h1, ignored, error, setup_edge, done_edge);
    if (error !== 1'b0)
      fail("hub CLEAR refused");
    crc_flags.clear(setup_edge, done_edge);
  endtask

  // stream-domain registers, judged against the windows of the status model
  task automatic check_hub_status();
    logic [31:0] value;
    logic [31:0] must;
    logic [31:0] may;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, HUB_STATUS, 0, value, error, setup_edge, done_edge);
    status_bounds(setup_edge - apb_lag(), done_edge, must, may);
    if (error !== 1'b0)
      fail("hub STATUS read refused");
    else if ((value & ~may) != 0 || (must & ~value) != 0)
      fail($sformatf("hub STATUS %h outside the model's bounds: must %h, may %h", value, must, may));
  endtask

  task automatic check_apply_register();
    logic [31:0] value;
    bit error;
    bit must;
    bit may;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, HUB_APPLY, 0, value, error, setup_edge, done_edge);
    must = apply_pending_must(setup_edge - apb_lag(), done_edge);
    may = apply_pending_may(setup_edge - apb_lag(), done_edge);
    if (error !== 1'b0 || value[31:1] != 0 || (value[0] && !may) || (!value[0] && must))
      fail($sformatf("hub APPLY reads %h (PSLVERR %b), expected pending must %0d may %0d", value, error, must, may));
  endtask

  task automatic check_tile_status(int tile);
    logic [31:0] value;
    logic [31:0] must;
    logic [31:0] may;
    bit error;
    longint setup_edge;
    longint done_edge;
    longint first;
    apb_transfer(0, tile_address(tile, TILE_STATUS), 0, value, error, setup_edge, done_edge);
    first = setup_edge - apb_lag();
    must = '0;
    may = '0;
    must[0] = fail_flags[tile].must(first, done_edge) != 0;
    may[0] = fail_flags[tile].may(first, done_edge) != 0;
    must[1] = cause_flags[tile].must(first, done_edge) != 0;
    may[1] = cause_flags[tile].may(first, done_edge) != 0;
    must[2] = tile_pending(tile, first, done_edge, 1);
    may[2] = tile_pending(tile, first, done_edge, 0);
    must[3] = loaded_flags[tile].must(first, done_edge) != 0;
    may[3] = loaded_flags[tile].may(first, done_edge) != 0;
    must[13:8] = cause_flags[tile].must(first, done_edge);
    may[13:8] = cause_flags[tile].may(first, done_edge);
    if (error !== 1'b0)
      fail($sformatf("tile %0d STATUS read refused", tile));
    else if ((value & ~may) != 0 || (must & ~value) != 0)
      fail($sformatf("tile %0d STATUS %h outside the model's bounds: must %h, may %h", tile, value, must, may));
  endtask

  task automatic check_tile_fail(int tile);
    logic [31:0] value;
    logic [31:0] must;
    logic [31:0] may;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, tile_address(tile, TILE_FAIL), 0, value, error, setup_edge, done_edge);
    must = fail_flags[tile].must(setup_edge - apb_lag(), done_edge);
    may = fail_flags[tile].may(setup_edge - apb_lag(), done_edge);
    if (error !== 1'b0)
      fail($sformatf("tile %0d FAIL read refused", tile));
    else if ((value & ~may) != 0 || (must & ~value) != 0)
      fail($sformatf("tile %0d FAIL %h outside the model's bounds: must %h, may %h", tile, value, must, may));
  endtask

  // expected values that the run itself asks for, on top of the model's bounds
  task automatic expect_tile_status(int tile, logic [31:0] expected, logic [31:0] care);
    logic [31:0] value;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, tile_address(tile, TILE_STATUS), 0, value, error, setup_edge, done_edge);
    if (error !== 1'b0 || (value & care) !== (expected & care))
      fail($sformatf("tile %0d STATUS %h, the run expects %h under %h", tile, value, expected, care));
  endtask

  task automatic expect_tile_fail(int tile, logic [31:0] expected);
    logic [31:0] value;
    bit error;
    longint setup_edge;
    longint done_edge;
    apb_transfer(0, tile_address(tile, TILE_FAIL), 0, value, error, setup_edge, done_edge);
    if (error !== 1'b0 || value !== expected)
      fail($sformatf("tile %0d FAIL %h, the run expects %h", tile, value, expected));
  endtask

  // stimulus
  function automatic int first_enabled_planner();
    for (int j = 0; j < TILES; j++)
      if (planner[j].enable)
        return j;
    return -1;
  endfunction

  function automatic logic [127:0] plan_vector(int tile, output bit pattern_end);
    logic [63:0] stimulus;
    logic [31:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [255:0] ignored_heads;
    stimulus = source.next64();
    response = planner[tile].peek_response();
    mask = '0;
    if (source.below(100) < mask_percent)
      mask = source.next32() & source.next32();
    expected = (response & ~mask) | (source.next32() & mask);
    ignored_heads = planner[tile].shift_in(stimulus, '0, response, pattern_end);
    return {mask, expected, stimulus};
  endfunction

  // broadcast: one vector for every enabled tile, expected from the first
  function automatic logic [127:0] plan_broadcast_vector(output int least_gap);
    logic [127:0] vector;
    logic [31:0] response;
    logic [31:0] unknown;
    logic [255:0] ignored_heads;
    bit pattern_end;
    int first;
    first = first_enabled_planner();
    least_gap = 0;
    if (first < 0) begin
      vector = {source.next64(), source.next64()};
      return vector;
    end
    // tiles whose clusters or chain masks differ answer otherwise, so the tester masks those bits as unknown
    unknown = '0;
    for (int j = first + 1; j < TILES; j++)
      if (planner[j].enable)
        unknown = unknown | (planner[j].peek_response() ^ planner[first].peek_response());
    vector = plan_vector(first, pattern_end);
    vector[127:96] = vector[127:96] | unknown;
    if (pattern_end)
      least_gap = 4 * (planner[first].capture_window + 1);
    for (int j = first + 1; j < TILES; j++)
      if (planner[j].enable) begin
        ignored_heads = planner[j].shift_in(vector[63:0], '0, response, pattern_end);
        if (pattern_end)
          least_gap = least_gap > 4 * (planner[j].capture_window + 1) ? least_gap
                                                                        : 4 * (planner[j].capture_window + 1);
      end
    return vector;
  endfunction

  function automatic void push_payload(logic [31:0] data);
    if (!gap_free)
      while (push_count < gap_until)
        push_idle();
    if (idle_percent != 0 && source.below(100) < idle_percent)
      push_idle(1 + source.below(3));
    push_word(0, data);
  endfunction

  // C stream cycles without payload after a pattern's last word
  function automatic void note_pattern_end(int least_gap);
    longint next;
    if (least_gap == 0)
      return;
    next = (push_count - 1) + least_gap + 1 + gap_adjust;
    if (next > gap_until)
      gap_until = next;
  endfunction

  function automatic int finish_packet(logic [31:0] words [$], bit bad_crc = 0, int tag = 0);
    logic [15:0] crc;
    crc = crc16_words(words) ^ (bad_crc ? 16'h0001 : 16'h0000);
    push_word(0, {16'h0000, crc});
    push_word(0, 32'h0, tag);
    return tag;
  endfunction

  function automatic void send_scan_broadcast(int vectors, logic [31:0] flip = 0, int flip_at = -1, bit bad_crc = 0);
    logic [31:0] words [$];
    logic [127:0] vector;
    int least_gap;
    words.push_back(header_word(OP_SCAN, 4 * vectors));
    push_word(1, words[0]);
    for (int v = 0; v < vectors; v++) begin
      vector = plan_broadcast_vector(least_gap);
      if (flip_at == v || flip_at == -2) begin
        vector[95:64] = vector[95:64] ^ flip;
        vector[127:96] = vector[127:96] & ~flip;
      end
      for (int i = 0; i < 4; i++) begin
        push_payload(vector[32*i +: 32]);
        words.push_back(vector[32*i +: 32]);
      end
      note_pattern_end(least_gap);
    end
    last_scan_word = push_count - 1;
    void'(finish_packet(words, bad_crc));
  endfunction

  // unicast: every enabled tile fills its own field of each word
  function automatic void send_scan_unicast(int length, int flip_tile = -1, int flip_at = -1, logic [31:0] flip = 0);
    logic [31:0] words [$];
    logic [127:0] vectors [TILES][$];
    bit ends [TILES][$];
    logic [127:0] vector;
    logic [31:0] data;
    bit pattern_end;
    int k;
    int per_vector;
    int v;
    int part;
    for (int j = 0; j < TILES; j++)
      if (planner[j].enable) begin
        per_vector = 128 / planner[j].width;
        if (length % per_vector != 0)
          fail($sformatf("bench: packet of %0d words splits a vector of tile %0d", length, j));
        for (int i = 0; i < length / per_vector; i++) begin
          vector = plan_vector(j, pattern_end);
          if (j == flip_tile && (i == flip_at || flip_at == -2)) begin
            vector[95:64] = vector[95:64] ^ flip;
            vector[127:96] = vector[127:96] & ~flip;
          end
          vectors[j].push_back(vector);
          ends[j].push_back(pattern_end);
        end
      end
    words.push_back(header_word(OP_SCAN, length));
    push_word(1, words[0]);
    for (int w = 0; w < length; w++) begin
      data = source.next32();
      for (int j = 0; j < TILES; j++)
        if (planner[j].enable) begin
          k = planner[j].width;
          per_vector = 128 / k;
          data = insert_field(data, k, planner[j].offset, vector_part(vectors[j][w / per_vector], k, w % per_vector));
        end
      push_payload(data);
      words.push_back(data);
      for (int j = 0; j < TILES; j++)
        if (planner[j].enable) begin
          per_vector = 128 / planner[j].width;
          v = w / per_vector;
          part = w % per_vector;
          if (part == per_vector - 1 && ends[j][v])
            note_pattern_end(4 * (planner[j].capture_window + 1));
        end
    end
    last_scan_word = push_count - 1;
    void'(finish_packet(words));
  endfunction

  // the last response must reach the response FIFO before the first DRAIN vector asks for it
  function automatic void send_drain(int length, logic [3:0] opcode = OP_DRAIN);
    logic [31:0] words [$];
    logic [31:0] data;
    while (push_count - last_scan_word < 24)
      push_idle();
    words.push_back(header_word(opcode, length));
    push_word(1, words[0]);
    for (int w = 0; w < length; w++) begin
      data = source.next32();
      push_payload(data);
      words.push_back(data);
    end
    void'(finish_packet(words));
  endfunction

  function automatic int send_status(logic [3:0] opcode = OP_STATUS, bit bad_crc = 0);
    logic [31:0] words [$];
    int tag;
    tag = next_tag++;
    words.push_back(header_word(opcode, 0));
    push_word(1, words[0]);
    return finish_packet(words, bad_crc, tag);
  endfunction

  // the planners load with the stream, at the APPLY packet
  function automatic void send_apply_packet();
    logic [31:0] words [$];
    if (reference.armed)
      for (int j = 0; j < TILES; j++) begin
        planner[j].load(reference.armed_table.slot[j], reference.armed_table.unicast, registers.settings(j), 0);
        planner[j].loads.delete();
        planner[j].causes.delete();
        planner[j].releases.delete();
      end
    words.push_back(header_word(OP_APPLY, 0));
    push_word(1, words[0]);
    void'(finish_packet(words));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk_strm);
  endtask

  task automatic wait_driven();
    while (drive_queue.size() != 0)
      @(negedge clk_strm);
  endtask

  task automatic wait_quiet();
    int waited;
    bit busy;
    wait_driven();
    wait_cycles(HUB_LATENCY);
    waited = 0;
    do begin
      busy = 0;
      for (int n = 0; n < TILES; n++)
        if (!chaos[n] && expected_vectors[n].size() != 0)
          busy = 1;
      if (busy)
        wait_cycles(8);
      waited += 8;
    end while (busy && waited < 4000);
    if (busy)
      for (int n = 0; n < TILES; n++)
        if (expected_vectors[n].size() != 0)
          fail($sformatf("tile %0d: %0d vectors never shifted", n, expected_vectors[n].size()));
    wait_cycles(60);
  endtask

  task automatic wait_apply_done();
    wait_driven();
    while (apply_open)
      @(negedge clk_strm);
    wait_cycles(tile_offset(TILES - 1) + 20 + int'($ceil(6.0 * APB_PERIOD / period)));
    registers.apply_pending = 0;
  endtask

  function automatic void resync_clusters();
    for (int n = 0; n < TILES; n++) begin
      reference.tile[n].chains = cluster_chains[n];
      planner[n].chains = cluster_chains[n];
    end
  endfunction

  // table and settings in one go, writing only what differs
  typedef struct {
    bit unicast;
    slot_entry_t slot [TILES];
    int pattern_length [TILES];
    int capture_window [TILES];
    logic [255:0] chain_mask [TILES];
  } setup_t;

  function automatic setup_t broadcast_setup(int pattern_length, int capture_window);
    setup_t value;
    value.unicast = 0;
    for (int j = 0; j < TILES; j++) begin
      value.slot[j].enable = 1;
      value.slot[j].width_code = 5;
      value.slot[j].offset = 0;
      value.slot[j].group = j / 2;
      value.pattern_length[j] = pattern_length;
      value.capture_window[j] = capture_window;
      value.chain_mask[j] = '0;
    end
    return value;
  endfunction

  task automatic write_setup(setup_t value);
    logic [31:0] slot_word;
    if (value.unicast != registers.unicast)
      write_setting(HUB_MODE, {31'b0, value.unicast});
    for (int j = 0; j < TILES; j++) begin
      slot_word = slot_bits(value.slot[j].enable, value.slot[j].width_code, value.slot[j].offset, value.slot[j].group);
      if (slot_word != registers.read(12'h020 + 12'(4 * j)))
        write_setting(12'h020 + 12'(4 * j), slot_word);
      if (value.pattern_length[j] != registers.pattern_length[j])
        write_setting(tile_address(j, TILE_PATTERN), 32'(value.pattern_length[j]));
      if (value.capture_window[j] != registers.capture_window[j])
        write_setting(tile_address(j, TILE_CAPTURE), 32'(value.capture_window[j]));
      for (int i = 0; i < 8; i++)
        if (value.chain_mask[j][32*i +: 32] != registers.mask[j][i])
          write_setting(tile_address(j, TILE_MASK + 8'(4 * i)), value.chain_mask[j][32*i +: 32]);
    end
  endtask

  task automatic apply_setup(setup_t value);
    write_setup(value);
    request_apply(0);
    send_apply_packet();
    wait_apply_done();
  endtask

  // final STATUS packet after the idle gap the specification asks for
  task automatic final_status(logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF);
    int tag;
    wait_quiet();
    push_idle(40);
    tag = send_status();
    intended_value[tag] = expected;
    intended_care[tag] = care;
    wait_driven();
    wait_cycles(HUB_LATENCY + 8);
    if (!slot_checked.exists(tag))
      fail("final status slot never seen at strm_out");
  endtask

  // resets, released between a clk_strm rising and falling edge and away from clk_apb edges
  task automatic align_stream_change();
    real phase;
    forever begin
      @(posedge clk_strm);
      #(period * 0.25);
      phase = $realtime - APB_FIRST_RISE;
      phase = phase - APB_PERIOD / 2.0 * $floor(phase / (APB_PERIOD / 2.0));
      if (phase > 0.3 && phase < APB_PERIOD / 2.0 - 0.3)
        break;
    end
  endtask

  task automatic stream_reset_fall();
    align_stream_change();
    rst_strm_n = 1'b0;
    reset_fall_edge = edge_count;
    on_stream_reset_fall(edge_count);
    #(period * 0.1);
    for (int n = 0; n < TILES; n++)
      if (clus_scan_en[n] !== 1'b0 || clus_capture[n] !== 1'b0)
        fail($sformatf("cluster %0d controls not low at once in stream reset", n));
  endtask

  task automatic stream_reset_rise();
    align_stream_change();
    rst_strm_n = 1'b1;
    on_stream_reset_release(reset_fall_edge, edge_count);
  endtask

  function automatic void on_stream_reset_fall(longint fall);
    merge_entry_t entry;
    reference.stream_reset();
    reference.crc_events.delete();
    reference.apply_headers.delete();
    drive_queue.delete();
    for (int n = 0; n < TILES; n++) begin
      reference.tile[n].records.delete();
      reference.tile[n].causes.delete();
      reference.tile[n].loads.delete();
      reference.tile[n].releases.delete();
      planner[n].reset();
      expected_vectors[n].delete();
      pending_loads[n].delete();
      tile_on[n] = 0;
      controls_from[n] = fall;
      last_end_valid[n] = 0;
      cluster_fault[n] = '0;
      for (int i = 0; i < trackers[n].size(); i++) begin
        if (trackers[n][i].shift_edge < 0)
          trackers[n][i].shift_edge = fall;
        if (trackers[n][i].release_edge < 0)
          trackers[n][i].release_edge = fall;
      end
      fail_flags[n].forget_after(fall);
      cause_flags[n].forget_after(fall);
      loaded_flags[n].forget_after(fall);
    end
    crc_flags.forget_after(fall);
    entry.may_from = fall;
    entry.must_from = fall + 2;
    entry.table_value = disabled_table();
    merge_history.push_back(entry);
    if (apply_open)
      apply_must_from = NEVER;
    grid_known = 0;
  endfunction

  function automatic void on_stream_reset_release(longint fall, longint rise);
    merge_entry_t entry;
    for (int n = 0; n < TILES; n++) begin
      fail_flags[n].clear(fall, rise + 3);
      cause_flags[n].clear(fall, rise + 3);
      loaded_flags[n].clear(fall, rise + 3);
    end
    crc_flags.clear(fall, rise + 3);
    // the apply request is a level, so an apply still pending arms again
    if (registers.apply_pending) begin
      reference.arm(registers.table_now());
      entry.may_from = rise;
      entry.must_from = rise + 60;
      entry.table_value = registers.table_now();
      merge_history.push_back(entry);
      if (apply_open)
        apply_must_from = rise + 60;
    end
  endfunction

  task automatic apb_reset_pulse(int cycles);
    @(posedge clk_apb);
    #(APB_PERIOD * 0.3);
    rst_apb_n = 1'b0;
    registers.reset();
    repeat (cycles)
      @(posedge clk_apb);
    #(APB_PERIOD * 0.3);
    rst_apb_n = 1'b1;
  endtask

  // The ready register resets at a clock edge, so it is judged from the first clk_apb edge after rst_apb_n falls.
  always @(negedge rst_apb_n)
    apb_edges = 0;

  always @(posedge clk_apb)
    apb_edges++;

  always @(negedge clk_apb)
    if (bench_running && apb_edges >= 1 && test_mode === 1'b0 && rst_apb_n === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready not low during APB reset");

  // both resets fall before the first clock edge, so that asynchronous assertion sees an edge from any start
  task automatic power_up(bit shift_mode);
    rst_strm_n = 1'b1;
    rst_apb_n = 1'b1;
    test_mode = shift_mode;
    test_scan_en = shift_mode;
    test_si = '0;
    test_clock_run = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    strm_in_valid = 1'b0;
    strm_in_sop = 1'b0;
    strm_in_data = '0;
    #(period * 0.2);
    rst_strm_n = 1'b0;
    rst_apb_n = 1'b0;
    bench_running = 1;
    wait_cycles(40);
    if (!shift_mode)
      test_clock_run = 0;
    @(posedge clk_apb);
    #(APB_PERIOD * 0.3);
    rst_apb_n = 1'b1;
    wait_cycles(10);
    align_stream_change();
    rst_strm_n = 1'b1;
    wait_cycles(20);
  endtask

  // runs
  task automatic run_workload();
    setup_t setup;
    real worst;
    real value;
    int enabled;
    logic [31:0] pass_word;

    // the figure comes from one long pattern of 1024 shifts in one packet, with its capture only after the last
    // shift, and the patterns after it keep captures and masks going for the power workload
    setup = broadcast_setup(1024, 4);
    apply_setup(setup);
    log_shifts = 1;
    send_scan_broadcast(1024);
    wait_quiet();
    log_shifts = 0;
    worst = 0.0;
    for (int n = 0; n < TILES; n++) begin
      if (shift_log[n].size() != 1024)
        fail($sformatf("tile %0d made %0d shifts in the long pattern, expected 1024", n, shift_log[n].size()));
      if (shift_log[n].size() > 1) begin
        value = real'(shift_log[n][shift_log[n].size() - 1] - shift_log[n][0]) / real'(shift_log[n].size() - 1);
        if (value > worst)
          worst = value;
      end
    end
    $display("FIGURE cycles_per_shift %0.3f", worst);

    setup = broadcast_setup(16, 5);
    for (int j = 0; j < TILES; j++)
      setup.chain_mask[j] = {32'h0, 32'h8000_0001, 64'h0, 32'h0000_F000, 64'h0, 32'h0000_0004};
    apply_setup(setup);
    mask_percent = 12;
    repeat (6)
      send_scan_broadcast(64);
    wait_driven();
    for (int n = 0; n < TILES; n++)
      check_tile_status(n);
    pass_word = '0;
    final_status(pass_word);
  endtask

  function automatic setup_t unicast_four_setup(int pattern_length, int capture_window);
    setup_t value;
    value = broadcast_setup(pattern_length, capture_window);
    value.unicast = 1;
    for (int j = 0; j < TILES; j++) begin
      value.slot[j].width_code = 2;
      value.slot[j].offset = 4 * j;
      value.slot[j].group = j % 4;
    end
    return value;
  endfunction

  task automatic run_unicast();
    setup_t setup;
    real worst;
    real value;

    // one long pattern of 100 shifts a tile in one packet gives the figure
    setup = unicast_four_setup(100, 4);
    apply_setup(setup);
    log_shifts = 1;
    send_scan_unicast(32 * 100);
    wait_quiet();
    log_shifts = 0;
    worst = 0.0;
    for (int n = 0; n < TILES; n++) begin
      if (shift_log[n].size() != 100)
        fail($sformatf("tile %0d made %0d shifts, expected 100", n, shift_log[n].size()));
      if (shift_log[n].size() > 1) begin
        value = real'(shift_log[n][shift_log[n].size() - 1] - shift_log[n][0]) / real'(shift_log[n].size() - 1);
        if (value > worst)
          worst = value;
      end
    end
    $display("FIGURE unicast_cycles_per_shift %0.3f", worst);

    // two DRAIN vectors more than there are responses pass their E bits on, with idle cycles between payload
    // words, so that some E parts hold an odd number of them
    // a packet of opcode 0 ahead of the drain carries a payload, which no tile may take as a DRAIN
    idle_percent = 10;
    send_scan_unicast(32 * 20);
    send_drain(32 * 2, 4'h0);
    send_drain(32 * 10);
    final_status(32'h0);
    idle_percent = 0;
    for (int n = 0; n < TILES; n++)
      check_tile_status(n);

    // a DRAIN packet shorter than D vectors leaves responses behind
    send_scan_unicast(32 * 12);
    send_drain(32 * 4);
    wait_quiet();
    void'(send_status());
    wait_quiet();
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_2002, 32'h0000_3F07);
    check_hub_status();
    for (int n = 0; n < TILES; n++)
      clear_tile(n);
    check_hub_status();

    // back to broadcast with no stream reset in between
    setup = broadcast_setup(16, 4);
    apply_setup(setup);
    send_scan_broadcast(48);
    final_status(32'h0);
  endtask

  task automatic run_unequal();
    setup_t setup;
    int widths [TILES] = '{4, 3, 2, 1, 0, 0, 0, 0};
    int offsets [TILES] = '{0, 16, 24, 28, 30, 31, 0, 0};
    int low_offsets [TILES] = '{16, 8, 0, 6, 4, 5, 0, 0};
    int lengths [TILES] = '{24, 12, 6, 4, 3, 2, 16, 16};
    int windows [TILES] = '{4, 5, 6, 4, 4, 7, 4, 4};
    logic [31:0] expected;
    longint start;

    setup = broadcast_setup(16, 4);
    setup.unicast = 1;
    for (int j = 0; j < TILES; j++) begin
      setup.slot[j].enable = j < 6;
      setup.slot[j].width_code = widths[j];
      setup.slot[j].offset = offsets[j];
      setup.slot[j].group = j % 4;
      setup.pattern_length[j] = lengths[j];
      setup.capture_window[j] = windows[j];
    end
    apply_setup(setup);
    mask_percent = 10;
    send_scan_unicast(512);
    send_scan_unicast(512, 2, 10, 32'h0000_0008);
    send_scan_unicast(512, 5, 2, 32'h0001_0000);
    wait_driven();
    check_hub_status();
    send_drain(1024);
    // groups 2 (T2) and 1 (T5) fail
    expected = status_word(4'b0110, 0, 0, 0, 0, 8'b0010_0100, 8'h00, 0);
    final_status(expected);
    expect_tile_fail(2, 32'h0000_0008);
    expect_tile_fail(5, 32'h0001_0000);
    check_tile_fail(0);

    // responses due before their shifts: a capture of 21 shift periods after every shift at k = 4
    setup = unicast_four_setup(1, 20);
    apply_setup(setup);
    start = edge_count;
    for (int n = 0; n < TILES; n++) begin
      reference.tile[n].chaotic = 1;
      pending_unknown_from[n] = start;
    end
    gap_free = 1;
    mask_percent = 0;
    send_scan_unicast(32 * 16);
    wait_quiet();
    gap_free = 0;
    send_drain(32 * 16);
    wait_quiet();
    for (int n = 0; n < TILES; n++) begin
      cause_flags[n].add(32'h1 << CAUSE_UNDERFLOW, start, edge_count);
      pending_unknown_to[n] = edge_count;
    end
    // T2 and T5 keep their fails, now in groups 2 and 1 of the new table
    expected = status_word(4'b0110, 1, 0, 0, 0, 8'b0010_0100, 8'hFF, 0);
    final_status(expected);
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_0602, 32'h0000_3F06);

    // the first widths again at other offsets, the two k = 1 fields inside the low byte
    setup = broadcast_setup(16, 4);
    setup.unicast = 1;
    for (int j = 0; j < TILES; j++) begin
      setup.slot[j].enable = j < 6;
      setup.slot[j].width_code = widths[j];
      setup.slot[j].offset = low_offsets[j];
      setup.slot[j].group = j % 4;
      setup.pattern_length[j] = lengths[j];
      setup.capture_window[j] = windows[j];
    end
    apply_setup(setup);
    for (int n = 0; n < TILES; n++)
      reference.tile[n].chaotic = 0;
    send_scan_unicast(256);
    send_drain(1024);
    final_status(expected);
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_0602, 32'h0000_3F06);
  endtask

  task automatic run_capgap();
    setup_t setup;
    logic [31:0] expected;
    longint start;

    setup = broadcast_setup(8, 6);
    apply_setup(setup);

    // every pattern followed by exactly C = 28 cycles without payload
    gap_adjust = 0;
    send_scan_broadcast(16);
    send_scan_broadcast(24);
    send_scan_broadcast(8);
    wait_quiet();
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0, 32'h0000_3F03);
    final_status(32'h0);

    // one cycle short
    gap_adjust = -1;
    send_scan_broadcast(16);
    wait_quiet();

    // sixteen cycles short: the next vectors queue behind the capture, and a few stay in the stimulus FIFO's
    // storage through every pattern after it, so that each of its slots holds a waiting vector once
    gap_adjust = -16;
    send_scan_broadcast(8);
    gap_adjust = 0;
    send_scan_broadcast(32);
    wait_quiet();
    void'(send_status());
    wait_quiet();
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_0402, 32'h0000_3F03);
    check_hub_status();
    for (int n = 0; n < TILES; n++)
      clear_tile(n);
    final_status(32'h0);

    // a capture after every shift with no gap at all fills the FIFOs
    setup = broadcast_setup(1, 4);
    apply_setup(setup);
    start = edge_count;
    for (int n = 0; n < TILES; n++) begin
      chaos[n] = 1;
      pending_unknown_from[n] = start;
      fail_flags[n].add(32'hFFFF_FFFF, start, NEVER, 0);
    end
    gap_free = 1;
    send_scan_broadcast(40);
    wait_driven();
    wait_cycles(40 * 6 * SHIFT_PERIOD + 200);
    gap_free = 0;
    for (int n = 0; n < TILES; n++) begin
      cause_flags[n].add(32'h1 << CAUSE_OVERFLOW, start, edge_count);
      pending_unknown_to[n] = edge_count;
    end
    expected = status_word(4'b0000, 1, 0, 0, 0, 8'h00, 8'hFF, 0);
    final_status(expected, 32'hFFFF_00F0);
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_0502, 32'h0000_0506);
  endtask

  task automatic run_expfull();
    setup_t setup;
    logic [31:0] expected;
    longint start;
    int window;

    window = 40;
    setup = broadcast_setup(24, window);
    apply_setup(setup);

    // The second pattern starts 24 cycles after the first one's last word and is pushed whole before the
    // capture window ends, so every FIFO of each tile holds 24 vectors, its depth, for about 50 cycles with no
    // push. Its compares must still meet their own E and M words. Each pair moves the write pointer of the full
    // FIFO on by 48 of its 23 slots, so 23 pairs find it full on every slot.
    for (int pair = 0; pair < 23; pair++) begin
      send_scan_broadcast(24);
      gap_free = 1;
      push_idle(20);
      send_scan_broadcast(24);
      gap_free = 0;
      wait_quiet();
    end
    expected = status_word(4'b0000, 1, 0, 0, 0, 8'h00, 8'hFF, 0);
    final_status(expected);
    for (int n = 0; n < TILES; n++) begin
      expect_tile_status(n, 32'h0000_0402, 32'h0000_3F07);
      expect_tile_fail(n, 32'h0);
    end
    for (int n = 0; n < TILES; n++)
      clear_tile(n);

    // one vector more at the same times overflows
    apply_setup(setup);
    start = edge_count;
    for (int n = 0; n < TILES; n++) begin
      chaos[n] = 1;
      pending_unknown_from[n] = start;
      fail_flags[n].add(32'hFFFF_FFFF, start, NEVER, 0);
    end
    send_scan_broadcast(24);
    gap_free = 1;
    push_idle(20);
    send_scan_broadcast(25);
    gap_free = 0;
    wait_driven();
    wait_cycles(4 * (window + 1) + 24 * SHIFT_PERIOD + 200);
    for (int n = 0; n < TILES; n++) begin
      cause_flags[n].add(32'h1 << CAUSE_OVERFLOW, start, edge_count);
      pending_unknown_to[n] = edge_count;
    end
    final_status(expected, 32'hFFFF_00F0);
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_0502, 32'h0000_3F06);
  endtask

  task automatic run_lastfail();
    setup_t setup;
    logic [31:0] expected;
    logic [3:0] groups;
    longint serial;

    setup = broadcast_setup(16, 4);
    for (int j = 0; j < TILES; j++)
      setup.slot[j].group = (3 * j + 1) % 4;
    apply_setup(setup);

    // one failing shift at each cluster in turn, seen in its own group only
    for (int j = 0; j < TILES; j++) begin
      serial = reference.tile[j].serial + 5;
      fault_plan[serial * TILES + j] = 256'h1 << (32 * j + 3);
      reference.tile[j].tail_fault[serial] = 256'h1 << (32 * j + 3);
      send_scan_broadcast(16);
      groups = 4'b0001 << setup.slot[j].group;
      expected = status_word(groups, 0, 0, 0, 0, 8'h01 << j, 8'h00, 0);
      final_status(expected);
      clear_tile(j);
    end
    final_status(32'h0);

    // a defect in cluster 7 on chain 77 shows only in the last shift of the last pattern
    serial = reference.tile[TILES - 1].serial + 6 * 16;
    fault_plan[serial * TILES + (TILES - 1)] = 256'h1 << 77;
    reference.tile[TILES - 1].tail_fault[serial] = 256'h1 << 77;
    repeat (6)
      send_scan_broadcast(16);
    expected = status_word(4'b0001 << setup.slot[TILES - 1].group, 0, 0, 0, 0, 8'b1000_0000, 8'h00, 0);
    final_status(expected);
    expect_tile_fail(TILES - 1, 32'h1 << (77 / 8));
    for (int n = 0; n < TILES - 1; n++)
      expect_tile_fail(n, 32'h0);
  endtask

  task automatic run_apply();
    setup_t setup;
    logic [31:0] expected;

    setup = unicast_four_setup(12, 4);
    apply_setup(setup);

    // APPLY packet with nothing armed changes nothing
    send_scan_unicast(32 * 12);
    send_apply_packet();
    wait_driven();
    send_scan_unicast(32 * 12);
    send_scan_unicast(32 * 12);
    send_scan_unicast(32 * 12);

    // new table while those packets are in flight: T0 and T4 trade fields
    write_setting(12'h020, slot_bits(1, 2, 16, 0));
    write_setting(12'h030, slot_bits(1, 2, 0, 0));
    request_apply(0);
    if (drive_queue.size() == 0)
      fail("bench: the apply did not overlap the traffic");

    // settings are locked while the apply is pending
    write_setting(12'h024, 32'h0000_0001);
    write_setting(HUB_MODE, 32'h0);
    write_setting(tile_address(3, TILE_PATTERN), 32'd20);
    write_setting(tile_address(5, TILE_CAPTURE), 32'd9);
    write_setting(tile_address(6, TILE_MASK + 8'h8), 32'hFFFF_FFFF);
    request_apply(1);
    check_setting(12'h024);
    check_setting(tile_address(3, TILE_PATTERN));
    check_apply_register();

    send_drain(32 * 8);
    void'(send_status());
    wait_quiet();
    check_hub_status();
    send_apply_packet();
    wait_apply_done();
    check_apply_register();
    for (int n = 0; n < TILES; n++)
      check_tile_status(n);
    send_scan_unicast(32 * 12);
    send_scan_unicast(32 * 12);
    send_drain(32 * 8);
    final_status(32'h0);

    // an APPLY packet that finds responses waiting
    send_scan_unicast(32 * 12);
    wait_quiet();
    setup = broadcast_setup(16, 4);
    write_setup(setup);
    request_apply(0);
    send_apply_packet();
    wait_apply_done();
    send_scan_broadcast(32);
    expected = status_word(4'b0000, 1, 0, 0, 0, 8'h00, 8'hFF, 0);
    final_status(expected);
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_080A, 32'h0000_3F0F);

    // an APPLY packet inside a capture window of 60 shift periods ends the window, and scan enable rises
    setup = broadcast_setup(16, 60);
    apply_setup(setup);
    setup = broadcast_setup(16, 4);
    write_setup(setup);
    request_apply(0);
    send_scan_broadcast(16);
    push_idle(40);
    send_apply_packet();
    wait_apply_done();
    send_scan_broadcast(32);
    final_status(expected);
  endtask

  task automatic run_strmreset();
    setup_t setup;
    logic [31:0] ignored;
    bit error;
    longint setup_edge;
    longint done_edge;
    logic [31:0] words [$];

    setup = broadcast_setup(16, 4);
    setup.chain_mask[3] = {224'h0, 32'h0000_00F0};
    setup.capture_window[5] = 7;
    apply_setup(setup);
    repeat (4)
      send_scan_broadcast(32, 32'h0000_0100, 5);

    // reset while a CLEAR waits for the stream domain
    wait_cycles(300);
    fork
      begin
        apb_transfer(1, tile_address(2, TILE_CLEAR), 32'h1, ignored, error, setup_edge, done_edge);
        if (error !== 1'b1)
          fail("CLEAR caught by stream reset did not end with PSLVERR");
      end
      begin
        @(posedge apb_penable);
        #(2.0);
        stream_reset_fall();
      end
    join
    wait_cycles(30);

    // a packet from the first cycle after release, of which the first two words are ignored
    align_stream_change();
    rst_strm_n = 1'b1;
    on_stream_reset_release(reset_fall_edge, edge_count);
    push_word(1, header_word(OP_SCAN, 4));
    push_word(0, 32'h1234_5678);
    words.push_back(header_word(OP_STATUS, 0));
    push_word(1, words[0]);
    void'(finish_packet(words, 1));

    // stream-domain access in the first clk_apb cycle after release, then one cycle later
    @(posedge clk_apb);
    apb_transfer(0, HUB_STATUS, 0, ignored, error, setup_edge, done_edge);
    if (error !== 1'b1)
      fail("hub STATUS read in the first clk_apb cycle after stream reset did not end with PSLVERR");
    wait_quiet();
    check_hub_status();
    clear_hub();
    check_hub_status();
    for (int j = 0; j < TILES; j++) begin
      check_setting(12'h020 + 12'(4 * j));
      check_setting(tile_address(j, TILE_PATTERN));
      check_setting(tile_address(j, TILE_CAPTURE));
    end
    check_setting(tile_address(3, TILE_MASK));

    // the tiles came back disabled: apply again and traffic again
    resync_clusters();
    request_apply(0);
    send_apply_packet();
    wait_apply_done();
    send_scan_broadcast(40);
    wait_quiet();

    // an armed apply survives a reset in mid-traffic, since its request is a level
    setup.capture_window[5] = 4;
    write_setup(setup);
    request_apply(0);
    send_scan_broadcast(64);
    wait_cycles(120);
    stream_reset_fall();
    wait_cycles(25);
    align_stream_change();
    rst_strm_n = 1'b1;
    on_stream_reset_release(reset_fall_edge, edge_count);
    @(posedge clk_apb);
    @(posedge clk_apb);
    apb_transfer(0, HUB_STATUS, 0, ignored, error, setup_edge, done_edge);
    if (error !== 1'b0)
      fail("hub STATUS read one clk_apb cycle later after stream reset ended with PSLVERR");
    wait_quiet();
    resync_clusters();
    send_apply_packet();
    wait_apply_done();
    send_scan_broadcast(48);
    final_status(32'h0);
  endtask

  task automatic run_apbreset();
    setup_t setup;
    logic [31:0] value;
    bit error;
    longint setup_edge;
    longint done_edge;

    setup = broadcast_setup(20, 5);
    for (int j = 0; j < TILES; j++)
      setup.chain_mask[j] = {32'h0000_0003, 192'h0, 32'h0001_0000};
    apply_setup(setup);
    send_scan_broadcast(80);
    send_scan_broadcast(80);
    wait_cycles(150);

    // reset of the APB domain alone while the stream runs
    apb_reset_pulse(5);
    @(posedge clk_apb);
    apb_transfer(0, tile_address(0, TILE_PATTERN), 0, value, error, setup_edge, done_edge);
    if (error !== 1'b0 || value !== 32'd16)
      fail($sformatf("first access after APB reset: PSLVERR %b data %h, expected 0 and 16", error, value));
    send_scan_broadcast(40);
    for (int j = 0; j < TILES; j++)
      check_setting(12'h020 + 12'(4 * j));
    check_setting(tile_address(5, TILE_MASK));
    check_setting(tile_address(5, TILE_CAPTURE));
    check_setting(HUB_MODE);
    final_status(32'h0);

    // a table armed before an APB reset is loaded by the next APPLY packet
    setup = broadcast_setup(16, 4);
    setup.slot[3].enable = 0;
    setup.slot[5].enable = 0;
    write_setup(setup);
    request_apply(0);
    apb_reset_pulse(3);
    send_scan_broadcast(8);
    wait_quiet();
    resync_clusters();
    send_apply_packet();
    wait_apply_done();
    send_scan_broadcast(48);
    final_status(32'h0);
  endtask

  task automatic run_crc();
    setup_t setup;
    logic [31:0] words [$];
    logic [127:0] vector;
    int least_gap;
    logic [31:0] expected;

    setup = broadcast_setup(8, 4);
    apply_setup(setup);
    send_scan_broadcast(8);
    send_scan_broadcast(8, 0, -1, 1);
    void'(send_status());
    wait_quiet();
    check_hub_status();

    // a header inside a packet: two vectors and half of a third
    words.delete();
    words.push_back(header_word(OP_SCAN, 32));
    push_word(1, words[0]);
    for (int v = 0; v < 2; v++) begin
      vector = plan_broadcast_vector(least_gap);
      for (int i = 0; i < 4; i++)
        push_payload(vector[32*i +: 32]);
      note_pattern_end(least_gap);
    end
    push_payload(source.next32());
    push_payload(source.next32());
    send_scan_broadcast(4);

    // stray word, an unknown opcode, a DRAIN in broadcast
    push_idle(3);
    push_word(0, 32'hDEAD_BEEF);
    void'(send_status(4'd7));
    send_drain(8);

    // a packet that ends inside a vector
    words.delete();
    words.push_back(header_word(OP_SCAN, 6));
    push_word(1, words[0]);
    vector = plan_broadcast_vector(least_gap);
    for (int i = 0; i < 4; i++) begin
      push_payload(vector[32*i +: 32]);
      words.push_back(vector[32*i +: 32]);
    end
    note_pattern_end(least_gap);
    for (int i = 0; i < 2; i++) begin
      words.push_back(source.next32());
      push_payload(words[words.size() - 1]);
    end
    void'(finish_packet(words));
    send_scan_broadcast(8);
    void'(send_status());
    wait_quiet();
    check_hub_status();
    for (int n = 0; n < TILES; n++)
      expect_tile_status(n, 32'h0000_1002, 32'h0000_3F07);
    expected = status_word(4'b0000, 1, 0, 0, 0, 8'h00, 8'hFF, 1);
    final_status(expected);

    clear_hub();
    for (int n = 0; n < TILES; n++)
      clear_tile(n);
    check_hub_status();
    send_scan_broadcast(16);
    final_status(32'h0);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    setup_t setup;

    // reset values
    check_setting(HUB_MODE);
    apb_read(HUB_APPLY, 32'h0, 0);
    apb_read(HUB_STATUS, 32'h0, 0);
    apb_read(HUB_ID_ADDRESS, HUB_ID, 0);
    apb_read(12'h013, HUB_ID, 0);
    for (int j = 0; j < TILES; j++)
      check_setting(12'h020 + 12'(4 * j));
    for (int j = 0; j < TILES; j++) begin
      apb_read(tile_address(j, TILE_PATTERN), 32'd16, 0);
      apb_read(tile_address(j, TILE_CAPTURE), 32'd4, 0);
      for (int i = 0; i < 8; i++)
        apb_read(tile_address(j, TILE_MASK + 8'(4 * i)), 32'h0, 0);
      apb_read(tile_address(j, TILE_STATUS), 32'h0, 0);
      apb_read(tile_address(j, TILE_FAIL), 32'h0, 0);
    end

    // every setting, distinct per tile so that the read bus shows a second driver
    write_setting(HUB_MODE, 32'hFFFF_FFFF);
    check_setting(HUB_MODE);
    write_setting(HUB_MODE, 32'h0);
    for (int j = 0; j < TILES; j++)
      write_setting(12'h020 + 12'(4 * j), 32'hFFFC_E08E | slot_bits(j % 2, 2, 4 * j, j % 4));
    for (int j = 0; j < TILES; j++) begin
      write_setting(tile_address(j, TILE_PATTERN), 32'hA5A5_0000 | (32'h1 << (j + 4)) | 32'(j + 1));
      write_setting(tile_address(j, TILE_CAPTURE), 32'h0000_FF00 | (32'h1 << j) | 32'h4);
      for (int i = 0; i < 8; i++)
        write_setting(tile_address(j, TILE_MASK + 8'(4 * i)), source.next32() | (32'h1 << (j * 4 + (i % 4))));
    end
    for (int j = 0; j < TILES; j++) begin
      check_setting(12'h020 + 12'(4 * j));
      check_setting(tile_address(j, TILE_PATTERN));
      check_setting(tile_address(j, TILE_CAPTURE));
      for (int i = 0; i < 8; i++)
        check_setting(tile_address(j, TILE_MASK + 8'(4 * i)));
    end

    // refusals
    write_setting(tile_address(1, TILE_PATTERN), 32'hFFFF_0000);
    write_setting(tile_address(2, TILE_CAPTURE), 32'h0000_0003);
    write_setting(tile_address(2, TILE_CAPTURE), 32'h0000_0100);
    write_setting(12'h024, 32'h0000_0061);
    write_setting(12'h024, 32'h0000_0071);
    write_setting(12'h024, 32'h0000_0311);
    write_setting(12'h024, 32'h0000_0851);
    write_setting(12'h024, 32'h0000_0431);
    check_setting(tile_address(1, TILE_PATTERN));
    check_setting(tile_address(2, TILE_CAPTURE));
    check_setting(12'h024);
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h108, 12'h10C, 12'h130, 12'h13C, 12'h14C, 12'h1FC,
                 12'h8FC, 12'h900, 12'hABC, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], 32'h0, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    check_setting(12'h020);
    check_setting(tile_address(0, TILE_PATTERN));

    // CAPTURE's refusal reads w as the whole of data bits 7:2: in tile 0, each of those bits alone is kept, with
    // the bits below and above w clear and then set, and w of 3 with those bits set is refused
    for (int k = 2; k < 8; k++) begin
      write_setting(tile_address(0, TILE_CAPTURE), 32'h1 << k);
      check_setting(tile_address(0, TILE_CAPTURE));
      write_setting(tile_address(0, TILE_CAPTURE), 32'hFFFF_FF03 | (32'h1 << k));
      check_setting(tile_address(0, TILE_CAPTURE));
    end
    write_setting(tile_address(0, TILE_CAPTURE), 32'hFFFF_FF03);
    check_setting(tile_address(0, TILE_CAPTURE));

    // overlap in unicast, one pair at a time, with equal and unequal widths
    setup = unicast_four_setup(16, 4);
    write_setup(setup);
    for (int a = 0; a < TILES; a++)
      for (int b = a + 1; b < TILES; b++) begin
        case ((a + b) % 3)
          0: write_setting(12'h020 + 12'(4 * b), slot_bits(1, 2, 4 * a, b % 4));
          1: write_setting(12'h020 + 12'(4 * b), slot_bits(1, 3, (4 * a) & ~7, b % 4));
          default: write_setting(12'h020 + 12'(4 * b), slot_bits(1, 1, 4 * a + 2, b % 4));
        endcase
        request_apply(1);
        write_setting(12'h020 + 12'(4 * b), slot_bits(1, 2, 4 * b, b % 4));
      end

    // disabled entries overlap freely, with each tile in turn the only one enabled
    for (int j = 0; j < TILES; j++) begin
      setup.slot[j].enable = 0;
      setup.slot[j].width_code = 5;
      setup.slot[j].offset = 0;
    end
    for (int j = TILES - 1; j > 0; j--) begin
      setup.slot[j].enable = 1;
      setup.slot[j].width_code = 3;
      write_setup(setup);
      request_apply(0);
      send_apply_packet();
      wait_apply_done();
      setup.slot[j].enable = 0;
      setup.slot[j].width_code = 5;
    end
    setup.slot[0].enable = 1;
    setup.slot[0].width_code = 3;
    write_setup(setup);
    request_apply(0);

    // locked while pending
    write_setting(HUB_MODE, 32'h0);
    write_setting(12'h03C, 32'h0000_0001);
    write_setting(tile_address(4, TILE_PATTERN), 32'd9);
    write_setting(tile_address(4, TILE_CAPTURE), 32'd9);
    write_setting(tile_address(4, TILE_MASK + 8'h1C), 32'h0);
    write_setting(tile_address(4, 8'h08), 32'h0);
    request_apply(1);
    check_setting(tile_address(4, TILE_PATTERN));
    check_setting(12'h03C);
    apb_read(HUB_APPLY, 32'h1, 0);
    send_apply_packet();
    wait_apply_done();
    apb_read(HUB_APPLY, 32'h0, 0);
    write_setting(tile_address(4, TILE_PATTERN), 32'd9);
    check_setting(tile_address(4, TILE_PATTERN));

    // a CLEAR against a fail in progress: bit 3 fails first, then bit 17 keeps failing across the clear
    setup = broadcast_setup(16, 4);
    apply_setup(setup);
    send_scan_broadcast(32, 32'h0000_0008, -2);
    send_scan_broadcast(192, 32'h0002_0000, -2);
    wait_cycles(400);
    clear_tile(1);
    wait_cycles(60);
    check_tile_fail(1);
    expect_tile_fail(1, 32'h0002_0000);
    check_tile_fail(0);
    expect_tile_fail(0, 32'h0002_0008);
    wait_quiet();
    for (int n = 0; n < TILES; n++)
      check_tile_status(n);

    // stream-domain registers during stream reset
    stream_reset_fall();
    wait_cycles(80);
    apb_read(HUB_STATUS, 32'h0, 1);
    apb_read(tile_address(6, TILE_STATUS), 32'h0, 1);
    apb_read(tile_address(6, TILE_FAIL), 32'h0, 1);
    apb_write(tile_address(6, TILE_CLEAR), 32'h1, 1);
    apb_write(HUB_CLEAR, 32'h1, 1);
    apb_write(HUB_APPLY, 32'h1, 1);
    check_setting(tile_address(6, TILE_PATTERN));
    stream_reset_rise();
    wait_cycles(60);
    apb_read(HUB_STATUS, 32'h0, 0);
    apb_read(tile_address(6, TILE_STATUS), 32'h0, 0);
    final_status(32'h0);
  endtask

  task automatic run_shift();
    int edges;
    real last_rise;
    logic previous;
    test_spine spine;
    stream_word_t word;
    stream_word_t seen;
    logic [1:0] entry_states [4] = '{2'b10, 2'b11, 2'b01, 2'b00};
    int pulses;
    int compared;
    edges = 0;
    last_rise = -1.0;
    previous = test_ph0_out;
    phase_watch = 1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk_test);
      test_si = source.next32();
      for (int n = 0; n < TILES; n++)
        if (clus_shift_clk[n] !== 1'b0 || clus_scan_en[n] !== 1'b0 || clus_capture[n] !== 1'b0)
          fail($sformatf("cluster %0d not idle in shift mode: %b %b %b", n, clus_shift_clk[n], clus_scan_en[n],
                         clus_capture[n]));
      if ($isunknown(test_ph0_out))
        fail("test_ph0_out unknown in shift mode");
      if (test_ph0_out === 1'b1 && previous === 1'b0) begin
        if (last_rise >= 0.0 && ($realtime - last_rise < 4.0 * TEST_PERIOD - 0.01
                                 || $realtime - last_rise > 4.0 * TEST_PERIOD + 0.01))
          fail($sformatf("test_ph0_out rose %0.2f ns after its last rise, expected 10 ns", $realtime - last_rise));
        last_rise = $realtime;
        edges++;
      end
      if (test_ph0_out === 1'b0 && previous === 1'b1) begin
        if ($realtime - last_rise < 2.0 * TEST_PERIOD - 0.01 || $realtime - last_rise > 2.0 * TEST_PERIOD + 0.01)
          fail($sformatf("test_ph0_out high for %0.2f ns, expected 5 ns", $realtime - last_rise));
      end
      previous = test_ph0_out;
    end
    if (edges < 90)
      fail($sformatf("test_ph0_out rose %0d times in 400 clk_test cycles", edges));
    phase_watch = 0;

    // both domains reset in func mode, so that framing is idle whatever the scan shift left in it
    stream_reset_fall();
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    apb_reset_pulse(3);
    wait_cycles(20);
    stream_reset_rise();
    wait_cycles(20);

    // Test mode with scan enable low, so that a netlist with scan passes the stream as the RTL does. The
    // latency shows the phases only up to a rotation of the tiles' phases, so the stream reset also falls at
    // each counter state, where it clears the registers of the phases that rise there.
    stream_driver = 0;
    strm_in_valid = 1'b0;
    strm_in_sop = 1'b0;
    strm_in_data = '0;
    @(negedge clk_test);
    test_mode = 1'b1;
    repeat (8)
      @(negedge clk_test);
    spine = new();
    rst_strm_n = 1'b0;
    @(posedge clk_test);
    spine.restart();
    @(negedge clk_test);
    rst_strm_n = 1'b1;
    phase_watch = 1;
    pulses = 0;
    compared = 0;
    for (int cycle = 0; cycle < 720; cycle++) begin
      @(posedge clk_test);
      spine.clock(!rst_strm_n, {strm_in_valid, strm_in_sop, strm_in_data});
      @(negedge clk_test);
      if (test_ph0_out !== spine.q0)
        fail($sformatf("test_ph0_out %b in test mode, expected %b", test_ph0_out, spine.q0));
      seen = {strm_out_valid, strm_out_sop, strm_out_data};
      if (spine.output_known()) begin
        compared++;
        if (seen !== spine.output_word())
          fail($sformatf("strm_out %b %b %h in test mode, expected %b %b %h", seen.valid, seen.sop, seen.data,
                         spine.output_word().valid, spine.output_word().sop, spine.output_word().data));
      end

      // one-edge resets from each counter state in turn, then one over six edges
      rst_strm_n = 1'b1;
      if (pulses < 4 && cycle >= 160 + 60 * pulses && {spine.q0, spine.q1} == entry_states[pulses]) begin
        rst_strm_n = 1'b0;
        pulses++;
      end
      if (cycle >= 440 && cycle < 446)
        rst_strm_n = 1'b0;

      word.valid = source.below(2);
      word.sop = word.valid ? 1'b0 : source.below(2);
      word.data = source.next32();
      strm_in_valid = word.valid;
      strm_in_sop = word.sop;
      strm_in_data = word.data;
    end
    phase_watch = 0;
    if (pulses < 4 || compared < 400)
      fail($sformatf("test mode: %0d resets at counter states and %0d words compared", pulses, compared));
  endtask

  // watchdog
  initial begin
    #(200000.0 * period + 100000.0);
    $display("BENCH FAIL: watchdog after %0.3f ns", $realtime);
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed * 7919 + test_name.len() * 131 + int'(test_name.getc(0)));
    initialise_models();
    // in shift mode the stream registers run on the test phases
    stream_checks = test_name != "shift";
    power_up(test_name == "shift");
    case (test_name)
      "workload": run_workload();
      "unicast": run_unicast();
      "unequal": run_unequal();
      "capgap": run_capgap();
      "expfull": run_expfull();
      "lastfail": run_lastfail();
      "apply": run_apply();
      "strmreset": run_strmreset();
      "apbreset": run_apbreset();
      "crc": run_crc();
      "regs": run_regs();
      "shift": run_shift();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (test_name != "shift")
      wait_quiet();
    for (int n = 0; n < TILES; n++)
      if (!chaos[n] && expected_vectors[n].size() != 0)
        fail($sformatf("tile %0d: %0d vectors left unshifted at the end", n, expected_vectors[n].size()));
    bench_running = 0;
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  end

endmodule
