module sth_tile_regs (
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         test_enable,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         stream_reset_n,
  input  logic         clk_strm,
  input  logic         rst_strm_n,
  input  logic         apply,
  input  logic [9:0]   status,
  input  logic [31:0]  fail,
  output logic         clear,
  output logic [15:0]  pattern,
  output logic [7:0]   capture,
  output logic [255:0] chain_mask
);

  // settings
  logic [15:0]      pattern_setting;
  logic [7:0]       capture_setting;
  logic [7:0][31:0] mask_setting;

  // transfer
  logic [5:0]  word;
  logic [2:0]  mask_index;
  logic        hit_pattern;
  logic        hit_capture;
  logic        hit_mask;
  logic        hit_status;
  logic        hit_fail;
  logic        hit_clear;
  logic        stream_access;
  logic        refuse;
  logic        setup;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        ready;
  logic        error;

  // stream-domain views
  logic        stream_up;
  logic [9:0]  status_seen;
  logic [31:0] fail_seen;

  // gated clocks
  logic       write_accept;
  logic       pattern_load;
  logic       capture_load;
  logic [7:0] mask_load;
  logic       pattern_clock;
  logic       capture_clock;
  logic [7:0] mask_clock;
  logic       copy_load;
  logic       copy_clock;

  // clear handshake
  logic        clear_wait;
  logic        clear_request;
  logic        clear_done;
  logic        request_seen;
  logic        request_held;

  assign word = apb_paddr[7:2];
  assign mask_index = {word[3], word[1:0]};
  assign hit_pattern = word == 6'd0;
  assign hit_capture = word == 6'd1;
  assign hit_mask = (word[5:4] == 2'b00) & (word[3] ^ word[2]);
  assign hit_status = word == 6'd16;
  assign hit_fail = word == 6'd17;
  assign hit_clear = word == 6'd18;
  assign stream_access = hit_status | hit_fail | hit_clear;
  assign setup = apb_psel & ~apb_penable;

  // refusals
  always_comb begin
    refuse = ~(hit_pattern | hit_capture | hit_mask | stream_access);
    if (stream_access && !stream_up) begin
      refuse = 1'b1;
    end
    if (apb_pwrite && hit_pattern && apb_pwdata[15:0] == 16'd0) begin
      refuse = 1'b1;
    end
    if (apb_pwrite && hit_capture && apb_pwdata[7:2] == 6'd0) begin
      refuse = 1'b1;
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    if (hit_pattern) begin
      read_value[15:0] = pattern_setting;
    end
    if (hit_capture) begin
      read_value[7:0] = capture_setting;
    end
    if (hit_mask) begin
      read_value = mask_setting[mask_index];
    end
    if (hit_status) begin
      read_value[3:0] = status_seen[3:0];
      read_value[13:8] = status_seen[9:4];
    end
    if (hit_fail) begin
      read_value = fail_seen;
    end
  end

  // the response is decided at the edge that ends the setup phase
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      read_data <= '0;
      ready <= 1'b0;
      error <= 1'b0;
      clear_wait <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (apb_psel && apb_penable && ready) begin
        ready <= 1'b0;
        error <= 1'b0;
      end
      if (setup && !clear_wait) begin
        if (refuse) begin
          ready <= 1'b1;
          error <= 1'b1;
          read_data <= '0;
        end else if (apb_pwrite && hit_clear && apb_pwdata[0]) begin
          clear_wait <= 1'b1;
          read_data <= '0;
        end else begin
          ready <= 1'b1;
          read_data <= apb_pwrite ? 32'd0 : read_value;
        end
      end
      if (clear_wait) begin
        if (!stream_up) begin
          ready <= 1'b1;
          error <= 1'b1;
          clear_wait <= 1'b0;
          clear_request <= 1'b0;
        end else if (clear_request && clear_done) begin
          ready <= 1'b1;
          clear_wait <= 1'b0;
          clear_request <= 1'b0;
        end else if (!clear_request && !clear_done) begin
          clear_request <= 1'b1;
        end
      end
    end
  end

  // settings, one gated clock a word, loaded at the edge that ends the setup phase
  assign write_accept = setup & ~clear_wait & ~refuse & apb_pwrite;
  assign pattern_load = ~rst_apb_n | (write_accept & hit_pattern);
  assign capture_load = ~rst_apb_n | (write_accept & hit_capture);

  sth_icg u_pattern_gate (
    .clk(clk_apb),
    .enable(pattern_load),
    .test_enable(test_enable),
    .gated_clk(pattern_clock)
  );

  always_ff @(posedge pattern_clock) begin
    if (!rst_apb_n) begin
      pattern_setting <= 16'd16;
    end else begin
      pattern_setting <= apb_pwdata[15:0];
    end
  end

  sth_icg u_capture_gate (
    .clk(clk_apb),
    .enable(capture_load),
    .test_enable(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_apb_n) begin
      capture_setting <= 8'd4;
    end else begin
      capture_setting <= apb_pwdata[7:0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_mask
    logic [31:0] setting;

    assign mask_load[k] = ~rst_apb_n | (write_accept & hit_mask & (mask_index == 3'(k)));

    sth_icg u_mask_gate (
      .clk(clk_apb),
      .enable(mask_load[k]),
      .test_enable(test_enable),
      .gated_clk(mask_clock[k])
    );

    always_ff @(posedge mask_clock[k]) begin
      if (!rst_apb_n) begin
        setting <= '0;
      end else begin
        setting <= apb_pwdata;
      end
    end

    assign mask_setting[k] = setting;
  end

  // read OR bus: nothing driven unless selected
  assign apb_prdata = read_data & {32{apb_psel}};
  assign apb_pready = ready & apb_psel & rst_apb_n;
  assign apb_pslverr = error & apb_psel;

  // stream-domain views on clk_apb
  sth_sync u_stream_reset_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(stream_reset_n),
    .q(stream_up)
  );

  sth_sync #(.WIDTH(10)) u_status_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(status),
    .q(status_seen)
  );

  sth_sync #(.WIDTH(32)) u_fail_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(fail),
    .q(fail_seen)
  );

  // clear handshake, stream side
  sth_sync u_request_sync (
    .clk(clk_strm),
    .rst_n(rst_strm_n),
    .d(clear_request),
    .q(request_seen)
  );

  always_ff @(posedge clk_strm) begin
    if (!rst_strm_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= request_seen;
    end
  end

  assign clear = request_seen & ~request_held;

  sth_sync u_done_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(request_held),
    .q(clear_done)
  );

  // working copies, loaded at an accepted APPLY header
  assign copy_load = ~rst_strm_n | apply;

  sth_icg u_copy_gate (
    .clk(clk_strm),
    .enable(copy_load),
    .test_enable(test_enable),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!rst_strm_n) begin
      pattern <= 16'd16;
      capture <= 8'd4;
      chain_mask <= '0;
    end else begin
      pattern <= pattern_setting;
      capture <= capture_setting;
      chain_mask <= mask_setting;
    end
  end

endmodule
