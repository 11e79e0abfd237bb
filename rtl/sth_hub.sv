module sth_hub (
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
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [255:0] clus0_head,
  input  logic [255:0] clus0_tail,
  output logic         clus0_shift_clk,
  output logic         clus0_scan_en,
  output logic         clus0_capture,
  output logic [255:0] clus1_head,
  input  logic [255:0] clus1_tail,
  output logic         clus1_shift_clk,
  output logic         clus1_scan_en,
  output logic         clus1_capture,
  output logic [255:0] clus2_head,
  input  logic [255:0] clus2_tail,
  output logic         clus2_shift_clk,
  output logic         clus2_scan_en,
  output logic         clus2_capture,
  output logic [255:0] clus3_head,
  input  logic [255:0] clus3_tail,
  output logic         clus3_shift_clk,
  output logic         clus3_scan_en,
  output logic         clus3_capture,
  output logic [255:0] clus4_head,
  input  logic [255:0] clus4_tail,
  output logic         clus4_shift_clk,
  output logic         clus4_scan_en,
  output logic         clus4_capture,
  output logic [255:0] clus5_head,
  input  logic [255:0] clus5_tail,
  output logic         clus5_shift_clk,
  output logic         clus5_scan_en,
  output logic         clus5_capture,
  output logic [255:0] clus6_head,
  input  logic [255:0] clus6_tail,
  output logic         clus6_shift_clk,
  output logic         clus6_scan_en,
  output logic         clus6_capture,
  output logic [255:0] clus7_head,
  input  logic [255:0] clus7_tail,
  output logic         clus7_shift_clk,
  output logic         clus7_scan_en,
  output logic         clus7_capture,
  input  logic         clk_test,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [3:0]   test_si,
  output logic [3:0]   test_so,
  output logic         test_ph0_out
);

  logic                clk_strm_root;
  logic                clk_apb_root;
  logic                strm_rst_n;
  logic                apb_rst_n;
  logic                strm_live;
  logic [3:0]          test_ph;
  logic                clk_shift;
  logic                shift_slot;
  logic [31:0]         ingress_data;
  logic                ingress_valid;
  logic                ingress_sop;
  logic [31:0]         station_data;
  logic                station_valid;
  logic                station_sop;
  logic [7:0][31:0]    tile_out_data;
  logic [7:0]          tile_out_valid;
  logic [7:0]          tile_out_sop;
  logic                crc_error;
  logic                crc_clear;
  logic [31:0]         slot_status;
  logic [22:0]         read_status;
  logic                update_seen;
  logic                cfg_mode;
  logic [7:0]          cfg_enable;
  logic [7:0][2:0]     cfg_width;
  logic [7:0][4:0]     cfg_offset;
  logic [7:0][1:0]     cfg_group;
  logic                cfg_update;
  logic [7:0]          tile_ack;
  logic [7:0]          tile_fail;
  logic [7:0]          tile_error;
  logic [7:0]          tile_pending;
  logic [7:0]          tile_psel;
  logic                tile_penable;
  logic                tile_pwrite;
  logic [7:0]          tile_paddr;
  logic [31:0]         tile_pwdata;
  logic [7:0][31:0]    tile_prdata;
  logic [7:0]          tile_pready;
  logic [7:0]          tile_pslverr;
  logic                mode;
  logic [7:0][31:0]    slot_value;
  logic                slot_data_bad;
  logic                field_overlap;
  logic                apply_pending;
  logic                apply_armed;
  logic                write_flag;
  logic [2:0]          write_width;
  logic [4:0]          write_offset;
  logic [1:0]          write_group;
  logic                mode_write;
  logic [7:0]          slot_write;
  logic                apply_start;
  logic [7:0][7:0]     tile_scan_in;
  logic [7:0][7:0]     tile_scan_out;

  // clock roots
  sth_clk_mux u_strm_clk_mux (
    .clk_func(clk_strm),
    .clk_test(test_ph[0]),
    .select_test(test_mode),
    .clk_out(clk_strm_root)
  );

  sth_clk_mux u_apb_clk_mux (
    .clk_func(clk_apb),
    .clk_test(test_ph[0]),
    .select_test(test_mode),
    .clk_out(clk_apb_root)
  );

  // reset synchronizers
  sth_rst_sync u_strm_rst_sync (
    .clk(clk_strm_root),
    .rst_in_n(rst_strm_n),
    .test_mode(test_mode),
    .rst_out_n(strm_rst_n)
  );

  sth_rst_sync u_apb_rst_sync (
    .clk(clk_apb_root),
    .rst_in_n(rst_apb_n),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // stream reset as seen by the apb side, used to judge stream-domain accesses
  sth_rst_sync u_strm_live_sync (
    .clk(clk_apb_root),
    .rst_in_n(rst_strm_n),
    .test_mode(test_mode),
    .rst_out_n(strm_live)
  );

  // test phases
  sth_phase_gen u_phase_gen (
    .clk_test(clk_test),
    .rst_strm_n(rst_strm_n),
    .test_mode(test_mode),
    .test_ph0(test_ph[0]),
    .test_ph1(test_ph[1]),
    .test_ph2(test_ph[2]),
    .test_ph3(test_ph[3])
  );

  assign test_ph0_out = test_ph[0];

  // shift clock
  sth_shift_div u_shift_div (
    .clk(clk_strm_root),
    .rst_n(strm_rst_n),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot)
  );

  // stream spine
  sth_ingress u_ingress (
    .clk(clk_strm_root),
    .rst_n(strm_rst_n),
    .strm_in_data(strm_in_data),
    .strm_in_valid(strm_in_valid),
    .strm_in_sop(strm_in_sop),
    .crc_clear(crc_clear),
    .strm_out_data(ingress_data),
    .strm_out_valid(ingress_valid),
    .strm_out_sop(ingress_sop),
    .crc_error(crc_error)
  );

  sth_station u_station (
    .clk(clk_strm_root),
    .rst_n(strm_rst_n),
    .strm_in_data(tile_out_data[3]),
    .strm_in_valid(tile_out_valid[3]),
    .strm_in_sop(tile_out_sop[3]),
    .strm_out_data(station_data),
    .strm_out_valid(station_valid),
    .strm_out_sop(station_sop)
  );

  sth_egress u_egress (
    .clk(clk_strm_root),
    .rst_n(strm_rst_n),
    .strm_in_data(tile_out_data[7]),
    .strm_in_valid(tile_out_valid[7]),
    .strm_in_sop(tile_out_sop[7]),
    .status(slot_status),
    .strm_out_data(strm_out_data),
    .strm_out_valid(strm_out_valid),
    .strm_out_sop(strm_out_sop)
  );

  // status
  sth_status_merge u_status_merge (
    .clk(clk_strm_root),
    .rst_n(strm_rst_n),
    .tile_fail(tile_fail),
    .tile_error(tile_error),
    .tile_pending(tile_pending),
    .tile_enable(cfg_enable),
    .tile_group(cfg_group),
    .crc_error(crc_error),
    .apply_pending(cfg_update),
    .slot_status(slot_status),
    .read_status(read_status)
  );

  // slot table and apply
  sth_slot_table u_slot_table (
    .clk_apb(clk_apb_root),
    .apb_rst_n(apb_rst_n),
    .clk_strm(clk_strm_root),
    .strm_rst_n(strm_rst_n),
    .test_enable(test_scan_en),
    .write_flag(write_flag),
    .write_width(write_width),
    .write_offset(write_offset),
    .write_group(write_group),
    .mode_write(mode_write),
    .slot_write(slot_write),
    .apply_start(apply_start),
    .mode(mode),
    .slot_value(slot_value),
    .slot_data_bad(slot_data_bad),
    .field_overlap(field_overlap),
    .apply_pending(apply_pending),
    .apply_armed(apply_armed),
    .update_seen(update_seen),
    .tile_ack(tile_ack),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_offset(cfg_offset),
    .cfg_group(cfg_group),
    .cfg_update(cfg_update)
  );

  // registers
  sth_hub_regs u_hub_regs (
    .clk_apb(clk_apb_root),
    .apb_rst_n(apb_rst_n),
    .strm_live(strm_live),
    .clk_strm(clk_strm_root),
    .strm_rst_n(strm_rst_n),
    .test_enable(test_scan_en),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tile_psel(tile_psel),
    .tile_penable(tile_penable),
    .tile_pwrite(tile_pwrite),
    .tile_paddr(tile_paddr),
    .tile_pwdata(tile_pwdata),
    .tile_prdata(tile_prdata),
    .tile_pready(tile_pready),
    .tile_pslverr(tile_pslverr),
    .mode(mode),
    .slot_value(slot_value),
    .slot_data_bad(slot_data_bad),
    .field_overlap(field_overlap),
    .apply_pending(apply_pending),
    .apply_armed(apply_armed),
    .write_flag(write_flag),
    .write_width(write_width),
    .write_offset(write_offset),
    .write_group(write_group),
    .mode_write(mode_write),
    .slot_write(slot_write),
    .apply_start(apply_start),
    .read_status(read_status),
    .update_seen(update_seen),
    .crc_clear(crc_clear)
  );

  // scan channels: test_si[p], then chains 2p and 2p + 1 of each tile in stream order
  for (genvar p = 0; p < 4; p++) begin : gen_channel
    assign tile_scan_in[0][2*p] = test_si[p];
    for (genvar j = 0; j < 8; j++) begin : gen_tile
      assign tile_scan_in[j][2*p+1] = tile_scan_out[j][2*p];
      if (j < 7) begin : gen_next
        assign tile_scan_in[j+1][2*p] = tile_scan_out[j][2*p+1];
      end
    end
    assign test_so[p] = tile_scan_out[7][2*p+1];
  end

  // tiles
  sth_tile u_tile0 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(ingress_data),
    .strm_in_valid(ingress_valid),
    .strm_in_sop(ingress_sop),
    .strm_out_data(tile_out_data[0]),
    .strm_out_valid(tile_out_valid[0]),
    .strm_out_sop(tile_out_sop[0]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[0]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[0]),
    .apb_pready(tile_pready[0]),
    .apb_pslverr(tile_pslverr[0]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[0]),
    .cfg_width(cfg_width[0]),
    .cfg_offset(cfg_offset[0]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[0]),
    .sts_fail(tile_fail[0]),
    .sts_error(tile_error[0]),
    .sts_pending(tile_pending[0]),
    .clus_head(clus0_head),
    .clus_tail(clus0_tail),
    .clus_shift_clk(clus0_shift_clk),
    .clus_scan_en(clus0_scan_en),
    .clus_capture(clus0_capture),
    .clk_scan(test_ph[1]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  sth_tile u_tile1 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[0]),
    .strm_in_valid(tile_out_valid[0]),
    .strm_in_sop(tile_out_sop[0]),
    .strm_out_data(tile_out_data[1]),
    .strm_out_valid(tile_out_valid[1]),
    .strm_out_sop(tile_out_sop[1]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[1]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[1]),
    .apb_pready(tile_pready[1]),
    .apb_pslverr(tile_pslverr[1]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[1]),
    .cfg_width(cfg_width[1]),
    .cfg_offset(cfg_offset[1]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[1]),
    .sts_fail(tile_fail[1]),
    .sts_error(tile_error[1]),
    .sts_pending(tile_pending[1]),
    .clus_head(clus1_head),
    .clus_tail(clus1_tail),
    .clus_shift_clk(clus1_shift_clk),
    .clus_scan_en(clus1_scan_en),
    .clus_capture(clus1_capture),
    .clk_scan(test_ph[2]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  sth_tile u_tile2 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[1]),
    .strm_in_valid(tile_out_valid[1]),
    .strm_in_sop(tile_out_sop[1]),
    .strm_out_data(tile_out_data[2]),
    .strm_out_valid(tile_out_valid[2]),
    .strm_out_sop(tile_out_sop[2]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[2]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[2]),
    .apb_pready(tile_pready[2]),
    .apb_pslverr(tile_pslverr[2]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[2]),
    .cfg_width(cfg_width[2]),
    .cfg_offset(cfg_offset[2]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[2]),
    .sts_fail(tile_fail[2]),
    .sts_error(tile_error[2]),
    .sts_pending(tile_pending[2]),
    .clus_head(clus2_head),
    .clus_tail(clus2_tail),
    .clus_shift_clk(clus2_shift_clk),
    .clus_scan_en(clus2_scan_en),
    .clus_capture(clus2_capture),
    .clk_scan(test_ph[3]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  sth_tile u_tile3 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[2]),
    .strm_in_valid(tile_out_valid[2]),
    .strm_in_sop(tile_out_sop[2]),
    .strm_out_data(tile_out_data[3]),
    .strm_out_valid(tile_out_valid[3]),
    .strm_out_sop(tile_out_sop[3]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[3]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[3]),
    .apb_pready(tile_pready[3]),
    .apb_pslverr(tile_pslverr[3]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[3]),
    .cfg_width(cfg_width[3]),
    .cfg_offset(cfg_offset[3]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[3]),
    .sts_fail(tile_fail[3]),
    .sts_error(tile_error[3]),
    .sts_pending(tile_pending[3]),
    .clus_head(clus3_head),
    .clus_tail(clus3_tail),
    .clus_shift_clk(clus3_shift_clk),
    .clus_scan_en(clus3_scan_en),
    .clus_capture(clus3_capture),
    .clk_scan(test_ph[0]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  sth_tile u_tile4 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(station_data),
    .strm_in_valid(station_valid),
    .strm_in_sop(station_sop),
    .strm_out_data(tile_out_data[4]),
    .strm_out_valid(tile_out_valid[4]),
    .strm_out_sop(tile_out_sop[4]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[4]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[4]),
    .apb_pready(tile_pready[4]),
    .apb_pslverr(tile_pslverr[4]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[4]),
    .cfg_width(cfg_width[4]),
    .cfg_offset(cfg_offset[4]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[4]),
    .sts_fail(tile_fail[4]),
    .sts_error(tile_error[4]),
    .sts_pending(tile_pending[4]),
    .clus_head(clus4_head),
    .clus_tail(clus4_tail),
    .clus_shift_clk(clus4_shift_clk),
    .clus_scan_en(clus4_scan_en),
    .clus_capture(clus4_capture),
    .clk_scan(test_ph[1]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  sth_tile u_tile5 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[4]),
    .strm_in_valid(tile_out_valid[4]),
    .strm_in_sop(tile_out_sop[4]),
    .strm_out_data(tile_out_data[5]),
    .strm_out_valid(tile_out_valid[5]),
    .strm_out_sop(tile_out_sop[5]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[5]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[5]),
    .apb_pready(tile_pready[5]),
    .apb_pslverr(tile_pslverr[5]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[5]),
    .cfg_width(cfg_width[5]),
    .cfg_offset(cfg_offset[5]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[5]),
    .sts_fail(tile_fail[5]),
    .sts_error(tile_error[5]),
    .sts_pending(tile_pending[5]),
    .clus_head(clus5_head),
    .clus_tail(clus5_tail),
    .clus_shift_clk(clus5_shift_clk),
    .clus_scan_en(clus5_scan_en),
    .clus_capture(clus5_capture),
    .clk_scan(test_ph[2]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  sth_tile u_tile6 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[5]),
    .strm_in_valid(tile_out_valid[5]),
    .strm_in_sop(tile_out_sop[5]),
    .strm_out_data(tile_out_data[6]),
    .strm_out_valid(tile_out_valid[6]),
    .strm_out_sop(tile_out_sop[6]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[6]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[6]),
    .apb_pready(tile_pready[6]),
    .apb_pslverr(tile_pslverr[6]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[6]),
    .cfg_width(cfg_width[6]),
    .cfg_offset(cfg_offset[6]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[6]),
    .sts_fail(tile_fail[6]),
    .sts_error(tile_error[6]),
    .sts_pending(tile_pending[6]),
    .clus_head(clus6_head),
    .clus_tail(clus6_tail),
    .clus_shift_clk(clus6_shift_clk),
    .clus_scan_en(clus6_scan_en),
    .clus_capture(clus6_capture),
    .clk_scan(test_ph[3]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  sth_tile u_tile7 (
    .clk_strm(clk_strm),
    .rst_strm_n(rst_strm_n),
    .strm_in_data(tile_out_data[6]),
    .strm_in_valid(tile_out_valid[6]),
    .strm_in_sop(tile_out_sop[6]),
    .strm_out_data(tile_out_data[7]),
    .strm_out_valid(tile_out_valid[7]),
    .strm_out_sop(tile_out_sop[7]),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(tile_psel[7]),
    .apb_penable(tile_penable),
    .apb_pwrite(tile_pwrite),
    .apb_paddr(tile_paddr),
    .apb_pwdata(tile_pwdata),
    .apb_prdata(tile_prdata[7]),
    .apb_pready(tile_pready[7]),
    .apb_pslverr(tile_pslverr[7]),
    .clk_shift(clk_shift),
    .shift_slot(shift_slot),
    .cfg_mode(cfg_mode),
    .cfg_enable(cfg_enable[7]),
    .cfg_width(cfg_width[7]),
    .cfg_offset(cfg_offset[7]),
    .cfg_update(cfg_update),
    .cfg_ack(tile_ack[7]),
    .sts_fail(tile_fail[7]),
    .sts_error(tile_error[7]),
    .sts_pending(tile_pending[7]),
    .clus_head(clus7_head),
    .clus_tail(clus7_tail),
    .clus_shift_clk(clus7_shift_clk),
    .clus_scan_en(clus7_scan_en),
    .clus_capture(clus7_capture),
    .clk_scan(test_ph[0]),
    .test_mode(test_mode),
    .scan_en(test_scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

endmodule
