diff --git a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -176,8 +176,8 @@
 Reset           Effect
 =============== ==================================================================================
 ``core_rst_n``  every register to its reset value, every region in flight dropped, the read store
-                emptied, a partly sent result cut without ``tlast``, an APB access that meets it
-                ended with ``apb_pslverr``
+                emptied, a partly sent result cut without ``tlast``, an APB access that the core
+                has not answered, or answered just before the reset, ended with ``apb_pslverr``
 ``apb_rst_n``   the APB slave back to idle, no register changed
 =============== ==================================================================================
 
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -285,10 +285,15 @@
 
 A reset of ``core_clk`` alone sets every register to its reset value and drops every region in flight: the read
 store empties, the partitions reset and clear their tables, and a result partly sent is cut without ``tlast``.
-The intake then discards beats until a start of region. An APB access whose request reaches the core side while
-the core is in reset, or is still pending there when a core reset starts, completes with ``apb_pslverr`` once the
-core reset has ended, and has no effect. The APB side cannot see a core reset that begins and ends between two of
-its request's transfers, so an access whose request reaches the core only after such a reset is served as usual.
+The intake then discards beats until a start of region. The core side answers each APB access at a ``core_clk``
+edge, and with t0 as defined below, an access answered at edge t0 - 5 or earlier completes with that answer. A
+core reset withdraws an answer given at edges t0 - 4 to t0 + 2, and the access then completes with
+``apb_pslverr`` and a read of zero, possibly while the core is still in reset. An APB access whose request reaches
+the core side while the core is in reset, or that the core side has not answered by edge t0 + 2, completes with
+``apb_pslverr`` once the core reset has ended. An access that completes with an error has no effect, since the
+reset sets every register to its reset value. The APB side cannot see a core reset that begins and ends between
+two of its request's transfers, so an access whose request reaches the core only after such a reset is served as
+usual.
 A reset of ``apb_clk`` alone returns the APB slave to idle and changes no register, and a write that it cuts is
 applied whole or not at all.
 
@@ -314,6 +319,8 @@
 register write and a region's first beat in one cycle             either value is used, order free
 k written while regions wait in slots                             each region keeps the values of its first beat
 APB request reaching the core during a core reset                 ``apb_pslverr``, no effect
+core reset after the core side has answered an APB access         the answer if given at edge t0 - 5 or earlier,
+                                                                  otherwise ``apb_pslverr`` and a read of zero
 results of two partitions ready together                          taken in turn, order free
 slot chosen for a region                                          an idle partition's, otherwise free
 start of region while a region is open                            the open region closes as truncated
diff --git a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -255,8 +255,12 @@
 
 The only crossings are the APB bridge and the reset synchronizers. A short core reset can fall between two
 ``apb_clk`` edges, so the APB side never sees it. We keep the core side's request synchronizer running through
-reset, and after reset a request that is already high is answered with an error and no register access, which
-stops a held request from replaying its write.
+reset, and after reset a request that the core side has not answered is answered with an error and no register
+access, which stops a held request from replaying its write. The response that the APB side takes on the
+synchronized acknowledge changes as the acknowledge rises. A core reset keeps the acknowledge high until the
+request falls, and it withdraws an answer (an error and a read of zero) only in the answer's first seven
+``core_clk`` cycles, about 6 ns. The APB side takes a response two ``apb_clk`` periods after the acknowledge rises
+at the earliest, so the response never changes while the APB side may be taking it.
 
 Scan and clock gating
 ---------------------
diff --git a/rtl/top/lre_apb_bridge.sv b/rtl/top/lre_apb_bridge.sv
--- a/rtl/top/lre_apb_bridge.sv
+++ b/rtl/top/lre_apb_bridge.sv
@@ -3,8 +3,8 @@
 // waits, with pready low, for the acknowledge from the core side. Request and
 // acknowledge cross through two-flop synchronizers under a four-phase handshake,
 // and the held data and the held response are only sampled while the other
-// side keeps them stable. A request that is already high when a core reset ends
-// is answered with an error and never reaches the registers.
+// side keeps them stable. A request that is still unanswered when a core reset
+// ends is answered with an error and never reaches the registers.
 module lre_apb_bridge (
   input  logic        apb_clk,
   input  logic        apb_port_reset_n,
@@ -102,10 +102,11 @@
 
   // Core side
 
-  logic core_reset_n;
-  logic request_sync;
-  logic request_stale;
-  logic access_done;
+  logic       core_reset_n;
+  logic       request_sync;
+  logic       request_stale;
+  logic       access_done;
+  logic [2:0] answer_age;
 
   always_ff @(posedge core_clk)
     core_reset_n <= core_port_reset_n;
@@ -119,16 +120,31 @@
     .sync_out (request_sync)
   );
 
+  // Cycles since the acknowledge rose, up to 7
+  always_ff @(posedge core_clk) begin
+    if (!acknowledge)
+      answer_age <= 3'd0;
+    else if (answer_age != 3'd7)
+      answer_age <= answer_age + 3'd1;
+  end
+
   // The response is taken one cycle after the access, when the register block's
-  // read data has been registered.
+  // read data has been registered, and it changes as the acknowledge rises.
+  // A core reset lets the acknowledge fall only once the request has, and it
+  // withdraws an answer only in the answer's first seven cycles. The APB side
+  // can take a response two apb_clk periods after the acknowledge rises at the
+  // earliest, so the response never changes while the APB side may take it.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      acknowledge <= 1'b0;
       request_stale <= 1'b1;
       access_valid <= 1'b0;
       access_done <= 1'b0;
-      response_data <= 32'd0;
-      response_error <= 1'b1;
+      if (!request_sync)
+        acknowledge <= 1'b0;
+      if (acknowledge && answer_age != 3'd7) begin
+        response_data <= 32'd0;
+        response_error <= 1'b1;
+      end
     end else begin
       access_valid <= 1'b0;
       access_done <= access_valid;
@@ -140,6 +156,8 @@
         response_error <= access_error;
       end else if (request_sync && !acknowledge && request_stale) begin
         acknowledge <= 1'b1;
+        response_data <= 32'd0;
+        response_error <= 1'b1;
       end else if (request_sync && !acknowledge && !access_valid) begin
         access_valid <= 1'b1;
       end else if (!request_sync && acknowledge) begin
