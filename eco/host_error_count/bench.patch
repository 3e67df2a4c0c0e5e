diff -ruN a/model/rre_model.py b/model/rre_model.py
--- a/model/rre_model.py
+++ b/model/rre_model.py
@@ -206,6 +206,8 @@
         self.credit_limit = CREDIT_LIMIT_RESET
         self.credits = CREDIT_LIMIT_RESET
         self.discarded = 0
+        self.host_errors = 0
+        self.errors_counted = 0
         self.pending = deque()
         self.started = []
         self.readbacks = []
@@ -246,6 +248,27 @@
                 self.issued.append(Fetch(qp, len(self.issued), piece[0],
                                          piece[1], (entry.psn + index) & MASK24))
 
+    # R channel
+
+    def host_beat(self, response):
+        # count an accepted beat answered with SLVERR or DECERR
+        if response in (2, 3):
+            self.host_errors = min(self.host_errors + 1, 255)
+
+    def count_fetched_errors(self):
+        # take every errored beat of the fetches issued so far, all of which
+        # have come back once the engine is idle
+        for fetch in self.issued[self.errors_counted:]:
+            for beat in sorted(self.memory.error_beats):
+                if fetch.araddr <= beat < fetch.end:
+                    self.host_beat(2)
+        self.errors_counted = len(self.issued)
+
+    def reset(self):
+        # rst_n clears the count, a memory test does not
+        self.__init__(self.memory.seed, self.memory.error_beats,
+                      self.tag_count)
+
     def write(self, qp, register, value):
         self.request_count += 1
         value &= MASK64
@@ -286,7 +309,7 @@
         in_use = min(in_use, self.tag_count)
         idle = 0 if self.pending else 1
         return ((self.tag_count & 0xFF) | in_use << 8 | idle << 16
-                | self.discarded << 24)
+                | self.discarded << 24 | self.host_errors << 32)
 
     # drain
 
@@ -449,6 +472,7 @@
     for tag, args in case.records:
         if tag == "W":
             engine.drain()
+            engine.count_fetched_errors()
         elif tag == "C":
             engine.write(*args)
         elif tag == "Q":
diff -ruN a/tb/rre_tb.sv b/tb/rre_tb.sv
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -183,6 +183,8 @@
     bit idle_known;
     bit discard_known;
     int discard_count;
+    longint unsigned taken_cycle;
+    bit cut_exact;
   } readback_t;
 
   typedef struct {
@@ -294,6 +296,13 @@
   int hold_cycles = 0;
   int longest_hold = 0;
 
+  // host error beats as the status register counts them
+  longint unsigned error_beat_cycles[$];
+  longint unsigned error_beats_held = 0;
+  bit exact_cut_wanted = 1'b0;
+  longint unsigned last_request_cycle = 0;
+  longint unsigned last_status_taken = 0;
+
   // case file expectations
   bit case_active = 1'b0;
   case_packet_t case_packets[$];
@@ -469,6 +478,8 @@
     entry.idle_known = 1'b0;
     entry.discard_known = discard_known;
     entry.discard_count = discard_count;
+    entry.taken_cycle = cycle_now;
+    entry.cut_exact = 1'b0;
     case (entry.register_number)
       8'h00: begin
         entry.check = READBACK_CONTEXT;
@@ -496,6 +507,9 @@
         entry.idle_known = expected_packet_total == 0 && host_outstanding == 0 && owed_fetch_total == 0
                            && expected_readbacks.size() == 0 && request_queue.size() == 0
                            && cycle_now > last_response_cycle + 40 && cycle_now > host_last_activity + 40;
+        entry.cut_exact = exact_cut_wanted && expected_readbacks.size() == 0 && owed_fetch_total == 0
+                          && cycle_now > last_request_cycle + 40;
+        last_status_taken = cycle_now;
       end
       default: begin
         entry.check = READBACK_EXACT;
@@ -517,6 +531,7 @@
       REQUEST_QUERY: accept_query(request.data);
       default: ;
     endcase
+    last_request_cycle = cycle_now;
   endfunction
 
   // response checker
@@ -781,10 +796,22 @@
                              packet_error));
   endfunction
 
+  // errored beats accepted up to the end of a cycle, as the register saturates
+  function automatic int errors_counted_by(longint unsigned cycle);
+    int count;
+    count = 0;
+    foreach (error_beat_cycles[i])
+      if (error_beat_cycles[i] <= cycle)
+        count++;
+    return min_of(count, 255);
+  endfunction
+
   function automatic void check_readback_beat();
     logic [63:0] value;
     logic [23:0] msn_step;
     bit msn_fits;
+    int fewest;
+    int most;
     value = rsp_data[63:0];
     last_readback_value = value;
     readback_count++;
@@ -818,8 +845,17 @@
         if (packet_readback.discard_known && int'(value[31:24]) != packet_readback.discard_count)
           report_error($sformatf("status discard count %0d, expected %0d", value[31:24],
                                  packet_readback.discard_count));
-        if (value[23:17] != '0 || value[63:32] != '0)
+        if (value[23:17] != '0 || value[63:40] != '0)
           report_error($sformatf("status reserved bits set: %h", value));
+
+        // Every errored beat taken by cycle r + 2 is counted and none from the
+        // cycle of this beat on, or exactly those by r + 2 behind an idle intake.
+        fewest = errors_counted_by(packet_readback.taken_cycle + 2);
+        most = packet_readback.cut_exact ? fewest : errors_counted_by(cycle_now - 1);
+        if (int'(value[39:32]) < fewest || int'(value[39:32]) > most)
+          report_error($sformatf("status host error count %0d, expected %0d to %0d (read taken in cycle %0d%s)",
+                                 value[39:32], fewest, most, packet_readback.taken_cycle,
+                                 packet_readback.cut_exact ? ", idle intake" : ""));
       end
       default: begin
         if (value != packet_readback.value)
@@ -945,6 +981,7 @@
       outstanding_qp.delete();
       started_ordinal.delete();
       expected_readbacks.delete();
+      error_beat_cycles.delete();
       in_packet = 1'b0;
       case_current_valid = 1'b0;
       clear_fetches();
@@ -983,6 +1020,14 @@
         end
       end
 
+      // errored R beats, taken and held back
+      if (axi_rvalid && axi_rresp[1]) begin
+        if (axi_rready)
+          error_beat_cycles.push_back(cycle_now);
+        else
+          error_beats_held++;
+      end
+
       // R channel marks
       if (axi_rvalid && axi_rready) begin
         r_beats++;
@@ -2320,6 +2365,7 @@
     end
     wait_quiet(60000, "random errors");
     error_beats.delete();
+    error_count_checks();
   endtask
 
   task automatic run_one_bank();
@@ -3251,6 +3297,302 @@
     clear_fetch_timing();
   endtask
 
+  // host error count in the status register
+
+  int errors_planted = 0;
+
+  task automatic read_error_count(output int count);
+    logic [63:0] value;
+    read_register(0, 8'h02, value);
+    count = int'(value[39:32]);
+  endtask
+
+  // compare the count of a quiet engine
+  task automatic expect_error_count(int expected, string what);
+    int count;
+    wait_quiet(20000, what);
+    read_error_count(count);
+    note($sformatf("%s: host error count %0d", what, count));
+    if (count != expected)
+      report_error($sformatf("%s: host error count %0d, expected %0d", what, count, expected));
+  endtask
+
+  // give consecutive beats one response, or SLVERR and DECERR in turn
+  function automatic void mark_beats(logic [63:0] address, int beats, logic [1:0] response);
+    for (int i = 0; i < beats; i++)
+      error_beats[(address >> 5) + longint'(i)] = response == 2'b00 ? (i % 2 == 0 ? 2'b10 : 2'b11) : response;
+  endfunction
+
+  task automatic error_count_setup();
+    for (int q = 9; q < 14; q++) begin
+      next_psn[q] = 24'(q * 24'h1000);
+      configure_qp(q, 1'b1, 1, 24'h0);
+    end
+    wait_quiet(2000, "error count setup");
+  endtask
+
+  task automatic error_kinds();
+    logic [63:0] base;
+    base = 64'h00C0_0000;
+    note("three SLVERR beats among OKAY beats");
+    error_beats[(base >> 5) + 1] = 2'b10;
+    error_beats[(base >> 5) + 4] = 2'b10;
+    error_beats[(base >> 5) + 7] = 2'b10;
+    issue_read(9, base, 32'd256);
+    errors_planted += 3;
+    expect_error_count(errors_planted, "three SLVERR beats");
+
+    note("two DECERR beats among EXOKAY beats");
+    base = 64'h00C0_1000;
+    mark_beats(base, 8, 2'b01);
+    error_beats[(base >> 5) + 2] = 2'b11;
+    error_beats[(base >> 5) + 6] = 2'b11;
+    issue_read(9, base, 32'd256);
+    errors_planted += 2;
+    expect_error_count(errors_planted, "two DECERR beats");
+
+    note("OKAY and EXOKAY beats only");
+    base = 64'h00C0_2000;
+    mark_beats(base, 8, 2'b01);
+    issue_read(9, base, 32'd256);
+    issue_read(10, base + 64'h100, 32'd256);
+    expect_error_count(errors_planted, "clean beats");
+
+    // A packet boundary inside a beat fetches that beat once for each packet.
+    note("DECERR beat fetched once for each of two packets");
+    base = 64'h00C0_3000;
+    error_beats[(base + 64'h100) >> 5] = 2'b11;
+    issue_read(9, base + 64'h10, 32'd512);
+    errors_planted += 2;
+    expect_error_count(errors_planted, "DECERR beat shared by two packets");
+  endtask
+
+  // Errored single-beat fetches into bank 0 arrive while resident packets
+  // drain from it. The bank back-off keeps axi_rready high, so a beat held
+  // back by it is only counted if it ever happens.
+  task automatic errors_into_busy_bank();
+    logic [63:0] address;
+    longint unsigned held;
+    note("32 errored single-beat READs into bank 0 while 48 resident ones drain from it");
+    held = error_beats_held;
+    wait_credits_home();
+    send_write(0, 8'h01, 64'd0);
+    for (int i = 0; i < 48; i++)
+      issue_read(10 + i % 4, 64'h00D0_0000 + 64'(i) * 64'h100, 32'd32);
+    wait_fetched(0, 5000, "resident single-beat READs");
+    while (host_outstanding != 0)
+      @(posedge clk);
+    host_hold = 1'b1;
+    for (int i = 0; i < 32; i++) begin
+      address = 64'h00D8_0000 + 64'(i) * 64'h100;
+      mark_beats(address, 1, i % 2 == 0 ? 2'b10 : 2'b11);
+      issue_read(10 + i % 4, address, 32'd32);
+    end
+    errors_planted += 32;
+    wait_fetched(32, 5000, "errored single-beat READs");
+    send_write(0, 8'h01, 64'd64);
+    wait_taken(2000, "credit limit 64");
+    host_hold = 1'b0;
+    expect_error_count(errors_planted, "errored beats into a draining bank");
+    note($sformatf("axi_rready held back an errored beat in %0d cycles", error_beats_held - held));
+  endtask
+
+  function automatic string after_read(int offset);
+    if (offset == 0)
+      return "r";
+    return $sformatf("r %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Ask for the status with an idle intake while four errored beats arrive,
+  // the first one offset cycles after the read is taken.
+  task automatic status_cut(int offset);
+    logic [63:0] base;
+    int earlier;
+    int expected;
+    int first;
+    int count;
+    longint unsigned readbacks;
+    longint unsigned start;
+    longint unsigned taken;
+    base = 64'h00E0_0000 + 64'(offset + 8) * 64'h1000;
+    mark_beats(base, 4, 2'b00);
+    hold_fetch(base, 8, 1'b1);
+    issue_read(9, base, 32'd256);
+    wait_fetched(1, 2000, "READ under the status read");
+    wait_cycles(60);
+    earlier = errors_counted_by(cycle_now);
+    first = error_beat_cycles.size();
+    readbacks = readback_count;
+    exact_cut_wanted = 1'b1;
+
+    // The query is taken two rising edges after the falling edge that queues
+    // it, and a beat released on a falling edge is taken two rising edges later.
+    for (int step = min_of(0, offset); step <= max_of(0, offset); step++) begin
+      @(negedge clk);
+      if (step == 0)
+        send_query(0, 8'h02);
+      if (step == offset)
+        hold_fetch(base, 8, 1'b0);
+    end
+    start = cycle_now;
+    while (readback_count == readbacks) begin
+      @(posedge clk);
+      if (cycle_now > start + 2000)
+        stop_failed("no status read-back behind the errored beats");
+    end
+    exact_cut_wanted = 1'b0;
+    count = int'(last_readback_value[39:32]);
+    taken = last_status_taken;
+    wait_quiet(3000, "READ under the status read");
+
+    // check that the beats came where they were aimed
+    if (error_beat_cycles.size() != first + 4) begin
+      report_error($sformatf("status cut: %0d errored beats came, expected 4", error_beat_cycles.size() - first));
+      return;
+    end
+    for (int i = 0; i < 4; i++)
+      if (error_beat_cycles[first + i] != taken + longint'(offset + i))
+        report_error($sformatf("status cut: errored beat %0d taken in cycle %s, aimed at %s", i,
+                               after_read(int'(longint'(error_beat_cycles[first + i]) - longint'(taken))),
+                               after_read(offset + i)));
+    expected = earlier;
+    for (int i = 0; i < 4; i++)
+      if (offset + i <= 2)
+        expected++;
+    note($sformatf("errored beats in cycles %s to %s of a status read taken in cycle r: count %0d, expected %0d",
+                   after_read(offset), after_read(offset + 3), count, expected));
+    if (count != expected)
+      report_error($sformatf("status read with errored beats from cycle %s: count %0d, expected %0d",
+                             after_read(offset), count, expected));
+    errors_planted += 4;
+  endtask
+
+  task automatic error_count_writes();
+    note("configuration writes, the status register's own included");
+    send_write(0, 8'h02, 64'hFFFF_FFFF_FFFF_FFFF);
+    send_query(0, 8'h02);
+    expect_error_count(errors_planted, "after ones written to the status register");
+    send_write(0, 8'h02, 64'h0);
+    expect_error_count(errors_planted, "after zeros written to the status register");
+    send_write(0, 8'h01, 64'd64);
+    configure_qp(9, 1'b1, 1, 24'h0);
+    send_write(0, 8'h40, 64'hFFFF_FFFF_FFFF_FFFF);
+    expect_error_count(errors_planted, "after other writes");
+  endtask
+
+  task automatic error_count_traffic();
+    logic [63:0] address;
+    note("status read-backs among random READs over errored beats");
+    for (longint beat = 'h7800; beat < 'h8000; beat++)
+      if (chance(3))
+        error_beats[beat] = chance(50) ? 2'b10 : 2'b11;
+    host_latency_min = 5;
+    host_latency_max = 150;
+    host_order = 2;
+    host_arready_percent = 80;
+    host_rvalid_percent = 80;
+    host_exokay_percent = 20;
+    for (int i = 0; i < 45; i++) begin
+      if (i % 3 == 0)
+        send_query(0, 8'h02);
+      address = 64'h000F_0000 + (random_word() & 64'hFFFF);
+      issue_read(9 + i % 5, address, random_length() % 32'd3000);
+      while (request_queue.size() > 4)
+        @(posedge clk);
+    end
+    wait_quiet(60000, "random errored READs");
+    errors_planted = errors_counted_by(cycle_now);
+    expect_error_count(errors_planted, "after random errored READs");
+    host_latency_min = 5;
+    host_latency_max = 20;
+    host_order = 1;
+    host_arready_percent = 100;
+    host_rvalid_percent = 100;
+    host_exokay_percent = 0;
+  endtask
+
+  task automatic error_count_saturation();
+    logic [63:0] base;
+    base = 64'h0100_0000;
+    note($sformatf("320 errored beats from a count of %0d, with status read-backs on the way", errors_planted));
+    configure_qp(9, 1'b1, 5, 24'h0);
+    mark_beats(base, 320, 2'b00);
+    issue_read(9, base, 32'd10240);
+    for (int i = 0; i < 16; i++) begin
+      send_query(0, 8'h02);
+      wait_cycles(30);
+    end
+    expect_error_count(255, "after 320 more errored beats");
+    mark_beats(base + 64'h4000, 64, 2'b00);
+    issue_read(9, base + 64'h4000, 32'd2048);
+    expect_error_count(255, "after 64 more errored beats at 255");
+  endtask
+
+  task automatic error_count_reset();
+    logic [63:0] base;
+    longint unsigned taken;
+    base = 64'h0110_0000;
+    note("rst_n among errored beats");
+    mark_beats(base, 256, 2'b00);
+    host_latency_min = 5;
+    host_latency_max = 60;
+    host_order = 2;
+    for (int i = 0; i < 8; i++)
+      issue_read(9 + i % 4, base + 64'(i) * 64'h400, 32'd1024);
+    taken = error_beat_cycles.size();
+    while (error_beat_cycles.size() < taken + 40)
+      @(posedge clk);
+    fork
+      pulse_rst_n(16);
+    join_none
+    @(negedge rst_n);
+    wait_cycles(2);
+
+    // requests taken as soon as req_ready rises, with errored beats right behind
+    host_latency_min = 1;
+    host_latency_max = 1;
+    next_psn[9] = 24'h0;
+    configure_qp(9, 1'b1, 1, 24'h0);
+    send_query(0, 8'h02);
+    mark_beats(64'h0120_0000, 2, 2'b00);
+    issue_read(9, 64'h0120_0000, 32'd64);
+    send_query(0, 8'h02);
+    wait (rst_n);
+    errors_planted = 2;
+    expect_error_count(errors_planted, "two errored beats after rst_n");
+    host_latency_min = 5;
+    host_latency_max = 20;
+    host_order = 1;
+  endtask
+
+  task automatic error_count_checks();
+    host_latency_min = 5;
+    host_latency_max = 20;
+    host_order = 1;
+    host_arready_percent = 100;
+    host_rvalid_percent = 100;
+    host_exokay_percent = 0;
+    clear_fetch_timing();
+    error_beats.delete();
+    error_count_setup();
+    errors_planted = errors_counted_by(cycle_now);
+    error_kinds();
+    errors_into_busy_bank();
+    for (int offset = -2; offset <= 4; offset++)
+      status_cut(offset);
+    error_count_writes();
+
+    // a memory test keeps the count
+    faulted_test("no fault, host errors counted", 12'b0000_0000_0001);
+    expect_error_count(errors_planted, "after a memory test");
+    error_count_setup();
+
+    error_count_traffic();
+    error_count_saturation();
+    error_count_reset();
+    error_beats.delete();
+  endtask
+
   // credits per port beat at small limits
   task automatic small_credit_limits();
     int limits[3];
@@ -3503,7 +3845,8 @@
     for (int i = 0; i <= list.len(); i++) begin
       if (i == list.len() || list[i] == ",") begin
         if (name.len() > 0) begin
-          run_case_file({"tests/cases/", name}, found);
+          // the release 1.6 copy reads its own case files
+          run_case_file({"build/eco/host_error_count/copy/tests/cases/", name}, found);
           if (found)
             count++;
         end
@@ -3513,7 +3856,7 @@
       end
     end
     if (count == 0)
-      stop_failed("no case file found in tests/cases (give them as +cases=NAME.txt,...)");
+      stop_failed("no case file found in build/eco/host_error_count/copy/tests/cases (give them as +cases=NAME.txt,...)");
     note($sformatf("%0d case files replayed", count));
   endtask
 
diff -ruN a/tests/cases/status_idle.txt b/tests/cases/status_idle.txt
--- a/tests/cases/status_idle.txt
+++ b/tests/cases/status_idle.txt
@@ -114,8 +114,8 @@
 P 4 000000 000002 000000 8 0
 V 0000000000010060
 P 4 000000 000002 000000 8 0
-V 0000000002010060
+V 0000000102010060
 P 4 000000 000002 000000 8 0
-V 0000000003010060
+V 0000000103010060
 P 4 000000 000002 000000 8 0
-V 0000000003010060
+V 0000000103010060
