// AHB-Lite slave and registers, and the hclk ends of the transfers to and from the core.
// The address phase is decoded from the pins into registered hreadyout and
// hresp, so writes finish with no wait state and reads (and TONES writes,
// whose value must be checked first) with one. A configuration write marks
// the image for sending, and the whole image then crosses to the core through
// a request and acknowledge handshake with the data held. The core's status
// comes back the same way and is merged into ERROR, SYMBOLS and POWER.
module sic_regs #(parameter NUM_TAPS = 3) (
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output reg  [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  output reg          cfg_request,
  output reg  [64:0]  cfg_image,
  input  wire         cfg_acknowledge,

  input  wire         status_request,
  input  wire [269:0] status_word,
  output reg          status_acknowledge,

  input  wire         core_ready
);

  localparam [31:0] BLOCK_ID = 32'h51C00000 + NUM_TAPS;

  localparam [4:0] REG_ID      = 5'd0;
  localparam [4:0] REG_CTRL    = 5'd1;
  localparam [4:0] REG_TONES   = 5'd2;
  localparam [4:0] REG_MU      = 5'd3;
  localparam [4:0] REG_ALPHA   = 5'd4;
  localparam [4:0] REG_DELTA   = 5'd5;
  localparam [4:0] REG_STATUS  = 5'd6;
  localparam [4:0] REG_ERROR   = 5'd7;
  localparam [4:0] REG_SYMBOLS = 5'd8;

  // Address phase
  wire [9:0] word = ahb_haddr[11:2];
  wire [4:0] select = word[4:0];
  wire       is_power = word[9:3] == 7'd2;
  wire       mapped = (ahb_haddr[1:0] == 2'd0) & ((word <= 10'd8) | is_power);
  wire       writable = (select == REG_CTRL) | (select == REG_TONES) | (select == REG_MU) | (select == REG_ALPHA) | (select == REG_DELTA) | (select == REG_ERROR);
  wire       refused = !mapped | (ahb_hsize != 3'b010) | (ahb_hwrite & !writable);
  // An address phase sampled with hresetn low is dropped by the reset branch below
  wire       accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Data phase
  reg       ready_q;
  reg       resp_q;
  reg       read_wait;
  reg       tones_wait;
  reg       error_first;
  reg       write_phase;
  reg [4:0] phase_select;

  wire [31:0] wdata = ahb_hwdata;
  wire        tones_valid = (wdata[31:10] == 22'd0) & !wdata[0] & (wdata[9:0] != 10'd0) & (wdata[9:0] <= 10'd1020);
  wire        tones_write = tones_wait & tones_valid;
  wire        tones_refused = tones_wait & !tones_valid;
  wire        register_write = write_phase | tones_write;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      read_wait <= 1'b0;
      tones_wait <= 1'b0;
      error_first <= 1'b0;
      write_phase <= 1'b0;
      phase_select <= 5'd0;
    end else begin
      ready_q <= 1'b1;
      resp_q <= error_first;
      read_wait <= 1'b0;
      tones_wait <= 1'b0;
      error_first <= 1'b0;
      write_phase <= 1'b0;

      if (tones_refused) begin
        ready_q <= 1'b0;
        resp_q <= 1'b1;
        error_first <= 1'b1;
      end

      if (accept) begin
        phase_select <= select;
        if (refused) begin
          ready_q <= 1'b0;
          resp_q <= 1'b1;
          error_first <= 1'b1;
        end else if (!ahb_hwrite) begin
          ready_q <= 1'b0;
          read_wait <= 1'b1;
        end else if (select == REG_TONES) begin
          ready_q <= 1'b0;
          tones_wait <= 1'b1;
        end else begin
          write_phase <= 1'b1;
        end
      end
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;

  // Registers
  reg         freeze;
  reg         clear_pending;
  reg         clear_unsent;
  reg [9:0]   tones;
  reg [15:0]  mu;
  reg [3:0]   alpha;
  reg [31:0]  delta;
  reg [7:0]   error_flags;
  reg [31:0]  symbols;
  reg [255:0] power;

  wire write_ctrl = register_write & (phase_select == REG_CTRL);
  wire write_error = register_write & (phase_select == REG_ERROR);
  wire write_config = write_ctrl | tones_write | (register_write & ((phase_select == REG_MU) | (phase_select == REG_ALPHA) | (phase_select == REG_DELTA)));
  wire clear_written = write_ctrl & wdata[1] & !clear_pending;

  // Status from the core
  wire         status_synced;
  wire         status_take = status_synced & !status_acknowledge;
  wire [255:0] status_power = status_word[255:0];
  wire [3:0]   status_symbols = status_word[259:256];
  wire [7:0]   status_events = status_word[267:260];
  wire         status_cleared = status_word[268];
  wire         status_image = status_word[269];

  sic_sync u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_synced)
  );

  always @(posedge hclk) begin
    if (!hresetn) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_synced;
    end
  end

  // Configuration to the core
  wire cfg_synced;
  reg  cfg_pending;
  wire cfg_start = cfg_pending & !cfg_request & !cfg_synced;

  sic_sync u_cfg_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_acknowledge),
    .q     (cfg_synced)
  );

  always @(posedge hclk) begin
    if (!hresetn) begin
      freeze <= 1'b0;
      tones <= 10'd1020;
      mu <= 16'h1000;
      alpha <= 4'd1;
      delta <= 32'h00010000;
    end else if (register_write) begin
      case (phase_select)
        REG_CTRL: freeze <= wdata[0];
        REG_TONES: tones <= wdata[9:0];
        REG_MU: mu <= wdata[15:0];
        REG_ALPHA: alpha <= wdata[3:0];
        REG_DELTA: delta <= wdata;
        default: ;
      endcase
    end
  end

  // A status that crossed hresetn can report a clear that the reset already
  // forgot. The first image after the reset is marked and never carries a
  // clear, and the core drops an unreported clear when it takes that image,
  // so only a status that the core started before then can carry a stale
  // report. Every such status is seen here before the marked image's
  // handshake has ended, so reports are ignored until that end and, if a
  // status is in flight then, until its handshake has ended too. The next
  // image, which carries a clear written after the release, starts no
  // earlier than that end, so the status that reports its clear comes later
  // and is never ignored.
  reg image_marked;
  reg marked_done;
  reg status_stale;
  wire marked_ended = marked_done | (!image_marked & !cfg_request & !cfg_synced);

  always @(posedge hclk) begin
    if (!hresetn) begin
      image_marked <= 1'b1;
      marked_done <= 1'b0;
      status_stale <= 1'b1;
    end else begin
      if (cfg_start) begin
        image_marked <= 1'b0;
      end
      if (marked_ended) begin
        marked_done <= 1'b1;
      end
      if (marked_ended & !status_synced & !status_acknowledge) begin
        status_stale <= 1'b0;
      end
    end
  end

  // A clear is sent once, and again if the core asks for the image before
  // reporting it, since a core reset loses it.
  always @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= 1'b0;
      clear_unsent <= 1'b0;
    end else begin
      if (clear_written) begin
        clear_pending <= 1'b1;
      end else if (status_take & status_cleared & !status_stale) begin
        clear_pending <= 1'b0;
      end

      if (clear_written) begin
        clear_unsent <= 1'b1;
      end else if (status_take & status_image) begin
        clear_unsent <= clear_pending;
      end else if (cfg_start & !image_marked) begin
        clear_unsent <= 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      cfg_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_pending <= (cfg_pending & !cfg_start) | write_config | (status_take & status_image)
                     | (cfg_start & image_marked & clear_unsent);
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_synced) begin
        cfg_request <= 1'b0;
      end
    end
  end

  // Held image, no reset
  always @(posedge hclk) begin
    if (cfg_start) begin
      cfg_image <= {image_marked, clear_unsent & !image_marked, freeze, tones, alpha, mu, delta};
    end
  end

  // Status registers
  always @(posedge hclk) begin
    if (!hresetn) begin
      error_flags <= 8'd0;
      symbols <= 32'd0;
      power <= 256'd0;
    end else begin
      error_flags <= (error_flags & ~({8{write_error}} & wdata[7:0])) | ({8{status_take}} & status_events);
      if (status_take) begin
        symbols <= symbols + {28'd0, status_symbols};
      end
      if (status_take & (status_symbols != 4'd0)) begin
        power <= status_power;
      end
    end
  end

  wire ready_synced;

  sic_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (ready_synced)
  );

  // Read data
  wire cfg_busy = cfg_pending | cfg_request;
  reg [31:0] read_value;

  always @(*) begin
    case (phase_select)
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {30'd0, clear_pending, freeze};
      REG_TONES: read_value = {22'd0, tones};
      REG_MU: read_value = {16'd0, mu};
      REG_ALPHA: read_value = {28'd0, alpha};
      REG_DELTA: read_value = delta;
      REG_STATUS: read_value = {30'd0, cfg_busy, ready_synced};
      REG_ERROR: read_value = {24'd0, error_flags};
      REG_SYMBOLS: read_value = symbols;
      default: read_value = power[32*phase_select[2:0] +: 32];
    endcase
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_wait) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
