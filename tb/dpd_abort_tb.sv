`timescale 1ns/1fs

module dpd_abort_tb;

  // register map
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CMD_ADDR         = 12'h008;
  localparam logic [11:0] STATUS_ADDR      = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h010;
  localparam logic [11:0] STEP_ADDR        = 12'h01C;
  localparam logic [11:0] ROUND_LIMIT_ADDR = 12'h024;
  localparam logic [11:0] TBL_ADDR_ADDR    = 12'h030;
  localparam logic [11:0] TBL_DATA_ADDR    = 12'h034;
  localparam logic [11:0] CAP_ADDR_ADDR    = 12'h038;
  localparam logic [11:0] CAP_DATA_ADDR    = 12'h03C;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;

  localparam int S_IDLE = 0;
  localparam int S_UPDATE = 5;

  localparam int CAUSE_ABORT = 1;
  localparam int CAUSE_FREEZE = 3;
  localparam int CAUSE_LIMIT = 5;

  localparam int UPDATES = 508;
  localparam int SWEEP = 24;
  localparam int MARGIN = 32;
  localparam int ACK_DELAY = 3;

  // mu_t 8 and mu_c 63: the tables adapt while rnd(C, 63) is 0 for every C, so the coefficients stay at zero
  // and every round captures the same codes
  localparam int MU_T = 8;
  localparam logic [31:0] STEP_VALUE = 32'h083F;

  // run options
  string test_name = "frz";
  real period_ns = 0.8888;
  real half_period = 0.4444;
  int first_pair = 1;
  int last_pair = 3;
  int errors = 0;
  string first_failure = "";
  logic [63:0] rng = 64'h6a09_e667_f3bc_c908;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [47:0]  pc_data = '0;
  logic         pc_valid = 1'b0;
  logic [55:0]  dac_code;
  logic         dac_valid;
  logic [63:0]  res_data = '0;
  logic         res_valid = 1'b0;
  logic         frz_req;
  logic         frz_ack = 1'b0;
  logic [159:0] rx_in = '0;
  logic [159:0] rx_out;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  dpd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pc_data     (pc_data),
    .pc_valid    (pc_valid),
    .dac_code    (dac_code),
    .dac_valid   (dac_valid),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .frz_req     (frz_req),
    .frz_ack     (frz_ack),
    .rx_in       (rx_in),
    .rx_out      (rx_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // failures

  task automatic fail(string message);
    errors++;
    if (errors == 1) first_failure = message;
    if (errors <= 40) $display("[%0.1f ns] FAIL %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  // stimulus values, a function of the cycle offset from the rise of frz_req
  function automatic logic [31:0] mix(int unsigned offset, int unsigned lane);
    logic [31:0] h;
    h = offset * 32'h9E37_79B1 + lane * 32'h85EB_CA77 + 32'h7F4A_7C15;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int residue_at(int offset, int pair);
    return int'(mix(offset, pair + 4) % 6001) - 3000;
  endfunction

  // clk from the plusarg, pclk at 4.25 clk periods
  // Every pclk edge falls an odd number of eighths of a clk period after a clk posedge, never on a clk edge.
  // A pclk low phase is stretched until an eighth after the posedge named by pclk_target, so that an APB
  // write can be aimed at a chosen clk cycle.
  int clk_edge = 0;
  int pclk_target = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;

  initial begin
    real first_edge;
    int eighth;
    int wanted;
    @(posedge clk);
    first_edge = $realtime;
    eighth = 1;
    forever begin
      #(first_edge + eighth * period_ns / 8.0 - $realtime) pclk = 1'b1;
      eighth += 16;
      #(first_edge + eighth * period_ns / 8.0 - $realtime) pclk = 1'b0;
      wanted = 8 * (pclk_target - 1) + 1;
      if (pclk_target > 0 && wanted >= eighth + 18) eighth = wanted;
      else eighth += 18;
      pclk_target = 0;
    end
  end

  // round stimulus and freeze handshake, driven at the falling edge
  bit armed = 1'b0;
  bit in_round = 1'b0;
  int rise_edge = 0;
  int fall_edge = 0;
  int ack_drop = -1;

  always @(negedge clk) begin
    int offset;
    if (frz_req === 1'b1 && !in_round) begin
      in_round = 1'b1;
      armed = 1'b0;
      rise_edge = clk_edge;
    end else if (frz_req !== 1'b1 && in_round) begin
      in_round = 1'b0;
      fall_edge = clk_edge;
    end
    offset = clk_edge - rise_edge;
    if (in_round) begin
      if (offset == ACK_DELAY) frz_ack = 1'b1;
      if (offset == ack_drop) frz_ack = 1'b0;
      pc_valid = ((offset * 32) % 45) < 32;
      res_valid = 1'b1;
      for (int p = 0; p < 4; p++) begin
        pc_data[12 * p +: 12] = 12'(mix(offset, p));
        res_data[16 * p +: 16] = 16'(residue_at(offset, p));
      end
    end else if (armed) begin
      // zero samples ahead of the rise, so that every round starts from the same lane history
      frz_ack = 1'b0;
      pc_valid = 1'b1;
      pc_data = '0;
      res_valid = 1'b1;
      res_data = '0;
    end else begin
      frz_ack = 1'b0;
      pc_valid = 1'b0;
      res_valid = 1'b0;
    end
  end

  // APB master
  real apb_free_time = -1.0;
  int apb_setup_edge = 0;
  int apb_end_edge = 0;
  int apb_transfers = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    if ($realtime != apb_free_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_setup_edge = clk_edge;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 2000) begin
      @(negedge pclk);
      waits++;
    end
    apb_end_edge = clk_edge;
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer to %h never ended", address));
      error = 1'b1;
    end
    apb_transfers++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  // the setup phase is sampled at the pclk rise that follows clk posedge target
  task automatic aimed_write(logic [11:0] address, logic [31:0] data, int target);
    do @(posedge pclk); while (target - clk_edge > 11);
    if (target - clk_edge < 7) fail($sformatf("write to %h aimed at edge %0d too late, at edge %0d", address, target, clk_edge));
    pclk_target = target;
    write_reg(address, data);
  endtask

  // tables, capture and the update model
  logic [63:0] tables [4][128];
  logic [63:0] observed [4][128];
  logic [15:0] codes [4][512];
  logic [15:0] residues [4][512];
  logic [31:0] capture_words [4][2][256];
  int update_entry [4][UPDATES + 1];
  int update_step [4][UPDATES + 1][4];

  function automatic logic [15:0] sat16(int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int rnd(int value, int shift);
    if (shift == 0) return value;
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [63:0] updated(logic [63:0] entry, int pair, int n);
    logic [63:0] result;
    for (int j = 0; j < 4; j++)
      result[16 * j +: 16] = sat16(int'($signed(entry[16 * j +: 16])) - update_step[pair][n][j]);
    return result;
  endfunction

  task automatic write_tables();
    bit used [logic [63:0]];
    write_reg(TBL_ADDR_ADDR, 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 128; e++) begin
        logic [63:0] value;
        do value = {rand32(), rand32()}; while (used.exists(value));
        used[value] = 1'b1;
        tables[p][e] = value;
        for (int j = 0; j < 4; j++) write_reg(TBL_DATA_ADDR, {16'h0, value[16 * j +: 16]});
      end
    end
  endtask

  // TBL_ADDR runs on over all four pairs, so one address write covers the 2048 fields
  task automatic read_tables();
    logic [31:0] data;
    write_reg(TBL_ADDR_ADDR, 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 128; e++) begin
        for (int j = 0; j < 4; j++) begin
          read_reg(TBL_DATA_ADDR, data);
          observed[p][e][16 * j +: 16] = data[15:0];
        end
      end
    end
  endtask

  task automatic read_capture(output logic [31:0] words [4][2][256]);
    write_reg(CAP_ADDR_ADDR, 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 256; w++) read_reg(CAP_DATA_ADDR, words[p][m][w]);
      end
    end
  endtask

  // a(n) = {P(n)[13:10], P(n-1)[13:11]} from the captured codes, steps rnd(r(n+j), mu_t)
  task automatic build_updates();
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 256; w++) begin
        codes[p][2 * w] = capture_words[p][0][w][15:0];
        codes[p][2 * w + 1] = capture_words[p][0][w][31:16];
        residues[p][2 * w] = capture_words[p][1][w][15:0];
        residues[p][2 * w + 1] = capture_words[p][1][w][31:16];
      end
      // with zero coefficients the lane code is 4x
      for (int n = 0; n < 512; n++) begin
        logic [13:0] lane_code;
        lane_code = 14'(4 * int'($signed(codes[p][n][11:0]))) ^ 14'h2000;
        if (codes[p][n][15:12] !== lane_code[13:10])
          fail($sformatf("capture: pair %0d code %0d is %h, its lane code bits are not those of 4x", p, n, codes[p][n]));
      end
      for (int n = 1; n <= UPDATES; n++) begin
        update_entry[p][n] = {codes[p][n][15:12], codes[p][n - 1][15:13]};
        for (int j = 0; j < 4; j++) update_step[p][n][j] = rnd(int'($signed(residues[p][n + j])), MU_T);
      end
    end
  endtask

  // the rule after a round that ended in UPDATE of pair aborted_pair, or completed for aborted_pair 4:
  // earlier pairs hold all of their updates, later ones none, and the aborted pair a prefix of its own
  int prefix_length;
  int broken_rounds = 0;

  task automatic check_tables(string what, int aborted_pair);
    int errors_before;
    errors_before = errors;
    read_tables();
    prefix_length = -1;
    for (int p = 0; p < 4; p++) begin
      logic [63:0] expected [128];
      int applied;
      expected = tables[p];
      applied = (p < aborted_pair) ? UPDATES : 0;
      for (int n = 1; n <= applied; n++) expected[update_entry[p][n]] = updated(expected[update_entry[p][n]], p, n);
      if (p == aborted_pair) begin
        int mismatches;
        int fewest;
        int fewest_at;
        mismatches = 0;
        for (int e = 0; e < 128; e++) mismatches += (expected[e] !== observed[p][e]);
        fewest = mismatches;
        fewest_at = 0;
        for (int n = 1; n <= UPDATES && mismatches > 0; n++) begin
          int e;
          e = update_entry[p][n];
          mismatches -= (expected[e] !== observed[p][e]);
          expected[e] = updated(expected[e], p, n);
          mismatches += (expected[e] !== observed[p][e]);
          applied = n;
          if (mismatches < fewest) begin
            fewest = mismatches;
            fewest_at = n;
          end
        end
        if (mismatches == 0) begin
          prefix_length = applied;
        end else begin
          // report against the closest prefix
          expected = tables[p];
          for (int n = 1; n <= fewest_at; n++) expected[update_entry[p][n]] = updated(expected[update_entry[p][n]], p, n);
          applied = fewest_at;
        end
      end
      for (int e = 0; e < 128; e++) begin
        if (observed[p][e] !== expected[e]) begin
          string prefix;
          prefix = (p == aborted_pair) ? ", the closest prefix" : "";
          fail($sformatf("table rule: %s, pair %0d entry %0d is %h, expected %h (its first %0d updates%s)", what, p, e,
                         observed[p][e], expected[e], applied, prefix));
          break;
        end
      end
      tables[p] = observed[p];
    end
    if (errors > errors_before) broken_rounds++;
  endtask

  // the reference round runs to its end while STATUS is polled, which brackets UPDATE of each pair
  int update_from [4];
  int update_to [4];

  task automatic reference_round();
    logic [31:0] status;
    bit seen [4];
    int last_state;
    int waited;
    for (int p = 0; p < 4; p++) seen[p] = 1'b0;
    armed = 1'b1;
    write_reg(CMD_ADDR, CMD_START);
    waited = 0;
    while (!in_round && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!in_round) begin
      fail("frz_req did not rise for the reference round");
      return;
    end
    last_state = 0;
    do begin
      int state;
      int pair;
      read_reg(STATUS_ADDR, status);
      state = int'(status[2:0]);
      pair = int'(status[5:4]);
      if (state == S_UPDATE) begin
        if (!seen[pair]) update_from[pair] = apb_end_edge - rise_edge;
        seen[pair] = 1'b1;
        update_to[pair] = apb_setup_edge - rise_edge;
      end
      if (state != S_IDLE) last_state = state;
    end while ((in_round || status[2:0] != 3'(S_IDLE)) && clk_edge - rise_edge < 400_000);
    if (in_round) fail("the reference round did not end");
    for (int p = 0; p < 4; p++) begin
      if (!seen[p]) fail($sformatf("STATUS never showed UPDATE of pair %0d", p));
      else note($sformatf("UPDATE of pair %0d seen from offset %0d to %0d", p, update_from[p], update_to[p]));
    end
    note($sformatf("reference round ended at offset %0d", fall_edge - rise_edge));
    wait_pclk(8);
    read_reg(STATUS_ADDR, status);
    if (status[31:16] != 16'd1) fail($sformatf("ROUNDS is %0d after the reference round, not 1", status[31:16]));
    read_reg(IRQ_STATUS_ADDR, status);
    if (status[1:0] != 2'b01) fail($sformatf("IRQ_STATUS is %b after the reference round, not DONE alone", status[1:0]));
    write_reg(IRQ_STATUS_ADDR, 32'h3);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // one aborted round: frz_ack drop, ROUND_LIMIT or CMD.ABORT set from the control value
  int aborted_rounds = 0;

  task automatic aborted_round(int cause, int pair, int control, output int fall_offset);
    logic [31:0] status;
    int waited;
    fall_offset = -1;
    ack_drop = (cause == CAUSE_FREEZE) ? control : -1;
    if (cause == CAUSE_LIMIT) write_reg(ROUND_LIMIT_ADDR, 32'(control));
    armed = 1'b1;
    write_reg(CMD_ADDR, CMD_START);
    waited = 0;
    while (!in_round && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!in_round) begin
      fail("frz_req did not rise");
      armed = 1'b0;
      return;
    end
    if (cause == CAUSE_ABORT) aimed_write(CMD_ADDR, CMD_ABORT, rise_edge + control);
    waited = 0;
    while (in_round && waited < 400_000) begin
      @(negedge clk);
      waited++;
    end
    ack_drop = -1;
    if (in_round) begin
      fail("the round did not end");
      return;
    end
    aborted_rounds++;
    fall_offset = fall_edge - rise_edge;
    wait_pclk(8);
    read_reg(STATUS_ADDR, status);
    if (status[2:0] != 3'(S_IDLE) || status[10:8] != 3'(cause) || status[31:16] != 16'd1)
      fail($sformatf("STATUS %h after an abort of pair %0d at offset %0d: STATE %0d CAUSE %0d ROUNDS %0d, expected 0, %0d and 1",
                     status, pair, fall_offset, status[2:0], status[10:8], status[31:16], cause));
    read_reg(IRQ_STATUS_ADDR, status);
    if (status[1:0] != 2'b10)
      fail($sformatf("IRQ_STATUS %b after an abort of pair %0d at offset %0d, not ABORTED alone", status[1:0], pair, fall_offset));
    write_reg(IRQ_STATUS_ADDR, 32'h3);
  endtask

  // abort in UPDATE of one pair at every fall offset of a window of SWEEP cycles
  int lag = -1;

  task automatic sweep(int cause, int pair);
    int first;
    bit covered [SWEEP];
    int left;
    int rounds;
    int shortest;
    int longest;
    string name;
    name = (cause == CAUSE_FREEZE) ? "frz_ack fall" : (cause == CAUSE_ABORT) ? "CMD.ABORT" : "ROUND_LIMIT";
    first = update_from[pair] + MARGIN;
    if (first + SWEEP + MARGIN > update_to[pair]) begin
      fail($sformatf("UPDATE of pair %0d, offsets %0d to %0d, is too short for the sweep", pair, update_from[pair], update_to[pair]));
      return;
    end
    // lag from the control value to the fall of frz_req, learnt from each round
    if (lag < 0) lag = (cause == CAUSE_FREEZE) ? 2 : (cause == CAUSE_ABORT) ? 6 : 1;
    for (int i = 0; i < SWEEP; i++) covered[i] = 1'b0;
    left = SWEEP;
    rounds = 0;
    shortest = UPDATES;
    longest = 0;
    while (left > 0 && rounds < SWEEP + 8) begin
      int target;
      int fall_offset;
      string what;
      target = first;
      while (covered[target - first]) target++;
      aborted_round(cause, pair, target - lag, fall_offset);
      rounds++;
      if (fall_offset < 0) continue;
      lag = fall_offset - (target - lag);
      what = $sformatf("%s of pair %0d at offset %0d", name, pair, fall_offset);
      if (fall_offset - 1 < update_from[pair] || fall_offset - 1 > update_to[pair]) begin
        fail($sformatf("%s fell outside UPDATE of that pair", what));
        continue;
      end
      check_tables({"after ", what}, pair);
      if (prefix_length >= 0) begin
        if (prefix_length < shortest) shortest = prefix_length;
        if (prefix_length > longest) longest = prefix_length;
      end
      if (fall_offset >= first && fall_offset < first + SWEEP && !covered[fall_offset - first]) begin
        covered[fall_offset - first] = 1'b1;
        left--;
      end
    end
    if (left > 0) fail($sformatf("%s sweep of pair %0d left %0d of %0d offsets untried", name, pair, left, SWEEP));
    note($sformatf("%s, pair %0d: %0d aborted rounds, fall offsets %0d to %0d, %0d cycles after the control, prefixes of %0d to %0d updates",
                   name, pair, rounds, first, first + SWEEP - 1, lag, shortest, longest));
  endtask

  task automatic run_test();
    logic [31:0] data;
    logic [31:0] last_words [4][2][256];
    int cause;
    case (test_name)
      "frz": cause = CAUSE_FREEZE;
      "abort": cause = CAUSE_ABORT;
      "limit": cause = CAUSE_LIMIT;
      default: begin
        fail({"unknown test ", test_name});
        return;
      end
    endcase

    // resets
    #(100.0);
    rst_n = 1'b1;
    #(0.37);
    presetn = 1'b1;
    wait_pclk(12);
    read_reg(ID_ADDR, data);
    if (data[31:16] != 16'h4450) fail($sformatf("ID reads %h", data));

    write_reg(STEP_ADDR, STEP_VALUE);
    write_tables();

    // one completed round checks the update model
    reference_round();
    read_capture(capture_words);
    build_updates();
    check_tables("after the completed round", 4);

    for (int pair = first_pair; pair <= last_pair; pair++) sweep(cause, pair);

    read_capture(last_words);
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 256; w++) begin
          if (last_words[p][m][w] !== capture_words[p][m][w]) begin
            fail($sformatf("capture of the last round differs from the first: pair %0d macro %0d word %0d is %h, was %h",
                           p, m, w, last_words[p][m][w], capture_words[p][m][w]));
            break;
          end
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("first_pair=%d", first_pair));
    void'($value$plusargs("last_pair=%d", last_pair));
    half_period = period_ns / 2.0;
    fork
      begin
        #0.3183099;
        forever #(half_period) clk = ~clk;
      end
      begin
        #(30_000_000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    run_test();
    note($sformatf("%0d aborted rounds, %0d of them breaking the table rule, %0d APB transfers", aborted_rounds,
                   broken_rounds, apb_transfers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors): %s", errors, first_failure);
    $finish;
  end

endmodule
