diff --git a/model/reference/visalia_ref_pkg.sv b/model/reference/visalia_ref_pkg.sv
index 9d09905..ab12e23 100644
--- a/model/reference/visalia_ref_pkg.sv
+++ b/model/reference/visalia_ref_pkg.sv
@@ -82,9 +82,18 @@ package visalia_ref_pkg;
     ref_queue queue[QUEUES];
     ref_line line[LINES];
     bit [31:0] winbase;
+    // a WINBASE write under way, which snoops may already carry
+    bit winbase_changing;
+    bit [31:0] winbase_next;
     int drop_low[4];
     int drop_high[4];
 
+    // C0 keeps a STALE flag per line. A core reset sets every flag, and the
+    // release of a pending entry of the line clears it. At release 1.0 the
+    // flags are kept but nothing waits for them.
+    bit stepping_c0;
+    bit stale[LINES];
+
     function new();
       for (int q = 0; q < QUEUES; q++)
         queue[q] = new();
@@ -105,6 +114,7 @@ package visalia_ref_pkg;
       foreach (line[g]) begin
         line[g].exact = 0;
         line[g].owner = -1;
+        stale[g] = 1;
       end
       winbase = 0;
       foreach (drop_low[i]) begin
@@ -113,11 +123,24 @@ package visalia_ref_pkg;
       end
     endfunction
 
+    // A read of a stale line waits for an entry that snoops all 64 cores.
+    function bit read_recovers(int g);
+      return stepping_c0 && g >= 0 && stale[g];
+    endfunction
+
+    function void line_recovered(int g);
+      stale[g] = 0;
+    endfunction
+
     // addresses
     function bit in_window(bit [47:0] address);
       return address[47:16] == winbase;
     endfunction
 
+    function bit snoop_in_window(bit [47:0] address);
+      return in_window(address) || (winbase_changing && address[47:16] == winbase_next);
+    endfunction
+
     function bit [47:0] line_address(int g);
       return {winbase, 10'(g), 6'b0};
     endfunction
diff --git a/rtl/common/visalia_pkg.sv b/rtl/common/visalia_pkg.sv
index be53301..8ee4ffd 100644
--- a/rtl/common/visalia_pkg.sv
+++ b/rtl/common/visalia_pkg.sv
@@ -4,6 +4,8 @@ package visalia_pkg;
     // sizing
     localparam int PENDING_ENTRIES = 32;
     localparam int PENDING_INDEX_BITS = 5;
+    // the post engine's pending credits per bank; one entry is kept for recovery
+    localparam int WRITE_CREDITS = PENDING_ENTRIES - 1;
     localparam int BANKS = 4;
     localparam int CORES = 64;
     localparam int BANK_LINES = 256;
diff --git a/rtl/home_bank/bank_read_tracker.sv b/rtl/home_bank/bank_read_tracker.sv
index 0b49cc6..2a34ab6 100644
--- a/rtl/home_bank/bank_read_tracker.sv
+++ b/rtl/home_bank/bank_read_tracker.sv
@@ -16,6 +16,9 @@ module bank_read_tracker
     input  logic                               release_request,
     input  logic [$clog2(TRACKER_ENTRIES)-1:0] release_index,
     output logic                               release_live,
+    // the entry taken in the cycle before, given back
+    input  logic                               cancel,
+    input  logic [$clog2(TRACKER_ENTRIES)-1:0] cancel_index,
     input  logic [$clog2(BANK_LINES)-1:0]      scan_line,
     input  logic                               load_valid,
     input  logic [$clog2(BANK_LINES)-1:0]      load_line,
@@ -60,6 +63,8 @@ module bank_read_tracker
                     live[entry] <= 1'b1;
                 end else if (release_request && release_index == INDEX_BITS'(entry)) begin
                     live[entry] <= 1'b0;
+                end else if (cancel && cancel_index == INDEX_BITS'(entry)) begin
+                    live[entry] <= 1'b0;
                 end
             end
         end
@@ -126,5 +131,7 @@ module bank_read_tracker
 
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(take && !any_free));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(take && release_request));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(cancel && !live[cancel_index]));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(cancel && release_request && release_index == cancel_index));
 
 endmodule
diff --git a/rtl/home_bank/bank_stale_lines.sv b/rtl/home_bank/bank_stale_lines.sv
new file mode 100644
index 0000000..a4f610b
--- /dev/null
+++ b/rtl/home_bank/bank_stale_lines.sv
@@ -0,0 +1,53 @@
+// Stale flags of the bank's 256 lines. Reset sets every flag, and a clear
+// of one line takes effect at the end of the cycle in which it is given.
+// The flags stand in 16 groups of 16, each behind a clock gate that opens
+// for a clear of one of its lines or for reset, so a flag needs only its
+// own line's select.
+module bank_stale_lines
+    import visalia_pkg::*;
+(
+    input  logic                          clk,
+    input  logic                          rst_n,
+    input  logic                          scan_en,
+    input  logic                          clear_valid,
+    input  logic [$clog2(BANK_LINES)-1:0] clear_line,
+    input  logic [$clog2(BANK_LINES)-1:0] lookup_line,
+    output logic                          lookup_stale
+);
+
+    localparam int GROUPS = 16;
+    localparam int GROUP_LINES = BANK_LINES / GROUPS;
+
+    logic [BANK_LINES-1:0]  stale;
+    logic [GROUPS-1:0]      group_enable;
+    logic [GROUPS-1:0]      group_clk;
+    logic [GROUP_LINES-1:0] line_select;
+
+    for (genvar line = 0; line < GROUP_LINES; line++) begin : g_select
+        assign line_select[line] = clear_line[3:0] == 4'(line);
+    end
+
+    for (genvar group = 0; group < GROUPS; group++) begin : g_group
+        logic [GROUP_LINES-1:0] flags;
+
+        assign group_enable[group] = !rst_n || (clear_valid && clear_line[7:4] == 4'(group));
+
+        clock_gate u_gate (
+            .clk       (clk),
+            .enable    (group_enable[group]),
+            .scan_en   (scan_en),
+            .gated_clk (group_clk[group])
+        );
+
+        always_ff @(posedge group_clk[group]) begin
+            for (int line = 0; line < GROUP_LINES; line++) begin
+                flags[line] <= !rst_n || (flags[line] && !line_select[line]);
+            end
+        end
+
+        assign stale[GROUP_LINES*group +: GROUP_LINES] = flags;
+    end
+
+    assign lookup_stale = stale[lookup_line];
+
+endmodule
diff --git a/rtl/home_bank/home_bank.sv b/rtl/home_bank/home_bank.sv
index e71917f..bc31f90 100644
--- a/rtl/home_bank/home_bank.sv
+++ b/rtl/home_bank/home_bank.sv
@@ -3,6 +3,8 @@
 // the pending entries in B1 and updates the tables in B2. A write to a line
 // with sharers takes a pending entry that snoops them, and reads of the line
 // park on that entry until its last SnpResp, after which they are replayed.
+// A core reset leaves every line stale. A read of a stale line parks on the
+// last entry, which is kept for this recovery and snoops every core first.
 module home_bank
     import visalia_pkg::*;
 (
@@ -62,6 +64,7 @@ module home_bank
     localparam int DBID_BITS = TRACKER_BITS + 1;
     localparam int RETURN_HEADER_BITS = CORE_BITS + 8 + DBID_BITS + 1;
     localparam int RETURN_BITS = RETURN_HEADER_BITS + 512;
+    localparam int RECOVERY_ENTRY = PENDING_ENTRIES - 1;
 
     typedef struct packed {
         logic                 expack;
@@ -186,6 +189,15 @@ module home_bank
     logic                       replay_valid;
     read_header_t               replay_header;
 
+    logic                       line_stale;
+    logic                       stale_clear_valid;
+    logic [LINE_BITS-1:0]       stale_clear_line;
+    logic                       recovery_busy;
+    logic                       b2_recovery;
+    logic [LINE_BITS-1:0]       b2_snoop_line;
+    logic                       allocating_any;
+    logic [ENTRY_BITS-1:0]      alloc_entry_any;
+
     logic                       b2_write_valid;
     logic                       b2_write_clear;
     logic [LINE_BITS-1:0]       b2_write_line;
@@ -309,7 +321,10 @@ module home_bank
 
     assign read_allowed = cfg_ready && !write_valid && !ack_go && buffer_ready && slot_ready;
     assign replay_go = read_allowed && replay_valid && (!replay_header.expack || tracker_any_free);
-    assign request_go = read_allowed && !replay_valid && request_head_valid && (!request_head.expack || tracker_any_free);
+    // New reads wait while the recovery entry is held, so that a second
+    // stale line never needs it. Replays never read a stale line.
+    assign request_go = read_allowed && !replay_valid && request_head_valid && (!request_head.expack || tracker_any_free)
+                        && !recovery_busy;
     assign read_go = replay_go || request_go;
     assign read_header = replay_valid ? replay_header : request_head;
 
@@ -331,6 +346,8 @@ module home_bank
     logic [ENTRY_BITS-1:0]      write_hit_entry;
     logic                       read_served;
     logic                       read_parked;
+    logic                       read_stale;
+    logic                       read_recovery;
 
     always_comb begin
         read_match_entry = '0;
@@ -355,13 +372,20 @@ module home_bank
     assign read_live_hit = |read_match && !(release_valid && |(read_match & release_select));
     assign write_live_hit = |write_match && !(release_valid && |(write_match & release_select));
     assign read_alloc_hit = allocating && b2_write_line == read_header.line;
-    assign write_alloc_hit = allocating && b2_write_line == write_line;
+    assign write_alloc_hit = allocating_any && b2_write_line == write_line;
     assign read_hit = read_alloc_hit || read_live_hit;
     assign write_hit = write_alloc_hit || write_live_hit;
     assign read_hit_entry = read_alloc_hit ? alloc_entry : read_match_entry;
-    assign write_hit_entry = write_alloc_hit ? alloc_entry : write_match_entry;
-    assign read_served = read_go && !read_hit;
-    assign read_parked = read_go && read_hit;
+    assign write_hit_entry = write_alloc_hit ? alloc_entry_any : write_match_entry;
+
+    // stale line lookup
+    // The flag cleared in this cycle is still set in its register, so the
+    // line being cleared masks it. A read that meets the release of its
+    // line's entry matches that entry and is served, stale or not.
+    assign read_stale = line_stale && !(stale_clear_valid && stale_clear_line == read_header.line);
+    assign read_recovery = read_go && read_stale && !(|read_match) && !read_alloc_hit;
+    assign read_served = read_go && !read_hit && !read_recovery;
+    assign read_parked = read_go && (read_hit || read_recovery);
 
     // B1 SnpResp check
 
@@ -410,6 +434,10 @@ module home_bank
     logic [1:0]           sharer_write_enable;
     logic [CORES-1:0]     sharer_read_data [2];
 
+    // A stale line with no live entry has every bit set, so the bit that a
+    // read parked for recovery sets in B1 changes nothing. Such a read also
+    // takes its tracker entry in B1 as a served read does, and B2 gives it
+    // back, which keeps the flag off the tracker's paths.
     // A served sharing read sets its bit and a SnpResp of a live, snooped
     // entry clears one, both as masked writes in B1. A write that reads the
     // row cleared in the same cycle always joins that entry and ignores the
@@ -417,7 +445,7 @@ module home_bank
     // Address, data and mask follow snpresp_go alone and only the write
     // enables wait for the pending line check, because the check is too late
     // for the 135 address, data and mask pins of the two files.
-    assign sharer_set = read_served && !read_header.once;
+    assign sharer_set = read_go && !read_hit && !read_header.once;
     assign sharer_clear = snoop_candidate;
     assign sharer_update_line = snpresp_go ? ack_entry_line : read_header.line;
     assign sharer_update_core = snpresp_go ? ack_head.core : read_header.core;
@@ -449,7 +477,7 @@ module home_bank
         .clk             (core_clk),
         .rst_n           (bank_rst_n),
         .check_rst_n     (rst_n),
-        .take            (read_served && read_header.expack),
+        .take            (read_go && !read_hit && read_header.expack),
         .take_core       (read_header.core),
         .take_line       (read_header.line),
         .take_sharing    (!read_header.once),
@@ -458,6 +486,8 @@ module home_bank
         .release_request (compack_go),
         .release_index   (ack_head.id[TRACKER_BITS-1:0]),
         .release_live    (tracker_release_live),
+        .cancel          (b2_recovery && b2_dbid[DBID_BITS-1]),
+        .cancel_index    (b2_dbid[TRACKER_BITS-1:0]),
         .scan_line       (scan_line),
         .load_valid      (scan_load_valid),
         .load_line       (pending_read_row[CORES +: LINE_BITS]),
@@ -478,6 +508,7 @@ module home_bank
             b2_snpresp <= 1'b0;
             b2_snoop_candidate <= 1'b0;
             b2_forward <= 1'b0;
+            b2_recovery <= 1'b0;
         end else begin
             b2_write_valid <= write_valid;
             b2_write_hit <= write_valid && write_hit;
@@ -491,18 +522,20 @@ module home_bank
             b2_snpresp <= snpresp_go;
             b2_snoop_candidate <= snoop_candidate;
             b2_forward <= snpresp_go && b2_snpresp && ack_entry == b2_snoop_entry;
+            b2_recovery <= read_recovery;
         end
     end
 
     always_ff @(posedge core_clk) begin
         b2_write_clear <= write_clear;
-        b2_write_line <= write_line;
+        b2_write_line <= write_valid ? write_line : read_header.line;
         b2_write_entry <= write_hit_entry;
         b2_read_header <= read_header;
-        b2_read_entry <= read_hit_entry;
+        b2_read_entry <= read_recovery ? ENTRY_BITS'(RECOVERY_ENTRY) : read_hit_entry;
         b2_dbid <= read_header.expack ? {1'b1, tracker_free_index} : '0;
         b2_snoop_entry <= ack_entry;
         b2_snoop_core <= ack_head.core;
+        b2_snoop_line <= ack_entry_line;
     end
 
     // B2 write: allocate, join or return the credit
@@ -522,13 +555,21 @@ module home_bank
     bank_priority_tree #(
         .LEVELS (3)
     ) u_entry_pick (
-        .request ({(64 - PENDING_ENTRIES)'(0), ~entry_allocated}),
+        .request ({(65 - PENDING_ENTRIES)'(0), ~entry_allocated[RECOVERY_ENTRY-1:0]}),
         .found   (alloc_found),
         .index   (alloc_pick),
         .grant   (alloc_grant)
     );
 
     assign alloc_entry = ENTRY_BITS'(alloc_pick);
+
+    // The recovery entry is allocated like a write's, without a line write.
+    // A stale line with no live entry has every sharer bit set, so its
+    // vector is all ones and the sharer file is not read for it, which also
+    // keeps the file's read port off the row that the parked read sets in B1.
+    assign allocating_any = allocating || b2_recovery;
+    assign alloc_entry_any = b2_recovery ? ENTRY_BITS'(RECOVERY_ENTRY) : alloc_entry;
+    assign recovery_busy = entry_allocated[RECOVERY_ENTRY] || b2_recovery;
     assign join_clear = b2_write_valid && b2_write_hit && b2_write_clear;
     assign join_clear_released = join_clear && release_valid && b2_write_entry == release_entry;
 
@@ -575,7 +616,7 @@ module home_bank
 
     // The allocation owns the table's write port. A clear that meets it waits
     // in the hold register and is written in the next free cycle.
-    assign hold_write = hold_valid && !allocating;
+    assign hold_write = hold_valid && !allocating_any;
 
     always_ff @(posedge core_clk) begin
         if (!bank_rst_n) begin
@@ -594,17 +635,17 @@ module home_bank
     // pending table: [63:0] outstanding vector, [71:64] line
     assign pending_read_enable = snpresp_go || scan_load_request;
     assign pending_read_address = scan_load_request ? scan_load_entry : ack_entry;
-    assign pending_write_enable = allocating || ack_clear_needed || hold_write;
+    assign pending_write_enable = allocating_any || ack_clear_needed || hold_write;
     // The allocation decides last. A clear never writes the line field, so
     // that field carries the write's line at all times. A write that could
     // allocate but finds no sharers has a zero vector, so the vector field
     // can follow that write without waiting for the allocation.
-    assign alloc_candidate = b2_write_valid && !b2_write_hit;
+    assign alloc_candidate = (b2_write_valid && !b2_write_hit) || b2_recovery;
     assign clear_entry = hold_valid ? hold_entry : b2_snoop_entry;
     assign clear_mask = hold_valid ? CORES'(1) << hold_core : ack_core_mask;
-    assign pending_write_address = allocating ? alloc_entry : clear_entry;
-    assign pending_write_data = PENDING_ROW_BITS'({b2_write_line, write_vector & {CORES{alloc_candidate}}});
-    assign pending_write_mask = PENDING_ROW_BITS'({{LINE_BITS{allocating}}, clear_mask | {CORES{allocating}}});
+    assign pending_write_address = allocating_any ? alloc_entry_any : clear_entry;
+    assign pending_write_data = PENDING_ROW_BITS'({b2_write_line, (write_vector | {CORES{b2_recovery}}) & {CORES{alloc_candidate}}});
+    assign pending_write_mask = PENDING_ROW_BITS'({{LINE_BITS{allocating_any}}, clear_mask | {CORES{allocating_any}}});
 
     for (genvar part = 0; part < 2; part++) begin : g_pending
         regfile_32x46 u_pending (
@@ -802,6 +843,15 @@ module home_bank
                     entry_matching[entry] <= 1'b1;
                 end
 
+                // recovery allocation
+                if (entry == RECOVERY_ENTRY && b2_recovery) begin
+                    entry_line[entry] <= b2_write_line;
+                    entry_clear_waiting[entry] <= 1'b0;
+                    entry_snooped[entry] <= 1'b0;
+                    entry_allocated[entry] <= 1'b1;
+                    entry_matching[entry] <= 1'b1;
+                end
+
                 // last SnpResp
                 if (entry_releasing[entry]) begin
                     entry_matching[entry] <= 1'b0;
@@ -844,9 +894,10 @@ module home_bank
     logic [2:0] credit_returns;
     logic [2:0] done_returns;
 
-    assign credit_returns[0] = fetch_last;
+    // The recovery entry took no pending credit and returns none.
+    assign credit_returns[0] = fetch_last && fetch_entry != ENTRY_BITS'(RECOVERY_ENTRY);
     assign credit_returns[1] = b2_write_valid && !allocating;
-    assign credit_returns[2] = release_valid && !release_list_valid;
+    assign credit_returns[2] = release_valid && !release_list_valid && release_entry != ENTRY_BITS'(RECOVERY_ENTRY);
     assign done_returns[0] = 1'b0;
     assign done_returns[1] = b2_write_valid && b2_write_clear && !b2_write_hit && !allocating;
     assign done_returns[2] = release_valid && (release_clear_waiting || join_clear_released);
@@ -871,6 +922,32 @@ module home_bank
         .pulse   (wr_done)
     );
 
+    // stale lines
+    // Reset sets every flag, and the release of any entry of a line clears
+    // the line's flag in the cycle after, because an entry allocated on a
+    // stale line snooped all 64 cores.
+    always_ff @(posedge core_clk) begin
+        if (!bank_rst_n) begin
+            stale_clear_valid <= 1'b0;
+        end else begin
+            stale_clear_valid <= release_valid;
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        stale_clear_line <= b2_snoop_line;
+    end
+
+    bank_stale_lines u_stale_lines (
+        .clk          (core_clk),
+        .rst_n        (bank_rst_n),
+        .scan_en      (scan_en),
+        .clear_valid  (stale_clear_valid),
+        .clear_line   (stale_clear_line),
+        .lookup_line  (read_header.line),
+        .lookup_stale (line_stale)
+    );
+
     // acknowledge results and return
 
     always_ff @(posedge core_clk) begin
@@ -907,8 +984,8 @@ module home_bank
         .clk            (core_clk),
         .rst_n          (bank_rst_n),
         .check_rst_n    (rst_n),
-        .push_valid     (allocating),
-        .push_entry     (alloc_entry),
+        .push_valid     (allocating_any),
+        .push_entry     (alloc_entry_any),
         .load_request   (scan_load_request),
         .load_entry     (scan_load_entry),
         .load_vector    (pending_read_row[CORES-1:0]),
@@ -941,5 +1018,8 @@ module home_bank
     assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_park && fetch_pending && b2_read_entry == fetch_entry));
     assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) (write_match & (write_match - 1'b1)) == '0);
     assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(scan_load_request && snpresp_go));
+    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(read_recovery && (replay_go || recovery_busy)));
+    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_recovery && read_go && read_header.line == b2_write_line));
+    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(allocating && alloc_entry == ENTRY_BITS'(RECOVERY_ENTRY)));
 
 endmodule
diff --git a/rtl/post_engine/post_bank_queues.sv b/rtl/post_engine/post_bank_queues.sv
index d629d5a..42795ff 100644
--- a/rtl/post_engine/post_bank_queues.sv
+++ b/rtl/post_engine/post_bank_queues.sv
@@ -170,7 +170,7 @@ module post_bank_queues
         if (!rst_n) begin
             credit_returned <= '0;
             for (int b = 0; b < BANKS; b++) begin
-                credit[b] <= CREDIT_BITS'(PENDING_ENTRIES);
+                credit[b] <= CREDIT_BITS'(WRITE_CREDITS);
             end
         end else begin
             credit_returned <= wr_credit;
@@ -228,7 +228,7 @@ module post_bank_queues
         if (rst_n && check_rst_n) begin
             assert (!insert_valid || queue_not_full[insert_bank]);
             for (int b = 0; b < BANKS; b++) begin
-                assert (credit[b] <= CREDIT_BITS'(PENDING_ENTRIES));
+                assert (credit[b] <= CREDIT_BITS'(WRITE_CREDITS));
             end
         end
     end
diff --git a/tb/visalia_tb.sv b/tb/visalia_tb.sv
index 08c0e18..2acff91 100644
--- a/tb/visalia_tb.sv
+++ b/tb/visalia_tb.sv
@@ -127,6 +127,7 @@ module visalia_tb;
   host_model host;
   post_port port[4];
   string test_name;
+  string stepping;
   int seed;
   int bench_errors;
   int cycle;
@@ -151,6 +152,7 @@ module visalia_tb;
   int post_serial;
   int posts_taken;
   int post_limit[4] = '{2, 2, 2, 2};
+  int post_taken_cycle[4];
 
   // posts whose order against a setup write is learnt afterwards
   bit defer_posts;
@@ -166,6 +168,11 @@ module visalia_tb;
     $display("BENCH FAIL time %0t cycle %0d: %s", $realtime, cycle, message);
   endfunction
 
+  // C0 keeps the last pending entry of each bank for recovery
+  function automatic int pending_credits();
+    return reference.stepping_c0 ? PENDING_ENTRIES - 1 : PENDING_ENTRIES;
+  endfunction
+
   // core clock domain: link, host cores and post drivers
   function automatic bit any_core_output();
     return chi_rxreq_lcrdv !== 1'b0 || chi_rxrsp_lcrdv !== 1'b0 || chi_txsnp_flitv !== 1'b0 ||
@@ -303,6 +310,7 @@ module visalia_tb;
             void'(port[p].qid.pop_front());
             void'(port[p].entry.pop_front());
             port[p].taken++;
+            post_taken_cycle[p] = cycle;
             posts_taken++;
             if (window_open)
               window_posts++;
@@ -424,7 +432,10 @@ module visalia_tb;
     bit setup = address >= REG_QUEUE_BASE;
     if (setup && !expect_error)
       reference.register_write(address, value);
+    reference.winbase_changing = address == REG_WINBASE && !expect_error;
+    reference.winbase_next = value;
     ahb_access(1, address, value, rdata, error);
+    reference.winbase_changing = 0;
     if (error != expect_error)
       fail($sformatf("AHB write of %h to %h ends with %s", value, address, error ? "ERROR" : "OKAY"));
     if (!setup && !error)
@@ -921,6 +932,11 @@ module visalia_tb;
     final_reads();
     check_drops();
     check_credits_full();
+
+    if (reference.stepping_c0) begin
+      reset_stale_cases();
+      stale_cases();
+    end
   endtask
 
   // AHB reset alone, with a bridge access under way and one in the first cycle after
@@ -1700,7 +1716,8 @@ module visalia_tb;
     case_passed("model_replay_meets_new_entry");
   endtask
 
-  // Thirty-two lines of bank 2 (queues 9 to 40) take every pending entry.
+  // One line of bank 2 for each pending credit (queues 9 to 40 at release
+  // 1.0, 9 to 39 at C0) takes every entry that writes can have.
   // An entry returns its credit once its parked list is empty, and a read
   // that waits in the replay register no longer counts, so a third read is
   // parked to keep E0's list from emptying while the tracker is full.
@@ -1717,7 +1734,7 @@ module visalia_tb;
     host_request third;
     host_request fill[$];
     case_start();
-    for (int i = 0; i < 32; i++)
+    for (int i = 0; i < pending_credits(); i++)
       lines.push_back(a_line + 4 * i);
     share_lines(0, lines, 1);
     foreach (lines[i])
@@ -1730,14 +1747,14 @@ module visalia_tb;
     first = host.read(1, a_line, REQ_READ_SHARED, 0, 0);
     second = host.read(2, a_line, REQ_READ_SHARED, 1, 0);
     third = host.read(3, a_line, REQ_READ_ONCE, 0, 0);
-    for (int i = 1; i < 32; i++)
+    for (int i = 1; i < pending_credits(); i++)
       post_one((a_queue + i) % 4, a_queue + i);
     wait_posts();
     core_cycles(150);
     foreach (lines[i])
       live += host.snoops_to_line[lines[i]] > snoops_before[i];
-    if (live != PENDING_ENTRIES)
-      fail($sformatf("bank 2 snooped %0d written lines at once, expected %0d", live, PENDING_ENTRIES));
+    if (live != pending_credits())
+      fail($sformatf("bank 2 snooped %0d written lines at once, expected %0d", live, pending_credits()));
     fill_tracker(358, fill);
     if (first.answered || second.answered || third.answered)
       fail($sformatf("a read of line %0d is answered while its entry awaits a SnpResp", a_line));
@@ -2053,9 +2070,9 @@ module visalia_tb;
       foreach (lines[i])
         if (host.snoops_to_line[lines[i]] > snoops_before[i])
           snooped.push_back(lines[i]);
-      if (snooped.size() != PENDING_ENTRIES)
+      if (snooped.size() != pending_credits())
         fail($sformatf("round %0d: bank %0d snooped %0d written lines at once, expected %0d",
-                       round, b, snooped.size(), PENDING_ENTRIES));
+                       round, b, snooped.size(), pending_credits()));
 
       parked.delete();
       foreach (snooped[i])
@@ -2389,8 +2406,8 @@ module visalia_tb;
     core_cycles(200);
     foreach (f_lines[i])
       live += host.snoops_to_line[f_lines[i]] > snoops_before[i];
-    if (live != PENDING_ENTRIES)
-      fail($sformatf("bank %0d snooped %0d written lines at once, expected %0d", stalled, live, PENDING_ENTRIES));
+    if (live != pending_credits())
+      fail($sformatf("bank %0d snooped %0d written lines at once, expected %0d", stalled, live, pending_credits()));
 
     // Each round sends one waiting entry to each other bank, so each is the
     // head of its bank queue, and moves the stalled queue on by three slots.
@@ -2457,6 +2474,343 @@ module visalia_tb;
     check_credits_full();
   endtask
 
+  // after a core reset every queue is disabled
+  task automatic forget_queues();
+    active_list.delete();
+    foreach (active[q])
+      active[q] = 0;
+    posting = 0;
+    read_permille = 0;
+  endtask
+
+  task automatic wait_sent(host_request request, string what, int limit = 400);
+    int tries = 0;
+    while (request != null && !request.sent && tries < limit) begin
+      @(negedge core_clk);
+      tries++;
+    end
+    if (request == null || !request.sent)
+      fail($sformatf("%s never goes out", what));
+  endtask
+
+  // The read must be the first request flit, one cycle after the first credit.
+  task automatic check_first_request(host_request request, string what);
+    wait_sent(request, what);
+    if (request == null || !request.sent)
+      return;
+    if (host.first_request_flit != host.first_request_credit + 1 || request.sent_cycle != host.first_request_flit)
+      fail($sformatf("%s went in cycle %0d, the first RXREQ credit after the sweep came in cycle %0d",
+                     what, request.sent_cycle, host.first_request_credit));
+    $display("first RXREQ credit %0d cycles after the core reset release", host.first_request_credit - core_release_cycle);
+  endtask
+
+  // Case d of the design review at the ports. A write of line 0x041 waits
+  // for core 7's SnpResp when the core domain is reset, and core 9 reads the
+  // line in the first cycle that a request credit allows. Core 7 keeps its
+  // old copy through the reset.
+  int stale_line = 'h041;
+
+  task automatic stale_write_pending(int q);
+    make_sharer(7, stale_line, 1);
+    post_one(q % 4, q);
+    wait_held_snoop(7, stale_line);
+    if (host.hold[7][stale_line] == 0 || host.hold_version[7][stale_line] >= reference.last_version(stale_line))
+      fail($sformatf("core 7 does not hold the old line %0d while the write waits for it", stale_line));
+  endtask
+
+  // Core 9's read after the reset. Core 7 answers the new snoops 'hold'
+  // cycles after the read went out. In mid-traffic, reads of three other
+  // lines queue behind it at the link.
+  task automatic stale_read_after_reset(int hold, string part);
+    int snoops;
+    int others[3] = '{20, 21, 22};
+    host_request request;
+    host_request requests[$];
+    core_reset_at = cycle + 2;
+    while (core_rst_n === 1'b1)
+      @(negedge core_clk);
+    forget_queues();
+    host.hold_snpresp[7] = hold > 0;
+    while (core_rst_n !== 1'b1)
+      @(negedge core_clk);
+    snoops = host.snoops_to_line[stale_line];
+    request = host.read(9, stale_line, REQ_READ_SHARED, 1, 0);
+    if (hold > 0)
+      foreach (others[i])
+        requests.push_back(host.read(30 + i, others[i], REQ_READ_ONCE, 0, 0));
+    check_first_request(request, $sformatf("core 9's read of line %0d (%s)", stale_line, part));
+    if (hold > 0) begin
+      core_cycles(hold);
+      if (request != null && request.answered)
+        fail($sformatf("line %0d was read by core 9 while core 7 still held its copy from before the core reset (%s)",
+                       stale_line, part));
+      if (reference.stepping_c0 && host.snoops_to_line[stale_line] - snoops != CORES)
+        fail($sformatf("the read of stale line %0d sent %0d snoops while core 7 holds its SnpResp, expected %0d (%s)",
+                       stale_line, host.snoops_to_line[stale_line] - snoops, CORES, part));
+      host.release_core(7, 1);
+    end
+    wait_answered(request, $sformatf("core 9's read of line %0d (%s)", stale_line, part), 4000);
+    if (request != null && request.answered) begin
+      int last_snpresp = host.snpresp_cycle[7][stale_line];
+      $display("stale read latency %0d cycles (%s, core 7 answering %0d cycles after the read)",
+               request.answer_cycle - request.sent_cycle, part, hold);
+      if (last_snpresp <= core_release_cycle || last_snpresp >= request.answer_cycle)
+        fail($sformatf("core 9 got line %0d in cycle %0d before core 7 answered a snoop of it after the core reset (%s)",
+                       stale_line, request.answer_cycle, part));
+      if (request.version_high != reference.last_version(stale_line))
+        fail($sformatf("core 9 reads version %0d of line %0d, expected the line as written, version %0d (%s)",
+                       request.version_high, stale_line, reference.last_version(stale_line), part));
+      if (reference.stepping_c0 && !(host.recovered_cycle[stale_line] > core_release_cycle &&
+                                     host.recovered_cycle[stale_line] < request.answer_cycle))
+        fail($sformatf("core 9 got line %0d before all 64 cores answered its SnpMakeInvalid (%s)", stale_line, part));
+      wait_delivered(request);
+    end
+    wait_answers(requests, $sformatf("reads of other lines after the core reset (%s)", part), 4000);
+    drain();
+    if (reference.stepping_c0 && host.snoops_to_line[stale_line] - snoops != CORES)
+      fail($sformatf("the read of stale line %0d sent %0d snoops, expected one to each of the %0d cores (%s)",
+                     stale_line, host.snoops_to_line[stale_line] - snoops, CORES, part));
+  endtask
+
+  task automatic reset_stale_cases();
+    bit [31:0] value;
+
+    // quiet: the write of the line is the only traffic
+    enable_queue(5, 'h040, 2);
+    for (int i = 0; i < 5; i++)
+      post_one(5 % 4, 5);
+    wait_posts();
+    drain();
+    stale_write_pending(5);
+    stale_read_after_reset(0, "quiet");
+    wait_core_ready();
+
+    // the same in mid-traffic, core 7 answering 200 cycles after the release
+    for (int q = 0; q < 6; q++)
+      enable_queue(q, 20 + 2 * q, 2);
+    enable_queue(12, 'h040, 2);
+    active_list.delete();
+    for (int q = 0; q < 6; q++) begin
+      active[q] = 1;
+      active_list.push_back(q);
+    end
+    active[12] = 0;
+    for (int i = 0; i < 5; i++)
+      post_one(12 % 4, 12);
+    posting = 1;
+    read_permille = 400;
+    core_cycles(300);
+    stale_write_pending(12);
+    core_cycles(60);
+    stale_read_after_reset(200, "mid-traffic");
+    wait_core_ready();
+    reg_read(REG_WINBASE, value);
+    check_drops();
+
+    for (int q = 0; q < 6; q++)
+      enable_queue(q, 20 + 2 * q, 2);
+    posting = 1;
+    read_permille = 300;
+    core_cycles(400);
+    drain();
+    final_reads();
+    check_drops();
+    check_credits_full();
+  endtask
+
+  // C0: a core reset while a queue's line clears wait for a SnpResp
+  task automatic stale_reset_during_clears();
+    int q = 10;
+    int base = 256;
+    int lines = 16;
+    bit [31:0] value;
+    host.hold_snpresp[3] = 1;
+    enable_queue(q, base, lines, 0);
+    wait_held_snoop(3, base);
+    core_cycles(40);
+    pulse_core_reset(10);
+    forget_queues();
+    host.hold_snpresp[3] = 0;
+    wait_core_ready();
+    reg_write(REG_WINBASE, 32'h0000_0D0E);
+    reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
+    if (value[12:0] !== 0)
+      fail($sformatf("QSTAT[%0d] reads %h after a core reset during its clears, expected the queue disabled", q, value));
+    reg_read(qcfg_address(q), value);
+
+    // enabled again, INIT waits for core 3 once more
+    host.hold_snpresp[3] = 1;
+    enable_queue(q, base, lines, 0);
+    wait_held_snoop(3, base);
+    for (int i = 0; i < 4; i++) begin
+      core_cycles(60);
+      reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
+      if (value[12:11] !== 2'b11)
+        fail($sformatf("QSTAT[%0d] reads %h while core 3 holds the SnpResps of its clears", q, value));
+    end
+    host.release_core(3, 1);
+    wait_init(q);
+
+    // a second queue initializes after it, and posts land
+    enable_queue(q + 1, base + lines, 4);
+    for (int i = 0; i < 6; i++)
+      post_one(q % 4, q);
+    wait_posts();
+    wait_line(4, base + 1);
+    drain();
+  endtask
+
+  // C0: a post, a read and an AHB access that wait through a core reset
+  task automatic stale_first_cycle_accesses();
+    int q = 20;
+    int tries = 0;
+    bit [31:0] value;
+    bit error;
+    host_request request;
+    enable_queue(q, 300, 1);
+    core_reset_at = cycle + 4;
+    while (core_rst_n === 1'b1)
+      @(negedge core_clk);
+    forget_queues();
+    post_one(q % 4, q);
+    while (core_rst_n !== 1'b1)
+      @(negedge core_clk);
+    post_taken_cycle[q % 4] = -1;
+    request = host.read(11, 301, REQ_READ_ONCE, 0, 0);
+
+    // bridge reads end with ERROR until the sweep ends, and the first OKAY
+    // shows the queue disabled
+    do begin
+      ahb_access(0, qcfg_address(q), 0, value, error);
+      tries++;
+    end while (error && tries < 600);
+    if (error)
+      fail("no QCFG read after the core reset ends with OKAY");
+    else if (value !== 0)
+      fail($sformatf("the first QCFG[%0d] read after the core reset gives %h", q, value));
+    check_first_request(request, "the read of line 301 after the core reset");
+    wait_posts();
+    $display("post taken in cycle %0d, first RXREQ credit in cycle %0d", post_taken_cycle[q % 4], host.first_request_credit);
+    if (post_taken_cycle[q % 4] < 0 || post_taken_cycle[q % 4] > host.first_request_credit + 1)
+      fail($sformatf("a post offered through the core reset was taken in cycle %0d, the first credit came in cycle %0d",
+                     post_taken_cycle[q % 4], host.first_request_credit));
+    wait_answered(request, "the read of line 301 after the core reset", 2000);
+    wait_core_ready();
+    check_drops();
+    reg_write(REG_WINBASE, 32'h0000_0D0E);
+
+    // a post to the queue enabled again waits for INIT and then lands
+    enable_queue(q, 300, 1, 0);
+    post_one(q % 4, q);
+    wait_init(q);
+    wait_posts();
+    wait_line(12, 300);
+    drain();
+  endtask
+
+  // C0: two reads of one stale line share its recovery entry
+  task automatic stale_two_reads_one_line();
+    int g = 303;
+    int snoops = host.snoops_to_line[g];
+    host_request requests[$];
+    host.hold_snpresp[5] = 1;
+    requests.push_back(host.read(20, g, REQ_READ_SHARED, 1, 0));
+    requests.push_back(host.read(21, g, REQ_READ_ONCE, 0, 1));
+    wait_snoops(g, snoops + CORES, 600);
+    core_cycles(100);
+    foreach (requests[i])
+      if (requests[i] == null || requests[i].answered)
+        fail($sformatf("read %0d of stale line %0d answered while core 5 holds its SnpResp", i, g));
+    host.release_core(5, 1);
+    wait_answers(requests, $sformatf("the two reads of stale line %0d", g));
+    drain();
+    if (host.snoops_to_line[g] - snoops != CORES)
+      fail($sformatf("two reads of stale line %0d sent %0d snoops, expected %0d", g, host.snoops_to_line[g] - snoops, CORES));
+  endtask
+
+  // C0: a second stale line of the bank, and a read behind it, wait for the
+  // bank's one recovery entry
+  task automatic stale_two_lines_one_bank();
+    int first = 302;
+    int second = 306;
+    int clean = 310;
+    int snoops_first = host.snoops_to_line[first];
+    int snoops_second = host.snoops_to_line[second];
+    host_request requests[$];
+    enable_queue(21, clean, 1);
+    host.hold_snpresp[5] = 1;
+    requests.push_back(host.read(22, first, REQ_READ_SHARED, 1, 0));
+    requests.push_back(host.read(23, second, REQ_READ_SHARED, 0, 1));
+    requests.push_back(host.read(24, clean, REQ_READ_ONCE, 0, 2));
+    wait_snoops(first, snoops_first + CORES, 600);
+    core_cycles(150);
+    if (host.snoops_to_line[second] != snoops_second)
+      fail($sformatf("stale line %0d was snooped while bank 2 holds its recovery entry for line %0d", second, first));
+    foreach (requests[i])
+      if (requests[i] == null || requests[i].answered)
+        fail($sformatf("read %0d of bank 2 answered while core 5 holds the SnpResp of the recovery entry", i));
+    host.release_core(5, 1);
+    wait_answers(requests, "reads of two stale lines of bank 2");
+    drain();
+    if (host.first_snoop_cycle[second] <= host.recovered_cycle[first])
+      fail($sformatf("the first snoop of line %0d came in cycle %0d, before line %0d recovered in cycle %0d",
+                     second, host.first_snoop_cycle[second], first, host.recovered_cycle[first]));
+    if (host.snoops_to_line[first] - snoops_first != CORES || host.snoops_to_line[second] - snoops_second != CORES)
+      fail($sformatf("reads of stale lines %0d and %0d sent %0d and %0d snoops, expected %0d each", first, second,
+                     host.snoops_to_line[first] - snoops_first, host.snoops_to_line[second] - snoops_second, CORES));
+  endtask
+
+  // C0: a read of a stale line parks on the entry of the line's clear
+  task automatic stale_read_during_clear();
+    int q = 22;
+    int g = 314;
+    int snoops = host.snoops_to_line[g];
+    host_request request;
+    host.hold_snpresp[5] = 1;
+    enable_queue(q, g, 1, 0);
+    wait_held_snoop(5, g);
+    request = host.read(25, g, REQ_READ_SHARED, 1, 0);
+    core_cycles(100);
+    if (request == null || request.answered)
+      fail($sformatf("read of line %0d answered while its clear waits for core 5", g));
+    host.release_core(5, 1);
+    wait_init(q);
+    wait_answered(request, $sformatf("the read of line %0d during its clear", g), 2000);
+    if (request != null && request.answered && request.version_high != reference.last_version(g))
+      fail($sformatf("the read of line %0d during its clear returns version %0d, expected the cleared line", g, request.version_high));
+    drain();
+    if (host.snoops_to_line[g] - snoops != CORES)
+      fail($sformatf("the clear and the read of stale line %0d sent %0d snoops, expected %0d", g, host.snoops_to_line[g] - snoops, CORES));
+  endtask
+
+  // stale lines of the C0 stepping
+  task automatic stale_cases();
+    reg_write(REG_WINBASE, 32'h0000_0D0E);
+    stale_reset_during_clears();
+    $display("stale: reset during clears checked by cycle %0d", cycle);
+    stale_first_cycle_accesses();
+    $display("stale: accesses in the first cycles checked by cycle %0d", cycle);
+    stale_two_reads_one_line();
+    $display("stale: two reads of one line checked by cycle %0d", cycle);
+    stale_two_lines_one_bank();
+    $display("stale: two lines of one bank checked by cycle %0d", cycle);
+    stale_read_during_clear();
+    $display("stale: read during a clear checked by cycle %0d", cycle);
+    drain();
+    final_reads();
+    check_drops();
+    check_credits_full();
+  endtask
+
+  // Case d fails at release 1.0 by design, so only this run and the C0
+  // stepping's reset_core run it. The bench is held to twelve runs.
+  task automatic test_reset_stale();
+    start();
+    reset_stale_cases();
+    if (reference.stepping_c0)
+      stale_cases();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "smoke": test_smoke();
@@ -2470,6 +2824,7 @@ module visalia_tb;
       "cases": test_cases();
       "tables": test_tables();
       "posts": test_posts();
+      "reset_stale": test_reset_stale();
       default: fail($sformatf("no run named %s", name));
     endcase
   endtask
@@ -2481,12 +2836,25 @@ module visalia_tb;
       seed = 1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "smoke";
+    if (!$value$plusargs("stepping=%s", stepping))
+      stepping = "r10";
     void'($urandom(seed));
     reference = new();
+    if (stepping == "c0")
+      reference.stepping_c0 = 1;
+    else if (stepping != "r10")
+      fail($sformatf("no stepping named %s", stepping));
     host = new(reference);
     for (int p = 0; p < 4; p++)
       port[p] = new(p);
     run_test(test_name);
+    $display("RXRSP credit delay at most %0d cycles", host.rsp_delay_max);
+    begin
+      string delays = "";
+      foreach (host.rsp_delay_by_ahead[i])
+        delays = {delays, $sformatf(" %0d", host.rsp_delay_by_ahead[i])};
+      $display("rxrsp credit delay by flits ahead (0 to 8):%s", delays);
+    end
     if (host.errors + bench_errors == 0) begin
       $display("run %s seed %0d: %0d core cycles, %0d posts, %0d answered requests, %0d DAT flits",
                test_name, seed, cycle, posts_taken, host.answered_requests, host.dat_flits);
diff --git a/tb/visalia_tb_pkg.sv b/tb/visalia_tb_pkg.sv
index f09c20f..5086c93 100644
--- a/tb/visalia_tb_pkg.sv
+++ b/tb/visalia_tb_pkg.sv
@@ -126,6 +126,12 @@ package visalia_tb_pkg;
     bit ack_wait[CORES][LINES];
     int line_floor[LINES];
 
+    // cores that have answered a snoop of a stale line since the core reset
+    bit [63:0] stale_answered[LINES];
+    int recovered_cycle[LINES];
+    int snpresp_cycle[CORES][LINES];
+    int first_snoop_cycle[LINES];
+
     // tracker and snoop entries seen at the pins
     bit dbid_live[256];
     int dbid_core[256];
@@ -146,8 +152,17 @@ package visalia_tb_pkg;
     int measure_last;
     int measure_count;
 
+    // RXRSP credits: each grant after the first eight frees the oldest flit
+    int rsp_sent_cycle[$];
+    int rsp_ahead[$];
+    int rsp_initial_grants;
+    int rsp_delay_max;
+    int rsp_delay_by_ahead[9];
+    bit rsp_trace;
+
     function new(visalia_ref reference);
       this.reference = reference;
+      rsp_trace = $test$plusargs("rsp_trace");
       for (int g = 0; g < LINES; g++)
         line_floor[g] = 0;
       core_reset();
@@ -165,6 +180,11 @@ package visalia_tb_pkg;
       for (int c = 0; c < CORES; c++)
         for (int g = 0; g < LINES; g++)
           snoopable[c][g] = 1;
+      for (int g = 0; g < LINES; g++) begin
+        stale_answered[g] = 0;
+        recovered_cycle[g] = -1;
+        first_snoop_cycle[g] = -1;
+      end
     endfunction
 
     // The link controller's side of the five channels restarts with the core
@@ -179,6 +199,9 @@ package visalia_tb_pkg;
       link_up = 0;
       request_credit_seen = 0;
       first_request_flit = -1;
+      rsp_sent_cycle.delete();
+      rsp_ahead.delete();
+      rsp_initial_grants = 0;
       outstanding = 0;
       for (int c = 0; c < CORES; c++) begin
         for (int t = 0; t < 256; t++)
@@ -366,6 +389,22 @@ package visalia_tb_pkg;
         request_credit_seen = 1;
       end
       link_up = 1;
+      if (channel == CHANNEL_ACK) begin
+        if (rsp_initial_grants < 8) begin
+          rsp_initial_grants++;
+        end else if (rsp_sent_cycle.size() == 0) begin
+          fail("RXRSP lcrdv with no response flit to free");
+        end else begin
+          int delay = cycle - rsp_sent_cycle.pop_front();
+          int ahead = rsp_ahead.pop_front();
+          if (rsp_trace)
+            $display("RXRSP credit in cycle %0d, %0d cycles after its flit, %0d flits ahead", cycle, delay, ahead);
+          if (delay > rsp_delay_max)
+            rsp_delay_max = delay;
+          if (delay > rsp_delay_by_ahead[ahead])
+            rsp_delay_by_ahead[ahead] = delay;
+        end
+      end
       if (rx_credit[channel] > 8)
         fail($sformatf("%s lcrdv beyond 8 credits", channel == CHANNEL_REQ ? "RXREQ" : "RXRSP"));
     endfunction
@@ -425,7 +464,7 @@ package visalia_tb_pkg;
         fail($sformatf("TXSNP TxnID %h has bit 5 set", id));
       if (address[5:3] != 0)
         fail($sformatf("TXSNP address %h is not line aligned", address));
-      if (!reference.in_window(address))
+      if (!reference.snoop_in_window(address))
         fail($sformatf("TXSNP address %h is outside the window %h", address, reference.winbase));
       if (int'(id[7:6]) != bank_of(g))
         fail($sformatf("TXSNP TxnID %h names bank %0d for line %0d", id, id[7:6], g));
@@ -441,6 +480,8 @@ package visalia_tb_pkg;
       entry_snooped[key][core] = 1;
       snoopable[core][g] = line_request[core][g] != null && line_request[core][g].sharing && line_request[core][g].sent;
       snoops_to_line[g]++;
+      if (first_snoop_cycle[g] < 0)
+        first_snoop_cycle[g] = cycle;
       schedule(CHANNEL_SNP, core, g, id, null);
     endfunction
 
@@ -534,6 +575,9 @@ package visalia_tb_pkg;
       if (flit[22:20] != (request.sharing ? 3'b001 : 3'b000))
         fail($sformatf("TXDAT Resp %b for opcode %h", flit[22:20], request.opcode));
       check_dbid("TXDAT", request, flit[30:23], 0);
+      if (reference.read_recovers(g))
+        fail($sformatf("TXDAT line %0d to core %0d while it is stale: %0d of 64 cores have answered its SnpMakeInvalid since the core reset",
+                       g, request.core, $countones(stale_answered[g])));
       dat_flits++;
       dat_flits_bank[bank_of(g)]++;
       if (measure_bank == bank_of(g)) begin
@@ -607,6 +651,14 @@ package visalia_tb_pkg;
             hold_mask[flit.g][flit.core] = 0;
           end
           snpresp_pending[flit.core][flit.g]--;
+          snpresp_cycle[flit.core][flit.g] = cycle;
+          if (reference.stale[flit.g]) begin
+            stale_answered[flit.g][flit.core] = 1;
+            if (&stale_answered[flit.g]) begin
+              reference.line_recovered(flit.g);
+              recovered_cycle[flit.g] = cycle;
+            end
+          end
           request = line_request[flit.core][flit.g];
           if (request != null && request.sent && !request.answered)
             request.snooped_outstanding = 1;
@@ -704,6 +756,8 @@ package visalia_tb_pkg;
             outbound_flit flit = response_queue[i];
             response_queue.delete(i);
             rx_credit[CHANNEL_ACK]--;
+            rsp_ahead.push_back(rsp_sent_cycle.size() > 8 ? 8 : rsp_sent_cycle.size());
+            rsp_sent_cycle.push_back(cycle);
             bits = flit.bits;
             response_sent(flit);
             return 1;
