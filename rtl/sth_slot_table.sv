module sth_slot_table (
  input  logic              clk_apb,
  input  logic              apb_rst_n,
  input  logic              clk_strm,
  input  logic              strm_rst_n,
  input  logic              test_enable,
  input  logic              write_flag,
  input  logic [2:0]        write_width,
  input  logic [4:0]        write_offset,
  input  logic [1:0]        write_group,
  input  logic              mode_write,
  input  logic [7:0]        slot_write,
  input  logic              apply_start,
  output logic              mode,
  output logic [7:0][31:0] slot_value,
  output logic              slot_data_bad,
  output logic              field_overlap,
  output logic              apply_pending,
  output logic              apply_armed,
  output logic              update_seen,
  input  logic [7:0]        tile_ack,
  output logic              cfg_mode,
  output logic [7:0]        cfg_enable,
  output logic [7:0][2:0]   cfg_width,
  output logic [7:0][4:0]   cfg_offset,
  output logic [7:0][1:0]   cfg_group,
  output logic              cfg_update
);

  logic [7:0]      slot_enable;
  logic [7:0][2:0] slot_width;
  logic [7:0][4:0] slot_offset;
  logic [7:0][1:0] slot_group;
  logic [7:0][4:0] low_bits;
  logic [4:0]      write_low_bits;
  logic            any_overlap;
  logic            apply_request;
  logic            done_seen;
  logic            request_seen;
  logic            apply_done;
  logic [7:0]      ack_q;
  logic            arm;
  logic [7:0]      slot_load;
  logic [7:0]      slot_clock;
  logic            copy_load;
  logic            copy_clock;

  // offset bits below the field width, which must be zero
  function automatic logic [4:0] width_mask(input logic [2:0] width);
    logic [4:0] mask;
    case (width)
      3'd0: mask = 5'b00000;
      3'd1: mask = 5'b00001;
      3'd2: mask = 5'b00011;
      3'd3: mask = 5'b00111;
      3'd4: mask = 5'b01111;
      default: mask = 5'b11111;
    endcase
    return mask;
  endfunction

  // table mode, left ungated because a gate would load the clock more than this one flop does
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      mode <= 1'b0;
    end else if (mode_write) begin
      mode <= write_flag;
    end
  end

  // table entries, one gated clock an entry
  for (genvar j = 0; j < 8; j++) begin : gen_entry
    logic       entry_enable;
    logic [2:0] entry_width;
    logic [4:0] entry_offset;
    logic [1:0] entry_group;

    assign slot_load[j] = ~apb_rst_n | slot_write[j];

    sth_icg u_slot_gate (
      .clk(clk_apb),
      .enable(slot_load[j]),
      .test_enable(test_enable),
      .gated_clk(slot_clock[j])
    );

    always_ff @(posedge slot_clock[j]) begin
      if (!apb_rst_n) begin
        entry_enable <= 1'b0;
        entry_width <= '0;
        entry_offset <= '0;
        entry_group <= '0;
      end else begin
        entry_enable <= write_flag;
        entry_width <= write_width;
        entry_offset <= write_offset;
        entry_group <= write_group;
      end
    end

    assign slot_enable[j] = entry_enable;
    assign slot_width[j] = entry_width;
    assign slot_offset[j] = entry_offset;
    assign slot_group[j] = entry_group;
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_value[j] = {14'd0, slot_group[j], 3'd0, slot_offset[j], 1'b0, slot_width[j], 3'd0, slot_enable[j]};
    end
  end

  // write checks
  assign write_low_bits = width_mask(write_width);
  assign slot_data_bad = (write_width > 3'd5) | (|(write_offset & write_low_bits));

  // aligned fields overlap when their offsets agree above the wider field
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_bits[i] = width_mask(slot_width[i]);
    end
  end

  always_comb begin
    any_overlap = 1'b0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (slot_enable[i] & slot_enable[j] & (((slot_offset[i] ^ slot_offset[j]) & ~(low_bits[i] | low_bits[j])) == 5'd0)) begin
          any_overlap = 1'b1;
        end
      end
    end
  end

  assign field_overlap = mode & any_overlap;

  // apply handshake, apb side
  sth_sync #(.WIDTH(1)) u_update_sync (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .d(cfg_update),
    .q(update_seen)
  );

  sth_sync #(.WIDTH(1)) u_done_sync (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .d(apply_done),
    .q(done_seen)
  );

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (done_seen) begin
      apply_request <= 1'b0;
    end
  end

  // an armed table left by an apb reset also counts as pending
  assign apply_pending = apply_request | done_seen | update_seen;
  assign apply_armed = update_seen | done_seen;

  // apply handshake, stream side
  sth_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_strm),
    .rst_n(strm_rst_n),
    .d(apply_request),
    .q(request_seen)
  );

  assign arm = request_seen & ~cfg_update & ~apply_done;

  always_ff @(posedge clk_strm) begin
    if (!strm_rst_n) begin
      ack_q <= '0;
      cfg_update <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      ack_q <= tile_ack;
      if (arm) begin
        cfg_update <= 1'b1;
      end else if (cfg_update & (&ack_q)) begin
        cfg_update <= 1'b0;
        apply_done <= 1'b1;
      end else if (apply_done & ~request_seen) begin
        apply_done <= 1'b0;
      end
    end
  end

  // stream-domain copy, loaded when armed
  // the apb table is held still while the request is up
  assign copy_load = ~strm_rst_n | arm;

  sth_icg u_copy_gate (
    .clk(clk_strm),
    .enable(copy_load),
    .test_enable(test_enable),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!strm_rst_n) begin
      cfg_mode <= 1'b0;
      cfg_enable <= '0;
      cfg_width <= '0;
      cfg_offset <= '0;
      cfg_group <= '0;
    end else begin
      cfg_mode <= mode;
      cfg_enable <= slot_enable;
      cfg_width <= slot_width;
      cfg_offset <= slot_offset;
      cfg_group <= slot_group;
    end
  end

endmodule
