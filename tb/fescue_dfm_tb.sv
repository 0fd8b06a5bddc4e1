// ============================================================================
// fescue_dfm_tb.sv : self-checking top-level testbench of Fescue-DFM
// ============================================================================

`timescale 1ns/1ps

module fescue_dfm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  OPS_MAX        = 4096;
  localparam int  PAIRS_MAX      = 393216;
  localparam int  RECORDS_MAX    = 16384;
  localparam int  FRAMES_MAX     = 64;
  localparam int  TILE_SLOTS     = 512;

  localparam real PCLK_PERIOD    = 20.0;
  localparam real DRIVE_DELAY    = 1.0;
  localparam real EDGE_CLEARANCE = 0.5;
  localparam int  FRAME_GAP      = 128;
  localparam int  RECORD_TIMEOUT = 4000;
  localparam int  EVENT_SETTLE   = 20;
  localparam int  POLL_LIMIT     = 100;
  localparam int  FAILURES_SHOWN = 60;
  localparam int  FIFO_REPORTS   = 10;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] REG_COMMIT        = 12'h00C;
  localparam logic [11:0] REG_FRAME_SIZE    = 12'h010;
  localparam logic [11:0] REG_EDGE          = 12'h014;
  localparam logic [11:0] REG_DRIFT         = 12'h018;
  localparam logic [11:0] REG_DRIFT_LIMIT   = 12'h01C;
  localparam logic [11:0] REG_BLUR          = 12'h020;
  localparam logic [11:0] REG_WEIGHT_A      = 12'h024;
  localparam logic [11:0] REG_WEIGHT_B      = 12'h028;
  localparam logic [11:0] REG_BAND          = 12'h040;
  localparam logic [11:0] REG_BASE_INDEX    = 12'h080;
  localparam logic [11:0] REG_BASE_WDATA    = 12'h084;
  localparam logic [11:0] REG_BASE_CMD      = 12'h088;
  localparam logic [11:0] REG_BASE_RDATA_LO = 12'h08C;
  localparam logic [11:0] REG_BASE_RDATA_HI = 12'h090;

  localparam logic [23:0] ID_PREFIX         = 24'h46_4402;

  // STATUS bits
  localparam logic [5:0] EVENT_DRIFT    = 6'h01;
  localparam logic [5:0] EVENT_BLUR     = 6'h02;
  localparam logic [5:0] EVENT_ERR_GAP  = 6'h04;
  localparam logic [5:0] EVENT_ERR_SOF  = 6'h08;
  localparam logic [5:0] EVENT_ERR_LINE = 6'h10;
  localparam logic [5:0] EVENT_OVERFLOW = 6'h20;
  localparam logic [5:0] EVENT_ERRORS   = 6'h1C;
  localparam logic [5:0] EVENT_ALL      = 6'h3F;
  localparam int         CORE_RESET_BIT  = 16;
  localparam int         COMMIT_BUSY_BIT = 17;
  localparam int         BASE_BUSY_BIT   = 18;

  // Case operations
  localparam logic [7:0] OP_WRITE    = 8'h01;
  localparam logic [7:0] OP_COMMIT   = 8'h02;
  localparam logic [7:0] OP_BASELINE = 8'h03;
  localparam logic [7:0] OP_SEGMENT  = 8'h04;
  localparam logic [7:0] OP_RECORDS  = 8'h05;
  localparam logic [7:0] OP_STATUS   = 8'h06;
  localparam logic [7:0] OP_OVERLAP  = 8'h07;
  localparam logic [7:0] OP_OPTIONAL = 8'h08;
  localparam logic [7:0] OP_END      = 8'hFF;

  // Probe pairs, {qualifier, luma} of mid grey on both pixels
  localparam logic [35:0] PAIR_PLAIN = {2'b00, 1'b0, 1'b0, 32'h0800_0800};
  localparam logic [35:0] PAIR_SOF   = {2'b00, 1'b0, 1'b1, 32'h0800_0800};
  localparam logic [35:0] PAIR_SOL   = {2'b00, 1'b1, 1'b0, 32'h0800_0800};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        pix_valid   = 1'b0;
  logic        pix_sof     = 1'b0;
  logic        pix_sol     = 1'b0;
  logic [31:0] pix_data    = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready   = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings, clocks and checks
  // ==========================================================================

  string       test_name    = "basic";
  string       case_choice  = "";
  string       case_folder  = "tests/cases";
  int          seed         = 1;
  real         clk_period   = 7.843;
  real         clk_low      = 3.921;
  real         clk_high     = 3.922;
  real         pclk_phase   = 0.0;
  real         watchdog_us  = 2000.0;

  int unsigned misc_state   = 32'h2545_F491;
  int unsigned gap_state    = 32'h9E37_79B9;
  int unsigned ready_state  = 32'h7F4A_7C15;

  int          checks       = 0;
  int          failures     = 0;
  int          bands        = 0;
  bit          started      = 1'b0;
  logic [31:0] id_value     = '0;

  longint      clk_edges    = 0;
  longint      pclk_edges   = 0;
  int          core_low_clk  = 0;
  int          core_low_pclk = 0;
  int          apb_low_clk   = 0;
  int          apb_low_pclk  = 0;

  function automatic int unsigned xorshift(input int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function int unsigned random_misc();
    misc_state = xorshift(misc_state);
    return misc_state;
  endfunction

  function int unsigned random_gap();
    gap_state = xorshift(gap_state);
    return gap_state;
  endfunction

  function int unsigned random_ready();
    ready_state = xorshift(ready_state);
    return ready_state;
  endfunction

  function int random_below(input int limit);
    return int'(random_misc() % limit);
  endfunction

  function void fail(input string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Edge times follow from the generators below
  function real clk_rise_distance(input real moment);
    real position;
    position = (moment - clk_low) / clk_period;
    position = position - $floor(position);
    return clk_period * ((position < 0.5) ? position : 1.0 - position);
  endfunction

  function real pclk_rise_distance(input real moment);
    real position;
    position = (moment - pclk_phase - PCLK_PERIOD / 2.0) / PCLK_PERIOD;
    position = position - $floor(position);
    return PCLK_PERIOD * ((position < 0.5) ? position : 1.0 - position);
  endfunction

  always @(posedge clk) begin
    clk_edges     <= clk_edges + 1;
    core_low_clk  <= rst_n   ? 0 : core_low_clk + 1;
    apb_low_clk   <= presetn ? 0 : apb_low_clk + 1;
  end

  always @(posedge pclk) begin
    pclk_edges    <= pclk_edges + 1;
    core_low_pclk <= rst_n   ? 0 : core_low_pclk + 1;
    apb_low_pclk  <= presetn ? 0 : apb_low_pclk + 1;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] ops      [OPS_MAX];
  logic [35:0] pairs    [PAIRS_MAX];
  logic [63:0] records  [RECORDS_MAX];
  int          report_frame [RECORDS_MAX / 3];
  string       loaded_case   = "";
  int          case_records  = 0;
  int          case_pairs    = 0;
  int          case_frames   = 0;

  task automatic load_case(input string name);
    int     index;
    int     count;
    int     configured;
    int     band;
    int     frame;
    logic [3:0] previous;
    if (name == loaded_case)
      return;
    for (index = 0; index < OPS_MAX; index++)
      ops[index] = {OP_END, 56'h0};
    for (index = 0; index < PAIRS_MAX; index++)
      pairs[index] = '1;
    $readmemh({case_folder, "/", name, "/ops.hex"}, ops);
    $readmemh({case_folder, "/", name, "/pairs.hex"}, pairs);
    $readmemh({case_folder, "/", name, "/records.hex"}, records);
    loaded_case  = name;
    case_records = 0;
    case_pairs   = 0;
    for (index = 0; index < OPS_MAX && ops[index][63:56] != OP_END; index++) begin
      if (ops[index][63:56] == OP_RECORDS || ops[index][63:56] == OP_OPTIONAL)
        case_records += int'(ops[index][31:0]);
      if (ops[index][63:56] == OP_SEGMENT)
        case_pairs += int'(ops[index][31:0]);
    end
    count = index;
    check(count > 0 && count < OPS_MAX, $sformatf("case %s: ops.hex missing or without its end", name));

    // Bands that the case configures
    configured = 0;
    for (index = 0; index < count; index++)
      if (ops[index][63:56] == OP_WRITE && band_address(ops[index][43:32], band) && band + 1 > configured)
        configured = band + 1;
    check(configured == bands, $sformatf("case %s configures %0d bands, but ID gives BAND_COUNT %0d",
                                         name, configured, bands));
    check(case_pairs <= PAIRS_MAX && pairs[case_pairs - 1][35:34] == 2'b00 && pairs[case_pairs][35:34] == 2'b11,
          $sformatf("case %s: pairs.hex does not hold the %0d pairs of its segments", name, case_pairs));
    check(case_records <= RECORDS_MAX && case_records % 3 == 0,
          $sformatf("case %s: %0d records expected, not whole reports", name, case_records));

    // Frame of every report, counted from the start of the case
    frame = -1;
    previous = 4'h0;
    for (index = 0; index < case_records; index += 3) begin
      if (index == 0 || records[index][59:56] != previous)
        frame++;
      previous = records[index][59:56];
      report_frame[index / 3] = frame;
    end
    case_frames = frame + 1;
    $display("case %s: %0d ops, %0d pairs, %0d records in %0d frames", name, count, case_pairs, case_records,
             case_frames);
  endtask

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  typedef struct packed {
    logic        counted;
    logic        measured;
    logic [35:0] pair;
  } scheduled_pair_t;

  longint          schedule_edges [$];
  scheduled_pair_t schedule_pairs [$];
  longint          pairs_scheduled          = 0;
  longint          pairs_driven             = 0;
  longint          last_pair_edge           = -1000000;
  bit              idle_noise               = 1'b0;
  bit              random_gaps              = 1'b0;
  int              frames_since_core_reset  = 0;

  // Frames of the case, for the throughput figure
  int              figure_frames            = 0;
  longint          frame_first_edge [FRAMES_MAX];
  longint          frame_last_edge  [FRAMES_MAX];
  longint          frame_pair_count [FRAMES_MAX];

  // A pair scheduled for label L is driven after the edge at which clk_edges
  // becomes L and is sampled by the DUT at the following edge. Pairs are
  // scheduled at a falling edge of clk, where L = clk_edges + 1 is the first
  // label that can still be met.
  always @(posedge clk) begin : pixel_driver
    longint          label;
    scheduled_pair_t entry;
    label = clk_edges + 1;
    while (schedule_edges.size() != 0 && schedule_edges[0] < label) begin
      fail($sformatf("bench: pair for edge %0d scheduled after its time", schedule_edges[0]));
      void'(schedule_edges.pop_front());
      void'(schedule_pairs.pop_front());
      pairs_driven++;
    end
    if (schedule_edges.size() != 0 && schedule_edges[0] == label) begin
      entry = schedule_pairs.pop_front();
      void'(schedule_edges.pop_front());
      pix_valid <= 1'b1;
      pix_data  <= entry.pair[31:0];
      pix_sof   <= entry.pair[32];
      pix_sol   <= entry.pair[33];
      pairs_driven++;
      if (entry.counted)
        frames_since_core_reset++;
      if (entry.measured && entry.pair[32]) begin
        if (figure_frames < FRAMES_MAX) begin
          frame_first_edge[figure_frames] = label;
          frame_last_edge[figure_frames]  = label;
          frame_pair_count[figure_frames] = 1;
        end
        figure_frames++;
      end else if (entry.measured && figure_frames > 0 && figure_frames <= FRAMES_MAX) begin
        frame_last_edge[figure_frames - 1] = label;
        frame_pair_count[figure_frames - 1]++;
      end
    end else begin
      pix_valid <= 1'b0;
      if (idle_noise) begin
        pix_data <= random_gap();
        pix_sof  <= random_gap() % 2 == 0;
        pix_sol  <= random_gap() % 2 == 0;
      end else begin
        pix_data <= '0;
        pix_sof  <= 1'b0;
        pix_sol  <= 1'b0;
      end
    end
  end

  task automatic schedule_pair(input longint label, input logic [35:0] pair, input bit counted, input bit measured);
    if (schedule_edges.size() != 0 && schedule_edges[$] >= label)
      fail($sformatf("bench: pair for edge %0d scheduled out of order", label));
    schedule_edges.push_back(label);
    schedule_pairs.push_back({counted, measured, pair});
    pairs_scheduled++;
    if (label > last_pair_edge)
      last_pair_edge = label;
  endtask

  task automatic flush_pixels();
    schedule_edges.delete();
    schedule_pairs.delete();
    pairs_scheduled = pairs_driven;
  endtask

  // Stray and probe pairs from the next falling edge on, one cycle apart
  // unless spacing says otherwise
  task automatic send_probe(input logic [35:0] pair, input bit counted, input int spacing = 1);
    @(negedge clk);
    schedule_pair(clk_edges + spacing, pair, counted, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
  endtask

  // ==========================================================================
  // Record sink
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  logic [63:0] received [RECORDS_MAX];
  longint      received_count   = 0;
  longint      last_record_edge = 0;
  int          ready_mode       = READY_ALWAYS;
  bit          holding          = 1'b0;
  logic [63:0] held_data        = '0;
  bit          reset_valid_seen = 1'b0;
  longint      hold_checks      = 0;

  always @(posedge clk) begin : record_sink
    if (rec_valid && rec_ready) begin
      if (received_count < RECORDS_MAX)
        received[received_count] = rec_data;
      received_count++;
      last_record_edge = clk_edges;
    end

    // rst_n passes a two-stage synchronizer, so rec_valid must be low from the
    // fourth edge of a core reset on
    if (started && !rst_n && core_low_clk >= 3 && rec_valid && !reset_valid_seen) begin
      reset_valid_seen = 1'b1;
      fail("rec_valid high during a core reset");
    end
    if (rst_n)
      reset_valid_seen = 1'b0;

    if (holding && rst_n && core_low_clk == 0) begin
      hold_checks++;
      if (!rec_valid)
        fail("rec_valid dropped while the record was not taken");
      else if (rec_data != held_data)
        fail($sformatf("rec_data changed from %016h to %016h while the record was not taken", held_data, rec_data));
    end
    holding   = rec_valid && !rec_ready;
    held_data = rec_data;

    case (ready_mode)
      READY_RANDOM: rec_ready <= random_ready() % 2 == 0;
      READY_HELD:   rec_ready <= 1'b0;
      default:      rec_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Interrupt monitors
  // ==========================================================================

  bit irq_quiet          = 1'b0;
  bit irq_quiet_reported = 1'b0;
  bit irq_reset_reported = 1'b0;

  always @(posedge pclk) begin : irq_monitor
    if (irq_quiet && irq && !irq_quiet_reported) begin
      irq_quiet_reported = 1'b1;
      fail("irq raised where no event may be reported");
    end
    if (!irq_quiet)
      irq_quiet_reported = 1'b0;
    if (started && !presetn && apb_low_pclk >= 1 && irq && !irq_reset_reported) begin
      irq_reset_reported = 1'b1;
      fail("irq high during an APB reset");
    end
    if (presetn)
      irq_reset_reported = 1'b0;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_owned           = 1'b0;
  real         apb_drive_time      = -1.0;
  bit          irq_at_completion   = 1'b0;
  longint      apb_completion_edge = 0;
  longint      apb_transfers       = 0;
  logic [31:0] staging_shadow  [64];
  bit          staging_written [64];

  task automatic apb_claim();
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1'b1;
  endtask

  task automatic apb_free();
    apb_owned = 1'b0;
  endtask

  // Transfers run in one process that callers hand their request to, so
  // that Verilator does not copy the bus cycle into every caller
  bit          apb_request     = 1'b0;
  bit          request_write   = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata   = '0;
  bit          request_relaxed = 1'b0;
  logic [31:0] response_rdata  = '0;
  bit          response_error  = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit relaxed = 1'b0);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_relaxed = relaxed;
    apb_request     = 1'b1;
    wait (!apb_request);
    rdata = response_rdata;
    error = response_error;
  endtask

  // Inputs change DRIVE_DELAY after a pclk edge, and outputs are read at the
  // edge, before the DUT updates them. A transfer that follows another
  // starts in the cycle after the completing edge.
  initial begin : apb_engine
    int waits;
    bit done;
    forever begin
      wait (apb_request);
      if ($realtime != apb_drive_time) begin
        @(posedge pclk);
        #(DRIVE_DELAY);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_wdata;
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;

      waits = 0;
      done  = 1'b0;
      while (!done && waits <= (request_relaxed ? 64 : 8)) begin
        @(posedge pclk);
        if (apb_pready)
          done = 1'b1;
        else
          waits++;
      end
      response_rdata      = apb_prdata;
      response_error      = apb_pslverr;
      irq_at_completion   = irq;
      apb_completion_edge = pclk_edges;
      #(DRIVE_DELAY);
      apb_psel       = 1'b0;
      apb_penable    = 1'b0;
      apb_pwrite     = 1'b0;
      apb_drive_time = $realtime;
      apb_transfers++;

      if (!done)
        fail($sformatf("APB %s 0x%03h: apb_pready never rose", request_write ? "write" : "read", request_address));
      else if (!request_relaxed)
        check(waits == 1, $sformatf("APB %s 0x%03h: %0d wait states, expected exactly 1",
                                    request_write ? "write" : "read", request_address, waits));
      apb_request = 1'b0;
    end
  end

  function automatic bit staging_address(input logic [11:0] address);
    return (address >= REG_FRAME_SIZE && address <= REG_WEIGHT_B) ||
           (address >= REG_BAND && address < REG_BAND + 12'h028) || address == REG_IRQ_ENABLE;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 1'b0);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
    check(error == refused, $sformatf("write 0x%03h <= 0x%08h: apb_pslverr %0d, expected %0d",
                                      address, data, error, refused));
    if (!error && staging_address(address)) begin
      staging_shadow[address[7:2]]  = data;
      staging_written[address[7:2]] = 1'b1;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read 0x%03h: apb_pslverr set", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    check(value == expected, $sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic wait_idle(input logic [11:0] address, input string name);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(address, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    check(!value[0], $sformatf("%s still set after %0d reads", name, polls));
  endtask

  task automatic wait_core_running();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[CORE_RESET_BIT] && polls < POLL_LIMIT);
    check(!value[CORE_RESET_BIT], $sformatf("CORE_RESET still set %0d reads after rst_n rose", polls));
  endtask

  task automatic read_baseline(input int tile, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_BASE_INDEX, tile);
    apb_write(REG_BASE_CMD, 32'h2);
    wait_idle(REG_BASE_CMD, "BASE_BUSY");
    apb_read(REG_BASE_RDATA_LO, low);
    apb_read(REG_BASE_RDATA_HI, high);
    word = {high, low};
  endtask

  task automatic write_baseline(input int tile, input logic [31:0] value);
    apb_write(REG_BASE_INDEX, tile);
    apb_write(REG_BASE_WDATA, value);
    apb_write(REG_BASE_CMD, 32'h1);
    wait_idle(REG_BASE_CMD, "BASE_BUSY");
  endtask

  // The host writes its staging values again after an APB reset
  task automatic replay_staging();
    for (int slot = 0; slot < 64; slot++)
      if (staging_written[slot])
        apb_write({4'h0, 6'(slot), 2'b00}, staging_shadow[slot]);
  endtask

  // ==========================================================================
  // Register definitions
  // ==========================================================================

  function automatic bit band_address(input logic [11:0] address, output int band);
    band = int'((address - REG_BAND) >> 3);
    return address >= REG_BAND && address < REG_BAND + 12'h028;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    int band;
    if (band_address(address, band))
      return band < bands ? 32'h03FF_03FF : 32'h0;
    case (address)
      REG_IRQ_ENABLE:  return 32'h0000_003F;
      REG_FRAME_SIZE:  return 32'h0000_1F1F;
      REG_EDGE:        return 32'h00FF_7FFF;
      REG_DRIFT:       return 32'h0000_0007;
      REG_DRIFT_LIMIT: return 32'h7FFF_7FFF;
      REG_BLUR:        return 32'h000F_01FF;
      REG_WEIGHT_A:    return 32'hFFFF_FFFF;
      REG_WEIGHT_B:    return 32'h0000_00FF;
      REG_BASE_INDEX:  return 32'h0000_01FF;
      REG_BASE_WDATA:  return 32'hFFFF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(input logic [11:0] address);
    case (address)
      REG_ID:          return id_value;
      REG_FRAME_SIZE:  return 32'h0000_0204;
      REG_EDGE:        return 32'h0010_0200;
      REG_DRIFT:       return 32'h0000_0003;
      REG_DRIFT_LIMIT: return 32'h7FFF_7FFF;
      REG_BLUR:        return 32'h0001_0000;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    int band;
    if (band_address(address, band))
      return $sformatf("BAND_%0d_%s", band, address[2] ? "B" : "A");
    case (address)
      REG_ID:            return "ID";
      REG_STATUS:        return "STATUS";
      REG_IRQ_ENABLE:    return "IRQ_ENABLE";
      REG_COMMIT:        return "COMMIT";
      REG_FRAME_SIZE:    return "FRAME_SIZE";
      REG_EDGE:          return "EDGE";
      REG_DRIFT:         return "DRIFT";
      REG_DRIFT_LIMIT:   return "DRIFT_LIMIT";
      REG_BLUR:          return "BLUR";
      REG_WEIGHT_A:      return "WEIGHT_A";
      REG_WEIGHT_B:      return "WEIGHT_B";
      REG_BASE_INDEX:    return "BASE_INDEX";
      REG_BASE_WDATA:    return "BASE_WDATA";
      REG_BASE_CMD:      return "BASE_CMD";
      REG_BASE_RDATA_LO: return "BASE_RDATA_LO";
      REG_BASE_RDATA_HI: return "BASE_RDATA_HI";
      default:           return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Every register of the map with a stated reset value
  task automatic check_defaults(input string when);
    logic [11:0] address;
    logic [31:0] value;
    apb_read(REG_ID, value);
    check(value == id_value, $sformatf("%s: ID reads 0x%08h, expected 0x%08h", when, value, id_value));
    apb_read(REG_STATUS, value);
    check(value == 32'h0, $sformatf("%s: STATUS reads 0x%08h, expected 0", when, value));
    for (address = REG_IRQ_ENABLE; address <= REG_WEIGHT_B; address += 12'h4) begin
      apb_read(address, value);
      check(value == register_default(address), $sformatf("%s: %s reads 0x%08h, expected 0x%08h", when,
            register_name(address), value, register_default(address)));
    end
    for (address = REG_BAND; address < REG_BAND + 12'h028; address += 12'h4) begin
      apb_read(address, value);
      check(value == 32'h0, $sformatf("%s: %s reads 0x%08h, expected 0", when, register_name(address), value));
    end
    for (address = REG_BASE_INDEX; address <= REG_BASE_CMD; address += 12'h4) begin
      apb_read(address, value);
      check(value == 32'h0, $sformatf("%s: %s reads 0x%08h, expected 0", when, register_name(address), value));
    end
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic string describe(input int kind, input logic [63:0] word);
    case (kind)
      0: return $sformatf("kind %0d event %0d no_data %0d frame %0d row %0d col %0d edges %0d mean_w %0d sharp %0d",
                          word[63:62], word[61], word[60], word[59:56], word[55:52], word[51:47], word[45:32],
                          word[31:16], word[15:0]);
      1: return $sformatf("R_0 %0d R_1 %0d R_2 %0d R_3 %0d", word[15:0], word[31:16], word[47:32], word[63:48]);
      default: return $sformatf("kind %0d drift_w %0d drift_s %0d R_4 %0d", word[63:62], $signed(word[47:32]),
                                $signed(word[31:16]), word[15:0]);
    endcase
  endfunction

  // Case progress
  int          op_index         = 0;
  int          pair_index       = 0;
  int          record_index     = 0;
  longint      stream_base      = 0;
  int          frame_offset     = 0;
  bit          case_abort       = 1'b0;
  bit          overflow_mode    = 1'b0;
  bit          require_no_data  = 1'b0;
  int          record_mismatches = 0;
  int          blur_seen        = 0;
  logic [5:0]  status_extra     = 6'h0;
  bit          frame_probe      = 1'b0;
  int          band_shift       = 0;
  logic [39:0] case_weights     = '0;
  longint      segment_first    = 0;
  int          segment_serial   = 0;
  int          segment_length   = 0;
  bit          frame_ok   [FRAMES_MAX];

  // Baseline store as the host and the records have left it
  logic [31:0] baseline_written [TILE_SLOTS];
  bit          baseline_known   [TILE_SLOTS];
  logic [31:0] drift_reported   [TILE_SLOTS];

  // Drift limits committed and those of the frame being sent
  logic [31:0] committed_limits   = 32'h7FFF_7FFF;
  logic [31:0] frame_limits       = 32'h7FFF_7FFF;
  bit          drift_rule_checks  = 1'b0;
  bit          irq_follows_status = 1'b0;

  // Drift rule situations met by the reported tiles
  localparam int RULE_AT_LIMIT      = 0;
  localparam int RULE_PAST_POSITIVE = 1;
  localparam int RULE_PAST_NEGATIVE = 2;
  localparam int RULE_MIXED_SIGNS   = 3;
  localparam int RULE_REVISION_1    = 4;
  localparam int RULE_LIMIT_ZERO    = 5;
  localparam int RULE_LIMIT_FULL    = 6;
  localparam int RULE_CLAMPED_LOW   = 7;
  localparam int RULE_NO_DATA       = 8;
  localparam int RULE_SITUATIONS    = 9;
  int          rule_tiles       = 0;
  int          rule_seen        [RULE_SITUATIONS];

  // With band_shift set, band b + band_shift computes what band b did, so
  // the ratios move along with it
  function automatic logic [63:0] expected_record(input int index);
    logic [63:0] word;
    logic [15:0] ratio   [5];
    logic [15:0] shifted [5];
    int          first;
    word = records[index];
    if (index % 3 == 0)
      word[59:56] = word[59:56] + 4'(frame_offset);
    if (band_shift != 0 && index % 3 != 0) begin
      first = index - index % 3;
      for (int band = 0; band < 4; band++)
        ratio[band] = records[first + 1][16 * band +: 16];
      ratio[4] = records[first + 2][15:0];
      for (int band = 0; band < 5; band++)
        shifted[band] = 16'h0;
      for (int band = 0; band < bands; band++)
        shifted[(band + band_shift) % bands] = ratio[band];
      if (index % 3 == 1)
        word = {shifted[3], shifted[2], shifted[1], shifted[0]};
      else
        word[15:0] = shifted[4];
    end
    return word;
  endfunction

  function void compare_record(input int index);
    logic [63:0] expected;
    logic [63:0] actual;
    logic [63:0] first;
    int          kind;
    int          tile;
    kind     = index % 3;
    expected = expected_record(index);
    actual   = received[stream_base + index];
    first    = expected_record(index - kind);
    checks++;
    if (actual != expected) begin
      record_mismatches++;
      if (report_frame[index / 3] < FRAMES_MAX)
        frame_ok[report_frame[index / 3]] = 1'b0;
      fail($sformatf("record %0d (R%0d of frame %0d tile row %0d col %0d): expected %016h, got %016h",
                     index, kind, first[59:56], first[55:52], first[51:47], expected, actual));
      if (failures <= FAILURES_SHOWN)
        $display("    expected %s\n    got      %s", describe(kind, expected), describe(kind, actual));
    end
    if (require_no_data && kind == 0)
      check(actual[60] && !actual[61], $sformatf("record %0d: NO_DATA %0d EVENT %0d, expected NO_DATA without EVENT",
                                                 index, actual[60], actual[61]));
    if (kind == 2) begin
      first = received[stream_base + index - 2];
      tile  = int'({first[55:52], first[51:47]});
      if (drift_rule_checks)
        check_drift_rule(first, actual, tile);
      drift_reported[tile] = {actual[47:32], actual[31:16]};
    end
  endfunction

  function automatic string rule_situation(input int situation);
    case (situation)
      RULE_AT_LIMIT:      return "a drift at its limit";
      RULE_PAST_POSITIVE: return "a positive drift one past its limit";
      RULE_PAST_NEGATIVE: return "a negative drift one past its limit";
      RULE_MIXED_SIGNS:   return "drifts of both signs, one past its limit";
      RULE_REVISION_1:    return "a drift event of revision 1 alone";
      RULE_LIMIT_ZERO:    return "a limit of 0";
      RULE_LIMIT_FULL:    return "a drift of 32767 against a limit of 0x7FFF";
      RULE_CLAMPED_LOW:   return "a drift clamped to -32768";
      default:            return "no data with a kept drift past its limit";
    endcase
  endfunction

  // Revision 2 compares the signed drifts with the limits, so a negative
  // drift never raises an event. NO_DATA keeps the drift and raises none.
  function void check_drift_rule(input logic [63:0] head, input logic [63:0] tail, input int tile);
    int drift_s;
    int drift_w;
    int limit_s;
    int limit_w;
    bit above;
    bit beyond;
    drift_s = int'($signed(tail[31:16]));
    drift_w = int'($signed(tail[47:32]));
    limit_s = int'(frame_limits[14:0]);
    limit_w = int'(frame_limits[30:16]);
    above   = drift_s > limit_s || drift_w > limit_w;
    beyond  = drift_s < -limit_s || drift_w < -limit_w;
    rule_tiles++;
    if (head[60]) begin
      check(!head[61], $sformatf("drift rule, tile row %0d col %0d: EVENT set with NO_DATA", head[55:52], head[51:47]));
      check({tail[47:32], tail[31:16]} == drift_reported[tile],
            $sformatf("drift rule, tile row %0d col %0d: NO_DATA drift %0d, %0d, expected the kept %0d, %0d",
                      head[55:52], head[51:47], drift_s, drift_w, $signed(drift_reported[tile][15:0]),
                      $signed(drift_reported[tile][31:16])));
      if (above || beyond)
        rule_seen[RULE_NO_DATA]++;
      return;
    end
    check(head[61] == above, $sformatf("drift rule, tile row %0d col %0d: EVENT %0d with DRIFT_S %0d, DRIFT_W %0d against limits %0d, %0d",
                                       head[55:52], head[51:47], head[61], drift_s, drift_w, limit_s, limit_w));
    if (drift_s == limit_s || drift_w == limit_w)
      rule_seen[RULE_AT_LIMIT]++;
    if (drift_s == limit_s + 1 || drift_w == limit_w + 1)
      rule_seen[RULE_PAST_POSITIVE]++;
    if (drift_s == -limit_s - 1 || drift_w == -limit_w - 1)
      rule_seen[RULE_PAST_NEGATIVE]++;
    if (drift_s * drift_w < 0 && (above || beyond))
      rule_seen[RULE_MIXED_SIGNS]++;
    if (beyond && !above)
      rule_seen[RULE_REVISION_1]++;
    if (limit_s == 0 || limit_w == 0)
      rule_seen[RULE_LIMIT_ZERO]++;
    if ((limit_s == 32'h7FFF && drift_s == 32767) || (limit_w == 32'h7FFF && drift_w == 32767))
      rule_seen[RULE_LIMIT_FULL]++;
    if (drift_s == -32768 || drift_w == -32768)
      rule_seen[RULE_CLAMPED_LOW]++;
  endfunction

  // ==========================================================================
  // Case operations
  // ==========================================================================

  task automatic send_segment(input int count, input int mode, output longint first_label);
    longint label;
    longint earliest;
    int     burst;
    @(negedge clk);
    earliest = clk_edges + 1;
    case (mode)
      0:       label = last_pair_edge + FRAME_GAP + random_below(32);
      1:       label = last_pair_edge + FRAME_GAP;
      default: label = last_pair_edge + 1;
    endcase
    if (label < earliest) begin
      if (mode != 0)
        fail($sformatf("bench: segment with gap mode %0d due at edge %0d, but the earliest edge is %0d",
                       mode, label, earliest));
      label = earliest;
    end
    first_label    = label;
    segment_first  = pairs_driven + schedule_edges.size();
    segment_length = count;
    segment_serial++;

    // Bursts of 1 to 15 pairs between runs of 1 to 6 idle cycles, about 30% idle
    burst = 1 + int'(random_gap() % 15);
    for (int pair = 0; pair < count; pair++) begin
      if (random_gaps && pair > 0) begin
        burst--;
        if (burst == 0) begin
          label += 1 + longint'(random_gap() % 6);
          burst = 1 + int'(random_gap() % 15);
        end
      end
      schedule_pair(label, pairs[pair_index + pair], pairs[pair_index + pair][32], 1'b1);
      label++;
    end
    pair_index += count;

    // Gap boundary after the completed frame: a start of frame at 127 cycles
    // is refused with ERR_GAP, one at 128 starts a frame that a start of line
    // at pair 1 then abandons with ERR_LINE
    if (frame_probe) begin
      label = last_pair_edge;
      schedule_pair(label + FRAME_GAP - 1, PAIR_SOF, 1'b0, 1'b0);
      schedule_pair(label + FRAME_GAP,     PAIR_SOF, 1'b1, 1'b0);
      schedule_pair(label + FRAME_GAP + 1, PAIR_SOL, 1'b0, 1'b0);
      status_extra = EVENT_ERR_GAP | EVENT_ERR_LINE;
      frame_probe  = 1'b0;
    end
  endtask

  task automatic expect_records(input int count);
    int     target;
    longint deadline;
    target   = record_index + count;
    deadline = (last_pair_edge > clk_edges ? last_pair_edge : clk_edges) + RECORD_TIMEOUT;
    if (overflow_mode) begin
      // Reports are dropped, so wait for the stream to fall quiet
      while (!case_abort && (clk_edges < last_pair_edge + 600 || clk_edges < last_record_edge + 600))
        @(posedge clk);
      record_index = target;
      return;
    end
    while (!case_abort && received_count - stream_base < target && clk_edges < deadline)
      @(posedge clk);
    if (case_abort)
      return;
    if (received_count - stream_base < target) begin
      fail($sformatf("records: %0d of %0d received %0d cycles after the last pair; first missing record %0d, expected %016h",
                     received_count - stream_base, target, RECORD_TIMEOUT, received_count - stream_base,
                     expected_record(int'(received_count - stream_base))));
      for (int index = int'(received_count - stream_base); index < target; index++)
        if (report_frame[index / 3] < FRAMES_MAX)
          frame_ok[report_frame[index / 3]] = 1'b0;
    end
    for (int index = record_index; index < target && stream_base + index < received_count; index++)
      compare_record(index);
    record_index = target;
  endtask

  // A report whose handover the abandon may or may not have met: when it
  // arrives it must be exact, and when it does not its records are skipped
  task automatic expect_optional_report(input int count);
    longint arrived;
    while (!case_abort && (clk_edges < last_pair_edge + 600 || clk_edges < last_record_edge + 600))
      @(posedge clk);
    if (case_abort)
      return;
    arrived = received_count - stream_base - record_index;
    check(arrived == 0 || arrived == count,
          $sformatf("optional report: %0d records arrived, expected none or %0d", arrived, count));
    if (arrived == 0) begin
      stream_base -= count;
      $display("%0.3f ns: optional report not sent", $realtime);
    end else begin
      for (int index = record_index; index < record_index + count && stream_base + index < received_count; index++)
        compare_record(index);
      $display("%0.3f ns: optional report sent", $realtime);
    end
    record_index += count;
  endtask

  task automatic expect_status(input logic [5:0] bits);
    logic [31:0] value;
    logic [5:0]  expected;
    repeat (EVENT_SETTLE)
      @(posedge pclk);
    apb_read(REG_STATUS, value);
    expected     = bits | status_extra;
    status_extra = 6'h0;
    if (overflow_mode)
      expected = expected | EVENT_OVERFLOW;
    check(value[5:0] == expected, $sformatf("STATUS events 0x%02h, expected 0x%02h", value[5:0], expected));
    check(!value[CORE_RESET_BIT], "STATUS shows CORE_RESET while the core runs");
    if (irq_follows_status)
      check(irq_at_completion == |(value[5:0] & staging_shadow[REG_IRQ_ENABLE[7:2]][5:0]),
            $sformatf("irq %0d with STATUS events 0x%02h and IRQ_ENABLE 0x%02h", irq_at_completion, value[5:0],
                      staging_shadow[REG_IRQ_ENABLE[7:2]][5:0]));
    if (value[1])
      blur_seen++;
    if (value[5:0] != 6'h0) begin
      apb_write(REG_STATUS, {26'h0, value[5:0]});
      if (irq_follows_status) begin
        repeat (2)
          @(posedge pclk);
        check(!irq, $sformatf("irq high two pclk cycles after STATUS events 0x%02h were cleared", value[5:0]));
      end
    end
  endtask

  task automatic execute_op(input int index);
    logic [63:0] op;
    logic [23:0] arg;
    logic [31:0] data;
    longint      first_label;
    op   = ops[index];
    arg  = op[55:32];
    data = op[31:0];
    case (op[63:56])
      OP_WRITE: begin
        apb_claim();
        if (band_shift != 0)
          write_shifted(arg[11:0], data, arg[23]);
        else
          apb_write(arg[11:0], data, arg[23]);
        apb_free();
      end
      OP_COMMIT: begin
        apb_claim();
        apb_write(REG_COMMIT, 32'h1);
        wait_idle(REG_COMMIT, "COMMIT_BUSY");
        if (staging_written[REG_DRIFT_LIMIT[7:2]])
          committed_limits = staging_shadow[REG_DRIFT_LIMIT[7:2]] & register_mask(REG_DRIFT_LIMIT);
        apb_free();
      end
      OP_BASELINE: begin
        apb_claim();
        write_baseline(int'(arg[8:0]), data);
        baseline_written[arg[8:0]] = data;
        baseline_known[arg[8:0]]   = 1'b1;
        drift_reported[arg[8:0]]   = 32'h0;
        apb_free();
      end
      OP_SEGMENT: begin
        frame_limits = committed_limits;
        send_segment(int'(data), int'(arg[1:0]), first_label);
        wait (pairs_driven >= pairs_scheduled || case_abort);
      end
      OP_RECORDS:
        expect_records(int'(data));
      OP_OPTIONAL:
        expect_optional_report(int'(data));
      OP_STATUS: begin
        apb_claim();
        expect_status(data[5:0]);
        apb_free();
      end
      default: begin
        fail($sformatf("case %s: unknown op %016h at %0d", loaded_case, op, index));
        case_abort = 1'b1;
      end
    endcase
  endtask

  // Band registers and weights go to band b + band_shift
  task automatic write_shifted(input logic [11:0] address, input logic [31:0] data, input bit refused);
    int          band;
    logic [39:0] moved;
    if (band_address(address, band) && band < bands) begin
      apb_write(REG_BAND + 12'(8 * ((band + band_shift) % bands)) + {9'h0, address[2], 2'b00}, data, refused);
    end else if (address == REG_WEIGHT_A || address == REG_WEIGHT_B) begin
      if (address == REG_WEIGHT_A)
        case_weights[31:0] = data;
      else
        case_weights[39:32] = data[7:0];
      moved = case_weights;
      for (int source = 0; source < bands; source++)
        moved[8 * ((source + band_shift) % bands) +: 8] = case_weights[8 * source +: 8];
      apb_write(REG_WEIGHT_A, moved[31:0], refused);
      apb_write(REG_WEIGHT_B, {24'h0, moved[39:32]}, refused);
    end else
      apb_write(address, data, refused);
  endtask

  // The ops up to the next segment run once half of that segment is sent
  task automatic execute_overlap(input int index, output int next);
    int     segment;
    longint first_label;
    segment = index + 1;
    while (segment < OPS_MAX && ops[segment][63:56] != OP_SEGMENT && ops[segment][63:56] != OP_END)
      segment++;
    if (ops[segment][63:56] != OP_SEGMENT) begin
      fail($sformatf("case %s: overlap at op %0d without a following segment", loaded_case, index));
      next = segment;
      return;
    end
    send_segment(int'(ops[segment][31:0]), int'(ops[segment][33:32]), first_label);
    wait (pairs_driven >= segment_first + segment_length / 2 || case_abort);
    for (int other = index + 1; other < segment && !case_abort; other++)
      execute_op(other);
    wait (pairs_driven >= pairs_scheduled || case_abort);
    next = segment + 1;
  endtask

  // Cases also run in a process of their own, for the same reason
  bit    case_request   = 1'b0;
  string request_case   = "";
  int    request_offset = 0;

  // +case=NAME runs another case in place of the test's own
  task automatic run_case(input string name, input int offset);
    request_case   = case_choice != "" ? case_choice : name;
    request_offset = offset;
    case_request   = 1'b1;
    wait (!case_request);
  endtask

  initial begin : case_engine
    forever begin
      wait (case_request);
      execute_case(request_case, request_offset);
      case_request = 1'b0;
    end
  end

  task automatic execute_case(input string name, input int offset);
    load_case(name);
    op_index          = 0;
    pair_index        = 0;
    record_index      = 0;
    stream_base       = received_count;
    frame_offset      = offset;
    case_abort        = 1'b0;
    record_mismatches = 0;
    figure_frames     = 0;
    for (int frame = 0; frame < FRAMES_MAX; frame++)
      frame_ok[frame] = 1'b1;
    $display("%0.3f ns: case %s from its start, frame number offset %0d", $realtime, name, offset);

    while (!case_abort && op_index < OPS_MAX && ops[op_index][63:56] != OP_END) begin
      if (ops[op_index][63:56] == OP_OVERLAP)
        execute_overlap(op_index, op_index);
      else begin
        execute_op(op_index);
        op_index++;
      end
    end
    if (case_abort) begin
      $display("%0.3f ns: case %s stopped at op %0d by a reset", $realtime, name, op_index);
      return;
    end

    // Nothing beyond the expected records may arrive
    repeat (1000)
      @(posedge clk);
    if (overflow_mode)
      check_dropped_reports();
    else
      check(received_count - stream_base == case_records,
            $sformatf("case %s: %0d records received, expected %0d", name, received_count - stream_base, case_records));
    $display("%0.3f ns: case %s done, %0d records received, %0d mismatched", $realtime, name,
             received_count - stream_base, record_mismatches);
  endtask

  // With rec_ready held low the FIFO keeps whole reports up to its size and
  // drops the rest. Received reports must be whole, in order and unrepeated.
  task automatic check_dropped_reports();
    int  received_records;
    int  reports;
    int  next;
    int  kept_first;
    int  dropped;
    bit  gap_seen;
    bit  broken;
    bit  found;
    received_records = int'(received_count - stream_base);
    reports          = case_records / 3;
    next             = 0;
    kept_first       = -1;
    dropped          = 0;
    gap_seen         = 1'b0;
    broken           = 1'b0;
    check(received_records % 3 == 0, $sformatf("%0d records received, not whole reports", received_records));
    for (int report = 0; report < received_records / 3; report++) begin
      found = 1'b0;
      for (int candidate = next; candidate < reports && !found; candidate++) begin
        if (received[stream_base + 3 * report]     == records[3 * candidate] &&
            received[stream_base + 3 * report + 1] == records[3 * candidate + 1] &&
            received[stream_base + 3 * report + 2] == records[3 * candidate + 2]) begin
          found = 1'b1;
          if (candidate != next) begin
            dropped += candidate - next;
            if (!gap_seen)
              kept_first = next;
            else
              broken = 1'b1;
            gap_seen = 1'b1;
          end
          next = candidate + 1;
        end
      end
      checks++;
      if (!found) begin
        fail($sformatf("received report %0d (records %0d to %0d) is no later expected report: torn, repeated or reordered",
                       report, 3 * report, 3 * report + 2));
        $display("    first record %016h", received[stream_base + 3 * report]);
        break;
      end
    end
    if (!gap_seen)
      kept_first = next;
    $display("reports: %0d expected, %0d received, %0d kept before the first drop, %0d dropped",
             reports, received_records / 3, kept_first, dropped + reports - next);
    check(dropped + reports - next > 0, "no report was dropped while rec_ready was held low");
    check(kept_first >= FIFO_REPORTS && kept_first <= FIFO_REPORTS + 1,
          $sformatf("%0d reports kept before the first drop, expected %0d or %0d (32-record FIFO and output stage)",
                    kept_first, FIFO_REPORTS, FIFO_REPORTS + 1));
    check(!broken && next == reports, "reports after rec_ready returned do not run to the last report");
  endtask

  // BASE_RDATA of every tile that the case wrote, against the last report
  task automatic check_baselines();
    logic [63:0] word;
    int          tiles;
    tiles = 0;
    for (int tile = 0; tile < TILE_SLOTS; tile++) begin
      if (!baseline_known[tile])
        continue;
      read_baseline(tile, word);
      tiles++;
      check(word[31:0] == baseline_written[tile],
            $sformatf("tile 0x%03h: BASE_RDATA_LO 0x%08h, expected the written baseline 0x%08h",
                      tile, word[31:0], baseline_written[tile]));
      check(word[63:32] == drift_reported[tile],
            $sformatf("tile 0x%03h: BASE_RDATA_HI 0x%08h, expected the last reported drift 0x%08h",
                      tile, word[63:32], drift_reported[tile]));
    end
    $display("baseline store: %0d tiles read back", tiles);
  endtask

  function automatic real pixels_per_cycle();
    longint pixels;
    longint cycles;
    pixels = 0;
    cycles = 0;
    for (int frame = 0; frame < figure_frames && frame < FRAMES_MAX && frame < case_frames; frame++) begin
      if (!frame_ok[frame])
        continue;
      pixels += 2 * frame_pair_count[frame];
      cycles += frame_last_edge[frame] - frame_first_edge[frame] + 1;
    end
    return cycles == 0 ? 0.0 : real'(pixels) / real'(cycles);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint received_at_release = 0;

  task automatic nudge_off_edges();
    while (clk_rise_distance($realtime) < EDGE_CLEARANCE || pclk_rise_distance($realtime) < EDGE_CLEARANCE)
      #(0.7);
  endtask

  task automatic start_reset(input bit core, input bit apb);
    nudge_off_edges();
    if (core) begin
      rst_n = 1'b0;
      frames_since_core_reset = 0;
      flush_pixels();
    end
    if (apb)
      presetn = 1'b0;
  endtask

  // rst_n rises at a falling clk edge once both minimums are met. With probe
  // set, pairs arrive in every cycle of the reset and in the three cycles
  // that must be ignored after it, then a start of frame and a start of line
  // at pair 1, which must give exactly ERR_LINE.
  task automatic end_core_reset(input int clk_cycles, input int pclk_cycles, input bit probe,
                                input bit with_apb = 1'b0);
    bit odd;
    int rounds;
    odd    = 1'b0;
    rounds = 0;
    forever begin
      @(negedge clk);
      if ((rounds > 0 || !probe) && core_low_clk >= clk_cycles && core_low_pclk >= pclk_cycles &&
          (!with_apb || (apb_low_clk >= 4 && apb_low_pclk >= 4)) &&
          pclk_rise_distance($realtime) >= EDGE_CLEARANCE)
        break;
      if (probe)
        schedule_pair(clk_edges + 1, odd ? PAIR_SOF : PAIR_PLAIN, 1'b0, 1'b0);
      odd = !odd;
      rounds++;
    end
    rst_n = 1'b1;
    received_at_release = received_count;
    if (probe) begin
      schedule_pair(clk_edges + 1, PAIR_PLAIN, 1'b0, 1'b0);
      schedule_pair(clk_edges + 2, PAIR_SOF,   1'b0, 1'b0);
      schedule_pair(clk_edges + 3, PAIR_SOF,   1'b1, 1'b0);
      schedule_pair(clk_edges + 4, PAIR_SOL,   1'b0, 1'b0);
      wait (pairs_driven >= pairs_scheduled);
    end
  endtask

  // presetn rises DRIVE_DELAY after a pclk edge, so a transfer issued right
  // after this task starts in the first pclk cycle after the release
  task automatic end_apb_reset(input int pclk_cycles, input int clk_cycles);
    forever begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      if (apb_low_pclk >= pclk_cycles && apb_low_clk >= clk_cycles && clk_rise_distance($realtime) >= EDGE_CLEARANCE)
        break;
    end
    presetn = 1'b1;
    apb_drive_time = $realtime;
  endtask

  task automatic first_access_read_id(input string when);
    logic [31:0] value;
    bit          error;
    apb_transfer(1'b0, REG_ID, 32'h0, value, error, 1'b1);
    check(!error && value == id_value, $sformatf("%s: read of ID in the first cycle after presetn rose gave 0x%08h, pslverr %0d",
                                                 when, value, error));
  endtask

  task automatic full_reset();
    start_reset(1'b1, 1'b1);
    repeat (12)
      @(posedge pclk);
    end_core_reset(8, 4, 1'b0, 1'b1);
    end_apb_reset(4, 4);
    apb_drive_time = -1.0;
    for (int slot = 0; slot < 64; slot++)
      staging_written[slot] = 1'b0;
    repeat (8)
      @(posedge pclk);
    wait_core_running();
  endtask

  // After a core reset with probe: the reset flag clears, the probe's ERR_LINE
  // is the only error, and no record leaves the block
  task automatic after_core_reset(input string when);
    logic [31:0] value;
    wait_core_running();
    repeat (EVENT_SETTLE)
      @(posedge pclk);
    apb_read(REG_STATUS, value);
    check(value[4:2] == EVENT_ERR_LINE[4:2],
          $sformatf("%s: STATUS errors 0x%02h after the reset probe, expected ERR_LINE alone", when, value[5:0]));
    apb_write(REG_STATUS, 32'h3F);
    check(received_count == received_at_release,
          $sformatf("%s: %0d records left the block after the core reset", when, received_count - received_at_release));
    check(!rec_valid, $sformatf("%s: rec_valid high after the core reset", when));
  endtask

  task automatic wait_for_pair(input int serial, input int index);
    wait (segment_serial > serial && pairs_driven >= segment_first + index);
    #(real'(random_below(7000)) / 1000.0);
  endtask

  // ==========================================================================
  // Register and interrupt checks
  // ==========================================================================

  task automatic check_registers();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] patterns [3];
    bit          error;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h0000_0000;

    // Staging and host registers
    for (address = REG_IRQ_ENABLE; address <= REG_BASE_WDATA; address += 12'h4) begin
      if (address == REG_COMMIT || address == REG_FRAME_SIZE || (address > REG_WEIGHT_B && address < REG_BAND) ||
          (address >= REG_BAND + 12'h028 && address < REG_BASE_INDEX))
        continue;
      mask = register_mask(address);
      for (int pattern = 0; pattern < 3; pattern++) begin
        apb_write(address, patterns[pattern]);
        read_expect(address, patterns[pattern] & mask, $sformatf("%s after writing 0x%08h", register_name(address),
                                                                 patterns[pattern]));
      end
    end

    // Frame size range
    apb_write(REG_FRAME_SIZE, 32'h0000_1014);
    read_expect(REG_FRAME_SIZE, 32'h0000_1014, "FRAME_SIZE 20 x 16 tiles");
    apb_write(REG_FRAME_SIZE, 32'h0000_0A0C);
    read_expect(REG_FRAME_SIZE, 32'h0000_0A0C, "FRAME_SIZE 12 x 10 tiles");
    apb_write(REG_FRAME_SIZE, 32'h0000_0203, 1'b1);
    apb_write(REG_FRAME_SIZE, 32'h0000_0215, 1'b1);
    apb_write(REG_FRAME_SIZE, 32'h0000_0104, 1'b1);
    apb_write(REG_FRAME_SIZE, 32'h0000_1104, 1'b1);
    apb_write(REG_FRAME_SIZE, 32'h0000_0000, 1'b1);
    read_expect(REG_FRAME_SIZE, 32'h0000_0A0C, "FRAME_SIZE after refused writes");
    apb_write(REG_FRAME_SIZE, 32'h0000_0204);

    // Unmapped addresses read zero and are refused
    for (int entry = 0; entry < 10; entry++) begin
      case (entry)
        0: address = 12'h02C;
        1: address = 12'h030;
        2: address = 12'h03C;
        3: address = 12'h068;
        4: address = 12'h07C;
        5: address = 12'h094;
        6: address = 12'h0FC;
        7: address = 12'h100;
        8: address = 12'h400;
        default: address = 12'hFFC;
      endcase
      apb_transfer(1'b0, address, 32'h0, value, error);
      check(error && value == 32'h0, $sformatf("read of unmapped 0x%03h: 0x%08h, pslverr %0d", address, value, error));
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, value, error);
      check(error, $sformatf("write to unmapped 0x%03h: pslverr %0d", address, error));
    end

    // Bits 1:0 of the address are ignored
    read_expect(12'h003, id_value, "ID at byte address 0x003");
    apb_write(12'h00A, 32'h0000_0015);
    read_expect(REG_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE written at byte address 0x00A");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Bands at and above BAND_COUNT
    for (int band = bands; band < 5; band++) begin
      for (int half = 0; half < 2; half++) begin
        address = REG_BAND + 12'(8 * band + 4 * half);
        apb_write(address, 32'hFFFF_FFFF);
        read_expect(address, 32'h0, $sformatf("%s above BAND_COUNT", register_name(address)));
      end
    end
    if (bands == 5)
      $display("registers: BAND_COUNT is 5, so no band register lies above it");

    // Writes of zero start nothing
    apb_write(REG_COMMIT, 32'h0);
    read_expect(REG_COMMIT, 32'h0, "COMMIT_BUSY after writing 0 to COMMIT");
    apb_write(REG_BASE_CMD, 32'h0);
    read_expect(REG_BASE_CMD, 32'h0, "BASE_BUSY after writing 0 to BASE_CMD");
  endtask

  // One stray pair in the idle input state raises ERR_GAP
  task automatic raise_gap_event();
    send_probe(PAIR_PLAIN, 1'b0);
    repeat (EVENT_SETTLE)
      @(posedge pclk);
  endtask

  task automatic check_interrupts();
    logic [31:0] value;
    bit          at_end;
    bit          one_after;
    bit          two_after;
    int          polls;

    apb_write(REG_STATUS, 32'h3F);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // An event that is not enabled
    raise_gap_event();
    read_expect(REG_STATUS, {26'h0, EVENT_ERR_GAP}, "STATUS after a stray pair");
    check(!irq, "irq high for an event that IRQ_ENABLE does not enable");
    read_expect(REG_STATUS, {26'h0, EVENT_ERR_GAP}, "STATUS read a second time");

    // Enabling raises irq one pclk cycle after the register changes
    apb_write(REG_IRQ_ENABLE, {26'h0, EVENT_ERR_GAP});
    at_end = irq_at_completion;
    @(posedge pclk);
    one_after = irq;
    @(posedge pclk);
    two_after = irq;
    check(!at_end && two_after, $sformatf("irq after enabling a set event: %0d at the completing edge, %0d and %0d after",
                                          at_end, one_after, two_after));

    // Writes of zero and of other bits leave the event set
    apb_write(REG_STATUS, 32'h0);
    apb_write(REG_STATUS, 32'h0007_003B);
    read_expect(REG_STATUS, {26'h0, EVENT_ERR_GAP}, "STATUS after W1C writes of other bits");
    check(irq, "irq dropped while its event stayed set");

    // Clearing drops irq one cycle later
    apb_write(REG_STATUS, {26'h0, EVENT_ERR_GAP});
    at_end = irq_at_completion;
    @(posedge pclk);
    one_after = irq;
    @(posedge pclk);
    two_after = irq;
    check(at_end && !two_after, $sformatf("irq after clearing its event: %0d at the completing edge, %0d and %0d after",
                                          at_end, one_after, two_after));
    read_expect(REG_STATUS, 32'h0, "STATUS after the W1C clear");

    // Disabling drops irq
    raise_gap_event();
    check(irq, "irq low with an enabled event set");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    @(posedge pclk);
    @(posedge pclk);
    check(!irq, "irq high after IRQ_ENABLE was cleared");
    apb_write(REG_STATUS, 32'h3F);

    // irq follows the status bit within one cycle of a new event
    apb_write(REG_IRQ_ENABLE, {26'h0, EVENT_ALL});
    send_probe(PAIR_PLAIN, 1'b0);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[5:0] == 6'h0 && polls < POLL_LIMIT);
    check(value[5:0] == EVENT_ERR_GAP, $sformatf("STATUS 0x%08h after a stray pair, expected ERR_GAP", value));
    check(irq_at_completion, "irq not high by the end of the read that first showed the event");
    apb_write(REG_STATUS, 32'h3F);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A stray pair is sent a sweep of clk cycles before a W1C clear of ERR_GAP,
  // so that some events reach STATUS in the cycle of the clear. Whatever the
  // order, the event must show on irq, and it stays set if it came with or
  // after the clear.
  task automatic check_set_over_clear();
    longint rise_edge;
    bit     done;
    bit     final_irq;
    logic [31:0] value;
    int     meetings;
    longint clear_edge;
    meetings = 0;
    apb_write(REG_STATUS, 32'h3F);
    apb_write(REG_IRQ_ENABLE, {26'h0, EVENT_ERR_GAP});
    for (int trial = 0; trial < 40; trial++) begin
      rise_edge = -1;
      done      = 1'b0;
      fork
        begin
          @(negedge clk);
          schedule_pair(clk_edges + 1, PAIR_PLAIN, 1'b0, 1'b0);
          repeat (trial / 2)
            @(negedge clk);
          if (trial % 2 == 1)
            #(PCLK_PERIOD / 2.0);
          apb_write(REG_STATUS, {26'h0, EVENT_ERR_GAP});
          clear_edge = apb_completion_edge;
          repeat (2 * EVENT_SETTLE)
            @(posedge pclk);
          done = 1'b1;
        end
        begin
          while (!done) begin
            @(posedge pclk);
            if (irq && rise_edge < 0)
              rise_edge = pclk_edges;
          end
        end
      join
      final_irq = irq;
      apb_read(REG_STATUS, value);
      check(rise_edge >= 0, $sformatf("set against clear, trial %0d: the event never reached irq (lost to the clear)", trial));
      check(value[2] == final_irq, $sformatf("set against clear, trial %0d: STATUS ERR_GAP %0d but irq %0d",
                                             trial, value[2], final_irq));
      if (rise_edge >= 0 && (rise_edge - 2 == clear_edge || rise_edge - 2 == clear_edge - 1))
        meetings++;
      apb_write(REG_STATUS, 32'h3F);
      repeat (4)
        @(posedge pclk);
    end
    $display("set against clear: 40 trials, %0d with the event in the cycle of the clear", meetings);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // The band count comes from ID, and every case must configure as many
  task automatic initial_reset();
    repeat (12)
      @(posedge pclk);
    end_core_reset(8, 4, 1'b0, 1'b1);
    end_apb_reset(4, 4);
    repeat (8)
      @(posedge pclk);
    wait_core_running();
    $asserton;
    apb_read(REG_ID, id_value);
    bands = int'(id_value[7:0]);
    check(id_value[31:8] == ID_PREFIX && bands >= 1 && bands <= 5,
          $sformatf("ID reads 0x%08h, expected 0x4644_02nn with nn = BAND_COUNT from 1 to 5", id_value));
    $display("ID 0x%08h, BAND_COUNT %0d", id_value, bands);
    started = 1'b1;
  endtask

  task automatic test_basic();
    initial_reset();
    check_defaults("after reset");
    run_case("basic", 0);
    check_baselines();
    check_registers();
    check_interrupts();
    check_set_over_clear();

    // Every band unit again, with the coefficients and weight of its neighbour
    if (bands > 1) begin
      full_reset();
      band_shift   = 1;
      case_weights = '0;
      run_case("basic", 0);
      band_shift   = 0;
    end
  endtask

  task automatic test_gaps();
    random_gaps = 1'b1;
    idle_noise  = 1'b1;
    initial_reset();
    run_case("basic", 0);
    if (figure_frames > 0)
      $display("gaps: %0d pairs in %0d cycles, %0.1f%% idle", frame_pair_count[0],
               frame_last_edge[0] - frame_first_edge[0] + 1,
               100.0 * (1.0 - real'(frame_pair_count[0]) / real'(frame_last_edge[0] - frame_first_edge[0] + 1)));
  endtask

  task automatic test_workload();
    real figure;
    initial_reset();
    run_case("workload", 0);
    figure = pixels_per_cycle();
    $display("FIGURE pixels_per_cycle %.4f", figure);
    check(figure > 0.0, "no frame of the workload had all its records right");
  endtask

  task automatic test_wide();
    initial_reset();
    run_case("wide", 0);
    check_baselines();
  endtask

  task automatic test_ready();
    int serial;
    initial_reset();
    ready_mode = READY_RANDOM;
    run_case("ready", 0);
    check(hold_checks > 0, "rec_ready never held a record back");
    $display("ready: %0d cycles with a record held back", hold_checks);

    // rec_ready held low through the first tile row, so the FIFO fills
    full_reset();
    ready_mode    = READY_HELD;
    overflow_mode = 1'b1;
    serial        = segment_serial;
    fork
      run_case("ready", 0);
      begin
        wait (segment_serial > serial && pairs_driven >= segment_first + 3 * segment_length / 4);
        check(rec_valid, "no record waiting while rec_ready was held low");
        ready_mode = READY_ALWAYS;
      end
    join
    overflow_mode = 1'b0;
  endtask

  task automatic test_commit();
    logic [31:0] value;
    bit          error;
    bit          shown;
    initial_reset();
    run_case("commit", 0);

    // Staging write during a commit. Only an attempt after which COMMIT_BUSY
    // still reads 1 proves that the write met the handshake.
    shown = 1'b0;
    for (int attempt = 0; attempt < 8 && !shown; attempt++) begin
      apb_write(REG_DRIFT, 32'h5);
      apb_write(REG_COMMIT, 32'h1);
      apb_transfer(1'b1, REG_DRIFT, 32'h6, value, error);
      apb_read(REG_COMMIT, value);
      if (value[0]) begin
        shown = 1'b1;
        check(error, "staging write while COMMIT_BUSY was not refused");
      end
      wait_idle(REG_COMMIT, "COMMIT_BUSY");
      if (shown)
        read_expect(REG_DRIFT, 32'h5, "DRIFT after a refused staging write");
    end
    check(shown, "no staging write met a commit in progress");

    // Second commit during a commit
    shown = 1'b0;
    for (int attempt = 0; attempt < 8 && !shown; attempt++) begin
      apb_write(REG_COMMIT, 32'h1);
      apb_transfer(1'b1, REG_COMMIT, 32'h1, value, error);
      apb_read(REG_COMMIT, value);
      if (value[0]) begin
        shown = 1'b1;
        check(error, "COMMIT write while COMMIT_BUSY was not refused");
      end
      wait_idle(REG_COMMIT, "COMMIT_BUSY");
    end
    check(shown, "no COMMIT write met a commit in progress");
  endtask

  task automatic test_baseline();
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] last_low;
    bit          error;
    bit          shown;
    int          serial;
    logic [31:0] drift_before [TILE_SLOTS];
    int          sample_tile  [64];
    logic [63:0] sample_word  [64];
    int          samples;
    initial_reset();

    // Baseline reads while the drift filter updates the tiles of the second
    // frame, around the end of each tile row. A read may see the drift state
    // from before the update or after it, and nothing else.
    serial  = segment_serial;
    samples = 0;
    fork
      run_case("baseline", 0);
      begin
        wait (segment_serial >= serial + 2);
        for (int tile = 0; tile < TILE_SLOTS; tile++)
          drift_before[tile] = drift_reported[tile];
        for (int row = 0; row < 2; row++) begin
          if (row == 0)
            wait (pairs_driven >= segment_first + 192 * 96);
          else
            wait (pairs_driven >= segment_first + segment_length - 192 * 2);
          apb_claim();
          for (int read = 0; read < 24 && samples < 64; read++) begin
            sample_tile[samples] = 32 * row + read % 4;
            read_baseline(sample_tile[samples], sample_word[samples]);
            samples++;
          end
          apb_free();
        end
      end
    join
    for (int sample = 0; sample < samples; sample++) begin
      word = sample_word[sample];
      check(word[31:0] == baseline_written[sample_tile[sample]] &&
            (word[63:32] == drift_before[sample_tile[sample]] || word[63:32] == drift_reported[sample_tile[sample]]),
            $sformatf("tile 0x%03h read during its drift update: %016h, expected baseline %08h with drift %08h or %08h",
                      sample_tile[sample], word, baseline_written[sample_tile[sample]], drift_before[sample_tile[sample]],
                      drift_reported[sample_tile[sample]]));
    end
    $display("baseline: %0d reads during drift updates", samples);
    check_baselines();

    // Tiles of the largest frame, outside the case
    write_baseline(9'h1F3, 32'h1357_2468);
    write_baseline(9'h1F2, 32'h0BAD_F00D);

    // A second BASE_CMD while BUSY reads 1 afterwards met the access in flight
    apb_read(REG_BASE_RDATA_LO, last_low);
    shown = 1'b0;
    for (int attempt = 0; attempt < 8 && !shown; attempt++) begin
      apb_write(REG_BASE_INDEX, 9'h1F3);
      apb_write(REG_BASE_WDATA, 32'hCAFE_0000 + attempt);
      apb_write(REG_BASE_CMD, 32'h1);
      apb_transfer(1'b1, REG_BASE_CMD, 32'h2, value, error);
      apb_read(REG_BASE_CMD, value);
      if (value[0]) begin
        shown = 1'b1;
        check(error, "BASE_CMD write while BASE_BUSY was not refused");
      end
      wait_idle(REG_BASE_CMD, "BASE_BUSY");
      read_expect(REG_BASE_RDATA_LO, last_low, "BASE_RDATA_LO after a refused read command");
    end
    check(shown, "no BASE_CMD write met a baseline access in progress");

    // BASE_INDEX and BASE_WDATA writes during an access are taken, and the
    // access keeps the payload of its own BASE_CMD write
    shown = 1'b0;
    for (int attempt = 0; attempt < 8 && !shown; attempt++) begin
      apb_write(REG_BASE_INDEX, 9'h1F3);
      apb_write(REG_BASE_WDATA, 32'hBEE0_0000 + attempt);
      apb_write(REG_BASE_CMD, 32'h1);
      apb_write(REG_BASE_INDEX, 9'h1F2);
      apb_read(REG_BASE_CMD, value);
      if (value[0]) begin
        wait_idle(REG_BASE_CMD, "BASE_BUSY");
        apb_write(REG_BASE_INDEX, 9'h1F3);
        apb_write(REG_BASE_CMD, 32'h1);
        apb_write(REG_BASE_WDATA, 32'hDEAD_BEEF);
        apb_read(REG_BASE_CMD, value);
        shown = value[0];
      end
      wait_idle(REG_BASE_CMD, "BASE_BUSY");
      read_baseline(9'h1F3, word);
      check(word == {32'h0, 32'hBEE0_0000 + attempt},
            $sformatf("tile 0x1F3 after writes of BASE_INDEX and BASE_WDATA during its accesses: %016h", word));
      read_baseline(9'h1F2, word);
      check(word == {32'h0, 32'h0BAD_F00D}, $sformatf("tile 0x1F2 changed by an access meant for another tile: %016h", word));
    end
    check(shown, "no BASE_INDEX or BASE_WDATA write met a baseline access in progress");

    // Write and read in one command: the write wins
    apb_write(REG_BASE_INDEX, 9'h1F3);
    apb_write(REG_BASE_WDATA, 32'h2468_1357);
    apb_write(REG_BASE_CMD, 32'h3);
    wait_idle(REG_BASE_CMD, "BASE_BUSY");
    read_baseline(9'h1F3, word);
    check(word == {32'h0, 32'h2468_1357}, $sformatf("tile 0x1F3 after BASE_CMD 3: %016h, expected the write", word));
  endtask

  task automatic test_flat();
    initial_reset();
    irq_quiet       = 1'b1;
    require_no_data = 1'b1;
    run_case("flat", 0);
    require_no_data = 1'b0;
    irq_quiet       = 1'b0;
  endtask

  task automatic test_errors();
    initial_reset();
    run_case("errors", 0);
  endtask

  task automatic test_blur();
    initial_reset();
    run_case("blur", 0);
    check(blur_seen == 1, $sformatf("BLUR seen in %0d STATUS reads, expected exactly once", blur_seen));
  endtask

  // Error events, each from the idle input state unless stated
  task automatic test_events();
    initial_reset();
    run_case("basic", 0);

    // Two stray pairs in consecutive cycles
    @(negedge clk);
    schedule_pair(clk_edges + 1, PAIR_PLAIN, 1'b0, 1'b0);
    schedule_pair(clk_edges + 2, PAIR_PLAIN, 1'b0, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(EVENT_ERR_GAP);

    // Two stray pairs two cycles apart
    @(negedge clk);
    schedule_pair(clk_edges + 1, PAIR_PLAIN, 1'b0, 1'b0);
    schedule_pair(clk_edges + 3, PAIR_PLAIN, 1'b0, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(EVENT_ERR_GAP);

    // A long run of stray pairs merges into one event, and nothing follows the clear
    @(negedge clk);
    for (int pair = 0; pair < 48; pair++)
      schedule_pair(clk_edges + 1 + pair, PAIR_PLAIN, 1'b0, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(EVENT_ERR_GAP);
    repeat (2 * EVENT_SETTLE)
      @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, "STATUS after clearing a merged run of events");

    // ERR_SOF and ERR_LINE in consecutive cycles, then the discarding state
    @(negedge clk);
    schedule_pair(clk_edges + 1, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 2, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 3, PAIR_SOL, 1'b0, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(EVENT_ERR_SOF | EVENT_ERR_LINE);
    send_probe(PAIR_PLAIN, 1'b0);
    send_probe(PAIR_SOL, 1'b0, 3);
    expect_status(6'h0);

    // Two ERR_SOF in consecutive cycles
    @(negedge clk);
    schedule_pair(clk_edges + 1, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 2, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 3, PAIR_SOF, 1'b1, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(EVENT_ERR_SOF);
    send_probe(PAIR_SOL, 1'b0);
    expect_status(EVENT_ERR_LINE);

    // Frame gap boundary
    frame_probe = 1'b1;
    run_case("basic", frames_since_core_reset);
  endtask

  // Drift event against the limits of each frame, with records, STATUS
  // and irq from the case
  task automatic test_drift_rule();
    initial_reset();
    drift_rule_frames();
  endtask

  // The flat run takes the drift rule's frames after a reset of both
  // domains, because the bench holds at most twelve runs.
  task automatic test_flat_and_drift_rule();
    test_flat();
    full_reset();
    drift_rule_frames();
  endtask

  task automatic drift_rule_frames();
    read_expect(REG_ID, {ID_PREFIX, 8'(bands)}, "ID of revision 2");
    for (int situation = 0; situation < RULE_SITUATIONS; situation++)
      rule_seen[situation] = 0;
    drift_rule_checks  = 1'b1;
    irq_follows_status = 1'b1;
    run_case("drift_rule", 0);
    drift_rule_checks  = 1'b0;
    irq_follows_status = 1'b0;
    check_baselines();

    $display("drift rule: %0d tiles checked", rule_tiles);
    for (int situation = 0; situation < RULE_SITUATIONS; situation++) begin
      $display("    %-45s %0d", rule_situation(situation), rule_seen[situation]);
      check(rule_seen[situation] > 0, $sformatf("drift rule: no tile with %s", rule_situation(situation)));
    end
  endtask

  task automatic test_resets();
    int          serial;
    logic [31:0] value;
    initial_reset();

    // presetn alone in mid-frame: the core keeps working
    serial = segment_serial;
    fork
      run_case("basic", frames_since_core_reset);
      begin
        wait_for_pair(serial, 192 * (8 + random_below(80)) + random_below(192));
        apb_claim();
        $display("%0.3f ns: presetn alone during a frame", $realtime);
        start_reset(1'b0, 1'b1);
        end_apb_reset(4, 4);
        first_access_read_id("presetn alone during a frame");
        check(!irq, "irq high after presetn");
        check_defaults("after presetn alone");
        replay_staging();
        apb_free();
      end
    join
    run_case("basic", frames_since_core_reset);

    // rst_n alone in mid-frame for 40 pclk cycles, with records waiting
    serial     = segment_serial;
    ready_mode = READY_HELD;
    fork
      run_case("basic", frames_since_core_reset);
      begin
        wait_for_pair(serial, 192 * (112 + random_below(64)) + random_below(192));
        check(rec_valid, "records of tile row 0 not waiting before the core reset");
        apb_claim();
        $display("%0.3f ns: rst_n alone during a frame, records waiting", $realtime);
        case_abort = 1'b1;
        start_reset(1'b1, 1'b0);
        fork
          end_core_reset(8, 40, 1'b1);
          begin
            repeat (6)
              @(posedge pclk);
            apb_read(REG_STATUS, value);
            check(value[CORE_RESET_BIT], "CORE_RESET not set during a core reset");
            apb_write(REG_COMMIT, 32'h1, 1'b1);
            read_expect(REG_COMMIT, 32'h0, "COMMIT_BUSY after a COMMIT write in core reset");
            apb_write(REG_BASE_CMD, 32'h2, 1'b1);
            read_expect(REG_BASE_CMD, 32'h0, "BASE_BUSY after a BASE_CMD write in core reset");
            check(!rec_valid, "rec_valid high during a core reset");
          end
        join
        ready_mode = READY_ALWAYS;
        apb_free();
      end
    join
    after_core_reset("rst_n alone during a frame");
    run_case("basic", frames_since_core_reset);

    // rst_n alone at its minimum length at a random time
    serial = segment_serial;
    fork
      run_case("basic", frames_since_core_reset);
      begin
        wait_for_pair(serial, random_below(36864));
        apb_claim();
        $display("%0.3f ns: rst_n alone at its minimum length", $realtime);
        case_abort = 1'b1;
        start_reset(1'b1, 1'b0);
        end_core_reset(8, 4, 1'b1);
        apb_free();
      end
    join
    after_core_reset("rst_n at its minimum length");
    run_case("basic", frames_since_core_reset);

    // Both resets at their minimum lengths at a random time
    serial = segment_serial;
    fork
      run_case("basic", frames_since_core_reset);
      begin
        wait_for_pair(serial, random_below(36864));
        apb_claim();
        $display("%0.3f ns: rst_n and presetn together at their minimum lengths", $realtime);
        case_abort = 1'b1;
        start_reset(1'b1, 1'b1);
        end_apb_reset(4, 4);
        first_access_read_id("both resets");
        end_core_reset(8, 4, 1'b1);
        apb_free();
      end
    join
    after_core_reset("both resets at their minimum lengths");
    check_defaults("after both resets");

    check_false_events();
    sweep_commit(1'b1);
    sweep_commit(1'b0);
    sweep_baseline(1'b1);
    sweep_baseline(1'b0);
    sweep_baseline_read();

    run_case("basic", frames_since_core_reset);
    check_baselines();
  endtask

  // Raise ERR_SOF and ERR_LINE, and ERR_GAP from the idle state, then clear
  task automatic raise_error_events(input bit from_idle);
    logic [5:0] expected;
    expected = EVENT_ERR_SOF | EVENT_ERR_LINE;
    @(negedge clk);
    if (from_idle) begin
      schedule_pair(clk_edges + 1, PAIR_PLAIN, 1'b0, 1'b0);
      expected = expected | EVENT_ERR_GAP;
    end
    schedule_pair(clk_edges + 3, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 4, PAIR_SOF, 1'b1, 1'b0);
    schedule_pair(clk_edges + 5, PAIR_SOL, 1'b0, 1'b0);
    wait (pairs_driven >= pairs_scheduled);
    expect_status(expected);
  endtask

  // A source toggle left at 1 must not read as an event after either reset
  task automatic check_false_events();
    logic [31:0] unused;
    bit          error;
    $display("%0.3f ns: no false event after a reset of either side", $realtime);
    raise_error_events(1'b0);
    apb_write(REG_IRQ_ENABLE, {26'h0, EVENT_ALL});
    repeat (4)
      @(posedge pclk);
    check(!irq, "irq high with STATUS cleared");

    irq_quiet = 1'b1;
    start_reset(1'b1, 1'b0);
    end_core_reset(8, 4, 1'b0);
    wait_core_running();
    repeat (3 * EVENT_SETTLE)
      @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, "STATUS after rst_n alone with event toggles set");
    irq_quiet = 1'b0;

    raise_error_events(1'b1);
    irq_quiet = 1'b1;
    #(real'(random_below(20000)) / 1000.0);
    start_reset(1'b0, 1'b1);
    end_apb_reset(4, 4);
    apb_transfer(1'b1, REG_IRQ_ENABLE, {26'h0, EVENT_ALL}, unused, error, 1'b1);
    check(!error, "write of IRQ_ENABLE in the first cycle after presetn rose was refused");
    repeat (3 * EVENT_SETTLE)
      @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, "STATUS after presetn alone with event toggles set");
    read_expect(REG_IRQ_ENABLE, {26'h0, EVENT_ALL}, "IRQ_ENABLE written in the first cycle after presetn rose");
    irq_quiet = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A reset of one side in each cycle of a commit handshake
  task automatic sweep_commit(input bit core_side);
    real    started;
    real    length;
    int     steps;
    logic [31:0] value;
    bit     error;
    started = $realtime;
    apb_write(REG_COMMIT, 32'h1);
    wait_idle(REG_COMMIT, "COMMIT_BUSY");
    length = $realtime - started;
    steps  = core_side ? int'($ceil(length / clk_period)) + 4 : int'($ceil(length / PCLK_PERIOD)) + 2;
    $display("%0.3f ns: %s in each of %0d cycles of a commit handshake", $realtime, core_side ? "rst_n" : "presetn", steps);
    for (int step = 0; step < steps; step++) begin
      apb_write(REG_DRIFT, 32'(step % 8));
      apb_write(REG_COMMIT, 32'h1);
      if (core_side) begin
        repeat (step)
          @(negedge clk);
        #(real'(random_below(3000)) / 1000.0);
        start_reset(1'b1, 1'b0);
        end_core_reset(8, 4, 1'b0);
        wait_core_running();
      end else begin
        repeat (step)
          @(posedge pclk);
        #(5.0 + real'(random_below(10000)) / 1000.0);
        start_reset(1'b0, 1'b1);
        end_apb_reset(4, 4);
        apb_transfer(1'b0, REG_COMMIT, 32'h0, value, error, 1'b1);
        check(!error, $sformatf("commit sweep step %0d: COMMIT read in the first cycle after presetn refused", step));
      end
      wait_idle(REG_COMMIT, $sformatf("COMMIT_BUSY after a reset at step %0d of a commit", step));
      repeat (EVENT_SETTLE)
        @(posedge pclk);
      read_expect(REG_STATUS, 32'h0, $sformatf("STATUS after a reset at step %0d of a commit", step));
      apb_write(REG_DRIFT, 32'h3);
      apb_write(REG_COMMIT, 32'h1);
      wait_idle(REG_COMMIT, $sformatf("COMMIT_BUSY of the commit after step %0d", step));
    end
  endtask

  // A reset of one side in each cycle of a baseline write handshake. The
  // tile holds either its old word or the new one, and its neighbour and
  // tile 0 keep theirs.
  task automatic sweep_baseline(input bit core_side);
    real         started;
    real         length;
    int          steps;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] tile_zero;
    logic [31:0] previous;
    logic [31:0] written;
    bit          error;
    previous = 32'h1111_0000;
    write_baseline(9'h1D3, previous);
    write_baseline(9'h1D2, 32'h5A5A_A5A5);
    read_baseline(0, tile_zero);
    started = $realtime;
    apb_write(REG_BASE_INDEX, 9'h1D3);
    apb_write(REG_BASE_WDATA, previous);
    apb_write(REG_BASE_CMD, 32'h1);
    wait_idle(REG_BASE_CMD, "BASE_BUSY");
    length = $realtime - started;
    steps  = core_side ? int'($ceil(length / clk_period)) + 4 : int'($ceil(length / PCLK_PERIOD)) + 2;
    $display("%0.3f ns: %s in each of %0d cycles of a baseline handshake", $realtime, core_side ? "rst_n" : "presetn", steps);
    for (int step = 0; step < steps; step++) begin
      written = {core_side ? 16'hC0DE : 16'hA9B0, 16'(step)};
      apb_write(REG_BASE_INDEX, 9'h1D3);
      apb_write(REG_BASE_WDATA, written);
      apb_write(REG_BASE_CMD, 32'h1);
      if (core_side) begin
        repeat (step)
          @(negedge clk);
        #(real'(random_below(3000)) / 1000.0);
        start_reset(1'b1, 1'b0);
        end_core_reset(8, 4, 1'b0);
        wait_core_running();
      end else begin
        repeat (step)
          @(posedge pclk);
        #(5.0 + real'(random_below(10000)) / 1000.0);
        start_reset(1'b0, 1'b1);
        end_apb_reset(4, 4);
        apb_transfer(1'b0, REG_BASE_CMD, 32'h0, value, error, 1'b1);
        check(!error, $sformatf("baseline sweep step %0d: BASE_CMD read in the first cycle after presetn refused", step));
      end
      wait_idle(REG_BASE_CMD, $sformatf("BASE_BUSY after a reset at step %0d of a baseline write", step));
      repeat (EVENT_SETTLE)
        @(posedge pclk);
      read_expect(REG_STATUS, 32'h0, $sformatf("STATUS after a reset at step %0d of a baseline write", step));
      read_baseline(9'h1D3, word);
      check(word == {32'h0, previous} || word == {32'h0, written},
            $sformatf("baseline sweep step %0d: tile 0x1D3 holds %016h, expected %08h or %08h with zero drift",
                      step, word, previous, written));
      if (word[31:0] == written)
        previous = written;
      read_baseline(9'h1D2, word);
      check(word == {32'h0, 32'h5A5A_A5A5}, $sformatf("baseline sweep step %0d: tile 0x1D2 changed to %016h", step, word));
    end
    read_baseline(0, word);
    check(word == tile_zero, $sformatf("tile 0 changed from %016h to %016h during the baseline sweep", tile_zero, word));
  endtask

  // rst_n alone in each cycle of a baseline read handshake. Once BASE_BUSY
  // has dropped, BASE_RDATA holds the stored word, whether the read ended
  // before the reset or was performed after it.
  task automatic sweep_baseline_read();
    real         started;
    real         length;
    int          steps;
    logic [31:0] stored;
    logic [31:0] low;
    logic [31:0] high;
    stored = 32'h3C5A_0F96;
    write_baseline(9'h1D4, stored);
    started = $realtime;
    apb_write(REG_BASE_INDEX, 9'h1D4);
    apb_write(REG_BASE_CMD, 32'h2);
    wait_idle(REG_BASE_CMD, "BASE_BUSY");
    length = $realtime - started;
    steps  = int'($ceil(length / clk_period)) + 4;
    $display("%0.3f ns: rst_n in each of %0d cycles of a baseline read handshake", $realtime, steps);
    for (int step = 0; step < steps; step++) begin
      apb_write(REG_BASE_INDEX, 9'h1D4);
      apb_write(REG_BASE_CMD, 32'h2);
      repeat (step)
        @(negedge clk);
      #(real'(random_below(3000)) / 1000.0);
      start_reset(1'b1, 1'b0);
      end_core_reset(8, 4, 1'b0);
      wait_core_running();
      wait_idle(REG_BASE_CMD, $sformatf("BASE_BUSY after a reset at step %0d of a baseline read", step));
      apb_read(REG_BASE_RDATA_LO, low);
      apb_read(REG_BASE_RDATA_HI, high);
      check({high, low} == {32'h0, stored},
            $sformatf("baseline read sweep step %0d: BASE_RDATA reads %08h_%08h, expected the stored word %08h_%08h",
                      step, high, low, 32'h0, stored));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_edges);
    $display("summary: test %s seed %0d, %0d checks, %0d failed, %0d records received, %0d APB transfers",
             test_name, seed, checks, failures, received_count, apb_transfers);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    $finish;
  endtask

  // The design's assertions are judged once the first reset has acted,
  // since a random start state may break them before it.
  initial begin : main
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_choice));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high    = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low     = clk_period - clk_high;
    misc_state  = xorshift(misc_state ^ (seed * 32'h0101_0101));
    gap_state   = xorshift(gap_state ^ (seed * 32'h0F0F_0F0F));
    ready_state = xorshift(ready_state ^ (seed * 32'h3333_3333));
    pclk_phase  = real'(random_below(20000)) / 1000.0;
    for (int slot = 0; slot < 64; slot++) begin
      staging_shadow[slot]  = 32'h0;
      staging_written[slot] = 1'b0;
    end
    for (int tile = 0; tile < TILE_SLOTS; tile++) begin
      baseline_written[tile] = 32'h0;
      baseline_known[tile]   = 1'b0;
      drift_reported[tile]   = 32'h0;
    end
    case (test_name)
      "workload", "commit", "baseline", "flat", "blur", "events",
      "drift_rule":                                              watchdog_us = 4000.0;
      "wide", "errors":                                          watchdog_us = 5000.0;
      "ready":                                                   watchdog_us = 9000.0;
      "resets":                                                  watchdog_us = 12000.0;
      default:                                                   watchdog_us = 2500.0;
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns with phase %0.3f ns",
             test_name, seed, clk_period, PCLK_PERIOD, pclk_phase);

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "basic":      test_basic();
      "gaps":       test_gaps();
      "workload":   test_workload();
      "wide":       test_wide();
      "ready":      test_ready();
      "commit":     test_commit();
      "baseline":   test_baseline();
      "flat":       test_flat_and_drift_rule();
      "errors":     test_errors();
      "resets":     test_resets();
      "blur":       test_blur();
      "events":     test_events();
      "drift_rule": test_drift_rule();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
