`timescale 1ns/1fs

module dpd_tb;

  // register map
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CTRL_ADDR        = 12'h004;
  localparam logic [11:0] CMD_ADDR         = 12'h008;
  localparam logic [11:0] STATUS_ADDR      = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR  = 12'h014;
  localparam logic [11:0] DELAY_ADDR       = 12'h018;
  localparam logic [11:0] STEP_ADDR        = 12'h01C;
  localparam logic [11:0] TBL_LIMIT_ADDR   = 12'h020;
  localparam logic [11:0] ROUND_LIMIT_ADDR = 12'h024;
  localparam logic [11:0] ACK_LIMIT_ADDR   = 12'h028;
  localparam logic [11:0] GAP_ADDR         = 12'h02C;
  localparam logic [11:0] TBL_ADDR_ADDR    = 12'h030;
  localparam logic [11:0] TBL_DATA_ADDR    = 12'h034;
  localparam logic [11:0] CAP_ADDR_ADDR    = 12'h038;
  localparam logic [11:0] CAP_DATA_ADDR    = 12'h03C;
  localparam logic [11:0] WHITEN_ADDR      = 12'h040;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_ABORT  = 32'h2;
  localparam logic [31:0] CMD_COMMIT = 32'h4;

  localparam int S_IDLE = 0;
  localparam int S_WAIT = 1;
  localparam int S_REQUEST = 2;
  localparam int S_CAPTURE = 3;
  localparam int S_CORRELATE = 4;
  localparam int S_UPDATE = 5;

  localparam int OPEN = 32'h7fff_ffff;

  // run options
  string test_name = "workload";
  real period_ns = 0.8888;
  real half_period = 0.4444;
  int unsigned seed = 1;
  int errors = 0;
  bit checker_judging = 1'b0;
  int depth = 3;
  logic [63:0] rng = 64'h9e37_79b9_7f4a_7c15;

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

  // lane and engine arithmetic

  function automatic int sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int square_term(int x);
    int value;
    value = (x * x) >>> 7;
    return (value > 32767) ? 32767 : value;
  endfunction

  function automatic int cube_term(int x2, int x);
    longint product;
    product = longint'(x2) * longint'(x);
    return sat(product >>> 11, 16);
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int field(logic [63:0] entry, int j);
    logic [15:0] bits;
    bits = entry[16 * j +: 16];
    return int'($signed(bits));
  endfunction

  function automatic logic [63:0] with_field(logic [63:0] entry, int j, int value);
    logic [63:0] result;
    result = entry;
    result[16 * j +: 16] = 16'(value);
    return result;
  endfunction

  function automatic int to_signed12(logic [11:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int to_signed16(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic logic [13:0] offset_binary(int value);
    logic [13:0] bits;
    bits = 14'(value);
    return bits ^ 14'h2000;
  endfunction

  // random numbers, reproducible in every simulator

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(rand32() % span);
  endfunction

  // failures

  task automatic fail(string message);
    errors++;
    $error("[%0t] %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // clocks and edge counters

  int clk_edge = 0;
  int pclk_edge = 0;
  // pin values at the last edges; ones until the synchronizers have seen the pins
  logic [7:0] rst_n_pins = '1;
  logic [7:0] presetn_pins = '1;
  logic clk_domain_reset = 1'b1;
  logic [7:0] clk_reset_seen = '1;
  real reset_change_time = 0.0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    rst_n_pins <= {rst_n_pins[6:0], rst_n};
    clk_domain_reset <= !rst_n_pins[0];
  end

  always @(posedge pclk) begin
    pclk_edge <= pclk_edge + 1;
    presetn_pins <= {presetn_pins[6:0], presetn};
    clk_reset_seen <= {clk_reset_seen[6:0], clk_domain_reset};
  end

  always @(rst_n or presetn) begin
    reset_change_time = $realtime;
  end

  // register model

  logic [7:0]  model_delay = '0;
  logic [31:0] model_step = 32'h818;
  logic [15:0] model_gap = '0;
  logic [10:0] model_tbl_addr = '0;
  logic [10:0] model_cap_addr = '0;
  int model_shadow [4][8];
  int model_active [4][8];
  int model_rounds = 0;
  int model_cause = 0;
  logic [1:0] model_irq_status = '0;
  logic [1:0] model_irq_enable = '0;
  logic [63:0] model_table [4][128];
  bit model_table_known [4][128];
  int table_unknown_from [4][128];
  int table_unknown_to [4][128];

  task automatic model_clk_reset();
    model_delay = '0;
    model_step = 32'h818;
    model_gap = '0;
    model_tbl_addr = '0;
    model_cap_addr = '0;
    model_rounds = 0;
    model_cause = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        model_shadow[p][k] = 0;
        model_active[p][k] = 0;
      end
    end
  endtask

  task automatic model_pclk_reset();
    model_irq_status = '0;
    model_irq_enable = '0;
  endtask

  task automatic forget_tables();
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        model_table_known[p][a] = 1'b0;
        table_unknown_from[p][a] = 0;
        table_unknown_to[p][a] = -100;
      end
    end
  endtask

  // coefficient k of a pair: c2,k below M, c3,k-M above
  function automatic logic [11:0] coef_addr(bit active, int pair, int k);
    int base;
    base = active ? 12'h180 : 12'h100;
    if (k < depth) return 12'(base + 32 * pair + 4 * k);
    return 12'(base + 16 + 32 * pair + 4 * (k - depth));
  endfunction

  function automatic logic [31:0] sign_extend10(int value);
    logic [9:0] bits;
    bits = 10'(value);
    return {{22{bits[9]}}, bits};
  endfunction

  // stimulus settings, clk side

  localparam int PC_OFF = 0;
  localparam int PC_FULL = 1;
  localparam int PC_LINE = 2;
  localparam int PC_RANDOM = 3;

  localparam int X_RANDOM = 0;
  localparam int X_RANGE = 1;
  localparam int X_CONST = 2;
  localparam int X_FULLSCALE = 3;

  localparam int RES_OFF = 0;
  localparam int RES_FOLLOW = 1;
  localparam int RES_RANDOM = 2;

  localparam int RV_RANDOM = 0;
  localparam int RV_SMALL = 1;
  localparam int RV_ZERO = 2;
  localparam int RV_FULL = 3;
  localparam int RV_ECHO = 4;
  localparam int RV_CONST = 5;
  localparam int RV_TINY = 6;

  localparam int ACK_FOLLOW = 0;
  localparam int ACK_MANUAL = 1;

  int pc_mode = PC_OFF;
  int pc_percent = 50;
  int pc_phase = 0;
  int pc_budget = -1;
  int x_mode = X_RANDOM;
  int x_low = -2048;
  int x_high = 2047;
  int x_const [4] = '{0, 0, 0, 0};
  int pc_sent = 0;
  bit pc_pause_in_request = 1'b0;
  int ack_high_count = 0;
  int pc_after_ack = 0;
  logic [15:0] pc_valid_history = '0;

  int res_mode = RES_OFF;
  int res_values = RV_RANDOM;
  int res_percent = 50;
  int res_const [4] = '{0, 0, 0, 0};
  bit res_stall = 1'b0;
  int res_sent = 0;
  int res_after_ack = 0;

  // scripted samples and residues: entry i is driven at the i-th cycle after the script starts
  bit script_pc_valid [4096];
  logic [47:0] script_pc_data [4096];
  bit script_res_valid [4096];
  logic [63:0] script_res_data [4096];
  int script_length = 0;
  int script_index = 0;
  bit script_running = 1'b0;

  // vector stimulus
  logic [51:0] vector_stimulus [8192];
  int vector_length = 0;
  int vector_index = 0;
  bit vector_running = 1'b0;
  int vector_first_edge = 0;

  int ack_mode = ACK_FOLLOW;
  int ack_rise_delay = 12;
  int ack_fall_delay = 20;
  logic ack_manual = 1'b0;
  int request_high_count = 0;
  int request_low_count = 0;
  int request_rise_edge = 0;
  int request_fall_edge = 0;
  int ack_rise_count = 0;

  // echo path model: residues from the codes that leave the block
  int echo_x [4][4096];
  int echo_value [4][4096];
  int echo_in_count = 0;
  int echo_out_count = 0;
  int echo_delay = 12;
  int echo_bow [4] = '{48, -36, 30, 60};
  int echo_compression [4] = '{-30, 24, -18, 12};
  int echo_glitch [4][128];
  logic [13:0] echo_previous [4];
  bit echo_late = 1'b0;

  // passthrough
  logic [159:0] rx_history [8];
  int rx_delay = 0;
  int rx_checked = 0;

  task automatic echo_restart();
    echo_in_count = 0;
    echo_out_count = 0;
    pc_sent = 0;
    res_sent = 0;
    for (int p = 0; p < 4; p++) echo_previous[p] = 14'h2000;
  endtask

  function automatic int next_x(int pair);
    case (x_mode)
      X_RANGE: return rand_range(x_low, x_high);
      X_CONST: return x_const[pair];
      X_FULLSCALE: begin
        int pick;
        pick = rand_range(0, 7);
        if (pick < 3) return -2048;
        if (pick < 5) return 2047;
        if (pick == 5) return -2047;
        return rand_range(-2048, 2047);
      end
      default: return rand_range(-2048, 2047);
    endcase
  endfunction

  function automatic int next_residue(int pair, int index);
    case (res_values)
      RV_SMALL: return rand_range(-256, 255);
      RV_ZERO: return 0;
      RV_CONST: return res_const[pair];
      RV_TINY: return rand_range(-2, 2);
      RV_FULL: begin
        int pick;
        pick = rand_range(0, 3);
        if (pick == 0) return -32768;
        if (pick == 1) return 32767;
        return rand_range(-32768, 32767);
      end
      RV_ECHO: begin
        int source;
        source = index - echo_delay;
        if (source < 0) return 0;
        if (source >= echo_out_count) begin
          echo_late = 1'b1;
          return 0;
        end
        return echo_value[pair][source % 4096];
      end
      default: return rand_range(-32768, 32767);
    endcase
  endfunction

  // residue of the echo path: DAC output less the ideal 4x, in eighths of an LSB
  function automatic int echo_residue(int pair, logic [13:0] code, int x);
    int d;
    int x2;
    int x3;
    int address;
    real error;
    d = int'($signed(code ^ 14'h2000));
    x2 = square_term(x);
    x3 = cube_term(x2, x);
    address = {code[13:10], echo_previous[pair][13:11]};
    error = real'(d - 4 * x) - (real'(echo_bow[pair]) * x2 + real'(echo_compression[pair]) * x3) / 4096.0
            + real'(echo_glitch[pair][address]);
    echo_previous[pair] = code;
    return sat(longint'($rtoi(error * 8.0 + (error >= 0.0 ? 0.5 : -0.5))), 16);
  endfunction

  task automatic drive_pc();
    bit valid;
    logic [47:0] data;
    valid = 1'b0;
    data = {rand32(), rand32()};
    if (vector_running) begin
      if (vector_index < vector_length) begin
        valid = vector_stimulus[vector_index][48];
        data = vector_stimulus[vector_index][47:0];
        vector_index++;
      end else begin
        vector_running = 1'b0;
      end
    end else if (script_running) begin
      if (script_index < script_length) begin
        valid = script_pc_valid[script_index];
        if (valid) data = script_pc_data[script_index];
      end
    end else begin
      case (pc_mode)
        PC_FULL: valid = 1'b1;
        PC_LINE: begin
          pc_phase += 32;
          if (pc_phase >= 45) begin
            pc_phase -= 45;
            valid = 1'b1;
          end
        end
        PC_RANDOM: valid = (rand_range(0, 99) < pc_percent);
        default: valid = 1'b0;
      endcase
      if (pc_budget == 0) valid = 1'b0;
      if (pc_pause_in_request && frz_req === 1'b1 && ack_high_count < 24) valid = 1'b0;
      if (valid) begin
        if (pc_budget > 0) pc_budget--;
        for (int p = 0; p < 4; p++) data[12 * p +: 12] = 12'(next_x(p));
      end
    end
    if (valid) begin
      for (int p = 0; p < 4; p++) echo_x[p][echo_in_count % 4096] = to_signed12(data[12 * p +: 12]);
      echo_in_count++;
      pc_sent++;
      pc_after_ack++;
    end
    pc_valid = valid;
    pc_data = data;
    pc_valid_history = {pc_valid_history[14:0], valid};
  endtask

  task automatic drive_res();
    bit valid;
    logic [63:0] data;
    valid = 1'b0;
    data = {rand32(), rand32()};
    if (script_running) begin
      if (script_index < script_length) begin
        valid = script_res_valid[script_index];
        if (valid) data = script_res_data[script_index];
      end
    end else begin
      case (res_mode)
        RES_FOLLOW: valid = pc_valid_history[7];
        RES_RANDOM: valid = (rand_range(0, 99) < res_percent);
        default: valid = 1'b0;
      endcase
      if (res_stall) valid = 1'b0;
      if (valid) begin
        for (int p = 0; p < 4; p++) data[16 * p +: 16] = 16'(next_residue(p, res_sent));
      end
    end
    if (valid) begin
      res_sent++;
      res_after_ack++;
    end
    res_valid = valid;
    res_data = data;
  endtask

  task automatic drive_ack();
    logic next;
    if (frz_req === 1'b1) begin
      request_high_count++;
      request_low_count = 0;
      if (request_high_count == 1) request_rise_edge = clk_edge;
    end else begin
      request_low_count++;
      request_high_count = 0;
      if (request_low_count == 1) request_fall_edge = clk_edge;
    end
    if (frz_ack === 1'b1) ack_high_count++;
    else ack_high_count = 0;
    next = frz_ack;
    if (ack_mode == ACK_MANUAL) begin
      next = ack_manual;
    end else begin
      if (frz_ack === 1'b0 && frz_req === 1'b1 && request_high_count >= ack_rise_delay) next = 1'b1;
      if (frz_ack === 1'b1 && frz_req !== 1'b1 && request_low_count >= ack_fall_delay) next = 1'b0;
    end
    if (next === 1'b1 && frz_ack !== 1'b1 && frz_req === 1'b1) begin
      ack_rise_count++;
      pc_after_ack = 0;
      res_after_ack = 0;
      capture_log_arm(clk_edge + 1);
    end
    frz_ack = next;
  endtask

  task automatic echo_monitor();
    if (dac_valid === 1'b1 && rst_n_pins[2] === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        echo_value[p][echo_out_count % 4096] =
            echo_residue(p, dac_code[14 * p +: 14], echo_x[p][echo_out_count % 4096]);
      end
      echo_out_count++;
    end
  endtask

  task automatic rx_check();
    for (int i = 7; i > 0; i--) rx_history[i] = rx_history[i - 1];
    rx_history[0] = rx_in;
    if (checker_judging && clk_edge > 16) begin
      if (rx_delay == 0) begin
        for (int j = 0; j < 6 && rx_delay == 0; j++) begin
          if (rx_out === rx_history[j]) rx_delay = j + 1;
        end
        if (rx_delay == 0) fail("rx_out matches no recent rx_in");
        else if (rx_delay != 2) fail($sformatf("passthrough delay is %0d cycles, not 2", rx_delay));
      end else if (rx_out !== rx_history[rx_delay - 1]) begin
        fail($sformatf("rx_out wrong at edge %0d", clk_edge));
      end
      rx_checked++;
    end
    rx_in = {rand32(), rand32(), rand32(), rand32(), rand32()};
  endtask

  // edge records and the reference checker

  typedef struct {
    int          at;
    bit          in_reset;
    logic        pc_valid;
    logic [47:0] pc_data;
    logic        res_valid;
    logic [63:0] res_data;
    logic        frz_ack;
    logic        dac_valid;
    logic [55:0] dac_code;
    logic        frz_req;
  } record_t;

  typedef struct {
    int at;
    int x [4];
  } sample_t;

  typedef struct {
    int opens;
    int closes;
    int value [4][8];
    bit taken;
  } coef_change_t;

  typedef struct {
    int opens;
    int closes;
    logic [3:0] value;
    logic [3:0] taken;
  } enable_change_t;

  record_t records [$];
  sample_t samples [$];
  coef_change_t coef_changes [$];
  enable_change_t enable_changes [$];

  bit checker_hold = 1'b0;
  bit checker_hold_enable = 1'b1;
  bit checker_mute = 1'b0;
  bit checker_pause = 1'b0;
  int handled_fall_edge = -1;
  int valid_outputs = 0;
  bit checker_zero_history = 1'b0;
  int checker_fall_edge = 0;
  int checker_rise_edge = 0;
  int latency = 0;
  int checked_outputs = 0;
  int skipped_outputs = 0;
  int linear_outputs = 0;
  int output_count = 0;
  int ack_low_run = 0;
  logic previous_fr = 1'b0;
  bit rounds_allowed = 1'b0;
  logic [55:0] last_code = {4{14'h2000}};
  int current_coef [4][8];
  logic [3:0] current_enable = '0;
  int history_x2 [4][3];
  int history_x3 [4][3];
  logic [13:0] history_code [4];
  logic [63:0] history_entry [4][3];
  bit history_known [4][3];
  int candidate [2][4][8];
  logic [55:0] model_codes [$];
  bit model_codes_known [$];
  bit record_model_codes = 1'b0;
  int corrected_outputs = 0;

  // capture logs, two so that back-to-back rounds each keep theirs
  int log_from [2];
  int log_ack [2];
  bit log_on [2] = '{1'b0, 1'b0};
  int log_samples [2];
  int log_x [2][4][1200];
  int log_code [2][4][1200];
  int log_edge [2][1200];
  int log_residues [2];
  int log_r [2][4][1600];
  int log_r_edge [2][1600];
  int log_next = 0;
  int log_last = 0;

  task automatic capture_log_arm(int ack_edge);
    log_from[log_next] = ack_edge - 24;
    log_ack[log_next] = ack_edge;
    log_samples[log_next] = 0;
    log_residues[log_next] = 0;
    log_on[log_next] = 1'b1;
    log_last = log_next;
    log_next = 1 - log_next;
  endtask

  task automatic checker_clear_history();
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 3; m++) begin
        history_x2[p][m] = 0;
        history_x3[p][m] = 0;
        history_entry[p][m] = '0;
        history_known[p][m] = checker_zero_history;
      end
      history_code[p] = 14'h2000;
    end
  endtask

  task automatic checker_reset();
    samples.delete();
    coef_changes.delete();
    enable_changes.delete();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) current_coef[p][k] = 0;
    end
    current_enable = '0;
    checker_clear_history();
  endtask

  // one sample at the output: pick the configuration that explains it and advance the history
  task automatic check_sample(sample_t s, logic [55:0] code);
    int coef_count;
    int coef_source [2];
    bit pending_coef;
    bit pending_enable;
    int x2 [4];
    int x3 [4];
    int lane [2][4];
    int dac [2][4];
    bit ok [2];
    int enable_pick [2][4];
    bit enabled [2][4];
    bit unknown [2][4];
    logic [63:0] entry0 [2][4];
    bit entry0_known [2][4];
    int chosen;
    logic [55:0] expected;
    bit expected_known;

    while (coef_changes.size() > 0 && coef_changes[0].closes != OPEN && s.at >= coef_changes[0].closes + 3) begin
      current_coef = coef_changes[0].value;
      void'(coef_changes.pop_front());
    end
    while (enable_changes.size() > 0 && enable_changes[0].closes != OPEN && s.at >= enable_changes[0].closes + 3) begin
      current_enable = enable_changes[0].value;
      void'(enable_changes.pop_front());
    end
    pending_coef = coef_changes.size() > 0 && s.at >= coef_changes[0].opens - 11;
    pending_enable = enable_changes.size() > 0 && s.at >= enable_changes[0].opens - 11;

    coef_count = 0;
    if (!pending_coef || !coef_changes[0].taken) begin
      candidate[coef_count] = current_coef;
      coef_source[coef_count] = 0;
      coef_count++;
    end
    if (pending_coef) begin
      candidate[coef_count] = coef_changes[0].value;
      coef_source[coef_count] = 1;
      coef_count++;
    end

    for (int p = 0; p < 4; p++) begin
      x2[p] = square_term(s.x[p]);
      x3[p] = cube_term(x2[p], s.x[p]);
    end

    for (int c = 0; c < coef_count; c++) begin
      ok[c] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        longint sum;
        int value;
        logic [13:0] lane_code;
        int address;
        bit matched;
        sum = 0;
        for (int m = 0; m < depth; m++) begin
          int a2;
          int a3;
          a2 = (m == 0) ? x2[p] : history_x2[p][m - 1];
          a3 = (m == 0) ? x3[p] : history_x3[p][m - 1];
          sum += longint'(candidate[c][p][m]) * a2 + longint'(candidate[c][p][depth + m]) * a3;
        end
        value = sat(longint'(4 * s.x[p]) + ((sum + 2048) >>> 12), 14);
        lane[c][p] = value;
        lane_code = offset_binary(value);
        address = {lane_code[13:10], history_code[p][13:11]};
        entry0[c][p] = model_table[p][address];
        entry0_known[c][p] = model_table_known[p][address]
            && !(s.at >= table_unknown_from[p][address] - 11 && s.at < table_unknown_to[p][address] + 3);
        matched = 1'b0;
        unknown[c][p] = 1'b0;
        enable_pick[c][p] = 0;
        enabled[c][p] = 1'b0;
        dac[c][p] = value;
        for (int e = 0; e < 2 && !matched; e++) begin
          bit enable;
          bit allowed;
          int d;
          if (e == 0) begin
            enable = current_enable[p];
            allowed = !(pending_enable && enable_changes[0].taken[p]);
          end else begin
            enable = pending_enable ? enable_changes[0].value[p] : current_enable[p];
            allowed = pending_enable;
          end
          if (allowed) begin
            d = value;
            if (enable) begin
              if (!(entry0_known[c][p] && history_known[p][0] && history_known[p][1] && history_known[p][2])) begin
                matched = 1'b1;
                unknown[c][p] = 1'b1;
              end else begin
                int g;
                g = field(entry0[c][p], 0) + field(history_entry[p][0], 1)
                    + field(history_entry[p][1], 2) + field(history_entry[p][2], 3);
                d = sat(longint'(value) + ((g + 2) >>> 2), 14);
              end
            end
            if (!matched && offset_binary(d) === code[14 * p +: 14]) matched = 1'b1;
            if (matched) begin
              enable_pick[c][p] = e;
              enabled[c][p] = enable;
              dac[c][p] = d;
            end
          end
        end
        if (!matched) ok[c] = 1'b0;
      end
    end

    chosen = -1;
    for (int c = 0; c < coef_count && chosen < 0; c++) begin
      if (ok[c]) chosen = c;
    end
    if (chosen < 0) begin
      chosen = 0;
      if (!checker_mute) begin
        string text;
        text = $sformatf("dac_code wrong for the sample at edge %0d:", s.at);
        for (int p = 0; p < 4; p++) begin
          text = {text, $sformatf(" [pair %0d x %0d got %h, lane %0d", p, s.x[p], code[14 * p +: 14], lane[0][p])};
          if (coef_count > 1) text = {text, $sformatf(" or %0d", lane[1][p])};
          text = {text, "]"};
        end
        text = {text, $sformatf(" enables %b", current_enable)};
        fail(text);
      end
    end

    expected_known = 1'b1;
    expected = '0;
    for (int p = 0; p < 4; p++) begin
      bit linear;
      if (unknown[chosen][p]) expected_known = 1'b0;
      expected[14 * p +: 14] = offset_binary(dac[chosen][p]);
      if (pending_enable && enable_pick[chosen][p] == 1) enable_changes[0].taken[p] = 1'b1;
      if (enabled[chosen][p] && !unknown[chosen][p] && dac[chosen][p] != lane[chosen][p]) corrected_outputs++;
      linear = !enabled[chosen][p];
      for (int k = 0; k < 2 * depth; k++) linear &= (candidate[chosen][p][k] == 0);
      if (linear && !checker_mute && code[14 * p +: 14] === offset_binary(4 * s.x[p])) linear_outputs++;
      if (linear && lane[chosen][p] != sat(longint'(4 * s.x[p]), 14)) fail("model: zero coefficients must give 4x");
    end
    if (coef_source[chosen] == 1) coef_changes[0].taken = 1'b1;
    if (!checker_mute) begin
      if (expected_known) checked_outputs++;
      else skipped_outputs++;
    end

    // capture log, then the history
    for (int l = 0; l < 2; l++) begin
      if (log_on[l] && s.at >= log_from[l] && log_samples[l] < 1200) begin
        for (int p = 0; p < 4; p++) begin
          logic [13:0] lane_code;
          lane_code = offset_binary(lane[chosen][p]);
          log_x[l][p][log_samples[l]] = s.x[p];
          log_code[l][p][log_samples[l]] = {lane_code[13:10], 12'(s.x[p])};
        end
        log_edge[l][log_samples[l]] = s.at;
        log_samples[l]++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      history_x2[p][2] = history_x2[p][1];
      history_x2[p][1] = history_x2[p][0];
      history_x2[p][0] = x2[p];
      history_x3[p][2] = history_x3[p][1];
      history_x3[p][1] = history_x3[p][0];
      history_x3[p][0] = x3[p];
      history_entry[p][2] = history_entry[p][1];
      history_entry[p][1] = history_entry[p][0];
      history_entry[p][0] = entry0[chosen][p];
      history_known[p][2] = history_known[p][1];
      history_known[p][1] = history_known[p][0];
      history_known[p][0] = entry0_known[chosen][p];
      history_code[p] = offset_binary(lane[chosen][p]);
    end
    if (record_model_codes) begin
      model_codes.push_back(expected);
      model_codes_known.push_back(expected_known);
    end
  endtask

  task automatic check_record(record_t r);
    int run_before;
    if (r.in_reset) begin
      if (!checker_judging) begin
        checker_judging = 1'b1;
        note("clk domain reset seen, checks start");
      end
      checker_reset();
      if (r.dac_valid !== 1'b0) fail("dac_valid high while the clk domain is in reset");
      if (r.dac_code !== {4{14'h2000}}) fail($sformatf("dac_code %h in reset, not 0x2000", r.dac_code));
      if (r.frz_req !== 1'b0) fail("frz_req high in reset");
      last_code = {4{14'h2000}};
      previous_fr = 1'b0;
    end
    if (!checker_judging) return;

    if (!r.in_reset) begin
      if ($isunknown(r.dac_valid)) fail("dac_valid unknown after reset");
      if ($isunknown(r.frz_req)) fail("frz_req unknown after reset");
    end

    // freeze handshake
    run_before = ack_low_run;
    if (r.frz_ack === 1'b0) ack_low_run++;
    else ack_low_run = 0;
    if (r.frz_req === 1'b1 && previous_fr !== 1'b1) begin
      int gap;
      gap = (model_gap == 0) ? 1 : int'(model_gap);
      checker_rise_edge = r.at;
      if (!rounds_allowed && !checker_mute) fail("frz_req rose with no round started");
      if (run_before < gap && !checker_mute)
        fail($sformatf("frz_req rose after frz_ack was low for %0d cycles, GAP %0d", run_before, model_gap));
    end

    if (!r.in_reset) begin
      if (r.pc_valid === 1'b1) begin
        sample_t s;
        s.at = r.at;
        for (int p = 0; p < 4; p++) s.x[p] = to_signed12(r.pc_data[12 * p +: 12]);
        samples.push_back(s);
      end
      if (r.res_valid === 1'b1) begin
        for (int l = 0; l < 2; l++) begin
          if (log_on[l] && r.at >= log_from[l] && log_residues[l] < 1600) begin
            for (int p = 0; p < 4; p++) log_r[l][p][log_residues[l]] = to_signed16(r.res_data[16 * p +: 16]);
            log_r_edge[l][log_residues[l]] = r.at;
            log_residues[l]++;
          end
        end
      end
      if (r.dac_valid === 1'b1) begin
        sample_t s;
        int measured;
        if (samples.size() == 0) begin
          fail($sformatf("dac_valid at edge %0d with no sample in flight", r.at));
        end else begin
          s = samples.pop_front();
          measured = r.at - s.at + 1;
          if (latency == 0) begin
            latency = measured;
            note($sformatf("latency %0d cycles", latency));
            if (latency > 11) fail($sformatf("latency %0d cycles, above 11", latency));
          end else if (measured != latency) begin
            fail($sformatf("latency %0d cycles at edge %0d, earlier %0d", measured, r.at, latency));
          end
          check_sample(s, r.dac_code);
          output_count++;
        end
        last_code = r.dac_code;
      end else if (r.dac_code !== last_code && !checker_mute) begin
        fail($sformatf("dac_code changed to %h without dac_valid at edge %0d", r.dac_code, r.at));
        last_code = r.dac_code;
      end
      if (samples.size() > 0) begin
        int age;
        age = r.at - samples[0].at + 1;
        if ((latency != 0 && age > latency) || age > 12) begin
          fail($sformatf("no dac_valid for the sample at edge %0d", samples[0].at));
          void'(samples.pop_front());
        end
      end
    end

    if (r.frz_req === 1'b0 && previous_fr === 1'b1 && !r.in_reset && checker_hold_enable && r.at != handled_fall_edge) begin
      checker_fall_edge = r.at;
      checker_hold = 1'b1;
    end
    previous_fr = r.frz_req;
  endtask

  task automatic checker_run();
    while (!checker_hold && !checker_pause && records.size() > 0) begin
      record_t r;
      r = records.pop_front();
      check_record(r);
    end
  endtask

  task automatic release_hold();
    checker_hold = 1'b0;
  endtask

  // configuration changes seen by the lanes; the window closes when the APB transfer ends
  task automatic coef_change_open();
    coef_change_t change;
    change.opens = clk_edge;
    change.closes = OPEN;
    change.value = model_shadow;
    change.taken = 1'b0;
    coef_changes.push_back(change);
  endtask

  task automatic coef_change_close(bit took_effect);
    int last;
    last = coef_changes.size() - 1;
    if (last < 0) return;
    if (took_effect) begin
      coef_changes[last].closes = clk_edge;
    end else begin
      if (coef_changes[last].taken) fail("lanes used coefficients of a refused commit");
      coef_changes.delete(last);
    end
  endtask

  task automatic coef_change_at(int opens, int closes, int value [4][8]);
    coef_change_t change;
    change.opens = opens;
    change.closes = closes;
    change.value = value;
    change.taken = 1'b0;
    coef_changes.push_back(change);
  endtask

  task automatic enable_change_open(logic [3:0] value);
    enable_change_t change;
    change.opens = clk_edge;
    change.closes = OPEN;
    change.value = value;
    change.taken = '0;
    enable_changes.push_back(change);
  endtask

  task automatic enable_change_close(bit took_effect);
    int last;
    last = enable_changes.size() - 1;
    if (last < 0) return;
    if (took_effect) begin
      enable_changes[last].closes = clk_edge;
    end else begin
      if (enable_changes[last].taken != 0) fail("lanes used the enables of a refused CTRL write");
      enable_changes.delete(last);
    end
  endtask

  // clk negedge: record the edge just past, then drive the next one

  always @(negedge clk) begin
    record_t r;
    r.at = clk_edge;
    r.in_reset = (rst_n_pins[2] !== 1'b1);
    r.pc_valid = pc_valid;
    r.pc_data = pc_data;
    r.res_valid = res_valid;
    r.res_data = res_data;
    r.frz_ack = frz_ack;
    r.dac_valid = dac_valid;
    r.dac_code = dac_code;
    r.frz_req = frz_req;
    records.push_back(r);
    if (dac_valid === 1'b1) valid_outputs++;
    rx_check();
    echo_monitor();
    drive_ack();
    drive_pc();
    drive_res();
    if (script_running) begin
      script_index++;
      if (script_index >= script_length) script_running = 1'b0;
    end
    scan_in = 9'(rand32());
    checker_run();
  end

  // pclk side: four-state checks of the APB outputs

  bit pclk_judging = 1'b0;

  always @(negedge pclk) begin
    if (presetn_pins[2] === 1'b0) pclk_judging = 1'b1;
    if (pclk_judging && presetn_pins[2] === 1'b1) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown after reset");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown after reset");
      if ($isunknown(irq)) fail("irq unknown after reset");
    end
  end

  // APB master

  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_EITHER = 2;

  real apb_free_time = -1.0;
  int apb_timeout = 10000;
  int apb_transfers = 0;
  bit apb_abandon_on_reset = 1'b1;
  int apb_expect;
  int apb_waits;
  bit apb_lost;
  bit apb_disturbed;
  real apb_setup_time;
  int apb_setup_cyc;
  logic [31:0] waiting_data;

  // how the setup edge sees the two resets: refused at once, normal, or either
  function automatic int reset_expectation();
    bit own_in;
    bit own_out;
    bit clk_in;
    bit clk_out;
    own_in = (presetn_pins[2] === 1'b0) && (presetn_pins[3] === 1'b0);
    own_out = (presetn_pins[2] === 1'b1) && (presetn_pins[3] === 1'b1);
    clk_in = clk_reset_seen[1] && clk_reset_seen[2] && clk_reset_seen[3];
    clk_out = !clk_reset_seen[1] && !clk_reset_seen[2] && !clk_reset_seen[3] && !clk_reset_seen[4];
    if (own_in || clk_in) return EXPECT_REFUSED;
    if (own_out && clk_out) return EXPECT_NORMAL;
    return EXPECT_EITHER;
  endfunction

  // requests go to one process, so that the simulator builds the transfer once
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  logic [31:0] response_data;
  bit response_error;
  int requests = 0;
  int responses = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
  endtask

  initial begin
    forever begin
      wait (requests != responses);
      apb_execute(request_write, request_address, request_wdata, request_strobe, response_data, response_error);
      responses = requests;
    end
  end

  task automatic apb_execute(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    rdata = '0;
    error = 1'b0;
    apb_lost = 1'b0;
    apb_waits = 0;
    if ($realtime != apb_free_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {address[11:2], 2'(rand32())};
    apb_pwdata = write ? wdata : rand32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(rand32());
    apb_setup_time = $realtime;
    apb_setup_cyc = clk_edge;
    @(negedge pclk);
    apb_expect = reset_expectation();
    apb_penable = 1'b1;
    forever begin
      if (presetn !== 1'b1 && apb_abandon_on_reset) begin
        apb_lost = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (pclk_judging && $isunknown(apb_pready)) fail("apb_pready unknown in an access phase");

      // read data in wait states: zero on a write, held on a read
      if (write && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata %h in a wait state of a write to %h", apb_prdata, address));
      if (apb_waits == 0) waiting_data = apb_prdata;
      else if (apb_prdata !== waiting_data)
        fail($sformatf("apb_prdata changed from %h to %h while the master waits on %h", waiting_data, apb_prdata, address));
      apb_waits++;
      if (apb_waits > apb_timeout) begin
        fail($sformatf("APB transfer to %h never ended", address));
        apb_lost = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    apb_disturbed = (reset_change_time >= apb_setup_time - 60.0);
    if (apb_lost) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_time = $realtime;
      return;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_transfers++;
    if ($isunknown(error)) fail($sformatf("apb_pslverr unknown at the end of a transfer to %h", address));
    if ((write || error) && rdata !== 32'h0)
      fail($sformatf("apb_prdata %h on a %s to %h, not 0", rdata, error ? "refused transfer" : "write", address));
    if (apb_expect == EXPECT_REFUSED && !apb_disturbed) begin
      if (!(error && apb_waits == 0))
        fail($sformatf("transfer to %h set up in reset did not end at once with apb_pslverr", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit error);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, strobe, ignored, error);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s (%h) refused", what, address));
    else if (data !== expected) fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data, input string what);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s (%h) refused", what, address));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("read of %s (%h) not refused", what, address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what,
                          input logic [3:0] strobe = 4'hF);
    bit error;
    apb_write(address, data, strobe, error);
    if (error) fail($sformatf("write of %s (%h) refused", what, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string what,
                               input logic [3:0] strobe = 4'hF);
    bit error;
    apb_write(address, data, strobe, error);
    if (!error) fail($sformatf("write of %s (%h) not refused", what, address));
  endtask

  // writes that the lanes see
  task automatic write_ctrl(logic [31:0] value, bit expect_ok = 1'b1);
    bit error;
    enable_change_open(value[3:0]);
    apb_write(CTRL_ADDR, value, 4'hF, error);
    enable_change_close(!error);
    if (error == expect_ok) fail($sformatf("CTRL write %s", error ? "refused" : "not refused"));
  endtask

  task automatic write_cmd(logic [31:0] value, bit expect_ok = 1'b1);
    bit error;
    if (value[2]) coef_change_open();
    apb_write(CMD_ADDR, value, 4'hF, error);
    if (value[2]) coef_change_close(!error);
    if (error == expect_ok) fail($sformatf("CMD write %h %s", value, error ? "refused" : "not refused"));
    if (!error && value[2]) model_active = model_shadow;
  endtask

  task automatic commit();
    write_cmd(CMD_COMMIT);
  endtask

  task automatic write_coef(int pair, int k, int value);
    write_ok(coef_addr(1'b0, pair, k), 32'(value), "COEF");
    model_shadow[pair][k] = sat(longint'(value), 10);
  endtask

  task automatic write_coefs(int values [4][8]);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2 * depth; k++) write_coef(p, k, values[p][k]);
    end
  endtask

  task automatic check_coefs_body(string what, bit active_too);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2 * depth; k++) begin
        read_expect(coef_addr(1'b0, p, k), sign_extend10(model_shadow[p][k]),
                    $sformatf("%s shadow pair %0d k %0d", what, p, k));
        if (active_too)
          read_expect(coef_addr(1'b1, p, k), sign_extend10(model_active[p][k]),
                      $sformatf("%s active pair %0d k %0d", what, p, k));
      end
    end
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    write_ok(address, value, $sformatf("register %h", address));
    case (address)
      DELAY_ADDR: model_delay = value[7:0];
      STEP_ADDR: model_step = value & 32'hF3F;
      GAP_ADDR: model_gap = value[15:0];
      TBL_ADDR_ADDR: model_tbl_addr = value[10:0];
      CAP_ADDR_ADDR: model_cap_addr = value[10:0];
      IRQ_ENABLE_ADDR: model_irq_enable = value[1:0];
      default: ;
    endcase
  endtask

  // tables and capture memories over APB

  task automatic table_write_entry(int pair, int entry, logic [63:0] value);
    if (model_tbl_addr != 11'({pair[1:0], entry[6:0], 2'b00})) write_reg(TBL_ADDR_ADDR, {pair[1:0], entry[6:0], 2'b00});
    for (int j = 0; j < 4; j++) begin
      write_ok(TBL_DATA_ADDR, {rand32() & 32'hFFFF_0000} | 32'(value[16 * j +: 16]), "TBL_DATA");
      model_tbl_addr++;
    end
    model_table[pair][entry] = value;
    model_table_known[pair][entry] = 1'b1;
    table_unknown_from[pair][entry] = apb_setup_cyc - 400;
    table_unknown_to[pair][entry] = clk_edge;
  endtask

  logic [63:0] table_values [4][128];

  task automatic table_write_all_body();
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) table_write_entry(p, a, table_values[p][a]);
    end
  endtask

  task automatic table_read_entry(int pair, int entry, output logic [63:0] value, output bit ok);
    logic [31:0] data;
    bit error;
    ok = 1'b1;
    value = '0;
    if (model_tbl_addr != 11'({pair[1:0], entry[6:0], 2'b00})) write_reg(TBL_ADDR_ADDR, {pair[1:0], entry[6:0], 2'b00});
    for (int j = 0; j < 4; j++) begin
      apb_read(TBL_DATA_ADDR, data, error);
      if (error) begin
        ok = 1'b0;
        fail($sformatf("table read pair %0d entry %0d field %0d refused", pair, entry, j));
        return;
      end
      if (data[31:16] != 0) fail($sformatf("TBL_DATA read %h is not zero-extended", data));
      value[16 * j +: 16] = data[15:0];
      model_tbl_addr++;
    end
  endtask

  task automatic table_check_entry(int pair, int entry, string what);
    logic [63:0] value;
    bit ok;
    table_read_entry(pair, entry, value, ok);
    if (ok && model_table_known[pair][entry] && value !== model_table[pair][entry])
      fail($sformatf("%s: table pair %0d entry %0d is %h, expected %h", what, pair, entry, value, model_table[pair][entry]));
    if (ok && !model_table_known[pair][entry]) begin
      model_table[pair][entry] = value;
      model_table_known[pair][entry] = 1'b1;
    end
  endtask

  task automatic table_check_all_body(string what);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) table_check_entry(p, a, what);
    end
  endtask

  task automatic cap_read(int pair, int macro, int word, output logic [31:0] data);
    bit error;
    logic [10:0] address;
    address = {pair[1:0], macro[0], word[7:0]};
    if (model_cap_addr != address) write_reg(CAP_ADDR_ADDR, 32'(address));
    apb_read(CAP_DATA_ADDR, data, error);
    if (error) fail($sformatf("capture read pair %0d macro %0d word %0d refused", pair, macro, word));
    else model_cap_addr++;
  endtask

  // resets

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic wait_idle_checker();
    int guard;
    guard = 0;
    while ((checker_hold || records.size() > 0 || samples.size() > 0) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic pulse_rst_n(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic clk_reset_model();
    model_clk_reset();
    rounds_allowed = 1'b0;
  endtask

  task automatic reset_both(real length_ns = 80.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    #(0.37);
    presetn = 1'b1;
    clk_reset_model();
    model_pclk_reset();
    wait_pclk(6);
  endtask

  // adaptation model

  int capture_x [4][512];
  int capture_code [4][512];
  int capture_residue [4][512];
  int model_coef [4][8];
  int touched [4][128];
  logic [63:0] table_before [4][128];
  int sequence_address [4][512];
  real residue_power = 0.0;

  // x(0) is the first lane sample at or after the start edge, which lies 4 to 7 edges before frz_ack
  // was sampled high (port register, sequencer and the capture unit's view of stage 8 take one each)
  int candidates [$];

  task automatic capture_candidates(int l);
    candidates.delete();
    for (int start = log_ack[l] - 7; start <= log_ack[l] - 4; start++) begin
      int index;
      index = -1;
      for (int i = 0; i < log_samples[l] && index < 0; i++) begin
        if (log_edge[l][i] >= start) index = i;
      end
      if (index >= 0 && (candidates.size() == 0 || candidates[candidates.size() - 1] != index))
        candidates.push_back(index);
    end
  endtask

  // fill capture_x, capture_code and capture_residue for a start index; false when the logs do not reach far enough
  function automatic bit capture_fill(int l, int start);
    int first_residue;
    if (start + 512 > log_samples[l]) return 1'b0;
    first_residue = -1;
    for (int j = 0; j < log_residues[l] && first_residue < 0; j++) begin
      if (log_r_edge[l][j] >= log_edge[l][start] + 7) first_residue = j;
    end
    if (first_residue < 0 || first_residue + int'(model_delay) + 512 > log_residues[l]) return 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 512; n++) begin
        capture_x[p][n] = log_x[l][p][start + n];
        capture_code[p][n] = log_code[l][p][start + n];
        capture_residue[p][n] = log_r[l][p][first_residue + int'(model_delay) + n];
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] capture_word(int pair, int macro, int word);
    if (macro == 0) return {16'(capture_code[pair][2 * word + 1]), 16'(capture_code[pair][2 * word])};
    return {16'(capture_residue[pair][2 * word + 1]), 16'(capture_residue[pair][2 * word])};
  endfunction

  function automatic void model_correlate();
    int mu;
    mu = int'(model_step[5:0]);
    for (int p = 0; p < 4; p++) begin
      int x2 [512];
      int x3 [512];
      for (int n = 0; n < 512; n++) begin
        x2[n] = square_term(capture_x[p][n]);
        x3[n] = cube_term(x2[n], capture_x[p][n]);
      end
      for (int k = 0; k < 2 * depth; k++) begin
        longint sum;
        sum = 0;
        for (int n = depth - 1; n < 512; n++) begin
          int b;
          b = (k < depth) ? x2[n - k] : x3[n - (k - depth)];
          sum += longint'(capture_residue[p][n]) * longint'(b);
        end
        model_coef[p][k] = sat(longint'(model_active[p][k]) - rnd(sum, mu), 10);
      end
      for (int k = 2 * depth; k < 8; k++) model_coef[p][k] = 0;
    end
  endfunction

  // table updates n = 1..508 on model_table; records the address sequence
  function automatic void model_update_tables();
    int mu;
    mu = int'(model_step[11:8]);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        touched[p][a] = 0;
        table_before[p][a] = model_table[p][a];
      end
      for (int n = 1; n <= 508; n++) begin
        logic [15:0] now;
        logic [15:0] previous;
        int address;
        now = 16'(capture_code[p][n]);
        previous = 16'(capture_code[p][n - 1]);
        address = {now[15:12], previous[15:13]};
        sequence_address[p][n] = address;
        touched[p][address]++;
        for (int j = 0; j < 4; j++) begin
          model_table[p][address] = with_field(model_table[p][address], j,
              sat(longint'(field(model_table[p][address], j)) - rnd(longint'(capture_residue[p][n + j]), mu), 16));
        end
      end
    end
  endfunction

  function automatic real capture_power();
    real sum;
    sum = 0.0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 512; n++) sum += real'(capture_residue[p][n]) * real'(capture_residue[p][n]);
    end
    return sum / 2048.0;
  endfunction

  // rounds

  localparam int CLOSE_CAPTURE_FULL = 1;
  localparam int CLOSE_TABLES_FULL = 2;
  localparam int CLOSE_TABLES_TOUCHED = 4;
  localparam int CLOSE_TABLES_SAMPLE = 128;
  localparam int CLOSE_IN_LOOP = 8;
  localparam int CLOSE_TABLES_PREFIX = 16;
  localparam int CLOSE_TABLES_UNCHANGED = 32;
  localparam int CLOSE_KNOWN_START = 64;

  int known_start_edge = 0;
  int script_first_edge = 0;

  task automatic start_round(bit expect_ok = 1'b1);
    rounds_allowed = 1'b1;
    write_cmd(CMD_START, expect_ok);
  endtask

  task automatic wait_round_end(int limit_cycles);
    int waited;
    waited = 0;
    while (!checker_hold && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (!checker_hold) fail($sformatf("round did not end within %0d cycles", limit_cycles));
  endtask

  task automatic wait_state(int state, int limit_pclk);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      read_value(STATUS_ADDR, status, "STATUS");
      if (int'(status[2:0]) == state) return;
      waited += 7;
      if (waited > limit_pclk) begin
        fail($sformatf("state %0d not reached, STATUS %h", state, status));
        return;
      end
    end
  endtask

  task automatic check_irq_status(string what);
    logic [31:0] data;
    read_value(IRQ_STATUS_ADDR, data, "IRQ_STATUS");
    if (data[1:0] !== model_irq_status) fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, data[1:0], model_irq_status));
    if (irq !== |(model_irq_status & model_irq_enable)) fail($sformatf("%s: irq %b with status %b enable %b", what, irq, model_irq_status, model_irq_enable));
  endtask

  task automatic clear_irq();
    write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS");
    model_irq_status = '0;
  endtask

  // determine x(0) of a completed capture, from the capture memory or, in a loop, from the new coefficients
  int matching_starts [$];
  int loop_starts [$];
  int loop_log;
  bit loop_pending = 1'b0;
  logic [63:0] loop_tables [4][128];

  task automatic find_capture_start(int l, bit read_memory, output int start);
    logic [31:0] words [4][4];
    logic [31:0] active [4][8];
    start = -1;
    matching_starts.delete();
    capture_candidates(l);
    for (int p = 0; p < 4; p++) begin
      if (read_memory) begin
        cap_read(p, 0, 0, words[p][0]);
        cap_read(p, 0, 1, words[p][1]);
        cap_read(p, 1, 0, words[p][2]);
        cap_read(p, 1, 1, words[p][3]);
      end else begin
        for (int k = 0; k < 2 * depth; k++) read_value(coef_addr(1'b1, p, k), active[p][k], "ACTIVE");
      end
    end
    foreach (candidates[i]) begin
      if (start < 0 && capture_fill(l, candidates[i])) begin
        bit match;
        match = 1'b1;
        if (read_memory) begin
          for (int p = 0; p < 4; p++) begin
            match &= (words[p][0] === capture_word(p, 0, 0)) && (words[p][1] === capture_word(p, 0, 1));
            match &= (words[p][2] === capture_word(p, 1, 0)) && (words[p][3] === capture_word(p, 1, 1));
          end
        end else begin
          model_correlate();
          for (int p = 0; p < 4; p++)
            for (int k = 0; k < 2 * depth; k++) match &= (active[p][k] === sign_extend10(model_coef[p][k]));
        end
        if (match && !read_memory) matching_starts.push_back(candidates[i]);
        if (match) start = candidates[i];
      end
    end
    if (start < 0) begin
      string text;
      text = $sformatf("capture start not found; frz_ack sampled high at edge %0d, candidates", log_ack[l]);
      foreach (candidates[i]) text = {text, $sformatf(" edge %0d", log_edge[l][candidates[i]])};
      if (read_memory) text = {text, $sformatf("; pair 0 code words %h %h, residue words %h %h",
                                               words[0][0], words[0][1], words[0][2], words[0][3])};
      fail(text);
    end else begin
      void'(capture_fill(l, start));
      note($sformatf("capture starts with the sample at edge %0d, frz_ack sampled high at edge %0d",
                     log_edge[l][start], log_ack[l]));
    end
  endtask

  task automatic check_capture_memory(bit full);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int w = 0; w < 256; w++) begin
          if (full || w >= 254 || w == 128 || w == 5) begin
            cap_read(p, macro, w, data);
            if (data !== capture_word(p, macro, w))
              fail($sformatf("capture pair %0d %s word %0d is %h, expected %h", p,
                             macro ? "residue" : "code", w, data, capture_word(p, macro, w)));
          end
        end
      end
    end
  endtask

  task automatic check_touched_tables_body(string what);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        if (touched[p][a] > 0) table_check_entry(p, a, what);
      end
    end
  endtask

  // the most updated entries of each pair, where saturation shows first, and a few others
  task automatic check_sampled_tables(string what);
    for (int p = 0; p < 4; p++) begin
      bit picked [128];
      for (int a = 0; a < 128; a++) picked[a] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        int best;
        best = -1;
        for (int a = 0; a < 128; a++) begin
          if (touched[p][a] > 0 && !picked[a] && (best < 0 || touched[p][a] > touched[p][best])) best = a;
        end
        if (best >= 0) picked[best] = 1'b1;
      end
      for (int i = 0; i < 6; i++) begin
        int a;
        a = rand_range(0, 127);
        if (touched[p][a] > 0) picked[a] = 1'b1;
      end
      for (int a = 0; a < 128; a++) if (picked[a]) table_check_entry(p, a, what);
    end
  endtask

  // after an abort in UPDATE: every table equals some prefix of its updates, in pair order
  logic [63:0] table_now [4][128];
  logic [63:0] table_work [128];

  function automatic bit work_equals_now(int pair);
    for (int a = 0; a < 128; a++) if (table_work[a] !== table_now[pair][a]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_table_prefix(string what);
    int prefix [4];
    bit ok;
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        table_now[p][a] = table_before[p][a];
        if (touched[p][a] > 0) begin
          bit read_ok;
          table_read_entry(p, a, table_now[p][a], read_ok);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      int mu;
      mu = int'(model_step[11:8]);
      for (int a = 0; a < 128; a++) table_work[a] = table_before[p][a];
      prefix[p] = -1;
      if (work_equals_now(p)) prefix[p] = 0;
      for (int n = 1; n <= 508; n++) begin
        int address;
        address = sequence_address[p][n];
        for (int j = 0; j < 4; j++)
          table_work[address] = with_field(table_work[address], j,
              sat(longint'(field(table_work[address], j)) - rnd(longint'(capture_residue[p][n + j]), mu), 16));
        if (work_equals_now(p)) prefix[p] = n;
      end
      for (int a = 0; a < 128; a++) model_table[p][a] = table_now[p][a];
    end
    ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (prefix[p] < 0) ok = 1'b0;
      if (p > 0 && prefix[p] > 0 && prefix[p - 1] != 508) ok = 1'b0;
    end
    if (!ok) fail($sformatf("%s: tables are no prefix of the update sequence (%0d %0d %0d %0d)",
                            what, prefix[0], prefix[1], prefix[2], prefix[3]));
    else note($sformatf("%s: table updates done before the abort %0d %0d %0d %0d",
                        what, prefix[0], prefix[1], prefix[2], prefix[3]));
  endtask

  // resolve the end of a round; the checker waits until the lanes' new coefficients are known
  task automatic close_round_body(bit complete, int cause, int options);
    logic [31:0] status;
    int l;
    int start;
    bit have_capture;

    wait_round_end(2_000_000);
    l = (log_on[log_last] && log_ack[log_last] < checker_fall_edge) ? log_last : 1 - log_last;
    read_value(STATUS_ADDR, status, "STATUS");
    if (options & CLOSE_IN_LOOP) begin
      if (!(status[2:0] inside {3'd1, 3'd2, 3'd3})) fail($sformatf("STATUS %h after a round in a loop", status));
    end else if (status[2:0] != 3'd0) begin
      fail($sformatf("STATUS %h after the round, not IDLE", status));
    end
    have_capture = 1'b0;

    if (complete) begin
      model_rounds = (model_rounds + 1) % 65536;
      if (int'(status[31:16]) != model_rounds) fail($sformatf("ROUNDS %0d, expected %0d", status[31:16], model_rounds));
      if (int'(status[10:8]) != model_cause) fail($sformatf("CAUSE %0d after a completed round, expected %0d", status[10:8], model_cause));
      model_irq_status[0] = 1'b1;
      if (options & CLOSE_KNOWN_START) begin
        start = log_index_at(l, known_start_edge);
        if (start < 0 || !capture_fill(l, start)) begin
          fail($sformatf("capture log holds no sample at edge %0d", known_start_edge));
          start = -1;
        end
      end else begin
        find_capture_start(l, !(options & CLOSE_IN_LOOP), start);
      end
      have_capture = (start >= 0);
      if (have_capture) begin
        residue_power = capture_power();
        if (!(options & CLOSE_IN_LOOP)) check_capture_memory((options & CLOSE_CAPTURE_FULL) != 0);
        model_correlate();
        model_shadow = model_coef;
        model_active = model_coef;
        if (!(options & CLOSE_IN_LOOP)) check_coefs_body("after the round", 1'b1);
        else begin
          for (int p = 0; p < 4; p++)
            for (int k = 0; k < 2 * depth; k++)
              read_expect(coef_addr(1'b1, p, k), sign_extend10(model_active[p][k]), "active after a round in a loop");
        end
        coef_change_at(checker_fall_edge - 4, checker_fall_edge, model_active);
        if (options & CLOSE_IN_LOOP) begin
          // several starts can give the same coefficients; the tables after the next round decide
          loop_tables = model_table;
          loop_log = l;
          loop_starts = matching_starts;
          loop_pending = 1'b1;
        end
        model_update_tables();
        for (int p = 0; p < 4; p++) begin
          for (int a = 0; a < 128; a++) begin
            if (touched[p][a] > 0) begin
              table_unknown_from[p][a] = log_ack[l];
              table_unknown_to[p][a] = checker_fall_edge;
            end
          end
        end
      end
      release_hold();
      if (have_capture && loop_pending && !(options & CLOSE_IN_LOOP)) begin
        bit found;
        found = 1'b0;
        for (int p = 0; p < 4; p++) begin
          for (int a = 0; a < 128; a++) begin
            bit read_ok;
            table_read_entry(p, a, table_now[p][a], read_ok);
          end
        end
        foreach (loop_starts[i]) begin
          if (!found) begin
            bit equal;
            model_table = loop_tables;
            void'(capture_fill(loop_log, loop_starts[i]));
            model_update_tables();
            void'(capture_fill(l, start));
            model_update_tables();
            equal = 1'b1;
            for (int p = 0; p < 4; p++)
              for (int a = 0; a < 128; a++) if (model_table[p][a] !== table_now[p][a]) equal = 1'b0;
            found = equal;
          end
        end
        if (!found) fail("tables after two rounds in a loop match no start of the first capture");
        model_table = table_now;
        loop_pending = 1'b0;
      end else if (have_capture && !(options & CLOSE_IN_LOOP)) begin
        if (options & CLOSE_TABLES_FULL) table_check_all_body("tables after the round");
        else if (options & CLOSE_TABLES_TOUCHED) check_touched_tables_body("tables after the round");
        else if (options & CLOSE_TABLES_SAMPLE) check_sampled_tables("tables after the round");
      end
    end else begin
      if (int'(status[10:8]) != cause) fail($sformatf("CAUSE %0d after the abort, expected %0d", status[10:8], cause));
      if (int'(status[31:16]) != model_rounds) fail($sformatf("ROUNDS %0d changed by an abort", status[31:16]));
      model_cause = cause;
      model_irq_status[1] = 1'b1;
      model_shadow = model_active;
      release_hold();
      check_coefs_body("after the abort", 1'b1);
      if (options & (CLOSE_TABLES_PREFIX | CLOSE_TABLES_UNCHANGED)) begin
        find_capture_start(l, 1'b1, start);
        if (start >= 0) begin
          model_correlate();
          for (int p = 0; p < 4; p++)
            for (int a = 0; a < 128; a++) table_before[p][a] = model_table[p][a];
          model_update_tables();
          model_table = table_before;
          if (options & CLOSE_TABLES_UNCHANGED) check_touched_tables_body("tables after the abort");
          else check_table_prefix("tables after the abort");
        end
      end
    end
    check_irq_status(complete ? "after the round" : "after the abort");
    if (!(options & CLOSE_IN_LOOP)) rounds_allowed = 1'b0;
  endtask

  // long checks run in one process, so that the simulator builds each of them once

  localparam int JOB_CLOSE_ROUND = 0;
  localparam int JOB_CHECK_COEFS = 1;
  localparam int JOB_TABLE_WRITE_ALL = 2;
  localparam int JOB_TABLE_CHECK_ALL = 3;
  localparam int JOB_CHECK_TOUCHED = 4;

  int job_kind;
  int job_arguments [3];
  string job_text;
  int jobs = 0;
  int jobs_done = 0;

  task automatic run_job(int kind, string text, int first = 0, int second = 0, int third = 0);
    job_kind = kind;
    job_text = text;
    job_arguments[0] = first;
    job_arguments[1] = second;
    job_arguments[2] = third;
    jobs++;
    wait (jobs_done == jobs);
  endtask

  initial begin
    forever begin
      wait (jobs != jobs_done);
      case (job_kind)
        JOB_CLOSE_ROUND: close_round_body(job_arguments[0] != 0, job_arguments[1], job_arguments[2]);
        JOB_CHECK_COEFS: check_coefs_body(job_text, job_arguments[0] != 0);
        JOB_TABLE_WRITE_ALL: table_write_all_body();
        JOB_TABLE_CHECK_ALL: table_check_all_body(job_text);
        default: check_touched_tables_body(job_text);
      endcase
      jobs_done = jobs;
    end
  end

  task automatic close_round(bit complete, int cause, int options);
    run_job(JOB_CLOSE_ROUND, "", int'(complete), cause, options);
  endtask

  task automatic check_coefs(string what, bit active_too = 1'b1);
    run_job(JOB_CHECK_COEFS, what, int'(active_too));
  endtask

  task automatic table_write_all();
    run_job(JOB_TABLE_WRITE_ALL, "");
  endtask

  task automatic table_check_all(string what);
    run_job(JOB_TABLE_CHECK_ALL, what);
  endtask

  task automatic check_touched_tables(string what);
    run_job(JOB_CHECK_TOUCHED, what);
  endtask

  // common set-up

  task automatic read_depth();
    logic [31:0] id;
    read_value(ID_ADDR, id, "ID");
    depth = int'(id[7:0]);
    if (id[31:8] !== 24'h4450_01) fail($sformatf("ID %h", id));
    if (depth < 2 || depth > 4) begin
      fail($sformatf("MEMORY_DEPTH %0d read from ID", depth));
      depth = 3;
    end
    note($sformatf("ID %h, MEMORY_DEPTH %0d", id, depth));
  endtask

  task automatic random_coefs(output int values [4][8], input int spread2, input int spread3);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) values[p][k] = 0;
      for (int m = 0; m < depth; m++) begin
        values[p][m] = rand_range(-(spread2 >>> m), spread2 >>> m);
        values[p][depth + m] = rand_range(-(spread3 >>> m), spread3 >>> m);
      end
    end
  endtask

  task automatic random_tables(int spread);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        for (int j = 0; j < 4; j++) table_values[p][a][16 * j +: 16] = 16'(rand_range(-spread, spread));
      end
    end
  endtask

  task automatic zero_tables();
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 128; a++) table_values[p][a] = '0;
    table_write_all();
  endtask

  task automatic finish_bench();
    wait_clk(40);
    wait_idle_checker();
    if (checker_hold) fail("a round end was left unresolved");
    if (!checker_judging) fail("the clk domain reset was never seen");
    note($sformatf("%0d outputs checked, %0d with unknown table history, %0d equal to 4x, %0d APB transfers, %0d passthrough cycles",
                   checked_outputs, skipped_outputs, linear_outputs, apb_transfers, rx_checked));
    if (checked_outputs == 0) fail("no dac_code was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // test helpers

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(0.37);
    presetn = 1'b1;
    clk_reset_model();
    model_pclk_reset();
    wait_pclk(8);
    read_depth();
  endtask

  task automatic wait_ack_rise(int count_before, int limit);
    int waited;
    waited = 0;
    while (ack_rise_count == count_before && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ack_rise_count == count_before) fail("frz_ack was never raised for the round");
  endtask

  task automatic wait_capture_data(int count_before);
    int waited;
    wait_ack_rise(count_before, 100_000);
    waited = 0;
    while ((pc_after_ack < 560 || res_after_ack < 560 + int'(model_delay)) && waited < 400_000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_frz_req(logic level, int limit, output int at_edge);
    int waited;
    waited = 0;
    while (frz_req !== level && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    #(0.01);
    at_edge = level ? request_rise_edge : request_fall_edge;
    if (frz_req !== level) fail($sformatf("frz_req did not go to %b within %0d cycles", level, limit));
  endtask

  task automatic set_ack(logic level, output int at_edge);
    @(negedge clk);
    ack_manual = level;
    ack_mode = ACK_MANUAL;
    at_edge = clk_edge + 1;
  endtask

  task automatic close_abort_quiet(int cause);
    logic [31:0] status;
    wait_clk(4);
    read_value(STATUS_ADDR, status, "STATUS");
    if (status[2:0] != 3'd0) fail($sformatf("STATUS %h after the abort, not IDLE", status));
    if (int'(status[10:8]) != cause) fail($sformatf("CAUSE %0d after the abort, expected %0d", status[10:8], cause));
    model_cause = cause;
    model_irq_status[1] = 1'b1;
    model_shadow = model_active;
    check_coefs("after the abort");
    check_irq_status("after the abort");
    rounds_allowed = 1'b0;
  endtask

  task automatic check_status(int state, string what);
    logic [31:0] status;
    read_value(STATUS_ADDR, status, "STATUS");
    if (int'(status[2:0]) != state) fail($sformatf("%s: STATUS %h, expected state %0d", what, status, state));
  endtask

  // STATUS.PAIR through CORRELATE and UPDATE, until the round ends
  task automatic watch_pairs();
    logic [31:0] status;
    int last_state;
    int last_pair;
    bit seen [2][4];
    int polls;
    for (int s = 0; s < 2; s++) for (int p = 0; p < 4; p++) seen[s][p] = 1'b0;
    last_state = -1;
    last_pair = 0;
    polls = 0;
    do begin
      read_value(STATUS_ADDR, status, "STATUS");
      polls++;
      if (int'(status[2:0]) inside {S_CORRELATE, S_UPDATE}) begin
        seen[int'(status[2:0]) - S_CORRELATE][status[5:4]] = 1'b1;
        if (int'(status[2:0]) == last_state && int'(status[5:4]) < last_pair)
          fail($sformatf("STATUS.PAIR went back from %0d to %0d in state %0d", last_pair, status[5:4], status[2:0]));
        if (int'(status[2:0]) < last_state) fail("sequencer state went back");
        last_state = int'(status[2:0]);
        last_pair = int'(status[5:4]);
      end
    end while (status[2:0] != 3'd0 && polls < 3000);
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 4; p++)
        if (!seen[s][p]) fail($sformatf("STATUS.PAIR %0d never seen in %s", p, s ? "UPDATE" : "CORRELATE"));
  endtask

  // constant lane code of a pair for a constant x, with the active coefficients
  function automatic int constant_address(int pair, int x);
    longint sum;
    int p;
    logic [13:0] code;
    sum = 0;
    for (int m = 0; m < depth; m++)
      sum += longint'(model_active[pair][m]) * square_term(x)
           + longint'(model_active[pair][depth + m]) * cube_term(square_term(x), x);
    p = sat(longint'(4 * x) + ((sum + 2048) >>> 12), 14);
    code = offset_binary(p);
    return {code[13:10], code[13:11]};
  endfunction

  task automatic set_script_sample(int index, int xs [4]);
    script_pc_valid[index] = 1'b1;
    for (int p = 0; p < 4; p++) script_pc_data[index][12 * p +: 12] = 12'(xs[p]);
  endtask

  task automatic clear_script(int length);
    for (int i = 0; i < length; i++) begin
      script_pc_valid[i] = 1'b0;
      script_pc_data[i] = {rand32(), rand32()};
      script_res_valid[i] = 1'b0;
      script_res_data[i] = {rand32(), rand32()};
    end
    script_length = length;
  endtask

  task automatic run_script();
    @(negedge clk);
    script_index = 0;
    script_running = 1'b1;
    while (script_running) @(negedge clk);
  endtask

  // index of the logged sample sampled at an edge
  function automatic int log_index_at(int l, int at_edge);
    for (int i = 0; i < log_samples[l]; i++) begin
      if (log_edge[l][i] == at_edge) return i;
    end
    return -1;
  endfunction

  // workload: every pair at full rate while a round captures and correlates, the sustained window for power

  task automatic test_workload();
    int coefs [4][8];
    real start_time;
    real end_time;
    int start_count;
    int end_count;
    int count;
    int fall_edge;
    int read_edge;
    real read_time;
    int read_count;
    int capture_edge;
    int correlate_edge;
    int rate;
    logic [31:0] status;
    power_up();
    random_coefs(coefs, 60, 40);
    write_coefs(coefs);
    commit();
    random_tables(160);
    table_write_all();
    check_coefs("after the commit");
    write_reg(STEP_ADDR, 32'h041C);
    write_reg(DELAY_ADDR, 32'd5);
    write_ctrl(32'hF);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    x_mode = X_RANDOM;
    res_mode = RES_FOLLOW;
    res_values = RV_SMALL;
    pc_mode = PC_FULL;
    wait_clk(200);

    // Sustained window: CORRELATE, bounded by the last STATUS read in CAPTURE and the first in UPDATE.
    // The engine updates the tables while the lanes read them, so the outputs from the end of the
    // capture on are judged once the round's model has marked the entries it wrote.
    count = ack_rise_count;
    start_round();
    wait_ack_rise(count, 100_000);
    capture_edge = -1;
    correlate_edge = -1;
    do begin
      read_edge = clk_edge;
      read_time = $realtime;
      read_count = valid_outputs;
      read_value(STATUS_ADDR, status, "STATUS in the round");
      if (int'(status[2:0]) == S_CAPTURE) begin
        capture_edge = read_edge;
        start_time = read_time;
        start_count = read_count;
      end
      if (int'(status[2:0]) == S_CORRELATE) correlate_edge = read_edge;
      if (pc_after_ack >= 560 && res_after_ack >= 560 + int'(model_delay)) checker_pause = 1'b1;
    end while (int'(status[2:0]) inside {S_CAPTURE, S_CORRELATE});
    end_time = $realtime;
    end_count = valid_outputs;
    if (int'(status[2:0]) != S_UPDATE) fail($sformatf("STATUS %h after CORRELATE, expected UPDATE", status));
    if (capture_edge < 0 || correlate_edge < 0) fail("CAPTURE or CORRELATE never seen in STATUS");
    if (!checker_pause) fail("the capture was not complete when UPDATE started");
    while (records.size() > 0 && records[0].at < correlate_edge) begin
      record_t r;
      r = records.pop_front();
      check_record(r);
    end
    rate = $rtoi(real'(end_count - start_count) / ((end_time - start_time) / 1000.0) + 0.5);
    if (rate < 1125) fail($sformatf("sample rate %0d MS/s below 1125", rate));
    note($sformatf("window of %0d cycles", $rtoi((end_time - start_time) / period_ns)));

    // the table updates finish at the line's rate
    pc_mode = PC_LINE;
    wait_frz_req(1'b0, 400_000, fall_edge);
    checker_fall_edge = fall_edge;
    handled_fall_edge = fall_edge;
    checker_hold = 1'b1;
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);

    // no entry is written before UPDATE
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        if (table_unknown_to[p][a] == fall_edge) table_unknown_from[p][a] = correlate_edge;
      end
    end
    checker_pause = 1'b0;
    clear_irq();
    pc_mode = PC_OFF;
    wait_clk(40);
    read_expect(STATUS_ADDR, {16'd1, 16'h0}, "STATUS after the workload");
    $display("FIGURE sample_rate_msps %0d", rate);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE passthrough_cycles %0d", rx_delay);
    $display("FIGURE workload_from_ns %0d", $rtoi(start_time));
    $display("FIGURE workload_to_ns %0d", $rtoi(end_time));
    if (corrected_outputs == 0) fail("the glitch tables never changed a code");
  endtask

  // line rate: rounds that converge on a DAC with a bow, a compression and glitches

  task automatic test_gaps();
    real power [6];
    int count;
    power_up();
    zero_tables();
    write_reg(STEP_ADDR, 32'h061D);
    write_reg(DELAY_ADDR, 32'(echo_delay));
    write_reg(GAP_ADDR, 32'd8);
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    write_ctrl(32'hF);
    wait_clk(20);
    echo_restart();
    pc_phase = 0;
    x_mode = X_RANDOM;
    res_values = RV_ECHO;
    res_mode = RES_FOLLOW;
    pc_mode = PC_LINE;
    ack_mode = ACK_FOLLOW;
    wait_clk(200);

    for (int r = 0; r < 4; r++) begin
      count = ack_rise_count;
      start_round();
      wait_capture_data(count);
      write_ctrl(32'h0);
      if (r == 1) watch_pairs();
      close_round(1'b1, 0, (r == 0) ? CLOSE_TABLES_FULL : CLOSE_TABLES_SAMPLE);
      power[r] = residue_power;
      note($sformatf("round %0d: residue power %0.1f, round ended %0d cycles after the start of its update window",
                     r, power[r], checker_fall_edge - log_ack[log_last]));
      clear_irq();
      write_ctrl(32'hF);
      wait_clk(100);
    end
    for (int r = 1; r < 4; r++) begin
      if (!(power[r] < power[r - 1])) fail($sformatf("residue power did not fall in round %0d", r));
    end
    if (!(power[3] < 0.35 * power[0])) fail("residue power fell by less than a factor of 3 over four rounds");
    if (echo_late) fail("echo model ran ahead of the DAC codes");

    // two rounds in a loop; LOOP cleared in the second lets it finish. Samples pause until the capture
    // has started, because the coefficients alone cannot tell where the first capture began.
    pc_pause_in_request = 1'b1;
    count = ack_rise_count;
    start_round();
    write_ctrl(32'h10F);
    wait_capture_data(count);
    write_ctrl(32'h100);
    close_round(1'b1, 0, CLOSE_IN_LOOP);
    power[4] = residue_power;
    wait_capture_data(count + 1);
    write_ctrl(32'h0);
    close_round(1'b1, 0, CLOSE_TABLES_FULL);
    power[5] = residue_power;
    pc_pause_in_request = 1'b0;
    read_expect(CTRL_ADDR, 32'h0, "CTRL after the loop");
    note($sformatf("residue power %0.1f %0.1f %0.1f %0.1f, then %0.1f %0.1f in a loop",
                   power[0], power[1], power[2], power[3], power[4], power[5]));
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);
  endtask

  // one sample a cycle: the table port is only shared through matching lane reads

  task automatic test_fullrate();
    int coefs [4][8];
    int count;
    int address;
    int start_edge;
    logic [31:0] data;
    bit error;
    power_up();
    random_coefs(coefs, 40, 30);
    write_coefs(coefs);
    commit();
    random_tables(100);
    table_write_all();
    write_reg(STEP_ADDR, 32'h041C);
    write_reg(DELAY_ADDR, 32'd5);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    x_mode = X_RANDOM;
    res_values = RV_SMALL;
    res_mode = RES_FOLLOW;
    pc_mode = PC_FULL;
    wait_clk(100);

    // APB table reads at full rate with random data
    for (int i = 0; i < 6; i++) table_check_entry(rand_range(0, 3), rand_range(0, 127), "table read at full rate");

    // a round with random data completes
    count = ack_rise_count;
    start_edge = clk_edge;
    start_round();
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);
    note($sformatf("round at full rate took %0d cycles", checker_fall_edge - start_edge));
    clear_irq();

    // constant data: one lane address only
    write_reg(TBL_LIMIT_ADDR, 32'd600);
    x_const = '{-1500, -1400, -1300, -1600};
    x_mode = X_CONST;
    wait_clk(30);
    address = constant_address(0, x_const[0]);
    table_check_entry(0, address, "table read of the entry that the lane reads");
    write_reg(TBL_ADDR_ADDR, {2'd0, 7'(address ^ 1), 2'd1});
    apb_read(TBL_DATA_ADDR, data, error);
    if (!error) fail("table read of an entry that the lane never reads did not fail at full rate");
    read_expect(TBL_ADDR_ADDR, {2'd0, 7'(address ^ 1), 2'd1}, "TBL_ADDR after a failed read");
    table_check_entry(1, constant_address(1, x_const[1]), "table read of the entry that lane 1 reads");

    // capture codes with P[13] set, then a lane that reads an entry none of them needs
    x_low = 256;
    x_high = 2047;
    x_mode = X_RANGE;
    wait_clk(20);
    count = ack_rise_count;
    start_round();
    wait_capture_data(count);
    x_mode = X_CONST;
    wait_frz_req(1'b0, 100_000, start_edge);
    pc_mode = PC_OFF;
    close_round(1'b0, 4, CLOSE_TABLES_UNCHANGED);
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);
  endtask

  // freeze handshake, aborts in every state, limits

  task automatic test_freeze();
    int coefs [4][8];
    int at_edge;
    int rise;
    int fall;
    logic [31:0] status;
    power_up();
    random_coefs(coefs, 40, 30);
    write_coefs(coefs);
    commit();
    write_reg(GAP_ADDR, 32'd16);
    write_reg(ACK_LIMIT_ADDR, 32'd400);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    x_mode = X_RANDOM;
    res_values = RV_SMALL;
    pc_mode = PC_OFF;
    res_mode = RES_OFF;

    // frz_ack high at the start: the round waits, then frz_req rises GAP cycles after the fall
    set_ack(1'b1, at_edge);
    wait_clk(20);
    start_round();
    wait_clk(300);
    check_status(S_WAIT, "frz_ack high at the start");
    if (frz_req !== 1'b0) fail("frz_req high while frz_ack is high in WAIT");
    set_ack(1'b0, fall);
    wait_frz_req(1'b1, 2000, rise);
    if (rise - fall < 16 || rise - fall > 20) fail($sformatf("frz_req rose %0d cycles after frz_ack fell, GAP 16", rise - fall));

    // frz_ack never rises: cause 2 after ACK_LIMIT
    wait_round_end(3000);
    if (checker_fall_edge - checker_rise_edge < 400 || checker_fall_edge - checker_rise_edge > 404)
      fail($sformatf("frz_req high %0d cycles without frz_ack, ACK_LIMIT 400", checker_fall_edge - checker_rise_edge));
    close_round(1'b0, 2, 0);
    clear_irq();

    // frz_ack pulses in WAIT: counting starts again from its fall; then an abort in REQUEST
    write_reg(GAP_ADDR, 32'd200);
    start_round();
    wait_clk(100);
    set_ack(1'b1, at_edge);
    wait_clk(20);
    set_ack(1'b0, fall);
    wait_frz_req(1'b1, 2000, rise);
    if (rise - fall < 200 || rise - fall > 204) fail($sformatf("frz_req rose %0d cycles after frz_ack fell, GAP 200", rise - fall));
    check_status(S_REQUEST, "waiting for frz_ack");
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, 0);
    clear_irq();

    // frz_ack late but within ACK_LIMIT: the round goes on; then an abort in CAPTURE
    write_reg(GAP_ADDR, 32'd4);
    start_round();
    wait_frz_req(1'b1, 2000, rise);
    while (clk_edge < rise + 400 - 8) @(negedge clk);
    set_ack(1'b1, at_edge);
    wait_clk(60);
    if (frz_req !== 1'b1) fail("round ended although frz_ack rose within ACK_LIMIT");
    check_status(S_CAPTURE, "frz_ack late");
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, 0);
    clear_irq();

    // frz_ack falls in CAPTURE, CORRELATE and UPDATE: cause 3
    for (int state = S_CAPTURE; state <= S_UPDATE; state++) begin
      ack_mode = ACK_FOLLOW;
      wait_clk(40);
      if (state != S_CAPTURE) begin
        res_mode = RES_FOLLOW;
        pc_mode = PC_FULL;
      end
      start_round();
      wait_state(state, 4000);
      set_ack(1'b1, at_edge);
      set_ack(1'b0, fall);
      wait_round_end(100);
      if (checker_fall_edge - fall < 1 || checker_fall_edge - fall > 5)
        fail($sformatf("frz_req fell %0d cycles after frz_ack in state %0d", checker_fall_edge - fall, state));
      close_round(1'b0, 3, 0);
      clear_irq();
      pc_mode = PC_OFF;
      res_mode = RES_OFF;
    end

    // abort in WAIT, CORRELATE, UPDATE and IDLE
    set_ack(1'b1, at_edge);
    wait_clk(10);
    start_round();
    wait_clk(50);
    check_status(S_WAIT, "before the abort in WAIT");
    write_cmd(CMD_ABORT);
    close_abort_quiet(1);
    clear_irq();
    ack_mode = ACK_FOLLOW;
    wait_clk(40);
    for (int state = S_CORRELATE; state <= S_UPDATE; state++) begin
      res_mode = RES_FOLLOW;
      pc_mode = PC_FULL;
      start_round();
      wait_state(state, 4000);
      write_cmd(CMD_ABORT);
      close_round(1'b0, 1, 0);
      clear_irq();
      pc_mode = PC_OFF;
      res_mode = RES_OFF;
      wait_clk(40);
    end
    model_cause = 1;
    write_cmd(CMD_ABORT);
    wait_clk(20);
    read_value(STATUS_ADDR, status, "STATUS");
    if (status[2:0] != 3'd0 || int'(status[10:8]) != model_cause || int'(status[31:16]) != model_rounds)
      fail($sformatf("ABORT in IDLE changed STATUS to %h", status));
    check_irq_status("ABORT in IDLE");
    check_coefs("ABORT in IDLE");

    // frz_ack held high after frz_req falls: the next round of a loop waits in WAIT
    res_mode = RES_FOLLOW;
    pc_mode = PC_LINE;
    ack_fall_delay = 1_000_000;
    start_round();
    write_ctrl(32'h100);
    close_round(1'b1, 0, CLOSE_IN_LOOP);
    wait_clk(600);
    if (frz_req !== 1'b0) fail("frz_req rose again while frz_ack stayed high");
    check_status(S_WAIT, "loop with frz_ack held high");
    ack_fall_delay = 20;
    set_ack(1'b0, fall);
    ack_mode = ACK_FOLLOW;
    wait_frz_req(1'b1, 2000, rise);
    if (rise - fall < 4 || rise - fall > 8) fail($sformatf("frz_req rose %0d cycles after frz_ack fell, GAP 4", rise - fall));
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, 0);
    read_expect(CTRL_ADDR, 32'h0, "CTRL.LOOP after an abort");
    clear_irq();
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);

    // a capture stalled by res_valid ends at ROUND_LIMIT
    write_reg(ROUND_LIMIT_ADDR, 32'd3000);
    res_mode = RES_FOLLOW;
    pc_mode = PC_FULL;
    start_round();
    wait_state(S_CAPTURE, 4000);
    res_stall = 1'b1;
    wait_round_end(5000);
    if (checker_fall_edge - checker_rise_edge < 3000 || checker_fall_edge - checker_rise_edge > 3004)
      fail($sformatf("round ended %0d cycles after frz_req rose, ROUND_LIMIT 3000", checker_fall_edge - checker_rise_edge));
    close_round(1'b0, 5, 0);
    res_stall = 1'b0;
    clear_irq();
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);

    // ROUND_LIMIT below ACK_LIMIT ends the round in REQUEST, and at equal limits cause 2 wins
    set_ack(1'b0, at_edge);
    for (int limit = 150; limit <= 400; limit += 250) begin
      write_reg(ROUND_LIMIT_ADDR, 32'(limit));
      start_round();
      wait_round_end(3000);
      if (checker_fall_edge - checker_rise_edge < limit || checker_fall_edge - checker_rise_edge > limit + 4)
        fail($sformatf("frz_req high %0d cycles without frz_ack, ROUND_LIMIT %0d", checker_fall_edge - checker_rise_edge, limit));
      close_round(1'b0, (limit < 400) ? 5 : 2, 0);
      clear_irq();
    end
    ack_mode = ACK_FOLLOW;
    wait_clk(40);

    // rst_n in a round, frz_ack still high afterwards
    write_reg(ROUND_LIMIT_ADDR, 32'h0010_0000);
    start_round();
    wait_state(S_CAPTURE, 4000);
    set_ack(1'b1, at_edge);
    #(3.3);
    pulse_rst_n(80.5);
    clk_reset_model();
    wait_pclk(8);
    read_expect(STATUS_ADDR, 32'h0, "STATUS after rst_n in a round");
    check_irq_status("after rst_n in a round");
    read_expect(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE after rst_n");
    start_round();
    wait_clk(1500);
    if (frz_req !== 1'b0) fail("frz_req rose after rst_n while frz_ack stayed high");
    check_status(S_WAIT, "after rst_n with frz_ack high");
    set_ack(1'b0, fall);
    ack_mode = ACK_FOLLOW;
    wait_frz_req(1'b1, 2000, rise);
    if (rise - fall < 1 || rise - fall > 4) fail($sformatf("frz_req rose %0d cycles after frz_ack fell, GAP 0", rise - fall));
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, 0);
    clear_irq();
  endtask

  // registers and memories over APB

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
    string name;
  } register_t;

  register_t registers [$];

  task automatic list_registers();
    register_t r;
    registers.delete();
    r.address = CTRL_ADDR;        r.mask = 32'h0000_000F; r.reset = 32'h0;          r.name = "CTRL";        registers.push_back(r);
    r.address = IRQ_ENABLE_ADDR;  r.mask = 32'h0000_0003; r.reset = 32'h0;          r.name = "IRQ_ENABLE";  registers.push_back(r);
    r.address = DELAY_ADDR;       r.mask = 32'h0000_00FF; r.reset = 32'h0;          r.name = "DELAY";       registers.push_back(r);
    r.address = STEP_ADDR;        r.mask = 32'h0000_0F3F; r.reset = 32'h818;        r.name = "STEP";        registers.push_back(r);
    r.address = TBL_LIMIT_ADDR;   r.mask = 32'h0000_FFFF; r.reset = 32'h1000;       r.name = "TBL_LIMIT";   registers.push_back(r);
    r.address = ROUND_LIMIT_ADDR; r.mask = 32'hFFFF_FFFF; r.reset = 32'h0010_0000;  r.name = "ROUND_LIMIT"; registers.push_back(r);
    r.address = ACK_LIMIT_ADDR;   r.mask = 32'h0000_FFFF; r.reset = 32'h1000;       r.name = "ACK_LIMIT";   registers.push_back(r);
    r.address = GAP_ADDR;         r.mask = 32'h0000_FFFF; r.reset = 32'h0;          r.name = "GAP";         registers.push_back(r);
    r.address = TBL_ADDR_ADDR;    r.mask = 32'h0000_07FF; r.reset = 32'h0;          r.name = "TBL_ADDR";    registers.push_back(r);
    r.address = CAP_ADDR_ADDR;    r.mask = 32'h0000_07FF; r.reset = 32'h0;          r.name = "CAP_ADDR";    registers.push_back(r);
  endtask

  function automatic logic [31:0] byte_merge(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8 * b +: 8] = value[8 * b +: 8];
    return result;
  endfunction

  task automatic check_reset_values(string what, bit clk_side, bit pclk_side);
    list_registers();
    if (clk_side) begin
      read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, {what, " ID"});
      read_expect(CMD_ADDR, 32'h0, {what, " CMD"});
      read_expect(STATUS_ADDR, 32'h0, {what, " STATUS"});
      foreach (registers[i]) begin
        if (registers[i].address != IRQ_ENABLE_ADDR) read_expect(registers[i].address, registers[i].reset, {what, " ", registers[i].name});
      end
      for (int w = 0; w < 4; w++) read_expect(12'(WHITEN_ADDR + 4 * w), 32'h0, {what, " WHITEN_COEF"});
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 2 * depth; k++) begin
          read_expect(coef_addr(1'b0, p, k), 32'h0, {what, " COEF"});
          read_expect(coef_addr(1'b1, p, k), 32'h0, {what, " ACTIVE"});
        end
      end
    end
    if (pclk_side) begin
      read_expect(IRQ_STATUS_ADDR, 32'h0, {what, " IRQ_STATUS"});
      read_expect(IRQ_ENABLE_ADDR, 32'h0, {what, " IRQ_ENABLE"});
      if (irq !== 1'b0) fail({what, ": irq high"});
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] current;
    logic [11:0] unmapped [$];
    int at_edge;
    power_up();
    check_reset_values("after power-up", 1'b1, 1'b1);
    list_registers();

    // every register with full strobes, then each strobe pattern
    foreach (registers[i]) begin
      current = registers[i].reset;
      for (int t = 0; t < 3; t++) begin
        value = rand32();
        if (registers[i].address == CTRL_ADDR) value[8] = 1'b0;
        write_ok(registers[i].address, value, registers[i].name);
        current = value & registers[i].mask;
        read_expect(registers[i].address, current, registers[i].name);
      end
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = rand32();
        if (registers[i].address == CTRL_ADDR) value[8] = 1'b0;
        write_ok(registers[i].address, value, registers[i].name, 4'(strobe));
        current = byte_merge(current, value, 4'(strobe)) & registers[i].mask;
        read_expect(registers[i].address, current, $sformatf("%s after strobe %b", registers[i].name, 4'(strobe)));
      end
      write_ok(registers[i].address, registers[i].reset, registers[i].name);
    end
    model_clk_reset();
    model_pclk_reset();

    // CTRL.LOOP with apb_pstrb[1] alone, GLITCH_EN with apb_pstrb[0] alone
    write_ok(CTRL_ADDR, 32'h105, "CTRL", 4'b0001);
    read_expect(CTRL_ADDR, 32'h5, "CTRL after strobe 0001 with LOOP");
    write_ok(CTRL_ADDR, 32'h10A, "CTRL", 4'b0010);
    read_expect(CTRL_ADDR, 32'h105, "CTRL after strobe 0010 with LOOP");
    write_ok(CTRL_ADDR, 32'h0, "CTRL");
    read_expect(CTRL_ADDR, 32'h0, "CTRL");
    check_status(S_IDLE, "after LOOP set in IDLE");

    // coefficients: ten bits, sign-extended, byte strobes
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2 * depth; k++) begin
        value = rand32();
        write_ok(coef_addr(1'b0, p, k), value, "COEF");
        read_expect(coef_addr(1'b0, p, k), sign_extend10(int'(value[9:0])), "COEF");
        current = {22'd0, value[9:0]};
        value = rand32();
        write_ok(coef_addr(1'b0, p, k), value, "COEF", 4'b0001);
        current[7:0] = value[7:0];
        read_expect(coef_addr(1'b0, p, k), sign_extend10(int'(current[9:0])), "COEF after strobe 0001");
        value = rand32();
        write_ok(coef_addr(1'b0, p, k), value, "COEF", 4'b0010);
        current[9:8] = value[9:8];
        read_expect(coef_addr(1'b0, p, k), sign_extend10(int'(current[9:0])), "COEF after strobe 0010");
        write_ok(coef_addr(1'b0, p, k), rand32(), "COEF", 4'b1100);
        read_expect(coef_addr(1'b0, p, k), sign_extend10(int'(current[9:0])), "COEF after strobe 1100");
        model_shadow[p][k] = int'($signed(current[9:0]));
        write_refused(coef_addr(1'b1, p, k), rand32(), "ACTIVE");
      end
    end
    check_coefs("before COMMIT");
    write_cmd(CMD_COMMIT & 32'h0);
    check_coefs("after CMD 0");
    begin
      bit err;
      apb_write(CMD_ADDR, CMD_COMMIT, 4'b0000, err);
      if (err) fail("CMD write with no strobes refused");
    end
    check_coefs("after COMMIT with no strobes");
    begin
      bit err;
      apb_write(CMD_ADDR, CMD_START | CMD_COMMIT, 4'b1110, err);
      if (err) fail("CMD write without apb_pstrb[0] refused");
    end
    wait_clk(20);
    check_status(S_IDLE, "after START without apb_pstrb[0]");
    check_coefs("after COMMIT without apb_pstrb[0]");
    commit();
    check_coefs("after COMMIT");
    for (int p = 0; p < 4; p++) begin
      write_coef(p, 0, 32'h200);
      read_expect(coef_addr(1'b0, p, 0), 32'hFFFF_FE00, "COEF -512");
      write_coef(p, 0, 32'h1FF);
      read_expect(coef_addr(1'b0, p, 0), 32'h0000_01FF, "COEF 511");
    end

    // read-only and write-only registers
    write_refused(ID_ADDR, rand32(), "ID");
    write_refused(ID_ADDR, rand32(), "ID", 4'b0000);
    write_refused(STATUS_ADDR, rand32(), "STATUS");
    read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after writes");
    read_expect(STATUS_ADDR, 32'h0, "STATUS after writes");
    read_expect(CMD_ADDR, 32'h0, "CMD");
    check_coefs("after refused writes");

    // reserved whitening coefficients
    for (int w = 0; w < 4; w++) begin
      write_ok(12'(WHITEN_ADDR + 4 * w), rand32(), "WHITEN_COEF");
      read_expect(12'(WHITEN_ADDR + 4 * w), 32'h0, "WHITEN_COEF");
    end

    // unmapped offsets
    unmapped = '{12'h050, 12'h054, 12'h07C, 12'h080, 12'h0C0, 12'h0FC, 12'h200, 12'h204, 12'h3FC,
                 12'h400, 12'h5A0, 12'h800, 12'h900, 12'hC00, 12'hFFC};
    for (int p = 0; p < 4; p++) begin
      for (int m = depth; m < 4; m++) begin
        unmapped.push_back(12'(12'h100 + 32 * p + 4 * m));
        unmapped.push_back(12'(12'h110 + 32 * p + 4 * m));
        unmapped.push_back(12'(12'h180 + 32 * p + 4 * m));
        unmapped.push_back(12'(12'h190 + 32 * p + 4 * m));
      end
    end
    foreach (unmapped[i]) begin
      read_refused(unmapped[i], $sformatf("unmapped %h", unmapped[i]));
      write_refused(unmapped[i], rand32(), $sformatf("unmapped %h", unmapped[i]));
    end
    check_coefs("after unmapped writes");
    check_reset_values("after unmapped writes", 1'b0, 1'b1);

    // table data: sixteen-bit fields, auto-increment, refused strobes
    write_reg(TBL_ADDR_ADDR, {2'd1, 7'd127, 2'd2});
    for (int i = 0; i < 4; i++) begin
      value = rand32();
      write_ok(TBL_DATA_ADDR, value, "TBL_DATA");
      current = model_tbl_addr;
      model_tbl_addr++;
      if (i == 0) model_table[1][127] = with_field(model_table[1][127], 2, int'(value[15:0]));
      if (i == 1) model_table[1][127] = with_field(model_table[1][127], 3, int'(value[15:0]));
      if (i == 2) model_table[2][0] = with_field(model_table[2][0], 0, int'(value[15:0]));
      if (i == 3) model_table[2][0] = with_field(model_table[2][0], 1, int'(value[15:0]));
      read_expect(TBL_ADDR_ADDR, 32'(model_tbl_addr), "TBL_ADDR after a TBL_DATA write");
    end
    write_reg(TBL_ADDR_ADDR, {2'd1, 7'd127, 2'd2});
    for (int i = 0; i < 4; i++) begin
      logic [15:0] expected_field;
      expected_field = (i == 0) ? model_table[1][127][47:32] : (i == 1) ? model_table[1][127][63:48]
                     : (i == 2) ? model_table[2][0][15:0] : model_table[2][0][31:16];
      read_expect(TBL_DATA_ADDR, {16'd0, expected_field}, "TBL_DATA read back");
      model_tbl_addr++;
    end
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_reg(TBL_ADDR_ADDR, {2'd1, 7'd127, 2'd3});
      write_refused(TBL_DATA_ADDR, rand32(), "TBL_DATA with partial strobes", 4'(strobe));
      read_expect(TBL_ADDR_ADDR, {2'd1, 7'd127, 2'd3}, "TBL_ADDR after a refused write");
    end
    read_expect(TBL_DATA_ADDR, {16'd0, model_table[1][127][63:48]}, "TBL_DATA after refused writes");
    model_tbl_addr++;
    write_reg(TBL_ADDR_ADDR, 32'h7FF);
    value = rand32();
    write_ok(TBL_DATA_ADDR, value, "TBL_DATA at the last field");
    model_table[3][127] = with_field(model_table[3][127], 3, int'(value[15:0]));
    read_expect(TBL_ADDR_ADDR, 32'h0, "TBL_ADDR wraps");
    model_tbl_addr = '0;
    write_reg(TBL_ADDR_ADDR, 32'h7FF);
    read_expect(TBL_DATA_ADDR, {16'd0, value[15:0]}, "TBL_DATA at the last field");
    model_tbl_addr = '0;

    // with the lane idle the port's own read answers in access cycle 1, after a TBL_LIMIT of 0
    write_reg(TBL_LIMIT_ADDR, 32'd0);
    write_reg(TBL_ADDR_ADDR, 32'h7FF);
    read_refused(TBL_DATA_ADDR, "TBL_DATA with TBL_LIMIT 0 and the lane idle");
    read_expect(TBL_ADDR_ADDR, 32'h7FF, "TBL_ADDR after a read that ran out");
    write_reg(TBL_LIMIT_ADDR, 32'd1);
    read_expect(TBL_DATA_ADDR, {16'd0, value[15:0]}, "TBL_DATA with TBL_LIMIT 1 and the lane idle");
    read_expect(TBL_ADDR_ADDR, 32'h0, "TBL_ADDR after a read at TBL_LIMIT 1");
    model_tbl_addr = '0;
    write_reg(TBL_LIMIT_ADDR, 32'h1000);

    // capture words
    write_reg(CAP_ADDR_ADDR, {2'd0, 1'b1, 8'd254});
    begin
      logic [31:0] words [4];
      for (int i = 0; i < 4; i++) begin
        words[i] = rand32();
        write_ok(CAP_DATA_ADDR, words[i], "CAP_DATA");
        model_cap_addr++;
        read_expect(CAP_ADDR_ADDR, 32'(model_cap_addr), "CAP_ADDR after a CAP_DATA write");
      end
      for (int strobe = 0; strobe < 15; strobe++) begin
        write_refused(CAP_DATA_ADDR, rand32(), "CAP_DATA with partial strobes", 4'(strobe));
        read_expect(CAP_ADDR_ADDR, 32'(model_cap_addr), "CAP_ADDR after a refused write");
      end
      write_reg(CAP_ADDR_ADDR, {2'd0, 1'b1, 8'd254});
      for (int i = 0; i < 4; i++) begin
        read_expect(CAP_DATA_ADDR, words[i], "CAP_DATA read back");
        model_cap_addr++;
      end
      read_expect(CAP_ADDR_ADDR, {2'd1, 1'b0, 8'd2}, "CAP_ADDR after reads");
      write_reg(CAP_ADDR_ADDR, 32'h7FF);
      write_ok(CAP_DATA_ADDR, words[0], "CAP_DATA at the last word");
      read_expect(CAP_ADDR_ADDR, 32'h0, "CAP_ADDR wraps");
      write_reg(CAP_ADDR_ADDR, 32'h7FF);
      read_expect(CAP_DATA_ADDR, words[0], "CAP_DATA at the last word");
      model_cap_addr = '0;
      read_expect(CAP_ADDR_ADDR, 32'h0, "CAP_ADDR wraps after a read");
    end

    // interrupts: an abort event, masking and clearing; START and COMMIT written together
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    set_ack(1'b1, at_edge);
    wait_clk(10);
    for (int p = 0; p < 4; p++) write_coef(p, 1, rand_range(-512, 511));
    rounds_allowed = 1'b1;
    write_cmd(CMD_START | CMD_COMMIT);
    wait_clk(40);
    check_coefs("after START and COMMIT together");

    // locked registers and memories while the sequencer waits
    check_status(S_WAIT, "round waiting for frz_ack low");
    list_registers();
    foreach (registers[i]) begin
      if (registers[i].address inside {DELAY_ADDR, STEP_ADDR, TBL_LIMIT_ADDR, ROUND_LIMIT_ADDR, ACK_LIMIT_ADDR, GAP_ADDR}) begin
        read_value(registers[i].address, current, registers[i].name);
        write_refused(registers[i].address, rand32(), {registers[i].name, " while not idle"});
        write_refused(registers[i].address, rand32(), {registers[i].name, " while not idle"}, 4'b0001);
        read_expect(registers[i].address, current, {registers[i].name, " after a refused write"});
      end
    end
    for (int p = 0; p < 4; p++) begin
      write_refused(coef_addr(1'b0, p, 0), rand32(), "COEF while not idle");
      write_refused(coef_addr(1'b0, p, 2 * depth - 1), rand32(), "COEF while not idle");
    end
    check_coefs("after refused coefficient writes");
    write_reg(TBL_ADDR_ADDR, {2'd2, 7'd0, 2'd0});
    write_refused(TBL_DATA_ADDR, rand32(), "TBL_DATA while not idle");
    read_refused(TBL_DATA_ADDR, "TBL_DATA while not idle");
    read_expect(TBL_ADDR_ADDR, {2'd2, 7'd0, 2'd0}, "TBL_ADDR after refused accesses");
    write_reg(CAP_ADDR_ADDR, {2'd0, 1'b1, 8'd255});
    write_refused(CAP_DATA_ADDR, rand32(), "CAP_DATA while not idle");
    read_refused(CAP_DATA_ADDR, "CAP_DATA while not idle");
    read_expect(CAP_ADDR_ADDR, {2'd0, 1'b1, 8'd255}, "CAP_ADDR after refused accesses");
    write_cmd(CMD_START, 1'b0);
    write_cmd(CMD_COMMIT, 1'b0);
    check_coefs("after a refused COMMIT");
    begin
      bit err;
      apb_write(CMD_ADDR, CMD_START | CMD_COMMIT, 4'b1110, err);
      if (err) fail("CMD write without apb_pstrb[0] refused while not idle");
    end
    check_status(S_WAIT, "after START without apb_pstrb[0] while not idle");
    write_ctrl(32'h105);
    read_expect(CTRL_ADDR, 32'h105, "CTRL written while not idle");
    write_ok(WHITEN_ADDR, rand32(), "WHITEN_COEF0 while not idle");
    write_reg(IRQ_ENABLE_ADDR, 32'h2);
    read_expect(IRQ_ENABLE_ADDR, 32'h2, "IRQ_ENABLE while not idle");
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    write_cmd(CMD_ABORT);
    close_abort_quiet(1);
    read_expect(CTRL_ADDR, 32'h5, "CTRL.LOOP cleared by the abort");
    if (irq !== 1'b0) fail("irq high with the enables cleared");
    write_ok(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS");
    write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS", 4'b0000);
    check_irq_status("after writes that clear nothing");
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq high with only DONE enabled");
    write_reg(IRQ_ENABLE_ADDR, 32'h2);
    wait_pclk(2);
    if (irq !== 1'b1) fail("irq low with ABORTED set and enabled");
    write_ok(IRQ_STATUS_ADDR, 32'h1, "IRQ_STATUS");
    check_irq_status("after clearing DONE only");
    write_ok(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS");
    model_irq_status = '0;
    wait_pclk(2);
    check_irq_status("after clearing ABORTED");
    write_ctrl(32'h0);
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    ack_mode = ACK_FOLLOW;
    ack_manual = 1'b0;

    // register traffic next to lane traffic
    pc_mode = PC_RANDOM;
    pc_percent = 80;
    for (int i = 0; i < 20; i++) begin
      write_reg(DELAY_ADDR, rand32());
      read_expect(DELAY_ADDR, 32'(model_delay), "DELAY with lane traffic");
      check_status(S_IDLE, "with lane traffic");
    end
    pc_mode = PC_OFF;
    wait_clk(30);
  endtask

  // resets

  localparam int RESET_CLK = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  task automatic reset_pulse(int kind, real length_ns);
    if (kind != RESET_APB) rst_n = 1'b0;
    if (kind != RESET_CLK) presetn = 1'b0;
    #(length_ns);
    if (kind != RESET_APB) rst_n = 1'b1;
    if (kind != RESET_CLK) presetn = 1'b1;
    if (kind != RESET_APB) clk_reset_model();
    if (kind != RESET_CLK) model_pclk_reset();
  endtask

  function automatic string reset_name(int kind);
    if (kind == RESET_CLK) return "rst_n";
    if (kind == RESET_APB) return "presetn";
    return "both resets";
  endfunction

  // random traffic, random register writes and a random handshake ahead of a reset
  task automatic random_phase(int transfers);
    logic [11:0] choices [$];
    logic [31:0] data;
    bit error;
    checker_mute = 1'b1;
    checker_hold_enable = 1'b0;
    rounds_allowed = 1'b1;
    choices = '{CTRL_ADDR, CMD_ADDR, CMD_ADDR, DELAY_ADDR, STEP_ADDR, ROUND_LIMIT_ADDR, ACK_LIMIT_ADDR, GAP_ADDR,
                TBL_ADDR_ADDR, TBL_DATA_ADDR, CAP_ADDR_ADDR, CAP_DATA_ADDR, IRQ_STATUS_ADDR, IRQ_ENABLE_ADDR,
                12'h100, 12'h104, 12'h124, 12'h150, 12'h170, 12'h050, ID_ADDR, STATUS_ADDR};
    pc_mode = PC_RANDOM;
    pc_percent = 70;
    res_mode = RES_RANDOM;
    res_values = RV_RANDOM;
    ack_mode = ACK_MANUAL;
    for (int i = 0; i < transfers; i++) begin
      logic [11:0] address;
      address = choices[$urandom_range(0, choices.size() - 1)];
      data = $urandom;
      if (address == ROUND_LIMIT_ADDR || address == ACK_LIMIT_ADDR || address == GAP_ADDR) data = data & 32'h7FF;
      if (address == TBL_LIMIT_ADDR) data = data & 32'hFFF;
      if ($urandom_range(0, 3) == 0) apb_read(address, data, error);
      else apb_write(address, data, 4'($urandom), error);
      if ($urandom_range(0, 2) == 0) ack_manual = ~ack_manual;
      wait_clk($urandom_range(0, 40));
    end
  endtask

  task automatic quiet_after_random();
    wait_clk(60);
    checker_mute = 1'b0;
    checker_hold_enable = 1'b1;
    rounds_allowed = 1'b0;
    forget_tables();
    ack_manual = 1'b0;
    pc_mode = PC_FULL;
    x_mode = X_RANDOM;
    res_mode = RES_OFF;
  endtask

  task automatic reset_state_checks(int kind);
    if (kind != RESET_APB) begin
      check_reset_values($sformatf("after %s from a random state", reset_name(kind)), 1'b1, kind == RESET_BOTH);
      wait_clk(300);
      if (frz_req !== 1'b0) fail("frz_req high after reset with no round started");
    end
    if (kind == RESET_APB) begin
      check_reset_values("after presetn from a random state", 1'b0, 1'b1);
      read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after presetn");
    end
  endtask

  task automatic test_resets();
    int coefs [4][8];
    logic [31:0] data;
    bit error;
    power_up();
    random_coefs(coefs, 40, 30);
    x_mode = X_RANDOM;
    res_values = RV_SMALL;

    // rst_n alone in mid-traffic during a round
    write_coefs(coefs);
    commit();
    write_reg(DELAY_ADDR, 32'h55);
    write_reg(GAP_ADDR, 32'd3);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    pc_mode = PC_FULL;
    res_mode = RES_FOLLOW;
    ack_mode = ACK_FOLLOW;
    start_round();
    wait_state(S_CAPTURE, 4000);
    wait_clk(rand_range(0, 200));
    #(0.1 * rand_range(1, 8));
    reset_pulse(RESET_CLK, 80.5);
    wait_pclk(8);
    check_reset_values("after rst_n alone", 1'b1, 1'b0);
    read_expect(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE after rst_n alone");
    check_irq_status("after rst_n alone");
    wait_clk(200);

    // presetn alone in mid-traffic during a round, which goes on to complete
    write_coefs(coefs);
    commit();
    write_reg(DELAY_ADDR, 32'h21);
    write_reg(GAP_ADDR, 32'd5);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    pc_mode = PC_LINE;
    start_round();
    wait_state(S_CAPTURE, 4000);
    #(0.1 * rand_range(1, 8));
    reset_pulse(RESET_APB, 80.5);
    wait_pclk(6);
    check_reset_values("after presetn alone", 1'b0, 1'b1);
    read_expect(DELAY_ADDR, 32'h21, "DELAY after presetn alone");
    read_expect(GAP_ADDR, 32'd5, "GAP after presetn alone");
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2 * depth; k++)
        read_expect(coef_addr(1'b1, p, k), sign_extend10(model_active[p][k]), "ACTIVE after presetn alone");
    close_round(1'b1, 0, 0);
    clear_irq();
    pc_mode = PC_FULL;
    res_mode = RES_OFF;

    // minimum length from a random state: together, rst_n alone, presetn alone
    for (int kind = RESET_BOTH; kind >= RESET_CLK; kind--) begin
      random_phase(40);
      #(0.01 * $urandom_range(1, 900));
      reset_pulse(kind, 80.01);
      if (kind == RESET_APB) begin
        wait_pclk(6);
        reset_state_checks(kind);
        reset_pulse(RESET_CLK, 80.01);
        quiet_after_random();
        wait_pclk(6);
        reset_state_checks(RESET_CLK);
      end else begin
        quiet_after_random();
        wait_pclk(6);
        if (kind == RESET_CLK) begin
          data = 0;
          read_value(IRQ_ENABLE_ADDR, data, "IRQ_ENABLE");
          model_irq_enable = data[1:0];
          write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS");
        end
        reset_state_checks(kind);
      end
    end
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    clear_irq();

    // an access at the pin's release and in each cycle after it
    pc_mode = PC_FULL;
    for (int kind = RESET_CLK; kind <= RESET_BOTH; kind++) begin
      for (int offset = 0; offset < 7; offset++) begin
        logic [31:0] old_delay;
        logic [31:0] new_delay;
        write_reg(DELAY_ADDR, 32'(8'h10 + offset));
        write_reg(GAP_ADDR, 32'(16'h200 + offset));
        old_delay = (kind == RESET_APB) ? 32'(8'h10 + offset) : 32'h0;
        new_delay = 32'(8'h40 + offset);
        @(negedge pclk);
        #(2.5);
        fork
          reset_pulse(kind, 80.0);
          begin
            #(77.5 + 10.0 * offset - 1.0);
            apb_write(DELAY_ADDR, new_delay, 4'hF, error);
            if (apb_expect == EXPECT_NORMAL && error)
              fail($sformatf("write %0d pclk cycles after %s rose refused", offset, reset_name(kind)));
            apb_read(GAP_ADDR, data, error);
            if (!error && data !== ((kind == RESET_APB) ? 32'(16'h200 + offset) : 32'h0))
              fail($sformatf("GAP read %h after %s release + %0d", data, reset_name(kind), offset));
          end
        join
        wait_pclk(8);
        if (kind != RESET_APB) model_gap = 16'h0;
        read_value(DELAY_ADDR, data, "DELAY");
        if (data !== old_delay && data !== new_delay)
          fail($sformatf("DELAY %h after a write at %s release + %0d, expected %h or %h", data, reset_name(kind), offset, old_delay, new_delay));
        read_expect(GAP_ADDR, 32'(model_gap), "GAP after an access at a reset release");
        model_delay = data[7:0];
      end
    end

    // a reset in each cycle of a transfer
    for (int kind = RESET_CLK; kind <= RESET_BOTH; kind++) begin
      for (int step = 0; step < 24; step++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [11:0] address;
        bit write;
        bit lost;
        bit err;
        logic [31:0] result;
        write = (step % 2 == 0);
        address = (kind == RESET_CLK && write) ? IRQ_ENABLE_ADDR : DELAY_ADDR;
        old_value = (address == IRQ_ENABLE_ADDR) ? 32'(rand_range(0, 3)) : 32'(rand_range(1, 255));
        new_value = (address == IRQ_ENABLE_ADDR) ? (old_value ^ 32'h3) : (old_value ^ 32'h5A);
        write_reg(address, old_value);
        write_reg(GAP_ADDR, 32'(rand_range(1, 1000)));
        fork
          begin
            apb_transfer(write, address, new_value, 4'hF, result, err);
            lost = apb_lost;
          end
          begin
            @(negedge pclk);
            #(3.77 * step + 0.123);
            reset_pulse(kind, 80.5);
          end
        join
        wait_pclk(10);
        if (!lost && !err && !write) begin
          logic [31:0] reset_value;
          reset_value = (kind == RESET_APB) ? old_value : 32'h0;
          if (result !== old_value && result !== reset_value)
            fail($sformatf("read with %s at %0.2f ns gave %h, expected %h", reset_name(kind), 3.77 * step, result, old_value));
        end
        begin
          logic [31:0] expected_value;
          bit either;
          either = 1'b0;
          if (kind == RESET_BOTH || (kind == RESET_CLK && address == DELAY_ADDR)) expected_value = 32'h0;
          else if (!write || err) expected_value = old_value;
          else if (!lost) expected_value = new_value;
          else begin
            expected_value = old_value;
            either = 1'b1;
          end
          read_value(address, data, reset_name(kind));
          if (data !== expected_value && !(either && data === new_value))
            fail($sformatf("%h is %h after %s in a transfer at %0.2f ns, expected %h%s", address, data, reset_name(kind),
                           3.77 * step, expected_value, either ? $sformatf(" or %h", new_value) : ""));
        end
        read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after a reset in a transfer");
        read_expect(GAP_ADDR, 32'(model_gap), "GAP after a reset in a transfer");
        if (kind != RESET_CLK) model_irq_enable = '0;
        write_reg(IRQ_ENABLE_ADDR, 32'h0);
      end
    end

    // presetn and rst_n alone while a table read waits for the port
    x_const = '{-1500, -1400, -1300, -1600};
    x_mode = X_CONST;
    pc_mode = PC_FULL;
    for (int kind = RESET_APB; kind >= RESET_CLK; kind--) begin
      bit err;
      write_reg(TBL_LIMIT_ADDR, 32'd3000);
      write_reg(DELAY_ADDR, 32'h3C);
      write_reg(GAP_ADDR, 32'h77);
      write_reg(TBL_ADDR_ADDR, {2'd0, 7'(constant_address(0, x_const[0]) ^ 7'h11), 2'd0});
      fork
        begin
          apb_read(TBL_DATA_ADDR, data, err);
          if (!apb_lost && !err) fail($sformatf("table read with %s pending gave data", reset_name(kind)));
        end
        begin
          wait_pclk(30);
          reset_pulse(kind, 80.5);
        end
      join
      wait_pclk(8);
      if (kind == RESET_CLK) model_gap = 16'h0;
      for (int i = 0; i < 30; i++) begin
        read_expect(DELAY_ADDR, (kind == RESET_APB) ? 32'h3C : 32'h0, "DELAY after a reset in a pending table read");
        read_expect(GAP_ADDR, 32'(model_gap), "GAP after a reset in a pending table read");
        read_expect(ID_ADDR, {24'h4450_01, 8'(depth)}, "ID after a reset in a pending table read");
      end
    end
    pc_mode = PC_OFF;
    wait_clk(40);
  endtask

  // full scale

  task automatic run_fullscale_round(int residue0, int residue1, int residue2, int residue3, logic [31:0] step, bit random_full);
    write_reg(STEP_ADDR, step);
    res_const = '{residue0, residue1, residue2, residue3};
    res_values = random_full ? RV_FULL : RV_CONST;
    start_round();
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);
    clear_irq();
  endtask

  task automatic test_fullscale();
    int coefs [4][8];
    int outputs_before;
    int linear_before;
    int saturated_low;
    int saturated_high;
    int in_range;
    int at_low;
    int at_high;
    power_up();

    // zero coefficients give 4x exactly, x = -2048 included
    pc_mode = PC_FULL;
    for (int pass = 0; pass < 2; pass++) begin
      x_mode = (pass == 0) ? X_FULLSCALE : X_RANDOM;
      wait_clk(30);
      outputs_before = output_count;
      linear_before = linear_outputs;
      wait_clk(600);
      if (linear_outputs - linear_before != 4 * (output_count - outputs_before))
        fail($sformatf("zero coefficients: %0d of %0d codes equal 4x", linear_outputs - linear_before,
                       4 * (output_count - outputs_before)));
    end

    // extreme coefficients at full-scale input saturate p at both ends
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) coefs[p][k] = 0;
      for (int m = 0; m < depth; m++) begin
        coefs[p][m] = (p == 0 || p == 2) ? 511 : -512;
        coefs[p][depth + m] = (p == 0 || p == 3) ? 511 : -512;
      end
    end
    write_coefs(coefs);
    commit();
    x_mode = X_FULLSCALE;
    wait_clk(800);
    pc_mode = PC_OFF;
    wait_clk(20);

    // full-scale residues over several rounds saturate coefficients and table fields
    zero_tables();
    write_reg(DELAY_ADDR, 32'd3);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    pc_phase = 0;
    pc_mode = PC_LINE;
    x_mode = X_FULLSCALE;
    res_mode = RES_FOLLOW;
    ack_mode = ACK_FOLLOW;
    wait_clk(100);
    run_fullscale_round(32767, 32767, 32767, 32767, 32'h0400, 1'b0);
    run_fullscale_round(32767, 32767, 32767, 32767, 32'h0400, 1'b0);
    saturated_low = 0;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 128; a++)
        for (int j = 0; j < 4; j++) if (field(model_table[p][a], j) == -32768) saturated_low++;
    run_fullscale_round(-32768, -32768, -32768, -32768, 32'h0400, 1'b0);
    run_fullscale_round(-32768, -32768, -32768, -32768, 32'h0400, 1'b0);
    run_fullscale_round(-32768, -32768, -32768, -32768, 32'h0400, 1'b0);
    saturated_high = 0;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 128; a++)
        for (int j = 0; j < 4; j++) if (field(model_table[p][a], j) == 32767) saturated_high++;
    note($sformatf("table fields saturated: %0d at -32768, then %0d at 32767", saturated_low, saturated_high));
    if (saturated_low == 0 || saturated_high == 0) fail("full-scale rounds did not saturate any table field");
    run_fullscale_round(0, 0, 0, 0, 32'h0F3F, 1'b1);
    run_fullscale_round(32767, -32768, 32767, -32768, 32'h0000, 1'b0);
    run_fullscale_round(0, 0, 0, 0, 32'h0529, 1'b1);

    // saturated tables at the DAC
    write_ctrl(32'hF);
    pc_mode = PC_FULL;
    wait_clk(800);
    x_mode = X_RANDOM;
    wait_clk(400);
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);

    // residues of -2 to 2 and a step shift of 10 bring the low bits of the correlations into the new
    // coefficients. Pairs 2 and 3 start near the limits, so that a step within range saturates.
    random_coefs(coefs, 40, 30);
    for (int k = 0; k < 2 * depth; k++) begin
      coefs[2][k] = rand_range(470, 511);
      coefs[3][k] = rand_range(-512, -470);
    end
    write_coefs(coefs);
    commit();
    write_ctrl(32'h0);
    write_reg(STEP_ADDR, 32'h000A);
    x_low = -1024;
    x_high = 1023;
    x_mode = X_RANGE;
    res_values = RV_TINY;
    res_mode = RES_FOLLOW;
    pc_phase = 0;
    pc_mode = PC_LINE;
    wait_clk(100);
    start_round();
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);
    clear_irq();
    in_range = 0;
    at_low = 0;
    at_high = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2 * depth; k++) begin
        if (model_active[p][k] == -512) at_low++;
        else if (model_active[p][k] == 511) at_high++;
        else if (p < 2) in_range++;
      end
    end
    note($sformatf("small step: %0d coefficients of pairs 0 and 1 inside the range, %0d at -512, %0d at 511",
                   in_range, at_low, at_high));
    if (in_range < 2 * depth || at_low == 0 || at_high == 0)
      fail("the small step round left too few coefficients inside the range or none at a limit");
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);
  endtask

  // ends of the capture, refused accesses in a round, aborts and the shadow set

  task automatic start_script();
    @(negedge clk);
    #(0.05);
    script_index = 0;
    script_running = 1'b1;
    script_first_edge = clk_edge + 2;
    while (script_running) @(negedge clk);
  endtask

  task automatic refused_in_round(string state);
    write_reg(TBL_ADDR_ADDR, {2'd0, 7'd9, 2'd1});
    write_refused(TBL_DATA_ADDR, rand32(), {"TBL_DATA write in ", state});
    read_refused(TBL_DATA_ADDR, {"TBL_DATA read in ", state});
    read_expect(TBL_ADDR_ADDR, {2'd0, 7'd9, 2'd1}, {"TBL_ADDR after refused accesses in ", state});
    write_reg(CAP_ADDR_ADDR, {2'd1, 1'b0, 8'd5});
    write_refused(CAP_DATA_ADDR, rand32(), {"CAP_DATA write in ", state});
    read_refused(CAP_DATA_ADDR, {"CAP_DATA read in ", state});
    read_expect(CAP_ADDR_ADDR, {2'd1, 1'b0, 8'd5}, {"CAP_ADDR after refused accesses in ", state});
    write_refused(DELAY_ADDR, 32'(~model_delay), {"DELAY write in ", state});
    write_refused(STEP_ADDR, 32'h0, {"STEP write in ", state});
    write_refused(coef_addr(1'b0, 2, 1), rand32(), {"COEF write in ", state});
    write_cmd(CMD_START, 1'b0);
    read_expect(DELAY_ADDR, 32'(model_delay), {"DELAY after a refused write in ", state});
    read_expect(STEP_ADDR, model_step, {"STEP after a refused write in ", state});
  endtask

  task automatic test_ends();
    int coefs [4][8];
    logic [63:0] entry;
    bit ok;
    int count;
    int corrected;
    int placed;
    int index;
    power_up();

    // glitch tables at power-up: whatever the macros hold must not reach dac_code
    for (int a = 0; a < 4; a++) begin
      table_read_entry(a, 37 * a + 5, entry, ok);
      note($sformatf("table %0d entry %0d after power-up: %h", a, 37 * a + 5, entry));
    end
    random_coefs(coefs, 50, 40);
    write_coefs(coefs);
    commit();
    x_mode = X_RANDOM;
    pc_mode = PC_RANDOM;
    pc_percent = 60;
    wait_clk(600);
    random_tables(400);
    table_write_all();
    wait_clk(300);
    if (corrected_outputs != 0) fail("glitch correction seen with GLITCH_EN clear");
    for (int p = 0; p < 4; p++) begin
      corrected = corrected_outputs;
      write_ctrl(32'((2 << p) - 1));
      wait_clk(400);
      if (corrected_outputs == corrected) fail($sformatf("GLITCH_EN of pair %0d changed no code", p));
    end
    write_ctrl(32'h0);
    pc_mode = PC_OFF;
    wait_clk(40);

    // capture ends: r(0..M-2) and the samples after 508 must not reach the tables or the correlation
    write_reg(STEP_ADDR, 32'h021A);
    write_reg(DELAY_ADDR, 32'd6);
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    ack_mode = ACK_FOLLOW;
    res_mode = RES_OFF;
    count = ack_rise_count;
    start_round();
    wait_ack_rise(count, 10000);
    wait_clk(30);
    clear_script(1200);
    for (int n = 0; n < 512; n++) begin
      int xs [4];
      for (int p = 0; p < 4; p++) xs[p] = (n <= 508) ? rand_range(256, 2047) : rand_range(-2048, -256);
      set_script_sample(n, xs);
    end
    placed = 0;
    for (int i = 7; i < 1200 && placed < 6 + 512; i++) begin
      if (rand_range(0, 3) != 0) begin
        int n;
        script_res_valid[i] = 1'b1;
        n = placed - 6;
        for (int p = 0; p < 4; p++) begin
          int value;
          if (n < 0) value = rand_range(-32768, 32767);
          else if (n < depth - 1) value = 30000;
          else if (n > 508) value = -30000;
          else value = rand_range(-64, 64);
          script_res_data[i][16 * p +: 16] = 16'(value);
        end
        placed++;
      end
    end
    start_script();
    known_start_edge = script_first_edge;
    close_round(1'b1, 0, CLOSE_KNOWN_START | CLOSE_CAPTURE_FULL | CLOSE_TABLES_TOUCHED);
    for (int p = 0; p < 4; p++) begin
      for (int n = 509; n < 512; n++) begin
        logic [15:0] now;
        logic [15:0] previous;
        now = 16'(capture_code[p][n]);
        previous = 16'(capture_code[p][n - 1]);
        table_check_entry(p, {now[15:12], previous[15:13]}, "table entry of a sample after 508");
      end
    end
    clear_irq();

    // table and capture accesses during a round: refused with no effect
    set_ack(1'b1, index);
    wait_clk(10);
    start_round();
    wait_clk(40);
    refused_in_round("WAIT");
    write_cmd(CMD_ABORT);
    close_abort_quiet(1);
    ack_mode = ACK_FOLLOW;
    ack_manual = 1'b0;
    wait_clk(40);
    start_round();
    wait_state(S_CAPTURE, 4000);
    refused_in_round("CAPTURE");
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, 0);
    clear_irq();
    res_values = RV_SMALL;
    res_mode = RES_FOLLOW;
    pc_phase = 0;
    pc_mode = PC_LINE;
    write_reg(STEP_ADDR, 32'h041C);
    start_round();
    wait_state(S_UPDATE, 8000);
    refused_in_round("UPDATE");
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);
    table_check_entry(0, 9, "table entry after a refused write");
    clear_irq();

    // abort after CORRELATE: the shadow set returns to the active set, so a COMMIT changes nothing
    random_coefs(coefs, 50, 40);
    write_coefs(coefs);
    start_round();
    wait_state(S_UPDATE, 8000);
    write_cmd(CMD_ABORT);
    close_round(1'b0, 1, CLOSE_TABLES_PREFIX);
    commit();
    check_coefs("COMMIT after an abort");
    clear_irq();

    // a round that starts with an uncommitted shadow set correlates from the active set
    random_coefs(coefs, 50, 40);
    write_coefs(coefs);
    start_round();
    close_round(1'b1, 0, CLOSE_TABLES_SAMPLE);
    clear_irq();
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    wait_clk(40);
  endtask

  // vectors of the reference model

  logic [51:0] file_stimulus [8192];
  logic [59:0] file_dac [8192];
  logic [63:0] file_table [512];
  logic [15:0] file_config [64];
  logic [31:0] file_capture [8192];
  logic [11:0] file_coef [256];
  logic [63:0] file_final [512];

  function automatic int loaded_length(int limit, bit stimulus);
    for (int i = 0; i < limit; i++) begin
      if (stimulus ? file_stimulus[i][51] : file_dac[i][59]) return i;
    end
    return limit;
  endfunction

  task automatic load_tables_from_file();
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 128; a++) table_values[p][a] = file_table[128 * p + a];
    table_write_all();
  endtask

  task automatic run_lane_case(string name);
    int length;
    int dac_length;
    int glitch;
    int coefs [4][8];
    int valid_seen;
    int compared;
    int model_compared;
    logic [55:0] valid_codes [$];
    for (int i = 0; i < 8192; i++) begin
      file_stimulus[i] = {1'b1, 51'd0};
      file_dac[i] = {1'b1, 59'd0};
    end
    $readmemh({"tests/cases/", name, ".stim.hex"}, file_stimulus);
    $readmemh({"tests/cases/", name, "_m", $sformatf("%0d", depth), ".dac.hex"}, file_dac);
    $readmemh({"tests/cases/", name, "_m", $sformatf("%0d", depth), ".cfg.hex"}, file_config);
    length = loaded_length(8192, 1'b1);
    dac_length = loaded_length(8192, 1'b0);
    if (length < 100 || dac_length != length + 10 || int'(file_config[0]) != depth) begin
      fail($sformatf("case %s: %0d stimulus lines, %0d dac lines, depth %0d", name, length, dac_length, file_config[0]));
      return;
    end
    glitch = int'(file_config[1][3:0]);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) coefs[p][k] = 0;
      for (int k = 0; k < 2 * depth; k++) coefs[p][k] = int'($signed(file_config[2 + 2 * depth * p + k][9:0]));
    end
    if (glitch != 0) begin
      $readmemh({"tests/cases/", name, ".table.hex"}, file_table);
      load_tables_from_file();
    end
    write_coefs(coefs);
    commit();
    write_ctrl(32'(glitch));
    wait_clk(40);
    wait_idle_checker();
    for (int i = 0; i < length; i++) vector_stimulus[i] = file_stimulus[i];
    vector_length = length;
    model_codes.delete();
    model_codes_known.delete();
    record_model_codes = 1'b1;
    @(negedge clk);
    #(0.05);
    vector_index = 0;
    vector_running = 1'b1;
    vector_first_edge = clk_edge + 2;
    @(negedge clk);
    valid_seen = 0;
    compared = 0;
    while (clk_edge + 1 - vector_first_edge < dac_length) begin
      int line;
      @(negedge clk);
      line = clk_edge + 1 - vector_first_edge;
      if (line >= 0 && line < dac_length) begin
        if (dac_valid !== file_dac[line][56]) fail($sformatf("case %s line %0d: dac_valid %b, expected %b", name, line, dac_valid, file_dac[line][56]));
        if (file_dac[line][56]) begin
          valid_seen++;
          valid_codes.push_back(file_dac[line][55:0]);
        end
        if (glitch == 0 || valid_seen > 3) begin
          compared++;
          if (dac_code !== file_dac[line][55:0])
            fail($sformatf("case %s line %0d: dac_code %h, expected %h", name, line, dac_code, file_dac[line][55:0]));
        end
      end
    end
    wait_clk(4);
    record_model_codes = 1'b0;
    model_compared = 0;
    if (model_codes.size() != valid_codes.size())
      fail($sformatf("case %s: the bench model saw %0d samples, the file %0d", name, model_codes.size(), valid_codes.size()));
    for (int i = 0; i < model_codes.size() && i < valid_codes.size(); i++) begin
      if (model_codes_known[i]) begin
        model_compared++;
        if (model_codes[i] !== valid_codes[i])
          fail($sformatf("case %s sample %0d: bench model %h, reference model %h", name, i, model_codes[i], valid_codes[i]));
      end
    end
    note($sformatf("case %s_m%0d: %0d lines compared at the pins, %0d samples of the bench model", name, depth, compared, model_compared));
    write_ctrl(32'h0);
  endtask

  task automatic run_adapt_case();
    int rounds;
    int coefs [4][8];
    int lines;
    string base;
    base = $sformatf("tests/cases/adapt_m%0d", depth);
    $readmemh({base, ".cfg.hex"}, file_config);
    $readmemh({base, ".cap.hex"}, file_capture);
    $readmemh({base, ".coef.hex"}, file_coef);
    $readmemh("tests/cases/adapt.table.hex", file_table);
    $readmemh({base, ".tabout.hex"}, file_final);
    rounds = int'(file_config[1]);
    if (int'(file_config[0]) != depth || rounds < 1 || rounds > 4) begin
      fail($sformatf("adaptation case: depth %0d, %0d rounds", file_config[0], rounds));
      return;
    end
    load_tables_from_file();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) coefs[p][k] = 0;
      for (int k = 0; k < 2 * depth; k++)
        coefs[p][k] = int'($signed(file_config[2 + 2 * rounds + 2 * depth * p + k][9:0]));
    end
    write_coefs(coefs);
    commit();
    write_reg(IRQ_ENABLE_ADDR, 32'h3);
    ack_mode = ACK_FOLLOW;
    pc_mode = PC_OFF;
    res_mode = RES_OFF;
    for (int r = 0; r < rounds; r++) begin
      int count;
      int delay;
      int placed;
      int mismatches;
      delay = int'(file_config[2 + 2 * r][7:0]);
      write_reg(DELAY_ADDR, 32'(delay));
      write_reg(STEP_ADDR, 32'(file_config[3 + 2 * r]));
      count = ack_rise_count;
      start_round();
      wait_ack_rise(count, 10000);
      wait_clk(30);
      clear_script(1200);
      for (int n = 0; n < 512; n++) begin
        int xs [4];
        for (int p = 0; p < 4; p++) begin
          logic [31:0] word;
          logic [15:0] code;
          word = file_capture[2048 * r + 512 * p + n / 2];
          code = (n % 2) ? word[31:16] : word[15:0];
          xs[p] = to_signed12(code[11:0]);
        end
        set_script_sample(n, xs);
      end
      placed = 0;
      for (int i = 7; i < 1200 && placed < delay + 512; i++) begin
        script_res_valid[i] = 1'b1;
        for (int p = 0; p < 4; p++) begin
          if (placed >= delay) begin
            logic [31:0] word;
            int n;
            n = placed - delay;
            word = file_capture[2048 * r + 512 * p + 256 + n / 2];
            script_res_data[i][16 * p +: 16] = (n % 2) ? word[31:16] : word[15:0];
          end
        end
        placed++;
      end
      script_length = 7 + delay + 512 + 2;
      start_script();
      known_start_edge = script_first_edge;
      close_round(1'b1, 0, CLOSE_KNOWN_START);
      mismatches = 0;
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 256; w++) begin
          if (capture_word(p, 0, w) !== file_capture[2048 * r + 512 * p + w]) mismatches++;
          if (capture_word(p, 1, w) !== file_capture[2048 * r + 512 * p + 256 + w]) mismatches++;
        end
        for (int k = 0; k < 2 * depth; k++) begin
          if (model_active[p][k] != int'($signed(file_coef[8 * depth * r + 2 * depth * p + k][9:0]))) begin
            fail($sformatf("adaptation round %0d pair %0d k %0d: bench model %0d, reference model %0d", r, p, k,
                           model_active[p][k], int'($signed(file_coef[8 * depth * r + 2 * depth * p + k][9:0]))));
          end
        end
      end
      if (mismatches != 0) fail($sformatf("adaptation round %0d: %0d capture words differ from the reference model", r, mismatches));
      clear_irq();
    end
    lines = 0;
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 128; a++) begin
        if (model_table[p][a] !== file_final[128 * p + a]) lines++;
      end
    end
    if (lines != 0) fail($sformatf("adaptation case: %0d table entries of the bench model differ from the reference model", lines));
    table_check_all("tables after the adaptation case");
  endtask

  task automatic test_vectors();
    power_up();
    run_lane_case("lane");
    reset_both();
    run_lane_case("lane_zero");
    reset_both();
    run_adapt_case();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "fullrate": test_fullrate();
      "freeze": test_freeze();
      "registers": test_registers();
      "resets": test_resets();
      "fullscale": test_fullscale();
      "ends": test_ends();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  endtask

  // main

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < 8; i++) void'(rand32());
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        model_shadow[p][k] = 0;
        model_active[p][k] = 0;
        current_coef[p][k] = 0;
      end
      for (int a = 0; a < 128; a++) echo_glitch[p][a] = rand_range(-3, 3);
      echo_previous[p] = 14'h2000;
    end
    forget_tables();
    checker_clear_history();
    for (int i = 0; i < 8; i++) rx_history[i] = '0;
    watchdog_ns = 2_000_000.0;
    fork
      begin
        #0.3183099;
        forever #(half_period) clk = ~clk;
      end
      begin
        #2.7182818;
        forever #5.0 pclk = ~pclk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    run_test();
  end

endmodule
