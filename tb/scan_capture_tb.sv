// ============================================================================
// scan_capture_tb.sv : scan load, one capture and unload of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS       = 16;
  localparam int MAX_CAPTURES = 32;
  localparam int MAX_SHIFT    = 2048;
  localparam int MAX_MEMORIES = 64;
  localparam real PERIOD_NS   = 40.0;

  string data;
  int    captures;
  int    shift;
  int    file;

  logic [CHAINS-1:0] scan_words   [(MAX_CAPTURES + 1) * MAX_SHIFT];
  logic [127:0]      setup        [MAX_CAPTURES];
  logic [63:0]       memory_words [MAX_CAPTURES * MAX_MEMORIES];

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic              pclk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic [31:0] pix_data;
  logic        rec_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  // Both resets stay inactive, because test_mode routes them straight to
  // the flops.
  fescue_dfm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_data    (pix_data),
    .rec_valid   (),
    .rec_data    (),
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SRAM read data preset, generated with the stimulus
  `include "capture_memories.svh"

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // Only the chosen clock rises. scan_en is low from a quarter period before
  // the edge until the falling edge.
  task automatic capture_cycle(input logic apb);
    #(PERIOD_NS / 4);
    scan_en = 1'b0;
    #(PERIOD_NS / 4);
    clk  = !apb;
    pclk = apb;
    #(PERIOD_NS / 2);
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_en = 1'b1;
  endtask

  // Load the stimulus of one capture while the response of the one before
  // leaves the chains. Each cycle starts with both clocks low, and scan_out
  // is sampled and scan_in driven a quarter period into it.
  task automatic shift_phase(input int phase);
    for (int cycle = 0; cycle < shift; cycle++) begin
      #(PERIOD_NS / 4);
      if (phase > 0) begin
        $fdisplay(file, "%b", scan_out);
      end
      scan_in = scan_words[phase * shift + cycle];
      #(PERIOD_NS / 4);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk  = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    {apb_pwdata, apb_paddr, apb_pwrite, apb_penable, apb_psel, rec_ready, pix_data, pix_sol, pix_sof,
     pix_valid} = '0;

    if (!$value$plusargs("data=%s", data) || !$value$plusargs("captures=%d", captures)
        || !$value$plusargs("shift=%d", shift)) begin
      $fatal(1, "scan_capture_tb: +data, +captures and +shift must be given");
    end
    if (captures < 1 || captures > MAX_CAPTURES || shift < 1 || shift > MAX_SHIFT || MEMORIES > MAX_MEMORIES) begin
      $fatal(1, "scan_capture_tb: %0d captures of %0d shift cycles do not fit", captures, shift);
    end

    // A stimulus file that is missing or short leaves its last word unknown.
    scan_words[(captures + 1) * shift - 1] = 'x;
    setup[captures - 1] = 'x;
    memory_words[captures * MEMORIES - 1] = 'x;
    $readmemh({data, "/scan.mem"}, scan_words);
    $readmemh({data, "/setup.mem"}, setup);
    $readmemh({data, "/memories.mem"}, memory_words);
    if ($isunknown(scan_words[(captures + 1) * shift - 1]) || $isunknown(setup[captures - 1])
        || $isunknown(memory_words[captures * MEMORIES - 1])) begin
      $fatal(1, "scan_capture_tb: stimulus files missing or short");
    end
    file = $fopen({data, "/unload.txt"}, "w");

    for (int capture = 0; capture < captures; capture++) begin
      {apb_pwdata, apb_paddr, apb_pwrite, apb_penable, apb_psel, rec_ready, pix_data, pix_sol, pix_sof,
       pix_valid} = setup[capture][83:1];
      preset_memories(capture);
      shift_phase(capture);
      capture_cycle(setup[capture][0]);
    end
    shift_phase(captures);

    $fclose(file);
    $display("scan_capture_tb: %0d captures unloaded, %0d shift cycles each", captures, shift);
    $finish;
  end

endmodule
