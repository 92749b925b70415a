module parity_capture_ram_equal (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        enable,
    input logic        write,
    input logic [7:0]  addr,
    input logic [31:0] wdata,
    input logic        inject
);

    logic [31:0] lp_rdata;
    logic [31:0] parity_rdata;
    logic        rd_error;

    dpd_capture_ram_lp u_lp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (enable),
        .write   (write),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (lp_rdata)
    );

    dpd_capture_ram_parity u_parity (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (enable),
        .write    (write),
        .addr     (addr),
        .wdata    (wdata),
        .rdata    (parity_rdata),
        .inject   (inject),
        .rd_error (rd_error)
    );

    // The script moves this register onto the solver's own step, so it is set in the first state
    // of a trace only. The data bits of both macros start equal there, the parity bits free.
    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    for (genvar index = 0; index < 256; index++) begin : g_word
        always_comb begin
            if (initial_step) begin
                assume (u_parity.u_macro.memory[index][31:0] == u_lp.u_macro.memory[index]);
            end
        end
    end

    always_comb begin
        if (initial_step) begin
            assume (parity_rdata == lp_rdata);
        end
    end

    // last read address
    logic [7:0] read_addr;

    always_ff @(posedge clk) begin
        if (enable && !write) begin
            read_addr <= addr;
        end
    end

    // compared word, free but fixed for the trace
    logic [7:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    always_comb begin
`ifndef PORTS_ONLY
        word_equal: assert (u_parity.u_macro.memory[word][31:0] == u_lp.u_macro.memory[word]);
`endif
        if (read_addr == word) begin
            rdata_equal: assert (parity_rdata == lp_rdata);
        end
    end

endmodule

module parity_capture_ram_error (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        enable,
    input logic        write,
    input logic [7:0]  addr,
    input logic [31:0] wdata,
    input logic        inject
);

    logic [31:0] rdata;
    logic        rd_error;

    dpd_capture_ram_parity u_parity (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (enable),
        .write    (write),
        .addr     (addr),
        .wdata    (wdata),
        .rdata    (rdata),
        .inject   (inject),
        .rd_error (rd_error)
    );

    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    // Every step after the first moves clk. A step that leaves clk as it was changes no register, so
    // leaving such steps out loses no trace, and the induction depth then spans a fixed number of cycles.
    logic clk_before;

    always_ff @(posedge step_clock) begin
        clk_before <= clk;
    end

    always_comb begin
        if (!initial_step) begin
            assume (clk != clk_before);
        end
    end

    logic [7:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    // The last write of the word sets one of the two flags, by its inject bit.
    logic written = 1'b0;
    logic injected = 1'b0;

    always_ff @(posedge clk) begin
        if (enable && write && addr == word) begin
            written <= !inject;
            injected <= inject;
        end
    end

    // read history, one and two cycles back
    logic [1:0] cycles = 2'd0;
    logic       read_made;
    logic       read_counts;
    logic       read_injected;
    logic       check_due;
    logic       check_counts;
    logic       check_injected;

    always_ff @(posedge clk) begin
        if (cycles != 2'd2) begin
            cycles <= cycles + 2'd1;
        end
        read_made <= enable && !write;
        read_counts <= enable && !write && addr == word && written;
        read_injected <= enable && !write && addr == word && injected;
        check_due <= read_made;
        check_counts <= read_counts;
        check_injected <= read_injected;
    end

    logic [33:0] stored;

    assign stored = u_parity.u_macro.memory[word];

    always_comb begin
`ifndef PORTS_ONLY
        if (written) begin
            word_parity_odd: assert (^{stored[32], stored[15:0]} && ^{stored[33], stored[31:16]});
        end
        if (injected) begin
            word_parity_even: assert (!(^{stored[32], stored[15:0]}) && !(^{stored[33], stored[31:16]}));
        end
`endif
        if (cycles == 2'd2 && !check_due) begin
            idle_no_error: assert (!rd_error);
        end
        if (cycles == 2'd2 && check_counts) begin
            read_no_error: assert (!rd_error);
        end
        if (cycles == 2'd2 && check_injected) begin
            injected_error: assert (rd_error);
        end
    end

endmodule

module parity_table_ram_equal (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        rd_en,
    input logic [6:0]  rd_addr,
    input logic        wr_en,
    input logic [6:0]  wr_addr,
    input logic [63:0] wr_data,
    input logic [63:0] wr_mask,
    input logic        inject
);

    logic [63:0] lp_rd_data;
    logic [63:0] parity_rd_data;
    logic [3:0]  rd_error;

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

    dpd_table_ram_parity u_parity (
        .clk      (clk),
        .scan_en  (scan_en),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_data  (parity_rd_data),
        .wr_en    (wr_en),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_mask  (wr_mask),
        .inject   (inject),
        .rd_error (rd_error)
    );

    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    for (genvar index = 0; index < 128; index++) begin : g_word
        always_comb begin
            if (initial_step) begin
                assume (u_parity.u_macro.memory[index] == u_lp.u_macro.memory[index]);
            end
        end
    end

    always_comb begin
        if (initial_step) begin
            assume (parity_rd_data == lp_rd_data);
        end
    end

    logic [6:0] read_addr;

    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_addr <= rd_addr;
        end
    end

    logic [6:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    always_comb begin
`ifndef PORTS_ONLY
        word_equal: assert (u_parity.u_macro.memory[word] == u_lp.u_macro.memory[word]);
`endif
        if (read_addr == word) begin
            rd_data_equal: assert (parity_rd_data == lp_rd_data);
        end
    end

endmodule

module parity_table_ram_error (
    input logic        clk,
    input logic        step_clock,
    input logic        scan_en,
    input logic        rd_en,
    input logic [6:0]  rd_addr,
    input logic        wr_en,
    input logic [6:0]  wr_addr,
    input logic [63:0] wr_data,
    input logic [63:0] wr_mask,
    input logic        inject
);

    logic [63:0] rd_data;
    logic [3:0]  rd_error;

    dpd_table_ram_parity u_parity (
        .clk      (clk),
        .scan_en  (scan_en),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_data  (rd_data),
        .wr_en    (wr_en),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_mask  (wr_mask),
        .inject   (inject),
        .rd_error (rd_error)
    );

    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    // clk moves in every step after the first, as in the capture RAM's check
    logic clk_before;

    always_ff @(posedge step_clock) begin
        clk_before <= clk;
    end

    always_comb begin
        if (!initial_step) begin
            assume (clk != clk_before);
        end
    end

    // The parity of a field is kept for the field's mask bit alone, so the writers must mask whole
    // corrections. A mask that splits a field would leave its parity stale.
    for (genvar field = 0; field < 4; field++) begin : g_mask
        always_comb begin
            if (wr_en) begin
                assume (wr_mask[16 * field +: 16] == {16{wr_mask[16 * field]}});
            end
        end
    end

    logic [6:0] word;

    always_ff @(posedge step_clock) begin
        word <= word;
    end

    // The last write of each field of the word sets one of the two flags of the field, by its inject bit.
    logic [3:0] written = 4'd0;
    logic [3:0] injected = 4'd0;

    always_ff @(posedge clk) begin
        for (int field = 0; field < 4; field++) begin
            if (wr_en && wr_addr == word && wr_mask[16 * field]) begin
                written[field] <= !inject;
                injected[field] <= inject;
            end
        end
    end

    logic [1:0] cycles = 2'd0;
    logic       read_made;
    logic [3:0] read_counts;
    logic [3:0] read_injected;
    logic       check_due;
    logic [3:0] check_counts;
    logic [3:0] check_injected;

    always_ff @(posedge clk) begin
        if (cycles != 2'd2) begin
            cycles <= cycles + 2'd1;
        end
        read_made <= rd_en;
        read_counts <= (rd_en && rd_addr == word) ? written : 4'd0;
        read_injected <= (rd_en && rd_addr == word) ? injected : 4'd0;
        check_due <= read_made;
        check_counts <= read_counts;
        check_injected <= read_injected;
    end

    logic [63:0] entry;
    logic [45:0] parity_word;
    logic [3:0]  stored;

    assign entry = u_parity.u_macro.memory[word];
    assign parity_word = u_parity.u_parity.memory[word[6:2]];

    for (genvar field = 0; field < 4; field++) begin : g_field
        assign stored[field] = ^{parity_word[4 * word[1:0] + field], entry[16 * field +: 16]};

        always_comb begin
`ifndef PORTS_ONLY
            if (written[field]) begin
                field_parity_odd: assert (stored[field]);
            end
            if (injected[field]) begin
                field_parity_even: assert (!stored[field]);
            end
`endif
            if (cycles == 2'd2 && !check_due) begin
                idle_no_error: assert (!rd_error[field]);
            end
            if (cycles == 2'd2 && check_counts[field]) begin
                read_no_error: assert (!rd_error[field]);
            end
            if (cycles == 2'd2 && check_injected[field]) begin
                injected_error: assert (rd_error[field]);
            end
        end
    end

endmodule
