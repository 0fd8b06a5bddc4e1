// ============================================================================
// apb_registers.sv : APB register file and clock-domain crossings
// ============================================================================

module apb_registers #(
  parameter int BAND_COUNT = 3
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         event_drift,
  input  logic         event_blur,
  input  logic         event_err_gap,
  input  logic         event_err_sof,
  input  logic         event_err_line,
  input  logic         event_overflow,

  input  logic         config_apply,
  output logic [4:0]   committed_tiles_x,
  output logic [4:0]   committed_tiles_y,
  output logic [4:0]   tiles_x,
  output logic [4:0]   tiles_y,
  output logic [14:0]  edge_threshold,
  output logic [7:0]   offset_limit,
  output logic [2:0]   gain_shift,
  output logic [14:0]  sharp_limit,
  output logic [14:0]  width_limit,
  output logic [8:0]   blur_tiles,
  output logic [3:0]   blur_frames,
  output logic [39:0]  weights,
  output logic [199:0] band_coefficients,

  output logic         base_request,
  output logic         base_write,
  output logic         base_read,
  output logic [8:0]   base_index,
  output logic [31:0]  base_write_data,
  input  logic         base_acknowledge,
  input  logic [63:0]  base_read_data
);

  // --------------------------------------------------------------------------
  // Configuration record
  // --------------------------------------------------------------------------

  localparam int MAX_BANDS = 5;
  localparam int EVENTS    = 6;

  // Band b coefficient k sits at bits 40 b + 10 k of coefficients.
  typedef struct packed {
    logic [199:0] coefficients;
    logic [39:0]  weights;
    logic [3:0]   blur_frames;
    logic [8:0]   blur_tiles;
    logic [14:0]  width_limit;
    logic [14:0]  sharp_limit;
    logic [2:0]   gain_shift;
    logic [7:0]   offset_limit;
    logic [14:0]  edge_threshold;
    logic [4:0]   tiles_y;
    logic [4:0]   tiles_x;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    coefficients:   200'd0,
    weights:        40'd0,
    blur_frames:    4'd1,
    blur_tiles:     9'd0,
    width_limit:    15'h7FFF,
    sharp_limit:    15'h7FFF,
    gain_shift:     3'd3,
    offset_limit:   8'd16,
    edge_threshold: 15'd512,
    tiles_y:        5'd2,
    tiles_x:        5'd4
  };

  // Coefficients of absent bands are held at zero.
  function automatic config_t present_fields();
    config_t mask;
    mask = '1;
    for (int band = BAND_COUNT; band < MAX_BANDS; band++) begin
      mask.coefficients[40 * band +: 40] = '0;
    end
    return mask;
  endfunction

  localparam config_t PRESENT = present_fields();

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT        = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_SIZE    = 12'h010;
  localparam logic [11:0] ADDRESS_EDGE          = 12'h014;
  localparam logic [11:0] ADDRESS_DRIFT         = 12'h018;
  localparam logic [11:0] ADDRESS_DRIFT_LIMIT   = 12'h01C;
  localparam logic [11:0] ADDRESS_BLUR          = 12'h020;
  localparam logic [11:0] ADDRESS_WEIGHT_A      = 12'h024;
  localparam logic [11:0] ADDRESS_WEIGHT_B      = 12'h028;
  localparam logic [11:0] ADDRESS_BAND          = 12'h040;
  localparam logic [11:0] ADDRESS_BAND_END      = 12'h068;
  localparam logic [11:0] ADDRESS_BASE_INDEX    = 12'h080;
  localparam logic [11:0] ADDRESS_BASE_WDATA    = 12'h084;
  localparam logic [11:0] ADDRESS_BASE_CMD      = 12'h088;
  localparam logic [11:0] ADDRESS_BASE_RDATA_LO = 12'h08C;
  localparam logic [11:0] ADDRESS_BASE_RDATA_HI = 12'h090;

  localparam logic [31:0] IDENTIFIER = 32'h4644_0200 | 32'(BAND_COUNT);

  // --------------------------------------------------------------------------
  // APB pin registers
  // --------------------------------------------------------------------------

  logic        select;
  logic        enable;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      select     <= 1'b0;
      enable     <= 1'b0;
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      select     <= apb_psel;
      enable     <= apb_penable;
      write      <= apb_pwrite;
      address    <= {apb_paddr[11:2], 2'b00};
      write_data <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // A transfer starts when its setup phase reaches the pin registers. An
  // access whose setup phase fell inside the reset release is started from
  // its access phase instead, so it is never left hanging.
  logic answered;
  logic start;

  assign start = select & (~enable | ~answered);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else if (start) begin
      answered <= 1'b1;
    end else if (!select) begin
      answered <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing status
  // --------------------------------------------------------------------------

  // The synchronizers on pclk keep running through an APB reset, so that
  // CORE_RESET and both busy bits are right in the first access after it.
  logic core_running;
  logic core_in_reset;
  logic commit_request;
  logic commit_acknowledge;
  logic commit_seen;
  logic commit_busy;
  logic base_pending;
  logic base_seen;
  logic base_busy;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_running_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_commit_ack_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (commit_acknowledge),
    .data_out (commit_seen)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_base_ack_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (base_acknowledge),
    .data_out (base_seen)
  );

  assign core_in_reset = ~core_running;
  assign commit_busy   = commit_request | commit_seen;
  assign base_busy     = base_pending | base_seen;

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  config_t     staging;
  config_t     commit_payload;
  logic [5:0]  status;
  logic [5:0]  irq_enable;
  logic [8:0]  index;
  logic [31:0] index_data;
  logic [63:0] read_word;
  logic [31:0] read_value;
  logic        mapped;
  logic        refused;
  logic        staging_address;
  logic        frame_size_legal;
  logic [2:0]  band_select;
  logic        band_half;
  logic        band_address;

  assign frame_size_legal = (write_data[4:0] >= 5'd4) & (write_data[4:0] <= 5'd20)
                          & (write_data[12:8] >= 5'd2) & (write_data[12:8] <= 5'd16);

  assign band_address = (address >= ADDRESS_BAND) & (address < ADDRESS_BAND_END);
  assign band_select  = address[5:3];
  assign band_half    = address[2];

  always_comb begin
    mapped          = 1'b1;
    staging_address = 1'b0;
    read_value      = 32'd0;
    case (address)
      ADDRESS_ID:            read_value = IDENTIFIER;
      ADDRESS_STATUS:        read_value = {13'd0, base_busy, commit_busy, core_in_reset, 10'd0, status};
      ADDRESS_IRQ_ENABLE:    read_value = {26'd0, irq_enable};
      ADDRESS_COMMIT:        read_value = {31'd0, commit_busy};
      ADDRESS_FRAME_SIZE: begin
        staging_address = 1'b1;
        read_value      = {19'd0, staging.tiles_y, 3'd0, staging.tiles_x};
      end
      ADDRESS_EDGE: begin
        staging_address = 1'b1;
        read_value      = {8'd0, staging.offset_limit, 1'b0, staging.edge_threshold};
      end
      ADDRESS_DRIFT: begin
        staging_address = 1'b1;
        read_value      = {29'd0, staging.gain_shift};
      end
      ADDRESS_DRIFT_LIMIT: begin
        staging_address = 1'b1;
        read_value      = {1'b0, staging.width_limit, 1'b0, staging.sharp_limit};
      end
      ADDRESS_BLUR: begin
        staging_address = 1'b1;
        read_value      = {12'd0, staging.blur_frames, 7'd0, staging.blur_tiles};
      end
      ADDRESS_WEIGHT_A: begin
        staging_address = 1'b1;
        read_value      = staging.weights[31:0];
      end
      ADDRESS_WEIGHT_B: begin
        staging_address = 1'b1;
        read_value      = {24'd0, staging.weights[39:32]};
      end
      ADDRESS_BASE_INDEX:    read_value = {23'd0, index};
      ADDRESS_BASE_WDATA:    read_value = index_data;
      ADDRESS_BASE_CMD:      read_value = {31'd0, base_busy};
      ADDRESS_BASE_RDATA_LO: read_value = read_word[31:0];
      ADDRESS_BASE_RDATA_HI: read_value = read_word[63:32];
      default: begin
        mapped          = band_address;
        staging_address = band_address;
        if (band_address && 32'(band_select) < BAND_COUNT) begin
          read_value = {6'd0, staging.coefficients[40 * band_select + 20 * band_half + 10 +: 10],
                        6'd0, staging.coefficients[40 * band_select + 20 * band_half +: 10]};
        end
      end
    endcase
  end

  // Refused writes change nothing
  always_comb begin
    refused = ~mapped;
    if (write && mapped) begin
      if (staging_address && commit_busy) begin
        refused = 1'b1;
      end
      if (address == ADDRESS_FRAME_SIZE && !frame_size_legal) begin
        refused = 1'b1;
      end
      if (address == ADDRESS_COMMIT && write_data[0] && (commit_busy || core_in_reset)) begin
        refused = 1'b1;
      end
      if (address == ADDRESS_BASE_CMD && write_data[1:0] != 2'd0 && (base_busy || core_in_reset)) begin
        refused = 1'b1;
      end
    end
  end

  logic accept_write;
  logic write_clk;

  assign accept_write = start & write & ~refused;

  // Staging, baseline setup and interrupt enables share one gate
  clock_gate u_write_gate (
    .clk         (pclk),
    .enable      (accept_write | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= start;
      if (start) begin
        apb_pslverr <= refused;
        apb_prdata  <= (write || !mapped) ? 32'd0 : read_value;
      end else begin
        apb_pslverr <= 1'b0;
        apb_prdata  <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  always_ff @(posedge write_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staging <= CONFIG_DEFAULT;
    end else begin
      case (address)
        ADDRESS_FRAME_SIZE: begin
          staging.tiles_x <= write_data[4:0];
          staging.tiles_y <= write_data[12:8];
        end
        ADDRESS_EDGE: begin
          staging.edge_threshold <= write_data[14:0];
          staging.offset_limit   <= write_data[23:16];
        end
        ADDRESS_DRIFT: begin
          staging.gain_shift <= write_data[2:0];
        end
        ADDRESS_DRIFT_LIMIT: begin
          staging.sharp_limit <= write_data[14:0];
          staging.width_limit <= write_data[30:16];
        end
        ADDRESS_BLUR: begin
          staging.blur_tiles  <= write_data[8:0];
          staging.blur_frames <= write_data[19:16];
        end
        ADDRESS_WEIGHT_A: begin
          staging.weights[31:0] <= write_data;
        end
        ADDRESS_WEIGHT_B: begin
          staging.weights[39:32] <= write_data[7:0];
        end
        default: begin
          for (int band = 0; band < BAND_COUNT; band++) begin
            for (int half = 0; half < 2; half++) begin
              if (address == ADDRESS_BAND + 12'(8 * band + 4 * half)) begin
                staging.coefficients[40 * band + 20 * half +: 10]      <= write_data[9:0];
                staging.coefficients[40 * band + 20 * half + 10 +: 10] <= write_data[25:16];
              end
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt registers
  // --------------------------------------------------------------------------

  logic [EVENTS-1:0] event_set;
  logic [EVENTS-1:0] event_clear;

  assign event_clear = (accept_write && address == ADDRESS_STATUS) ? write_data[5:0] : 6'd0;

  // A set wins over a clear in the same cycle
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status <= '0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~event_clear) | event_set;
      irq    <= |(status & irq_enable);
    end
  end

  always_ff @(posedge write_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_enable <= '0;
    end else if (address == ADDRESS_IRQ_ENABLE) begin
      irq_enable <= write_data[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Commit, APB side
  // --------------------------------------------------------------------------

  logic commit_start;
  logic payload_clk;

  assign commit_start = accept_write & (address == ADDRESS_COMMIT) & write_data[0];

  clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // presetn leaves the payload alone, so a request that the core has already
  // seen completes with the values it was started with.
  always_ff @(posedge payload_clk) begin
    commit_payload <= staging & PRESENT;
  end

  // A request open when the core enters reset stays up and is served once
  // the core is out of reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (commit_seen) begin
      commit_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Baseline access, APB side
  // --------------------------------------------------------------------------

  logic base_start;

  assign base_start = accept_write & (address == ADDRESS_BASE_CMD) & (write_data[0] | write_data[1]);

  always_ff @(posedge write_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      index      <= '0;
      index_data <= '0;
    end else if (address == ADDRESS_BASE_INDEX) begin
      index <= write_data[8:0];
    end else if (address == ADDRESS_BASE_WDATA) begin
      index_data <= write_data;
    end
  end

  logic base_command_clk;

  clock_gate u_base_command_gate (
    .clk         (pclk),
    .enable      (base_start),
    .test_enable (scan_en),
    .gated_clk   (base_command_clk)
  );

  always_ff @(posedge base_command_clk) begin
    base_index      <= index;
    base_write_data <= index_data;
    base_write      <= write_data[0];
    base_read       <= ~write_data[0];
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      base_pending <= 1'b0;
    end else if (base_start) begin
      base_pending <= 1'b1;
    end else if (base_pending && base_seen) begin
      base_pending <= 1'b0;
    end
  end

  logic read_word_clk;

  clock_gate u_read_word_gate (
    .clk         (pclk),
    .enable      ((~base_start & base_pending & base_seen & base_read) | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= base_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core side: commit and applied copy
  // --------------------------------------------------------------------------

  config_t committed;
  config_t applied;
  logic    commit_arrived;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_commit_request_sync (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .data_in  (commit_request),
    .data_out (commit_arrived)
  );

  logic committed_clk;
  logic applied_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_acknowledge <= 1'b0;
    end else if (commit_arrived && !commit_acknowledge) begin
      commit_acknowledge <= 1'b1;
    end else if (!commit_arrived) begin
      commit_acknowledge <= 1'b0;
    end
  end

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      ((commit_arrived & ~commit_acknowledge) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      committed <= CONFIG_DEFAULT;
    end else begin
      committed <= commit_payload & PRESENT;
    end
  end

  // config_apply comes straight from the frame start decode of the pixel
  // input, so this enable has the least slack of the gates here.
  clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (config_apply | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      applied <= CONFIG_DEFAULT;
    end else begin
      applied <= committed & PRESENT;
    end
  end

  assign committed_tiles_x = committed.tiles_x;
  assign committed_tiles_y = committed.tiles_y;
  assign tiles_x           = applied.tiles_x;
  assign tiles_y           = applied.tiles_y;
  assign edge_threshold    = applied.edge_threshold;
  assign offset_limit      = applied.offset_limit;
  assign gain_shift        = applied.gain_shift;
  assign sharp_limit       = applied.sharp_limit;
  assign width_limit       = applied.width_limit;
  assign blur_tiles        = applied.blur_tiles;
  assign blur_frames       = applied.blur_frames;
  assign weights           = applied.weights;
  assign band_coefficients = applied.coefficients;

  // --------------------------------------------------------------------------
  // Core side: baseline request
  // --------------------------------------------------------------------------

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_base_request_sync (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .data_in  (base_pending),
    .data_out (base_request)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // Each event crosses by a four-phase request and acknowledge. Only a rising
  // request sets the status bit, so the falling edge of a core reset never
  // counts. The APB side keeps its last-seen requests running through its own
  // reset, so a request already high at the release is not counted again.
  logic [EVENTS-1:0] event_pulse;
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_request;
  logic [EVENTS-1:0] event_acknowledged;
  logic [EVENTS-1:0] event_seen;
  logic [EVENTS-1:0] event_last_seen;

  assign event_pulse = {event_overflow, event_err_line, event_err_sof, event_err_gap,
                        event_blur, event_drift};

  for (genvar source = 0; source < EVENTS; source++) begin : g_event
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_request_sync (
      .clk      (pclk),
      .reset_n  (1'b1),
      .data_in  (event_request[source]),
      .data_out (event_seen[source])
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_acknowledge_sync (
      .clk      (clk),
      .reset_n  (core_rst_n),
      .data_in  (event_last_seen[source]),
      .data_out (event_acknowledged[source])
    );
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_pending <= '0;
      event_request <= '0;
    end else begin
      for (int source = 0; source < EVENTS; source++) begin
        if (!event_request[source] && !event_acknowledged[source]
            && (event_pending[source] || event_pulse[source])) begin
          event_request[source] <= 1'b1;
          event_pending[source] <= 1'b0;
        end else begin
          event_pending[source] <= event_pending[source] | event_pulse[source];
          if (event_acknowledged[source]) begin
            event_request[source] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    event_last_seen <= event_seen;
  end

  assign event_set = event_seen & ~event_last_seen;

endmodule
