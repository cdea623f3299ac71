// ============================================================================
// ofmt_readout.v : raster readout of the row buffer
// ============================================================================

module ofmt_readout (
  input  wire           clk_q,
  input  wire           clk_h,
  input  wire           flush_q,
  input  wire           count_clear_q,
  input  wire           count_clear_h,
  input  wire           mid_edge,
  // Row buffer. Bank b is bit b of the bank vectors, and line l of bank b is
  // word 4*b+l of read_data and bit 4*b+l of read_enable. bank_release is
  // high for one clk_q cycle as a bank's last word leaves the read stage.
  input  wire [1:0]     bank_full,
  input  wire [15:0]    bank_width_m1,
  input  wire [1:0]     bank_first_row,
  input  wire [1:0]     bank_last_row,
  input  wire [1023:0]  read_data,
  output wire [7:0]     read_enable,
  output wire [7:0]     read_address,
  output wire [1:0]     bank_release,
  output wire           read_busy,
  // Output skid buffer and the raster port behind it
  output wire           beat_valid,
  input  wire           beat_ready,
  output wire [129:0]   beat_data,
  input  wire           pix_valid,
  input  wire           pix_ready,
  output wire           surface_done_h
);

  reg          seq_bank;
  reg  [1:0]   seq_line;
  reg  [7:0]   seq_col;

  reg          issue_valid;
  reg  [7:0]   issue_select;
  reg  [7:0]   issue_address;
  reg          issue_bank;
  reg          issue_sof;
  reg          issue_eol;
  reg          issue_end;
  reg          issue_last;

  reg          beat_valid_reg;
  reg          beat_last;
  reg  [129:0] beat_data_reg;
  reg  [127:0] read_word;

  reg  [1:0]   port_count;
  reg  [1:0]   done_wait;
  reg          done_toggle;
  reg          read_busy_reg;
  reg          done_seen_h;
  reg          surface_done_reg;

  wire         advance;
  wire         load_issue;
  wire         seq_full;
  wire [7:0]   seq_width;
  wire         seq_eol;
  wire         seq_end;
  wire         seq_issue;
  wire [7:0]   seq_select;
  wire         handover;
  wire         taken;

  integer      word;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Banks are read in the order they were filled, lines top to bottom, one
  // word per clk_q cycle. The next bank's first word follows the last word
  // of the previous bank directly, so a bank switch costs no cycle.
  assign advance    = ~beat_valid_reg | beat_ready;
  assign load_issue = advance | ~issue_valid;
  assign seq_full   = bank_full[seq_bank];
  assign seq_width  = seq_bank ? bank_width_m1[15:8] : bank_width_m1[7:0];
  assign seq_eol    = seq_col == seq_width;
  assign seq_end    = seq_eol & (seq_line == 2'd3);
  assign seq_issue  = load_issue & seq_full;
  assign seq_select = 8'd1 << {seq_bank, seq_line};

  always @(posedge clk_q) begin
    if (flush_q) begin
      seq_bank <= 1'b0;
      seq_line <= 2'd0;
      seq_col  <= 8'd0;
    end else if (seq_issue) begin
      if (seq_eol) begin
        seq_col  <= 8'd0;
        seq_line <= seq_line + 2'd1;
      end else begin
        seq_col  <= seq_col + 8'd1;
      end
      if (seq_end) begin
        seq_bank <= ~seq_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // The macro takes the read on the clk_h edge midway through this clk_q
  // cycle. Select and address hold until the beat register below has
  // captured rd_out, so a stalled word is read again on every mid edge and
  // stays valid at the capture.
  always @(posedge clk_q) begin
    if (flush_q) begin
      issue_valid  <= 1'b0;
      issue_select <= 8'd0;
      issue_bank   <= 1'b0;
      issue_sof    <= 1'b0;
      issue_eol    <= 1'b0;
      issue_end    <= 1'b0;
      issue_last   <= 1'b0;
    end else if (load_issue) begin
      issue_valid  <= seq_full;
      issue_select <= seq_full ? seq_select : 8'd0;
      if (seq_full) begin
        issue_bank <= seq_bank;
        issue_sof  <= bank_first_row[seq_bank] & (seq_line == 2'd0) & (seq_col == 8'd0);
        issue_eol  <= seq_eol;
        issue_end  <= seq_end;
        issue_last <= seq_end & bank_last_row[seq_bank];
      end
    end
  end

  always @(posedge clk_q) begin
    if (seq_issue) begin
      issue_address <= seq_col;
    end
  end

  // The bank returns to the writer as its last word moves on
  assign bank_release[0] = load_issue & issue_valid & issue_end & ~issue_bank;
  assign bank_release[1] = load_issue & issue_valid & issue_end & issue_bank;

  assign read_enable  = issue_select;
  assign read_address = issue_address;

  // --------------------------------------------------------------------------
  // Read mux and beat register
  // --------------------------------------------------------------------------

  always @(*) begin
    read_word = 128'd0;
    for (word = 0; word < 8; word = word + 1) begin
      read_word = read_word | (read_data[128*word +: 128] & {128{issue_select[word]}});
    end
  end

  always @(posedge clk_q) begin
    if (flush_q) begin
      beat_valid_reg <= 1'b0;
      beat_last      <= 1'b0;
    end else if (advance) begin
      beat_valid_reg <= issue_valid;
      beat_last      <= issue_valid & issue_last;
    end
  end

  always @(posedge clk_q) begin
    if (advance) begin
      beat_data_reg <= {issue_sof, issue_eol, read_word};
    end
  end

  assign beat_valid = beat_valid_reg;
  assign beat_data  = beat_data_reg;

  // --------------------------------------------------------------------------
  // Surface completion
  // --------------------------------------------------------------------------

  // A surface completes when its last beat is taken at the raster port.
  // port_count follows the beats held in the output skid buffer, and
  // done_wait counts the takes still needed to reach the last beat.
  assign handover = beat_valid_reg & beat_ready;
  assign taken    = pix_valid & pix_ready;

  always @(posedge clk_q) begin
    if (flush_q) begin
      port_count <= 2'd0;
      done_wait  <= 2'd0;
    end else begin
      port_count <= port_count + {1'b0, handover} - {1'b0, taken};
      if (handover & beat_last) begin
        done_wait <= port_count + 2'd1 - {1'b0, taken};
      end else if (taken & (done_wait != 2'd0)) begin
        done_wait <= done_wait - 2'd1;
      end
    end
  end

  // The toggle stays out of the flush: the last beat can be taken on the
  // edge at which flush_q rises, and that completion must still reach
  // SURFACES. Only a reset of the control domain, which clears the count,
  // clears the toggle.
  always @(posedge clk_q) begin
    if (count_clear_q) begin
      done_toggle <= 1'b0;
    end else if (taken & (done_wait == 2'd1)) begin
      done_toggle <= ~done_toggle;
    end
  end

  always @(posedge clk_q) begin
    if (flush_q) begin
      read_busy_reg <= 1'b0;
    end else begin
      read_busy_reg <= issue_valid | beat_valid_reg | (port_count != 2'd0) | (done_wait != 2'd0);
    end
  end

  assign read_busy = read_busy_reg;

  // clk_h reads the toggle on mid edges only, one clk_h cycle after it
  // flips, which makes a pulse of exactly one clk_h cycle. count_clear_h
  // rises before clk_q can see count_clear_q and holds until the toggle has
  // been cleared, so the clear makes no pulse.
  always @(posedge clk_h) begin
    if (count_clear_h) begin
      done_seen_h      <= 1'b0;
      surface_done_reg <= 1'b0;
    end else begin
      if (mid_edge) begin
        done_seen_h <= done_toggle;
      end
      surface_done_reg <= mid_edge & (done_toggle ^ done_seen_h);
    end
  end

  assign surface_done_h = surface_done_reg;

endmodule
