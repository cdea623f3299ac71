// ============================================================================
// ofmt_fourstate_tb.v : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module ofmt_fourstate_tb;

  reg          clk;
  reg          scan_clk;
  reg          div_align;
  reg          rst_n;
  reg          rst_h_n;
  reg          rst_q_n;
  reg          test_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  reg  [127:0] s_axis_tdata;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  reg          s_axis_tlast;
  reg          s_axis_tuser;
  wire [127:0] pix_data;
  wire         pix_valid;
  reg          pix_ready;
  wire         pix_sof;
  wire         pix_eol;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [11:0]  s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;

  integer cycle;
  integer unknown_count;

  ofmt dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .div_align      (div_align),
    .rst_n          (rst_n),
    .rst_h_n        (rst_h_n),
    .rst_q_n        (rst_q_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Clocks
  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  initial scan_clk = 1'b0;
  always #5.0 scan_clk = ~scan_clk;

  // Control outputs
  wire [13:0] control = {
    s_axis_tready,
    pix_valid,
    pix_sof,
    pix_eol,
    s_axil_awready,
    s_axil_wready,
    s_axil_bvalid,
    s_axil_bresp,
    s_axil_arready,
    s_axil_rvalid,
    s_axil_rresp,
    scan_out[0]
  };

  // Stimulus
  // Every flop, the divider and the macros start unknown. Inputs are known
  // and idle, and the reset pins are low for the specified 8 clk_q cycles.
  initial begin
    div_align      = 1'b0;
    rst_n          = 1'b0;
    rst_h_n        = 1'b0;
    rst_q_n        = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'h00;
    s_axis_tdata   = 128'h0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    pix_ready      = 1'b1;
    s_axil_awaddr  = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'h0;
    s_axil_wstrb   = 4'h0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;

    // Divider alignment before reset release
    @(negedge clk);
    @(negedge clk);
    div_align = 1'b1;
    @(negedge clk);
    div_align = 1'b0;

    // Minimum reset length, 8 clk_q cycles
    repeat (32) @(negedge clk);
    rst_n   = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;

    // Settling: the flush ends within 8 clk_q cycles
    repeat (32) @(negedge clk);

    unknown_count = 0;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10) begin
          $display("FOURSTATE unknown control output at cycle %0d: %b", cycle, control);
        end
      end
    end

    if (unknown_count == 0) begin
      $display("FOURSTATE PASS: 200 clk cycles checked, every control output known");
    end else begin
      $display("FOURSTATE FAIL: %0d of 200 clk cycles with an unknown control output", unknown_count);
    end
    $finish;
  end

endmodule
