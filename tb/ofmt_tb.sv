// ============================================================================
// ofmt_tb.sv : self-checking top-level testbench of ofmt
// ============================================================================

`timescale 1ns/1ps

module ofmt_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_WIDTH    = 12'h004;
  localparam logic [11:0] REG_HEIGHT   = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_ERROR    = 12'h010;
  localparam logic [11:0] REG_SURFACES = 12'h014;

  localparam int WIDTH_RESET     = 239;
  localparam int HEIGHT_RESET    = 539;

  localparam int IN_DEPTH        = 4096;
  localparam int OUT_DEPTH       = 8192;
  localparam int META_DEPTH      = 64;
  localparam int MAX_SURFACES    = 8;

  localparam int LATENCY_LIMIT   = 16;
  localparam int THROUGHPUT_GOAL = 15840;
  localparam int RESET_CYCLES    = 32;
  localparam longint HISTORY     = 1024;
  localparam int MAX_ERRORS      = 30;
  localparam int RATE_FROM       = 9;
  localparam int ROW_HOLD        = 48;

  localparam int DOM_CLK         = 0;
  localparam int DOM_H           = 1;
  localparam int DOM_Q           = 2;

  localparam int KIND_ALL        = 3;

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum int {
    CK_OUT_BEAT,
    CK_OUT_HOLD,
    CK_OUT_RUN,
    CK_IN_STALL,
    CK_IN_GAP,
    CK_PIX_EDGE,
    CK_H_EDGE,
    CK_DIV_EPOCH,
    CK_RST_AXIS,
    CK_RST_PIX,
    CK_RST_AXIL,
    CK_RST_MID,
    CK_RST_BACK,
    CK_RST_ACCESS,
    CK_RST_KEPT,
    CK_RST_LIVE,
    CK_RST_SURFACE,
    CK_RST_STALE,
    CK_RST_BUSY,
    CK_RST_REACH,
    CK_RST_N_COUNT,
    CK_RST_Q_COUNT,
    CK_LATENCY,
    CK_THROUGHPUT,
    CK_ERROR,
    CK_REG,
    CK_AXIL_RESP,
    CK_AXIL_HOLD,
    CK_AXIL_ONE,
    CK_AXIL_PAIR,
    CK_COLL_RW,
    CK_COLL_SIZE,
    CK_ENABLE_OFF,
    CK_ENABLE_STOP,
    CK_STATUS,
    CK_SURFACES,
    CK_BUSY_TILE,
    CK_BUSY_ROW,
    CK_ENGINE_RATE,
    CK_TEST_STILL,
    CK_TEST_EDGE,
    CK_TEST_RESET,
    CK_TEST_ACCESS,
    CK_COUNT
  } check_t;

  function automatic string check_name(check_t id);
    case (id)
      CK_OUT_BEAT:    return "out_beat";
      CK_OUT_HOLD:    return "out_hold";
      CK_OUT_RUN:     return "out_run";
      CK_IN_STALL:    return "in_stall";
      CK_IN_GAP:      return "in_gap";
      CK_PIX_EDGE:    return "pix_edge";
      CK_H_EDGE:      return "h_edge";
      CK_DIV_EPOCH:   return "div_epoch";
      CK_RST_AXIS:    return "rst_axis";
      CK_RST_PIX:     return "rst_pix";
      CK_RST_AXIL:    return "rst_axil";
      CK_RST_MID:     return "rst_mid";
      CK_RST_BACK:    return "rst_back";
      CK_RST_ACCESS:  return "rst_access";
      CK_RST_KEPT:    return "rst_kept";
      CK_RST_LIVE:    return "rst_live";
      CK_RST_SURFACE: return "rst_surface";
      CK_RST_STALE:   return "rst_stale";
      CK_RST_BUSY:    return "rst_busy";
      CK_RST_REACH:   return "rst_reach";
      CK_RST_N_COUNT: return "rst_n_count";
      CK_RST_Q_COUNT: return "rst_q_n_count";
      CK_LATENCY:     return "latency";
      CK_THROUGHPUT:  return "throughput";
      CK_ERROR:       return "error_reg";
      CK_REG:         return "reg_value";
      CK_AXIL_RESP:   return "axil_resp";
      CK_AXIL_HOLD:   return "axil_hold";
      CK_AXIL_ONE:    return "axil_one";
      CK_AXIL_PAIR:   return "axil_pair";
      CK_COLL_RW:     return "coll_rw";
      CK_COLL_SIZE:   return "coll_size";
      CK_ENABLE_OFF:  return "enable_off";
      CK_ENABLE_STOP: return "enable_stop";
      CK_STATUS:      return "status";
      CK_SURFACES:    return "surfaces";
      CK_BUSY_TILE:   return "busy_tile";
      CK_BUSY_ROW:    return "busy_row";
      CK_ENGINE_RATE: return "engine_rate";
      CK_TEST_STILL:  return "test_still";
      CK_TEST_EDGE:   return "test_edge";
      CK_TEST_RESET:  return "test_reset";
      CK_TEST_ACCESS: return "test_access";
      default:        return "unknown";
    endcase
  endfunction

  int  triggers [CK_COUNT];
  int  failures [CK_COUNT];
  bit  required [CK_COUNT];
  int  errors = 0;

  function automatic bit check(check_t id, bit ok);
    triggers[id]++;
    if (!ok) begin
      failures[id]++;
    end
    return ok;
  endfunction

  function automatic void count_hit(check_t id);
    triggers[id]++;
  endfunction

  function automatic void require(check_t id);
    required[id] = 1'b1;
  endfunction

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         div_align      = 1'b0;
  logic         rst_n          = 1'b0;
  logic         rst_h_n        = 1'b0;
  logic         rst_q_n        = 1'b0;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  wire  [7:0]   scan_out;

  logic [127:0] s_axis_tdata   = 128'd0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tuser   = 1'b0;
  wire          s_axis_tready;

  wire  [127:0] pix_data;
  wire          pix_valid;
  wire          pix_sof;
  wire          pix_eol;
  logic         pix_ready      = 1'b0;

  logic [11:0]  s_axil_awaddr  = 12'd0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = 32'd0;
  logic [3:0]   s_axil_wstrb   = 4'd0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = 12'd0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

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

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name     = "workload";
  int unsigned seed          = 1;
  int unsigned random_state  = 32'h1234_5678;
  real         period_ns     = 1.25;
  real         control_delay = 0.3;
  real         sample_delay  = 0.5;
  longint      watchdog_ns   = 400000;

  // Sequencer loop bounds pass through this run-time zero, so Verilator keeps
  // the loops rolled; unrolled, the sequencer grows past what the compiler takes.
  int          runtime_zero  = 0;

  bit          finish_requested = 1'b0;
  bit          drivers_on       = 1'b0;
  bit          monitors_on      = 1'b0;

  // xorshift, so a run repeats exactly whatever the simulator seeds
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 0) ? 0 : int'(random_next() % limit);
  endfunction

  // Past MAX_ERRORS the run ends, since later errors mostly follow the first
  function automatic void report(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, message);
    if (errors == MAX_ERRORS) finish_requested = 1'b1;
  endfunction

  // ==========================================================================
  // Clocks and divider phase
  // ==========================================================================

  logic [1:0]  phase       = 2'd0;
  bit          aligned     = 1'b0;
  bit          align_pending = 1'b0;
  bit          last_rise_h = 1'b0;
  bit          last_rise_q = 1'b0;
  int          align_epoch = 0;
  longint      cycle       = 0;
  longint      h_index     = 0;
  longint      q_index     = 0;

  // Both clocks stop low when their run bit clears
  bit          clk_run     = 1'b1;
  bit          scan_run    = 1'b1;

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    control_delay = period_ns * 0.25;
    sample_delay  = period_ns * 0.4;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = clk_run;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin : scan_clock_generator
    scan_clk = 1'b0;
    forever begin
      #5.0 scan_clk = scan_run && !scan_clk;
    end
  end

  // The bench keeps its own copy of the divider phase: the edge that samples
  // div_align = 1 is phase 0, clk_h rises on even phases and clk_q on phase 0.
  // The block registers the pulse first, so the sampling edge still steps the
  // old phase, and the edge after it loads phase 1 (h = 0, q = 1): clk_h does
  // not rise there, and clk_q rises only if it was low (after an old phase 2
  // or 3, or unknown before the first alignment).
  function automatic bit coming_h();
    if (align_pending) return 1'b0;
    return aligned && phase[0];
  endfunction

  function automatic bit coming_q();
    if (align_pending) return !aligned || phase[1];
    return aligned && phase == 2'd3;
  endfunction

  always @(posedge clk) begin : phase_tracker
    last_rise_h = coming_h();
    last_rise_q = coming_q();
    if (align_pending) begin
      aligned = 1'b1;
      align_epoch++;
      phase = 2'd1;
    end else begin
      phase = phase + 2'd1;
    end
    align_pending = div_align;
    cycle++;
    if (last_rise_h) h_index++;
    if (last_rise_q) q_index++;
  end

  // Control slot: a quarter period after a rising clk edge
  task automatic tick(int count = 1);
    for (int i = 0; i < count + runtime_zero; i++) begin
      @(posedge clk);
      #(control_delay);
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [131:0] in_mem   [0:IN_DEPTH-1];
  logic [131:0] out_mem  [0:OUT_DEPTH-1];
  logic [31:0]  meta_mem [0:META_DEPTH-1];

  string case_name      = "";
  int    case_surfaces  = 0;
  int    case_in_total  = 0;
  int    case_error     = 0;
  int    surf_width_m1  [MAX_SURFACES];
  int    surf_height_m1 [MAX_SURFACES];
  int    surf_in_first  [MAX_SURFACES];
  int    surf_in_count  [MAX_SURFACES];
  int    surf_out_first [MAX_SURFACES];
  int    surf_out_count [MAX_SURFACES];

  task automatic fatal_case(string message);
    report($sformatf("case %s: %s", case_name, message));
    finish_run();
  endtask

  task automatic load_case(string name);
    string path;
    case_name = name;
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = {132{1'b1}};
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = {132{1'b1}};
    for (int i = 0; i < META_DEPTH; i++) meta_mem[i] = 32'hFFFF_FFFF;
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, in_mem);
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, out_mem);
    path = {"tests/cases/", name, ".meta.hex"};
    $readmemh(path, meta_mem);

    // Unfilled entries keep the all-ones fill, which no case line can hold
    case_surfaces = int'(meta_mem[0]);
    if (case_surfaces < 1 || case_surfaces > MAX_SURFACES) fatal_case("bad surface count in meta");
    case_in_total = 0;
    while (case_in_total < IN_DEPTH && in_mem[case_in_total][131:130] == 2'b00) case_in_total++;
    for (int s = 0; s < case_surfaces; s++) begin
      surf_width_m1[s]  = int'(meta_mem[1 + 6 * s]);
      surf_height_m1[s] = int'(meta_mem[2 + 6 * s]);
      surf_in_first[s]  = int'(meta_mem[3 + 6 * s]);
      surf_in_count[s]  = int'(meta_mem[4 + 6 * s]);
      surf_out_first[s] = int'(meta_mem[5 + 6 * s]);
      surf_out_count[s] = int'(meta_mem[6 + 6 * s]);
      if (surf_width_m1[s] > 255 || surf_height_m1[s] > 1023) fatal_case("bad size in meta");
      if (surf_in_first[s] + surf_in_count[s] > case_in_total) fatal_case("input beats missing");
      if (surf_out_count[s] != (surf_width_m1[s] + 1) * 4 * (surf_height_m1[s] + 1))
        fatal_case("output beat count does not match the size");
      if (surf_out_first[s] + surf_out_count[s] > OUT_DEPTH) fatal_case("output beats beyond the buffer");
      for (int i = surf_out_first[s]; i < surf_out_first[s] + surf_out_count[s]; i++)
        if (out_mem[i][131:130] != 2'b00) fatal_case("output beats missing");
    end
    case_error = int'(meta_mem[1 + 6 * case_surfaces]);
    if (case_error > 15) fatal_case("bad error word in meta");
  endtask

  function automatic bit surface_is_clean(int s);
    return surf_in_count[s] == 2 * (surf_width_m1[s] + 1) * (surf_height_m1[s] + 1);
  endfunction

  // ==========================================================================
  // Bench-built cases
  // ==========================================================================

  // The case files hold natural content, whose blocks decode in two or three
  // planes. Runs that need engines busy for many cycles build sparse blocks
  // here instead: one sample becomes significant on the top plane, and every
  // later plane carries only its flag and one refinement bit. The expected
  // output comes from the bench's own decoder of the block format.

  function automatic void decode_block(logic [63:0] word, int pred, output logic [127:0] samples, output int nz,
                                       output int lp);
    int   position;
    int   pending;
    bit   flag;
    int   magnitude [16];
    bit   sign [16];
    bit   significant [16];
    bit   newly [16];

    // Header
    if (!word[0]) begin
      nz       = pred;
      position = 1;
    end else if (!word[1]) begin
      nz       = word[2] ? ((pred == 0) ? 0 : pred - 1) : ((pred >= 8) ? 8 : pred + 1);
      position = 3;
    end else begin
      nz       = (word[5:2] > 8) ? 8 : int'(word[5:2]);
      position = 6;
    end

    // Planes
    pending = 16;
    lp      = 15;
    for (int i = 0; i < 16; i++) begin
      magnitude[i]   = 0;
      sign[i]        = 1'b0;
      significant[i] = 1'b0;
    end
    for (int plane = 7 - nz; plane >= 0; plane--) begin
      if (position + 17 + pending > 64) break;
      for (int i = 0; i < 16; i++) newly[i] = 1'b0;
      flag     = word[position];
      position = position + 1;
      if (flag) begin
        for (int i = 0; i < 16; i++) begin
          if (!significant[i]) begin
            newly[i] = word[position];
            position = position + 1;
          end
        end
        for (int i = 0; i < 16; i++) begin
          if (newly[i]) begin
            sign[i]  = word[position];
            position = position + 1;
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (significant[i]) begin
          if (word[position]) magnitude[i] += 1 << plane;
          position = position + 1;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (newly[i]) begin
          magnitude[i]  += 1 << plane;
          significant[i] = 1'b1;
          pending--;
        end
      end
      lp = plane;
    end

    // Reconstruction
    for (int i = 0; i < 16; i++) begin
      int value;
      value = 128;
      if (significant[i]) begin
        int rebuilt;
        rebuilt = magnitude[i] + ((lp > 0) ? (1 << (lp - 1)) : 0);
        value   = sign[i] ? 128 - rebuilt : 128 + rebuilt;
        if (value < 0) value = 0;
        if (value > 255) value = 255;
      end
      samples[8 * i +: 8] = 8'(value);
    end
  endfunction

  // Shortest header for nz against pred, then the sparse planes
  function automatic logic [63:0] sparse_word(int pred, int nz);
    logic [63:0] word;
    int          position;
    int          pending;
    int          chosen;
    word = '0;
    if (nz == pred) begin
      position = 1;
    end else if (nz == ((pred >= 8) ? 8 : pred + 1)) begin
      word[0]  = 1'b1;
      position = 3;
    end else if (nz == ((pred == 0) ? 0 : pred - 1)) begin
      word[0]  = 1'b1;
      word[2]  = 1'b1;
      position = 3;
    end else begin
      word[1:0] = 2'b11;
      word[5:2] = 4'(nz);
      position  = 6;
    end
    pending = 16;
    for (int plane = 7 - nz; plane >= 0; plane--) begin
      if (position + 17 + pending > 64) break;
      if (pending == 16) begin
        chosen         = random_below(16);
        word[position] = 1'b1;
        for (int i = 0; i < 16; i++) word[position + 1 + i] = (i == chosen);
        word[position + 17] = random_below(2) == 1;
        position       = position + 18;
        pending        = 15;
      end else begin
        word[position + 1] = random_below(2) == 1;
        position           = position + 2;
      end
    end
    return word;
  endfunction

  // Fills the case tables as load_case does, with count surfaces of sparse
  // blocks whose headers all ask for nz. Each column keeps its nz from row to
  // row, so below tile row 0 the one-bit header code is used.
  task automatic build_case(string name, int count, int width_m1, int height_m1, int nz);
    int in_line;
    int out_line;
    int columns;
    case_name     = name;
    case_surfaces = count;
    case_error    = 0;
    columns       = 4 * (width_m1 + 1);
    in_line       = 0;
    out_line      = 0;
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = {132{1'b1}};
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = {132{1'b1}};
    if (count > MAX_SURFACES || 2 * (width_m1 + 1) * (height_m1 + 1) * count > IN_DEPTH ||
        4 * (width_m1 + 1) * (height_m1 + 1) * count > OUT_DEPTH)
      fatal_case("bench-built case too large");
    for (int s = 0; s < count; s++) begin
      int above_nz [1024];
      int above_lp [1024];
      surf_width_m1[s]  = width_m1;
      surf_height_m1[s] = height_m1;
      surf_in_first[s]  = in_line;
      surf_in_count[s]  = 2 * (width_m1 + 1) * (height_m1 + 1);
      surf_out_first[s] = out_line;
      surf_out_count[s] = 4 * (width_m1 + 1) * (height_m1 + 1);
      for (int row = 0; row <= height_m1; row++) begin
        logic [127:0] samples [1024];
        logic [63:0]  words [1024];
        for (int column = 0; column < columns; column++) begin
          int pred;
          int block_nz;
          int block_lp;
          pred = (row == 0 || above_lp[column] == 15) ? 4 : above_nz[column];
          words[column] = sparse_word(pred, nz);
          decode_block(words[column], pred, samples[column], block_nz, block_lp);
          above_nz[column] = block_nz;
          above_lp[column] = block_lp;
        end

        // Two beats a tile, then four lines of the tile row
        for (int tile = 0; tile <= width_m1; tile++) begin
          for (int half = 0; half < 2; half++) begin
            in_mem[in_line] = {2'b00, row == 0 && tile == 0 && half == 0, tile == width_m1 && half == 1,
                               words[4 * tile + 2 * half + 1], words[4 * tile + 2 * half]};
            in_line++;
          end
        end
        for (int y = 0; y < 4; y++) begin
          for (int tile = 0; tile <= width_m1; tile++) begin
            logic [127:0] data;
            for (int j = 0; j < 4; j++) data[32 * j +: 32] = samples[4 * tile + j][32 * y +: 32];
            out_mem[out_line] = {2'b00, row == 0 && y == 0 && tile == 0, tile == width_m1, data};
            out_line++;
          end
        end
      end
    end
    case_in_total = in_line;
  endtask

  // ==========================================================================
  // Beats and queues
  // ==========================================================================

  typedef struct packed {
    logic [129:0] word;
    logic         opens;
    logic         closes;
    logic         row_end;
    logic         sync_write;
    int           row_id;
    int           surface_id;
  } in_beat_t;

  typedef struct packed {
    logic [129:0] word;
    logic         row_first;
    logic         surface_last;
    logic         measure;
    int           row_id;
    int           surface_id;
    int           index;
  } out_beat_t;

  in_beat_t  in_queue  [$];
  out_beat_t exp_queue [$];

  int surface_serial = 0;
  int row_serial     = 0;
  int out_serial     = 0;

  function automatic in_beat_t make_in_beat(int line);
    in_beat_t beat;
    beat            = '0;
    beat.word       = in_mem[line][129:0];
    beat.row_id     = -1;
    beat.surface_id = -1;
    return beat;
  endfunction

  // Queue input beats [first, last) of surface s, tagged by count when the
  // surface is clean
  function automatic void queue_input(int s, int first, int last, int row_base);
    int per_row;
    per_row = 2 * (surf_width_m1[s] + 1);
    for (int line = first; line < last; line++) begin
      in_beat_t beat;
      int       offset;
      beat   = make_in_beat(line);
      offset = line - surf_in_first[s];
      beat.surface_id = surface_serial;
      if (surface_is_clean(s) && offset >= 0) begin
        beat.opens   = (offset == 0);
        beat.closes  = (offset == surf_in_count[s] - 1);
        beat.row_end = (offset % per_row) == per_row - 1;
        beat.row_id  = row_base + offset / per_row;
      end else begin
        beat.opens   = beat.word[129] && line == surf_in_first[s];
      end
      in_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_output(int s, int first_row, int last_row, int row_base, bit measure);
    int per_row;
    per_row = 4 * (surf_width_m1[s] + 1);
    for (int k = first_row * per_row; k < last_row * per_row; k++) begin
      out_beat_t beat;
      beat              = '0;
      beat.word         = out_mem[surf_out_first[s] + k][129:0];
      beat.row_first    = (k % per_row) == 0;
      beat.surface_last = (k == surf_out_count[s] - 1);
      beat.measure      = measure;
      beat.row_id       = row_base + k / per_row;
      beat.surface_id   = surface_serial;
      beat.index        = out_serial++;
      exp_queue.push_back(beat);
    end
  endfunction

  // Whole surface s, with any beats between the previous surface and this one
  function automatic void queue_surface(int s, int lead_from);
    int rows;
    rows = surf_height_m1[s] + 1;
    if (lead_from < surf_in_first[s]) queue_input(s, lead_from, surf_in_first[s], row_serial);
    queue_output(s, 0, rows, row_serial, 1'b0);
    queue_input(s, surf_in_first[s], surf_in_first[s] + surf_in_count[s], row_serial);
    row_serial += rows;
    surface_serial++;
  endfunction

  // ==========================================================================
  // AXI4-Stream master (fetch DMA)
  // ==========================================================================

  in_beat_t axis_current;
  bit       axis_taken     = 1'b0;
  bit       axis_reset_req = 1'b0;
  bit       axis_hold      = 1'b0;
  int       in_gap         = 0;

  task automatic drive_axis();
    if (axis_reset_req) begin
      s_axis_tvalid  = 1'b0;
      axis_taken     = 1'b0;
      axis_reset_req = 1'b0;
      in_queue.delete();
    end
    if (axis_taken) begin
      s_axis_tvalid = 1'b0;
      axis_taken    = 1'b0;
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = {random_next(), random_next(), random_next(), random_next()};
      s_axis_tlast = random_next() % 2 == 0;
      s_axis_tuser = random_next() % 2 == 0;
      if (in_queue.size() > 0 && !axis_hold) begin
        bit offer;
        if (in_queue[0].sync_write)
          offer = s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready && s_axis_tready;
        else
          offer = random_below(100) >= in_gap;
        if (offer) begin
          axis_current  = in_queue.pop_front();
          s_axis_tdata  = axis_current.word[127:0];
          s_axis_tlast  = axis_current.word[128];
          s_axis_tuser  = axis_current.word[129];
          s_axis_tvalid = 1'b1;
        end else if (!in_queue[0].sync_write) begin
          count_hit(CK_IN_GAP);
        end
      end
    end
    if (s_axis_tvalid && s_axis_tready) axis_taken = 1'b1;
  endtask

  // ==========================================================================
  // Raster sink (display engine)
  // ==========================================================================

  int out_gap  = 0;
  bit pix_hold = 1'b1;

  task automatic drive_pix();
    pix_ready = !pix_hold && random_below(100) >= out_gap;
  endtask

  // ==========================================================================
  // AXI4-Lite master (fabric)
  // ==========================================================================

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          skew;
    int          tag;
  } axil_req_t;

  axil_req_t wr_wait   [$];
  axil_req_t wr_flight [$];
  axil_req_t rd_wait   [$];
  axil_req_t rd_flight [$];
  axil_req_t wr_current;
  axil_req_t rd_current;

  int          wr_tag_next    = 0;
  int          rd_tag_next    = 0;
  bit          wr_done  [int];
  bit          rd_done  [int];
  bit          wr_lost  [int];
  bit          rd_lost  [int];
  longint      wr_accept_h [int];
  longint      rd_accept_h [int];
  longint      wr_accept_c [int];
  longint      rd_accept_c [int];
  longint      rd_resp_h   [int];
  logic [31:0] rd_value    [int];

  bit axil_overlap   = 1'b0;
  bit axil_reset_req = 1'b0;
  bit b_hold         = 1'b0;
  bit r_hold         = 1'b0;
  int b_gap          = 0;
  int r_gap          = 0;
  bit aw_taken       = 1'b0;
  bit ar_taken       = 1'b0;
  int w_skew_left    = 0;

  function automatic int axil_write_start(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                          int skew = 0);
    axil_req_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.skew = skew;
    request.tag  = wr_tag_next++;
    wr_wait.push_back(request);
    return request.tag;
  endfunction

  function automatic int axil_read_start(logic [11:0] addr);
    axil_req_t request;
    request      = '0;
    request.addr = addr;
    request.tag  = rd_tag_next++;
    rd_wait.push_back(request);
    return request.tag;
  endfunction

  task automatic axil_write_wait(int tag);
    int waited = 0;
    while (!wr_done.exists(tag) && !wr_lost.exists(tag)) begin
      tick(1);
      if (++waited > 2000) begin
        report($sformatf("time-out on AXI4-Lite write %0d", tag));
        finish_run();
      end
    end
  endtask

  task automatic axil_read_wait(int tag, output logic [31:0] value);
    int waited = 0;
    while (!rd_done.exists(tag) && !rd_lost.exists(tag)) begin
      tick(1);
      if (++waited > 2000) begin
        report($sformatf("time-out on AXI4-Lite read %0d", tag));
        finish_run();
      end
    end
    value = rd_done.exists(tag) ? rd_value[tag] : 32'hDEAD_DEAD;
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axil_write_wait(axil_write_start(addr, data, strb));
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] value);
    axil_read_wait(axil_read_start(addr), value);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    axil_read(addr, value);
    if (!check(CK_REG, value == expected))
      report($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic drive_axil();
    longint coming;
    coming = h_index + 1;
    if (axil_reset_req) begin
      foreach (wr_wait[i])   wr_lost[wr_wait[i].tag]   = 1'b1;
      foreach (wr_flight[i]) wr_lost[wr_flight[i].tag] = 1'b1;
      foreach (rd_wait[i])   rd_lost[rd_wait[i].tag]   = 1'b1;
      foreach (rd_flight[i]) rd_lost[rd_flight[i].tag] = 1'b1;
      if (s_axil_awvalid || s_axil_wvalid) wr_lost[wr_current.tag] = 1'b1;
      if (s_axil_arvalid) rd_lost[rd_current.tag] = 1'b1;
      wr_wait.delete();
      wr_flight.delete();
      rd_wait.delete();
      rd_flight.delete();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready  = 1'b0;
      s_axil_rready  = 1'b0;
      aw_taken       = 1'b0;
      ar_taken       = 1'b0;
      axil_reset_req = 1'b0;
      return;
    end

    // Write address and data
    if (aw_taken) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      aw_taken       = 1'b0;
    end
    if (!s_axil_awvalid && !s_axil_wvalid && wr_wait.size() > 0 && (wr_flight.size() == 0 || axil_overlap)) begin
      wr_current    = wr_wait.pop_front();
      s_axil_awaddr = wr_current.addr;
      s_axil_wdata  = wr_current.data;
      s_axil_wstrb  = wr_current.strb;
      w_skew_left    = (wr_current.skew < 0) ? -wr_current.skew : wr_current.skew;
      s_axil_awvalid = wr_current.skew >= 0;
      s_axil_wvalid  = wr_current.skew <= 0;
    end else if (s_axil_awvalid != s_axil_wvalid) begin
      if (w_skew_left > 0) w_skew_left--;
      if (w_skew_left == 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
      end
    end
    if (s_axil_awvalid && s_axil_wvalid) begin
      if (wr_flight.size() > 0) begin
        if (!check(CK_AXIL_ONE, !(s_axil_awready && s_axil_wready)))
          report("a write address was accepted before the previous write response was taken");
      end
      if (s_axil_awready && s_axil_wready) begin
        wr_accept_h[wr_current.tag] = coming;
        wr_accept_c[wr_current.tag] = cycle + 1;
        wr_flight.push_back(wr_current);
        aw_taken = 1'b1;
      end
    end

    // Write response
    // No response is taken before reset has acted at bring-up
    s_axil_bready = monitors_on && !b_hold && random_below(100) >= b_gap;
    if (s_axil_bvalid && s_axil_bready) begin
      if (wr_flight.size() == 0) begin
        report("write response without an accepted write");
      end else begin
        axil_req_t done;
        done = wr_flight.pop_front();
        wr_done[done.tag] = 1'b1;
      end
    end

    // Read address
    if (ar_taken) begin
      s_axil_arvalid = 1'b0;
      ar_taken       = 1'b0;
    end
    if (!s_axil_arvalid && rd_wait.size() > 0 && (rd_flight.size() == 0 || axil_overlap)) begin
      rd_current     = rd_wait.pop_front();
      s_axil_araddr  = rd_current.addr;
      s_axil_arvalid = 1'b1;
    end
    if (s_axil_arvalid) begin
      if (rd_flight.size() > 0) begin
        if (!check(CK_AXIL_ONE, !s_axil_arready))
          report("a read address was accepted before the previous read response was taken");
      end
      if (s_axil_arready) begin
        rd_accept_h[rd_current.tag] = coming;
        rd_accept_c[rd_current.tag] = cycle + 1;
        rd_flight.push_back(rd_current);
        ar_taken = 1'b1;
      end
    end

    // Read data
    s_axil_rready = monitors_on && !r_hold && random_below(100) >= r_gap;
    if (s_axil_rvalid && s_axil_rready) begin
      if (rd_flight.size() == 0) begin
        report("read data without an accepted read");
      end else begin
        axil_req_t done;
        done = rd_flight.pop_front();
        rd_value[done.tag]  = s_axil_rdata;
        rd_resp_h[done.tag] = coming;
        rd_done[done.tag]   = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Inputs change on the falling clk edge before the domain edge that samples them
  always @(negedge clk) begin : drivers
    if (drivers_on) begin
      if (coming_h()) begin
        drive_axil();
        drive_axis();
      end
      if (coming_q()) drive_pix();
    end
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  int       in_accepted       = 0;
  int       opens_accepted    = 0;
  int       surfaces_done     = 0;
  int       beats_taken       = 0;
  bit       surface_open      = 1'b0;
  int       surfaces_begun    = 0;
  longint   first_out_q       = -1;
  longint   last_out_q        = -1;
  int       out_bubbles       = 0;
  int       worst_latency     = -1;
  int       rows_measured     = 0;
  int       presented_index   = -1;
  int       row_accept_q [int];
  longint   last_accept_c     = -1;
  bit       record_accepts    = 1'b0;
  longint   accept_cycles [$];

  bit       q_stalled         = 1'b0;
  logic [129:0] q_stalled_word;
  bit       b_stalled         = 1'b0;
  bit       r_stalled         = 1'b0;
  logic [31:0] r_stalled_data;

  // Output run after a stall
  bit       run_watch         = 1'b0;
  int       run_until         = 0;

  // Status history by clk_h edge
  bit       open_history [HISTORY];
  bit       busy_history [HISTORY];
  int       done_history [HISTORY];

  // Output change check against the divider phase
  bit       prev_sampled      = 1'b0;
  logic [130:0] prev_pix;
  logic [41:0]  prev_h;
  int       epoch_pix [int];
  int       epoch_h   [int];

  // Control windows
  int       enable_on_tag     = -1;
  bit       enable_off        = 1'b0;
  int       stop_tag          = -1;
  int       resume_tag        = -1;
  bit       stop_active       = 1'b0;

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // For each reset pin D: edges of D since the pin fell (E1, E2, ...), edges
  // of every domain X since D reached E4, and since the pin rose.
  bit  window_on   [3];
  bit  window_rel  [3];
  int  own_edges   [3];
  bit  e4_reached  [3];
  int  cross_edges [3][3];
  int  rel_edges   [3][3];
  bit  axis_window_started = 1'b0;
  bit  abort_pending       = 1'b0;
  longint back_watch_c     = -1;
  longint last_axis_fall_c = -1;
  longint last_pix_fall_c  = -1;
  longint fall_c           = 0;
  bit  reach_armed         = 1'b0;
  int  reach_samples       = 0;

  function automatic void window_start(int domain);
    window_on[domain]  = 1'b1;
    window_rel[domain] = 1'b0;
    own_edges[domain]  = 0;
    e4_reached[domain] = 1'b0;
    for (int x = 0; x < 3; x++) begin
      cross_edges[domain][x] = 0;
      rel_edges[domain][x]   = 0;
    end
  endfunction

  function automatic void window_release(int domain);
    window_rel[domain] = 1'b1;
  endfunction

  function automatic bit any_window();
    return window_on[0] || window_on[1] || window_on[2];
  endfunction

  // Is edge of domain x forbidden for transfers by the reset of domain d?
  function automatic bit forbidden(int d, int x);
    if (!window_on[d]) return 1'b0;
    if (window_rel[d]) return rel_edges[d][x] + 1 <= 2;
    if (x == d) return own_edges[d] + 1 >= 4;
    return e4_reached[d] && cross_edges[d][x] + 1 >= 4;
  endfunction

  function automatic void window_advance(bit [2:0] edges);
    for (int d = 0; d < 3; d++) begin
      if (window_on[d]) begin
        if (window_rel[d]) begin
          bit done;
          done = 1'b1;
          for (int x = 0; x < 3; x++) begin
            if (edges[x]) rel_edges[d][x]++;
            if (rel_edges[d][x] < 3) done = 1'b0;
          end
          if (done) window_on[d] = 1'b0;
        end else begin
          for (int x = 0; x < 3; x++)
            if (edges[x] && e4_reached[d] && x != d) cross_edges[d][x]++;
          if (edges[d]) begin
            own_edges[d]++;
            if (own_edges[d] == 4) e4_reached[d] = 1'b1;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Outputs of the clk_q and clk_h domains
  function automatic logic [130:0] pins_q();
    return {pix_valid, pix_sof, pix_eol, pix_data};
  endfunction

  function automatic logic [41:0] pins_h();
    return {s_axis_tready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
            s_axil_rvalid, s_axil_rdata, s_axil_rresp};
  endfunction

  // Samples every pin just before each rising clk edge, so it sees exactly the
  // values that edge samples.
  always @(negedge clk) begin : monitor
    #(sample_delay);
    sample_edge();
  end

  function automatic void accept_beat();
    in_beat_t beat;
    beat = axis_current;
    in_accepted++;
    last_accept_c = cycle + 1;
    if (record_accepts) accept_cycles.push_back(cycle + 1);
    if (beat.opens) begin
      opens_accepted++;
      surface_open = 1'b1;
      surfaces_begun++;
    end
    if (beat.closes) surface_open = 1'b0;
    if (beat.row_end && beat.row_id >= 0)
      row_accept_q[beat.row_id] = int'(coming_q() ? q_index + 1 : q_index);
    if (back_watch_c >= 0) begin
      if (!check(CK_RST_BACK, cycle + 1 - back_watch_c <= 4 * 8))
        report($sformatf("first beat accepted %0d clk cycles after the last reset pin rose, over 8 clk_q cycles",
                         cycle + 1 - back_watch_c));
      back_watch_c = -1;
    end
  endfunction

  function automatic void take_beat();
    logic [129:0] got;
    got = {pix_sof, pix_eol, pix_data};
    beats_taken++;
    if (first_out_q < 0) first_out_q = q_index + 1;
    last_out_q = q_index + 1;
    if (exp_queue.size() == 0) begin
      void'(check(CK_OUT_BEAT, 1'b0));
      report($sformatf("output beat with none expected: sof=%0d eol=%0d data=%032h", pix_sof, pix_eol, pix_data));
    end else begin
      out_beat_t expected;
      expected = exp_queue.pop_front();
      if (!check(CK_OUT_BEAT, got == expected.word))
        report($sformatf("output beat %0d (surface %0d, row %0d): got sof=%0d eol=%0d %032h, expected sof=%0d eol=%0d %032h",
                         expected.index, expected.surface_id, expected.row_id, got[129], got[128], got[127:0],
                         expected.word[129], expected.word[128], expected.word[127:0]));
      if (expected.surface_last) surfaces_done++;
    end
  endfunction

  function automatic void sample_q(bit forbid);
    // No empty cycle while beats that are already in the row buffer are due
    if (run_watch && exp_queue.size() > run_until) begin
      if (!check(CK_OUT_RUN, pix_valid))
        report($sformatf("empty output cycle after a stall, %0d beats before the end of the buffered tile row",
                         exp_queue.size() - run_until));
    end

    // A stalled beat stays presented unchanged
    if (q_stalled && !any_window()) begin
      if (!check(CK_OUT_HOLD, pix_valid && {pix_sof, pix_eol, pix_data} == q_stalled_word))
        report("a stalled output beat was changed or withdrawn");
    end

    // Row latency, counted from the clk_q edge that presents the row's first beat
    if (pix_valid && exp_queue.size() > 0 && exp_queue[0].row_first && exp_queue[0].index != presented_index) begin
      presented_index = exp_queue[0].index;
      if (exp_queue[0].measure && row_accept_q.exists(exp_queue[0].row_id)) begin
        int latency;
        latency = int'(q_index) - row_accept_q[exp_queue[0].row_id];
        rows_measured++;
        if (latency > worst_latency) worst_latency = latency;
        if (!check(CK_LATENCY, latency <= LATENCY_LIMIT))
          report($sformatf("row %0d latency %0d clk_q cycles, over %0d", exp_queue[0].row_id, latency, LATENCY_LIMIT));
      end
    end

    if (forbid) begin
      if (pix_ready) count_hit(CK_RST_PIX);
      if (pix_valid && pix_ready) begin
        void'(check(CK_RST_PIX, 1'b0));
        report("an output beat was taken while a domain was in reset");
      end
      if (abort_pending) begin
        exp_queue.delete();
        abort_pending = 1'b0;
      end
    end else if (pix_valid && pix_ready) begin
      take_beat();
      if (any_window()) last_pix_fall_c = cycle + 1 - fall_c;
    end

    if (first_out_q >= 0 && exp_queue.size() > 0 && !pix_valid) out_bubbles++;
    q_stalled      = pix_valid && !pix_ready;
    q_stalled_word = {pix_sof, pix_eol, pix_data};
  endfunction

  function automatic void sample_h(bit forbid_axis, bit forbid_axil);
    longint coming;
    int     slot;
    coming = h_index + 1;

    // Coded input
    if (forbid_axis) begin
      axis_window_started = 1'b1;
      if (s_axis_tvalid) begin
        if (!check(CK_RST_AXIS, !s_axis_tready))
          report("an input beat was accepted while a domain was in reset");
      end
    end else if (s_axis_tvalid && s_axis_tready) begin
      accept_beat();
      if (any_window()) last_axis_fall_c = cycle + 1 - fall_c;
    end
    if (s_axis_tvalid && !s_axis_tready) count_hit(CK_IN_STALL);

    // Enable
    if (enable_off) begin
      if (enable_on_tag >= 0 && wr_accept_h.exists(enable_on_tag) && wr_accept_h[enable_on_tag] < coming) begin
        enable_off = 1'b0;
      end else if (!check(CK_ENABLE_OFF, !s_axis_tready)) begin
        report("s_axis_tready is 1 while CTRL.ENABLE is 0");
      end
    end
    if (stop_active && stop_tag >= 0 && wr_accept_h.exists(stop_tag) && coming >= wr_accept_h[stop_tag] + 3) begin
      if (resume_tag >= 0 && wr_accept_h.exists(resume_tag) && wr_accept_h[resume_tag] < coming) begin
        stop_active = 1'b0;
      end else if (s_axis_tvalid) begin
        if (!check(CK_ENABLE_STOP, !s_axis_tready))
          report("an input beat was accepted after CTRL.ENABLE was cleared");
      end
    end

    // Control port in reset
    if (forbid_axil) begin
      if (!check(CK_RST_AXIL, !(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)))
        report("a control port ready or valid is 1 while rst_h_n holds its logic in reset");
    end

    // Control port protocol
    if (!window_on[DOM_H]) begin
      if (s_axil_awready || s_axil_wready) begin
        if (!check(CK_AXIL_PAIR, s_axil_awready && s_axil_wready && s_axil_awvalid && s_axil_wvalid))
          report($sformatf("awready=%0d wready=%0d with awvalid=%0d wvalid=%0d", s_axil_awready, s_axil_wready,
                           s_axil_awvalid, s_axil_wvalid));
      end
      if (s_axil_arready) begin
        if (!check(CK_AXIL_PAIR, s_axil_arvalid)) report("arready=1 with arvalid=0");
      end
      if (b_stalled) begin
        if (!check(CK_AXIL_HOLD, s_axil_bvalid)) report("bvalid fell before bready");
      end
      if (r_stalled) begin
        if (!check(CK_AXIL_HOLD, s_axil_rvalid && s_axil_rdata == r_stalled_data))
          report("rvalid fell or rdata changed before rready");
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (!check(CK_AXIL_RESP, s_axil_bresp == 2'b00)) report($sformatf("bresp=%0d", s_axil_bresp));
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (!check(CK_AXIL_RESP, s_axil_rresp == 2'b00)) report($sformatf("rresp=%0d", s_axil_rresp));
      end
    end
    b_stalled      = s_axil_bvalid && !s_axil_bready && !window_on[DOM_H];
    r_stalled      = s_axil_rvalid && !s_axil_rready && !window_on[DOM_H];
    r_stalled_data = s_axil_rdata;

    // Status history
    slot = int'(coming % HISTORY);
    open_history[slot] = surface_open;
    busy_history[slot] = surfaces_begun > surfaces_done || surface_open;
    done_history[slot] = surfaces_done;
  endfunction

  // s_axis_tready before E1 to E4 of a reset of rst_n alone, input idle
  function automatic void sample_reach();
    if (!window_on[DOM_CLK] || window_rel[DOM_CLK] || own_edges[DOM_CLK] >= 4 || s_axis_tvalid) begin
      reach_armed = 1'b0;
    end else begin
      reach_samples++;
      if (!check(CK_RST_REACH, s_axis_tready))
        report($sformatf("s_axis_tready fell before clk edge E%0d of a reset of rst_n alone", own_edges[DOM_CLK] + 1));
    end
  endfunction

  function automatic void sample_edge();
    bit       edge_h;
    bit       edge_q;
    bit       forbid_axis;
    bit       forbid_pix;
    bit       forbid_axil;
    logic [130:0] pix_now;
    logic [41:0]  h_now;

    edge_h = coming_h();
    edge_q = coming_q();
    pix_now = pins_q();
    h_now   = pins_h();

    if (monitors_on) begin
      // Pins change only on a rising edge of their own domain's clock, and the
      // only edge since the previous sample is the one last_rise_* describe
      if (prev_sampled && aligned) begin
        if (pix_now != prev_pix) begin
          epoch_pix[align_epoch]++;
          if (!check(CK_PIX_EDGE, last_rise_q))
            report($sformatf("pix outputs changed after a clk edge of phase %0d, not a clk_q edge", phase));
        end
        if (h_now != prev_h) begin
          epoch_h[align_epoch]++;
          if (!check(CK_H_EDGE, last_rise_h))
            report($sformatf("s_axis_tready or s_axil outputs changed after a clk edge of phase %0d, not a clk_h edge", phase));
        end
      end

      forbid_axis = edge_h && (forbidden(DOM_CLK, DOM_H) || forbidden(DOM_H, DOM_H) || forbidden(DOM_Q, DOM_H));
      forbid_axil = edge_h && forbidden(DOM_H, DOM_H);
      forbid_pix  = edge_q && (forbidden(DOM_CLK, DOM_Q) || forbidden(DOM_H, DOM_Q) || forbidden(DOM_Q, DOM_Q));

      if (edge_q) sample_q(forbid_pix);
      if (edge_h) sample_h(forbid_axis, forbid_axil);
      if (reach_armed) sample_reach();
      window_advance({edge_q, edge_h, 1'b1});
    end

    prev_pix     = pix_now;
    prev_h       = h_now;
    prev_sampled = monitors_on;
  endfunction

  // Raster transfers, reset windows included
  int     port_takes  = 0;
  longint port_take_c = -1;
  longint port_take_q = -1;

  always @(negedge clk) begin : port_tally
    #(sample_delay);
    if (coming_q() && pix_valid && pix_ready) begin
      port_takes++;
      port_take_c = cycle + 1;
      port_take_q = q_index + 1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    longint limit_us;
    if ($value$plusargs("watchdog_us=%d", limit_us)) watchdog_ns = limit_us * 1000;
    #1;
    #(watchdog_ns * 1.0);
    report($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Run end
  // ==========================================================================

  // Any process ends the run here; it stops where it is while the finisher
  // prints the verdict.
  event never_event;

  task automatic finish_run();
    finish_requested = 1'b1;
    @(never_event);
  endtask

  initial begin : finisher
    string line;
    int    fail_total;
    wait (finish_requested);
    fail_total = 0;
    for (int i = 0; i < CK_COUNT; i++) begin
      fail_total += failures[i];
      if (required[i] && triggers[i] == 0) begin
        errors++;
        $display("ERROR test=%s: check %s never triggered", test_name, check_name(check_t'(i)));
      end
    end
    line = $sformatf("COUNTS test=%s", test_name);
    for (int i = 0; i < CK_COUNT; i++)
      if (triggers[i] > 0 || required[i])
        line = {line, $sformatf(" %s=%0d/%0d%s", check_name(check_t'(i)), triggers[i], failures[i],
                                required[i] ? "*" : "")};
    $display("%s", line);
    $display("FIGURE cycles %0d", q_index);
    if (errors == 0 && fail_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s: %0d errors, %0d failed checks", test_name, errors, fail_total);
    $finish;
  end

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================

  task automatic bring_up();
    rst_n   = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    tick(2 + random_below(6));

    // Divider alignment before the resets are released
    div_align = 1'b1;
    tick(1);
    div_align = 1'b0;
    drivers_on = 1'b1;
    tick(RESET_CYCLES);
    rst_n   = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    tick(4 * 10);
    monitors_on = 1'b1;
    pix_hold    = 1'b0;
  endtask

  task automatic set_size(int s);
    axil_write(REG_WIDTH, surf_width_m1[s]);
    axil_write(REG_HEIGHT, surf_height_m1[s]);
  endtask

  task automatic enable_input();
    int tag;
    tag = axil_write_start(REG_CTRL, 32'd1);
    enable_on_tag = tag;
    axil_write_wait(tag);
  endtask

  task automatic wait_opens(int count, int limit);
    int waited = 0;
    while (opens_accepted < count) begin
      tick(1);
      if (++waited > limit) begin
        report($sformatf("time-out waiting for surface start %0d to be accepted", count));
        finish_run();
      end
    end
  endtask

  // Wait until every queued beat has gone in and every expected beat came out
  task automatic wait_drain(int limit, bit vary_gaps = 1'b0, bit read_status = 1'b0);
    int waited = 0;
    int next_change = 0;
    int status_tag = -1;
    int surfaces_tag = -1;
    while (in_queue.size() > 0 || s_axis_tvalid || exp_queue.size() > 0) begin
      tick(1);
      if (++waited > limit) begin
        report($sformatf("time-out: %0d input beats and %0d output beats outstanding", in_queue.size(),
                         exp_queue.size()));
        finish_run();
      end
      if (vary_gaps && waited >= next_change) begin
        in_gap      = (random_below(4) == 0) ? 0 : random_below(90);
        out_gap     = (random_below(5) == 0) ? 100 : random_below(80);
        next_change = waited + 50 + random_below(400);
      end
      if (read_status) begin
        if (status_tag < 0) status_tag = axil_read_start(REG_STATUS);
        if (surfaces_tag < 0) surfaces_tag = axil_read_start(REG_SURFACES);
        if (rd_done.exists(status_tag)) begin
          judge_status(status_tag);
          status_tag = -1;
        end
        if (rd_done.exists(surfaces_tag)) begin
          judge_surfaces(surfaces_tag);
          surfaces_tag = -1;
        end
      end
    end
    if (vary_gaps) begin
      in_gap  = 0;
      out_gap = 0;
    end
    while (read_status && (status_tag >= 0 || surfaces_tag >= 0)) begin
      tick(1);
      if (status_tag >= 0 && rd_done.exists(status_tag)) begin
        judge_status(status_tag);
        status_tag = -1;
      end
      if (surfaces_tag >= 0 && rd_done.exists(surfaces_tag)) begin
        judge_surfaces(surfaces_tag);
        surfaces_tag = -1;
      end
    end
  endtask

  // A STATUS bit is judged only when the bench's own view held steady from
  // 16 clk_h cycles before the read was accepted until its data was taken.
  function automatic void judge_status(int tag);
    longint      from;
    longint      to;
    logic [31:0] value;
    bit all_open, no_open, all_busy, no_busy;
    value = rd_value[tag];
    from  = rd_accept_h[tag] - 16;
    to    = rd_resp_h[tag];
    if (!check(CK_REG, value[31:2] == 0)) report($sformatf("STATUS reads 0x%08h, unlisted bits set", value));
    if (from < 1 || to - from >= HISTORY - 8) return;
    all_open = 1'b1;
    no_open  = 1'b1;
    all_busy = 1'b1;
    no_busy  = 1'b1;
    for (longint h = from; h <= to; h++) begin
      if (open_history[int'(h % HISTORY)]) no_open = 1'b0; else all_open = 1'b0;
      if (busy_history[int'(h % HISTORY)]) no_busy = 1'b0; else all_busy = 1'b0;
    end
    if (all_open || no_open) begin
      if (!check(CK_STATUS, value[0] == all_open))
        report($sformatf("STATUS.IN_OPEN reads %0d, expected %0d", value[0], all_open));
    end
    if (all_busy || no_busy) begin
      if (!check(CK_STATUS, value[1] == all_busy))
        report($sformatf("STATUS.BUSY reads %0d, expected %0d", value[1], all_busy));
    end
  endfunction

  // SURFACES counts surfaces whose last beat was taken before the read was
  // accepted, allowing 40 clk_h cycles for the count to cross.
  function automatic void judge_surfaces(int tag);
    longint      accepted;
    logic [31:0] value;
    int          high;
    int          low;
    value    = rd_value[tag];
    accepted = rd_accept_h[tag];
    if (accepted < 48) return;
    high = done_history[int'((accepted - 1) % HISTORY)];
    low  = done_history[int'((accepted - 40) % HISTORY)];
    if (!check(CK_SURFACES, value[31:16] == 0 && int'(value[15:0]) <= high && int'(value[15:0]) >= low))
      report($sformatf("SURFACES reads %0d, expected %0d to %0d", value, low, high));
  endfunction

  task automatic expect_idle_registers(int surfaces_expected, int error_expected);
    logic [31:0] value;
    tick(80);
    axil_read(REG_ERROR, value);
    if (!check(CK_ERROR, value == error_expected))
      report($sformatf("ERROR reads 0x%0h, expected 0x%0h", value, error_expected));
    axil_read(REG_SURFACES, value);
    if (!check(CK_SURFACES, value == surfaces_expected))
      report($sformatf("SURFACES reads %0d, expected %0d", value, surfaces_expected));
    axil_read(REG_STATUS, value);
    if (!check(CK_STATUS, value == 32'd0))
      report($sformatf("STATUS reads 0x%0h when idle, expected 0", value));
  endtask

  // Stream every surface of the loaded case, programming the next size once
  // the previous surface has started
  task automatic stream_case(int limit, bit vary_gaps = 1'b0);
    int lead_from;
    int base_opens;
    lead_from  = 0;
    base_opens = opens_accepted;
    for (int s = 0; s < case_surfaces; s++) begin
      if (s > 0) wait_opens(base_opens + s, limit);
      set_size(s);
      queue_surface(s, lead_from);
      lead_from = surf_in_first[s] + surf_in_count[s];
    end
    for (int line = lead_from; line < case_in_total; line++) in_queue.push_back(make_in_beat(line));
    wait_drain(limit, vary_gaps);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    longint span;
    int     figure;
    require(CK_OUT_BEAT);
    require(CK_PIX_EDGE);
    require(CK_H_EDGE);
    require(CK_THROUGHPUT);
    require(CK_ERROR);
    load_case("workload");
    bring_up();
    set_size(0);
    enable_input();
    queue_surface(0, 0);
    wait_drain(60000);
    span   = last_out_q - first_out_q + 1;
    figure = int'((longint'(beats_taken) * 16 * 1000) / span);
    $display("FIGURE output_samples_per_kcycle %0d", figure);
    $display("INFO workload: %0d beats in %0d clk_q cycles, %0d empty cycles", beats_taken, span, out_bubbles);
    if (!check(CK_THROUGHPUT, figure >= THROUGHPUT_GOAL))
      report($sformatf("output rate %0d samples per 1,000 clk_q cycles, below %0d", figure, THROUGHPUT_GOAL));
    expect_idle_registers(1, case_error);
  endtask

  // Each tile row goes in alone once the rows before it have drained, so a
  // bank is always free.
  task automatic latency_rows(int s);
    int rows;
    int per_row;
    int base;
    rows    = surf_height_m1[s] + 1;
    per_row = 2 * (surf_width_m1[s] + 1);
    base    = row_serial;
    set_size(s);
    for (int r = 0; r < rows; r++) begin
      queue_output(s, r, r + 1, base, 1'b1);
      queue_input(s, surf_in_first[s] + r * per_row, surf_in_first[s] + (r + 1) * per_row, base);
      wait_drain(20000);
      tick(8);
    end
    row_serial += rows;
    surface_serial++;
  endtask

  task automatic test_latency();
    int rows_expected;
    require(CK_OUT_BEAT);
    require(CK_LATENCY);
    bring_up();
    enable_input();
    load_case("narrow");
    rows_expected = 0;
    for (int s = 0; s < case_surfaces; s++) begin
      latency_rows(s);
      rows_expected += surf_height_m1[s] + 1;
    end
    load_case("wide");
    latency_rows(0);
    rows_expected += surf_height_m1[0] + 1;
    $display("FIGURE row_latency_qcycles %0d", worst_latency);
    $display("INFO latency: %0d rows measured of %0d, worst %0d clk_q cycles", rows_measured, rows_expected,
             worst_latency);
    if (!check(CK_LATENCY, rows_measured == rows_expected))
      report($sformatf("only %0d of %0d rows measured", rows_measured, rows_expected));
    expect_idle_registers(surface_serial, 0);
  endtask

  // The display engine stalls with the last one to three beats of a tile row
  // still to take, while the next tile row goes in. Once it takes a beat on
  // every clk_q edge again, the rest of that row and all of the next, which
  // is in the row buffer by then, must follow without an empty cycle. Each
  // stalled row ends with the readout idle, so the tile rows are fed in
  // pairs: one to stall on, then one that follows it straight away.
  task automatic stall_rows(int s);
    int rows;
    int in_row;
    int out_row;
    int base;
    int waited;
    rows    = surf_height_m1[s] + 1;
    in_row  = 2 * (surf_width_m1[s] + 1);
    out_row = 4 * (surf_width_m1[s] + 1);
    base    = row_serial;
    set_size(s);
    queue_output(s, 0, rows, base, 1'b0);
    queue_input(s, surf_in_first[s], surf_in_first[s] + in_row, base);
    for (int r = 0; r + 1 < rows + runtime_zero; r += 2) begin
      int left;
      left   = 1 + (r / 2) % 3;
      waited = 0;
      while (exp_queue.size() > left + (rows - 1 - r) * out_row) begin
        tick(1);
        if (++waited > 20000) begin
          report($sformatf("time-out waiting for the end of tile row %0d", r));
          finish_run();
        end
      end
      pix_hold = 1'b1;
      queue_input(s, surf_in_first[s] + (r + 1) * in_row, surf_in_first[s] + (r + 2) * in_row, base);
      while (in_queue.size() > 0 || s_axis_tvalid) tick(1);
      tick(4 * 4 * LATENCY_LIMIT);
      run_until = exp_queue.size() - left - out_row;
      run_watch = 1'b1;
      pix_hold  = 1'b0;
      while (exp_queue.size() > run_until) tick(1);
      run_watch = 1'b0;
      if (r + 2 < rows)
        queue_input(s, surf_in_first[s] + (r + 2) * in_row, surf_in_first[s] + (r + 3) * in_row, base);
    end
    wait_drain(20000);
    row_serial += rows;
    surface_serial++;
  endtask

  task automatic test_gaps();
    int expected_surfaces;
    require(CK_OUT_BEAT);
    require(CK_OUT_HOLD);
    require(CK_IN_STALL);
    require(CK_IN_GAP);
    require(CK_OUT_RUN);
    require(CK_ERROR);
    bring_up();
    enable_input();
    expected_surfaces = 0;
    in_gap  = 40;
    out_gap = 40;
    load_case("narrow");
    stream_case(200000, 1'b1);
    expected_surfaces += case_surfaces;
    expect_idle_registers(expected_surfaces, case_error);
    load_case("random_blocks");
    stream_case(200000, 1'b1);
    expected_surfaces += case_surfaces;
    expect_idle_registers(expected_surfaces, case_error);
    load_case("two_surfaces");
    stream_case(200000, 1'b1);
    expected_surfaces += case_surfaces;
    expect_idle_registers(expected_surfaces, case_error);

    // Stalls at tile row ends
    in_gap  = 0;
    out_gap = 0;
    load_case("narrow");
    for (int s = 0; s < case_surfaces; s++) stall_rows(s);
    expected_surfaces += case_surfaces;
    expect_idle_registers(expected_surfaces, 0);
  endtask

  task automatic test_narrow_wide();
    require(CK_OUT_BEAT);
    require(CK_ERROR);
    require(CK_SURFACES);
    bring_up();
    enable_input();
    load_case("narrow");
    stream_case(40000);
    expect_idle_registers(case_surfaces, case_error);
    load_case("wide");
    stream_case(40000);
    expect_idle_registers(4, case_error);
  endtask

  // --------------------------------------------------------------------------
  // Engine rate
  // --------------------------------------------------------------------------

  // An engine with its next block queued starts a block of P planes every
  // P + 1 clk cycles rounded up to an even count.
  function automatic int block_period(int planes);
    return 2 * ((planes + 2) / 2);
  endfunction

  // Decoded planes of the blocks of tile row r of surface s, or -1 when the
  // blocks of the row differ
  function automatic int row_planes(int s, int r, ref int above_nz [1024], ref int above_lp [1024]);
    int per_row;
    int planes;
    planes  = -2;
    per_row = 2 * (surf_width_m1[s] + 1);
    for (int column = 0; column < 4 * (surf_width_m1[s] + 1); column++) begin
      logic [63:0]  word;
      logic [127:0] samples;
      int           pred;
      int           nz;
      int           lp;
      int           count;
      word  = in_mem[surf_in_first[s] + r * per_row + column / 2][64 * (column % 2) +: 64];
      pred  = (r == 0 || above_lp[column] == 15) ? 4 : above_nz[column];
      decode_block(word, pred, samples, nz, lp);
      count = (lp == 15) ? 0 : 8 - nz - lp;
      above_nz[column] = nz;
      above_lp[column] = lp;
      if (planes == -2) planes = count;
      else if (planes != count) planes = -1;
    end
    return planes;
  endfunction

  // Each tile row goes in alone with a bank free and the input offered on
  // every clk_h edge, so the engines set the pace once the first beats have
  // filled them, their slots and the input buffer. The time from beat
  // RATE_FROM to the last beat of a row then scales with the block period of
  // its plane count. The scale comes from the first row, because the engine
  // count is not visible at the pins.
  task automatic test_planes();
    int rows;
    int per_row;
    int planes [64];
    int span [64];
    int above_nz [1024];
    int above_lp [1024];
    bit odd_seen;
    bit other_seen;
    require(CK_OUT_BEAT);
    require(CK_LATENCY);
    require(CK_ENGINE_RATE);
    bring_up();
    enable_input();
    load_case("planes");
    rows    = surf_height_m1[0] + 1;
    per_row = 2 * (surf_width_m1[0] + 1);
    if (rows > 64 || per_row <= RATE_FROM + 1) fatal_case("case does not fit the rate check");
    for (int r = 0; r < rows; r++) begin
      planes[r] = row_planes(0, r, above_nz, above_lp);
      if (planes[r] < 0) fatal_case($sformatf("blocks of tile row %0d differ in plane count", r));
    end

    set_size(0);
    for (int r = 0; r < rows; r++) begin
      accept_cycles.delete();
      record_accepts = 1'b1;
      queue_output(0, r, r + 1, row_serial, 1'b1);
      queue_input(0, surf_in_first[0] + r * per_row, surf_in_first[0] + (r + 1) * per_row, row_serial);
      wait_drain(20000);
      record_accepts = 1'b0;
      if (accept_cycles.size() != per_row) begin
        report($sformatf("tile row %0d: %0d beats accepted, expected %0d", r, accept_cycles.size(), per_row));
        span[r] = 0;
      end else begin
        span[r] = int'(accept_cycles[per_row - 1] - accept_cycles[RATE_FROM]);
      end
      tick(8);
    end
    row_serial += rows;
    surface_serial++;

    // Rows against the first
    odd_seen   = 1'b0;
    other_seen = 1'b0;
    for (int r = 1; r < rows; r++) begin
      int expected;
      expected = span[0] * block_period(planes[r]) / block_period(planes[0]);
      if (planes[r] % 2 == 1) odd_seen = 1'b1;
      if (block_period(planes[r]) != block_period(planes[0])) other_seen = 1'b1;
      $display("INFO planes: tile row %0d, %0d planes, beats %0d to %0d in %0d clk cycles, expected %0d", r,
               planes[r], RATE_FROM, per_row - 1, span[r], expected);
      if (!check(CK_ENGINE_RATE, span[r] >= expected - 2 && span[r] <= expected + 2))
        report($sformatf("tile row %0d of %0d-plane blocks took %0d clk cycles from beat %0d, expected %0d as row 0 of %0d-plane blocks sets",
                         r, planes[r], span[r], RATE_FROM, expected, planes[0]));
    end
    if (!odd_seen || !other_seen) report("planes case needs rows of odd plane count and of another block period");
    $display("INFO planes: row 0, %0d planes, %0d clk cycles; worst row latency %0d clk_q cycles", planes[0], span[0],
             worst_latency);
    expect_idle_registers(1, 0);
  endtask

  task automatic test_two_surfaces();
    require(CK_OUT_BEAT);
    require(CK_ERROR);
    bring_up();
    enable_input();
    load_case("two_surfaces");
    stream_case(40000);
    expect_idle_registers(case_surfaces, case_error);
  endtask

  task automatic test_malformed();
    logic [31:0] value;
    require(CK_OUT_BEAT);
    require(CK_ERROR);
    bring_up();
    enable_input();
    axil_read(REG_ERROR, value);
    if (!check(CK_ERROR, value == 0)) report($sformatf("ERROR reads 0x%0h before the case, expected 0", value));
    load_case("malformed");
    stream_case(40000);
    expect_idle_registers(case_surfaces, case_error);

    // Write one to clear, byte enables respected
    axil_write(REG_ERROR, 32'h0000_000F, 4'b0000);
    axil_read(REG_ERROR, value);
    if (!check(CK_ERROR, value == case_error)) report($sformatf("ERROR 0x%0h after a write with no byte enable", value));
    axil_write(REG_ERROR, 32'hFFFF_FFF5);
    axil_read(REG_ERROR, value);
    if (!check(CK_ERROR, value == (case_error & 32'hA))) report($sformatf("ERROR 0x%0h after clearing bits 0 and 2", value));
    axil_write(REG_ERROR, 32'h0000_000A);
    axil_read(REG_ERROR, value);
    if (!check(CK_ERROR, value == 0)) report($sformatf("ERROR 0x%0h after clearing every bit", value));

    // A clean surface after the faults
    load_case("small");
    stream_case(40000);
    expect_idle_registers(1 + case_surfaces, 0);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    int          tag;
    int          write_tag;
    int          read_tag;
    int          waited;
    int          done_total;
    require(CK_REG);
    require(CK_ERROR);
    require(CK_COLL_RW);
    require(CK_COLL_SIZE);
    require(CK_ENABLE_OFF);
    require(CK_ENABLE_STOP);
    require(CK_STATUS);
    require(CK_SURFACES);
    require(CK_AXIL_ONE);
    require(CK_AXIL_HOLD);
    require(CK_AXIL_PAIR);
    require(CK_AXIL_RESP);
    require(CK_OUT_BEAT);
    bring_up();

    // Reset values, unmapped addresses, ignored address bits
    expect_reg(REG_CTRL, 0, "reset value");
    expect_reg(REG_WIDTH, WIDTH_RESET, "reset value");
    expect_reg(REG_HEIGHT, HEIGHT_RESET, "reset value");
    expect_reg(REG_STATUS, 0, "reset value");
    expect_reg(REG_ERROR, 0, "reset value");
    expect_reg(REG_SURFACES, 0, "reset value");
    expect_reg(12'h018, 0, "unmapped");
    expect_reg(12'h01C, 0, "unmapped");
    expect_reg(12'h100, 0, "unmapped");
    expect_reg(12'hFFC, 0, "unmapped");
    expect_reg(12'h007, WIDTH_RESET, "address bits 1:0");
    expect_reg(12'h00A, HEIGHT_RESET, "address bits 1:0");

    // Input stays closed while CTRL.ENABLE is 0
    load_case("small");
    set_size(0);
    enable_off    = 1'b1;
    enable_on_tag = -1;
    queue_surface(0, 0);
    tick(2 * 60);
    if (!check(CK_ENABLE_OFF, in_accepted == 0)) report("input accepted while CTRL.ENABLE is 0");
    enable_input();
    wait_drain(20000);
    done_total = 1;

    // Byte enables and unlisted bits
    axil_write(REG_WIDTH, 32'hFFFF_FF12, 4'b0000);
    expect_reg(REG_WIDTH, surf_width_m1[0], "write with no byte enable");
    axil_write(REG_WIDTH, 32'hFFFF_FF12, 4'b0001);
    expect_reg(REG_WIDTH, 32'h12, "byte 0 written");
    axil_write(REG_WIDTH, 32'hFFFF_FF00, 4'b1110);
    expect_reg(REG_WIDTH, 32'h12, "upper bytes of WIDTH");
    axil_write(REG_WIDTH, 32'hFFFF_FFFF);
    expect_reg(REG_WIDTH, 32'hFF, "unlisted WIDTH bits");
    axil_write(REG_HEIGHT, 32'h0000_0345, 4'b0010);
    expect_reg(REG_HEIGHT, 32'h301, "byte 1 of HEIGHT");
    axil_write(REG_HEIGHT, 32'h0000_0345, 4'b0001);
    expect_reg(REG_HEIGHT, 32'h345, "byte 0 of HEIGHT");
    axil_write(REG_HEIGHT, 32'hFFFF_FFFF);
    expect_reg(REG_HEIGHT, 32'h3FF, "unlisted HEIGHT bits");
    axil_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 0, "CTRL bit 0 cleared");
    axil_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_reg(REG_CTRL, 0, "CTRL upper bytes");
    axil_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(REG_CTRL, 1, "unlisted CTRL bits");
    axil_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 0, "STATUS is read-only");
    axil_write(REG_SURFACES, 32'hFFFF_FFFF);
    expect_reg(REG_SURFACES, done_total, "SURFACES is read-only");
    axil_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_reg(REG_ERROR, 0, "ERROR with nothing set");
    axil_write(12'h018, 32'hFFFF_FFFF);
    axil_write(12'h020, 32'hFFFF_FFFF);
    axil_write(12'hFFC, 32'hFFFF_FFFF);
    axil_write(12'h400, 32'h0000_0000);
    expect_reg(REG_CTRL, 1, "after unmapped writes");
    expect_reg(REG_WIDTH, 32'hFF, "after unmapped writes");
    expect_reg(REG_HEIGHT, 32'h3FF, "after unmapped writes");
    expect_reg(12'h018, 0, "unmapped after a write");
    axil_write(12'h007, 32'h0000_0021, 4'b0001);
    expect_reg(REG_WIDTH, 32'h21, "write with address bits 1:0 set");
    axil_write(12'h00B, 32'h0000_0102, 4'b0011);
    expect_reg(REG_HEIGHT, 32'h102, "write with address bits 1:0 set");

    // Address and data offered apart
    tag = axil_write_start(REG_WIDTH, 32'h0000_0031, 4'hF, 3);
    axil_write_wait(tag);
    expect_reg(REG_WIDTH, 32'h31, "data offered after the address");
    tag = axil_write_start(REG_WIDTH, 32'h0000_0032, 4'hF, -3);
    axil_write_wait(tag);
    expect_reg(REG_WIDTH, 32'h32, "address offered after the data");

    // Read and write on one edge: the read returns the old value
    for (int offset = 0; offset < 4 + runtime_zero; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h40 + offset;
      new_value = 32'h80 + offset;
      axil_write(REG_WIDTH, old_value);
      write_tag = axil_write_start(REG_WIDTH, new_value);
      if (offset > 1) tick(2 * (offset - 1));
      read_tag = axil_read_start(REG_WIDTH);
      axil_write_wait(write_tag);
      axil_read_wait(read_tag, value);
      if (rd_accept_h[read_tag] == wr_accept_h[write_tag]) begin
        if (!check(CK_COLL_RW, value == old_value))
          report($sformatf("read on the write's edge returned 0x%0h, expected the old 0x%0h", value, old_value));
      end else if (rd_accept_h[read_tag] < wr_accept_h[write_tag]) begin
        if (!check(CK_REG, value == old_value)) report("read before a write returned the new value");
      end else if (rd_accept_h[read_tag] > wr_accept_h[write_tag] + 3) begin
        if (!check(CK_REG, value == new_value)) report("read well after a write returned the old value");
      end
    end

    // One write and one read at a time
    axil_overlap = 1'b1;
    b_hold       = 1'b1;
    write_tag    = axil_write_start(REG_WIDTH, 32'h11);
    tag          = axil_write_start(REG_WIDTH, 32'h22);
    tick(2 * 12);
    if (!check(CK_AXIL_ONE, !wr_accept_h.exists(tag))) report("second write accepted before the first response");
    b_hold = 1'b0;
    axil_write_wait(tag);
    r_hold   = 1'b1;
    read_tag = axil_read_start(REG_WIDTH);
    tag      = axil_read_start(REG_HEIGHT);
    tick(2 * 12);
    if (!check(CK_AXIL_ONE, !rd_accept_h.exists(tag))) report("second read accepted before the first response");
    r_hold = 1'b0;
    axil_read_wait(read_tag, value);
    if (!check(CK_REG, value == 32'h22)) report($sformatf("WIDTH reads 0x%0h after two writes", value));
    axil_read_wait(tag, value);
    if (!check(CK_REG, value == 32'h102)) report($sformatf("HEIGHT reads 0x%0h", value));
    axil_overlap = 1'b0;
    b_gap        = 40;
    r_gap        = 40;

    // A dropped beat sets OUTSIDE; write one to clear
    in_queue.push_back(make_in_beat(surf_in_first[0] + 1));
    wait_drain(2000);
    tick(40);
    expect_reg(REG_ERROR, 32'h8, "OUTSIDE after a beat with no surface open");
    axil_write(REG_ERROR, 32'h7);
    expect_reg(REG_ERROR, 32'h8, "ERROR after writing ones to other bits");
    axil_write(REG_ERROR, 32'h8, 4'b0000);
    expect_reg(REG_ERROR, 32'h8, "ERROR after a write with no byte enable");
    axil_write(REG_ERROR, 32'h8, 4'b0001);
    expect_reg(REG_ERROR, 32'h0, "ERROR after write one to clear");
    b_gap = 0;
    r_gap = 0;

    // STATUS and SURFACES read while surfaces stream slowly
    in_gap  = 85;
    out_gap = 50;
    for (int s = 0; s < case_surfaces; s++) begin
      set_size(s);
      queue_surface(s, surf_in_first[s]);
      wait_drain(40000, 1'b0, 1'b1);
    end
    in_gap  = 0;
    out_gap = 0;
    done_total += case_surfaces;
    expect_idle_registers(done_total, 0);

    // Clearing CTRL.ENABLE stops the input within two clk_h edges
    set_size(1);
    queue_surface(1, surf_in_first[1]);
    in_gap = 50;
    wait_opens(opens_accepted + 1, 2000);
    stop_tag    = axil_write_start(REG_CTRL, 32'd0);
    resume_tag  = -1;
    stop_active = 1'b1;
    axil_write_wait(stop_tag);
    tick(2 * 40);
    if (in_queue.size() == 0) report("the surface went in before CTRL.ENABLE was cleared");
    resume_tag = axil_write_start(REG_CTRL, 32'd1);
    axil_write_wait(resume_tag);
    wait_drain(20000);
    in_gap      = 0;
    stop_active = 1'b0;
    done_total++;

    // Size writes: right after the start beat, and on the start beat's edge
    load_case("size_change");
    for (int pass = 0; pass < 3 + runtime_zero; pass++) begin
      int  base_opens;
      bit  hit;
      logic [11:0] collide_addr;
      logic [11:0] after_addr;
      int  collide_value;
      int  after_value;
      base_opens = opens_accepted;
      set_size(0);
      if (pass == 0) begin
        queue_surface(0, surf_in_first[0]);
        wait_opens(base_opens + 1, 2000);
        set_size(1);
      end else begin
        collide_addr  = (pass == 1) ? REG_WIDTH : REG_HEIGHT;
        after_addr    = (pass == 1) ? REG_HEIGHT : REG_WIDTH;
        collide_value = (pass == 1) ? surf_width_m1[1] : surf_height_m1[1];
        after_value   = (pass == 1) ? surf_height_m1[1] : surf_width_m1[1];
        hit = 1'b0;
        for (int attempt = 0; attempt < 4 + runtime_zero && !hit; attempt++) begin
          queue_surface(0, surf_in_first[0]);
          in_queue[in_queue.size() - surf_in_count[0]].sync_write = 1'b1;
          axis_hold = 1'b0;
          tag = axil_write_start(collide_addr, collide_value);
          axil_write_wait(tag);
          tick(4);
          hit = opens_accepted == base_opens + 1;
          if (!hit) begin
            // missed the edge: undo and try again
            axis_hold = 1'b1;
            tick(4);
            in_queue.delete();
            exp_queue.delete();
            surface_serial--;
            row_serial -= surf_height_m1[0] + 1;
            axis_hold = 1'b0;
            set_size(0);
          end
        end
        if (!hit) report("no attempt accepted the start beat on the size write's edge");
        if (hit) count_hit(CK_COLL_SIZE);
        axil_write(after_addr, after_value);
      end
      queue_surface(1, surf_in_first[1]);
      wait_drain(40000);
      done_total += 2;
    end
    expect_idle_registers(done_total, 0);
  endtask

  // --------------------------------------------------------------------------
  // Status while a tile is in flight
  // --------------------------------------------------------------------------

  int status_tags  [$];
  int status_span  [2][2];
  bit status_cover [2][2][256];

  // One STATUS read always waits behind the one in flight, so each read is
  // offered as soon as the previous response has been taken.
  function automatic void status_keep();
    if (rd_wait.size() == 0) status_tags.push_back(axil_read_start(REG_STATUS));
  endfunction

  // The read stream starts delay clk_h cycles before a surface is offered. A
  // read returns the values held just before its accepting edge, so STATUS
  // must read 0 up to the edge that accepts the first beat, and BUSY 1 from
  // the second clk_h edge after it. A surface one tile wide (held = 0) goes
  // in whole, and BUSY must hold up to the edge that takes its last output
  // beat and read 0 from the fifth edge after that. Of a surface two tiles
  // wide (held = 1) only the first tile goes in, which waits in the row
  // buffer for its row. The block is idle, so the dispatcher takes the first
  // beat at once, and IN_OPEN must read 1 as well from the second edge after
  // the tile's last beat. The rest follows after ROW_HOLD clk_h cycles.
  task automatic busy_pass(bit held, int delay);
    check_t      id;
    int          rows;
    int          base;
    int          takes_before;
    int          accepted_before;
    int          waited;
    int          side;
    longint      first_c;
    longint      last_c;
    longint      end_c;
    longint      stop_c;
    longint      mark_c;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] want;
    string       shape;
    string       mark;

    id    = held ? CK_BUSY_ROW : CK_BUSY_TILE;
    shape = "one tile wide";
    mark  = "last output beat";
    if (held) begin
      shape = "two tiles wide";
      mark  = "first tile's last beat";
    end
    rows = surf_height_m1[0] + 1;
    base = row_serial;
    while (phase != 2'd0) tick(1);
    status_tags.delete();
    status_keep();
    for (int i = 0; i < 2 * delay + runtime_zero; i++) begin
      tick(1);
      status_keep();
    end

    // Surface, or its first tile
    takes_before    = port_takes;
    accepted_before = in_accepted;
    queue_output(0, 0, rows, base, 1'b0);
    queue_input(0, surf_in_first[0], surf_in_first[0] + (held ? 2 : surf_in_count[0]), base);
    first_c = -1;
    last_c  = -1;
    end_c   = -1;
    stop_c  = -1;
    waited  = 0;
    while (stop_c < 0 || cycle < stop_c) begin
      tick(1);
      status_keep();
      if (first_c < 0 && in_accepted > accepted_before) first_c = last_accept_c;
      if (last_c < 0 && in_accepted >= accepted_before + 2) last_c = last_accept_c;
      if (end_c < 0 && port_takes >= takes_before + 4) end_c = port_take_c;
      if (stop_c < 0 && held && last_c >= 0) stop_c = last_c + 2 * ROW_HOLD;
      if (stop_c < 0 && !held && end_c >= 0) stop_c = end_c + 2 * 8;
      if (++waited > 4000) begin
        report("time-out waiting for a surface in the STATUS read stream");
        finish_run();
      end
    end

    // Judged by accepting edge. Of a held tile the window that must be
    // covered ends one read period before the stream stops.
    side   = delay % 2;
    mark_c = held ? last_c : end_c;
    if (held) end_c = stop_c - 2 * 3;
    if (status_span[held][side] < 0 || int'(end_c - first_c) / 2 < status_span[held][side])
      status_span[held][side] = int'(end_c - first_c) / 2;
    foreach (status_tags[i]) begin
      longint accepted;
      axil_read_wait(status_tags[i], value);
      accepted = rd_accept_c[status_tags[i]];
      mask     = 32'hFFFF_FFFF;
      want     = 32'd0;
      if (held && accepted >= last_c + 2 * 2) begin
        want = 32'd3;
      end else if (accepted >= first_c + 2 * 2 && (held || accepted <= end_c)) begin
        mask = 32'hFFFF_FFFE;
        want = 32'd2;
      end else if (accepted > first_c && (held || accepted < end_c + 2 * 5)) begin
        mask = 32'd0;
      end
      if (accepted >= first_c + 2 * 2 && accepted <= end_c)
        status_cover[held][side][int'(accepted - first_c) / 2] = 1'b1;
      if (!check(id, (value & mask) == want))
        report($sformatf("STATUS reads 0x%0h accepted %0d clk cycles from the first beat and %0d from the %s of a surface %s; expected %s",
                         value, accepted - first_c, accepted - mark_c, mark, shape,
                         mask[0] ? $sformatf("0x%0h", want) : "BUSY 1"));
    end

    // Rest of the surface
    if (held) begin
      queue_input(0, surf_in_first[0] + 2, surf_in_first[0] + surf_in_count[0], base);
      wait_drain(6000);
      tick(2 * 8);
    end
    row_serial += rows;
    surface_serial++;
  endtask

  // Six start delays give every pairing of the read stream's three-cycle
  // period with the two clk_h phases of a clk_q cycle.
  task automatic test_busy_status();
    logic [31:0] surfaces_before;
    require(CK_BUSY_TILE);
    require(CK_BUSY_ROW);
    axil_read(REG_SURFACES, surfaces_before);
    for (int held = 0; held < 2; held++) begin
      for (int side = 0; side < 2; side++) begin
        status_span[held][side] = -1;
        for (int h = 0; h < 256; h++) status_cover[held][side][h] = 1'b0;
      end
    end

    // One tile wide, then the first tile of two
    for (int held = 0; held < 2 + runtime_zero; held++) begin
      build_case(held ? "two_tiles" : "one_tile", 1, held, held, 4);
      set_size(0);
      for (int delay = 0; delay < 6 + runtime_zero; delay++) busy_pass(1'(held), delay);
    end

    // Every clk_h edge of each window read, at both phases
    for (int held = 0; held < 2; held++) begin
      for (int side = 0; side < 2; side++) begin
        for (int h = 2; h <= status_span[held][side]; h++) begin
          if (!status_cover[held][side][h])
            report($sformatf("no STATUS read accepted %0d clk_h cycles after the first beat on clk_h phase %0d, %0d tiles wide",
                             h, side, held + 1));
        end
      end
    end
    $display("INFO busy: windows of %0d and %0d clk_h cycles to the last output beat, %0d and %0d while a tile is held",
             status_span[0][0], status_span[0][1], status_span[1][0], status_span[1][1]);
    expect_idle_registers(surfaces_before + 12, 0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int reset_cover [4];
  int variant_cover [3];
  int busy_cover  = 0;
  int reach_cover = 0;

  function automatic string kind_name(int kind);
    case (kind)
      0:       return "rst_n";
      1:       return "rst_h_n";
      2:       return "rst_q_n";
      default: return "all";
    endcase
  endfunction

  task automatic set_pins(int kind, logic level);
    if (kind == 0 || kind == KIND_ALL) rst_n   = level;
    if (kind == 1 || kind == KIND_ALL) rst_h_n = level;
    if (kind == 2 || kind == KIND_ALL) rst_q_n = level;
  endtask

  function automatic void abort_bookkeeping();
    surface_open    = 1'b0;
    surfaces_begun  = surfaces_done;
    presented_index = -1;
  endfunction

  // One reset pulse of the minimum length at a given clk phase in mid-traffic,
  // then a surface that must decode exactly. With on_stall the pins fall while
  // the second tile row goes in and a beat is held back at the input, so that
  // every engine is busy with a block of the loaded case.
  task automatic reset_event(int kind, int target_phase, int variant, int abort_surface, bit on_stall = 1'b0);
    bit          with_h;
    bit          mid;
    int          next_surface;
    int          delay;
    int          row_beats;
    int          waited;
    int          read_tag;
    int          write_tag;
    int          live_tag;
    longint      rise_c;
    logic [31:0] value;
    bit          pushed;

    with_h       = (kind == 1 || kind == KIND_ALL);
    next_surface = (abort_surface + 1) % case_surfaces;
    live_tag     = -1;

    // Surface to abort
    set_size(abort_surface);
    queue_surface(abort_surface, surf_in_first[abort_surface]);
    wait_opens(opens_accepted + 1, 4000);
    if (on_stall) begin
      row_beats = in_accepted + 2 * (surf_width_m1[abort_surface] + 1);
      waited    = 0;
      while (!(in_accepted > row_beats && s_axis_tvalid && !s_axis_tready) && waited < 4000) begin
        tick(1);
        waited++;
      end
      tick(random_below(8));
    end else begin
      delay = (variant == 0) ? random_below(4) : random_below(150);
      while (delay > 0 && exp_queue.size() > 4) begin
        tick(1);
        delay--;
      end
    end
    while (phase != target_phase[1:0]) tick(1);
    mid = exp_queue.size() > 0;
    if (mid) begin
      count_hit(CK_RST_MID);
      reset_cover[kind] |= 1 << target_phase;
    end
    if (on_stall && mid && in_accepted > row_beats) begin
      count_hit(CK_RST_BUSY);
      busy_cover |= 1 << target_phase;
    end
    // Pins fall. In variant 0 the DMA carries on with the aborted surface, so
    // beats are offered on every edge through the reset; otherwise it resets
    // its side as well. With rst_h_n the fabric resets its side.
    fall_c              = cycle;
    last_axis_fall_c    = -1;
    last_pix_fall_c     = -1;
    axis_window_started = 1'b0;
    abort_pending       = 1'b1;
    axis_reset_req      = variant != 0;
    if (variant == 0 && in_queue.size() > 0) count_hit(CK_RST_STALE);
    if (with_h) axil_reset_req = 1'b1;
    set_pins(kind, 1'b0);
    for (int d = 0; d < 3; d++)
      if (kind == KIND_ALL || kind == d) window_start(d);

    pushed = 1'b0;
    for (int i = 0; i < RESET_CYCLES + runtime_zero; i++) begin
      tick(1);
      if (i == 0) abort_bookkeeping();
      if (!with_h && i == 6) live_tag = axil_read_start(REG_WIDTH);
      if (variant == 2 && !pushed && axis_window_started && !abort_pending) begin
        queue_surface(next_surface, surf_in_first[next_surface]);
        pushed = 1'b1;
      end
    end
    if (!with_h) begin
      if (!check(CK_RST_LIVE, rd_done.exists(live_tag) && rd_value[live_tag] == surf_width_m1[abort_surface]))
        report($sformatf("control port read did not complete correctly during %s alone", kind_name(kind)));
    end

    // Pins rise after exactly 8 clk_q cycles
    set_pins(kind, 1'b1);
    rise_c = cycle;
    for (int d = 0; d < 3; d++)
      if (kind == KIND_ALL || kind == d) window_release(d);
    if (abort_pending) report("output abort was never reached during the reset");
    if (!pushed) queue_surface(next_surface, surf_in_first[next_surface]);
    variant_cover[variant]++;

    if (with_h) begin
      // First access right at release: the old HEIGHT with a new WIDTH
      surfaces_done  = 0;
      surfaces_begun = 0;
      enable_off     = 1'b1;
      enable_on_tag  = -1;
      read_tag  = axil_read_start(REG_HEIGHT);
      write_tag = axil_write_start(REG_WIDTH, surf_width_m1[next_surface]);
      axil_read_wait(read_tag, value);
      axil_write_wait(write_tag);
      if (!check(CK_RST_ACCESS, value == HEIGHT_RESET))
        report($sformatf("first read after %s returned 0x%0h, expected the reset HEIGHT", kind_name(kind), value));
      if (!check(CK_RST_ACCESS, rd_accept_c[read_tag] - rise_c <= 8 && wr_accept_c[write_tag] - rise_c <= 8))
        report($sformatf("first accesses after %s accepted %0d and %0d clk cycles after release, over 4 clk_h cycles",
                         kind_name(kind), rd_accept_c[read_tag] - rise_c, wr_accept_c[write_tag] - rise_c));
      axil_write(REG_HEIGHT, surf_height_m1[next_surface]);
      enable_input();
    end else begin
      // First access right at release: the control port never stopped
      back_watch_c = rise_c;
      read_tag     = axil_read_start(REG_WIDTH);
      axil_read_wait(read_tag, value);
      if (!check(CK_RST_ACCESS, value == surf_width_m1[abort_surface] && rd_accept_c[read_tag] - rise_c <= 8))
        report($sformatf("first read after %s returned 0x%0h, accepted %0d clk cycles after release",
                         kind_name(kind), value, rd_accept_c[read_tag] - rise_c));
    end

    wait_drain(6000);
    count_hit(CK_RST_SURFACE);
    if (back_watch_c >= 0) begin
      report("no input beat accepted after the reset");
      back_watch_c = -1;
    end
    $display("INFO reset %s phase %0d variant %0d: mid-traffic %0d, last input transfer %0d and last output transfer %0d clk cycles after the fall",
             kind_name(kind), target_phase, variant, mid, last_axis_fall_c, last_pix_fall_c);

    // Registers kept by resets of clk or clk_q alone; nothing flagged
    if (!with_h) begin
      axil_read(REG_CTRL, value);
      if (!check(CK_RST_KEPT, value == 1)) report($sformatf("CTRL 0x%0h after %s alone", value, kind_name(kind)));
      axil_read(REG_HEIGHT, value);
      if (!check(CK_RST_KEPT, value == surf_height_m1[next_surface]))
        report($sformatf("HEIGHT 0x%0h after %s alone", value, kind_name(kind)));
    end
    expect_idle_registers(surfaces_done, 0);
  endtask

  // A reset of clk alone reaches the other domains over a registered copy
  // that changes on a mid edge, and its logic is in reset only from E4. With
  // the input idle and ready, s_axis_tready must therefore still read 1 in
  // the samples before E1 to E4; the monitor checks them.
  task automatic reset_reach(int target_phase);
    int waited;
    waited = 0;
    while (!(s_axis_tready && !s_axis_tvalid && in_queue.size() == 0 && exp_queue.size() == 0)) begin
      tick(1);
      if (++waited > 4000) begin
        report("input never idle and ready before a reset of rst_n");
        finish_run();
      end
    end
    while (phase != target_phase[1:0]) tick(1);
    fall_c              = cycle;
    last_axis_fall_c    = -1;
    last_pix_fall_c     = -1;
    axis_window_started = 1'b0;
    abort_pending       = 1'b0;
    reach_samples       = 0;
    reach_armed         = 1'b1;
    set_pins(0, 1'b0);
    window_start(DOM_CLK);
    tick(RESET_CYCLES);
    set_pins(0, 1'b1);
    window_release(DOM_CLK);
    tick(4 * 12);
    if (reach_samples == 4) reach_cover |= 1 << target_phase;
  endtask

  task automatic test_resets();
    int order [16];
    require(CK_OUT_BEAT);
    require(CK_RST_AXIS);
    require(CK_RST_PIX);
    require(CK_RST_AXIL);
    require(CK_RST_MID);
    require(CK_RST_BACK);
    require(CK_RST_ACCESS);
    require(CK_RST_KEPT);
    require(CK_RST_LIVE);
    require(CK_RST_SURFACE);
    require(CK_RST_STALE);
    require(CK_RST_BUSY);
    require(CK_RST_REACH);
    require(CK_ERROR);
    require(CK_SURFACES);
    load_case("small");
    bring_up();
    set_size(0);
    enable_input();
    pix_hold = 1'b0;
    out_gap  = 10;

    // Every pin and the three together, at each clk phase of a clk_q cycle,
    // in an order shuffled by the seed, twice with different variants
    for (int i = 0; i < 16; i++) order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j        = random_below(i + 1);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 32 + runtime_zero; i++)
      reset_event(order[i % 16] / 4, order[i % 16] % 4, (order[i % 16] / 4 + order[i % 16] + i / 16) % 3,
                  i % case_surfaces);

    // rst_n alone while the engines decode eight-plane blocks, twice at each phase
    build_case("eight_planes", 2, 7, 3, 0);
    for (int i = 0; i < 8 + runtime_zero; i++) reset_event(0, i % 4, i % 3, i % 2, 1'b1);

    // rst_n alone with the input idle, at each phase
    for (int target_phase = 0; target_phase < 4 + runtime_zero; target_phase++) reset_reach(target_phase);
    queue_surface(0, surf_in_first[0]);
    wait_drain(6000);
    expect_idle_registers(surfaces_done, 0);

    for (int variant = 0; variant < 3; variant++)
      if (variant_cover[variant] == 0) report($sformatf("reset variant %0d never ran", variant));
    for (int kind = 0; kind < 4; kind++) begin
      if (reset_cover[kind] != 15)
        report($sformatf("%s was not asserted in mid-traffic at every phase (mask %b)", kind_name(kind),
                         reset_cover[kind]));
    end
    if (busy_cover != 15)
      report($sformatf("rst_n was not asserted with every engine busy at every phase (mask %b)", busy_cover));
    if (reach_cover != 15)
      report($sformatf("rst_n was not asserted with the input idle at every phase (mask %b)", reach_cover));
  endtask

  // --------------------------------------------------------------------------
  // Surface count through a reset of one domain
  // --------------------------------------------------------------------------

  int count_cover [3];

  // A surface one tile wide goes out with pix_ready held at 1, so its four
  // beats are taken on consecutive clk_q edges, and one pin falls offset clk
  // cycles after the first beat is presented. SURFACES must count the surface
  // exactly when its last beat was taken at the port, before the fall or in
  // the edges that the reset still allows.
  task automatic count_reset(int kind, int offset);
    check_t      id;
    int          domain;
    int          base;
    int          takes_before;
    int          takes;
    int          expected;
    int          waited;
    int          release_tag;
    longint      fall_q;
    longint      rise_c;
    logic [31:0] value;

    id     = (kind == 0) ? CK_RST_N_COUNT : CK_RST_Q_COUNT;
    domain = (kind == 0) ? DOM_CLK : DOM_Q;
    axil_read(REG_SURFACES, value);
    base = int'(value[15:0]);

    // Surface out to its first presented beat
    queue_surface(0, surf_in_first[0]);
    waited = 0;
    while (!pix_valid) begin
      tick(1);
      if (++waited > 2000) begin
        report("time-out waiting for the first output beat of a surface one tile wide");
        finish_run();
      end
    end
    takes_before = port_takes;
    tick(offset);

    // One pin low for 8 clk_q cycles
    fall_c              = cycle;
    fall_q              = q_index;
    last_axis_fall_c    = -1;
    last_pix_fall_c     = -1;
    axis_window_started = 1'b0;
    abort_pending       = 1'b1;
    set_pins(kind, 1'b0);
    window_start(domain);
    tick(RESET_CYCLES);
    set_pins(kind, 1'b1);
    rise_c = cycle;
    window_release(domain);
    takes    = port_takes - takes_before;
    expected = (base + ((takes == 4) ? 1 : 0)) % 65536;

    // First read offered with the release, another once the flush is over.
    // A read counts the surface from the third clk_h edge after its last beat.
    release_tag = axil_read_start(REG_SURFACES);
    axil_read_wait(release_tag, value);
    if (takes < 4 || rd_accept_c[release_tag] >= port_take_c + 2 * 3) begin
      if (!check(id, value == expected))
        report($sformatf("SURFACES reads %0d %0d clk cycles after %s rose; %0d of 4 beats taken, %s fell %0d clk cycles after the first was presented, expected %0d",
                         value, rd_accept_c[release_tag] - rise_c, kind_name(kind), takes, kind_name(kind), offset,
                         expected));
    end
    tick(4 * 10);
    axil_read(REG_SURFACES, value);
    if (!check(id, value == expected))
      report($sformatf("SURFACES reads %0d after the flush; %0d of 4 beats taken, %s fell %0d clk cycles after the first was presented, expected %0d",
                       value, takes, kind_name(kind), offset, expected));
    if (takes > 4) report($sformatf("%0d beats taken of a surface of four", takes));
    abort_bookkeeping();

    if (takes == 4 && port_take_c > fall_c) count_cover[kind] |= 1 << int'(port_take_q - fall_q);
    $display("INFO count %s offset %0d: %0d of 4 beats taken%s, SURFACES %0d to %0d", kind_name(kind), offset, takes,
             (takes > 0 && port_take_c > fall_c) ? $sformatf(", the last on clk_q edge %0d after the fall",
                                                            port_take_q - fall_q) : "",
             base, value);
  endtask

  task automatic test_reset_counts();
    require(CK_RST_N_COUNT);
    require(CK_RST_Q_COUNT);
    build_case("one_tile", 1, 0, 0, 4);
    set_size(0);
    out_gap = 0;
    for (int kind = 0; kind < 3; kind++) count_cover[kind] = 0;
    for (int kind = 0; kind < 3 + runtime_zero; kind += 2)
      for (int offset = 0; offset < 20 + runtime_zero; offset++) count_reset(kind, offset);
    if ((count_cover[2] & 4'b1110) != 4'b1110)
      report($sformatf("the last beat was not taken on each of E1 to E3 of rst_q_n (mask %b)", count_cover[2]));
    if (count_cover[0] == 0) report("the last beat was never taken after rst_n fell");
    expect_idle_registers(surfaces_done, 0);
  endtask

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  task automatic test_divider();
    int total;
    require(CK_OUT_BEAT);
    require(CK_PIX_EDGE);
    require(CK_H_EDGE);
    require(CK_DIV_EPOCH);
    load_case("small");
    bring_up();
    set_size(0);
    enable_input();
    queue_surface(0, surf_in_first[0]);
    wait_drain(6000);
    total = 1;
    for (int shift = 1; shift < 4 + runtime_zero; shift++) begin
      int s;
      s = shift % case_surfaces;
      tick(20);

      // New phase: the edge that would have been phase 'shift' becomes 0
      while (phase != 2'(shift - 1)) tick(1);
      div_align = 1'b1;
      tick(1);
      div_align = 1'b0;

      // Then the SoC resets every domain
      tick(4);
      set_pins(KIND_ALL, 1'b0);
      for (int d = 0; d < 3; d++) window_start(d);
      tick(RESET_CYCLES);
      set_pins(KIND_ALL, 1'b1);
      for (int d = 0; d < 3; d++) window_release(d);
      tick(40);
      surfaces_done  = 0;
      surfaces_begun = 0;
      set_size(s);
      enable_input();
      queue_surface(s, surf_in_first[s]);
      out_gap = 30 * (shift - 1);
      wait_drain(6000);
      expect_idle_registers(1, 0);
    end
    for (int epoch = 1; epoch <= align_epoch; epoch++) begin
      if (check(CK_DIV_EPOCH, epoch_pix.exists(epoch) && epoch_h.exists(epoch)) == 1'b0)
        report($sformatf("no output change seen after alignment %0d", epoch));
    end
    if (!check(CK_DIV_EPOCH, align_epoch == 4)) report($sformatf("%0d alignments, expected 4", align_epoch));
  endtask

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // In test mode scan_clk clocks all three domains, and every output comes
  // from a register, so the pins may change only across a rising scan_clk
  // edge. The monitor samples them 1 ns before every edge. scan_out is left
  // out, because the chains that drive it exist only in the netlist.
  bit           test_watch   = 1'b0;
  logic [41:0]  test_last_h;
  logic [130:0] test_last_q;
  int           test_edges   = 0;
  int           test_moves_h = 0;
  int           test_moves_q = 0;

  always @(scan_clk) begin : test_monitor
    if (test_watch) begin
      if (scan_clk) test_edges++;
      #4.0;
      test_sample(scan_clk);
    end
  end

  function automatic void test_sample(bit after_rise);
    logic [41:0]  h_now;
    logic [130:0] q_now;
    h_now = pins_h();
    q_now = pins_q();
    if (after_rise) begin
      count_hit(CK_TEST_EDGE);
      if (h_now != test_last_h) test_moves_h++;
      if (q_now != test_last_q) test_moves_q++;
    end else begin
      if (!check(CK_TEST_EDGE, h_now == test_last_h))
        report($sformatf("s_axis_tready or s_axil outputs changed after falling scan_clk edge %0d", test_edges));
      if (!check(CK_TEST_EDGE, q_now == test_last_q))
        report($sformatf("pix outputs changed after falling scan_clk edge %0d", test_edges));
    end
    test_last_h = h_now;
    test_last_q = q_now;
  endfunction

  // With both clocks stopped no output may move
  function automatic void test_still(string what);
    if (!check(CK_TEST_STILL, pins_h() == test_last_h && pins_q() == test_last_q))
      report($sformatf("outputs changed with the clocks stopped when %s", what));
  endfunction

  function automatic logic [6:0] test_handshakes();
    return {s_axis_tready, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, pix_valid};
  endfunction

  // Drive slot, 1 ns after a falling scan_clk edge
  task automatic scan_tick(int count = 1);
    for (int i = 0; i < count + runtime_zero; i++) begin
      @(negedge scan_clk);
      #1.0;
    end
  endtask

  task automatic test_read(logic [11:0] addr, output logic [31:0] value);
    int waited = 0;
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready && waited < 16) begin
      scan_tick(1);
      waited++;
    end
    scan_tick(1);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && waited < 32) begin
      scan_tick(1);
      waited++;
    end
    value = s_axil_rdata;
    if (!check(CK_TEST_ACCESS, s_axil_rvalid && s_axil_rresp == 2'b00))
      report($sformatf("read of 0x%03h in test mode: no OKAY response", addr));
    scan_tick(1);
    s_axil_rready = 1'b0;
  endtask

  task automatic test_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int waited = 0;
    s_axil_awaddr  = addr;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    while (!(s_axil_awready && s_axil_wready) && waited < 16) begin
      scan_tick(1);
      waited++;
    end
    scan_tick(1);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    while (!s_axil_bvalid && waited < 32) begin
      scan_tick(1);
      waited++;
    end
    if (!check(CK_TEST_ACCESS, s_axil_bvalid && s_axil_bresp == 2'b00))
      report($sformatf("write of 0x%03h in test mode: no OKAY response", addr));
    scan_tick(1);
    s_axil_bready = 1'b0;
  endtask

  task automatic test_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    test_read(addr, value);
    if (!check(CK_TEST_ACCESS, value == expected))
      report($sformatf("%s in test mode: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // The block is stopped in mid-traffic, with an output beat stalled and both
  // control responses waiting, and taken into test mode with scan_en = 0 in
  // the required order: clocks stopped low, test_mode changed, then a reset of
  // all three domains on scan_clk. Input and output transfers in test mode
  // are not judged, since nothing defines them; a beat is offered only to
  // give the input pins a step.
  task automatic test_capture();
    int waited;
    int accepted;
    int edges;
    require(CK_TEST_STILL);
    require(CK_TEST_EDGE);
    require(CK_TEST_RESET);
    require(CK_TEST_ACCESS);
    require(CK_OUT_BEAT);
    load_case("small");

    // Traffic in flight
    set_size(0);
    enable_input();
    queue_surface(0, surf_in_first[0]);
    waited = 0;
    while (beats_taken < 4 && waited < 2000) begin
      tick(1);
      waited++;
    end
    pix_hold = 1'b1;
    b_hold   = 1'b1;
    r_hold   = 1'b1;
    void'(axil_write_start(REG_WIDTH, surf_width_m1[0]));
    void'(axil_read_start(REG_HEIGHT));
    while (!(pix_valid && s_axil_bvalid && s_axil_rvalid) && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (waited >= 2000) report("no stalled output beat and control responses before the clocks stop");

    // Clocks stop low
    drivers_on  = 1'b0;
    monitors_on = 1'b0;
    clk_run     = 1'b0;
    scan_run    = 1'b0;
    #20.0;
    test_last_h = pins_h();
    test_last_q = pins_q();
    $display("INFO capture: stopped with handshakes %b (tready awready wready arready bvalid rvalid pix_valid)",
             test_handshakes());

    // Mode change, then every reset pin low
    test_mode = 1'b1;
    scan_en   = 1'b0;
    #5.0;
    test_still("test_mode rose");
    set_pins(KIND_ALL, 1'b0);
    #5.0;
    test_still("the reset pins fell");

    // Reset of 8 scan_clk cycles
    test_watch = 1'b1;
    test_edges = 0;
    scan_run   = 1'b1;
    for (int i = 0; i < 8 + runtime_zero; i++) begin
      scan_tick(1);
      if (!check(CK_TEST_RESET, test_handshakes() == 7'd0))
        report($sformatf("handshakes %b after scan_clk edge %0d of the reset, expected all 0", test_handshakes(),
                         test_edges));
    end

    // First read offered with the release
    set_pins(KIND_ALL, 1'b1);
    s_axil_araddr  = REG_HEIGHT;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    edges = 1;
    while (!s_axil_arready && edges <= 8) begin
      scan_tick(1);
      edges++;
    end
    if (!check(CK_TEST_ACCESS, s_axil_arready && edges <= 4))
      report(s_axil_arready ? $sformatf("first read after the reset accepted at scan_clk edge %0d of the release, over 4", edges)
                            : "first read after the reset not accepted within 8 scan_clk edges of the release");
    scan_tick(1);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && edges <= 16) begin
      scan_tick(1);
      edges++;
    end
    if (!check(CK_TEST_ACCESS, s_axil_rvalid && s_axil_rdata == HEIGHT_RESET))
      report($sformatf("first read after the reset returned 0x%0h, expected the reset HEIGHT", s_axil_rdata));
    scan_tick(1);
    s_axil_rready = 1'b0;

    // Registers on scan_clk
    test_expect(REG_CTRL, 0, "reset value");
    test_expect(REG_WIDTH, WIDTH_RESET, "reset value");
    test_expect(REG_STATUS, 0, "reset value");
    test_expect(REG_ERROR, 0, "reset value");
    test_expect(REG_SURFACES, 0, "reset value");
    test_write(REG_WIDTH, 32'h0000_0021);
    test_expect(REG_WIDTH, 32'h21, "written");
    test_write(REG_HEIGHT, 32'h0000_0345, 4'b0010);
    test_expect(REG_HEIGHT, 32'h31B, "byte 1 written");
    test_write(REG_CTRL, 32'd1);
    test_expect(REG_CTRL, 1, "written");

    // Data step: one surface start offered, held until taken or 16 cycles
    s_axis_tdata  = in_mem[surf_in_first[0]][127:0];
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b1;
    s_axis_tvalid = 1'b1;
    accepted = 0;
    for (int i = 0; i < 16 + runtime_zero && accepted == 0; i++) begin
      if (s_axis_tready) accepted = test_edges + 1;
      scan_tick(1);
    end
    s_axis_tvalid = 1'b0;
    scan_tick(8);
    test_expect(REG_ERROR, 0, "after the data step");
    $display("INFO capture: start beat %s; pins moved after %0d (clk_h) and %0d (clk_q) of %0d rising scan_clk edges",
             accepted > 0 ? $sformatf("accepted at scan_clk edge %0d", accepted) : "not accepted", test_moves_h,
             test_moves_q, test_edges);
    if (!check(CK_TEST_EDGE, test_moves_h > 0 && test_moves_q > 0))
      report("no output of the clk_h or the clk_q domain moved in test mode");

    // Clocks stop low again, back to mode func
    scan_run = 1'b0;
    #20.0;
    test_watch = 1'b0;
    test_still("scan_clk stopped");
    test_mode = 1'b0;
    #5.0;
    test_still("test_mode fell");
    set_pins(KIND_ALL, 1'b0);
    #5.0;
    test_still("the reset pins fell");

    // Reset of every domain in mode func. clk stood still throughout, so the
    // divider kept its phase and needs no new alignment.
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    exp_queue.delete();
    abort_bookkeeping();
    surfaces_done  = 0;
    surfaces_begun = 0;
    q_stalled      = 1'b0;
    b_stalled      = 1'b0;
    r_stalled      = 1'b0;
    pix_hold       = 1'b0;
    b_hold         = 1'b0;
    r_hold         = 1'b0;
    axis_reset_req = 1'b1;
    axil_reset_req = 1'b1;
    prev_sampled   = 1'b0;
    drivers_on     = 1'b1;
    monitors_on    = 1'b1;
    for (int d = 0; d < 3; d++) window_start(d);
    clk_run = 1'b1;
    tick(RESET_CYCLES);
    set_pins(KIND_ALL, 1'b1);
    for (int d = 0; d < 3; d++) window_release(d);
    tick(40);

    // A whole surface in mode func
    enable_off    = 1'b1;
    enable_on_tag = -1;
    set_size(1);
    enable_input();
    queue_surface(1, surf_in_first[1]);
    wait_drain(6000);
    expect_idle_registers(1, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    runtime_zero = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < CK_COUNT; i++) begin
      triggers[i] = 0;
      failures[i] = 0;
      required[i] = 1'b0;
    end
    for (int d = 0; d < 3; d++) begin
      window_on[d]  = 1'b0;
      window_rel[d] = 1'b0;
      own_edges[d]  = 0;
      e4_reached[d] = 1'b0;
      for (int x = 0; x < 3; x++) begin
        cross_edges[d][x] = 0;
        rel_edges[d][x]   = 0;
      end
    end
    for (longint i = 0; i < HISTORY; i++) begin
      open_history[i] = 1'b0;
      busy_history[i] = 1'b0;
      done_history[i] = 0;
    end
    for (int i = 0; i < 4; i++) reset_cover[i] = 0;
    for (int i = 0; i < 3; i++) variant_cover[i] = 0;
    axis_current   = '0;
    wr_current     = '0;
    rd_current     = '0;
    q_stalled_word = '0;
    r_stalled_data = '0;
    prev_pix       = '0;
    prev_h         = '0;
    $display("INFO test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    @(posedge clk);
    #(control_delay);
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "gaps":         test_gaps();
      "resets":       begin
        test_resets();
        test_reset_counts();
      end
      "narrow_wide":  test_narrow_wide();
      "malformed":    test_malformed();
      "registers":    begin
        test_registers();
        test_busy_status();
      end
      "divider":      test_divider();
      "two_surfaces": test_two_surfaces();
      "planes":       test_planes();
      default:        report($sformatf("unknown test %s", test_name));
    endcase

    // The bench is limited to twelve runs, so test mode follows another test
    if ($test$plusargs("capture")) test_capture();
    tick(20);
    finish_run();
  end

endmodule
