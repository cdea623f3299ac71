// ============================================================================
// ofmt_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module ofmt_scan_tb;

  // Chain lengths, parities and divider flops of the netlist under test
  `include "chains.vh"

  localparam integer MAX_EDGES = 8192;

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
  // Clocks
  // ==========================================================================

  // clk keeps running through the shift, so a divider that test_mode does
  // not hold would be seen to move.
  reg clk_running;

  always begin
    #0.625;
    clk = clk_running ? ~clk : 1'b0;
  end

  // ==========================================================================
  // Divider watch
  // ==========================================================================

  reg [DIVIDERS-1:0] divider_held;
  reg                watching;
  integer            divider_changes;

  always @(posedge clk or posedge scan_clk) begin
    if (watching && `DIVIDER_STATE !== divider_held) begin
      if (divider_changes < 5) begin
        $display("divider changed at %t: %b, held %b", $realtime, `DIVIDER_STATE, divider_held);
      end
      divider_changes = divider_changes + 1;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  function integer chain_length(input integer chain);
    chain_length = LENGTHS[chain*16 +: 16];
  endfunction

  reg [CHAINS-1:0] pattern [0:MAX_EDGES-1];
  integer          mismatches [0:CHAINS-1];
  integer          compared [0:CHAINS-1];
  integer          longest;
  integer          edges;
  integer          edge_count;
  integer          chain;
  integer          flops;
  integer          failures;
  integer          seed;
  reg              expected;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    clk            = 1'b0;
    scan_clk       = 1'b0;
    clk_running    = 1'b0;
    div_align      = 1'b0;
    rst_n          = 1'b1;
    rst_h_n        = 1'b1;
    rst_q_n        = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'd0;
    s_axis_tdata   = 128'd0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    pix_ready      = 1'b0;
    s_axil_awaddr  = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'd0;
    s_axil_wstrb   = 4'd0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    watching       = 1'b0;
    divider_changes = 0;
    failures       = 0;
    seed           = 1;

    // Chain table
    longest = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      flops = flops + chain_length(chain);
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
      if (chain_length(chain) == 0) begin
        $display("FAIL: chain %0d has no flops", chain);
        failures = failures + 1;
      end
    end

    // Every flop of the longest chain is loaded twice over
    edges = 2 * longest + 16;
    if (edges > MAX_EDGES) begin
      $display("FAIL: chains of %0d flops are longer than the bench allows", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (edge_count = 0; edge_count < edges; edge_count = edge_count + 1) begin
      pattern[edge_count] = $random(seed);
    end

    // Divider alignment in func mode, then clk stopped low
    clk_running = 1'b1;
    repeat (4) @(posedge clk);
    div_align <= 1'b1;
    @(posedge clk);
    div_align <= 1'b0;
    repeat (6) @(posedge clk);
    clk_running = 1'b0;
    @(negedge clk);
    #2;

    // Shift mode, entered with both clocks stopped
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #5;
    divider_held = `DIVIDER_STATE;
    if (^divider_held === 1'bx) begin
      $display("FAIL: divider state %b is unknown after div_align", divider_held);
      failures = failures + 1;
    end
    watching = 1'b1;
    clk_running = 1'b1;

    // After rising edge e, the last flop of a chain of length L holds the
    // bit shifted in before edge e - L + 1, inverted when the parity is 1.
    for (edge_count = 1; edge_count <= edges; edge_count = edge_count + 1) begin
      scan_in = pattern[edge_count - 1];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_length(chain) > 0 && edge_count >= chain_length(chain)) begin
          expected = pattern[edge_count - chain_length(chain)][chain] ^ PARITY[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end
    watching = 1'b0;
    clk_running = 1'b0;

    // Results
    $display("%-6s %7s %7s %9s %11s", "chain", "length", "parity", "compared", "mismatches");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%-6d %7d %7d %9d %11d", chain, chain_length(chain), PARITY[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0) begin
        $display("FAIL: chain %0d shifted %0d of %0d bits wrongly", chain, mismatches[chain], compared[chain]);
        failures = failures + 1;
      end
    end
    $display("divider flops %b, %0d changes during %0d scan_clk edges with clk running",
             divider_held, divider_changes, edges);
    if (divider_changes > 0) begin
      $display("FAIL: the divider flops changed in shift mode");
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d edges, divider held", CHAINS, flops, edges);
    end else begin
      $display("SCAN SHIFT FAIL: findings %0d", failures);
    end
    $finish;
  end

endmodule
