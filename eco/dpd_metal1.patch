diff -ruN -x __pycache__ base_src/design.json metal1_src/design.json
--- base_src/design.json	2026-12-24 18:27:53.164746037 +0000
+++ metal1_src/design.json	2026-12-24 19:56:13.329450360 +0000
@@ -69,7 +69,8 @@
       "+test=resets",
       "+test=fullscale",
       "+test=ends",
-      "+test=vectors"
+      "+test=vectors",
+      "+test=cause_clear"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN -x __pycache__ base_src/model/README.rst metal1_src/model/README.rst
--- base_src/model/README.rst	2026-12-24 18:27:53.178973846 +0000
+++ metal1_src/model/README.rst	2026-12-24 19:50:31.814122311 +0000
@@ -15,7 +15,9 @@
    * - ``model/dpd_model.py``
      - saturation and rounding, ``Lane``, ``GlitchCorrector``, the
        cycle-level ``DataPath``, ``capture``, ``correlate`` and
-       ``update_table``
+       ``update_table``, and of the register bank the ``ID`` value
+       (``identity``) and the ``CAUSE`` and ``ROUNDS`` fields of
+       ``STATUS`` (``Status``)
    * - ``model/casefiles.py``
      - writing and reading of the case files
    * - ``model/gen_cases.py``
@@ -62,6 +64,12 @@
 that are dropped. The lanes passed in are stepped on every valid sample, so
 samples before the start build the history.
 
+``Status.edge()`` takes the sequencer state and the abort cause of the
+cycle that an edge ends, and ``Status.read()`` gives the ``STATUS`` value
+that a read whose snapshot falls in a cycle returns. The state sequence
+itself is the caller's, so an abort in the last UPDATE cycle is given as
+an abort in UPDATE that no COMMIT follows.
+
 Decisions
 ---------
 
diff -ruN -x __pycache__ base_src/model/dpd_model.py metal1_src/model/dpd_model.py
--- base_src/model/dpd_model.py	2026-12-24 18:27:53.181227121 +0000
+++ metal1_src/model/dpd_model.py	2026-12-24 19:50:16.533903636 +0000
@@ -338,3 +338,41 @@
                 1 for n in addresses if n - distance in addresses
                 and addresses[n] == addresses[n - distance])
     return [tuple(entry) for entry in table]
+
+
+# register bank
+
+REVISION = 0x11
+IDLE, WAIT, REQUEST, CAPTURE, CORRELATE, UPDATE, COMMIT = range(7)
+ROUND_STATES = (WAIT, REQUEST, CAPTURE, CORRELATE, UPDATE)
+
+
+def identity(depth):
+    if depth not in (2, 3, 4):
+        raise ValueError(f"memory depth {depth} is not 2, 3 or 4")
+    return 0x4450 << 16 | REVISION << 8 | depth
+
+
+class Status:
+    """CAUSE and ROUNDS of STATUS. edge() takes the state and the abort cause
+    (0 for none) of the cycle that the edge ends; read() is the snapshot of a
+    cycle, before its edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.cause = 0
+        self.rounds = 0
+
+    def edge(self, state, abort_cause=0):
+        if not 0 <= abort_cause <= 5:
+            raise ValueError(f"abort cause {abort_cause}")
+        if abort_cause and state in ROUND_STATES:
+            self.cause = abort_cause
+        elif state == COMMIT:
+            self.cause = 0
+            self.rounds = (self.rounds + 1) % (1 << 16)
+
+    def read(self, state, pair=0):
+        return self.rounds << 16 | self.cause << 8 | pair << 4 | state
diff -ruN -x __pycache__ base_src/rtl/dpd_regs.sv metal1_src/rtl/dpd_regs.sv
--- base_src/rtl/dpd_regs.sv	2026-12-24 18:27:53.181811917 +0000
+++ metal1_src/rtl/dpd_regs.sv	2026-12-24 19:50:02.032708773 +0000
@@ -253,7 +253,7 @@
 
     always_comb begin
         case (decoded)
-            TARGET_ID:          read_value = {16'h4450, 8'h01, 8'(MEMORY_DEPTH)};
+            TARGET_ID:          read_value = {16'h4450, 8'h11, 8'(MEMORY_DEPTH)};
             TARGET_CTRL:        read_value = {23'd0, loop, 4'd0, glitch_en};
             TARGET_STATUS:      read_value = {rounds, 5'd0, cause, 2'd0, pair, 1'b0, state};
             TARGET_DELAY:       read_value = {24'd0, delay};
diff -ruN -x __pycache__ base_src/rtl/dpd_seq.sv metal1_src/rtl/dpd_seq.sv
--- base_src/rtl/dpd_seq.sv	2026-12-24 18:27:53.181811917 +0000
+++ metal1_src/rtl/dpd_seq.sv	2026-12-24 19:50:02.033030206 +0000
@@ -234,7 +234,9 @@
             cause  <= 3'd0;
             rounds <= 16'd0;
         end else begin
-            if (aborting) begin
+            if (commit) begin
+                cause <= 3'd0;
+            end else if (aborting) begin
                 cause <= abort_cause;
             end
             if (state == COMMIT) begin
                 rounds <= rounds + 16'd1;
diff -ruN -x __pycache__ base_src/tb/cause_tests.svh metal1_src/tb/cause_tests.svh
--- base_src/tb/cause_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ metal1_src/tb/cause_tests.svh	2026-12-24 20:12:03.044798389 +0000
@@ -0,0 +1,254 @@
+  // STATUS.CAUSE cleared by a completed round
+
+  real clk_rise_time = 0.0;
+  real pclk_fall_time = 0.0;
+  int round_length = 0;
+  int read_lag = 2;
+  int abort_lag = 4;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+  always @(negedge pclk) pclk_fall_time = $realtime;
+
+  // index of the first clk edge after time t; valid between a clk edge and the next
+  function automatic int edge_after(real t);
+    return clk_edge + 1 + int'($floor((t - clk_rise_time) / period_ns));
+  endfunction
+
+  // frz_ack as sampled at a clk edge, driven at the falling edge before it
+  task automatic ack_at(logic level, int at_edge);
+    do @(negedge clk); while (clk_edge < at_edge - 2);
+    if (clk_edge > at_edge - 2) fail($sformatf("frz_ack for edge %0d set too late", at_edge));
+    #(0.05);
+    ack_mode = ACK_MANUAL;
+    ack_manual = level;
+    @(negedge clk);
+    #(0.05);
+    if (frz_ack !== level) fail($sformatf("frz_ack not %b for edge %0d", level, at_edge));
+  endtask
+
+  // every round here sees the same samples and zero residues, so none changes the coefficients or tables,
+  // and each takes round_length edges from the frz_ack edge to the edge that ends COMMIT
+  task automatic cause_stimulus();
+    pc_mode = PC_FULL;
+    x_mode = X_CONST;
+    x_const = '{-700, 300, 900, -1200};
+    res_mode = RES_FOLLOW;
+    res_values = RV_ZERO;
+    ack_mode = ACK_MANUAL;
+    ack_manual = 1'b0;
+  endtask
+
+  task automatic plain_round(output int ack_edge);
+    int rise;
+    start_round();
+    wait_frz_req(1'b1, 2000, rise);
+    ack_edge = clk_edge + 3;
+    ack_at(1'b1, ack_edge);
+  endtask
+
+  // an APB access set up at a pclk falling edge is launched at the next rising edge and acts lag clk edges
+  // after the first clk edge past the launch. frz_ack rises where this puts the access offset cycles after
+  // COMMIT. The lags start as guesses, which the searches below correct.
+  task automatic aimed_round(int lag, int offset, output real setup_at, output int ack_edge);
+    int rise;
+    start_round();
+    wait_frz_req(1'b1, 2000, rise);
+    @(negedge clk);
+    setup_at = pclk_fall_time + 10.0 * $ceil(($realtime + 2.0 - pclk_fall_time) / 10.0);
+    forever begin
+      ack_edge = edge_after(setup_at + 5.0) + lag - offset + 1 - round_length;
+      if (ack_edge >= clk_edge + 3) break;
+      setup_at += 10.0;
+    end
+    ack_at(1'b1, ack_edge);
+    #(setup_at - 2.0 - $realtime);
+  endtask
+
+  task automatic check_setup(real setup_at);
+    if (apb_setup_time < setup_at - 0.01 || apb_setup_time > setup_at + 0.01)
+      fail($sformatf("access set up at %0.3f ns, aimed at %0.3f ns", apb_setup_time, setup_at));
+  endtask
+
+  task automatic check_length(int ack_edge, int length, string what);
+    wait_round_end(20_000);
+    if (checker_fall_edge - ack_edge != length)
+      fail($sformatf("%s: frz_req fell %0d edges after frz_ack rose, expected %0d", what, checker_fall_edge - ack_edge, length));
+  endtask
+
+  // a round in REQUEST that frz_ack never answers: cause 2 at ACK_LIMIT, or 5 at a lower ROUND_LIMIT
+  task automatic abort_request(int cause);
+    if (cause == 5) write_reg(ROUND_LIMIT_ADDR, 32'd30);
+    start_round();
+    wait_round_end(600);
+    close_round(1'b0, cause, 0);
+    clear_irq();
+    if (cause == 5) write_reg(ROUND_LIMIT_ADDR, 32'h0010_0000);
+  endtask
+
+  // STATUS of a snapshot in COMMIT or in the cycle after it, with CAUSE and ROUNDS of before the round's end
+  function automatic logic [31:0] status_at(bit after, int cause, int rounds);
+    if (after) return {16'(rounds + 1), 16'h0000};
+    return {16'(rounds), 5'd0, 3'(cause), 8'h06};
+  endfunction
+
+  task automatic test_cause_clear();
+    int coefs [4][8];
+    int ack_edge;
+    int old_cause;
+    int old_rounds;
+    int seen;
+    real setup_at;
+    logic [31:0] status;
+    bit found;
+    power_up();
+    read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, "ID");
+    random_coefs(coefs, 40, 30);
+    write_coefs(coefs);
+    commit();
+    write_reg(GAP_ADDR, 32'd100);
+    write_reg(ACK_LIMIT_ADDR, 32'd150);
+    write_reg(ROUND_LIMIT_ADDR, 32'h0010_0000);
+    write_reg(IRQ_ENABLE_ADDR, 32'h3);
+    cause_stimulus();
+
+    // an abort in WAIT, then a completed round, whose length the aimed rounds use
+    ack_at(1'b1, clk_edge + 3);
+    start_round();
+    wait_clk(30);
+    check_status(S_WAIT, "frz_ack high at the start");
+    write_cmd(CMD_ABORT);
+    close_abort_quiet(1);
+    clear_irq();
+    ack_at(1'b0, clk_edge + 3);
+    plain_round(ack_edge);
+    wait_round_end(20_000);
+    round_length = checker_fall_edge - ack_edge;
+    note($sformatf("round of %0d edges from frz_ack to the end of COMMIT", round_length));
+    close_round(1'b1, 0, 0);
+    read_expect(STATUS_ADDR, {16'(model_rounds), 16'h0000}, "STATUS after a completed round");
+    ack_manual = 1'b0;
+    clear_irq();
+
+    // a STATUS read whose snapshot falls in COMMIT: CAUSE and ROUNDS of before the round's end
+    found = 1'b0;
+    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
+      abort_request(attempt % 2 ? 5 : 2);
+      old_cause = model_cause;
+      old_rounds = model_rounds;
+      aimed_round(read_lag, 0, setup_at, ack_edge);
+      read_value(STATUS_ADDR, status, "STATUS");
+      check_setup(setup_at);
+      check_length(ack_edge, round_length, "read aimed at COMMIT");
+      if (status[2:0] == 3'd6 || status[2:0] == 3'(S_IDLE)) begin
+        seen = (status[2:0] == 3'd6) ? 0 : 1;
+        if (status !== status_at(seen != 0, old_cause, old_rounds))
+          fail($sformatf("STATUS %h, expected %h", status, status_at(seen != 0, old_cause, old_rounds)));
+      end else begin
+        seen = -1;
+        if (int'(status[10:8]) != old_cause || int'(status[31:16]) != old_rounds)
+          fail($sformatf("STATUS %h before COMMIT, expected CAUSE %0d and ROUNDS %0d", status, old_cause, old_rounds));
+      end
+      note($sformatf("STATUS read aimed at COMMIT: %h", status));
+      found = (seen == 0);
+      read_lag += seen;
+      close_round(1'b1, 0, 0);
+      ack_manual = 1'b0;
+      clear_irq();
+    end
+    if (!found) fail("no STATUS read was aimed at COMMIT");
+    note($sformatf("STATUS snapshot %0d clk edges after the first edge past the launch", read_lag));
+
+    // a read one cycle later: CAUSE 0 and ROUNDS incremented
+    abort_request(2);
+    old_cause = model_cause;
+    old_rounds = model_rounds;
+    aimed_round(read_lag, 1, setup_at, ack_edge);
+    read_expect(STATUS_ADDR, status_at(1, old_cause, old_rounds), "STATUS a cycle after COMMIT");
+    check_setup(setup_at);
+    check_length(ack_edge, round_length, "read aimed after COMMIT");
+    close_round(1'b1, 0, 0);
+    ack_manual = 1'b0;
+    clear_irq();
+
+    // frz_ack low in the last UPDATE cycle aborts the round, in COMMIT it does not
+    plain_round(ack_edge);
+    ack_at(1'b0, ack_edge + round_length - 2);
+    check_length(ack_edge, round_length - 1, "frz_ack low in the last UPDATE cycle");
+    close_round(1'b0, 3, 0);
+    clear_irq();
+    plain_round(ack_edge);
+    ack_at(1'b0, ack_edge + round_length - 1);
+    check_length(ack_edge, round_length, "frz_ack low in COMMIT");
+    close_round(1'b1, 0, 0);
+    clear_irq();
+
+    // LOOP: ABORT in COMMIT has no effect, in the first WAIT cycle after it sets CAUSE
+    found = 1'b0;
+    for (int attempt = 0; attempt < 6; attempt++) begin
+      bit done;
+      done = 1'b0;
+      abort_request(attempt % 2 ? 2 : 5);
+      write_ctrl(32'h100);
+      old_cause = model_cause;
+      old_rounds = model_rounds;
+      aimed_round(abort_lag, found ? 1 : 0, setup_at, ack_edge);
+      write_cmd(CMD_ABORT);
+      check_setup(setup_at);
+      wait_round_end(20_000);
+      wait_clk(10);
+      read_value(STATUS_ADDR, status, "STATUS");
+      if (int'(status[31:16]) == old_rounds) begin
+        if (status !== {16'(old_rounds), 16'h0100}) fail($sformatf("STATUS %h after an ABORT before COMMIT", status));
+        if (found) fail("ABORT aimed at the cycle after COMMIT ended the round before it");
+        note("ABORT before COMMIT");
+        close_round(1'b0, 1, 0);
+        abort_lag--;
+      end else if (status[2:0] == 3'(S_WAIT)) begin
+        if (status !== {16'(old_rounds + 1), 16'h0001}) fail($sformatf("STATUS %h after an ABORT in COMMIT", status));
+        if (found) fail("ABORT aimed at the cycle after COMMIT had no effect");
+        check_length(ack_edge, round_length, "ABORT in COMMIT");
+        read_expect(CTRL_ADDR, 32'h100, "CTRL.LOOP after an ABORT in COMMIT");
+        note("ABORT in COMMIT");
+        write_cmd(CMD_ABORT);
+        close_round(1'b1, 1, CLOSE_THEN_ABORT);
+        found = 1'b1;
+      end else begin
+        if (status !== {16'(old_rounds + 1), 16'h0100}) fail($sformatf("STATUS %h after an ABORT in WAIT", status));
+        check_length(ack_edge, round_length, "ABORT after COMMIT");
+        note("ABORT in WAIT after COMMIT");
+        close_round(1'b1, 1, CLOSE_THEN_ABORT);
+        done = found;
+        if (!found) abort_lag++;
+      end
+      read_expect(CTRL_ADDR, 32'h0, "CTRL.LOOP after an abort");
+      ack_manual = 1'b0;
+      clear_irq();
+      if (done) break;
+      if (attempt == 5) fail("no ABORT was aimed at COMMIT and the cycle after it");
+    end
+
+    // LOOP over three rounds: CAUSE 0 after each COMMIT until an abort of the third; the long GAP keeps each
+    // round's checks ahead of the next round's end
+    abort_request(5);
+    write_reg(GAP_ADDR, 32'd3000);
+    ack_mode = ACK_FOLLOW;
+    write_ctrl(32'h100);
+    start_round();
+    close_round(1'b1, 0, CLOSE_IN_LOOP);
+    close_round(1'b1, 0, CLOSE_IN_LOOP);
+    wait_state(S_CORRELATE, 8000);
+    write_cmd(CMD_ABORT);
+    close_round(1'b0, 1, 0);
+    read_expect(CTRL_ADDR, 32'h0, "CTRL.LOOP after an abort of a looped round");
+    clear_irq();
+
+    // rst_n in mid-round clears CAUSE
+    start_round();
+    wait_state(S_CAPTURE, 4000);
+    pulse_rst_n(80.5);
+    clk_reset_model();
+    wait_pclk(8);
+    read_expect(STATUS_ADDR, 32'h0, "STATUS after rst_n in a round");
+    pc_mode = PC_OFF;
+    res_mode = RES_OFF;
+  endtask
diff -ruN -x __pycache__ base_src/tb/dpd_tb.sv metal1_src/tb/dpd_tb.sv
--- base_src/tb/dpd_tb.sv	2026-12-24 18:27:53.186511229 +0000
+++ metal1_src/tb/dpd_tb.sv	2026-12-24 19:55:15.403981116 +0000
@@ -20,6 +20,7 @@
   localparam logic [11:0] CAP_ADDR_ADDR    = 12'h038;
   localparam logic [11:0] CAP_DATA_ADDR    = 12'h03C;
   localparam logic [11:0] WHITEN_ADDR      = 12'h040;
+  localparam logic [7:0]  REVISION         = 8'h11;
 
   localparam logic [31:0] CMD_START  = 32'h1;
   localparam logic [31:0] CMD_ABORT  = 32'h2;
@@ -1531,6 +1532,7 @@
   localparam int CLOSE_TABLES_PREFIX = 16;
   localparam int CLOSE_TABLES_UNCHANGED = 32;
   localparam int CLOSE_KNOWN_START = 64;
+  localparam int CLOSE_THEN_ABORT = 256;
 
   int known_start_edge = 0;
   int script_first_edge = 0;
@@ -1744,10 +1746,13 @@
     have_capture = 1'b0;
 
     if (complete) begin
+      // COMMIT clears CAUSE; with CLOSE_THEN_ABORT an abort in the WAIT after it has set it again
       model_rounds = (model_rounds + 1) % 65536;
+      model_cause = (options & CLOSE_THEN_ABORT) ? cause : 0;
       if (int'(status[31:16]) != model_rounds) fail($sformatf("ROUNDS %0d, expected %0d", status[31:16], model_rounds));
       if (int'(status[10:8]) != model_cause) fail($sformatf("CAUSE %0d after a completed round, expected %0d", status[10:8], model_cause));
       model_irq_status[0] = 1'b1;
+      if (options & CLOSE_THEN_ABORT) model_irq_status[1] = 1'b1;
       if (options & CLOSE_KNOWN_START) begin
         start = log_index_at(l, known_start_edge);
         if (start < 0 || !capture_fill(l, start)) begin
@@ -1909,7 +1914,7 @@
     logic [31:0] id;
     read_value(ID_ADDR, id, "ID");
     depth = int'(id[7:0]);
-    if (id[31:8] !== 24'h4450_01) fail($sformatf("ID %h", id));
+    if (id[31:8] !== {16'h4450, REVISION}) fail($sformatf("ID %h", id));
     if (depth < 2 || depth > 4) begin
       fail($sformatf("MEMORY_DEPTH %0d read from ID", depth));
       depth = 3;
@@ -2559,7 +2564,7 @@
   task automatic check_reset_values(string what, bit clk_side, bit pclk_side);
     list_registers();
     if (clk_side) begin
-      read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, {what, " ID"});
+      read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, {what, " ID"});
       read_expect(CMD_ADDR, 32'h0, {what, " CMD"});
       read_expect(STATUS_ADDR, 32'h0, {what, " STATUS"});
       foreach (registers[i]) begin
@@ -2671,7 +2676,7 @@
     write_refused(ID_ADDR, rand32(), "ID");
     write_refused(ID_ADDR, rand32(), "ID", 4'b0000);
     write_refused(STATUS_ADDR, rand32(), "STATUS");
-    read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after writes");
+    read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, "ID after writes");
     read_expect(STATUS_ADDR, 32'h0, "STATUS after writes");
     read_expect(CMD_ADDR, 32'h0, "CMD");
     check_coefs("after refused writes");
@@ -2934,7 +2939,7 @@
     end
     if (kind == RESET_APB) begin
       check_reset_values("after presetn from a random state", 1'b0, 1'b1);
-      read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after presetn");
+      read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, "ID after presetn");
     end
   endtask
 
@@ -3101,7 +3106,7 @@
             fail($sformatf("%h is %h after %s in a transfer at %0.2f ns, expected %h%s", address, data, reset_name(kind),
                            3.77 * step, expected_value, either ? $sformatf(" or %h", new_value) : ""));
         end
-        read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after a reset in a transfer");
+        read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, "ID after a reset in a transfer");
         read_expect(GAP_ADDR, 32'(model_gap), "GAP after a reset in a transfer");
         if (kind != RESET_CLK) model_irq_enable = '0;
         write_reg(IRQ_ENABLE_ADDR, 32'h0);
@@ -3133,7 +3138,7 @@
       for (int i = 0; i < 30; i++) begin
         read_expect(DELAY_ADDR, (kind == RESET_APB) ? 32'h3C : 32'h0, "DELAY after a reset in a pending table read");
         read_expect(GAP_ADDR, 32'(model_gap), "GAP after a reset in a pending table read");
-        read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after a reset in a pending table read");
+        read_expect(ID_ADDR, {16'h4450, REVISION, 8'(depth)}, "ID after a reset in a pending table read");
       end
     end
     pc_mode = PC_OFF;
@@ -3642,6 +3647,8 @@
     run_adapt_case();
   endtask
 
+  `include "cause_tests.svh"
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3653,6 +3660,7 @@
       "fullscale": test_fullscale();
       "ends": test_ends();
       "vectors": test_vectors();
+      "cause_clear": test_cause_clear();
       default: fail({"unknown test ", test_name});
     endcase
     finish_bench();
diff -ruN -x __pycache__ base_src/tests/test_model.py metal1_src/tests/test_model.py
--- base_src/tests/test_model.py	2026-12-24 18:27:53.194932811 +0000
+++ metal1_src/tests/test_model.py	2026-12-24 19:50:24.330644661 +0000
@@ -289,6 +289,55 @@
     assert dpd.update_table(*words_from(codes, [-9] * 512), zero_table(), 4)[0x2A] == (508,) * 4
 
 
+def test_identity():
+    assert [dpd.identity(depth) for depth in (2, 3, 4)] == [0x4450_1102, 0x4450_1103, 0x4450_1104]
+    expect_error(ValueError, dpd.identity, 5)
+
+
+def test_status_cause():
+    status = dpd.Status()
+    status.edge(dpd.CAPTURE, 1)
+    assert status.read(dpd.IDLE) == 0x0000_0100
+
+    # a completed round clears CAUSE at the end of COMMIT, together with the count
+    for state in dpd.ROUND_STATES:
+        status.edge(state)
+    assert status.read(dpd.UPDATE, 3) == 0x0000_0135
+    assert status.read(dpd.COMMIT) == 0x0000_0106
+    status.edge(dpd.COMMIT)
+    assert status.read(dpd.IDLE) == 0x0001_0000
+
+    # aborts of later rounds set it again, in the last UPDATE cycle too
+    status.edge(dpd.REQUEST, 2)
+    assert status.read(dpd.IDLE) == 0x0001_0200
+    status.edge(dpd.WAIT)
+    status.edge(dpd.UPDATE, 3)
+    assert status.read(dpd.IDLE) == 0x0001_0300
+
+    # LOOP: the round after a COMMIT starts at 0, and an abort in its WAIT sets CAUSE
+    status.edge(dpd.COMMIT)
+    assert status.read(dpd.WAIT) == 0x0002_0001
+    status.edge(dpd.WAIT, 1)
+    assert status.read(dpd.IDLE) == 0x0002_0100
+
+    # an abort has no effect in IDLE and COMMIT
+    status.edge(dpd.IDLE, 1)
+    status.edge(dpd.COMMIT, 1)
+    assert status.read(dpd.IDLE) == 0x0003_0000
+    status.edge(dpd.CORRELATE, 4)
+    status.edge(dpd.IDLE, 2)
+    assert status.read(dpd.IDLE) == 0x0003_0400
+
+    # rst_n clears both, and ROUNDS wraps
+    status.reset()
+    assert status.read(dpd.IDLE) == 0
+    status.rounds = 0xFFFF
+    status.edge(dpd.CAPTURE, 5)
+    status.edge(dpd.COMMIT)
+    assert status.read(dpd.IDLE) == 0
+    expect_error(ValueError, status.edge, dpd.UPDATE, 6)
+
+
 def test_cases_reproducible():
     assert gen_cases.compare(gen_cases.CASES_DIRECTORY) == []
 
