module sth_hub_regs (
  input  logic             clk_apb,
  input  logic             apb_rst_n,
  input  logic             strm_live,
  input  logic             clk_strm,
  input  logic             strm_rst_n,
  input  logic             test_enable,
  input  logic             apb_psel,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic [7:0]       tile_psel,
  output logic             tile_penable,
  output logic             tile_pwrite,
  output logic [7:0]       tile_paddr,
  output logic [31:0]      tile_pwdata,
  input  logic [7:0][31:0] tile_prdata,
  input  logic [7:0]       tile_pready,
  input  logic [7:0]       tile_pslverr,
  input  logic             mode,
  input  logic [7:0][31:0] slot_value,
  input  logic             slot_data_bad,
  input  logic             field_overlap,
  input  logic             apply_pending,
  input  logic             apply_armed,
  output logic             write_flag,
  output logic [2:0]       write_width,
  output logic [4:0]       write_offset,
  output logic [1:0]       write_group,
  output logic             mode_write,
  output logic [7:0]       slot_write,
  output logic             apply_start,
  input  logic [22:0]      read_status,
  input  logic             update_seen,
  output logic             crc_clear
);

  localparam logic [31:0] HUB_ID = 32'h53544801;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_DECODE,
    ST_EXECUTE,
    ST_APPLY_WAIT,
    ST_CLEAR_START,
    ST_CLEAR_WAIT,
    ST_TILE_SETUP,
    ST_TILE_ACCESS,
    ST_RESPOND
  } access_state_t;

  access_state_t state;
  logic          request_write;
  logic [11:0]   request_addr;
  logic [31:0]   request_data;
  logic          request_live;
  logic          refused;
  logic [31:0]   prdata_q;
  logic          pready_q;
  logic          pslverr_q;
  logic          clear_request;
  logic          clear_request_seen;
  logic          clear_ack;
  logic          clear_ack_seen;
  logic [22:0]   status_seen;
  logic [3:0]    window;
  logic [5:0]    word;
  logic [2:0]    tile_index;
  logic          hub_window;
  logic          tile_window;
  logic          sel_mode;
  logic          sel_apply;
  logic          sel_status;
  logic          sel_clear;
  logic          sel_id;
  logic          sel_slot;
  logic          hub_known;
  logic          hub_stream;
  logic          tile_stream;
  logic          tile_setting;
  logic          refuse_now;
  logic          write_ok;
  logic [31:0]   read_data;
  logic [31:0]   bus_prdata;
  logic          bus_pready;
  logic          bus_pslverr;
  logic          request_load;
  logic          request_clock;
  logic          read_done;
  logic          tile_done;
  logic          respond_clear;
  logic          prdata_load;
  logic          prdata_clock;

  // address decode
  assign window = request_addr[11:8];
  assign word = request_addr[7:2];
  assign tile_index = window[2:0] - 3'd1;
  assign hub_window = (window == 4'd0);
  assign tile_window = (window >= 4'd1) & (window <= 4'd8);

  assign sel_mode = hub_window & (word == 6'h00);
  assign sel_apply = hub_window & (word == 6'h01);
  assign sel_status = hub_window & (word == 6'h02);
  assign sel_clear = hub_window & (word == 6'h03);
  assign sel_id = hub_window & (word == 6'h04);
  assign sel_slot = hub_window & (word[5:3] == 3'b001);
  assign hub_known = sel_mode | sel_apply | sel_status | sel_clear | sel_id | sel_slot;

  assign hub_stream = sel_apply | sel_status | sel_clear;
  assign tile_stream = tile_window & ((word == 6'h10) | (word == 6'h11) | (word == 6'h12));
  assign tile_setting = tile_window & (word < 6'h10);

  // refusals
  always_comb begin
    refuse_now = 1'b0;
    if (!(tile_window | hub_known)) begin
      refuse_now = 1'b1;
    end
    if ((hub_stream | tile_stream) & ~request_live) begin
      refuse_now = 1'b1;
    end
    if (request_write & apply_pending & (sel_mode | sel_apply | sel_slot | tile_setting)) begin
      refuse_now = 1'b1;
    end
    if (request_write & sel_slot & slot_data_bad) begin
      refuse_now = 1'b1;
    end
    if (request_write & sel_apply & field_overlap) begin
      refuse_now = 1'b1;
    end
  end

  // hub register writes
  assign write_flag = request_data[0];
  assign write_width = request_data[6:4];
  assign write_offset = request_data[12:8];
  assign write_group = request_data[17:16];
  assign write_ok = (state == ST_EXECUTE) & ~refused & request_write;
  assign mode_write = write_ok & sel_mode;
  assign apply_start = write_ok & sel_apply & request_data[0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_write[j] = write_ok & sel_slot & (word[2:0] == j[2:0]);
    end
  end

  // hub register reads
  always_comb begin
    read_data = '0;
    if (sel_mode) begin
      read_data = {31'd0, mode};
    end
    if (sel_apply) begin
      read_data = {31'd0, apply_pending};
    end
    if (sel_status) begin
      read_data = {7'd0, status_seen[22:6], update_seen, status_seen[5], 1'b0, status_seen[4:0]};
    end
    if (sel_id) begin
      read_data = HUB_ID;
    end
    if (sel_slot) begin
      read_data = slot_value[word[2:0]];
    end
  end

  // tile read bus
  always_comb begin
    bus_prdata = '0;
    for (int j = 0; j < 8; j++) begin
      bus_prdata = bus_prdata | tile_prdata[j];
    end
  end

  assign bus_pready = |tile_pready;
  assign bus_pslverr = |tile_pslverr;

  assign tile_pwrite = request_write;
  assign tile_paddr = request_addr[7:0];
  assign tile_pwdata = request_data;

  // access sequence
  // an access starts on psel alone, without looking at penable, so that one which began while the
  // apb reset was releasing still completes
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      state <= ST_IDLE;
      refused <= 1'b0;
      tile_psel <= '0;
      tile_penable <= 1'b0;
      clear_request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (apb_psel) begin
            state <= ST_DECODE;
          end
        end

        ST_DECODE: begin
          refused <= refuse_now;
          if (tile_window & ~refuse_now) begin
            tile_psel[tile_index] <= 1'b1;
            state <= ST_TILE_SETUP;
          end else begin
            state <= ST_EXECUTE;
          end
        end

        ST_EXECUTE: begin
          if (refused) begin
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end else if (request_write & sel_apply & request_data[0]) begin
            state <= ST_APPLY_WAIT;
          end else if (request_write & sel_clear & request_data[0]) begin
            state <= ST_CLEAR_START;
          end else begin
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end
        end

        ST_APPLY_WAIT: begin
          if (apply_armed) begin
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end
        end

        ST_CLEAR_START: begin
          if (!strm_live) begin
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end else if (!clear_ack_seen) begin
            clear_request <= 1'b1;
            state <= ST_CLEAR_WAIT;
          end
        end

        ST_CLEAR_WAIT: begin
          if (!strm_live) begin
            clear_request <= 1'b0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end else if (clear_ack_seen) begin
            clear_request <= 1'b0;
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end
        end

        ST_TILE_SETUP: begin
          tile_penable <= 1'b1;
          state <= ST_TILE_ACCESS;
        end

        ST_TILE_ACCESS: begin
          if (bus_pready) begin
            tile_psel <= '0;
            tile_penable <= 1'b0;
            pslverr_q <= bus_pslverr;
            pready_q <= 1'b1;
            state <= ST_RESPOND;
          end
        end

        default: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // captured request, loaded as an access starts
  assign request_load = ~apb_rst_n | ((state == ST_IDLE) & apb_psel);

  sth_icg u_request_gate (
    .clk(clk_apb),
    .enable(request_load),
    .test_enable(test_enable),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!apb_rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
      request_live <= 1'b0;
    end else begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_data <= apb_pwdata;
      request_live <= strm_live;
    end
  end

  // read data
  // the response state and the unused state codes clear the read data, so that a refused read that follows
  // a read of ID returns zero
  assign read_done = (state == ST_EXECUTE) & ~refused & ~request_write;
  assign tile_done = (state == ST_TILE_ACCESS) & bus_pready;
  assign respond_clear = state >= ST_RESPOND;
  assign prdata_load = ~apb_rst_n | read_done | tile_done | respond_clear;

  sth_icg u_prdata_gate (
    .clk(clk_apb),
    .enable(prdata_load),
    .test_enable(test_enable),
    .gated_clk(prdata_clock)
  );

  always_ff @(posedge prdata_clock) begin
    if (!apb_rst_n) begin
      prdata_q <= '0;
    end else if (read_done) begin
      prdata_q <= read_data;
    end else if (tile_done) begin
      prdata_q <= bus_prdata;
    end else begin
      prdata_q <= '0;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // stream status, one synchronizer per bit
  sth_sync #(.WIDTH(23)) u_status_sync (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .d(read_status),
    .q(status_seen)
  );

  // clear handshake
  sth_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk(clk_strm),
    .rst_n(strm_rst_n),
    .d(clear_request),
    .q(clear_request_seen)
  );

  always_ff @(posedge clk_strm) begin
    if (!strm_rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request_seen;
    end
  end

  assign crc_clear = clear_request_seen & ~clear_ack;

  sth_sync #(.WIDTH(1)) u_clear_ack_sync (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .d(clear_ack),
    .q(clear_ack_seen)
  );

endmodule
