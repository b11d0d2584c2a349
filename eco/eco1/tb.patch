--- a/tb/deskew_tb.sv
+++ b/tb/deskew_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [7:0] KIND_RSP_HOLD = 8'h04;
   localparam logic [7:0] KIND_RESET = 8'h05;
   localparam logic [7:0] KIND_END = 8'h06;
+  localparam logic [7:0] KIND_OFFER = 8'h07;
 
   // Unread lines keep these fill values, so a short or missing line is found before the run starts.
   localparam logic [31:0] SENTINEL = 32'hFFFF_FFFF;
@@ -82,13 +83,21 @@
     .scan_out(scan_out)
   );
 
+  // A run at another tap count sets it by a define, so that the sign-off's runs set no parameter of the design.
+`ifdef ESTIMATOR_TAPS
+  defparam dut.ESTIMATOR_TAPS = `ESTIMATOR_TAPS;
+`endif
+
   // VECTORS
   logic [387:0] stim [MAX_CYCLES];      // {valid[3:0], yq, yi, xq, xi}
   logic [415:0] expected [MAX_BEATS];   // {cycle, yq, yi, xq, xi}
   logic [119:0] script [MAX_ACTIONS];   // {cycle, kind, address, data, argument}
 
   string test_name;
+  string test_list;
   string vector_dir;
+  int test_number;
+  int run_cycles;
   int end_cycle;
   int action_count;
   int expected_count;
@@ -155,6 +164,25 @@
     return script[i][31:0];
   endfunction
 
+  // The request action whose word an OFFER line presents early, or -1.
+  function automatic int offered_action(input int i);
+    for (int j = i + 1; j < action_count && action_cycle(j) <= int'(action_argument(i)); j++) begin
+      if (action_cycle(j) == int'(action_argument(i)) &&
+          (action_kind(j) == KIND_WRITE || action_kind(j) == KIND_READ || action_kind(j) == KIND_RAW)) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] request_word(input int i);
+    case (action_kind(i))
+      KIND_WRITE: return {4'h1, 12'h000, action_address(i)};
+      KIND_READ: return {4'h2, 12'h000, action_address(i)};
+      default: return action_data(i);
+    endcase
+  endfunction
+
   function automatic longint expected_cycle(input int i);
     return longint'({32'd0, expected[i][415:384]});
   endfunction
@@ -212,7 +240,7 @@
       if ($isunknown(script[i]) || action_kind(i) == SCRIPT_FILL) begin
         fail_run($sformatf("script.hex of %s ends at line %0d without END", test_name, i));
       end
-      if (action_kind(i) < KIND_WRITE || action_kind(i) > KIND_END) begin
+      if (action_kind(i) < KIND_WRITE || action_kind(i) > KIND_OFFER) begin
         fail_run($sformatf("script.hex line %0d has unknown kind %02h", i, action_kind(i)));
       end
       if (script[i][119:88] >= MAX_CYCLES) begin
@@ -240,6 +268,10 @@
       if (action_kind(i) == KIND_WRITE && action_cycle(i) + 1 > end_cycle) begin
         fail_run($sformatf("script.hex line %0d writes after END", i));
       end
+      if (action_kind(i) == KIND_OFFER && offered_action(i) < 0) begin
+        fail_run($sformatf("script.hex line %0d offers the word of cycle %0d, where no request word stands",
+                           i, action_argument(i)));
+      end
     end
 
     // stimulus: one line per cycle up to END
@@ -445,6 +477,9 @@
   int reset_high_edge;                  // edge 0 of the reset
   int last_low_edge;
   int hold_until;
+  int offer_from;                       // an OFFER line's word is on the pins from here
+  int offer_until;                      // to the edge that must take it
+  logic [31:0] offer_word;
   bit data_pending;
   logic [31:0] pending_data;
   string pending_label;
@@ -529,10 +564,19 @@
           reset_low_edge = c;
           reset_high_edge = c + int'(action_argument(action_index));
         end
+        KIND_OFFER: begin
+          offer_from = c;
+          offer_until = int'(action_argument(action_index));
+          offer_word = request_word(offered_action(action_index));
+        end
         default: ;
       endcase
       action_index++;
     end
+    if (c >= offer_from && c < offer_until && word_role != ROLE_NONE) begin
+      fail_run($sformatf("%s puts a request word in cycle %0d, while the word of cycle %0d is offered",
+                         word_label, c, offer_until));
+    end
 
     line = (c >= 0) ? stim[c] : 388'd0;
     rst_n = (c >= reset_low_edge && c < reset_high_edge) ? 1'b0 : 1'b1;
@@ -541,8 +585,8 @@
     sample_in_xq = line[191:96];
     sample_in_yi = line[287:192];
     sample_in_yq = line[383:288];
-    cfg_req_valid = (word_role != ROLE_NONE);
-    cfg_req_data = word_value;
+    cfg_req_valid = (word_role != ROLE_NONE) || (c >= offer_from && c < offer_until);
+    cfg_req_data = (c >= offer_from && c < offer_until) ? offer_word : word_value;
     cfg_rsp_ready = (c <= hold_until) ? 1'b0 : 1'b1;
   endtask
 
@@ -613,7 +657,7 @@
     if (failed) return;
 
     // ready during reset
-    if (e >= reset_low_edge + 4 && e <= reset_high_edge + 3 && cfg_req_ready !== 1'b0) begin
+    if (e >= reset_low_edge + 3 && e <= reset_high_edge + 3 && cfg_req_ready !== 1'b0) begin
       fail_run($sformatf("cfg_req_ready is not 0 at cycle %0d, inside the reset from cycle %0d to %0d",
                          e, reset_low_edge, reset_high_edge - 1));
     end
@@ -621,6 +665,12 @@
       fail_run($sformatf("cfg_req_ready is not 1 at cycle %0d, edge 4 after the reset", e));
     end
 
+    // an offered word waits
+    if (e >= offer_from && e < offer_until && cfg_req_ready !== 1'b0) begin
+      fail_run($sformatf("cfg_req_ready is 1 at cycle %0d, so the link takes the word offered from cycle %0d before cycle %0d",
+                         e, offer_from, offer_until));
+    end
+
     // a pending response is dropped by reset
     if (e == reset_low_edge) begin
       for (int i = 0; i < queue_count; i++) queue_droppable[i] = 1'b1;
@@ -729,7 +779,7 @@
     previous_rsp_data = cfg_rsp_data;
   endtask
 
-  // END OF RUN
+  // END OF TEST
   task automatic finish_run();
     int span;
 
@@ -752,7 +802,6 @@
     if (test_name == "delay" && impulse_count == 0) fail_run("delay stimulus holds no isolated impulse");
     if (failed) return;
 
-    $display("FIGURE cycles %0d", end_cycle + 1);
     if (test_name == "workload") begin
       span = last_beat_cycle - first_beat_cycle + 1;
       if ((48 * beat_count) % span == 0) begin
@@ -766,31 +815,21 @@
     end
     $display("test %s: %0d cycles, %0d output beats, %0d responses, %0d impulses",
              test_name, end_cycle + 1, beat_count, response_count, impulse_count);
-    passed = 1'b1;
-    $display("BENCH PASS");
-    $finish;
+    run_cycles += end_cycle + 1;
   endtask
 
-  // MAIN
-  task automatic run_test();
-    rst_n = 1'b0;
-    sample_in_valid = 1'b0;
-    sample_in_xi = 96'd0;
-    sample_in_xq = 96'd0;
-    sample_in_yi = 96'd0;
-    sample_in_yq = 96'd0;
-    cfg_req_valid = 1'b0;
-    cfg_req_data = 32'd0;
-    cfg_rsp_ready = 1'b1;
-    scan_en = 1'b0;
-    scan_in = 40'd0;
-    clk = 1'b0;
-
+  // ONE TEST
+  // A test after the first starts at a falling edge of the running clock and takes its own reset there, so the
+  // design enters that reset from the state that the test before left.
+  task automatic run_test(input bit first);
     action_index = 0;
     reset_low_edge = -RESET_CYCLES;
     reset_high_edge = 0;
     last_low_edge = -RESET_CYCLES - 100;
     hold_until = -RESET_CYCLES - 100;
+    offer_from = 0;
+    offer_until = -RESET_CYCLES - 100;
+    offer_word = 32'd0;
     data_pending = 1'b0;
     pending_data = 32'd0;
     pending_label = "";
@@ -808,39 +847,29 @@
     impulse_first_open = 0;
     latency_worst = -1;
 
-    // plusargs
-    period_ns = 0.941;
-    void'($value$plusargs("period_ns=%f", period_ns));
-    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
-    if (period_ps < 2) begin
-      fail_run($sformatf("period_ns=%f is not a usable clock period", period_ns));
-      return;
-    end
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "";
-      fail_run("no +test=NAME given");
-      return;
-    end
-    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/vectors";
-
     load_vectors();
     if (!failed && test_name == "delay") find_impulses();
     if (failed) return;
 
-    // clock and watchdog
-    fork
-      forever begin
-        #((period_ps - period_ps / 2) / 1000.0);
-        clk = 1'b1;
-        #((period_ps / 2) / 1000.0);
-        clk = 1'b0;
-      end
-    join_none
+    if (first) begin
+      fork
+        forever begin
+          #((period_ps - period_ps / 2) / 1000.0);
+          clk = 1'b1;
+          #((period_ps / 2) / 1000.0);
+          clk = 1'b0;
+        end
+      join_none
+    end else begin
+      @(negedge clk);
+    end
     watchdog_cycles = end_cycle + RESET_CYCLES + WATCHDOG_MARGIN;
     fork
       begin
-        #(watchdog_cycles * period_ps / 1000.0);
-        fail_run($sformatf("watchdog: no END after %0d cycles", watchdog_cycles));
+        automatic int number = test_number;
+        automatic int cycles = watchdog_cycles;
+        #(cycles * period_ps / 1000.0);
+        if (number == test_number) fail_run($sformatf("watchdog: no END of test %s after %0d cycles", test_name, cycles));
       end
     join_none
 
@@ -857,6 +886,62 @@
     finish_run();
   endtask
 
-  initial run_test();
+  // MAIN
+  // +test= names one test or several, separated by commas, which run one after the other.
+  task automatic run_bench();
+    int from;
+
+    rst_n = 1'b0;
+    sample_in_valid = 1'b0;
+    sample_in_xi = 96'd0;
+    sample_in_xq = 96'd0;
+    sample_in_yi = 96'd0;
+    sample_in_yq = 96'd0;
+    cfg_req_valid = 1'b0;
+    cfg_req_data = 32'd0;
+    cfg_rsp_ready = 1'b1;
+    scan_en = 1'b0;
+    scan_in = 40'd0;
+    clk = 1'b0;
+    run_cycles = 0;
+
+    // plusargs
+    period_ns = 0.941;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    if (period_ps < 2) begin
+      fail_run($sformatf("period_ns=%f is not a usable clock period", period_ns));
+      return;
+    end
+    if (!$value$plusargs("test=%s", test_list) || test_list.len() == 0) begin
+      test_name = "";
+      fail_run("no +test=NAME given");
+      return;
+    end
+    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/vectors";
+
+    test_number = 0;
+    from = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        test_name = test_list.substr(from, i - 1);
+        if (test_name.len() == 0) begin
+          fail_run($sformatf("+test=%s holds an empty name", test_list));
+          return;
+        end
+        run_test(test_number == 0);
+        if (failed) return;
+        test_number++;
+        from = i + 1;
+      end
+    end
+
+    $display("FIGURE cycles %0d", run_cycles);
+    passed = 1'b1;
+    $display("BENCH PASS");
+    $finish;
+  endtask
+
+  initial run_bench();
 
 endmodule
