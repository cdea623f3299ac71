// ============================================================================
// ofmt.v : compressed-reference output formatter, top level
// ============================================================================

module ofmt #(
  parameter ENGINES = 4
) (
  input  wire          clk,
  input  wire          scan_clk,
  input  wire          div_align,
  input  wire          rst_n,
  input  wire          rst_h_n,
  input  wire          rst_q_n,
  input  wire          test_mode,
  input  wire          scan_en,
  // The chains are stitched by the flow, so the RTL leaves scan_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]    scan_out,

  // coded input
  input  wire [127:0]  s_axis_tdata,
  input  wire          s_axis_tvalid,
  output wire          s_axis_tready,
  input  wire          s_axis_tlast,
  input  wire          s_axis_tuser,

  // raster output
  output wire [127:0]  pix_data,
  output wire          pix_valid,
  input  wire          pix_ready,
  output wire          pix_sof,
  output wire          pix_eol,

  // control
  input  wire [11:0]   s_axil_awaddr,
  input  wire          s_axil_awvalid,
  output wire          s_axil_awready,
  input  wire [31:0]   s_axil_wdata,
  input  wire [3:0]    s_axil_wstrb,
  input  wire          s_axil_wvalid,
  output wire          s_axil_wready,
  output wire [1:0]    s_axil_bresp,
  output wire          s_axil_bvalid,
  input  wire          s_axil_bready,
  input  wire [11:0]   s_axil_araddr,
  input  wire          s_axil_arvalid,
  output wire          s_axil_arready,
  output wire [31:0]   s_axil_rdata,
  output wire [1:0]    s_axil_rresp,
  output wire          s_axil_rvalid,
  input  wire          s_axil_rready
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  wire clk_core;
  wire clk_h;
  wire clk_q;
  wire flush_c;
  wire flush_h;
  wire flush_q;
  wire stream_hold_h;
  wire stream_hold_q;
  wire ctrl_hold_h;
  wire ctrl_reset_h;
  wire ctrl_reset_q;
  wire mid_edge_c;
  wire mid_edge_h;

  ofmt_clocks u_clocks (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .div_align (div_align),
    .clk_core  (clk_core),
    .clk_h     (clk_h),
    .clk_q     (clk_q)
  );

  ofmt_resets u_resets (
    .clk_core      (clk_core),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .rst_n         (rst_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .test_mode     (test_mode),
    .flush_c       (flush_c),
    .flush_h       (flush_h),
    .flush_q       (flush_q),
    .stream_hold_h (stream_hold_h),
    .stream_hold_q (stream_hold_q),
    .ctrl_hold_h   (ctrl_hold_h),
    .ctrl_reset_h  (ctrl_reset_h),
    .ctrl_reset_q  (ctrl_reset_q),
    .mid_edge_c    (mid_edge_c),
    .mid_edge_h    (mid_edge_h)
  );

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire         enable;
  wire [7:0]   width_m1;
  wire [9:0]   height_m1;
  wire         in_open;
  wire         front_busy;
  wire         back_busy;
  wire         err_early_last;
  wire         err_missing_last;
  wire         err_user_mid;
  wire         err_outside;
  wire         surface_done;

  ofmt_regs u_regs (
    .clk_h            (clk_h),
    .ctrl_reset_h     (ctrl_reset_h),
    .ctrl_hold_h      (ctrl_hold_h),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .enable           (enable),
    .width_m1         (width_m1),
    .height_m1        (height_m1),
    .in_open          (in_open),
    .busy             (front_busy | back_busy),
    .err_early_last   (err_early_last),
    .err_missing_last (err_missing_last),
    .err_user_mid     (err_user_mid),
    .err_outside      (err_outside),
    .surface_done     (surface_done)
  );

  // --------------------------------------------------------------------------
  // Input port
  // --------------------------------------------------------------------------

  // The surface size rides with each beat from the edge that accepts it, so
  // a register write after the tuser beat never reaches that surface.
  wire         beat_valid;
  wire         beat_ready;
  wire [147:0] beat_data;

  ofmt_skid #(
    .WIDTH       (148),
    .HOLD_OUTPUT (0)
  ) u_in_skid (
    .clk       (clk_h),
    .flush     (flush_h),
    .hold      (stream_hold_h | ~enable),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({height_m1, width_m1, s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // --------------------------------------------------------------------------
  // Dispatcher and context RAM
  // --------------------------------------------------------------------------

  wire                    dispatch_busy;
  wire                    ram_enable;
  wire                    ram_write;
  wire [7:0]              ram_address;
  wire [31:0]             ram_write_data;
  wire [31:0]             ram_read_data;
  wire [64*ENGINES-1:0]   slot_word;
  wire [4*ENGINES-1:0]    slot_pred;
  wire [ENGINES-1:0]      slot_toggle;
  wire [ENGINES-1:0]      taken_toggle;
  wire                    tile_toggle;
  wire                    tile_ack_toggle;
  wire [31:0]             tile_context;
  wire                    info_pop;
  wire [7:0]              info_column;
  wire [7:0]              info_width_m1;
  wire                    info_row_end;
  wire                    info_first_row;
  wire                    info_last_row;

  ofmt_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk_h            (clk_h),
    .flush            (flush_h),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .in_open          (in_open),
    .err_early_last   (err_early_last),
    .err_missing_last (err_missing_last),
    .err_user_mid     (err_user_mid),
    .err_outside      (err_outside),
    .busy             (dispatch_busy),
    .ram_enable       (ram_enable),
    .ram_write        (ram_write),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data),
    .ram_read_data    (ram_read_data),
    .slot_word        (slot_word),
    .slot_pred        (slot_pred),
    .slot_toggle      (slot_toggle),
    .taken_toggle     (taken_toggle),
    .tile_toggle      (tile_toggle),
    .tile_context     (tile_context),
    .info_pop         (info_pop),
    .info_column      (info_column),
    .info_width_m1    (info_width_m1),
    .info_row_end     (info_row_end),
    .info_first_row   (info_first_row),
    .info_last_row    (info_last_row)
  );

  ofmt_ctx_ram u_ctx_ram (
    .clk        (clk_h),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Decode engines
  // --------------------------------------------------------------------------

  wire [ENGINES-1:0]      engine_done;
  wire [ENGINES-1:0]      engine_take;
  wire [128*ENGINES-1:0]  engine_magnitude;
  wire [16*ENGINES-1:0]   engine_sign;
  wire [4*ENGINES-1:0]    engine_nz;
  wire [4*ENGINES-1:0]    engine_lp;

  genvar i;
  generate
    for (i = 0; i < ENGINES; i = i + 1) begin : g_engine
      ofmt_engine u_engine (
        .clk          (clk_core),
        .scan_en      (scan_en),
        .flush        (flush_c),
        .mid_edge     (mid_edge_c),
        .slot_word    (slot_word[64*i +: 64]),
        .slot_pred    (slot_pred[4*i +: 4]),
        .slot_toggle  (slot_toggle[i]),
        .taken_toggle (taken_toggle[i]),
        .done         (engine_done[i]),
        .take         (engine_take[i]),
        .magnitude    (engine_magnitude[128*i +: 128]),
        .sign         (engine_sign[16*i +: 16]),
        .nz           (engine_nz[4*i +: 4]),
        .lp           (engine_lp[4*i +: 4])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Tile assembly and reconstruction
  // --------------------------------------------------------------------------

  wire [511:0]  tile_magnitude;
  wire [63:0]   tile_sign;
  wire [15:0]   tile_lp;
  wire          recon_busy;
  wire          tile_valid;
  wire          tile_ready;
  wire [511:0]  tile_data;
  wire [7:0]    tile_col;
  wire          tile_row_end;
  wire [7:0]    tile_width_m1;
  wire          tile_first_row;
  wire          tile_last_row;

  ofmt_assembly #(
    .ENGINES (ENGINES)
  ) u_assembly (
    .clk              (clk_core),
    .flush            (flush_c),
    .engine_done      (engine_done),
    .engine_take      (engine_take),
    .engine_magnitude (engine_magnitude),
    .engine_sign      (engine_sign),
    .engine_nz        (engine_nz),
    .engine_lp        (engine_lp),
    .mid_edge         (mid_edge_c),
    .tile_toggle      (tile_toggle),
    .tile_ack_toggle  (tile_ack_toggle),
    .tile_magnitude   (tile_magnitude),
    .tile_sign        (tile_sign),
    .tile_lp          (tile_lp),
    .tile_context     (tile_context)
  );

  ofmt_recon u_recon (
    .clk_h          (clk_h),
    .flush          (flush_h),
    .tile_toggle    (tile_toggle),
    .ack_toggle     (tile_ack_toggle),
    .tile_magnitude (tile_magnitude),
    .tile_sign      (tile_sign),
    .tile_lp        (tile_lp),
    .info_pop       (info_pop),
    .info_column    (info_column),
    .info_width_m1  (info_width_m1),
    .info_row_end   (info_row_end),
    .info_first_row (info_first_row),
    .info_last_row  (info_last_row),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_col       (tile_col),
    .tile_row_end   (tile_row_end),
    .tile_width_m1  (tile_width_m1),
    .tile_first_row (tile_first_row),
    .tile_last_row  (tile_last_row),
    .busy           (recon_busy)
  );

  assign front_busy = dispatch_busy | recon_busy;

  // --------------------------------------------------------------------------
  // Row buffer and readout
  // --------------------------------------------------------------------------

  wire [1:0]     bank_full;
  wire [15:0]    bank_width_m1;
  wire [1:0]     bank_first_row;
  wire [1:0]     bank_last_row;
  wire [1:0]     bank_release;
  wire [7:0]     read_enable;
  wire [7:0]     read_address;
  wire [1023:0]  read_data;
  wire           read_busy;
  wire           out_valid;
  wire           out_ready;
  wire [129:0]   out_data;

  ofmt_rowbuf u_rowbuf (
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .flush_h        (flush_h),
    .flush_q        (flush_q),
    .mid_edge       (mid_edge_h),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_col       (tile_col),
    .tile_row_end   (tile_row_end),
    .tile_width_m1  (tile_width_m1),
    .tile_first_row (tile_first_row),
    .tile_last_row  (tile_last_row),
    .bank_full      (bank_full),
    .bank_width_m1  (bank_width_m1),
    .bank_first_row (bank_first_row),
    .bank_last_row  (bank_last_row),
    .bank_release   (bank_release),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_busy      (read_busy),
    .back_busy_h    (back_busy)
  );

  ofmt_readout u_readout (
    .clk_q          (clk_q),
    .clk_h          (clk_h),
    .flush_q        (flush_q),
    .count_clear_q  (ctrl_reset_q),
    .count_clear_h  (ctrl_reset_h),
    .mid_edge       (mid_edge_h),
    .bank_full      (bank_full),
    .bank_width_m1  (bank_width_m1),
    .bank_first_row (bank_first_row),
    .bank_last_row  (bank_last_row),
    .read_data      (read_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .bank_release   (bank_release),
    .read_busy      (read_busy),
    .beat_valid     (out_valid),
    .beat_ready     (out_ready),
    .beat_data      (out_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .surface_done_h (surface_done)
  );

  // --------------------------------------------------------------------------
  // Output port
  // --------------------------------------------------------------------------

  ofmt_skid #(
    .WIDTH (130)
  ) u_out_skid (
    .clk       (clk_q),
    .flush     (flush_q),
    .hold      (stream_hold_q),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (pix_valid),
    .out_ready (pix_ready),
    .out_data  ({pix_sof, pix_eol, pix_data})
  );

endmodule
