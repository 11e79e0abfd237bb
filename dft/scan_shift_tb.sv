`timescale 1ns/1ps

module scan_shift_tb;

  localparam real TEST_PERIOD = 2.5;
  localparam int CHANNELS = 4;
  localparam int MAX_REPORTS = 20;

  logic         clk_test = 1'b0;
  logic         rst_strm_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [3:0]   test_si = '0;
  wire  [3:0]   test_so;
  wire          test_ph0_out;

  // func-mode ports held still
  logic         clk_strm = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic [31:0]  strm_in_data = '0;
  logic         strm_in_valid = 1'b0;
  logic         strm_in_sop = 1'b0;
  wire  [31:0]  strm_out_data;
  wire          strm_out_valid;
  wire          strm_out_sop;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic [255:0] clus_tail = '0;
  wire  [255:0] clus_head [8];
  wire  [7:0]   clus_shift_clk;
  wire  [7:0]   clus_scan_en;
  wire  [7:0]   clus_capture;

  sth_hub dut (
    .clk_strm(clk_strm), .rst_strm_n(rst_strm_n),
    .strm_in_data(strm_in_data), .strm_in_valid(strm_in_valid), .strm_in_sop(strm_in_sop),
    .strm_out_data(strm_out_data), .strm_out_valid(strm_out_valid), .strm_out_sop(strm_out_sop),
    .clk_apb(clk_apb), .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .clus0_head(clus_head[0]), .clus0_tail(clus_tail), .clus0_shift_clk(clus_shift_clk[0]),
    .clus0_scan_en(clus_scan_en[0]), .clus0_capture(clus_capture[0]),
    .clus1_head(clus_head[1]), .clus1_tail(clus_tail), .clus1_shift_clk(clus_shift_clk[1]),
    .clus1_scan_en(clus_scan_en[1]), .clus1_capture(clus_capture[1]),
    .clus2_head(clus_head[2]), .clus2_tail(clus_tail), .clus2_shift_clk(clus_shift_clk[2]),
    .clus2_scan_en(clus_scan_en[2]), .clus2_capture(clus_capture[2]),
    .clus3_head(clus_head[3]), .clus3_tail(clus_tail), .clus3_shift_clk(clus_shift_clk[3]),
    .clus3_scan_en(clus_scan_en[3]), .clus3_capture(clus_capture[3]),
    .clus4_head(clus_head[4]), .clus4_tail(clus_tail), .clus4_shift_clk(clus_shift_clk[4]),
    .clus4_scan_en(clus_scan_en[4]), .clus4_capture(clus_capture[4]),
    .clus5_head(clus_head[5]), .clus5_tail(clus_tail), .clus5_shift_clk(clus_shift_clk[5]),
    .clus5_scan_en(clus_scan_en[5]), .clus5_capture(clus_capture[5]),
    .clus6_head(clus_head[6]), .clus6_tail(clus_tail), .clus6_shift_clk(clus_shift_clk[6]),
    .clus6_scan_en(clus_scan_en[6]), .clus6_capture(clus_capture[6]),
    .clus7_head(clus_head[7]), .clus7_tail(clus_tail), .clus7_shift_clk(clus_shift_clk[7]),
    .clus7_scan_en(clus_scan_en[7]), .clus7_capture(clus_capture[7]),
    .clk_test(clk_test), .test_mode(test_mode), .test_scan_en(test_scan_en),
    .test_si(test_si), .test_so(test_so), .test_ph0_out(test_ph0_out)
  );

  always #(TEST_PERIOD / 2) clk_test = ~clk_test;

  int length [CHANNELS];
  bit inversion [CHANNELS];
  int pattern_bits;
  int shifts;
  int errors;
  int reports;
  bit [CHANNELS-1:0] sent [];
  logic [CHANNELS-1:0] seen [];

  initial begin
    int longest;

    longest = 0;
    for (int p = 0; p < CHANNELS; p++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", p), length[p]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", p), inversion[p]))
        $fatal(1, "channel %0d: no length or inversion given", p);
      if (length[p] < 1)
        $fatal(1, "channel %0d: length %0d", p, length[p]);
      longest = length[p] > longest ? length[p] : longest;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = longest;
    shifts = longest + pattern_bits;
    sent = new[shifts];
    seen = new[shifts];

    // a phase generator that never starts would leave the run waiting for test_ph0_out
    fork
      begin
        #((shifts + 100) * 4 * TEST_PERIOD);
        $fatal(1, "SCAN FAIL: test_ph0_out stopped");
      end
    join_none

    // phase generator reset, released between clk_test edges
    repeat (8) @(posedge clk_test);
    @(negedge clk_test);
    rst_strm_n = 1'b1;

    // As a tester would: test_so is strobed after the rise of test_ph0, while the top's lockups still hold the bit
    // that they passed at its last fall, and test_si is launched by the clk_test edge that lowers test_ph1, half a
    // phase period from the rise on which T0 takes it. Each is half a clk_test period after its edge.
    for (int shift = 0; shift <= shifts; shift++) begin
      @(posedge test_ph0_out);
      #(TEST_PERIOD / 2);
      if (shift > 0)
        seen[shift - 1] = test_so;
      repeat (3) @(posedge clk_test);
      #(TEST_PERIOD / 2);
      if (shift < shifts) begin
        sent[shift] = $urandom;
        test_si = sent[shift];
      end
    end

    for (int p = 0; p < CHANNELS; p++) begin
      int checked;
      int wrong;

      checked = 0;
      wrong = 0;
      for (int shift = length[p]; shift < shifts; shift++) begin
        logic expected;

        expected = sent[shift - length[p]][p] ^ inversion[p];
        checked++;
        if (seen[shift][p] !== expected) begin
          wrong++;
          if (reports < MAX_REPORTS) begin
            reports++;
            $display("channel %0d shift %0d: test_so %b, expected %b", p, shift, seen[shift][p], expected);
          end
        end
      end
      $display("channel %0d: %0d shifts, inversion %0d, %0d bits checked, %0d wrong",
               p, length[p], inversion[p], checked, wrong);
      errors += wrong;
    end

    if (errors != 0)
      $fatal(1, "SCAN FAIL: %0d bits wrong", errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
