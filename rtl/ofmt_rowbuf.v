// ============================================================================
// ofmt_rowbuf.v : double-buffered four-line row buffer
// ============================================================================

module ofmt_rowbuf (
  input  wire           clk_h,
  input  wire           clk_q,
  input  wire           flush_h,
  input  wire           flush_q,
  input  wire           mid_edge,
  // Tile write
  input  wire           tile_valid,
  output wire           tile_ready,
  input  wire [511:0]   tile_data,
  input  wire [7:0]     tile_col,
  input  wire           tile_row_end,
  input  wire [7:0]     tile_width_m1,
  input  wire           tile_first_row,
  input  wire           tile_last_row,
  // Readout
  output wire [1:0]     bank_full,
  output wire [15:0]    bank_width_m1,
  output wire [1:0]     bank_first_row,
  output wire [1:0]     bank_last_row,
  input  wire [1:0]     bank_release,
  input  wire [7:0]     read_enable,
  input  wire [7:0]     read_address,
  output wire [1023:0]  read_data,
  input  wire           read_busy,
  // Status
  output wire           back_busy_h
);

  reg          write_bank;
  reg          tile_ready_reg;
  reg          row_open;
  reg  [1:0]   bank_filled;
  reg  [1:0]   bank_drained;
  reg  [1:0]   fill_wait;
  reg  [1:0]   drained_held;
  reg          read_busy_held;
  reg  [1:0]   write_enable;
  reg  [7:0]   write_address;
  reg  [511:0] write_tile;
  reg  [15:0]  width_reg;
  reg  [1:0]   first_row_reg;
  reg  [1:0]   last_row_reg;
  reg          back_busy_reg;

  wire         tile_fire;
  wire         row_done;
  wire         next_write_bank;
  wire [1:0]   row_bank;
  wire [1:0]   drained_now;
  wire [1:0]   bank_full_h;
  wire         read_busy_now;
  wire [7:0]   read_slot;
  wire [3:0]   enable_b0;
  wire [3:0]   enable_b1;
  wire [7:0]   address_b0;
  wire [7:0]   address_b1;

  // --------------------------------------------------------------------------
  // Bank ownership
  // --------------------------------------------------------------------------

  // A bank belongs to the readout while its fill toggle (clk_h) differs from
  // its drain toggle (clk_q). Each side flips only its own toggle, so the
  // crossing carries levels and no pulse can be lost.
  assign bank_full = bank_filled ^ bank_drained;

  // The writer flips a fill toggle on mid edges only. A row that ends on a
  // clk_q edge waits one clk_h cycle in fill_wait, and the writer counts
  // that bank as full meanwhile. The drain toggles are read live on mid
  // edges only. On the other edges the copy from the last mid edge is the
  // value that they held before the edge.
  assign drained_now = mid_edge ? bank_drained : drained_held;
  assign bank_full_h = (bank_filled ^ drained_now) | fill_wait;

  always @(posedge clk_h) begin
    if (mid_edge) begin
      drained_held   <= bank_drained;
      read_busy_held <= read_busy;
    end
  end

  always @(posedge clk_q) begin
    if (flush_q) begin
      bank_drained <= 2'b00;
    end else begin
      bank_drained <= bank_drained ^ bank_release;
    end
  end

  // --------------------------------------------------------------------------
  // Tile writer
  // --------------------------------------------------------------------------

  assign tile_fire       = tile_valid & tile_ready_reg;
  assign row_done        = tile_fire & tile_row_end;
  assign next_write_bank = write_bank ^ row_done;
  assign row_bank        = {row_done & write_bank, row_done & ~write_bank};

  always @(posedge clk_h) begin
    if (flush_h) begin
      write_bank     <= 1'b0;
      tile_ready_reg <= 1'b0;
      row_open       <= 1'b0;
      bank_filled    <= 2'b00;
      fill_wait      <= 2'b00;
      write_enable   <= 2'b00;
    end else begin
      write_bank      <= next_write_bank;
      tile_ready_reg  <= ~bank_full_h[next_write_bank];
      row_open        <= (row_open | tile_fire) & ~row_done;
      write_enable[0] <= tile_fire & ~write_bank;
      write_enable[1] <= tile_fire & write_bank;
      fill_wait       <= mid_edge ? 2'b00 : (fill_wait | row_bank);
      if (mid_edge) begin
        bank_filled <= bank_filled ^ (fill_wait | row_bank);
      end
    end
  end

  // Write registers next to the macros
  always @(posedge clk_h) begin
    if (tile_fire) begin
      write_address <= tile_col;
      write_tile    <= tile_data;
    end
  end

  // Row descriptor, captured with the last tile of the row
  always @(posedge clk_h) begin
    if (flush_h) begin
      width_reg     <= 16'd0;
      first_row_reg <= 2'b00;
      last_row_reg  <= 2'b00;
    end else if (row_done) begin
      if (write_bank) begin
        width_reg[15:8]  <= tile_width_m1;
        first_row_reg[1] <= tile_first_row;
        last_row_reg[1]  <= tile_last_row;
      end else begin
        width_reg[7:0]   <= tile_width_m1;
        first_row_reg[0] <= tile_first_row;
        last_row_reg[0]  <= tile_last_row;
      end
    end
  end

  assign bank_width_m1  = width_reg;
  assign bank_first_row = first_row_reg;
  assign bank_last_row  = last_row_reg;

  // --------------------------------------------------------------------------
  // Line macros
  // --------------------------------------------------------------------------

  // The writer and the readout never own the same bank, so a macro sees
  // either a write or a read in any cycle, never both. Reads are enabled on
  // mid edges only, so no macro takes a read on the clk_q edge where the
  // readout moves its select and address.
  assign read_slot  = read_enable & {8{mid_edge}};
  assign enable_b0  = {4{write_enable[0]}} | read_slot[3:0];
  assign enable_b1  = {4{write_enable[1]}} | read_slot[7:4];
  assign address_b0 = write_enable[0] ? write_address : read_address;
  assign address_b1 = write_enable[1] ? write_address : read_address;

  ofmt_rowbuf_ram u_rowbuf_b0_l0 (
    .clk        (clk_h),
    .enable     (enable_b0[0]),
    .write      (write_enable[0]),
    .address    (address_b0),
    .write_data (write_tile[127:0]),
    .read_data  (read_data[127:0])
  );

  ofmt_rowbuf_ram u_rowbuf_b0_l1 (
    .clk        (clk_h),
    .enable     (enable_b0[1]),
    .write      (write_enable[0]),
    .address    (address_b0),
    .write_data (write_tile[255:128]),
    .read_data  (read_data[255:128])
  );

  ofmt_rowbuf_ram u_rowbuf_b0_l2 (
    .clk        (clk_h),
    .enable     (enable_b0[2]),
    .write      (write_enable[0]),
    .address    (address_b0),
    .write_data (write_tile[383:256]),
    .read_data  (read_data[383:256])
  );

  ofmt_rowbuf_ram u_rowbuf_b0_l3 (
    .clk        (clk_h),
    .enable     (enable_b0[3]),
    .write      (write_enable[0]),
    .address    (address_b0),
    .write_data (write_tile[511:384]),
    .read_data  (read_data[511:384])
  );

  ofmt_rowbuf_ram u_rowbuf_b1_l0 (
    .clk        (clk_h),
    .enable     (enable_b1[0]),
    .write      (write_enable[1]),
    .address    (address_b1),
    .write_data (write_tile[127:0]),
    .read_data  (read_data[639:512])
  );

  ofmt_rowbuf_ram u_rowbuf_b1_l1 (
    .clk        (clk_h),
    .enable     (enable_b1[1]),
    .write      (write_enable[1]),
    .address    (address_b1),
    .write_data (write_tile[255:128]),
    .read_data  (read_data[767:640])
  );

  ofmt_rowbuf_ram u_rowbuf_b1_l2 (
    .clk        (clk_h),
    .enable     (enable_b1[2]),
    .write      (write_enable[1]),
    .address    (address_b1),
    .write_data (write_tile[383:256]),
    .read_data  (read_data[895:768])
  );

  ofmt_rowbuf_ram u_rowbuf_b1_l3 (
    .clk        (clk_h),
    .enable     (enable_b1[3]),
    .write      (write_enable[1]),
    .address    (address_b1),
    .write_data (write_tile[511:384]),
    .read_data  (read_data[1023:896])
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign read_busy_now = mid_edge ? read_busy : read_busy_held;

  // The tile taken on this edge counts, because row_open and write_enable
  // only show it one edge later, when reconstruction is no longer busy.
  always @(posedge clk_h) begin
    if (flush_h) begin
      back_busy_reg <= 1'b0;
    end else begin
      back_busy_reg <= tile_fire | (|bank_full_h) | row_open | (|write_enable) | read_busy_now;
    end
  end

  assign tile_ready  = tile_ready_reg;
  assign back_busy_h = back_busy_reg;

endmodule
