// ============================================================================
// xcheck_tb.sv : unknown-value check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 7.843;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int  PAIRS_PER_LINE = 192;
  localparam int  TILES          = 8;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] COMMIT     = 12'h00C;
  localparam logic [11:0] BASE_INDEX = 12'h080;
  localparam logic [11:0] BASE_WDATA = 12'h084;
  localparam logic [11:0] BASE_CMD   = 12'h088;

  // Minimum reset lengths, counted in rising edges of each clock.
  localparam int CORE_RESET_CLK  = 8;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK  = 4;
  localparam int APB_RESET_CLK   = 4;

  int lines;
  int unknown_core;
  int unknown_apb;
  int unknown_read;
  int records;
  int reads;
  int core_checked;
  int apb_checked;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof   = 1'b0;
  logic        pix_sol   = 1'b0;
  logic [31:0] pix_data  = '0;
  logic        rec_ready = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  fescue_dfm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_data    (pix_data),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD_NS / 2)  clk  = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  int clk_edges  = 0;
  int pclk_edges = 0;

  always @(posedge clk)  clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Both resets are asserted at time zero, with every register unknown, and
  // each is released once both clocks have given it its minimum edge counts.
  initial begin
    wait (clk_edges >= CORE_RESET_CLK && pclk_edges >= CORE_RESET_PCLK);
    #1;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0t after %0d clk and %0d pclk edges", $time, clk_edges, pclk_edges);
  end

  initial begin
    wait (clk_edges >= APB_RESET_CLK && pclk_edges >= APB_RESET_PCLK);
    #1;
    presetn = 1'b1;
    $display("xcheck: presetn released at %0t after %0d clk and %0d pclk edges", $time, clk_edges, pclk_edges);
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Registered outputs are sampled at the falling edges, from the release of
  // each reset on. rec_data must be defined whenever rec_valid is high.
  always @(negedge clk) begin
    if (rst_n) begin
      core_checked++;
      if ($isunknown(rec_valid) || (rec_valid === 1'b1 && $isunknown(rec_data))) begin
        unknown_core++;
        if (unknown_core <= 10) begin
          $display("xcheck: %0t rec_valid %b rec_data %h", $time, rec_valid, rec_data);
        end
      end
      if (rec_valid === 1'b1 && rec_ready) begin
        records++;
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        unknown_apb++;
        if (unknown_apb <= 10) begin
          $display("xcheck: %0t apb_pready %b apb_pslverr %b irq %b", $time, apb_pready, apb_pslverr, irq);
        end
      end
    end
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready === 1'b0);
    read_data = apb_prdata;
    if (!write) begin
      reads++;
      if ($isunknown(apb_prdata)) begin
        unknown_read++;
        $display("xcheck: %0t read of 0x%03h gives %h", $time, address, apb_prdata);
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] ignored;
    apb_transfer(1'b0, address, 32'h0, ignored);
  endtask

  task automatic read_all_registers();
    for (int address = 'h000; address <= 'h028; address += 4) begin
      apb_read(address[11:0]);
    end
    for (int address = 'h040; address <= 'h064; address += 4) begin
      apb_read(address[11:0]);
    end
    for (int address = 'h080; address <= 'h090; address += 4) begin
      apb_read(address[11:0]);
    end
  endtask

  // ==========================================================================
  // Pixel frame
  // ==========================================================================

  task automatic send_frame(input int line_count);
    logic [31:0] state = 32'h2468_ace1;
    for (int line = 0; line < line_count; line++) begin
      for (int pair = 0; pair < PAIRS_PER_LINE; pair++) begin
        @(posedge clk);
        #1;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pix_valid = 1'b1;
        pix_sof   = (line == 0 && pair == 0);
        pix_sol   = (line != 0 && pair == 0);
        pix_data  = {4'h0, state[27:16], 4'h0, state[11:0]};
      end
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_sol   = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    if (!$value$plusargs("lines=%d", lines)) begin
      lines = 4;
    end
    wait (rst_n && presetn);

    // Registers straight after reset, then baselines for every tile and the
    // interrupt enables.
    read_all_registers();
    for (int tile = 0; tile < TILES; tile++) begin
      logic [31:0] status;
      apb_write(BASE_INDEX, ((tile / 4) << 5) | (tile % 4));
      apb_write(BASE_WDATA, 32'h0040_2000);
      apb_write(BASE_CMD, 32'h1);
      do begin
        apb_transfer(1'b0, BASE_CMD, 32'h0, status);
      end while (status[0] === 1'b1);
    end
    apb_write(IRQ_ENABLE, 32'h3F);
    apb_write(COMMIT, 32'h1);
    apb_transfer(1'b0, ID, 32'h0, value);
    $display("xcheck: ID reads %h", value);
    apb_transfer(1'b0, STATUS, 32'h0, value);
    $display("xcheck: STATUS reads %h before the frame", value);

    // One frame start with as many lines as asked, read back meanwhile.
    fork
      send_frame(lines);
      repeat (4) begin
        read_all_registers();
      end
    join
    repeat (200) @(posedge clk);
    read_all_registers();
    apb_transfer(1'b0, STATUS, 32'h0, value);
    $display("xcheck: STATUS reads %h after the frame", value);

    // ========================================================================
    // Verdict
    // ========================================================================

    $display("xcheck: %0d clk and %0d pclk samples, %0d reads, %0d records, %0d lines sent",
             core_checked, apb_checked, reads, records, lines);
    $display("xcheck: unknown in %0d core samples, %0d APB samples, %0d reads",
             unknown_core, unknown_apb, unknown_read);
    if (core_checked < 300 || apb_checked < 100 || reads == 0) begin
      $fatal(1, "XCHECK FAIL: too few samples");
    end
    if (unknown_core != 0 || unknown_apb != 0 || unknown_read != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
