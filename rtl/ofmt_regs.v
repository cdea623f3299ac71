// ============================================================================
// ofmt_regs.v : AXI4-Lite control and status registers
// ============================================================================

// Address bits 1:0, data bits 31:10 and strobes 3:2 select nothing
// verilator lint_off UNUSEDSIGNAL
module ofmt_regs (
  input  wire        clk_h,
  input  wire        ctrl_reset_h,
  input  wire        ctrl_hold_h,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire        enable,
  output wire [7:0]  width_m1,
  output wire [9:0]  height_m1,
  input  wire        in_open,
  input  wire        busy,
  input  wire        err_early_last,
  input  wire        err_missing_last,
  input  wire        err_user_mid,
  input  wire        err_outside,
  input  wire        surface_done
);
// verilator lint_on UNUSEDSIGNAL

  // Register offsets, word index
  localparam [9:0] INDEX_CTRL     = 10'd0;
  localparam [9:0] INDEX_WIDTH    = 10'd1;
  localparam [9:0] INDEX_HEIGHT   = 10'd2;
  localparam [9:0] INDEX_STATUS   = 10'd3;
  localparam [9:0] INDEX_ERROR    = 10'd4;
  localparam [9:0] INDEX_SURFACES = 10'd5;

  // Reset values
  localparam [7:0] WIDTH_RESET    = 8'd239;
  localparam [9:0] HEIGHT_RESET   = 10'd539;

  reg         write_ready;
  reg         write_response;
  reg         read_ready;
  reg         read_response;
  reg  [31:0] read_data;
  reg  [31:0] read_value;

  reg         enable_reg;
  reg  [7:0]  width_reg;
  reg  [9:0]  height_reg;
  reg  [3:0]  error_reg;
  reg  [15:0] surfaces_reg;

  wire        write_fire;
  wire        read_fire;
  wire [9:0]  write_index;
  wire [9:0]  read_index;
  wire        write_ctrl;
  wire        write_width;
  wire        write_height;
  wire        write_error;
  wire [3:0]  error_clear;
  wire [3:0]  error_new;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together on the edge where the ready pulse is high
  assign write_fire  = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_index = s_axil_awaddr[11:2];

  always @(posedge clk_h) begin
    if (ctrl_hold_h) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_response;
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  assign read_fire  = read_ready & s_axil_arvalid;
  assign read_index = s_axil_araddr[11:2];

  always @(posedge clk_h) begin
    if (ctrl_hold_h) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~read_response;
      if (read_fire) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // Read select
  always @(*) begin
    case (read_index)
      INDEX_CTRL:     read_value = {31'd0, enable_reg};
      INDEX_WIDTH:    read_value = {24'd0, width_reg};
      INDEX_HEIGHT:   read_value = {22'd0, height_reg};
      INDEX_STATUS:   read_value = {30'd0, busy, in_open};
      INDEX_ERROR:    read_value = {28'd0, error_reg};
      INDEX_SURFACES: read_value = {16'd0, surfaces_reg};
      default:        read_value = 32'd0;
    endcase
  end

  // A write on the same edge lands after this sample, so the read returns
  // the value from before it
  always @(posedge clk_h) begin
    if (read_fire) begin
      read_data <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  assign write_ctrl   = write_fire & (write_index == INDEX_CTRL);
  assign write_width  = write_fire & (write_index == INDEX_WIDTH);
  assign write_height = write_fire & (write_index == INDEX_HEIGHT);
  assign write_error  = write_fire & (write_index == INDEX_ERROR) & s_axil_wstrb[0];

  // CTRL
  always @(posedge clk_h) begin
    if (ctrl_reset_h) begin
      enable_reg <= 1'b0;
    end else if (write_ctrl & s_axil_wstrb[0]) begin
      enable_reg <= s_axil_wdata[0];
    end
  end

  // WIDTH
  always @(posedge clk_h) begin
    if (ctrl_reset_h) begin
      width_reg <= WIDTH_RESET;
    end else if (write_width & s_axil_wstrb[0]) begin
      width_reg <= s_axil_wdata[7:0];
    end
  end

  // HEIGHT
  always @(posedge clk_h) begin
    if (ctrl_reset_h) begin
      height_reg <= HEIGHT_RESET;
    end else begin
      if (write_height & s_axil_wstrb[0]) begin
        height_reg[7:0] <= s_axil_wdata[7:0];
      end
      if (write_height & s_axil_wstrb[1]) begin
        height_reg[9:8] <= s_axil_wdata[9:8];
      end
    end
  end

  // ERROR, a fault on the clearing edge stays set
  assign error_clear = write_error ? s_axil_wdata[3:0] : 4'd0;
  assign error_new   = {err_outside, err_user_mid, err_missing_last, err_early_last};

  always @(posedge clk_h) begin
    if (ctrl_reset_h) begin
      error_reg <= 4'd0;
    end else begin
      error_reg <= (error_reg & ~error_clear) | error_new;
    end
  end

  // SURFACES
  always @(posedge clk_h) begin
    if (ctrl_reset_h) begin
      surfaces_reg <= 16'd0;
    end else if (surface_done) begin
      surfaces_reg <= surfaces_reg + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_bvalid  = write_response;
  assign s_axil_arready = read_ready;
  assign s_axil_rdata   = read_data;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rvalid  = read_response;

  assign enable    = enable_reg;
  assign width_m1  = width_reg;
  assign height_m1 = height_reg;

endmodule
