tb.patch    Release 2.3: the bench expects PARAM revision 2

The locked bench reads PARAM at the start of every run and expects the
revision field of release 2.2 (1). This patch changes that expected value
alone, to the 2 of release 2.3 (rtl.patch); the bench itself stays locked.
Applied by make to the copy (eco/eco.mk).

--- a/tb/whitney_gmp_tb.sv
+++ b/tb/whitney_gmp_tb.sv
@@ -53,7 +53,7 @@
   localparam logic [15:0] REG_CAPTURE_ENTRY  = 16'h8000;
 
   localparam logic [31:0] ID_VALUE = 32'h474D_5031;
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
   localparam logic [1:0]  NO_REPLY = 2'b11;
