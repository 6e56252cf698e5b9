diff -ruN a/rtl/pta.sv b/rtl/pta.sv
--- a/rtl/pta.sv
+++ b/rtl/pta.sv
@@ -70,6 +70,9 @@
   logic cf_valid;
   logic cf_ready;
   desc_t cf_desc;
+  logic cf_pi;
+  logic [3:0] pi_control;
+  logic [15:0] pi_app_tag;
 
   logic buf_wr_en;
   logic [8:0] buf_wr_addr;
@@ -306,6 +309,9 @@
     .cf_valid(cf_valid),
     .cf_ready(cf_ready),
     .cf_desc(cf_desc),
+    .cf_pi(cf_pi),
+    .pi_control(pi_control),
+    .pi_app_tag(pi_app_tag),
     .pl_req(pl_req),
     .pl_we(pl_we),
     .pl_addr(pl_addr),
@@ -344,7 +350,10 @@
     .unframe_event(unframe_event),
     .cf_valid(cf_valid),
     .cf_ready(cf_ready),
-    .cf_desc(cf_desc)
+    .cf_desc(cf_desc),
+    .cf_pi(cf_pi),
+    .pi_control(pi_control),
+    .pi_app_tag(pi_app_tag)
   );
 
   // SRAM BIST port
diff -ruN a/rtl/pta_config.sv b/rtl/pta_config.sv
--- a/rtl/pta_config.sv
+++ b/rtl/pta_config.sv
@@ -14,21 +14,31 @@
   input  logic [ENGINES-1:0]   unframe_event,
   output logic                 cf_valid,
   input  logic                 cf_ready,
-  output pta_pkg::desc_t       cf_desc
+  output pta_pkg::desc_t       cf_desc,
+  output logic                 cf_pi,
+  output logic [3:0]           pi_control,
+  output logic [15:0]          pi_app_tag
 );
 
   import pta_pkg::*;
 
   localparam int DEPTH = 4;
 
+  // A completion of a protection-information write carries both registers as they stand after
+  // that write, so the placement unit can load its copies in completion order.
   typedef struct packed {
     logic [7:0] tag;
     logic [7:0] conn;
     logic [3:0] status;
+    logic pi;
     logic [31:0] data;
   } entry_t;
 
   logic [31:0] scratch;
+  logic [3:0] control;
+  logic [15:0] app_tag;
+  logic control_write;
+  logic app_tag_write;
   logic [31:0] overlong_count;
   logic [31:0] unframed_count;
   logic [2:0] unframed_step;
@@ -67,12 +77,23 @@
     answer.tag = cfg_cmd[15:8];
     answer.conn = cfg_cmd[23:16];
     answer.status = 4'(CPL_OK);
+    answer.pi = 1'b0;
     answer.data = '0;
     scratch_write = 1'b0;
+    control_write = 1'b0;
+    app_tag_write = 1'b0;
     if (opcode == OP_REG_WRITE) begin
       if (register == REG_SCRATCH) begin
         scratch_write = 1'b1;
-      end else if (register != REG_PI_CONTROL && register != REG_PI_APP_TAG) begin
+      end else if (register == REG_PI_CONTROL) begin
+        control_write = 1'b1;
+        answer.pi = 1'b1;
+        answer.data = {12'd0, app_tag, value[3:0]};
+      end else if (register == REG_PI_APP_TAG) begin
+        app_tag_write = 1'b1;
+        answer.pi = 1'b1;
+        answer.data = {12'd0, value[15:0], control};
+      end else begin
         answer.status = 4'(CPL_BAD_REGISTER);
       end
     end else if (opcode == OP_REG_READ) begin
@@ -82,8 +103,8 @@
         REG_SCRATCH: answer.data = scratch;
         REG_OVERLONG_COUNT: answer.data = overlong_count;
         REG_UNFRAMED_COUNT: answer.data = unframed_count;
-        REG_PI_CONTROL: answer.data = '0;
-        REG_PI_APP_TAG: answer.data = '0;
+        REG_PI_CONTROL: answer.data = 32'(control);
+        REG_PI_APP_TAG: answer.data = 32'(app_tag);
         default: answer.status = 4'(CPL_BAD_REGISTER);
       endcase
     end else begin
@@ -94,6 +115,7 @@
   assign rebind.tag = rb_tag;
   assign rebind.conn = rb_conn;
   assign rebind.status = rb_status;
+  assign rebind.pi = 1'b0;
   assign rebind.data = '0;
 
   // registers
@@ -113,6 +135,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       scratch <= '0;
+      control <= '0;
+      app_tag <= '0;
       overlong_count <= '0;
       unframed_low <= '0;
       unframed_high <= '0;
@@ -124,6 +148,12 @@
       if (take_cmd && scratch_write) begin
         scratch <= value;
       end
+      if (take_cmd && control_write) begin
+        control <= value[3:0];
+      end
+      if (take_cmd && app_tag_write) begin
+        app_tag <= value[15:0];
+      end
       if (overlong_event && overlong_count != '1) begin
         overlong_count <= overlong_count + 32'd1;
       end
@@ -174,7 +204,11 @@
     cf_desc.conn = entry[read_index].conn;
     cf_desc.flags = entry[read_index].tag;
     cf_desc.length = 12'(entry[read_index].status);
-    cf_desc.info = 64'(entry[read_index].data);
+    cf_desc.info = entry[read_index].pi ? 64'd0 : 64'(entry[read_index].data);
   end
 
+  assign cf_pi = entry[read_index].pi;
+  assign pi_control = entry[read_index].data[3:0];
+  assign pi_app_tag = entry[read_index].data[19:4];
+
 endmodule
diff -ruN a/rtl/pta_dispatch.sv b/rtl/pta_dispatch.sv
--- a/rtl/pta_dispatch.sv
+++ b/rtl/pta_dispatch.sv
@@ -177,7 +177,8 @@
   assign cmd_tag = in_beat.data[15:8];
   assign cmd_conn = in_beat.data[23:16];
   assign cmd_thread = in_beat.data[27:24];
-  assign thread_cmd = (opcode == OP_CONN_INIT) || (opcode == OP_CONN_READ) || (opcode == OP_TASK_WRITE) || (opcode == OP_TASK_READ);
+  assign thread_cmd = (opcode == OP_CONN_INIT) || (opcode == OP_CONN_READ) || (opcode == OP_TASK_WRITE) || (opcode == OP_TASK_READ)
+                      || (opcode == OP_TASK_PI_WRITE) || (opcode == OP_TASK_PI_READ);
   assign rebind_cmd = (opcode == OP_CONN_REBIND);
   assign global_cmd = !thread_cmd && !rebind_cmd;
 
diff -ruN a/rtl/pta_framer.sv b/rtl/pta_framer.sv
--- a/rtl/pta_framer.sv
+++ b/rtl/pta_framer.sv
@@ -503,7 +503,7 @@
     case (command_opcode)
       OP_CONN_INIT: ;
       OP_CONN_READ: completion.info = {25'd0, parked_count, held_now, context_now[34:33], unframed_now, expected};
-      OP_TASK_WRITE, OP_TASK_READ: begin
+      OP_TASK_WRITE, OP_TASK_READ, OP_TASK_PI_WRITE, OP_TASK_PI_READ: begin
         completion.kind = KIND_TASK_COMMAND;
         completion.flags = '0;
       end
diff -ruN a/rtl/pta_framer_out.sv b/rtl/pta_framer_out.sv
--- a/rtl/pta_framer_out.sv
+++ b/rtl/pta_framer_out.sv
@@ -18,6 +18,8 @@
   input  logic close,
   input  logic record,
   input  pta_pkg::desc_t desc,
+  input  logic [pta_pkg::TASK_POSITION_BITS-1:0] desc_position,
+  input  logic [pta_pkg::TASK_POSITION_BITS-1:0] open_position,
   input  logic raw_switch,
   input  logic late_header,
   input  logic late_data,
@@ -45,6 +47,7 @@
   // only the framer's own codes reach the length field, and they are 0 or 1
   typedef struct packed {
     logic [63:0] info;
+    logic [TASK_POSITION_BITS-1:0] position;
     logic status;
     logic [7:0] flags;
     logic [7:0] conn;
@@ -59,6 +62,15 @@
   logic descriptor_clk;
   logic descriptor_late_header;
   logic descriptor_late_data;
+  // the walker keeps the open packet's task position, so the open head register leaves it out
+  typedef struct packed {
+    logic [8:0] task_index;
+    logic [29:0] info;
+    logic [7:0] conn;
+    logic [3:0] kind;
+  } open_fields_t;
+
+  open_fields_t open_fields;
   desc_head_t open_head;
   logic open_clk;
 
@@ -109,6 +121,8 @@
     full.length = 12'(descriptor.status);
     full.info = descriptor.info;
 
+    record_head.position = descriptor.position;
+    record_head.task_index = full.info[56:48];
     record_head.info = full.info[29:0];
     record_head.conn = full.conn;
     record_head.kind = full.kind;
@@ -128,7 +142,7 @@
     ob.count = prefix ? 5'd0 : head_count;
     ob.last = head_last && !prefix;
     if (!head_first)
-      ob.desc = record_tail;
+      ob.desc = DESC_PART_BITS'(record_tail);
     else if (descriptor_busy)
       ob.desc = record_head;
     else
@@ -246,6 +260,7 @@
     descriptor.flags <= desc.flags;
     descriptor.status <= desc.length[0];
     descriptor.info <= desc.info;
+    descriptor.position <= desc_position;
     descriptor_late_header <= late_header;
     descriptor_late_data <= late_data;
   end
@@ -275,14 +290,17 @@
 
   always_ff @(posedge open_clk) begin
     if (raw_switch) begin
-      open_head.kind <= KIND_RAW;
+      open_fields.kind <= KIND_RAW;
     end else begin
-      open_head.info <= desc.info[29:0];
-      open_head.conn <= desc.conn;
-      open_head.kind <= desc.kind;
+      open_fields.task_index <= desc.info[56:48];
+      open_fields.info <= desc.info[29:0];
+      open_fields.conn <= desc.conn;
+      open_fields.kind <= desc.kind;
     end
   end
 
+  assign open_head = {open_position, open_fields};
+
   // pointers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/pta_framer_walk.sv b/rtl/pta_framer_walk.sv
--- a/rtl/pta_framer_walk.sv
+++ b/rtl/pta_framer_walk.sv
@@ -374,6 +374,7 @@
   logic [3:0] packet_kind;
   logic [31:0] packet_seq;
   logic [23:0] packet_where;
+  logic [23:0] packet_where_now;
 
   // pages waiting to be freed, and pages of the header in progress
   logic [PAGE_LIST_DEPTH-1:0][6:0] list_page;
@@ -442,6 +443,8 @@
     .close(close),
     .record(record),
     .desc(out_desc),
+    .desc_position(packet_where_now[TASK_POSITION_BITS-1:0]),
+    .open_position(packet_where[TASK_POSITION_BITS-1:0]),
     .raw_switch(framing_error),
     .late_header(late_header),
     .late_data(late_data),
@@ -707,7 +710,6 @@
   logic [3:0] open_kind;
   logic [3:0] packet_kind_now;
   logic [31:0] packet_seq_now;
-  logic [23:0] packet_where_now;
   logic [47:0] packet_address;
   logic next_is_continue;
   desc_t header_desc;
diff -ruN a/rtl/pta_pkg.sv b/rtl/pta_pkg.sv
--- a/rtl/pta_pkg.sv
+++ b/rtl/pta_pkg.sv
@@ -39,6 +39,8 @@
   localparam logic [7:0] OP_CONN_REBIND = 8'h12;
   localparam logic [7:0] OP_TASK_WRITE = 8'h20;
   localparam logic [7:0] OP_TASK_READ = 8'h21;
+  localparam logic [7:0] OP_TASK_PI_WRITE = 8'h22;
+  localparam logic [7:0] OP_TASK_PI_READ = 8'h23;
 
   // completion status codes
   localparam logic [11:0] CPL_OK = 12'd0;
@@ -56,6 +58,16 @@
   localparam int FLAG_TASK_ERROR = 2;
   localparam int FLAG_PDU_END = 3;
   localparam int FLAG_FINAL = 4;
+  localparam int FLAG_PI_GUARD = 5;
+  localparam int FLAG_PI_REF = 6;
+  localparam int FLAG_PI_APP = 7;
+
+  // protection information
+  localparam int BLOCK_BYTES = 520;
+  localparam int BLOCK_DATA_BYTES = 512;
+  localparam int TASK_POSITION_BITS = 20;
+  localparam int BLOCK_INDEX_BITS = 11;
+  localparam logic [15:0] CRC16_POLYNOMIAL = 16'h8BB7;
 
   // iscsi
   localparam logic [5:0] OPCODE_DATA_IN = 6'h25;
@@ -63,6 +75,9 @@
 
   // task context bits below the protection-information fields
   localparam int TASK_FIELD_BITS = 77;
+  localparam int TASK_SEED_LOW = 77;
+  localparam int TASK_CRC_LOW = 109;
+  localparam int TASK_FLAGS_LOW = 125;
 
   typedef logic [6:0] page_t;
 
@@ -149,10 +164,11 @@
     logic [3:0] kind;
   } desc_t;
 
-  // descriptor parts on the engine output
-  localparam int DESC_PART_BITS = 42;
-
+  // The head of a PLACED record also carries the task position of its first byte and the task index,
+  // which the protection-information checker needs before the record's data arrive.
   typedef struct packed {
+    logic [TASK_POSITION_BITS-1:0] position;
+    logic [8:0] task_index;
     logic [29:0] info;
     logic [7:0] conn;
     logic [3:0] kind;
@@ -163,6 +179,9 @@
     logic [7:0] flags;
   } desc_tail_t;
 
+  // descriptor parts on the engine output
+  localparam int DESC_PART_BITS = $bits(desc_head_t);
+
   // engine output; count 0 marks a record without a packet, or with last low a head before a one-beat packet
   typedef struct packed {
     logic [127:0] data;
diff -ruN a/rtl/pta_place.sv b/rtl/pta_place.sv
--- a/rtl/pta_place.sv
+++ b/rtl/pta_place.sv
@@ -10,15 +10,16 @@
   input  logic cf_valid,
   output logic cf_ready,
   input  pta_pkg::desc_t cf_desc,
+  input  logic cf_pi,
+  input  logic [3:0] pi_control,
+  input  logic [15:0] pi_app_tag,
   output logic pl_req,
   output logic pl_we,
   output logic [8:0] pl_addr,
   output logic [127:0] pl_wdata,
   input  logic pl_gnt,
   input  logic pl_rvalid,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [127:0] pl_rdata,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [127:0] host_tdata,
   output logic [15:0] host_tkeep,
   output logic host_tlast,
@@ -44,10 +45,11 @@
     desc_t desc;
   } desc_entry_t;
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     TASK_IDLE,
     TASK_REQUEST,
     TASK_READ_WAIT,
+    TASK_SEED_WRITE,
     TASK_COMPLETE
   } task_state_e;
 
@@ -63,7 +65,10 @@
   out_beat_t beat;
   desc_head_t beat_head;
   desc_tail_t beat_tail;
+  // the checker reads a PLACED record's position and task from the beat, so the packet keeps only the rest
+  /* verilator lint_off UNUSEDSIGNAL */
   desc_head_t packet_head;
+  /* verilator lint_on UNUSEDSIGNAL */
   desc_t packet_desc;
   logic beat_has_data;
   logic beat_is_task;
@@ -84,21 +89,49 @@
   logic fifo_room;
   logic desc_push_allowed;
   logic desc_port_ready;
-  logic [1:0] sent_packets;
-  logic [1:0] released_packets;
+  logic [2:0] sent_packets;
+  logic [2:0] released_packets;
   logic head_eligible;
 
   task_state_e task_state;
-  logic task_read;
+  logic [1:0] task_op;
   logic [7:0] task_tag;
   logic [7:0] task_conn;
   logic [8:0] task_index;
-  logic [TASK_FIELD_BITS-1:0] task_fields;
+  // a completion reports only some of the context's fields
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [127:0] task_fields;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [127:0] task_fields_in;
   logic [ENGINES-1:0] task_source;
   logic task_take;
   logic task_done;
+  logic task_wait;
+  logic task_req;
   desc_t completion;
 
+  // protection-information checker
+  logic pi_record;
+  logic pi_take_ready;
+  logic pi_pass_ready;
+  logic pi_data_push;
+  logic [127:0] pi_data_word;
+  logic [15:0] pi_data_keep;
+  logic pi_data_last;
+  logic pi_desc_push;
+  desc_t pi_desc;
+  logic pi_ctx_req;
+  logic pi_ctx_we;
+  logic [8:0] pi_ctx_addr;
+  logic [127:0] pi_ctx_wdata;
+  logic pi_quiet;
+  logic pi_clean;
+  logic cf_hold;
+  logic cf_push;
+  logic peek_valid;
+  desc_head_t peek_head;
+  logic [ENGINES-1:0] peek_pick;
+
   // engine return registers
   // The engines' output streams cross the band, so each one lands in a register
   // stage here whose ready is a flop, and no engine's queue logic sees this unit's grant.
@@ -135,14 +168,22 @@
   end
 
   assign beat_head = beat.desc;
-  assign beat_tail = beat.desc;
+  assign beat_tail = beat.desc[$bits(desc_tail_t)-1:0];
   assign beat_has_data = beat.count != 5'd0;
   assign beat_is_task = ~beat_has_data & (beat_head.kind == KIND_TASK_COMMAND);
 
   // Every taken beat may need both the data port and a descriptor slot, and the
   // ready sent back to the engines must not depend on the beat's contents.
-  assign desc_push_allowed = fifo_room & ~restart_pending & ~cf_valid;
-  assign take_allowed = data_ready & desc_push_allowed & (task_state == TASK_IDLE);
+  // A protected record goes through the checker, which says when it can take the
+  // beat and when a beat of another record may pass. A task command also waits
+  // until the checker has written its contexts back.
+  assign desc_push_allowed = fifo_room & ~restart_pending & ~(cf_valid & ~cf_hold);
+  always_comb begin
+    if (pi_record)
+      take_allowed = pi_take_ready & desc_push_allowed & (task_state == TASK_IDLE);
+    else
+      take_allowed = data_ready & desc_push_allowed & (task_state == TASK_IDLE) & pi_pass_ready & (~beat_is_task | pi_clean);
+  end
   assign engine_ready = take_allowed ? grant : '0;
   assign take = |(engine_valid & engine_ready);
 
@@ -214,6 +255,23 @@
     end
   end
 
+  // the record head that is granted next, for the checker to prepare
+  always_comb begin
+    if (in_packet)
+      peek_pick = first_arrival(engine_valid & ~grant, grant_index, arrived_before);
+    else if (|(engine_valid & grant))
+      peek_pick = grant;
+    else
+      peek_pick = first_arrival(engine_valid, grant_index, arrived_before);
+    peek_valid = |peek_pick;
+    peek_head = '0;
+    for (int i = 0; i < ENGINES; i++) begin
+      if (peek_pick[i]) begin
+        peek_head = peek_head | desc_head_t'(engine_beat[i].desc);
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       grant <= ENGINES'(1);
@@ -274,7 +332,14 @@
     end
   end
 
-  assign data_push = take & beat_has_data;
+  logic [127:0] data_word;
+  logic [15:0] data_keep;
+  logic data_last;
+
+  assign data_push = pi_record ? pi_data_push : take & beat_has_data;
+  assign data_word = pi_data_word;
+  assign data_keep = pi_record ? pi_data_keep : beat_keep;
+  assign data_last = pi_record ? pi_data_last : beat.last;
 
   pta_place_port #(
     .WIDTH(128 + 16 + 1)
@@ -283,7 +348,7 @@
     .rst_n(rst_n),
     .scan_en(scan_en),
     .push(data_push),
-    .push_data({beat.data, beat_keep, beat.last}),
+    .push_data({data_word, data_keep, data_last}),
     .push_ready(data_ready),
     .out_valid(host_tvalid),
     .out_data({host_tdata, host_tkeep, host_tlast}),
@@ -295,46 +360,64 @@
     if (!rst_n) begin
       sent_packets <= '0;
     end else if (host_tvalid & host_tready & host_tlast) begin
-      sent_packets <= sent_packets + 2'd1;
+      sent_packets <= sent_packets + 3'd1;
     end
   end
 
   // task commands
+  // TASK_PI_WRITE reads the context first and writes it back with the new seed and a cleared block state.
+  localparam logic [1:0] TASK_OP_WRITE = 2'd0;
+  localparam logic [1:0] TASK_OP_READ = 2'd1;
+  localparam logic [1:0] TASK_OP_PI_WRITE = 2'd2;
+  localparam logic [1:0] TASK_OP_PI_READ = 2'd3;
+
   assign task_take = take & beat_is_task;
+
+  // The command's fields go into the checker's first context slot when it is taken. The base
+  // fields of a protection-information command are loaded from its read before they are used.
+  assign task_fields_in = {19'd0, beat.data[1] ? beat.data[95:64] : 32'd0, beat.data[33], beat.data[47:40],
+                           beat.data[115:96], beat.data[95:48]};
   assign task_done = (task_state == TASK_COMPLETE) & desc_push_allowed;
+  assign task_wait = ~in_packet & |(engine_valid & grant) & beat_is_task;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       task_state <= TASK_IDLE;
-      task_read <= 1'b0;
+      task_op <= TASK_OP_WRITE;
       task_tag <= '0;
       task_conn <= '0;
       task_index <= '0;
-      task_fields <= '0;
       task_source <= '0;
     end else begin
       case (task_state)
         TASK_IDLE: begin
           // the fields follow the selected beat until a command is taken
           task_source <= grant;
-          task_read <= beat.data[0];
+          task_op <= beat.data[1:0];
           task_tag <= beat.data[15:8];
           task_conn <= beat_head.conn;
           task_index <= beat.data[32:24];
-          task_fields <= {beat.data[33], beat.data[47:40], beat.data[115:96], beat.data[95:48]};
           if (task_take) begin
             task_state <= TASK_REQUEST;
           end
         end
         TASK_REQUEST: begin
           if (pl_gnt) begin
-            task_state <= task_read ? TASK_READ_WAIT : TASK_COMPLETE;
+            task_state <= (task_op == TASK_OP_WRITE) ? TASK_COMPLETE : TASK_READ_WAIT;
           end
         end
         TASK_READ_WAIT: begin
           if (pl_rvalid) begin
+            if (task_op == TASK_OP_PI_WRITE) begin
+              task_state <= TASK_SEED_WRITE;
+            end else begin
+              task_state <= TASK_COMPLETE;
+            end
+          end
+        end
+        TASK_SEED_WRITE: begin
+          if (pl_gnt) begin
             task_state <= TASK_COMPLETE;
-            task_fields <= pl_rdata[TASK_FIELD_BITS-1:0];
           end
         end
         default: begin
@@ -347,19 +430,24 @@
   end
 
   // The source engine holds its task lookups until this pulse, so a later lookup
-  // is granted after the command's own access and sees its result.
+  // is granted after the command's last access and sees its result.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       task_applied <= '0;
+    end else if (task_state == TASK_REQUEST && pl_gnt && task_op != TASK_OP_PI_WRITE) begin
+      task_applied <= task_source;
+    end else if (task_state == TASK_SEED_WRITE && pl_gnt) begin
+      task_applied <= task_source;
     end else begin
-      task_applied <= (task_state == TASK_REQUEST && pl_gnt) ? task_source : '0;
+      task_applied <= '0;
     end
   end
 
-  assign pl_req = task_state == TASK_REQUEST;
-  assign pl_we = ~task_read;
-  assign pl_addr = task_index;
-  assign pl_wdata = {{(128 - TASK_FIELD_BITS){1'b0}}, task_fields};
+  assign task_req = task_state == TASK_REQUEST || task_state == TASK_SEED_WRITE;
+  assign pl_req = task_req | pi_ctx_req;
+  assign pl_we = task_req ? (task_state == TASK_SEED_WRITE || task_op == TASK_OP_WRITE) : pi_ctx_we;
+  assign pl_addr = task_req ? task_index : pi_ctx_addr;
+  assign pl_wdata = pi_ctx_wdata;
 
   always_comb begin
     completion = '0;
@@ -367,30 +455,42 @@
     completion.conn = task_conn;
     completion.flags = task_tag;
     completion.length = CPL_OK;
-    if (task_read) begin
+    if (task_op == TASK_OP_READ) begin
       completion.info[47:0] = task_fields[47:0];
       completion.info[55:48] = task_fields[75:68];
       completion.info[56] = task_fields[76];
+    end else if (task_op == TASK_OP_PI_READ) begin
+      completion.info[31:0] = task_fields[TASK_SEED_LOW +: 32];
+      completion.info[47:32] = task_fields[TASK_CRC_LOW +: 16];
+      completion.info[50:48] = task_fields[TASK_FLAGS_LOW +: 3];
     end
   end
 
-  // descriptor sources in priority order
+  // A completion of a protection-information write waits for a record boundary, so
+  // that every chunk is handled with one value of the registers.
   assign fifo_room = ~fifo_full;
-  assign cf_ready = fifo_room & ~restart_pending;
+  assign cf_hold = cf_pi & (in_packet | ~pi_quiet);
+  assign cf_ready = fifo_room & ~restart_pending & ~cf_hold;
+  assign cf_push = cf_valid & cf_ready;
 
+  // descriptor sources in priority order
   always_comb begin
     fifo_push_entry = '0;
     fifo_push = 1'b0;
     if (restart_pending) begin
       fifo_push = fifo_room;
-    end else if (cf_valid) begin
+    end else if (cf_valid & ~cf_hold) begin
       fifo_push = fifo_room;
       fifo_push_entry.desc = cf_desc;
     end else if (task_state == TASK_COMPLETE) begin
       fifo_push = task_done;
       fifo_push_entry.desc = completion;
+    end else if (pi_desc_push) begin
+      fifo_push = 1'b1;
+      fifo_push_entry.has_packet = 1'b1;
+      fifo_push_entry.desc = pi_desc;
     end else begin
-      fifo_push = take & beat.last & ~beat_is_task;
+      fifo_push = take & beat.last & ~beat_is_task & ~pi_record;
       fifo_push_entry.has_packet = beat_has_data;
       fifo_push_entry.desc = beat.data[95:0];
       if (beat_has_data) begin
@@ -431,10 +531,53 @@
     if (!rst_n) begin
       released_packets <= '0;
     end else if (fifo_pop & fifo_head.has_packet) begin
-      released_packets <= released_packets + 2'd1;
+      released_packets <= released_packets + 3'd1;
     end
   end
 
+  // protection-information checker
+  pta_place_pi protection (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .copy_load(cf_push & cf_pi),
+    .control_in(pi_control),
+    .app_tag_in(pi_app_tag),
+    .head(~in_packet),
+    .beat(beat),
+    .take(take),
+    .record(pi_record),
+    .take_ready(pi_take_ready),
+    .pass_ready(pi_pass_ready),
+    .peek_valid(peek_valid),
+    .peek_head(peek_head),
+    .data_ready(data_ready),
+    .data_push(pi_data_push),
+    .data_word(pi_data_word),
+    .data_keep(pi_data_keep),
+    .data_last(pi_data_last),
+    .desc_ready(desc_push_allowed & (task_state == TASK_IDLE)),
+    .desc_push(pi_desc_push),
+    .desc(pi_desc),
+    .ctx_req(pi_ctx_req),
+    .ctx_we(pi_ctx_we),
+    .ctx_addr(pi_ctx_addr),
+    .ctx_wdata(pi_ctx_wdata),
+    .ctx_gnt(pl_gnt & ~task_req),
+    .ctx_rvalid(pl_rvalid & (task_state == TASK_IDLE)),
+    .ctx_rdata(pl_rdata),
+    .port_hold(task_wait | (task_state != TASK_IDLE)),
+    .drop(task_wait),
+    .drop_take(task_take),
+    .quiet(pi_quiet),
+    .clean(pi_clean),
+    .task_fields_in(task_fields_in),
+    .task_read(task_state == TASK_READ_WAIT && pl_rvalid),
+    .task_keep_seed(task_op == TASK_OP_PI_WRITE),
+    .task_write(task_req),
+    .task_fields(task_fields)
+  );
+
   // host descriptor channel
   pta_place_port #(
     .WIDTH(96)
