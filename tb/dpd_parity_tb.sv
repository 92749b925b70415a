`timescale 1ns/1fs

module dpd_parity_tb;

  // register map
  localparam logic [11:0] ID_ADDR            = 12'h000;
  localparam logic [11:0] CTRL_ADDR          = 12'h004;
  localparam logic [11:0] CMD_ADDR           = 12'h008;
  localparam logic [11:0] STATUS_ADDR        = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR    = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR    = 12'h014;
  localparam logic [11:0] DELAY_ADDR         = 12'h018;
  localparam logic [11:0] STEP_ADDR          = 12'h01C;
  localparam logic [11:0] ROUND_LIMIT_ADDR   = 12'h024;
  localparam logic [11:0] TBL_ADDR_ADDR      = 12'h030;
  localparam logic [11:0] TBL_DATA_ADDR      = 12'h034;
  localparam logic [11:0] CAP_ADDR_ADDR      = 12'h038;
  localparam logic [11:0] CAP_DATA_ADDR      = 12'h03C;
  localparam logic [11:0] WHITEN_ADDR        = 12'h040;
  localparam logic [11:0] PARITY_CTRL_ADDR   = 12'h058;
  localparam logic [11:0] PARITY_STATUS_ADDR = 12'h05C;
  localparam logic [7:0]  REVISION           = 8'h13;

  localparam logic [31:0] IRQ_EN       = 32'h01;
  localparam logic [31:0] INJECT_CODE  = 32'h10;
  localparam logic [31:0] INJECT_RES   = 32'h20;
  localparam logic [31:0] INJECT_TABLE = 32'h40;
  localparam logic [31:0] CTRL_BITS    = 32'h71;
  localparam logic [31:0] STATUS_BITS  = 32'hFFF;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_ABORT  = 32'h2;
  localparam logic [31:0] CMD_COMMIT = 32'h4;
  localparam logic [31:0] LOOP       = 32'h100;

  localparam int S_IDLE = 0;
  localparam int S_WAIT = 1;
  localparam int S_REQUEST = 2;
  localparam int S_CAPTURE = 3;
  localparam int S_CORRELATE = 4;
  localparam int S_UPDATE = 5;

  localparam int CAUSE_ABORT = 1;
  localparam int CAUSE_ROUND_LIMIT = 5;
  localparam int CAUSE_PARITY = 6;

  localparam int CODES = 0;
  localparam int RESIDUES = 1;

  // mu_t 8 and mu_c 63: tables adapt, and rnd(C, 63) is 0 for every C, so coefficients stay as they are
  localparam logic [31:0] STEP_TABLES_ONLY = 32'h083F;

  // run options
  string test_name = "registers";
  real period_ns = 0.8888;
  real half_period = 0.4444;
  int errors = 0;
  int depth = 4;
  logic [63:0] rng = 64'h5851_f42d_4c95_7f2d;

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

  // arithmetic of the lane and the engine

  function automatic int sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int field_of(logic [63:0] entry, int k);
    logic [15:0] bits;
    bits = entry[16 * k +: 16];
    return int'($signed(bits));
  endfunction

  // lane code word {P[13:10], x} at zero coefficients, where p = 4x
  function automatic logic [15:0] code_of(int x);
    logic [13:0] offset;
    offset = 14'(4 * x) ^ 14'h2000;
    return {offset[13:10], 12'(x)};
  endfunction

  function automatic int address_of(int x, int previous_x);
    logic [15:0] now;
    logic [15:0] earlier;
    now = code_of(x);
    earlier = code_of(previous_x);
    return int'({now[15:12], earlier[15:13]});
  endfunction

  function automatic logic [31:0] code_bit(int pair);
    return 32'h1 << pair;
  endfunction

  function automatic logic [31:0] res_bit(int pair);
    return 32'h10 << pair;
  endfunction

  function automatic logic [31:0] table_bit(int pair);
    return 32'h100 << pair;
  endfunction

  function automatic logic [31:0] class_bit(int macro, int pair);
    return macro == RESIDUES ? res_bit(pair) : code_bit(pair);
  endfunction

  function automatic logic [31:0] sign_extend10(int value);
    logic [9:0] bits;
    bits = 10'(value);
    return {{22{bits[9]}}, bits};
  endfunction

  // random numbers, the same in every simulator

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

  // edges

  int clk_edge = 0;
  int pclk_edge = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge pclk) pclk_edge <= pclk_edge + 1;

  // stimulus: scripted capture samples or constant full-rate samples, driven at the falling edge

  int xs [4][512];
  int rs [4][512];
  bit script_armed = 1'b0;
  bit script_on = 1'b0;
  int x0_edge = 0;
  int code_sent = 0;
  int res_sent = 0;
  int code_stop = 512;
  int res_stop = 512;

  bit const_on = 1'b0;
  bit const_res_on = 1'b0;
  int const_x [4] = '{0, 0, 0, 0};
  int const_r [4] = '{0, 0, 0, 0};

  bit ack_manual_mode = 1'b0;
  logic ack_manual = 1'b0;
  int ack_rise_delay = 5;
  int ack_fall_delay = 5;
  int request_high = 0;
  int request_low = 0;
  int ack_edge = 0;
  int request_rise_edge = 0;
  int request_fall_edge = 0;

  task automatic drive_ack();
    if (frz_req === 1'b1) begin
      if (request_high == 0) request_rise_edge = clk_edge;
      request_high++;
      request_low = 0;
    end else begin
      if (request_low == 0) request_fall_edge = clk_edge;
      request_low++;
      request_high = 0;
    end
    if (ack_manual_mode) begin
      frz_ack = ack_manual;
    end else if (frz_ack === 1'b0 && request_high >= ack_rise_delay) begin
      frz_ack = 1'b1;
      ack_edge = clk_edge;
      if (script_armed) begin
        script_armed = 1'b0;
        script_on = 1'b1;
        x0_edge = clk_edge + 12;
      end
    end else if (frz_ack === 1'b1 && request_low >= ack_fall_delay) begin
      frz_ack = 1'b0;
    end
  endtask

  task automatic drive_samples();
    logic valid;
    logic [47:0] data;
    logic rvalid;
    logic [63:0] rdata;
    valid = 1'b0;
    data = {rand32(), rand32()};
    rvalid = 1'b0;
    rdata = {rand32(), rand32()};
    if (script_on) begin
      if (clk_edge >= x0_edge && code_sent < code_stop) begin
        valid = 1'b1;
        for (int p = 0; p < 4; p++) data[12 * p +: 12] = 12'(xs[p][code_sent]);
        code_sent++;
      end
      if (clk_edge >= x0_edge + 10 && res_sent < res_stop) begin
        rvalid = 1'b1;
        for (int p = 0; p < 4; p++) rdata[16 * p +: 16] = 16'(rs[p][res_sent]);
        res_sent++;
      end
      if (code_sent == 512 && res_sent == 512) script_on = 1'b0;
    end else if (const_on) begin
      valid = 1'b1;
      for (int p = 0; p < 4; p++) data[12 * p +: 12] = 12'(const_x[p]);
      if (const_res_on) begin
        rvalid = 1'b1;
        for (int p = 0; p < 4; p++) rdata[16 * p +: 16] = 16'(const_r[p]);
      end
    end
    pc_valid = valid;
    pc_data = data;
    res_valid = rvalid;
    res_data = rdata;
  endtask

  always @(negedge clk) begin
    drive_ack();
    drive_samples();
    rx_in = {5{rand32()}};
  end

  // the capture of the next round takes xs and rs, with pauses after code_stop codes and res_stop residues
  task automatic arm_capture(int codes, int residues);
    code_sent = 0;
    res_sent = 0;
    code_stop = codes;
    res_stop = residues;
    script_on = 1'b0;
    script_armed = 1'b1;
  endtask

  task automatic wait_sent(int codes, int residues, int limit);
    int waited;
    waited = 0;
    while ((code_sent < codes || res_sent < residues) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (code_sent < codes || res_sent < residues)
      fail($sformatf("capture stimulus stuck at %0d codes and %0d residues", code_sent, res_sent));
  endtask

  // APB master

  real apb_free_time = -1.0;
  int apb_timeout = 4000;
  int apb_transfers = 0;
  bit apb_lost;
  real apb_setup_time;

  // requests go to one process, so that the simulator builds the transfer once
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  logic [31:0] response_data;
  bit response_error;
  int requests = 0;
  int responses = 0;

  task automatic apb_execute(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    int waits;
    rdata = '0;
    error = 1'b0;
    apb_lost = 1'b0;
    waits = 0;
    if ($realtime != apb_free_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {address[11:2], 2'(rand32())};
    apb_pwdata = write ? wdata : rand32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(rand32());
    apb_setup_time = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (presetn !== 1'b1) begin
        apb_lost = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (write && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata %h in a wait state of a write to %h", apb_prdata, address));
      waits++;
      if (waits > apb_timeout) begin
        fail($sformatf("APB transfer to %h never ended", address));
        apb_lost = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    if (!apb_lost) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_transfers++;
      if ($isunknown(error)) fail($sformatf("apb_pslverr unknown at the end of a transfer to %h", address));
      if ((write || error) && rdata !== 32'h0)
        fail($sformatf("apb_prdata %h on a %s to %h, not 0", rdata, error ? "refused transfer" : "write", address));
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  initial begin
    forever begin
      wait (requests != responses);
      apb_execute(request_write, request_address, request_wdata, request_strobe, response_data, response_error);
      responses = requests;
    end
  end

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

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit error);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, strobe, ignored, error);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data, input string what);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s (%h) refused", what, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s (%h) refused", what, address));
    else if (data !== expected) fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data, expected));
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

  // bench copies of the registers and memories

  logic [31:0] parity_ctrl = '0;
  logic [10:0] tbl_addr = '0;
  logic [10:0] cap_addr = '0;
  logic [63:0] table_data [4][128];
  logic [3:0] data_known [4][128];
  logic [3:0] parity_known [4][128];
  logic [3:0] parity_bad [4][128];
  int touched [4][128];

  task automatic forget_tables();
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 128; e++) begin
        table_data[p][e] = '0;
        data_known[p][e] = '0;
        parity_known[p][e] = '0;
        parity_bad[p][e] = '0;
        touched[p][e] = 0;
      end
    end
  endtask

  task automatic clk_reset_model();
    parity_ctrl = '0;
    tbl_addr = '0;
    cap_addr = '0;
  endtask

  task automatic set_parity_ctrl(logic [31:0] value);
    write_ok(PARITY_CTRL_ADDR, value, "PARITY_CTRL");
    parity_ctrl = value & CTRL_BITS;
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] value;
    read_value(PARITY_STATUS_ADDR, value, "PARITY_STATUS");
    if (value !== expected) fail($sformatf("%s: PARITY_STATUS %h, expected %h", what, value, expected));
  endtask

  task automatic clear_status(logic [31:0] bits = STATUS_BITS);
    write_ok(PARITY_STATUS_ADDR, bits, "PARITY_STATUS");
  endtask

  // irq reaches the level within eight pclk cycles and holds it for three more
  task automatic expect_irq(logic level, string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < 8) begin
      @(negedge pclk);
      waited++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq %b, expected %b", what, irq, level));
      return;
    end
    repeat (3) begin
      @(negedge pclk);
      if (irq !== level) begin
        fail($sformatf("%s: irq did not hold at %b", what, level));
        return;
      end
    end
  endtask

  // tables over APB

  task automatic point_table(int pair, int entry, int field);
    logic [10:0] address;
    address = {pair[1:0], entry[6:0], field[1:0]};
    if (tbl_addr != address) begin
      write_ok(TBL_ADDR_ADDR, 32'(address), "TBL_ADDR");
      tbl_addr = address;
    end
  endtask

  task automatic table_write_field(int pair, int entry, int field, logic [15:0] value);
    point_table(pair, entry, field);
    write_ok(TBL_DATA_ADDR, {16'(rand32()), value}, "TBL_DATA");
    tbl_addr++;
    table_data[pair][entry][16 * field +: 16] = value;
    data_known[pair][entry][field] = 1'b1;
    parity_known[pair][entry][field] = 1'b1;
    parity_bad[pair][entry][field] = parity_ctrl[6];
  endtask

  task automatic table_write_entry(int pair, int entry, int spread);
    for (int k = 0; k < 4; k++) table_write_field(pair, entry, k, 16'(rand_range(-spread, spread)));
  endtask

  task automatic table_load(int pair, int spread);
    for (int e = 0; e < 128; e++) table_write_entry(pair, e, spread);
  endtask

  task automatic table_read_field(int pair, int entry, int field, output logic [15:0] value);
    logic [31:0] data;
    bit error;
    point_table(pair, entry, field);
    apb_read(TBL_DATA_ADDR, data, error);
    value = data[15:0];
    if (error) begin
      fail($sformatf("TBL_DATA read of pair %0d entry %0d field %0d refused", pair, entry, field));
      return;
    end
    tbl_addr++;
    if (data[31:16] !== 16'h0) fail($sformatf("TBL_DATA read %h not zero-extended", data));
    if (data_known[pair][entry][field] && value !== table_data[pair][entry][16 * field +: 16])
      fail($sformatf("table pair %0d entry %0d field %0d reads %h, expected %h", pair, entry, field, value,
                     table_data[pair][entry][16 * field +: 16]));
    if (!data_known[pair][entry][field]) begin
      table_data[pair][entry][16 * field +: 16] = value;
      data_known[pair][entry][field] = 1'b1;
    end
  endtask

  // one field and the status after it; a set bit is cleared again
  task automatic table_field_flag(int pair, int entry, int field, output bit flagged);
    logic [15:0] value;
    logic [31:0] status;
    table_read_field(pair, entry, field, value);
    read_value(PARITY_STATUS_ADDR, status, "PARITY_STATUS");
    flagged = 1'b0;
    if (status === table_bit(pair)) begin
      flagged = 1'b1;
      clear_status(table_bit(pair));
    end else if (status !== 32'h0) begin
      fail($sformatf("TBL_DATA read of pair %0d entry %0d field %0d set PARITY_STATUS %h", pair, entry, field, status));
      clear_status();
    end
  endtask

  // every field of an entry: field by field where an error is expected, else one status read at the end
  task automatic check_entry(int pair, int entry, string what);
    if (parity_known[pair][entry] != 4'hF) begin
      fail($sformatf("%s: bench reads pair %0d entry %0d of unknown parity", what, pair, entry));
      return;
    end
    if (parity_bad[pair][entry] != 4'h0) begin
      for (int k = 0; k < 4; k++) begin
        bit flagged;
        table_field_flag(pair, entry, k, flagged);
        if (flagged != parity_bad[pair][entry][k])
          fail($sformatf("%s: pair %0d entry %0d field %0d %s", what, pair, entry, k,
                         flagged ? "flagged with good parity" : "not flagged with bad parity"));
      end
    end else begin
      logic [15:0] value;
      for (int k = 0; k < 4; k++) table_read_field(pair, entry, k, value);
      expect_status(32'h0, $sformatf("%s: pair %0d entry %0d, every field good", what, pair, entry));
    end
  endtask

  // capture memories over APB

  logic [31:0] cap_expect [4][2][256];
  bit cap_bad [4][2][256];

  task automatic point_capture(int pair, int macro, int word);
    logic [10:0] address;
    address = {pair[1:0], macro[0], word[7:0]};
    if (cap_addr != address) begin
      write_ok(CAP_ADDR_ADDR, 32'(address), "CAP_ADDR");
      cap_addr = address;
    end
  endtask

  task automatic cap_write(int pair, int macro, int word, logic [31:0] value);
    point_capture(pair, macro, word);
    write_ok(CAP_DATA_ADDR, value, "CAP_DATA");
    cap_addr++;
    cap_expect[pair][macro][word] = value;
    cap_bad[pair][macro][word] = parity_ctrl[4 + macro];
  endtask

  task automatic cap_read(int pair, int macro, int word, output logic [31:0] value);
    bit error;
    point_capture(pair, macro, word);
    apb_read(CAP_DATA_ADDR, value, error);
    if (error) fail($sformatf("CAP_DATA read of pair %0d macro %0d word %0d refused", pair, macro, word));
    else cap_addr++;
    if (!error && value !== cap_expect[pair][macro][word])
      fail($sformatf("capture pair %0d %s word %0d reads %h, expected %h", pair, macro ? "residue" : "code", word,
                     value, cap_expect[pair][macro][word]));
  endtask

  // one word and the status after it; the bit is cleared again
  task automatic check_word(int pair, int macro, int word, string what);
    logic [31:0] value;
    logic [31:0] expected;
    cap_read(pair, macro, word, value);
    expected = cap_bad[pair][macro][word] ? class_bit(macro, pair) : 32'h0;
    expect_status(expected, $sformatf("%s: pair %0d %s word %0d", what, pair, macro ? "residue" : "code", word));
    if (expected != 0) clear_status(expected);
  endtask

  // words first to last, all good, with one status read after them
  task automatic check_good_words(int pair, int macro, int first, int last, string what);
    logic [31:0] value;
    for (int w = first; w <= last; w++) begin
      if (cap_bad[pair][macro][w]) fail("bench: a bad word in a good block");
      cap_read(pair, macro, w, value);
    end
    expect_status(32'h0, $sformatf("%s: pair %0d %s words %0d to %0d", what, pair, macro ? "residue" : "code",
                                   first, last));
  endtask

  // the capture words of the scripted round, at zero coefficients
  task automatic expect_capture_words();
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 256; w++) begin
        cap_expect[p][CODES][w] = {code_of(xs[p][2 * w + 1]), code_of(xs[p][2 * w])};
        cap_expect[p][RESIDUES][w] = {16'(rs[p][2 * w + 1]), 16'(rs[p][2 * w])};
        cap_bad[p][CODES][w] = 1'b0;
        cap_bad[p][RESIDUES][w] = 1'b0;
      end
    end
  endtask

  // engine's table updates n = 1 to last of one pair, written with or without injection
  function automatic void model_update(int pair, int last, bit inject, int mu);
    for (int n = 1; n <= last; n++) begin
      int a;
      a = address_of(xs[pair][n], xs[pair][n - 1]);
      touched[pair][a]++;
      for (int k = 0; k < 4; k++) begin
        if (data_known[pair][a][k])
          table_data[pair][a][16 * k +: 16] =
              16'(sat(longint'(field_of(table_data[pair][a], k)) - rnd(longint'(rs[pair][n + k]), mu), 16));
      end
      parity_known[pair][a] = 4'hF;
      parity_bad[pair][a] = inject ? 4'hF : 4'h0;
    end
  endfunction

  task automatic clear_touched();
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < 128; e++) touched[p][e] = 0;
  endtask

  // random samples whose table addresses avoid two entries from n = 1 on, and whose first sample stays off
  // their rows, so that neither the lane nor the engine reads them
  task automatic random_samples(int pair, int avoid_a, int avoid_b);
    int x;
    do x = rand_range(-2048, 2047);
    while (address_of(x, 0) >> 3 == avoid_a >> 3 || address_of(x, 0) >> 3 == avoid_b >> 3);
    xs[pair][0] = x;
    for (int n = 1; n < 512; n++) begin
      do x = rand_range(-2048, 2047);
      while (address_of(x, xs[pair][n - 1]) == avoid_a || address_of(x, xs[pair][n - 1]) == avoid_b);
      xs[pair][n] = x;
    end
  endtask

  task automatic random_residues(int spread);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 512; n++) rs[p][n] = rand_range(-spread, spread - 1);
  endtask

  // clocks and resets

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic read_depth();
    logic [31:0] id;
    read_value(ID_ADDR, id, "ID");
    depth = int'(id[7:0]);
    if (id[31:8] !== {16'h4450, REVISION}) fail($sformatf("ID %h, expected revision %h", id, REVISION));
    if (depth < 2 || depth > 4) begin
      fail($sformatf("MEMORY_DEPTH %0d read from ID", depth));
      depth = 4;
    end
    note($sformatf("ID %h, MEMORY_DEPTH %0d", id, depth));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(0.37);
    presetn = 1'b1;
    clk_reset_model();
    wait_pclk(8);
    read_depth();
  endtask

  task automatic pulse_reset(bit clk_side, bit pclk_side, real length_ns);
    if (clk_side) rst_n = 1'b0;
    if (pclk_side) presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (clk_side) clk_reset_model();
  endtask

  // rounds

  task automatic read_status(output logic [31:0] status);
    read_value(STATUS_ADDR, status, "STATUS");
  endtask

  task automatic wait_state(int state, int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status[2:0]) != state && polls < limit);
    if (int'(status[2:0]) != state) fail($sformatf("state %0d not reached, STATUS %h", state, status));
  endtask

  task automatic start_round();
    write_ok(CMD_ADDR, CMD_START, "CMD.START");
  endtask

  task automatic wait_frz_req(logic level, int limit);
    int waited;
    waited = 0;
    while (frz_req !== level && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (frz_req !== level) fail($sformatf("frz_req not %b within %0d cycles", level, limit));
  endtask

  task automatic wait_round_end(int limit);
    wait_frz_req(1'b1, 4000);
    wait_frz_req(1'b0, limit);
    wait_clk(8);
  endtask

  task automatic expect_round(bit complete, int cause, int rounds, string what);
    logic [31:0] status;
    logic [31:0] events;
    read_status(status);
    if (status[2:0] != 3'(S_IDLE)) fail($sformatf("%s: STATUS %h, not IDLE", what, status));
    if (int'(status[10:8]) != cause) fail($sformatf("%s: CAUSE %0d, expected %0d", what, status[10:8], cause));
    if (int'(status[31:16]) != rounds) fail($sformatf("%s: ROUNDS %0d, expected %0d", what, status[31:16], rounds));
    read_value(IRQ_STATUS_ADDR, events, "IRQ_STATUS");
    if (events[1:0] !== (complete ? 2'b01 : 2'b10))
      fail($sformatf("%s: IRQ_STATUS %h after the round", what, events));
    write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS");
  endtask

  // coefficients

  int active [4][8];
  int shadow [4][8];

  function automatic logic [11:0] coef_addr(bit is_active, int pair, int k);
    int base;
    base = is_active ? 12'h180 : 12'h100;
    if (k < depth) return 12'(base + 32 * pair + 4 * k);
    return 12'(base + 16 + 32 * pair + 4 * (k - depth));
  endfunction

  task automatic write_shadow_random(int spread);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2 * depth; k++) begin
        shadow[p][k] = rand_range(-spread, spread);
        write_ok(coef_addr(1'b0, p, k), 32'(shadow[p][k]), "COEF");
      end
    end
  endtask

  task automatic read_active(output int values [4][8]);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) values[p][k] = 0;
      for (int k = 0; k < 2 * depth; k++) begin
        read_value(coef_addr(1'b1, p, k), data, "ACTIVE");
        values[p][k] = int'($signed(data[9:0]));
      end
    end
  endtask

  task automatic check_coefs(bit is_active, int values [4][8], string what);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2 * depth; k++)
        read_expect(coef_addr(is_active, p, k), sign_extend10(values[p][k]),
                    $sformatf("%s: %s pair %0d k %0d", what, is_active ? "active" : "shadow", p, k));
  endtask

  task automatic finish_bench();
    wait_clk(40);
    note($sformatf("%0d APB transfers", apb_transfers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // registers: reset values, writable bits, strobes, unmapped neighbours and the whitening taps

  task automatic check_taps(int values [4], string what);
    for (int j = 0; j < 4; j++)
      read_expect(12'(WHITEN_ADDR + 4 * j), sign_extend10(values[j]), $sformatf("WHITEN_COEF%0d %s", j, what));
  endtask

  task automatic test_registers();
    int taps [4];
    logic [11:0] unmapped [6];
    power_up();
    read_expect(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL after reset");
    read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after reset");
    taps = '{256, 0, 0, 0};
    check_taps(taps, "after reset");

    // writable bits, read-0 bits and byte strobes
    set_parity_ctrl(32'hFFFF_FFFF);
    read_expect(PARITY_CTRL_ADDR, CTRL_BITS, "PARITY_CTRL after all ones");
    write_ok(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL without strobes", 4'h0);
    read_expect(PARITY_CTRL_ADDR, CTRL_BITS, "PARITY_CTRL after a write without strobes");
    write_ok(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL upper bytes", 4'hE);
    read_expect(PARITY_CTRL_ADDR, CTRL_BITS, "PARITY_CTRL after a write of its upper bytes");
    write_ok(PARITY_CTRL_ADDR, 32'hFFFF_FF20, "PARITY_CTRL byte 0", 4'h1);
    read_expect(PARITY_CTRL_ADDR, 32'h20, "PARITY_CTRL after a write of byte 0");
    for (int j = 0; j < 4; j++) begin
      logic [31:0] single;
      single = (j == 0) ? IRQ_EN : (INJECT_CODE << (j - 1));
      set_parity_ctrl(single);
      read_expect(PARITY_CTRL_ADDR, single, "PARITY_CTRL single bit");
    end
    set_parity_ctrl(32'h0);
    read_expect(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL cleared");
    write_ok(PARITY_STATUS_ADDR, 32'hFFFF_FFFF, "PARITY_STATUS");
    read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after writing ones");
    set_parity_ctrl(IRQ_EN);
    expect_irq(1'b0, "IRQ_EN with no error");

    // neighbours that stay unmapped
    unmapped = '{12'h050, 12'h054, 12'h060, 12'h064, 12'h080, 12'h0FC};
    foreach (unmapped[i]) begin
      read_refused(unmapped[i], "unmapped offset");
      write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped offset");
    end
    read_expect(PARITY_CTRL_ADDR, IRQ_EN, "PARITY_CTRL after writes to unmapped offsets");

    // whitening taps with the parity registers written around them
    set_parity_ctrl(CTRL_BITS);
    taps = '{511, -512, 341, -1};
    for (int j = 0; j < 4; j++) write_ok(12'(WHITEN_ADDR + 4 * j), 32'(taps[j]), "WHITEN_COEF");
    clear_status();
    check_taps(taps, "after writes");
    read_expect(PARITY_CTRL_ADDR, CTRL_BITS, "PARITY_CTRL after the tap writes");
    set_parity_ctrl(INJECT_TABLE);
    check_taps(taps, "after PARITY_CTRL writes");
    write_ok(12'(WHITEN_ADDR + 8), 32'h0000_0000, "WHITEN_COEF2 byte 0", 4'h1);
    taps[2] = 256;
    check_taps(taps, "after a write of byte 0 of WHITEN_COEF2");
    write_ok(12'(WHITEN_ADDR + 4), 32'h0000_0300, "WHITEN_COEF1 byte 1", 4'h2);
    taps[1] = -256;
    check_taps(taps, "after a write of byte 1 of WHITEN_COEF1");
    read_expect(PARITY_CTRL_ADDR, INJECT_TABLE, "PARITY_CTRL after the tap writes");
    read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after the tap writes");

    // both parity registers can be written outside IDLE, where locked registers cannot
    ack_manual_mode = 1'b1;
    ack_manual = 1'b1;
    wait_clk(4);
    start_round();
    wait_clk(40);
    read_expect(STATUS_ADDR, 32'h1, "STATUS held in WAIT by frz_ack");
    set_parity_ctrl(IRQ_EN | INJECT_RES);
    read_expect(PARITY_CTRL_ADDR, IRQ_EN | INJECT_RES, "PARITY_CTRL written in WAIT");
    write_ok(PARITY_STATUS_ADDR, STATUS_BITS, "PARITY_STATUS in WAIT");
    write_refused(DELAY_ADDR, 32'h5, "DELAY in WAIT");
    write_refused(WHITEN_ADDR, 32'h100, "WHITEN_COEF0 in WAIT");
    check_taps(taps, "after refused writes");
    read_expect(STATUS_ADDR, 32'h1, "STATUS still in WAIT");
    write_ok(CMD_ADDR, CMD_ABORT, "CMD.ABORT");
    wait_clk(10);
    read_expect(STATUS_ADDR, 32'h100, "STATUS after the abort in WAIT");
    ack_manual_mode = 1'b0;
    ack_manual = 1'b0;
    frz_ack = 1'b0;
    read_expect(PARITY_CTRL_ADDR, IRQ_EN | INJECT_RES, "PARITY_CTRL after the abort");
    read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after the abort in WAIT");
    set_parity_ctrl(32'h0);
    expect_irq(1'b0, "no error, no event enabled");
  endtask

  // capture words: each class and pair injected, read back and cleared

  task automatic capture_class(int pair, int macro, bit with_irq);
    logic [31:0] own;
    logic [31:0] others;
    logic [31:0] patterns [4];
    logic [31:0] value;
    own = macro == RESIDUES ? INJECT_RES : INJECT_CODE;
    others = (INJECT_CODE | INJECT_RES | INJECT_TABLE) & ~own;
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0001_8000, rand32()};

    // good words with the other classes' injection set, bad ones with its own
    set_parity_ctrl(others);
    for (int w = 0; w < 4; w++) cap_write(pair, macro, w, patterns[w]);
    set_parity_ctrl(own);
    cap_write(pair, macro, 4, 32'h0000_0000);
    cap_write(pair, macro, 5, rand32());
    cap_write(pair, macro, 254, 32'hFFFF_FFFF);
    cap_write(pair, macro, 255, rand32());
    set_parity_ctrl(32'h0);

    check_good_words(pair, macro, 0, 3, "good words");
    cap_read(pair, macro, 4, value);
    expect_status(class_bit(macro, pair), $sformatf("pair %0d macro %0d bad word 4", pair, macro));
    expect_irq(1'b0, "error without IRQ_EN");
    if (with_irq) begin
      set_parity_ctrl(IRQ_EN);
      expect_irq(1'b1, "error with IRQ_EN");
      set_parity_ctrl(own);
      expect_irq(1'b0, "error with IRQ_EN cleared");
      set_parity_ctrl(IRQ_EN);
      expect_irq(1'b1, "error with IRQ_EN set again");
    end

    // W1C: zeros and the other bits leave it, its own bit clears it
    write_ok(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS zero");
    expect_status(class_bit(macro, pair), "after a write of 0");
    write_ok(PARITY_STATUS_ADDR, ~class_bit(macro, pair), "PARITY_STATUS other bits");
    expect_status(class_bit(macro, pair), "after writing 1 to the other bits");
    write_ok(PARITY_STATUS_ADDR, class_bit(macro, pair), "PARITY_STATUS own bit", 4'h1);
    expect_status(32'h0, "after writing 1 to the bit");
    if (with_irq) begin
      expect_irq(1'b0, "error cleared with IRQ_EN set");
      set_parity_ctrl(32'h0);
    end

    check_word(pair, macro, 5, "bad word 5");
    check_word(pair, macro, 254, "bad word 254");
    check_word(pair, macro, 255, "bad word 255");
    check_word(pair, macro, 4, "bad word 4 again");
  endtask

  task automatic test_capture();
    logic [31:0] value;
    power_up();
    for (int p = 0; p < 4; p++) begin
      capture_class(p, CODES, p == 0);
      capture_class(p, RESIDUES, p == 3);
    end

    // CAP_ADDR runs on into the next macro and pair, and wraps, while one class is injected
    set_parity_ctrl(INJECT_CODE);
    cap_write(1, CODES, 255, 32'h1234_5678);
    cap_write(1, RESIDUES, 0, 32'h8765_4321);
    set_parity_ctrl(INJECT_RES);
    cap_write(2, RESIDUES, 255, 32'h0F0F_F0F0);
    cap_write(3, CODES, 0, 32'h7FFF_8000);
    cap_write(3, RESIDUES, 255, 32'hC000_0003);
    cap_write(0, CODES, 0, 32'h0000_0001);
    set_parity_ctrl(32'h0);
    check_word(1, CODES, 255, "code word before the macro boundary");
    check_word(1, RESIDUES, 0, "residue word after the macro boundary");
    check_word(2, RESIDUES, 255, "residue word before the pair boundary");
    check_word(3, CODES, 0, "code word after the pair boundary");
    check_word(3, RESIDUES, 255, "last residue word");
    check_word(0, CODES, 0, "code word after the wrap");

    // several bits at once, cleared byte by byte
    for (int p = 0; p < 4; p++) begin
      cap_read(p, CODES, 4, value);
      cap_read(p, RESIDUES, 4, value);
    end
    expect_status(32'h0FF, "every capture class and pair");
    set_parity_ctrl(IRQ_EN);
    expect_irq(1'b1, "eight errors with IRQ_EN");
    write_ok(PARITY_STATUS_ADDR, 32'hFFF, "PARITY_STATUS byte 1", 4'h2);
    expect_status(32'h0FF, "after a clear of byte 1");
    write_ok(PARITY_STATUS_ADDR, 32'h0A5, "PARITY_STATUS some bits", 4'h1);
    expect_status(32'h05A, "after a clear of some bits");
    expect_irq(1'b1, "errors left with IRQ_EN");

    // the interrupt events of the sequencer keep their own enable beside the parity term
    write_ok(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE");
    clear_status();
    expect_irq(1'b0, "no error and no event");
    write_ok(CMD_ADDR, CMD_ABORT | CMD_START, "CMD.START with ABORT");
    write_ok(CMD_ADDR, CMD_ABORT, "CMD.ABORT");
    wait_clk(20);
    read_expect(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS after an abort");
    expect_irq(1'b1, "ABORTED enabled");
    cap_read(2, RESIDUES, 5, value);
    write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS");
    expect_irq(1'b1, "parity error after the event was cleared");
    set_parity_ctrl(32'h0);
    expect_irq(1'b0, "parity error without IRQ_EN");
    expect_status(res_bit(2), "residue error of pair 2");
    clear_status();
  endtask

  // table entries: each pair injected, masked field writes that keep the other bits of the parity word

  int parity_word [4] = '{0, 13, 22, 31};

  task automatic check_all_tables(string what);
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 32; w++) begin
        bit bad;
        bad = 1'b0;
        for (int e = 4 * w; e < 4 * w + 4; e++) bad |= (parity_bad[p][e] != 4'h0);
        if (bad) begin
          for (int e = 4 * w; e < 4 * w + 4; e++) check_entry(p, e, what);
        end else begin
          logic [15:0] value;
          for (int e = 4 * w; e < 4 * w + 4; e++)
            for (int k = 0; k < 4; k++) table_read_field(p, e, k, value);
          expect_status(32'h0, $sformatf("%s: pair %0d parity word %0d, all good", what, p, w));
        end
      end
    end
  endtask

  task automatic test_table();
    int w;
    power_up();
    forget_tables();

    // every entry good, with the capture classes injected
    set_parity_ctrl(INJECT_CODE | INJECT_RES);
    for (int p = 0; p < 4; p++) table_load(p, 30000);

    // single fields of one parity word in each pair, over all sixteen bit positions
    set_parity_ctrl(INJECT_TABLE);
    w = parity_word[0];
    for (int j = 0; j < 4; j++) table_write_field(0, 4 * w + j, j, 16'(rand32()));
    w = parity_word[1];
    for (int j = 0; j < 4; j++) table_write_field(1, 4 * w + j, 3 - j, 16'(rand32()));
    for (int k = 0; k < 4; k++) table_write_field(1, 4 * w + 1, k, 16'(rand32()));
    w = parity_word[2];
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++) table_write_field(2, 4 * w + j, k, 16'(rand32()));
    w = parity_word[3];
    table_write_field(3, 4 * w, 0, 16'h0000);
    table_write_field(3, 4 * w + 3, 3, 16'hFFFF);
    set_parity_ctrl(32'h0);

    // good rewrites beside and over injected fields
    w = parity_word[1];
    table_write_field(1, 4 * w + 1, 1, 16'(rand32()));
    table_write_field(1, 4 * w + 2, 2, 16'(rand32()));
    w = parity_word[2];
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++) if ((j + k) % 2) table_write_field(2, 4 * w + j, k, 16'(rand32()));
    w = parity_word[3];
    table_write_field(3, 4 * w, 1, 16'h0001);
    table_write_field(3, 4 * w + 1, 0, 16'h8000);
    table_write_field(3, 4 * w + 3, 2, 16'h7FFF);
    table_write_field(3, 4 * w + 2, 3, 16'h0000);

    // the same field of the same parity word in another pair stays good
    table_write_field(0, 4 * parity_word[3], 0, 16'h0000);
    check_all_tables("after masked writes");

    // irq of a table error
    set_parity_ctrl(IRQ_EN);
    begin
      logic [15:0] value;
      table_read_field(2, 4 * parity_word[2], 0, value);
    end
    expect_status(table_bit(2), "table error of pair 2");
    expect_irq(1'b1, "table error with IRQ_EN");
    write_ok(PARITY_STATUS_ADDR, table_bit(2), "PARITY_STATUS byte 0 only", 4'h1);
    expect_status(table_bit(2), "after a clear without the strobe of byte 1");
    write_ok(PARITY_STATUS_ADDR, table_bit(2), "PARITY_STATUS byte 1", 4'h2);
    expect_status(32'h0, "after a clear of byte 1");
    expect_irq(1'b0, "table error cleared");
    set_parity_ctrl(32'h0);
  endtask

  // the lanes' reads: counted only while GLITCH_EN is set, never aborting, data used as stored

  int lane_x [4] = '{-700, 300, 900, -1200};
  int next_x [4] = '{100, -1500, 1900, -30};

  function automatic logic [13:0] corrected(int pair, int x, bit enabled);
    int g;
    int a;
    a = address_of(x, x);
    g = 0;
    for (int k = 0; k < 4; k++) g += field_of(table_data[pair][a], k);
    if (!enabled) return 14'(4 * x) ^ 14'h2000;
    return 14'(sat(longint'(4 * x + ((g + 2) >>> 2)), 14)) ^ 14'h2000;
  endfunction

  task automatic check_codes(logic [3:0] enabled, string what);
    @(negedge clk);
    if (dac_valid !== 1'b1) fail($sformatf("%s: dac_valid low at full rate", what));
    for (int p = 0; p < 4; p++) begin
      logic [13:0] expected;
      expected = corrected(p, const_x[p], enabled[p]);
      if (dac_code[14 * p +: 14] !== expected)
        fail($sformatf("%s: pair %0d dac_code %h, expected %h", what, p, dac_code[14 * p +: 14], expected));
    end
  endtask

  task automatic test_lane();
    logic [31:0] status;
    power_up();
    forget_tables();

    // the entries that the constant samples address, after mid-scale and after each other
    for (int p = 0; p < 4; p++) begin
      table_write_entry(p, address_of(lane_x[p], 0), 8000);
      table_write_entry(p, address_of(lane_x[p], lane_x[p]), 8000);
      table_write_entry(p, address_of(next_x[p], lane_x[p]), 8000);
      table_write_entry(p, address_of(next_x[p], next_x[p]), 8000);
    end
    set_parity_ctrl(INJECT_TABLE);
    for (int p = 0; p < 4; p++) table_write_field(p, address_of(lane_x[p], lane_x[p]), p, 16'(rand_range(-8000, 8000)));
    set_parity_ctrl(32'h0);
    expect_status(32'h0, "after the table writes");

    // disabled pairs read bad entries without a count
    const_x = lane_x;
    const_on = 1'b1;
    wait_clk(200);
    expect_status(32'h0, "lanes reading bad entries with GLITCH_EN clear");
    check_codes(4'h0, "corrections disabled");

    // at full rate a TBL_DATA read takes the lane's read, and checks its own field alone
    for (int p = 0; p < 4; p++) begin
      int a;
      bit flagged;
      a = address_of(lane_x[p], lane_x[p]);
      for (int k = 0; k < 4; k++) begin
        table_field_flag(p, a, k, flagged);
        if (flagged != (k == p))
          fail($sformatf("TBL_DATA read at full rate, pair %0d field %0d %s", p, k, flagged ? "flagged" : "not flagged"));
      end
    end

    // enabled pairs count every read of the bad entry, and no round starts
    write_ok(CTRL_ADDR, 32'h5, "CTRL.GLITCH_EN");
    wait_clk(100);
    expect_status(table_bit(0) | table_bit(2), "lanes 0 and 2 enabled");
    check_codes(4'h5, "corrections of lanes 0 and 2 from the stored entries");
    clear_status(table_bit(0));
    expect_status(table_bit(0) | table_bit(2), "clear while lane 0 keeps reading its bad entry");
    write_ok(CTRL_ADDR, 32'hA, "CTRL.GLITCH_EN");
    clear_status();
    wait_clk(100);
    expect_status(table_bit(1) | table_bit(3), "lanes 1 and 3 enabled");
    check_codes(4'hA, "corrections of lanes 1 and 3 from the stored entries");
    read_status(status);
    if (status !== 32'h0) fail($sformatf("STATUS %h after lane errors", status));
    read_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after lane errors");
    expect_irq(1'b0, "lane errors without IRQ_EN");
    set_parity_ctrl(IRQ_EN);
    expect_irq(1'b1, "lane errors with IRQ_EN");

    // good entries read while enabled leave the status clear
    const_x = next_x;
    write_ok(CTRL_ADDR, 32'hF, "CTRL.GLITCH_EN");
    wait_clk(20);
    clear_status();
    wait_clk(200);
    expect_status(32'h0, "lanes reading good entries");
    expect_irq(1'b0, "no error left with IRQ_EN");
    check_codes(4'hF, "corrections from good entries");

    // without valid samples the lanes read nothing
    const_x = lane_x;
    wait_clk(50);
    expect_status(table_bit(0) | table_bit(1) | table_bit(2) | table_bit(3), "every lane on its bad entry");
    const_on = 1'b0;
    wait_clk(20);
    clear_status();
    wait_clk(200);
    expect_status(32'h0, "no valid samples");
    write_ok(CTRL_ADDR, 32'h0, "CTRL");
    set_parity_ctrl(32'h0);
  endtask

  // capture errors: the round aborts with cause 6, and the shadow set is restored from the active set

  task automatic bad_capture_round(logic [31:0] inject, logic [31:0] expected, int rounds, string what);
    int earlier [4][8];
    int after [4][8];
    read_active(earlier);
    write_shadow_random(60);
    write_ok(CTRL_ADDR, LOOP, "CTRL.LOOP");
    set_parity_ctrl(IRQ_EN | inject);
    for (int p = 0; p < 4; p++) random_samples(p, -1, -1);
    random_residues(3000);
    arm_capture(512, 512);
    start_round();
    wait_round_end(40_000);
    set_parity_ctrl(IRQ_EN);
    expect_round(1'b0, CAUSE_PARITY, rounds, what);
    expect_status(expected, what);
    expect_irq(1'b1, {what, ", with IRQ_EN"});
    read_expect(CTRL_ADDR, 32'h0, {what, ": CTRL.LOOP cleared"});
    check_coefs(1'b1, earlier, {what, ", active unchanged"});
    check_coefs(1'b0, earlier, {what, ", shadow restored"});
    write_ok(CMD_ADDR, CMD_COMMIT, "CMD.COMMIT");
    check_coefs(1'b1, earlier, {what, ", then COMMIT"});
    read_active(after);
    clear_status();
    expect_irq(1'b0, {what, ", cleared"});
    set_parity_ctrl(32'h0);
  endtask

  task automatic priority_round(int limit, output int length, output int cause);
    logic [31:0] status;
    write_ok(ROUND_LIMIT_ADDR, 32'(limit), "ROUND_LIMIT");
    arm_capture(512, 512);
    start_round();
    wait_frz_req(1'b1, 4000);
    wait_frz_req(1'b0, 40_000);
    wait_clk(8);
    length = request_fall_edge - request_rise_edge;
    read_status(status);
    cause = int'(status[10:8]);
    if (status[2:0] != 3'(S_IDLE)) fail($sformatf("STATUS %h after ROUND_LIMIT %0d", status, limit));
    write_ok(IRQ_STATUS_ADDR, 32'h3, "IRQ_STATUS");
  endtask

  task automatic test_abort();
    int coefs [4][8];
    int parity_length;
    int length;
    int cause;
    int offset;
    int tie;
    power_up();
    write_shadow_random(40);
    write_ok(CMD_ADDR, CMD_COMMIT, "CMD.COMMIT");
    write_ok(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE");

    bad_capture_round(INJECT_CODE, code_bit(0), 0, "code words injected");

    // a good round completes
    for (int p = 0; p < 4; p++) random_samples(p, -1, -1);
    random_residues(3000);
    arm_capture(512, 512);
    start_round();
    wait_round_end(40_000);
    expect_round(1'b1, 0, 1, "good round");
    expect_status(32'h0, "good round");
    read_active(coefs);
    check_coefs(1'b0, coefs, "good round, shadow equals active");

    bad_capture_round(INJECT_RES, res_bit(0), 1, "residue words injected");

    // cause 6 loses to ROUND_LIMIT in the same cycle: identical rounds, the limit moved over the parity abort
    set_parity_ctrl(INJECT_CODE);
    for (int p = 0; p < 4; p++) random_samples(p, -1, -1);
    random_residues(3000);
    priority_round(32'h0010_0000, parity_length, cause);
    if (cause != CAUSE_PARITY) fail($sformatf("round with bad codes ended with CAUSE %0d", cause));
    note($sformatf("parity abort %0d edges after frz_req rose", parity_length));
    priority_round(parity_length - 40, length, cause);
    if (cause != CAUSE_ROUND_LIMIT) fail($sformatf("round limit %0d ended with CAUSE %0d", parity_length - 40, cause));
    offset = length - (parity_length - 40);
    tie = parity_length - offset;
    note($sformatf("ROUND_LIMIT L ends the round L + %0d edges after frz_req rose", offset));
    for (int limit = tie - 2; limit <= tie + 2; limit++) begin
      priority_round(limit, length, cause);
      if (limit <= tie) begin
        if (cause != CAUSE_ROUND_LIMIT || length != limit + offset)
          fail($sformatf("ROUND_LIMIT %0d: CAUSE %0d after %0d edges, expected 5 after %0d", limit, cause, length, limit + offset));
      end else if (cause != CAUSE_PARITY || length != parity_length) begin
        fail($sformatf("ROUND_LIMIT %0d: CAUSE %0d after %0d edges, expected 6 after %0d", limit, cause, length, parity_length));
      end
    end
    write_ok(ROUND_LIMIT_ADDR, 32'h0010_0000, "ROUND_LIMIT");
    set_parity_ctrl(32'h0);
    clear_status();
  endtask

  // injection changed within a round: only the words written after the change are bad

  task automatic test_midround();
    power_up();
    for (int p = 0; p < 4; p++) random_samples(p, -1, -1);
    random_residues(32768);
    expect_capture_words();
    arm_capture(256, 246);
    start_round();
    wait_sent(256, 246, 4000);
    wait_clk(20);
    set_parity_ctrl(INJECT_CODE);
    code_stop = 400;
    res_stop = 390;
    wait_sent(400, 390, 4000);
    wait_clk(20);
    set_parity_ctrl(INJECT_RES);
    code_stop = 512;
    res_stop = 512;
    wait_round_end(40_000);
    set_parity_ctrl(32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int w = 128; w < 200; w++) cap_bad[p][CODES][w] = 1'b1;
      for (int w = 195; w < 256; w++) cap_bad[p][RESIDUES][w] = 1'b1;
    end

    // the engine stops at the first bad word of pair 0, whose residue words it may not have reached
    expect_round(1'b0, CAUSE_PARITY, 0, "bad code words from word 128");
    begin
      logic [31:0] status;
      read_value(PARITY_STATUS_ADDR, status, "PARITY_STATUS");
      if ((status & ~res_bit(0)) !== code_bit(0)) fail($sformatf("PARITY_STATUS %h after the abort, expected CODE[0]", status));
    end
    clear_status();

    for (int p = 0; p < 4; p++) begin
      check_good_words(p, CODES, 0, 125, "codes before the change");
      for (int w = 126; w < 131; w++) check_word(p, CODES, w, "codes about the change");
      for (int w = 131; w < 197; w++) check_word(p, CODES, w, "codes written with injection");
      for (int w = 197; w < 203; w++) check_word(p, CODES, w, "codes about the second change");
      check_good_words(p, CODES, 203, 255, "codes after the second change");
      check_good_words(p, RESIDUES, 0, 191, "residues before the change");
      for (int w = 192; w < 256; w++) check_word(p, RESIDUES, w, "residues written with injection");
    end
  endtask

  // the last read of a round: a bad entry of an enabled pair at the address that UPDATE reads last

  task automatic test_last_read();
    int last;
    int field;
    int a;
    bit flagged;
    power_up();
    forget_tables();
    write_ok(STEP_ADDR, STEP_TABLES_ONLY, "STEP");
    for (int p = 0; p < 4; p++) table_load(p, 20000);

    // pair 3's samples stay below the top row up to n = 507, so a(508) is addressed once
    for (int p = 0; p < 3; p++) random_samples(p, -1, -1);
    for (int n = 0; n < 512; n++) xs[3][n] = rand_range(-2048, 1791);
    xs[3][508] = rand_range(1792, 2047);
    random_residues(32768);
    last = address_of(xs[3][508], xs[3][507]);
    field = 2;
    set_parity_ctrl(INJECT_TABLE);
    table_write_field(3, last, field, 16'(rand32()));
    set_parity_ctrl(32'h0);
    note($sformatf("pair 3 reads entry %0d last", last));

    // pair 3 is enabled once its lane has passed the capture
    write_ok(CTRL_ADDR, 32'h7, "CTRL.GLITCH_EN");
    clear_touched();
    arm_capture(512, 512);
    start_round();
    wait_sent(512, 512, 4000);
    wait_clk(20);
    write_ok(CTRL_ADDR, 32'hF, "CTRL.GLITCH_EN");
    begin
      logic [31:0] status;
      read_status(status);
      if (!(int'(status[2:0]) inside {S_CAPTURE, S_CORRELATE}) && !(status[2:0] == 3'(S_UPDATE) && status[5:4] != 2'd3))
        fail($sformatf("GLITCH_EN of pair 3 set too late, STATUS %h", status));
    end
    wait_round_end(40_000);
    note($sformatf("round ended %0d edges after frz_req rose", request_fall_edge - request_rise_edge));
    expect_round(1'b0, CAUSE_PARITY, 0, "bad entry at the last read");
    expect_status(table_bit(3), "bad entry at the last read");
    clear_status();
    for (int p = 0; p < 3; p++) model_update(p, 508, 1'b0, 8);
    model_update(3, 507, 1'b0, 8);
    if (touched[3][last] != 0) fail("bench: the last entry was touched before n = 508");

    // the entry read with bad parity is as stored; the others carry the updates before it
    for (int k = 0; k < 4; k++) begin
      table_field_flag(3, last, k, flagged);
      if (flagged != (k == field)) fail($sformatf("entry %0d field %0d after the abort: flag %b", last, k, flagged));
    end
    for (int e = 0; e < 128; e++) if (touched[3][e] > 0) check_entry(3, e, "pair 3 after the abort");
    for (int p = 0; p < 3; p++) begin
      check_entry(p, address_of(xs[p][508], xs[p][507]), "last entry of a complete pair");
      for (int i = 0; i < 6; i++) begin
        int n;
        n = rand_range(1, 508);
        check_entry(p, address_of(xs[p][n], xs[p][n - 1]), "complete pair");
      end
    end
    write_ok(CMD_ADDR, CMD_COMMIT, "CMD.COMMIT");
    read_expect(12'h180, 32'h0, "ACTIVE2[0][0] after the commit");

    // at full rate the engine takes the lane's reads of its one address: pair 1's entry is bad
    write_ok(CTRL_ADDR, 32'h0, "CTRL.GLITCH_EN");
    clear_status();
    const_x = lane_x;
    const_r = '{1000, -2000, 3000, -4000};
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 512; n++) begin
        xs[p][n] = lane_x[p];
        rs[p][n] = const_r[p];
      end
    end
    a = address_of(lane_x[1], lane_x[1]);
    set_parity_ctrl(INJECT_TABLE);
    table_write_field(1, a, 0, 16'(rand32()));
    set_parity_ctrl(32'h0);
    const_on = 1'b1;
    const_res_on = 1'b1;
    wait_clk(50);
    clear_touched();
    start_round();
    wait_state(S_CORRELATE, 200);
    write_ok(CTRL_ADDR, 32'h2, "CTRL.GLITCH_EN");
    wait_round_end(100_000);
    note($sformatf("full-rate round ended %0d edges after frz_req rose", request_fall_edge - request_rise_edge));
    const_on = 1'b0;
    const_res_on = 1'b0;
    wait_clk(20);
    write_ok(CTRL_ADDR, 32'h0, "CTRL.GLITCH_EN");
    expect_round(1'b0, CAUSE_PARITY, 0, "bad entry taken from the lane");
    expect_status(table_bit(1), "bad entry taken from the lane");
    clear_status();
    model_update(0, 508, 1'b0, 8);
    if (touched[0][address_of(lane_x[0], lane_x[0])] != 508) fail("bench: full-rate samples address more than one entry");
    for (int p = 0; p < 4; p++) check_entry(p, address_of(lane_x[p], lane_x[p]), "full-rate round");
  endtask

  // disabled pairs: unloaded or bad tables go through complete rounds and are written back good

  int avoid [4][2] = '{'{71, -1}, '{-1, -1}, '{20, 103}, '{-1, -1}};

  task automatic check_neighbours(int pair, int entry, string what);
    for (int e = entry & ~3; e < (entry & ~3) + 4; e++) check_entry(pair, e, what);
  endtask

  task automatic test_disabled();
    int checked;
    int count;
    int bad_entries;
    logic [31:0] status;
    power_up();
    forget_tables();
    write_ok(STEP_ADDR, STEP_TABLES_ONLY, "STEP");

    // pair 0 good but for one field of an entry that no read reaches, pair 1 unloaded, pair 2 all bad
    table_load(0, 20000);
    table_load(3, 20000);
    set_parity_ctrl(INJECT_TABLE);
    table_write_field(0, avoid[0][0], 1, 16'(rand32()));
    table_load(2, 20000);
    set_parity_ctrl(32'h0);
    write_ok(CTRL_ADDR, 32'h9, "CTRL.GLITCH_EN");
    for (int p = 0; p < 4; p++) random_samples(p, avoid[p][0], avoid[p][1]);
    random_residues(32768);
    clear_touched();
    arm_capture(512, 512);
    start_round();
    wait_round_end(40_000);
    expect_round(1'b1, 0, 1, "disabled pairs with bad tables");
    expect_status(32'h0, "disabled pairs with bad tables");
    for (int p = 0; p < 4; p++) model_update(p, 508, 1'b0, 8);

    // written entries read good, entries that no write reached keep their bad parity
    if (touched[0][avoid[0][0]] != 0 || touched[2][avoid[2][0]] != 0 || touched[2][avoid[2][1]] != 0)
      fail("bench: an avoided entry was updated");
    check_neighbours(0, avoid[0][0], "pair 0 beside its bad field");
    check_neighbours(2, avoid[2][0], "pair 2 beside an entry that was not written");
    check_neighbours(2, avoid[2][1], "pair 2 beside an entry that was not written");
    count = 0;
    for (int e = 0; e < 128; e++) if (touched[2][e] > 0 && (e >> 2) != (avoid[2][0] >> 2) && (e >> 2) != (avoid[2][1] >> 2)) begin
      if (count < 24) check_entry(2, e, "pair 2 written back");
      count++;
    end
    checked = 0;
    for (int e = 0; e < 128 && checked < 24; e++) begin
      if (touched[1][e] > 0) begin
        check_entry(1, e, "unloaded pair 1 written back");
        checked++;
      end
    end
    for (int e = 0; e < 128; e += 9) if (touched[3][e] > 0) check_entry(3, e, "enabled pair 3");
    for (int e = 0; e < 128; e += 11) if (touched[0][e] > 0) check_entry(0, e, "enabled pair 0");

    // engine writes injected from pair 2 of UPDATE on, with every pair disabled
    write_ok(CTRL_ADDR, 32'h0, "CTRL.GLITCH_EN");
    for (int p = 0; p < 4; p++) random_samples(p, avoid[p][0], avoid[p][1]);
    random_residues(32768);
    clear_touched();
    arm_capture(512, 512);
    start_round();
    do read_status(status);
    while (!(status[2:0] == 3'(S_UPDATE) && status[5:4] == 2'd2) && status[2:0] != 3'(S_IDLE));
    set_parity_ctrl(INJECT_TABLE);
    read_status(status);
    if (!(status[2:0] == 3'(S_UPDATE) && status[5:4] == 2'd2))
      fail($sformatf("INJECT_TABLE not set within the update of pair 2, STATUS %h", status));
    wait_round_end(40_000);
    set_parity_ctrl(32'h0);
    expect_round(1'b1, 0, 2, "injection changed within UPDATE");
    expect_status(32'h0, "injection changed within UPDATE");
    model_update(0, 508, 1'b0, 8);
    model_update(1, 508, 1'b0, 8);
    model_update(3, 508, 1'b1, 8);
    model_update(2, 508, 1'b0, 8);
    for (int e = 0; e < 128; e++) if (touched[2][e] > 0) parity_known[2][e] = 4'h0;
    for (int e = 0; e < 128; e += 7) if (touched[0][e] > 0) check_entry(0, e, "pair 0 written before the change");
    check_neighbours(0, avoid[0][0], "pair 0 beside its bad field");
    checked = 0;
    for (int e = 0; e < 128; e++) begin
      if (touched[3][e] > 0 && checked < 12) begin
        check_neighbours(3, e, "pair 3 written with injection");
        checked++;
      end
    end

    // each entry of pair 2 is written whole, before or after the change
    bad_entries = 0;
    checked = 0;
    for (int e = 0; e < 128 && checked < 16; e++) begin
      logic [3:0] flags;
      if (touched[2][e] == 0) continue;
      for (int k = 0; k < 4; k++) begin
        bit flagged;
        table_field_flag(2, e, k, flagged);
        flags[k] = flagged;
      end
      if (flags != 4'h0 && flags != 4'hF) fail($sformatf("pair 2 entry %0d written in part with injection: %b", e, flags));
      if (flags == 4'hF) bad_entries++;
      checked++;
    end
    note($sformatf("%0d of %0d sampled entries of pair 2 written after the change", bad_entries, checked));
  endtask

  // resets with an error pending

  task automatic pending_error(int pair);
    logic [31:0] value;
    cap_read(pair, CODES, 7, value);
    expect_status(code_bit(pair), "pending error");
  endtask

  task automatic test_resets();
    int taps [4];
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int made;
    power_up();
    set_parity_ctrl(INJECT_CODE);
    for (int p = 0; p < 4; p++) cap_write(p, CODES, 7, rand32());
    set_parity_ctrl(32'h0);
    for (int p = 0; p < 4; p++) cap_write(p, CODES, 8, rand32());
    write_ok(WHITEN_ADDR + 4, 32'h3, "WHITEN_COEF1");

    // presetn alone keeps both registers; irq is low while the pclk side is in reset
    pending_error(1);
    set_parity_ctrl(IRQ_EN | INJECT_TABLE);
    write_ok(IRQ_ENABLE_ADDR, 32'h3, "IRQ_ENABLE");
    expect_irq(1'b1, "pending error");
    presetn = 1'b0;
    repeat (4) begin
      @(negedge pclk);
    end
    repeat (5) begin
      @(negedge pclk);
      if (irq !== 1'b0) fail("irq high while presetn is low");
    end
    presetn = 1'b1;
    @(negedge pclk);
    if (irq !== 1'b0) fail("irq high in the lag of presetn");
    expect_irq(1'b1, "pending error after presetn");
    wait_pclk(4);
    read_expect(PARITY_CTRL_ADDR, IRQ_EN | INJECT_TABLE, "PARITY_CTRL after presetn");
    read_expect(PARITY_STATUS_ADDR, code_bit(1), "PARITY_STATUS after presetn");
    read_expect(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after presetn");

    // rst_n clears both, irq falls; the memories keep the parity they were written with
    rst_n = 1'b0;
    expect_irq(1'b0, "rst_n low with an error pending");
    #(85.0);
    rst_n = 1'b1;
    clk_reset_model();
    wait_pclk(8);
    read_expect(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL after rst_n");
    read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after rst_n");
    taps = '{256, 0, 0, 0};
    check_taps(taps, "after rst_n");
    for (int p = 0; p < 4; p++) begin
      check_word(p, CODES, 7, "bad word after rst_n");
      check_word(p, CODES, 8, "good word after rst_n");
    end

    // presetn within a CAP_DATA read: the read that took effect has its check
    set_parity_ctrl(IRQ_EN);
    for (int offset = 0; offset < 16; offset++) begin
      point_capture(2, CODES, 7);
      fork
        apb_read(CAP_DATA_ADDR, value, error);
        begin
          wait (apb_psel === 1'b1);
          #(1.0 + 4.0 * offset);
          presetn = 1'b0;
          #(85.0);
          presetn = 1'b1;
        end
      join
      wait_pclk(8);
      read_value(CAP_ADDR_ADDR, value, "CAP_ADDR");
      made = (value[10:0] == cap_addr + 11'd1);
      if (!made && value[10:0] != cap_addr) fail($sformatf("CAP_ADDR %h after presetn in a read of %h", value, cap_addr));
      cap_addr = value[10:0];
      read_value(PARITY_STATUS_ADDR, status, "PARITY_STATUS");
      if (status !== (made ? code_bit(2) : 32'h0))
        fail($sformatf("presetn %0d ns into a read of a bad word: CAP_ADDR %s, PARITY_STATUS %h", 1 + 4 * offset,
                       made ? "advanced" : "kept", status));
      expect_irq(made, "irq after presetn in a read");
      clear_status();
    end

    // rst_n within a CAP_DATA read, or with both resets, leaves nothing
    for (int offset = 0; offset < 4; offset++) begin
      set_parity_ctrl(IRQ_EN);
      pending_error(3);
      point_capture(3, CODES, 7);
      fork
        apb_read(CAP_DATA_ADDR, value, error);
        begin
          wait (apb_psel === 1'b1);
          #(2.0 + 9.0 * offset);
          rst_n = 1'b0;
          if (offset == 3) presetn = 1'b0;
          #(85.0);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
      join
      clk_reset_model();
      wait_pclk(8);
      if (irq !== 1'b0) fail("irq high after rst_n");
      read_expect(PARITY_STATUS_ADDR, 32'h0, "PARITY_STATUS after rst_n in a read");
      read_expect(PARITY_CTRL_ADDR, 32'h0, "PARITY_CTRL after rst_n in a read");
      read_expect(CAP_ADDR_ADDR, 32'h0, "CAP_ADDR after rst_n in a read");
    end
    check_word(0, CODES, 7, "bad word after the resets");
  endtask

  // a run may name several tests, separated by commas

  task automatic run_test();
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      case (names[i])
        "registers": test_registers();
        "capture": test_capture();
        "table": test_table();
        "lane": test_lane();
        "abort": test_abort();
        "midround": test_midround();
        "last_read": test_last_read();
        "disabled": test_disabled();
        "resets": test_resets();
        default: fail({"unknown test ", names[i]});
      endcase
    end
    finish_bench();
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < 8; i++) void'(rand32());
    forget_tables();
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 256; w++) begin
          cap_expect[p][m][w] = '0;
          cap_bad[p][m][w] = 1'b0;
        end
      end
      for (int n = 0; n < 512; n++) begin
        xs[p][n] = 0;
        rs[p][n] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        active[p][k] = 0;
        shadow[p][k] = 0;
      end
    end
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
        #(2_000_000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    run_test();
  end

endmodule
