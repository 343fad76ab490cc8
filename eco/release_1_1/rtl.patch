diff --git a/rtl/figbird_wde.sv b/rtl/figbird_wde.sv
index 5c63afd..e3e6080 100644
--- a/rtl/figbird_wde.sv
+++ b/rtl/figbird_wde.sv
@@ -221,6 +221,7 @@ module figbird_wde
   logic [NUM_PORTS-1:0]       queue_head_valid;
   logic [NUM_PORTS-1:0][63:0] queue_head_destination;
   logic [NUM_PORTS-1:0]       grant_retire;
+  logic [NUM_PORTS-1:0][GRANTS_PER_PORT-1:0] grant_failed;
   logic          window_sge_valid;
   logic          window_sge_ready;
   logic          window_sge_write;
@@ -229,6 +230,7 @@ module figbird_wde
   logic          window_sge_done;
   logic [127:0]  window_sge_read_data;
   logic [NUM_PORTS-1:0] slot_available;
+  logic [NUM_PORTS-1:0] slots_empty;
   logic          tag_available;
   logic [NUM_PORTS-1:0] burst_space;
   logic [NUM_PORTS-1:0] address_free;
@@ -259,6 +261,7 @@ module figbird_wde
     .queue_head_valid(queue_head_valid),
     .queue_head_destination(queue_head_destination),
     .grant_retire(grant_retire),
+    .grant_failed(grant_failed),
     .context_window_written(context_window_written),
     .window_sge_valid(window_sge_valid),
     .window_sge_ready(window_sge_ready),
@@ -268,6 +271,7 @@ module figbird_wde
     .window_sge_done(window_sge_done),
     .window_sge_read_data(window_sge_read_data),
     .slot_available(slot_available),
+    .slots_empty(slots_empty),
     .tag_available(tag_available),
     .burst_space(burst_space),
     .address_free(address_free),
@@ -313,6 +317,7 @@ module figbird_wde
     .plan_frame_valid(plan_frame_valid),
     .plan_frame(plan_frame),
     .slot_available(slot_available),
+    .slots_empty(slots_empty),
     .tag_available(tag_available),
     .burst_space(burst_space),
     .address_free(address_free),
@@ -451,6 +456,7 @@ module figbird_wde
     .queue_head_valid(queue_head_valid),
     .queue_head_destination(queue_head_destination),
     .grant_retire(grant_retire),
+    .grant_failed(grant_failed),
     .frame_valid(frame_valid),
     .frame(frame),
     .buffered_valid(buffered_valid),
diff --git a/rtl/wde_prefetch.sv b/rtl/wde_prefetch.sv
index c2b02ce..cd4e4fb 100644
--- a/rtl/wde_prefetch.sv
+++ b/rtl/wde_prefetch.sv
@@ -17,6 +17,7 @@ module wde_prefetch
   input  frame_t          plan_frame,
 
   output logic [7:0]      slot_available,
+  output logic [7:0]      slots_empty,
   output logic            tag_available,
   output logic [7:0]      burst_space,
   output logic [7:0]      address_free,
@@ -115,6 +116,7 @@ module wde_prefetch
   always_comb begin
     for (int port = 0; port < 8; port++) begin
       slot_available[port] = ~slots_used[port][3];
+      slots_empty[port] = slots_used[port] == 4'd0;
     end
   end
 
diff --git a/rtl/wde_sched.sv b/rtl/wde_sched.sv
index e66efb9..ca6d9bf 100644
--- a/rtl/wde_sched.sv
+++ b/rtl/wde_sched.sv
@@ -10,6 +10,7 @@ module wde_sched
   input  logic [NUM_PORTS-1:0]        queue_head_valid,
   input  logic [NUM_PORTS-1:0][63:0]  queue_head_destination,
   output logic [NUM_PORTS-1:0]        grant_retire,
+  output logic [NUM_PORTS-1:0][GRANTS_PER_PORT-1:0] grant_failed,
 
   input  logic                        frame_valid,
   // the header fields of a frame go to the builders
@@ -555,6 +556,9 @@ module wde_sched
     end
 
     assign done_pending[p] = done_flag;
+    for (genvar e = 0; e < GRANTS_PER_PORT; e++) begin : failed
+      assign grant_failed[p][e] = entry_status[e] != STATUS_OK;
+    end
     assign head_status[p] = entry_status[head_entry];
     assign head_context[p] = entry_context[head_entry];
     assign head_transfer_tag[p] = entry_transfer_tag[head_entry];
diff --git a/rtl/wde_sge_walk.sv b/rtl/wde_sge_walk.sv
index 886c9ce..9e11356 100644
--- a/rtl/wde_sge_walk.sv
+++ b/rtl/wde_sge_walk.sv
@@ -19,6 +19,7 @@ module wde_sge_walk
   output logic [7:0]       queue_head_valid,
   output logic [7:0][63:0] queue_head_destination,
   input  logic [7:0]       grant_retire,
+  input  logic [7:0][1:0]  grant_failed,
 
   input  logic             context_window_written,
   input  logic             window_sge_valid,
@@ -30,6 +31,7 @@ module wde_sge_walk
   output logic [127:0]     window_sge_read_data,
 
   input  logic [7:0]       slot_available,
+  input  logic [7:0]       slots_empty,
   input  logic             tag_available,
   input  logic [7:0]       burst_space,
   input  logic [7:0]       address_free,
@@ -150,6 +152,8 @@ module wde_sge_walk
   logic             emit_go;
   logic             emit_last;
   logic             grant_finished;
+  logic             current_failed;
+  engine_t          failed_next;
 
   // SGE store
   logic             engine_read;
@@ -246,6 +250,11 @@ module wde_sge_walk
   assign current_first_sge = grant_entry[engine_port][engine_position].first_sge;
   assign current_sge_count = grant_entry[engine_port][engine_position].sge_count;
 
+  // A grant that has failed gets no further frame. Its length-0 frame waits until the
+  // port holds no slot, so that every frame planned before it has been discarded.
+  assign current_failed = grant_failed[engine_port][engine_entry];
+  assign failed_next = slots_empty[engine_port] ? EMPTY : IDLE;
+
   // read size limits of frame, SGE and 4 KB page, 2047 meaning none
   assign limit_sge = (work.remaining[31:11] != 21'd0) ? 11'h7ff : work.remaining[10:0];
   assign limit_page = (work.address[11:10] == 2'b11) ? 11'd1024 - {1'b0, work.address[9:0]} : 11'h7ff;
@@ -277,8 +286,8 @@ module wde_sge_walk
         end
         DISPATCH: begin
           case (phase[engine_port])
-            PHASE_GRANT: state <= GRANT_LOAD;
-            PHASE_FRAME: state <= FRAME_BEGIN;
+            PHASE_GRANT: state <= current_failed ? failed_next : GRANT_LOAD;
+            PHASE_FRAME: state <= current_failed ? failed_next : FRAME_BEGIN;
             default: state <= SIZE;
           endcase
         end
@@ -329,6 +338,10 @@ module wde_sge_walk
           state <= IDLE;
         end
       endcase
+      // a grant that fails while its first byte is sought gets no frame
+      if (current_failed & ((state == GRANT_CHECK) | (((state == SEEK_ISSUE) | (state == SEEK_TEST)) & ~seek_for_read))) begin
+        state <= EMPTY;
+      end
     end
   end
 
