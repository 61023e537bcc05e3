diff -ru a/tb/fpr_scoreboard.sv b/tb/fpr_scoreboard.sv
--- a/tb/fpr_scoreboard.sv	2026-12-28 01:16:46.203170226 +0000
+++ b/tb/fpr_scoreboard.sv	2026-12-28 01:23:14.116540412 +0000
@@ -7,6 +7,8 @@
 (
   input logic clk,
   input logic rst_n,
+  input logic axil_rst_n,
+  input logic test_mode,
   input logic armed,
   input logic afe_valid,
   input logic [47:0] afe_sample,
@@ -32,6 +34,7 @@
 
   localparam int RING = 16;
   localparam int SETTLE_RELEASE = 3;
+  localparam int HISTORY = 64;
 
   // Register mirror kept by the test
   logic [31:0] mirror[CFG_COUNT];
@@ -88,6 +91,26 @@
   int strobe_quiet_gap = 0;
   int gate_off_quiet_gap = 0;
 
+  // STATUS.QUIET_WAIT and STATUS_IRQ.AFE_READY of revision 1.3, by core cycle
+  //
+  // Cycle n is the one that ends at the rising edge where now becomes n. The wait counts the
+  // low cycles of afe_valid from the cycle after the one in which a timeout closes the burst,
+  // or from the first cycle after the reset synchronizer releases, and ends after the first
+  // cycle in which AFE_QUIET of them have passed. AFE_READY is set at the control edge that is
+  // the second or third core edge after the wait ends.
+  bit quiet_wait = 1'b0;
+  int quiet_low = 0;
+  int quiet_copy = 32;
+  bit quiet_timeout = 1'b0;
+  longint quiet_fall = -1;
+  longint ready_edge = -1;
+  longint ready_taken = -1;
+  int quiet_waits = 0;
+  int ready_events = 0;
+  int control_edges = 0;
+  // QUIET_WAIT in each recent cycle, unknown before the first reset
+  logic quiet_seen[HISTORY];
+
   // Announced sample count
   logic [1:0] samples_before = '0;
   bit samples_changed = 1'b0;
@@ -130,7 +153,7 @@
   int frame_abort_count = 0;
   int frame_count = 0;
   int line_number = 0;
-  logic [4:0] status_irq = '0;
+  logic [5:0] status_irq = '0;
 
   // Progress and figures
   int frames_done = 0;
@@ -431,6 +454,7 @@
       timeout_count = saturate_count(timeout_count);
       status_irq[2] = 1'b1;
       quiet_needed = 1'b1;
+      quiet_timeout = 1'b1;
       if (verbose)
         $display("[%0t] scoreboard: burst closed by timeout after %0d beats", $time, burst_beats);
     end
@@ -661,15 +685,76 @@
     end
   endfunction
 
+  // AFE_QUIET of the configuration copy: frozen within a frame, else the registers'
+  function automatic int copy_quiet();
+    int value;
+    if (frame_active && line < lines_per_frame)
+      return frame_config.quiet;
+    value = int'(mirror[CFG_QUIET][7:0]);
+    return value == 0 ? 1 : value;
+  endfunction
+
+  // Hold the quiet wait at its start through a core reset, and lose an event not yet taken
+  function automatic void quiet_reset();
+    quiet_seen[now % HISTORY] = 1'b0;
+    quiet_wait = 1'b1;
+    quiet_low = 0;
+    quiet_timeout = 1'b0;
+    if (ready_edge >= now)
+      ready_edge = -1;
+  endfunction
+
+  // Record QUIET_WAIT in this cycle and count the wait on
+  function automatic void quiet_step();
+    if (since_release < (test_mode === 1'b1 ? 1 : 3)) begin
+      // The synchronizer still holds the core in reset
+      quiet_seen[now % HISTORY] = 1'b0;
+    end else begin
+      quiet_seen[now % HISTORY] = quiet_wait;
+      if (quiet_timeout) begin
+        quiet_wait = 1'b1;
+        quiet_low = 0;
+      end else if (quiet_wait) begin
+        quiet_low = afe_valid === 1'b1 ? 0 : quiet_low + 1;
+        if (quiet_low >= quiet_copy) begin
+          quiet_wait = 1'b0;
+          quiet_fall = now;
+          quiet_waits++;
+          // Control edges come at odd core edges
+          ready_edge = now + (now % 2 == 1 ? 2 : 3);
+        end
+      end
+    end
+    quiet_timeout = 1'b0;
+    quiet_copy = copy_quiet();
+  endfunction
+
+  // Take AFE_READY at its control edge once the control synchronizer has released
+  function automatic void ready_take();
+    if (now % 2 != 1)
+      return;
+    control_edges = axil_rst_n === 1'b1 ? control_edges + 1 : 0;
+    if (now == ready_edge) begin
+      if (control_edges >= (test_mode === 1'b1 ? 1 : 3)) begin
+        status_irq[5] = 1'b1;
+        ready_taken = now;
+        ready_events++;
+      end
+      ready_edge = -1;
+    end
+  endfunction
+
   always @(posedge clk) begin
     now++;
     if (!armed) begin
       // Nothing is judged before the first reset
+      quiet_seen[now % HISTORY] = 1'bx;
     end else if (rst_n !== 1'b1) begin
       if (s_map_tready !== 1'b0 || m_img_tvalid !== 1'b0 || afe_convert !== 1'b0
           || gate_shift !== 1'b0 || gate_group_en !== 4'b0000 || gate_settle_ext !== 1'b0)
         fail("reset: an output of the core is not low during the core reset");
       model_reset();
+      quiet_reset();
       since_release = 0;
       samples_changed = 1'b0;
       samples_before = afe_samples;
@@ -711,7 +796,9 @@
       end
       samples_before = afe_samples;
       ext_before = gate_settle_ext === 1'b1;
+      quiet_step();
     end
+    ready_take();
   end
 
   // End-of-test state of the scan
diff -ru a/tb/fpr_tb_pkg.sv b/tb/fpr_tb_pkg.sv
--- a/tb/fpr_tb_pkg.sv	2026-12-28 01:10:44.861319257 +0000
+++ b/tb/fpr_tb_pkg.sv	2026-12-28 01:23:05.475901582 +0000
@@ -47,6 +47,10 @@
   localparam int IRQ_TIMEOUT = 4;
   localparam int IRQ_MAP_ERROR = 8;
   localparam int IRQ_EXTEND = 16;
+  localparam int IRQ_AFE_READY = 32;
+
+  // STATUS fields
+  localparam int STATUS_QUIET_WAIT = 16;
 
   // Configuration registers in their order of the mirror
   localparam int CFG_CTRL = 0;
diff -ru a/tb/tb_fpr_engine.sv b/tb/tb_fpr_engine.sv
--- a/tb/tb_fpr_engine.sv	2026-12-28 01:10:44.861319257 +0000
+++ b/tb/tb_fpr_engine.sv	2026-12-28 02:33:13.295521023 +0000
@@ -179,6 +179,8 @@
   fpr_scoreboard u_sb (
     .clk(core_clk),
     .rst_n(core_rst_n),
+    .axil_rst_n(axil_rst_n),
+    .test_mode(test_mode),
     .armed(armed),
     .afe_valid(afe_valid),
     .afe_sample(afe_sample),
@@ -219,9 +221,9 @@
       u_sb.weight_init[(address - WEIGHT_INIT) / 4] =
         (u_sb.weight_init[(address - WEIGHT_INIT) / 4] & ~mask) | (data & mask & 32'h3FF);
     if (address == IRQ_ENABLE)
-      irq_enable = (irq_enable & ~mask) | (data & mask & 32'h1F);
+      irq_enable = (irq_enable & ~mask) | (data & mask & 32'h3F);
     if (address == STATUS_IRQ)
-      u_sb.status_irq = u_sb.status_irq & ~5'(data & mask);
+      u_sb.status_irq = u_sb.status_irq & ~6'(data & mask);
     if (address == COMMAND) begin
       if (data[1])
         u_sb.run_allowed = 1'b0;
@@ -375,17 +377,90 @@
       fail($sformatf("register STATUS_IRQ reads 0x%02h, expected 0x%02h", data, u_sb.status_irq));
     repeat (4)
       @(posedge axil_clk);
-    if (irq !== |(data[4:0] & irq_enable[4:0]))
+    if (irq !== |(data[5:0] & irq_enable[5:0]))
       fail($sformatf("irq is %b with STATUS_IRQ 0x%02h and IRQ_ENABLE 0x%02h", irq, data,
                      irq_enable));
   endtask
 
+  // Judge STATUS.QUIET_WAIT in every STATUS read against the scoreboard's quiet wait, in the core
+  // cycle of the read address handshake, note the first irq high since ready_watch was set, and
+  // note the conversions, AFE beats and image row ends by core cycle
+  longint status_cycle = 0;
+  longint status_read_cycle = -1;
+  longint status_last_cycle = -1;
+  bit status_last_in_reset = 1'b0;
+  longint core_release_cycle = -1;
+  bit core_high_before = 1'b0;
+  bit ready_watch = 1'b0;
+  longint ready_irq_cycle = -1;
+  int converts = 0;
+  longint convert_cycle = -1;
+  int convert_beats = 0;
+  longint burst_end_cycle = -1;
+  logic [48:0] row_ends[$];
+
+  always @(posedge core_clk) begin
+    status_cycle++;
+    // Note the first core edge that sees core_rst_n high after a core reset
+    if (core_rst_n === 1'b1 && !core_high_before)
+      core_release_cycle = status_cycle;
+    core_high_before = core_rst_n === 1'b1;
+
+    // Count the beats since the last conversion and keep the last beat of every image row
+    if (afe_valid === 1'b1) begin
+      convert_beats++;
+      if (convert_beats == GROUPS)
+        burst_end_cycle = status_cycle;
+    end
+    if (afe_convert === 1'b1) begin
+      converts++;
+      convert_cycle = status_cycle;
+      convert_beats = 0;
+      burst_end_cycle = -1;
+    end
+    if (m_img_tvalid === 1'b1 && m_img_tready === 1'b1 && m_img_tlast === 1'b1)
+      row_ends.push_back({m_img_tuser, m_img_tdata});
+
+    if (!ready_watch)
+      ready_irq_cycle = -1;
+    else if (irq === 1'b1 && ready_irq_cycle < 0)
+      ready_irq_cycle = status_cycle;
+    if ((status_cycle % 2 == 1) != (axil_clk === 1'b1))
+      fail("bench: control edges are not at odd core edges");
+    // A control reset drops the read in flight
+    if (axil_rst_n !== 1'b1)
+      status_read_cycle = -1;
+    if (axil_clk === 1'b1 && axil_rst_n === 1'b1) begin
+      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && status_read_cycle >= 0) begin
+        logic seen;
+        seen = u_sb.quiet_seen[status_read_cycle % u_sb.HISTORY];
+        if (status_cycle - status_read_cycle >= u_sb.HISTORY)
+          fail($sformatf("register STATUS read in core cycle %0d answered too late to judge QUIET_WAIT",
+                         status_read_cycle));
+        else if (s_axil_rdata[4] !== seen)
+          fail($sformatf("register STATUS reads 0x%08h in core cycle %0d, QUIET_WAIT expected %b",
+                         s_axil_rdata, status_read_cycle, seen));
+        status_read_cycle = -1;
+      end
+      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1 && s_axil_araddr == STATUS) begin
+        status_read_cycle = status_cycle;
+        status_last_cycle = status_cycle;
+        status_last_in_reset = core_rst_n !== 1'b1;
+      end
+    end
+  end
+
   // Everything that must hold once the engine has stopped
   task automatic check_stopped();
+    logic [31:0] data;
     logic [31:0] expected_status;
     wait_idle();
+    // Leave QUIET_WAIT to the judge of every STATUS read
     expected_status = {28'd0, 1'(u_sb.copy_select), u_sb.baseline_ready, 2'b00};
-    reg_check(STATUS, expected_status, "STATUS");
+    reg_read(STATUS, data);
+    if ((data & ~32'(STATUS_QUIET_WAIT)) !== expected_status)
+      fail($sformatf("register STATUS (0x%03h) reads 0x%08h, expected 0x%08h", STATUS, data,
+                     expected_status));
     reg_check(LINE_NUMBER, 32'(u_sb.line_number), "LINE_NUMBER");
     check_counters();
     check_weights();
diff -ru a/tb/tb_fpr_engine_tests.svh b/tb/tb_fpr_engine_tests.svh
--- a/tb/tb_fpr_engine_tests.svh	2026-12-28 01:10:44.861319257 +0000
+++ b/tb/tb_fpr_engine_tests.svh	2026-12-28 02:38:10.727973649 +0000
@@ -43,6 +43,151 @@
       fail($sformatf("STATUS.RUNNING is %b, expected %b", data[0], expected));
   endtask
 
+  // Revision 1.3: QUIET_WAIT and AFE_READY
+
+  task automatic check_quiet_wait(input bit expected, input string name);
+    logic [31:0] data;
+    reg_read(STATUS, data);
+    if (data[4] !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08h, QUIET_WAIT expected %b", name, data, expected));
+  endtask
+
+  task automatic check_ready(input bit expected, input string name);
+    logic [31:0] data;
+    reg_read(STATUS_IRQ, data);
+    if (data[5] !== expected)
+      fail($sformatf("%s: STATUS_IRQ reads 0x%08h, AFE_READY expected %b", name, data, expected));
+  endtask
+
+  // Wait until the quiet wait has ended and its AFE_READY has been taken
+  task automatic wait_ready(input int limit = 200000);
+    int cycles = 0;
+    while (u_sb.quiet_wait || u_sb.ready_edge >= 0 || core_rst_n !== 1'b1) begin
+      @(posedge core_clk);
+      if (++cycles > limit) begin
+        fail("progress: the quiet wait did not end");
+        return;
+      end
+    end
+    core_cycles(4);
+  endtask
+
+  // Check irq with only AFE_READY enabled since the watch began: it rises one control cycle
+  // after the edge that set the bit, so it is high from the third core cycle after that edge
+  task automatic check_ready_irq(input string name);
+    if (u_sb.ready_taken < 0 || u_sb.ready_taken < u_sb.quiet_fall)
+      fail($sformatf("%s: no AFE_READY was due", name));
+    else if (ready_irq_cycle != u_sb.ready_taken + 3)
+      fail($sformatf("%s: irq %s, expected high from core cycle %0d (wait ended in cycle %0d)",
+                     name, ready_irq_cycle < 0 ? $sformatf("still low in core cycle %0d", status_cycle)
+                                               : $sformatf("high from core cycle %0d", ready_irq_cycle),
+                     u_sb.ready_taken + 3, u_sb.quiet_fall));
+  endtask
+
+  // Clear AFE_READY and watch irq from a known low
+  task automatic start_ready_watch(input string name);
+    ready_watch = 1'b0;
+    reg_write(STATUS_IRQ, 32'(IRQ_AFE_READY));
+    check_ready(1'b0, name);
+    core_cycles(4);
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq high with AFE_READY cleared and only AFE_READY enabled", name));
+    ready_watch = 1'b1;
+  endtask
+
+  // Read STATUS with its address handshake in the given core cycle, which must be a control edge
+  task automatic read_status_at(input longint cycle, output logic [31:0] data);
+    data = 'x;
+    if (cycle % 2 != 1 || status_cycle > cycle - 3) begin
+      fail($sformatf("bench: STATUS cannot be read in core cycle %0d from core cycle %0d", cycle,
+                     status_cycle));
+      return;
+    end
+    while (status_cycle < cycle - 4) begin
+      @(posedge axil_clk);
+      #1;
+    end
+    reg_read(STATUS, data);
+    if (status_last_cycle != cycle)
+      fail($sformatf("bench: STATUS read in core cycle %0d, not %0d", status_last_cycle, cycle));
+  endtask
+
+  // Check QUIET_WAIT at the control edge that ends the given cycle or the one after it
+  task automatic check_quiet_near(input longint cycle, input longint wait_first,
+                                  input longint wait_last, input string name);
+    logic [31:0] data;
+    longint edge_cycle = cycle % 2 == 1 ? cycle : cycle + 1;
+    bit expected = edge_cycle >= wait_first && edge_cycle <= wait_last;
+    read_status_at(edge_cycle, data);
+    if (data[4] !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08h in core cycle %0d, QUIET_WAIT expected %b", name,
+                     data, edge_cycle, expected));
+  endtask
+
+  // Put beat 128 of an image line's burst at N = 1 the given number of cycles after its
+  // conversion and check the row, the counters and the quiet wait against the timeout cycle,
+  // BURST_TIMEOUT + 1 cycles after the conversion
+  task automatic check_timeout_edge(input int line, input int row_index, input int offset,
+                                    input int timeout, input int quiet);
+    string name = $sformatf("afe errors: beat 128 %0d cycles after the conversion", offset);
+    bit dropped = offset > timeout;
+    int converts_before;
+    longint closing;
+    logic [31:0] timeouts_before;
+    logic [31:0] drops_before;
+    logic [31:0] data;
+    logic [48:0] row_end;
+
+    // Stall the burst after 127 beats so that beat 128 lands at the offset
+    wait_lit_line(line);
+    converts_before = converts;
+    u_afe.stop_after = GROUPS - 1;
+    u_afe.resume_after = offset - GROUPS - 1;
+    while (converts == converts_before)
+      @(negedge core_clk);
+    closing = convert_cycle + timeout + 1;
+    $display("[%0t] %s: line %0d converted in core cycle %0d, timeout cycle %0d", $time, name,
+             line, convert_cycle, closing);
+
+    // Take the counters and clear the sticky bits during the burst
+    reg_read(TIMEOUT_COUNT, timeouts_before);
+    reg_read(DROP_COUNT, drops_before);
+    reg_write(STATUS_IRQ, 32'(IRQ_TIMEOUT | IRQ_DROP));
+    start_ready_watch($sformatf("%s: AFE_READY written 1", name));
+
+    // Read QUIET_WAIT in the timeout cycle, and where the wait ends after a timeout
+    check_quiet_near(closing, closing + 1, dropped ? closing + quiet : closing, name);
+    if (burst_end_cycle != convert_cycle + offset)
+      fail($sformatf("%s: beat 128 came in core cycle %0d", name, burst_end_cycle));
+    if (dropped)
+      check_quiet_near(closing + quiet, closing + 1, closing + quiet, name);
+
+    // Check the last beat of the row, zeros and flagged only when the timeout dropped beat 128
+    while (row_ends.size() <= row_index)
+      @(negedge core_clk);
+    row_end = row_ends[row_index];
+    if (row_end[48] !== dropped)
+      fail($sformatf("%s: beat 127 of the row has m_img_tuser %b", name, row_end[48]));
+    if (dropped && row_end[47:0] !== 48'h0)
+      fail($sformatf("%s: beat 127 of the row carries 0x%012h, expected zeros", name,
+                     row_end[47:0]));
+
+    // Check the counters, the sticky bits and AFE_READY
+    reg_check(TIMEOUT_COUNT, timeouts_before + 32'(dropped), $sformatf("TIMEOUT_COUNT, %s", name));
+    reg_check(DROP_COUNT, drops_before + 32'(dropped), $sformatf("DROP_COUNT, %s", name));
+    reg_read(STATUS_IRQ, data);
+    if (data[2] !== dropped || data[1] !== dropped)
+      fail($sformatf("%s: STATUS_IRQ reads 0x%08h, TIMEOUT and DROP expected %b", name, data,
+                     dropped));
+    if (dropped) begin
+      wait_ready();
+      check_ready_irq(name);
+    end
+    check_ready(dropped, name);
+    ready_watch = 1'b0;
+    check_irq();
+  endtask
+
   // Sustained scan at four samples, image stream always ready
   task automatic test_workload();
     setup();
@@ -150,7 +295,9 @@
     reg_check(STATUS, vector_header[22], "STATUS");
     for (int tap = 0; tap < u_sb.taps; tap++)
       reg_check(WEIGHT + 12'(4 * tap), vector_header[23 + tap], $sformatf("WEIGHT[%0d]", tap));
-    reg_check(STATUS_IRQ, vector_header[29], "STATUS_IRQ");
+    // Take AFE_READY from the bench's quiet wait, since the scenario predates revision 1.3
+    reg_check(STATUS_IRQ, vector_header[29] | 32'(u_sb.status_irq & 6'(IRQ_AFE_READY)),
+              "STATUS_IRQ");
     reg_check(LINE_NUMBER, vector_header[30], "LINE_NUMBER");
   endtask
 
@@ -273,12 +420,20 @@
 
   // Extra, early, missing and late AFE beats
   task automatic test_afe_errors();
+    int timeouts;
+    int rows;
     setup();
     scan_config(2, 1, 2);
     reg_write(GATE_OFF_INTERVAL, 32'd11);
     reg_write(BURST_TIMEOUT, 32'd1024);
     reg_write(AFE_QUIET, 32'd40);
+    reg_write(IRQ_ENABLE, 32'(IRQ_AFE_READY));
     u_afe.gap_percent = 10;
+    $display("[%0t] afe errors: AFE_READY from the quiet wait after the reset reaches irq", $time);
+    wait_ready();
+    check_ready(1'b1, "afe errors: after the quiet wait that follows the reset");
+    check_irq();
+    start_ready_watch("afe errors: AFE_READY written 1");
     queue_frames(2, 2);
     command(CMD_START);
     wait_burst_of_line(2, 10);
@@ -292,6 +447,17 @@
     $display("[%0t] afe errors: burst stops after 128 of 256 beats", $time);
     u_afe.stop_after = 128;
     u_afe.resume_after = -1;
+    timeouts = u_sb.timeout_count;
+    while (u_sb.timeout_count == timeouts)
+      @(negedge core_clk);
+    $display("[%0t] afe errors: QUIET_WAIT and AFE_READY in the quiet wait after the timeout", $time);
+    check_quiet_wait(1'b1, "afe errors: in the quiet wait after a timeout");
+    check_ready(1'b0, "afe errors: in the quiet wait after a timeout");
+    wait_ready();
+    check_ready_irq("afe errors: the quiet wait after a timeout");
+    check_quiet_wait(1'b0, "afe errors: after the quiet wait");
+    check_ready(1'b1, "afe errors: after the quiet wait");
+    start_ready_watch("afe errors: AFE_READY written 1 after a timeout");
     wait_lit_line(10);
     // The 156 late beats resume within AFE_QUIET of the timeout and still arrive
     // when a gate-off line that ignored the quiet wait would convert
@@ -299,6 +465,15 @@
     u_afe.gap_percent = 0;
     u_afe.stop_after = 100;
     u_afe.resume_after = 1024 - 100 + 20;
+    timeouts = u_sb.timeout_count;
+    while (u_sb.timeout_count == timeouts)
+      @(negedge core_clk);
+    core_cycles(60);
+    check_quiet_wait(1'b1, "afe errors: while late beats restart the quiet wait");
+    wait_ready();
+    check_ready_irq("afe errors: the quiet wait after the last late beat");
+    start_ready_watch("afe errors: AFE_READY written 1 after the late beats");
+    ready_watch = 1'b0;
     wait_lit_line(11);
     $display("[%0t] afe errors: gate-off line converted %0d cycles after the last late beat", $time,
              u_sb.gate_off_quiet_gap);
@@ -336,16 +511,40 @@
     core_cycles(65600);
     check_counters();
     reg_check(DROP_COUNT, 32'd65535, "DROP_COUNT after 65540 drops");
-    u_sb.final_check();
+    check_irq();
+
+    $display("[%0t] afe errors: beat 128 of a burst at N = 1 in the last open cycle and in the timeout cycle", $time);
+    command(CMD_CLEAR_COUNTERS);
+    scan_config(2, 0, 2);
+    reg_write(GATE_OFF_INTERVAL, 32'd0);
+    // Keep AFE_QUIET odd, so that the two QUIET_WAIT reads of the timeout case fall in opposite
+    // control phases and one of them sees a burst closed a cycle early or late
+    reg_write(AFE_QUIET, 32'd41);
+    u_afe.gap_percent = 0;
+    rows = row_ends.size();
+    queue_frames(2, 1);
+    command(CMD_START);
+    check_timeout_edge(2, rows + 2, 1024, 1024, 41);
+    check_timeout_edge(5, rows + 5, 1025, 1024, 41);
+    command(CMD_STOP);
+    check_stopped();
+    expect_count("afe errors: timeouts at N = 1", u_sb.timeout_count, 1);
+    expect_count("afe errors: dropped beats at N = 1", u_sb.drop_count, 1);
   endtask
 
   // Core reset alone in mid-traffic, and commands during a core reset
   task automatic test_core_reset();
     logic [31:0] data;
+    int waits;
+    int events;
+    bit seen_same = 1'b0;
     setup();
     scan_config(2, 0, 1);
     reg_write(SETTLE, (32'd8 << 16) | 32'd16);
     reg_write(CTRL, 32'd3);
+    reg_write(IRQ_ENABLE, 32'(IRQ_AFE_READY));
+    wait_ready();
+    check_ready(1'b1, "core reset: after the quiet wait that follows the power-up reset");
     u_map.valid_percent = 30;
     u_sink.ready_percent = 70;
     queue_frames(2, 1);
@@ -357,10 +556,28 @@
     if (!(u_map.busy && u_map.beat > 0 && u_map.beat < GROUPS - 1))
       fail("core reset: the map source is not in the middle of a row");
     u_map.cut();
-    reset_core(6);
+    events = u_sb.ready_events;
+    // Check irq during the core reset, which leaves AFE_READY and IRQ_ENABLE bit 5
+    fork
+      reset_core(6);
+      begin
+        @(negedge core_rst_n);
+        core_cycles(3);
+        if (irq !== 1'b1)
+          fail("core reset: irq fell during a core reset with AFE_READY set and enabled");
+      end
+    join
     reg_read(STATUS, data);
     if (data[1] !== 1'b1)
       fail($sformatf("core reset: STATUS 0x%08h without INIT_BUSY just after the reset", data));
+    if (data[4] !== 1'b1)
+      fail($sformatf("core reset: STATUS 0x%08h without QUIET_WAIT just after the reset", data));
+    check_ready(1'b1, "core reset: just after a core reset, before its quiet wait ends");
+    if (u_sb.ready_events != events)
+      fail("core reset: the quiet wait after the reset ended before STATUS_IRQ was read");
+    reg_check(IRQ_ENABLE, 32'(IRQ_AFE_READY), "IRQ_ENABLE just after a core reset");
+    if (irq !== 1'b1)
+      fail("core reset: irq low just after a core reset with AFE_READY set and enabled");
     u_map.queue_row(1'b0);
     queue_frames(2, 1);
     u_map.valid_percent = 100;
@@ -383,6 +600,13 @@
             @(posedge axil_clk);
           u_axil.write(COMMAND, CMD_START);
         end
+        // Read STATUS during the reset: the core status reads 0, QUIET_WAIT with it
+        begin
+          @(negedge core_rst_n);
+          reg_read(STATUS, data);
+          if (data !== 32'h0)
+            fail($sformatf("core reset: STATUS reads 0x%08h during a core reset", data));
+        end
       join
       $display("[%0t] core reset: START accepted %0.1f cycles after the assertion, release at %0.1f",
                $time, (u_axil.write_accept_time - core_assert_time) / period_ns,
@@ -397,6 +621,72 @@
         wait_init();
       end
     end
+
+    $display("[%0t] core reset: a quiet wait cut short by a core reset sets no AFE_READY", $time);
+    wait_ready();
+    start_ready_watch("core reset: AFE_READY written 1");
+    u_afe.stray_gap = 12;
+    u_afe.stray_beats = 30;
+    reset_core(8);
+    waits = u_sb.quiet_waits;
+    core_cycles(100);
+    check_quiet_wait(1'b1, "core reset: in the quiet wait while stray beats arrive");
+    reset_core(8);
+    if (u_sb.quiet_waits != waits)
+      fail("core reset: the quiet wait ended before the second reset");
+    check_ready(1'b0, "core reset: just after a core reset that cut a quiet wait short");
+    check_quiet_wait(1'b1, "core reset: in the quiet wait after the second reset");
+    wait_ready();
+    check_ready_irq("core reset: the quiet wait after the second reset");
+    check_quiet_wait(1'b0, "core reset: after the quiet wait");
+    check_ready(1'b1, "core reset: after the quiet wait that follows a core reset");
+    ready_watch = 1'b0;
+
+    // Write AFE_READY 1 to take effect from two control cycles before its event to two after
+    $display("[%0t] core reset: AFE_READY written 1 around the edge that sets it", $time);
+    for (int offset = -2; offset <= 2; offset++) begin
+      longint fall;
+      longint event_edge;
+      longint effect_edge;
+      longint target;
+      bit expected;
+      reg_write(STATUS_IRQ, 32'(IRQ_AFE_READY));
+      check_ready(1'b0, "core reset: AFE_READY written 1");
+      u_afe.stray_gap = 6;
+      u_afe.stray_beats = 6;
+      reset_core(4);
+      while (u_afe.stray_beats > 0)
+        @(negedge core_clk);
+      core_cycles(2);
+      // Predict the event: the wait ends AFE_QUIET cycles after the last beat, and the bit is
+      // set at the second or third core edge after that
+      fall = u_sb.last_valid_time + longint'(u_sb.mirror[CFG_QUIET][7:0]);
+      event_edge = (fall + (fall % 2 == 1 ? 2 : 3) + 1) / 2;
+      target = event_edge + offset;
+      do begin
+        @(posedge axil_clk);
+        #1;
+      end while (u_axil.cycle < target - 3);
+      u_axil.write(STATUS_IRQ, 32'(IRQ_AFE_READY));
+      effect_edge = u_axil.write_effect_cycle;
+      wait_ready();
+      if ((u_sb.ready_taken + 1) / 2 != event_edge)
+        fail($sformatf("core reset: AFE_READY due at control edge %0d, the wait gives %0d",
+                       (u_sb.ready_taken + 1) / 2, event_edge));
+      // A clear before the event or in its cycle leaves the bit set
+      expected = effect_edge <= event_edge;
+      if (effect_edge == event_edge)
+        seen_same = 1'b1;
+      u_sb.status_irq[5] = expected;
+      $display("[%0t] core reset: AFE_READY write takes effect %0d control cycles from its event",
+               $time, effect_edge - event_edge);
+      check_ready(expected, $sformatf("core reset: AFE_READY write %0d control cycles from its event",
+                                      effect_edge - event_edge));
+      check_irq();
+    end
+    if (!seen_same)
+      fail("core reset: no write of AFE_READY took effect in the cycle of its event");
+    wait_init();
     wait_idle();
     u_sb.final_check();
   endtask
@@ -408,7 +698,7 @@
     setup();
     scan_config(2, 0, 1);
     reg_write(SETTLE, (32'd8 << 16) | 32'd16);
-    reg_write(IRQ_ENABLE, 32'h1F);
+    reg_write(IRQ_ENABLE, 32'h3F);
     reg_write(GATE_OFF_INTERVAL, 32'd20);
     for (int tap = 0; tap < u_sb.taps; tap++)
       reg_write(WEIGHT_INIT + 12'(4 * tap), 32'(tap * 37 + 5));
@@ -420,11 +710,15 @@
     wait_burst_of_line(12, 20);
     u_afe.extra_beats = 3;
     wait_burst_of_line(20, 20);
+    wait_ready();
+    check_ready(1'b1, "axil reset: after the quiet wait that follows the power-up reset");
+    reg_check(IRQ_ENABLE, 32'h3F, "IRQ_ENABLE before the control reset");
     $display("[%0t] axil reset: alone, in frame 0 line %0d", $time, u_sb.line);
     reset_axil(10);
     reg_check(ID, ID_VALUE, "ID just after the control reset");
     if (irq !== 1'b0)
       fail("axil reset: irq high after the control reset");
+    check_ready(1'b0, "axil reset: just after the control reset");
     reg_check(CTRL, 32'h0, "CTRL");
     reg_check(SCAN_CFG, 32'h220, "SCAN_CFG");
     reg_check(GATE_OFF_INTERVAL, 32'd16, "GATE_OFF_INTERVAL");
@@ -479,13 +773,19 @@
     reg_read(STATUS, data);
     if (data[1] !== 1'b1)
       fail("min resets: no INIT_BUSY after a 4-cycle core reset");
+    if (data[4] !== 1'b1)
+      fail("min resets: no QUIET_WAIT after a 4-cycle core reset");
     u_map.queue_row(1'b0);
     queue_frames(2, 1);
     command(CMD_START);
     wait_frame_line(2, 30);
+    reg_write(IRQ_ENABLE, 32'(IRQ_AFE_READY));
+    check_ready(1'b1, "min resets: after the quiet wait that follows a 4-cycle core reset");
     $display("[%0t] min resets: control reset alone for 4 cycles", $time);
     reset_axil(4);
+    check_ready(1'b0, "min resets: just after a 4-cycle control reset");
     reg_check(ID, ID_VALUE, "ID just after the control reset");
+    reg_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a 4-cycle control reset");
     reg_check(SCAN_CFG, 32'h220, "SCAN_CFG");
     check_stopped();
     expect_count("min resets: frames done", u_sb.frames_done, 1);
@@ -546,6 +846,48 @@
                  both ? "both" : "core", offset);
       end
 
+    // Read STATUS from the assertion of a 4-cycle core reset to the cycles after its release,
+    // in both phases of the control clock
+    $display("[%0t] min resets: STATUS read in each core cycle around a 4-cycle core reset", $time);
+    begin
+      bit seen_reset = 1'b0;
+      bit seen_held = 1'b0;
+      bit seen_first = 1'b0;
+      for (int trial = 0; trial < 12; trial++) begin
+        longint edges;
+        bit expected;
+        repeat (trial / 6)
+          @(posedge core_clk);
+        fork
+          reset_core(4);
+          begin
+            @(negedge core_rst_n);
+            repeat (trial % 6)
+              @(posedge core_clk);
+            reg_read(STATUS, data);
+          end
+        join
+        // Count core edges from the release to the read; the synchronizer holds the first two
+        edges = status_last_cycle - core_release_cycle + 1;
+        expected = !status_last_in_reset && edges >= 3;
+        if (status_last_in_reset)
+          seen_reset = 1'b1;
+        else if (edges <= 2)
+          seen_held = 1'b1;
+        else if (edges == 3)
+          seen_first = 1'b1;
+        if (data[4] !== expected)
+          fail($sformatf("min resets: STATUS reads 0x%08h %s, QUIET_WAIT expected %b", data,
+                         status_last_in_reset ? "during a core reset"
+                                              : $sformatf("at core edge %0d after its release", edges),
+                         expected));
+        core_cycles(8);
+      end
+      if (!(seen_reset && seen_held && seen_first))
+        fail("min resets: STATUS not read in a core reset, at its release and in the cycle after");
+    end
+    wait_init();
+
     // Resets reach each domain directly in test mode
     $display("[%0t] min resets: both resets alone in test mode", $time);
     test_mode = 1'b1;
@@ -560,6 +902,8 @@
     reg_read(STATUS, data);
     if (data[1] !== 1'b1)
       fail("min resets: no INIT_BUSY after a core reset in test mode");
+    if (data[4] !== 1'b1)
+      fail("min resets: no QUIET_WAIT after a core reset in test mode");
     reg_check(DROP_COUNT, 32'h0, "DROP_COUNT after a core reset in test mode");
     wait_init();
     test_mode = 1'b0;
@@ -572,7 +916,9 @@
     logic [31:0] data;
     logic [31:0] previous;
     power_up(8);
-    $display("[%0t] config: reset values", $time);
+    $display("[%0t] config: reset values, revision 1.3's first, in the quiet wait", $time);
+    reg_check(STATUS_IRQ, 32'h0, "STATUS_IRQ");
+    check_quiet_wait(1'b1, "config: in the quiet wait after the reset");
     reg_check(ID, ID_VALUE, "ID");
     reg_check(CTRL, 32'h0, "CTRL");
     reg_check(COMMAND, 32'h0, "COMMAND");
@@ -584,7 +930,8 @@
     reg_check(ADAPT, 32'h20A, "ADAPT");
     reg_check(REF_THRESHOLD, 32'd64, "REF_THRESHOLD");
     reg_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
-    reg_check(STATUS_IRQ, 32'h0, "STATUS_IRQ");
+    wait_ready();
+    reg_check(STATUS_IRQ, 32'(IRQ_AFE_READY), "STATUS_IRQ after the quiet wait that follows the reset");
     wait_init();
     reg_check(STATUS, 32'h0, "STATUS");
     check_counters();
@@ -598,7 +945,7 @@
       logic [11:0] addresses[9] = '{CTRL, SCAN_CFG, GATE_OFF_INTERVAL, SETTLE, BURST_TIMEOUT,
                                     AFE_QUIET, ADAPT, REF_THRESHOLD, IRQ_ENABLE};
       logic [31:0] masks[9] = '{32'h3, 32'h333, 32'h3FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFF,
-                                32'hF0F, 32'hFFFF, 32'h1F};
+                                32'hF0F, 32'hFFFF, 32'h3F};
       for (int index = 0; index < 9; index++) begin
         logic [31:0] expected = '0;
         u_axil.write(addresses[index], 32'h0);
@@ -731,6 +1078,22 @@
     check_irq();
     if (irq !== 1'b0)
       fail("config: irq still high with STATUS_IRQ cleared");
+    $display("[%0t] config: AFE_READY to irq through IRQ_ENABLE bit 5, cleared by writing 1", $time);
+    check_ready(1'b1, "config: after writing 1 to the other bits");
+    reg_write(IRQ_ENABLE, 32'(IRQ_AFE_READY));
+    check_irq();
+    if (irq !== 1'b1)
+      fail("config: irq low with AFE_READY set and enabled");
+    reg_write(IRQ_ENABLE, 32'h1F);
+    check_irq();
+    if (irq !== 1'b0)
+      fail("config: irq high with AFE_READY set and IRQ_ENABLE bit 5 clear");
+    reg_write(IRQ_ENABLE, 32'(IRQ_AFE_READY));
+    reg_write(STATUS_IRQ, 32'(IRQ_AFE_READY));
+    check_irq();
+    if (irq !== 1'b0)
+      fail("config: irq still high with AFE_READY cleared");
+    reg_write(IRQ_ENABLE, 32'(IRQ_FRAME_DONE | IRQ_DROP));
     test_config_copy();
     u_sb.final_check();
   endtask
