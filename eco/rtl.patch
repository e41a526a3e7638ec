--- a/rtl/wc_core.sv
+++ b/rtl/wc_core.sv
@@ -135,6 +135,7 @@
   logic                   config_event;
   logic [1:0]             media;
   logic [11:0]            width;
+  logic [8:0]             error_bound;
   logic [LANES-1:0]       table_write;
   logic [LANES-1:0][7:0]  table_index;
   logic [LANES-1:0][63:0] table_data;
@@ -160,6 +161,7 @@
     .config_event (config_event),
     .media        (media),
     .width        (width),
+    .error_bound  (error_bound),
     .error        (core_error),
     .table_write  (table_write),
     .table_index  (table_index),
@@ -227,6 +229,7 @@
     .issue_row_end   (issue_row_end[0]),
     .row_begin       (row_begin[0]),
     .media           (media),
+    .error_bound     (error_bound),
     .table_write     (table_write[0]),
     .table_index     (table_index[0]),
     .table_data      (table_data[0]),
@@ -251,6 +254,7 @@
     .issue_row_end   (issue_row_end[1]),
     .row_begin       (row_begin[1]),
     .media           (media),
+    .error_bound     (error_bound),
     .table_write     (table_write[1]),
     .table_index     (table_index[1]),
     .table_data      (table_data[1]),
@@ -276,6 +280,7 @@
       .issue_row_end   (issue_row_end[2]),
       .row_begin       (row_begin[2]),
       .media           (media),
+      .error_bound     (error_bound),
       .table_write     (table_write[2]),
       .table_index     (table_index[2]),
       .table_data      (table_data[2]),
@@ -302,6 +307,7 @@
       .issue_row_end   (issue_row_end[3]),
       .row_begin       (row_begin[3]),
       .media           (media),
+      .error_bound     (error_bound),
       .table_write     (table_write[3]),
       .table_index     (table_index[3]),
       .table_data      (table_data[3]),
--- a/rtl/wc_lane.sv
+++ b/rtl/wc_lane.sv
@@ -24,6 +24,7 @@
   input  logic        issue_row_end,
   input  logic        row_begin,
   input  logic [1:0]  media,
+  input  logic [8:0]  error_bound,
   input  logic        table_write,
   input  logic [7:0]  table_index,
   input  logic [63:0] table_data,
@@ -251,10 +252,53 @@
     .busy           (error_busy)
   );
 
+  // Error bound copy
+  // The copy loads every cycle without a gate, so that the long wire from the
+  // parser ends in a flop beside E. It trails the parser's register by one
+  // cycle, which is harmless because the bound is written only while the
+  // lanes are empty. It has no reset, so that it adds no load to the reset
+  // tree: the clock runs while rst_n is low, and the copy takes the parser's
+  // reset value of 511 at the first edge.
+  logic [8:0]        error_bound_copy;
+  logic signed [9:0] bound_upper;
+  logic signed [9:0] bound_lower;
+  logic [5:0][9:0]   error_bounded;
+
+  always_ff @(posedge clk) begin
+    error_bound_copy <= error_bound;
+  end
+
+  assign bound_upper = $signed({1'b0, error_bound_copy});
+  assign bound_lower = -bound_upper;
+
   // E write data
-  // The hold register drives the macro data pins with no logic between, so
-  // that a bound on the stored error can later be added here as one stage.
-  assign error_write_data = {4'd0, error_hold_data};
+  // The clamp is plain logic between the hold register and the macro data
+  // pins and adds no cycle to an E write. A negative sum enters the comparator
+  // as its ones' complement (its magnitude less one) with the sign as lowest
+  // bit, which turns "above B" into "at least B" for that sum.
+  for (genvar slot = 0; slot < 6; slot++) begin : g_error_bound
+    logic [9:0] sum;
+    logic       negative;
+    logic [8:0] magnitude;
+    logic       outside;
+
+    assign sum       = error_hold_data[10*slot +: 10];
+    assign negative  = sum[9];
+    assign magnitude = sum[8:0] ^ {9{negative}};
+    assign outside   = {magnitude, negative} > {error_bound_copy, 1'b0};
+
+    always_comb begin
+      if (!outside) begin
+        error_bounded[slot] = sum;
+      end else if (negative) begin
+        error_bounded[slot] = bound_lower;
+      end else begin
+        error_bounded[slot] = bound_upper;
+      end
+    end
+  end
+
+  assign error_write_data = {4'd0, error_bounded};
 
   wc_sram_e u_sram_e (
     .clk        (clk),
--- a/rtl/wc_parser.sv
+++ b/rtl/wc_parser.sv
@@ -31,6 +31,7 @@
 
   output logic [1:0]             media,
   output logic [11:0]            width,
+  output logic [8:0]             error_bound,
   output logic                   error,
 
   output logic [LANES-1:0]       table_write,
@@ -49,8 +50,10 @@
   localparam logic [7:0] ADDRESS_PAGE_ABORT = 8'h01;
   localparam logic [7:0] ADDRESS_MEDIA = 8'h02;
   localparam logic [7:0] ADDRESS_WIDTH = 8'h03;
+  localparam logic [7:0] ADDRESS_ERROR_BOUND = 8'h10;
 
   localparam logic [15:0] WIDTH_MAX = 16'd2560;
+  localparam logic [15:0] ERROR_BOUND_MAX = 16'd511;
 
   typedef enum logic [2:0] {
     HEADER,
@@ -83,6 +86,7 @@
   logic             table_accept;
   logic             row_accept;
   logic             width_valid;
+  logic [8:0]       bound_value;
 
   // Word register in front of the FIFO
   assign fifo_read = !fifo_empty && (!word_valid || word_take);
@@ -114,6 +118,10 @@
   assign row_accept = page_open && (row_length == width);
   assign width_valid = (register_value[11:0] != 12'd0) && (register_value[11:0] <= WIDTH_MAX);
 
+  // Values above 511 saturate rather than keep their low bits, because a host
+  // may write 512 or 0xFFFF for no bound.
+  assign bound_value = (register_value > ERROR_BOUND_MAX) ? ERROR_BOUND_MAX[8:0] : register_value[8:0];
+
   // Packets that change lane state wait for idle lanes
   // A row header waits in the distributor instead.
   always_comb begin
@@ -147,6 +155,7 @@
       loaded <= '0;
       media <= 2'd0;
       width <= 12'd2560;
+      error_bound <= 9'd511;
       error <= 1'b0;
       row_request <= 1'b0;
       row_dir <= 1'b0;
@@ -186,6 +195,9 @@
                       width <= register_value[11:0];
                     end
                   end
+                  ADDRESS_ERROR_BOUND: begin
+                    error_bound <= bound_value;
+                  end
                   default: begin
                   end
                 endcase
