// KOLGUYEV-SIC top level: the spine logic and the eight column partitions.
// Receive and basis beats are registered at their pins, tagged by the
// sequencer, broadcast to the columns and merged back into the cancelled
// stream, ten core_clk cycles from pin to pin. The register block runs on
// hclk and passes the configuration and the status across by handshakes.
module sic_top #(parameter NUM_TAPS = 3) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         rx_valid,
  input  wire         rx_sos,
  input  wire [127:0] rx_data,
  input  wire         bs_valid,
  input  wire         bs_sos,
  input  wire [127:0] bs_data,
  output wire         cx_valid,
  output wire         cx_sos,
  output wire [127:0] cx_data,

  input  wire [255:0] dl_in,
  output wire [255:0] dl_out,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [17:0]  scan_in,
  output wire [17:0]  scan_out
);

  // Resets
  wire [7:0] column_rst_n;
  wire       rst_n;
  wire       port_rst_n;

  sic_rstgen u_rstgen (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .column_rst_n (column_rst_n),
    .top_rst_n    (rst_n),
    .port_rst_n   (port_rst_n)
  );

  // Tone port registers, nothing between them and the pins
  reg         rx_valid_q;
  reg         rx_sos_q;
  reg [127:0] rx_data_q;
  reg         bs_valid_q;
  reg         bs_sos_q;
  reg [127:0] bs_data_q;

  always @(posedge core_clk) begin
    rx_valid_q <= rx_valid;
    rx_sos_q <= rx_sos;
    rx_data_q <= rx_data;
    bs_valid_q <= bs_valid;
    bs_sos_q <= bs_sos;
    bs_data_q <= bs_data;
  end

  // Configuration copy and status
  wire         cfg_request;
  wire [64:0]  cfg_image;
  wire         cfg_acknowledge;
  wire         status_request;
  wire [269:0] status_word;
  wire         status_acknowledge;
  wire         core_ready;
  wire [9:0]   cfg_tones;
  wire [15:0]  cfg_mu;
  wire [3:0]   cfg_alpha;
  wire [31:0]  cfg_delta;
  wire         cfg_freeze;
  wire         cfg_clear;
  wire [7:0]   column_ready;
  wire [7:0]   column_late;
  wire [15:0]  column_scan_out;
  wire [6:0]   seq_events;
  wire         snapshot_take;
  wire [255:0] power;
  wire         power_done;

  sic_regs #(.NUM_TAPS(NUM_TAPS)) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .cfg_request        (cfg_request),
    .cfg_image          (cfg_image),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .core_ready         (core_ready)
  );

  // Partition status
  // A register on the spine splits the partitions' status from the register
  // block, since the far columns lie most of the spine's length away.
  reg [7:0] column_ready_spine;
  reg [7:0] column_late_spine;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      column_ready_spine <= 8'd0;
      column_late_spine <= 8'd0;
    end else begin
      column_ready_spine <= column_ready;
      column_late_spine <= column_late;
    end
  end

  sic_regs_core u_regs_core (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .cfg_request        (cfg_request),
    .cfg_image          (cfg_image),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .column_ready       (column_ready_spine),
    .column_late        (column_late_spine),
    .seq_events         (seq_events),
    .snapshot_take      (snapshot_take),
    .power              (power),
    .power_done         (power_done),
    .core_ready         (core_ready),
    .cfg_tones          (cfg_tones),
    .cfg_mu             (cfg_mu),
    .cfg_alpha          (cfg_alpha),
    .cfg_delta          (cfg_delta),
    .cfg_freeze         (cfg_freeze),
    .cfg_clear          (cfg_clear)
  );

  // Sequencer
  wire [7:0]   seq_rx_valid;
  wire         seq_rx_first;
  wire         seq_rx_half;
  wire [9:0]   seq_rx_tone;
  wire [127:0] seq_rx_beat;
  wire [2:0]   seq_rx_column;
  wire         seq_rx_start;
  wire         seq_rx_end;
  wire [7:0]   seq_bs_valid;
  wire         seq_bs_first;
  wire         seq_bs_half;
  wire [9:0]   seq_bs_tone;
  wire [127:0] seq_bs_beat;
  wire [15:0]  snap_mu;
  wire [3:0]   snap_alpha;
  wire [31:0]  snap_delta;
  wire         snap_freeze;
  wire         snap_clear;

  // The sequencer passes the beats through unchanged, and here carries their
  // complement. With the port register, the shared and the column stage of
  // the broadcast, each of the four stages holds the complement of the one
  // before, so the flops' inverted outputs connect with no inverter.
  sic_seq #(.NUM_TAPS(NUM_TAPS)) u_seq (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .core_ready      (core_ready),
    .rx_valid        (rx_valid_q),
    .rx_sos          (rx_sos_q),
    .rx_data         (~rx_data_q),
    .bs_valid        (bs_valid_q),
    .bs_sos          (bs_sos_q),
    .bs_data         (~bs_data_q),
    .cfg_tones       (cfg_tones),
    .cfg_mu          (cfg_mu),
    .cfg_alpha       (cfg_alpha),
    .cfg_delta       (cfg_delta),
    .cfg_freeze      (cfg_freeze),
    .cfg_clear       (cfg_clear),
    .snapshot_take   (snapshot_take),
    .rx_column_valid (seq_rx_valid),
    .rx_first        (seq_rx_first),
    .rx_half         (seq_rx_half),
    .rx_tone         (seq_rx_tone),
    .rx_beat         (seq_rx_beat),
    .rx_column       (seq_rx_column),
    .rx_symbol_start (seq_rx_start),
    .rx_symbol_end   (seq_rx_end),
    .bs_column_valid (seq_bs_valid),
    .bs_first        (seq_bs_first),
    .bs_half         (seq_bs_half),
    .bs_tone         (seq_bs_tone),
    .bs_beat         (seq_bs_beat),
    .snap_mu         (snap_mu),
    .snap_alpha      (snap_alpha),
    .snap_delta      (snap_delta),
    .snap_freeze     (snap_freeze),
    .snap_clear      (snap_clear),
    .events          (seq_events)
  );

  // Broadcast
  wire [7:0]    column_rx_valid;
  wire [7:0]    column_rx_sos;
  wire [7:0]    column_rx_half;
  wire [79:0]   column_rx_tone;
  wire [1023:0] column_rx_data;
  wire [7:0]    column_bs_valid;
  wire [7:0]    column_bs_sos;
  wire [7:0]    column_bs_half;
  wire [79:0]   column_bs_tone;
  wire [1023:0] column_bs_data;
  wire [127:0]  column_cfg_mu;
  wire [31:0]   column_cfg_alpha;
  wire [255:0]  column_cfg_delta;
  wire [7:0]    column_cfg_freeze;
  wire [7:0]    column_cfg_clear;

  sic_bcast u_bcast (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .rx_column_valid   (seq_rx_valid),
    .rx_first          (seq_rx_first),
    .rx_half           (seq_rx_half),
    .rx_tone           (seq_rx_tone),
    .rx_beat           (~seq_rx_beat),
    .bs_column_valid   (seq_bs_valid),
    .bs_first          (seq_bs_first),
    .bs_half           (seq_bs_half),
    .bs_tone           (seq_bs_tone),
    .bs_beat           (~seq_bs_beat),
    .snap_mu           (snap_mu),
    .snap_alpha        (snap_alpha),
    .snap_delta        (snap_delta),
    .snap_freeze       (snap_freeze),
    .snap_clear        (snap_clear),
    .column_rx_valid   (column_rx_valid),
    .column_rx_sos     (column_rx_sos),
    .column_rx_half    (column_rx_half),
    .column_rx_tone    (column_rx_tone),
    .column_rx_data    (column_rx_data),
    .column_bs_valid   (column_bs_valid),
    .column_bs_sos     (column_bs_sos),
    .column_bs_half    (column_bs_half),
    .column_bs_tone    (column_bs_tone),
    .column_bs_data    (column_bs_data),
    .column_cfg_mu     (column_cfg_mu),
    .column_cfg_alpha  (column_cfg_alpha),
    .column_cfg_delta  (column_cfg_delta),
    .column_cfg_freeze (column_cfg_freeze),
    .column_cfg_clear  (column_cfg_clear)
  );

  // Column partitions
  wire [7:0]    column_cx_valid;
  wire [7:0]    column_cx_sos;
  wire [1023:0] column_cx_data;

  sic_column u_column0 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[0]),
    .rx_valid   (column_rx_valid[0]),
    .rx_sos     (column_rx_sos[0]),
    .rx_half    (column_rx_half[0]),
    .rx_tone    (column_rx_tone[9:0]),
    .rx_data    (column_rx_data[127:0]),
    .bs_valid   (column_bs_valid[0]),
    .bs_sos     (column_bs_sos[0]),
    .bs_half    (column_bs_half[0]),
    .bs_tone    (column_bs_tone[9:0]),
    .bs_data    (column_bs_data[127:0]),
    .cfg_mu     (column_cfg_mu[15:0]),
    .cfg_alpha  (column_cfg_alpha[3:0]),
    .cfg_delta  (column_cfg_delta[31:0]),
    .cfg_freeze (column_cfg_freeze[0]),
    .cfg_clear  (column_cfg_clear[0]),
    .cx_valid   (column_cx_valid[0]),
    .cx_sos     (column_cx_sos[0]),
    .cx_data    (column_cx_data[127:0]),
    .st_ready   (column_ready[0]),
    .st_late    (column_late[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (column_scan_out[1:0])
  );

  sic_column u_column1 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[1]),
    .rx_valid   (column_rx_valid[1]),
    .rx_sos     (column_rx_sos[1]),
    .rx_half    (column_rx_half[1]),
    .rx_tone    (column_rx_tone[19:10]),
    .rx_data    (column_rx_data[255:128]),
    .bs_valid   (column_bs_valid[1]),
    .bs_sos     (column_bs_sos[1]),
    .bs_half    (column_bs_half[1]),
    .bs_tone    (column_bs_tone[19:10]),
    .bs_data    (column_bs_data[255:128]),
    .cfg_mu     (column_cfg_mu[31:16]),
    .cfg_alpha  (column_cfg_alpha[7:4]),
    .cfg_delta  (column_cfg_delta[63:32]),
    .cfg_freeze (column_cfg_freeze[1]),
    .cfg_clear  (column_cfg_clear[1]),
    .cx_valid   (column_cx_valid[1]),
    .cx_sos     (column_cx_sos[1]),
    .cx_data    (column_cx_data[255:128]),
    .st_ready   (column_ready[1]),
    .st_late    (column_late[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (column_scan_out[3:2])
  );

  sic_column u_column2 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[2]),
    .rx_valid   (column_rx_valid[2]),
    .rx_sos     (column_rx_sos[2]),
    .rx_half    (column_rx_half[2]),
    .rx_tone    (column_rx_tone[29:20]),
    .rx_data    (column_rx_data[383:256]),
    .bs_valid   (column_bs_valid[2]),
    .bs_sos     (column_bs_sos[2]),
    .bs_half    (column_bs_half[2]),
    .bs_tone    (column_bs_tone[29:20]),
    .bs_data    (column_bs_data[383:256]),
    .cfg_mu     (column_cfg_mu[47:32]),
    .cfg_alpha  (column_cfg_alpha[11:8]),
    .cfg_delta  (column_cfg_delta[95:64]),
    .cfg_freeze (column_cfg_freeze[2]),
    .cfg_clear  (column_cfg_clear[2]),
    .cx_valid   (column_cx_valid[2]),
    .cx_sos     (column_cx_sos[2]),
    .cx_data    (column_cx_data[383:256]),
    .st_ready   (column_ready[2]),
    .st_late    (column_late[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (column_scan_out[5:4])
  );

  sic_column u_column3 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[3]),
    .rx_valid   (column_rx_valid[3]),
    .rx_sos     (column_rx_sos[3]),
    .rx_half    (column_rx_half[3]),
    .rx_tone    (column_rx_tone[39:30]),
    .rx_data    (column_rx_data[511:384]),
    .bs_valid   (column_bs_valid[3]),
    .bs_sos     (column_bs_sos[3]),
    .bs_half    (column_bs_half[3]),
    .bs_tone    (column_bs_tone[39:30]),
    .bs_data    (column_bs_data[511:384]),
    .cfg_mu     (column_cfg_mu[63:48]),
    .cfg_alpha  (column_cfg_alpha[15:12]),
    .cfg_delta  (column_cfg_delta[127:96]),
    .cfg_freeze (column_cfg_freeze[3]),
    .cfg_clear  (column_cfg_clear[3]),
    .cx_valid   (column_cx_valid[3]),
    .cx_sos     (column_cx_sos[3]),
    .cx_data    (column_cx_data[511:384]),
    .st_ready   (column_ready[3]),
    .st_late    (column_late[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (column_scan_out[7:6])
  );

  sic_column u_column4 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[4]),
    .rx_valid   (column_rx_valid[4]),
    .rx_sos     (column_rx_sos[4]),
    .rx_half    (column_rx_half[4]),
    .rx_tone    (column_rx_tone[49:40]),
    .rx_data    (column_rx_data[639:512]),
    .bs_valid   (column_bs_valid[4]),
    .bs_sos     (column_bs_sos[4]),
    .bs_half    (column_bs_half[4]),
    .bs_tone    (column_bs_tone[49:40]),
    .bs_data    (column_bs_data[639:512]),
    .cfg_mu     (column_cfg_mu[79:64]),
    .cfg_alpha  (column_cfg_alpha[19:16]),
    .cfg_delta  (column_cfg_delta[159:128]),
    .cfg_freeze (column_cfg_freeze[4]),
    .cfg_clear  (column_cfg_clear[4]),
    .cx_valid   (column_cx_valid[4]),
    .cx_sos     (column_cx_sos[4]),
    .cx_data    (column_cx_data[639:512]),
    .st_ready   (column_ready[4]),
    .st_late    (column_late[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (column_scan_out[9:8])
  );

  sic_column u_column5 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[5]),
    .rx_valid   (column_rx_valid[5]),
    .rx_sos     (column_rx_sos[5]),
    .rx_half    (column_rx_half[5]),
    .rx_tone    (column_rx_tone[59:50]),
    .rx_data    (column_rx_data[767:640]),
    .bs_valid   (column_bs_valid[5]),
    .bs_sos     (column_bs_sos[5]),
    .bs_half    (column_bs_half[5]),
    .bs_tone    (column_bs_tone[59:50]),
    .bs_data    (column_bs_data[767:640]),
    .cfg_mu     (column_cfg_mu[95:80]),
    .cfg_alpha  (column_cfg_alpha[23:20]),
    .cfg_delta  (column_cfg_delta[191:160]),
    .cfg_freeze (column_cfg_freeze[5]),
    .cfg_clear  (column_cfg_clear[5]),
    .cx_valid   (column_cx_valid[5]),
    .cx_sos     (column_cx_sos[5]),
    .cx_data    (column_cx_data[767:640]),
    .st_ready   (column_ready[5]),
    .st_late    (column_late[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (column_scan_out[11:10])
  );

  sic_column u_column6 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[6]),
    .rx_valid   (column_rx_valid[6]),
    .rx_sos     (column_rx_sos[6]),
    .rx_half    (column_rx_half[6]),
    .rx_tone    (column_rx_tone[69:60]),
    .rx_data    (column_rx_data[895:768]),
    .bs_valid   (column_bs_valid[6]),
    .bs_sos     (column_bs_sos[6]),
    .bs_half    (column_bs_half[6]),
    .bs_tone    (column_bs_tone[69:60]),
    .bs_data    (column_bs_data[895:768]),
    .cfg_mu     (column_cfg_mu[111:96]),
    .cfg_alpha  (column_cfg_alpha[27:24]),
    .cfg_delta  (column_cfg_delta[223:192]),
    .cfg_freeze (column_cfg_freeze[6]),
    .cfg_clear  (column_cfg_clear[6]),
    .cx_valid   (column_cx_valid[6]),
    .cx_sos     (column_cx_sos[6]),
    .cx_data    (column_cx_data[895:768]),
    .st_ready   (column_ready[6]),
    .st_late    (column_late[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (column_scan_out[13:12])
  );

  sic_column u_column7 (
    .core_clk   (core_clk),
    .rst_n      (column_rst_n[7]),
    .rx_valid   (column_rx_valid[7]),
    .rx_sos     (column_rx_sos[7]),
    .rx_half    (column_rx_half[7]),
    .rx_tone    (column_rx_tone[79:70]),
    .rx_data    (column_rx_data[1023:896]),
    .bs_valid   (column_bs_valid[7]),
    .bs_sos     (column_bs_sos[7]),
    .bs_half    (column_bs_half[7]),
    .bs_tone    (column_bs_tone[79:70]),
    .bs_data    (column_bs_data[1023:896]),
    .cfg_mu     (column_cfg_mu[127:112]),
    .cfg_alpha  (column_cfg_alpha[31:28]),
    .cfg_delta  (column_cfg_delta[255:224]),
    .cfg_freeze (column_cfg_freeze[7]),
    .cfg_clear  (column_cfg_clear[7]),
    .cx_valid   (column_cx_valid[7]),
    .cx_sos     (column_cx_sos[7]),
    .cx_data    (column_cx_data[1023:896]),
    .st_ready   (column_ready[7]),
    .st_late    (column_late[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (column_scan_out[15:14])
  );

  // Top chains are stitched after placement
  // Partition chain outputs
  // The partitions' chains end up to 720 um from the south edge. Gating them
  // with scan_en holds the pins still in mode func, so those long wires are
  // timed only at the shift clock.
  assign scan_out[15:0] = column_scan_out & {16{scan_en}};
  assign scan_out[17:16] = 2'b00;

  // Merge
  wire         merge_valid;
  wire         merge_sos;
  wire [127:0] merge_data;

  sic_merge u_merge (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .column_cx_valid (column_cx_valid),
    .column_cx_sos   (column_cx_sos),
    .column_cx_data  (column_cx_data),
    .cx_valid        (merge_valid),
    .cx_sos          (merge_sos),
    .cx_data         (merge_data)
  );

  // At most one column drives the merge in a cycle
  // The check waits for the reset pin as well as the registered reset, since
  // the registers hold any value before the first edge of a reset.
  wire [7:0] merge_collision = column_cx_valid & (column_cx_valid - 8'd1);

  always @(posedge core_clk) begin
    if (core_rst_n && rst_n) begin
      assert (merge_collision == 8'd0);
    end
  end

  // Cancelled port register
  reg         cx_valid_q;
  reg         cx_sos_q;
  reg [127:0] cx_data_q;

  // The valid and marker clear as soon as core_rst_n falls, not at the
  // registered reset's edge, so no beat leaves once the core is in reset.
  // Their asynchronous reset keeps these two flops out of the scan chains.
  always @(posedge core_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cx_valid_q <= 1'b0;
      cx_sos_q <= 1'b0;
    end else if (!rst_n) begin
      cx_valid_q <= 1'b0;
      cx_sos_q <= 1'b0;
    end else begin
      cx_valid_q <= merge_valid;
      cx_sos_q <= merge_sos;
    end
  end

  // Held as the complement, so the flops' inverted outputs drive the pins
  always @(posedge core_clk) begin
    cx_data_q <= ~merge_data;
  end

  assign cx_valid = cx_valid_q;
  assign cx_sos = cx_sos_q;
  assign cx_data = ~cx_data_q;

  // Power monitor
  sic_mon u_mon (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .tag_valid  (|seq_rx_valid),
    .tag_start  (seq_rx_start),
    .tag_end    (seq_rx_end),
    .tag_column (seq_rx_column),
    .cx_data    (merge_data),
    .power      (power),
    .power_done (power_done)
  );

  // Downlink
  sic_dlpipe u_dlpipe (
    .core_clk (core_clk),
    .dl_in    (dl_in),
    .dl_out   (dl_out)
  );

endmodule
