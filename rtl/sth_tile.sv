module sth_tile #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic         clk_strm,
  input  logic         rst_strm_n,
  input  logic [31:0]  strm_in_data,
  input  logic         strm_in_valid,
  input  logic         strm_in_sop,
  output logic [31:0]  strm_out_data,
  output logic         strm_out_valid,
  output logic         strm_out_sop,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk_shift,
  input  logic         shift_slot,
  input  logic         cfg_mode,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_width,
  input  logic [4:0]   cfg_offset,
  input  logic         cfg_update,
  output logic         cfg_ack,
  output logic         sts_fail,
  output logic         sts_error,
  output logic         sts_pending,
  output logic [255:0] clus_head,
  input  logic [255:0] clus_tail,
  output logic         clus_shift_clk,
  output logic         clus_scan_en,
  output logic         clus_capture,
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock roots and resets
  logic strm_root;
  logic shift_root;
  logic apb_root;
  logic strm_reset_n;
  logic shift_reset_n;
  logic apb_reset_n;

  // slot unit
  logic         unicast;
  logic         enabled;
  logic         loaded;
  logic         apply;
  logic [127:0] vector;
  logic         vector_push;
  logic         vector_done;
  logic         field_word;
  logic         token_use;
  logic         drain_end;
  logic         underflow;
  logic         framing;
  logic         stream_busy;
  logic         response_take;

  // sequencer
  logic stimulus_take;
  logic compare;
  logic respond;
  logic tokens_full;
  logic tokens_any;
  logic response_drop;
  logic drops_pending;
  logic apply_error;
  logic gap_error;
  logic drain_error;
  logic shift_enable;
  logic shift_gated;
  logic tail_enable;

  // fifos
  logic [63:0] stimulus_head;
  logic [31:0] expected_head;
  logic [31:0] mask_head;
  logic [31:0] response_head;
  logic        stimulus_ready;
  logic        expected_ready;
  logic        mask_ready;
  logic        response_ready;
  logic [3:0]  holding;
  logic [3:0]  overflow;

  // compaction, compare and registers
  logic [31:0]  response;
  logic [31:0]  fail;
  logic [5:0]   causes;
  logic [5:0]   events;
  logic         clear;
  logic [15:0]  pattern;
  logic [7:0]   capture;
  logic [255:0] chain_mask;

  sth_clk_mux u_strm_clock_mux (
    .clk_func(clk_strm),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(strm_root)
  );

  sth_clk_mux u_shift_clock_mux (
    .clk_func(clk_shift),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(shift_root)
  );

  sth_clk_mux u_apb_clock_mux (
    .clk_func(clk_apb),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(apb_root)
  );

  sth_rst_sync u_strm_reset_sync (
    .clk(strm_root),
    .rst_in_n(rst_strm_n),
    .test_mode(test_mode),
    .rst_out_n(strm_reset_n)
  );

  sth_rst_sync u_shift_reset_sync (
    .clk(shift_root),
    .rst_in_n(rst_strm_n),
    .test_mode(test_mode),
    .rst_out_n(shift_reset_n)
  );

  sth_rst_sync u_apb_reset_sync (
    .clk(apb_root),
    .rst_in_n(rst_apb_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  sth_icg u_shift_gate (
    .clk(shift_root),
    .enable(shift_enable),
    .test_enable(1'b0),
    .gated_clk(shift_gated)
  );

  // in shift mode clk_scan can rest high while the gate's latch still holds a one from power-up
  assign clus_shift_clk = shift_gated & ~test_mode;

  sth_slot u_slot (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .strm_in_data(strm_in_data),
    .strm_in_valid(strm_in_valid),
    .strm_in_sop(strm_in_sop),
    .strm_out_data(strm_out_data),
    .strm_out_valid(strm_out_valid),
    .strm_out_sop(strm_out_sop),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_offset(cfg_offset),
    .cfg_update(cfg_update),
    .cfg_ack(cfg_ack),
    .unicast(unicast),
    .enabled(enabled),
    .loaded(loaded),
    .apply(apply),
    .tokens_full(tokens_full),
    .tokens_any(tokens_any),
    .response(response_head),
    .response_ready(response_ready & ~drops_pending),
    .response_take(response_take),
    .vector(vector),
    .vector_push(vector_push),
    .vector_done(vector_done),
    .field_word(field_word),
    .token_use(token_use),
    .drain_end(drain_end),
    .underflow(underflow),
    .framing(framing),
    .busy(stream_busy)
  );

  sth_fifo #(.WIDTH(64), .DEPTH(FIFO_DEPTH)) u_stimulus_fifo (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .test_enable(scan_en),
    .flush(apply),
    .push(vector_push),
    .push_data(vector[63:0]),
    .pop(stimulus_take),
    .head(stimulus_head),
    .head_valid(stimulus_ready),
    .holding(holding[0]),
    .overflow(overflow[0])
  );

  sth_fifo #(.WIDTH(32), .DEPTH(FIFO_DEPTH)) u_expected_fifo (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .test_enable(scan_en),
    .flush(apply),
    .push(vector_push),
    .push_data(vector[95:64]),
    .pop(compare),
    .head(expected_head),
    .head_valid(expected_ready),
    .holding(holding[1]),
    .overflow(overflow[1])
  );

  sth_fifo #(.WIDTH(32), .DEPTH(FIFO_DEPTH)) u_mask_fifo (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .test_enable(scan_en),
    .flush(apply),
    .push(vector_push),
    .push_data(vector[127:96]),
    .pop(compare),
    .head(mask_head),
    .head_valid(mask_ready),
    .holding(holding[2]),
    .overflow(overflow[2])
  );

  sth_fifo #(.WIDTH(32), .DEPTH(FIFO_DEPTH)) u_response_fifo (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .test_enable(scan_en),
    .flush(apply),
    .push(respond),
    .push_data(response),
    .pop(response_take | response_drop),
    .head(response_head),
    .head_valid(response_ready),
    .holding(holding[3]),
    .overflow(overflow[3])
  );

  sth_seq #(.FIFO_DEPTH(FIFO_DEPTH)) u_seq (
    .clk_strm(strm_root),
    .rst_strm_n(strm_reset_n),
    .clk_shift(shift_root),
    .rst_shift_n(shift_reset_n),
    .test_mode(test_mode),
    .shift_slot(shift_slot),
    .enabled(enabled),
    .unicast(unicast),
    .pattern(pattern),
    .capture(capture),
    .apply(apply),
    .stimulus_ready(stimulus_ready),
    .stimulus_take(stimulus_take),
    .compare(compare),
    .respond(respond),
    .vector_done(vector_done),
    .field_word(field_word),
    .token_use(token_use),
    .drain_end(drain_end),
    .underflow(underflow),
    .tokens_full(tokens_full),
    .tokens_any(tokens_any),
    .response_ready(response_ready),
    .response_take(response_take),
    .response_drop(response_drop),
    .drops_pending(drops_pending),
    .stream_busy(stream_busy),
    .vector_busy(|holding[2:0]),
    .response_busy(holding[3]),
    .sts_pending(sts_pending),
    .apply_error(apply_error),
    .gap_error(gap_error),
    .drain_error(drain_error),
    .shift_enable(shift_enable),
    .tail_enable(tail_enable),
    .clus_scan_en(clus_scan_en),
    .clus_capture(clus_capture)
  );

  sth_decomp u_decomp (
    .clk_strm(strm_root),
    .rst_strm_n(strm_reset_n),
    .clk_shift(shift_root),
    .rst_shift_n(shift_reset_n),
    .clear(apply),
    .load(stimulus_take),
    .stimulus(stimulus_head),
    .heads(clus_head)
  );

  sth_compact u_compact (
    .clk_strm(strm_root),
    .rst_strm_n(strm_reset_n),
    .clk_shift(shift_root),
    .rst_shift_n(shift_reset_n),
    .tail_enable(tail_enable),
    .clus_tail(clus_tail),
    .chain_mask(chain_mask),
    .response(response)
  );

  // error causes, STATUS bits 13:8
  assign events = {drain_error, framing, apply_error, gap_error, underflow, |overflow};

  sth_compare u_compare (
    .clk(strm_root),
    .rst_n(strm_reset_n),
    .compare(compare & expected_ready & mask_ready),
    .response(response),
    .expected(expected_head),
    .mask(mask_head),
    .clear(clear),
    .events(events),
    .fail(fail),
    .causes(causes),
    .sts_fail(sts_fail),
    .sts_error(sts_error)
  );

  sth_tile_regs u_regs (
    .clk_apb(apb_root),
    .rst_apb_n(apb_reset_n),
    .test_enable(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .stream_reset_n(rst_strm_n),
    .clk_strm(strm_root),
    .rst_strm_n(strm_reset_n),
    .apply(apply),
    .status({causes, loaded, sts_pending, sts_error, sts_fail}),
    .fail(fail),
    .clear(clear),
    .pattern(pattern),
    .capture(capture),
    .chain_mask(chain_mask)
  );

  // chains are stitched at scan insertion
  assign scan_out = '0;

endmodule
