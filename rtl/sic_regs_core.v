// Core ends of the configuration and status transfers.
// The core keeps its own copy of the configuration image, taken whole when a
// request from the register block arrives, and asks for the image again after
// every core reset. Status (the latest POWER values, the symbols completed,
// the error events and a taken clear) is gathered between transfers and sent
// when anything is new.
module sic_regs_core (
  input  wire         core_clk,
  input  wire         rst_n,

  input  wire         cfg_request,
  input  wire [64:0]  cfg_image,
  output reg          cfg_acknowledge,

  output reg          status_request,
  output reg  [269:0] status_word,
  input  wire         status_acknowledge,

  input  wire [7:0]   column_ready,
  input  wire [7:0]   column_late,
  input  wire [6:0]   seq_events,
  input  wire         snapshot_take,
  input  wire [255:0] power,
  input  wire         power_done,

  output reg          core_ready,
  output reg  [9:0]   cfg_tones,
  output reg  [15:0]  cfg_mu,
  output reg  [3:0]   cfg_alpha,
  output reg  [31:0]  cfg_delta,
  output reg          cfg_freeze,
  output reg          cfg_clear
);

  // Configuration from the register block
  wire cfg_synced;
  wire cfg_take = cfg_synced & !cfg_acknowledge;
  reg  image_valid;

  sic_sync u_cfg_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (cfg_synced)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_acknowledge <= 1'b0;
      image_valid <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_synced;
      if (cfg_take) begin
        image_valid <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (cfg_take) begin
      cfg_delta <= cfg_image[31:0];
      cfg_mu <= cfg_image[47:32];
      cfg_alpha <= cfg_image[51:48];
      cfg_tones <= cfg_image[61:52];
      cfg_freeze <= cfg_image[62];
    end
  end

  // A clear waits here for the next snapshot. The marked image follows a
  // register-block reset, which forgot the clear, and never carries one.
  wire marked_take = cfg_take & cfg_image[64];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= (cfg_clear & !snapshot_take & !marked_take) | (cfg_take & cfg_image[63]);
    end
  end

  // Ready once the columns are cleared and the image is here
  reg columns_ready;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      columns_ready <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      columns_ready <= &column_ready;
      core_ready <= columns_ready & image_valid;
    end
  end

  // Status gathered since the last transfer
  reg       late;
  reg [3:0] symbols_done;
  reg [7:0] events;
  reg       cleared;
  reg       image_wanted;

  wire status_synced;
  wire status_start = (image_wanted | cleared | (symbols_done != 4'd0) | (events != 8'd0)) & !status_request & !status_synced;
  wire [3:0] symbols_kept = status_start ? 4'd0 : symbols_done;

  sic_sync u_status_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_synced)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      late <= 1'b0;
      symbols_done <= 4'd0;
      events <= 8'd0;
      cleared <= 1'b0;
      image_wanted <= 1'b1;
    end else begin
      late <= |column_late;
      if (symbols_kept != 4'hf) begin
        symbols_done <= symbols_kept + {3'd0, power_done};
      end else begin
        symbols_done <= symbols_kept;
      end
      events <= ({8{!status_start}} & events) | {late, seq_events};
      cleared <= ((cleared & !status_start) | (snapshot_take & cfg_clear)) & !marked_take;
      image_wanted <= image_wanted & !status_start;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_synced) begin
      status_request <= 1'b0;
    end
  end

  // Held status, no reset
  always @(posedge core_clk) begin
    if (status_start) begin
      status_word <= {image_wanted, cleared, events, symbols_done, power};
    end
  end

endmodule
