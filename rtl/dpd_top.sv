module dpd_top #(
    parameter int MEMORY_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [47:0]  pc_data,
    input  logic         pc_valid,
    output logic [55:0]  dac_code,
    output logic         dac_valid,
    input  logic [63:0]  res_data,
    input  logic         res_valid,
    output logic         frz_req,
    input  logic         frz_ack,
    input  logic [159:0] rx_in,
    output logic [159:0] rx_out,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    localparam int COEF_WIDTH = 2 * MEMORY_DEPTH * 10;

    // resets
    logic clk_rst_n_sync;
    logic pclk_rst_n_sync;
    logic clk_rst_n_at_pclk;
    logic pclk_rst_n_at_clk;
    logic clk_rst;
    logic pclk_rst;
    logic clk_bridge_rst;
    logic pclk_bridge_rst;

    dpd_sync u_clk_reset_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (rst_n),
        .q     (clk_rst_n_sync)
    );

    dpd_sync u_pclk_reset_sync (
        .clk   (pclk),
        .clear (1'b0),
        .d     (presetn),
        .q     (pclk_rst_n_sync)
    );

    dpd_sync u_clk_reset_to_pclk (
        .clk   (pclk),
        .clear (1'b0),
        .d     (clk_rst_n_sync),
        .q     (clk_rst_n_at_pclk)
    );

    dpd_sync u_pclk_reset_to_clk (
        .clk   (clk),
        .clear (1'b0),
        .d     (pclk_rst_n_sync),
        .q     (pclk_rst_n_at_clk)
    );

    assign clk_rst         = !clk_rst_n_sync;
    assign pclk_rst        = !pclk_rst_n_sync;
    assign clk_bridge_rst  = clk_rst || !pclk_rst_n_at_clk;
    assign pclk_bridge_rst = pclk_rst || !clk_rst_n_at_pclk;

    // port registers
    logic [47:0] sample_data;
    logic        sample_valid;
    logic [63:0] residue_data;
    logic        residue_valid;
    logic        freeze_ack;

    always_ff @(posedge clk) begin
        sample_data  <= pc_data;
        residue_data <= res_data;
    end

    always_ff @(posedge clk) begin
        if (clk_rst) begin
            sample_valid  <= 1'b0;
            residue_valid <= 1'b0;
            freeze_ack    <= 1'b0;
        end else begin
            sample_valid  <= pc_valid;
            residue_valid <= res_valid;
            freeze_ack    <= frz_ack;
        end
    end

    // bridge
    logic        req_toggle;
    logic [11:2] req_address;
    logic        req_write;
    logic [31:0] req_wdata;
    logic [3:0]  req_strobe;
    logic        resp_toggle;
    logic [31:0] resp_rdata;
    logic        resp_error;
    logic        done_toggle;
    logic        abort_toggle;

    dpd_apb u_apb (
        .pclk         (pclk),
        .rst          (pclk_rst),
        .bridge_rst   (pclk_bridge_rst),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr[11:2]),
        .apb_pwdata   (apb_pwdata),
        .apb_pstrb    (apb_pstrb),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .irq          (irq),
        .req_toggle   (req_toggle),
        .req_address  (req_address),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .req_strobe   (req_strobe),
        .resp_toggle  (resp_toggle),
        .resp_rdata   (resp_rdata),
        .resp_error   (resp_error),
        .done_toggle  (done_toggle),
        .abort_toggle (abort_toggle)
    );

    // sequencer
    logic        seq_start;
    logic        seq_abort;
    logic        loop;
    logic [15:0] gap;
    logic [15:0] ack_limit;
    logic [31:0] round_limit;
    logic [2:0]  seq_state;
    logic [1:0]  seq_pair;
    logic [2:0]  cause;
    logic [15:0] rounds;
    logic        idle;
    logic        cap_start;
    logic        cap_stop;
    logic        corr_start;
    logic        upd_start;
    logic        eng_stop;
    logic        seq_commit;
    logic        restore;
    logic        evt_done;
    logic        evt_abort;
    logic        loop_clear;
    logic        cap_done;
    logic        corr_done;
    logic        upd_done;
    logic        tbl_timeout;

    dpd_seq u_seq (
        .clk         (clk),
        .rst         (clk_rst),
        .start       (seq_start),
        .abort       (seq_abort),
        .loop        (loop),
        .gap         (gap),
        .ack_limit   (ack_limit),
        .round_limit (round_limit),
        .frz_ack     (freeze_ack),
        .cap_done    (cap_done),
        .corr_done   (corr_done),
        .upd_done    (upd_done),
        .tbl_timeout (tbl_timeout),
        .frz_req     (frz_req),
        .state       (seq_state),
        .pair        (seq_pair),
        .cause       (cause),
        .rounds      (rounds),
        .idle        (idle),
        .cap_start   (cap_start),
        .cap_stop    (cap_stop),
        .corr_start  (corr_start),
        .upd_start   (upd_start),
        .eng_stop    (eng_stop),
        .commit      (seq_commit),
        .restore     (restore),
        .evt_done    (evt_done),
        .evt_abort   (evt_abort),
        .loop_clear  (loop_clear)
    );

    // registers
    logic [3:0]                  glitch_en;
    logic [7:0]                  delay;
    logic [5:0]                  mu_c;
    logic [3:0]                  mu_t;
    logic [15:0]                 tbl_limit;
    logic [3:0][COEF_WIDTH-1:0]  active_coef;
    logic [3:0][COEF_WIDTH-1:0]  shadow_coef;
    logic                        commit;
    logic                        new_coef_we;
    logic [COEF_WIDTH-1:0]       new_coef;
    logic [1:0]                  regs_tbl_pair;
    logic                        regs_tbl_alt_en;
    logic [6:0]                  regs_tbl_alt_addr;
    logic                        regs_tbl_wr_en;
    logic [6:0]                  regs_tbl_wr_addr;
    logic [63:0]                 regs_tbl_wr_data;
    logic [63:0]                 regs_tbl_wr_mask;
    logic [1:0]                  regs_cap_pair;
    logic                        regs_cap_en;
    logic                        regs_cap_write;
    logic                        regs_cap_macro;
    logic [7:0]                  regs_cap_addr;
    logic [31:0]                 regs_cap_wdata;

    logic [3:0]                  pair_rd_ok;
    logic [3:0][6:0]             pair_rd_addr;
    logic [3:0][63:0]            pair_rd_data;
    logic [3:0][31:0]            pair_rd_code;
    logic [3:0][31:0]            pair_rd_res;
    logic [3:0]                  pair_cap_done;

    // all four carry the same valid, and pair 0's drives the port
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]                  pair_dac_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    dpd_regs #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_regs (
        .clk          (clk),
        .rst          (clk_rst),
        .bridge_rst   (clk_bridge_rst),
        .scan_en      (scan_en),
        .req_toggle   (req_toggle),
        .req_address  (req_address),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .req_strobe   (req_strobe),
        .resp_toggle  (resp_toggle),
        .resp_rdata   (resp_rdata),
        .resp_error   (resp_error),
        .done_toggle  (done_toggle),
        .abort_toggle (abort_toggle),
        .state        (seq_state),
        .pair         (seq_pair),
        .cause        (cause),
        .rounds       (rounds),
        .idle         (idle),
        .seq_commit   (seq_commit),
        .restore      (restore),
        .evt_done     (evt_done),
        .evt_abort    (evt_abort),
        .loop_clear   (loop_clear),
        .start        (seq_start),
        .abort        (seq_abort),
        .loop         (loop),
        .gap          (gap),
        .ack_limit    (ack_limit),
        .round_limit  (round_limit),
        .glitch_en    (glitch_en),
        .delay        (delay),
        .mu_c         (mu_c),
        .mu_t         (mu_t),
        .tbl_limit    (tbl_limit),
        .active_coef  (active_coef),
        .shadow_coef  (shadow_coef),
        .commit       (commit),
        .new_coef_we  (new_coef_we),
        .new_coef     (new_coef),
        .tbl_pair     (regs_tbl_pair),
        .tbl_alt_en   (regs_tbl_alt_en),
        .tbl_alt_addr (regs_tbl_alt_addr),
        .tbl_wr_en    (regs_tbl_wr_en),
        .tbl_wr_addr  (regs_tbl_wr_addr),
        .tbl_wr_data  (regs_tbl_wr_data),
        .tbl_wr_mask  (regs_tbl_wr_mask),
        .tbl_rd_ok    (pair_rd_ok[regs_tbl_pair]),
        .tbl_rd_addr  (pair_rd_addr[regs_tbl_pair]),
        .tbl_rd_data  (pair_rd_data[regs_tbl_pair]),
        .cap_pair     (regs_cap_pair),
        .cap_en       (regs_cap_en),
        .cap_write    (regs_cap_write),
        .cap_macro    (regs_cap_macro),
        .cap_addr     (regs_cap_addr),
        .cap_wdata    (regs_cap_wdata),
        .cap_rd_code  (pair_rd_code[regs_cap_pair]),
        .cap_rd_res   (pair_rd_res[regs_cap_pair])
    );

    // engine, on the sequencer's pair
    logic        eng_cap_en;
    logic [7:0]  eng_cap_addr;
    logic        eng_tbl_alt_en;
    logic [6:0]  eng_tbl_alt_addr;
    logic        eng_tbl_wr_en;
    logic [6:0]  eng_tbl_wr_addr;
    logic [63:0] eng_tbl_wr_data;

    dpd_adapt #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_adapt (
        .clk          (clk),
        .rst          (clk_rst),
        .scan_en      (scan_en),
        .corr_start   (corr_start),
        .upd_start    (upd_start),
        .stop         (eng_stop),
        .mu_c         (mu_c),
        .mu_t         (mu_t),
        .tbl_limit    (tbl_limit),
        .active_coef  (active_coef[seq_pair]),
        .cap_rd_code  (pair_rd_code[seq_pair]),
        .cap_rd_res   (pair_rd_res[seq_pair]),
        .tbl_rd_ok    (pair_rd_ok[seq_pair]),
        .tbl_rd_addr  (pair_rd_addr[seq_pair]),
        .tbl_rd_data  (pair_rd_data[seq_pair]),
        .corr_done    (corr_done),
        .upd_done     (upd_done),
        .tbl_timeout  (tbl_timeout),
        .cap_en       (eng_cap_en),
        .cap_addr     (eng_cap_addr),
        .new_coef_we  (new_coef_we),
        .new_coef     (new_coef),
        .tbl_alt_en   (eng_tbl_alt_en),
        .tbl_alt_addr (eng_tbl_alt_addr),
        .tbl_wr_en    (eng_tbl_wr_en),
        .tbl_wr_addr  (eng_tbl_wr_addr),
        .tbl_wr_data  (eng_tbl_wr_data)
    );

    // shared memory ports: registers while idle, the engine otherwise
    logic [6:0]  tbl_alt_addr;
    logic [6:0]  tbl_wr_addr;
    logic [63:0] tbl_wr_data;
    logic [63:0] tbl_wr_mask;
    logic [7:0]  cap_addr;

    assign tbl_alt_addr = idle ? regs_tbl_alt_addr : eng_tbl_alt_addr;
    assign tbl_wr_addr  = idle ? regs_tbl_wr_addr : eng_tbl_wr_addr;
    assign tbl_wr_data  = idle ? regs_tbl_wr_data : eng_tbl_wr_data;
    assign tbl_wr_mask  = idle ? regs_tbl_wr_mask : {64{1'b1}};
    assign cap_addr     = idle ? regs_cap_addr : eng_cap_addr;

    // pairs; in the cycle that undoes an abort the sequencer names pair 0 and the engine reaches no pair
    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic        engine_pair;
        logic        table_pair;
        logic        capture_pair;
        logic        addr_valid;
        logic [6:0]  table_addr;
        logic        p_valid;
        logic [13:0] p_code;
        logic [15:0] code_word;
        logic        alt_en;
        logic        wr_en;
        logic        acc_en;

        assign engine_pair  = !idle && !restore && seq_pair == 2'(p);
        assign table_pair   = idle && regs_tbl_pair == 2'(p);
        assign capture_pair = idle && regs_cap_pair == 2'(p);

        assign alt_en = engine_pair ? eng_tbl_alt_en : table_pair && regs_tbl_alt_en;
        assign wr_en  = engine_pair ? eng_tbl_wr_en : table_pair && regs_tbl_wr_en;
        assign acc_en = engine_pair ? eng_cap_en : capture_pair && regs_cap_en;

        dpd_lane #(
            .MEMORY_DEPTH (MEMORY_DEPTH)
        ) u_lane (
            .clk         (clk),
            .rst         (clk_rst),
            .scan_en     (scan_en),
            .x_valid     (sample_valid),
            .x           (sample_data[12*p +: 12]),
            .commit      (commit),
            .shadow_coef (shadow_coef[p]),
            .active_coef (active_coef[p]),
            .addr_valid  (addr_valid),
            .table_addr  (table_addr),
            .p_valid     (p_valid),
            .p           (p_code),
            .code_word   (code_word)
        );

        dpd_glitch u_glitch (
            .clk        (clk),
            .rst        (clk_rst),
            .scan_en    (scan_en),
            .enable     (glitch_en[p]),
            .addr_valid (addr_valid),
            .table_addr (table_addr),
            .p_valid    (p_valid),
            .p          (p_code),
            .alt_en     (alt_en),
            .alt_addr   (tbl_alt_addr),
            .wr_en      (wr_en),
            .wr_addr    (tbl_wr_addr),
            .wr_data    (tbl_wr_data),
            .wr_mask    (tbl_wr_mask),
            .rd_ok      (pair_rd_ok[p]),
            .rd_addr    (pair_rd_addr[p]),
            .rd_data    (pair_rd_data[p]),
            .dac_valid  (pair_dac_valid[p]),
            .dac_code   (dac_code[14*p +: 14])
        );

        dpd_capture u_capture (
            .clk        (clk),
            .rst        (clk_rst),
            .scan_en    (scan_en),
            .start      (cap_start),
            .stop       (cap_stop),
            .delay      (delay),
            .code_valid (p_valid),
            .code_word  (code_word),
            .res_valid  (residue_valid),
            .res_word   (residue_data[16*p +: 16]),
            .acc_en     (acc_en),
            .acc_write  (idle && regs_cap_write),
            .acc_macro  (regs_cap_macro),
            .acc_addr   (cap_addr),
            .acc_wdata  (regs_cap_wdata),
            .done       (pair_cap_done[p]),
            .rd_code    (pair_rd_code[p]),
            .rd_res     (pair_rd_res[p])
        );
    end

    assign cap_done  = &pair_cap_done;
    assign dac_valid = pair_dac_valid[0];

    // receive pass-through
    dpd_passthru u_passthru (
        .clk    (clk),
        .rx_in  (rx_in),
        .rx_out (rx_out)
    );

    // chains are stitched in the layout
    assign scan_out = 9'd0;

endmodule
