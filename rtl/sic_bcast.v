// Broadcast of the tagged receive and basis beats along the spine.
// Every column gets its beats through exactly two register stages: one shared
// stage, then a stage of its own placed at its pins. A column's first beat of
// a symbol carries its sos, and its configuration snapshot changes with its
// first basis beat. Basis beat 0 also raises bs_sos, without bs_valid, at every
// other column, which tells it that its staged basis now belongs to an old
// symbol. A clear is held for each column until that column's first beat.
module sic_bcast (
  input  wire          core_clk,
  input  wire          rst_n,

  input  wire [7:0]    rx_column_valid,
  input  wire          rx_first,
  input  wire          rx_half,
  input  wire [9:0]    rx_tone,
  input  wire [127:0]  rx_beat,
  input  wire [7:0]    bs_column_valid,
  input  wire          bs_first,
  input  wire          bs_half,
  input  wire [9:0]    bs_tone,
  input  wire [127:0]  bs_beat,

  input  wire [15:0]   snap_mu,
  input  wire [3:0]    snap_alpha,
  input  wire [31:0]   snap_delta,
  input  wire          snap_freeze,
  input  wire          snap_clear,

  output wire [7:0]    column_rx_valid,
  output wire [7:0]    column_rx_sos,
  output wire [7:0]    column_rx_half,
  output wire [79:0]   column_rx_tone,
  output wire [1023:0] column_rx_data,
  output wire [7:0]    column_bs_valid,
  output wire [7:0]    column_bs_sos,
  output wire [7:0]    column_bs_half,
  output wire [79:0]   column_bs_tone,
  output wire [1023:0] column_bs_data,
  output wire [127:0]  column_cfg_mu,
  output wire [31:0]   column_cfg_alpha,
  output wire [255:0]  column_cfg_delta,
  output wire [7:0]    column_cfg_freeze,
  output wire [7:0]    column_cfg_clear
);

  // Shared stage
  reg [7:0]   rx_valid_shared;
  reg         rx_first_shared;
  reg         rx_half_shared;
  reg [9:0]   rx_tone_shared;
  reg [127:0] rx_data_shared;
  reg [7:0]   bs_valid_shared;
  reg         bs_first_shared;
  reg         bs_half_shared;
  reg [9:0]   bs_tone_shared;
  reg [127:0] bs_data_shared;
  reg [15:0]  mu_shared;
  reg [3:0]   alpha_shared;
  reg [31:0]  delta_shared;
  reg         freeze_shared;
  reg         clear_shared;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rx_valid_shared <= 8'd0;
      bs_valid_shared <= 8'd0;
    end else begin
      rx_valid_shared <= rx_column_valid;
      bs_valid_shared <= bs_column_valid;
    end
  end

  always @(posedge core_clk) begin
    rx_first_shared <= rx_first;
    rx_half_shared <= rx_half;
    rx_tone_shared <= rx_tone;
    rx_data_shared <= rx_beat;
    bs_first_shared <= bs_first;
    bs_half_shared <= bs_half;
    bs_tone_shared <= bs_tone;
    bs_data_shared <= bs_beat;
    mu_shared <= snap_mu;
    alpha_shared <= snap_alpha;
    delta_shared <= snap_delta;
    freeze_shared <= snap_freeze;
    clear_shared <= snap_clear;
  end

  // Column stages. Synthesis must keep each column's copy, since every copy
  // is placed at its own column's pins.
  // Half, tone, data, mu, alpha and delta are held as their complement, so
  // the flops' inverted outputs drive the partition pins and read the shared
  // stage with no inverter between. They carry no keep attribute, since a
  // kept net holds the stored value and would put two inverters before each
  // pin. The synthesis script keeps equal registers apart, which holds the
  // eight copies.
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_column
      (* keep *) reg         rx_valid_q;
      (* keep *) reg         rx_sos_q;
                 reg         rx_half_q;
                 reg [9:0]   rx_tone_q;
                 reg [127:0] rx_data_q;
      (* keep *) reg         bs_valid_q;
      (* keep *) reg         bs_sos_q;
                 reg         bs_half_q;
                 reg [9:0]   bs_tone_q;
                 reg [127:0] bs_data_q;
                 reg [15:0]  mu_q;
                 reg [3:0]   alpha_q;
                 reg [31:0]  delta_q;
      (* keep *) reg         freeze_q;
      (* keep *) reg         clear_q;

      wire bs_first_beat = bs_valid_shared[c] & bs_first_shared;
      wire bs_symbol = bs_valid_shared[0] & bs_first_shared;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          rx_valid_q <= 1'b0;
          rx_sos_q <= 1'b0;
          bs_valid_q <= 1'b0;
          bs_sos_q <= 1'b0;
        end else begin
          rx_valid_q <= rx_valid_shared[c];
          rx_sos_q <= rx_valid_shared[c] & rx_first_shared;
          bs_valid_q <= bs_valid_shared[c];
          bs_sos_q <= bs_first_beat | bs_symbol;
        end
      end

      // A restart before this column's first beat must not lose the clear
      reg  clear_owed;
      wire clear_now = clear_owed | (bs_symbol & clear_shared);

      always @(posedge core_clk) begin
        if (!rst_n) begin
          clear_owed <= 1'b0;
        end else if (bs_first_beat) begin
          clear_owed <= 1'b0;
        end else if (bs_symbol) begin
          clear_owed <= clear_now;
        end
      end

      always @(posedge core_clk) begin
        rx_half_q <= ~rx_half_shared;
        rx_tone_q <= ~rx_tone_shared;
        rx_data_q <= ~rx_data_shared;
        bs_half_q <= ~bs_half_shared;
        bs_tone_q <= ~bs_tone_shared;
        bs_data_q <= ~bs_data_shared;
      end

      always @(posedge core_clk) begin
        if (bs_first_beat) begin
          mu_q <= ~mu_shared;
          alpha_q <= ~alpha_shared;
          delta_q <= ~delta_shared;
          freeze_q <= freeze_shared;
          clear_q <= clear_now;
        end
      end

      assign column_rx_valid[c] = rx_valid_q;
      assign column_rx_sos[c] = rx_sos_q;
      assign column_rx_half[c] = ~rx_half_q;
      assign column_rx_tone[10*c +: 10] = ~rx_tone_q;
      assign column_rx_data[128*c +: 128] = ~rx_data_q;
      assign column_bs_valid[c] = bs_valid_q;
      assign column_bs_sos[c] = bs_sos_q;
      assign column_bs_half[c] = ~bs_half_q;
      assign column_bs_tone[10*c +: 10] = ~bs_tone_q;
      assign column_bs_data[128*c +: 128] = ~bs_data_q;
      assign column_cfg_mu[16*c +: 16] = ~mu_q;
      assign column_cfg_alpha[4*c +: 4] = ~alpha_q;
      assign column_cfg_delta[32*c +: 32] = ~delta_q;
      assign column_cfg_freeze[c] = freeze_q;
      assign column_cfg_clear[c] = clear_q;
    end
  endgenerate

endmodule
