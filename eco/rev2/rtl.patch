--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -122,7 +122,7 @@
   localparam logic [11:0] ADDRESS_BASE_RDATA_LO = 12'h08C;
   localparam logic [11:0] ADDRESS_BASE_RDATA_HI = 12'h090;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4644_0100 | 32'(BAND_COUNT);
+  localparam logic [31:0] IDENTIFIER = 32'h4644_0200 | 32'(BAND_COUNT);
 
   // --------------------------------------------------------------------------
   // APB pin registers
--- a/rtl/tile_statistics.sv
+++ b/rtl/tile_statistics.sv
@@ -437,12 +437,13 @@
     return value[16] ? 16'h8000 : 16'h7FFF;
   endfunction
 
+  // Revision 2: only a drift towards defocus or shift passes its limit
   function automatic logic exceeds(input logic [15:0] value, input logic [14:0] limit);
     logic signed [16:0] wide;
     logic signed [16:0] bound;
     wide  = {value[15], value};
     bound = {2'b00, limit};
-    return (wide > bound) | (wide < -bound);
+    return wide > bound;
   endfunction
 
   logic [15:0] base_s;
