module lp_capture_ram_check (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        enable,
    input logic        write,
    input logic [7:0]  addr,
    input logic [31:0] wdata
);

    logic [31:0] final_rdata;
    logic [31:0] lp_rdata;

    dpd_capture_ram_final u_final (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (addr),
        .wdata  (wdata),
        .rdata  (final_rdata)
    );

    dpd_capture_ram_lp u_lp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (enable),
        .write   (write),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (lp_rdata)
    );

    // The script moves this register onto the solver's own step, so it is set in the first state
    // of a trace only. Both macros start from the same contents there and nowhere else.
    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    for (genvar index = 0; index < 256; index++) begin : g_word
        always_comb begin
            if (initial_step) begin
                assume (u_lp.u_macro.memory[index] == u_final.u_macro.memory[index]);
            end
        end
    end

    always_comb begin
        if (initial_step) begin
            assume (lp_rdata == final_rdata);
        end
    end

    // last read address of the final revision's macro
    logic [7:0] read_addr;

    always_ff @(posedge clk) begin
        if (enable && !write) begin
            read_addr <= addr;
        end
    end

    // The memories are compared at one word, free but fixed for the trace, so the proof holds for every
    // word. The read data is compared while the last read address (free before the first read) is that
    // word, and as every cycle has some last read address, it is compared in every cycle.
    logic [7:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    always_comb begin
        word_equal: assert (u_lp.u_macro.memory[word] == u_final.u_macro.memory[word]);
        if (read_addr == word) begin
            rdata_equal: assert (lp_rdata == final_rdata);
        end
    end

endmodule

module lp_table_ram_check (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        rd_en,
    input logic [6:0]  rd_addr,
    input logic        wr_en,
    input logic [6:0]  wr_addr,
    input logic [63:0] wr_data,
    input logic [63:0] wr_mask
);

    logic [63:0] final_rd_data;
    logic [63:0] lp_rd_data;

    dpd_table_ram_final u_final (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (final_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .wr_mask (wr_mask)
    );

    dpd_table_ram_lp u_lp (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (lp_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .wr_mask (wr_mask)
    );

    // first state of a trace, as above
    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    for (genvar index = 0; index < 128; index++) begin : g_word
        always_comb begin
            if (initial_step) begin
                assume (u_lp.u_macro.memory[index] == u_final.u_macro.memory[index]);
            end
        end
    end

    always_comb begin
        if (initial_step) begin
            assume (lp_rd_data == final_rd_data);
        end
    end

    // last read address of the final revision's macro
    logic [6:0] read_addr;

    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_addr <= rd_addr;
        end
    end

    // compared word, as above
    logic [6:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    always_comb begin
        word_equal: assert (u_lp.u_macro.memory[word] == u_final.u_macro.memory[word]);
        if (read_addr == word) begin
            rd_data_equal: assert (lp_rd_data == final_rd_data);
        end
    end

endmodule
