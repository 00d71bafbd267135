--- a/rtl/sic_regs.v
+++ b/rtl/sic_regs.v
@@ -42,13 +42,14 @@
   localparam [4:0] REG_STATUS  = 5'd6;
   localparam [4:0] REG_ERROR   = 5'd7;
   localparam [4:0] REG_SYMBOLS = 5'd8;
+  localparam [4:0] REG_MASK    = 5'd9;
 
   // Address phase
   wire [9:0] word = ahb_haddr[11:2];
   wire [4:0] select = word[4:0];
   wire       is_power = word[9:3] == 7'd2;
-  wire       mapped = (ahb_haddr[1:0] == 2'd0) & ((word <= 10'd8) | is_power);
-  wire       writable = (select == REG_CTRL) | (select == REG_TONES) | (select == REG_MU) | (select == REG_ALPHA) | (select == REG_DELTA) | (select == REG_ERROR);
+  wire       mapped = (ahb_haddr[1:0] == 2'd0) & ((word <= 10'd8) | (word == 10'd9) | is_power);
+  wire       writable = (select == REG_CTRL) | (select == REG_TONES) | (select == REG_MU) | (select == REG_ALPHA) | (select == REG_DELTA) | (select == REG_ERROR) | (select == REG_MASK);
   wire       refused = !mapped | (ahb_hsize != 3'b010) | (ahb_hwrite & !writable);
   // An address phase sampled with hresetn low is dropped by the reset branch below
   wire       accept = ahb_hsel & ahb_hready & ahb_htrans[1];
@@ -122,11 +123,13 @@
   reg [3:0]   alpha;
   reg [31:0]  delta;
   reg [7:0]   error_flags;
+  reg [7:0]   error_mask;
   reg [31:0]  symbols;
   reg [255:0] power;
 
   wire write_ctrl = register_write & (phase_select == REG_CTRL);
   wire write_error = register_write & (phase_select == REG_ERROR);
+  wire write_mask = write_phase & (phase_select == REG_MASK);
   wire write_config = write_ctrl | tones_write | (register_write & ((phase_select == REG_MU) | (phase_select == REG_ALPHA) | (phase_select == REG_DELTA)));
   wire clear_written = write_ctrl & wdata[1] & !clear_pending;
 
@@ -280,6 +283,15 @@
     end
   end
 
+  // Error mask, outside the configuration image
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      error_mask <= 8'hFF;
+    end else if (write_mask) begin
+      error_mask <= wdata[7:0];
+    end
+  end
+
   wire ready_synced;
 
   sic_sync u_ready_sync (
@@ -301,9 +313,10 @@
       REG_MU: read_value = {16'd0, mu};
       REG_ALPHA: read_value = {28'd0, alpha};
       REG_DELTA: read_value = delta;
-      REG_STATUS: read_value = {30'd0, cfg_busy, ready_synced};
+      REG_STATUS: read_value = {29'd0, |(error_flags & error_mask), cfg_busy, ready_synced};
       REG_ERROR: read_value = {24'd0, error_flags};
       REG_SYMBOLS: read_value = symbols;
+      REG_MASK: read_value = {24'd0, error_mask};
       default: read_value = power[32*phase_select[2:0] +: 32];
     endcase
   end
