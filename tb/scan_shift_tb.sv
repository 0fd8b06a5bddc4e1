// ============================================================================
// scan_shift_tb.sv : flush test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN     = 128;
  localparam real PERIOD_NS = 40.0;

  int expected_length [CHAINS];
  int longest;
  int cycles;
  int failures;

  logic clk;
  logic pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];

  // ==========================================================================
  // Design
  // ==========================================================================

  // The functional inputs are held idle and both resets inactive, because
  // test_mode routes rst_n and presetn straight to the flops.
  wire        rec_valid;
  wire [63:0] rec_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;

  fescue_dfm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_valid   (1'b0),
    .pix_sof     (1'b0),
    .pix_sol     (1'b0),
    .pix_data    (32'h0),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run in phase at the shift period, since no chain mixes them.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own sequence, so that a swap of two chains shows
  // even where their lengths agree.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Delay from scan_in to scan_out, in shift cycles, or -1 if the sequence
  // never appears.
  function automatic int delay_of(int chain);
    for (int delay = 1; delay + MARGIN <= cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - delay]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    logic [31:0] state [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan_shift_tb: no +length%0d given", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
      state[chain] = 32'h1357_9bdf + 32'h0101_0101 * (chain + 1);
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: a chain of %0d flops is longer than the testbench allows", longest);
    end

    // Sample scan_out and drive scan_in at each falling edge, so that the bit
    // driven before rising edge n is seen again n + length falling edges on.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    failures = 0;
    $display("chain  expected  measured  unknown after flush");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = delay_of(chain);
      automatic int unknown = 0;
      for (int cycle = expected_length[chain]; cycle < cycles; cycle++) begin
        unknown += $isunknown(received[chain][cycle]);
      end
      $display("%5d  %8d  %8d  %8d", chain, expected_length[chain], delay, unknown);
      if (delay != expected_length[chain] || unknown != 0) begin
        failures++;
        $error("chain %0d: expected the sequence after %0d cycles, measured %0d", chain,
               expected_length[chain], delay);
      end
    end
    $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 100));
    $fatal(1, "scan_shift_tb: watchdog");
  end

endmodule
