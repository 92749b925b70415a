module parity_table_gate_check (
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

    logic [63:0] written_rd_data;
    logic [63:0] changed_rd_data;
    logic [3:0]  written_rd_error;
    logic [3:0]  changed_rd_error;

    dpd_table_ram_parity u_written (
        .clk      (clk),
        .scan_en  (scan_en),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_data  (written_rd_data),
        .wr_en    (wr_en),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_mask  (wr_mask),
        .inject   (inject),
        .rd_error (written_rd_error)
    );

    dpd_table_ram_gate u_changed (
        .clk      (clk),
        .scan_en  (scan_en),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_data  (changed_rd_data),
        .wr_en    (wr_en),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_mask  (wr_mask),
        .inject   (inject),
        .rd_error (changed_rd_error)
    );

    // Both copies start from the same contents and the same read registers, in the first state only.
    logic initial_step = 1'b1;

    always_ff @(posedge step_clock) begin
        initial_step <= 1'b0;
    end

    for (genvar index = 0; index < 128; index++) begin : g_entry
        always_comb begin
            if (initial_step) begin
                assume (u_changed.u_macro.memory[index] == u_written.u_macro.memory[index]);
            end
        end
    end

    for (genvar index = 0; index < 32; index++) begin : g_parity_word
        always_comb begin
            if (initial_step) begin
                assume (u_changed.u_parity.memory[index] == u_written.u_parity.memory[index]);
            end
        end
    end

    always_comb begin
        if (initial_step) begin
            assume (changed_rd_data == written_rd_data);
            assume (u_changed.parity_word == u_written.parity_word);
            assume (u_changed.read_done == u_written.read_done);
            assume (u_changed.read_offset == u_written.read_offset);
            assume (changed_rd_error == written_rd_error);
        end
    end

    // last read address, and the address whose entry the registered checks hold
    logic [6:0] read_addr;
    logic [6:0] checked_addr;

    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_addr <= rd_addr;
        end
        checked_addr <= read_addr;
    end

    always_comb begin
        if (initial_step) begin
            assume (checked_addr == read_addr);
        end
    end

    // one entry, chosen freely and held for the whole trace
    logic [6:0] entry;

    always_ff @(posedge step_clock) begin
        entry <= entry;
    end

    always_comb begin
`ifndef PORTS_ONLY
        entry_equal: assert (u_changed.u_macro.memory[entry] == u_written.u_macro.memory[entry]);
        parity_equal: assert (u_changed.u_parity.memory[entry[6:2]] == u_written.u_parity.memory[entry[6:2]]);
        done_equal: assert (u_changed.read_done == u_written.read_done);
        offset_equal: assert (u_changed.read_offset == u_written.read_offset);
`endif
        if (read_addr == entry) begin
            rd_data_equal: assert (changed_rd_data == written_rd_data);
            parity_word_equal: assert (u_changed.parity_word == u_written.parity_word);
        end
        if (checked_addr == entry) begin
            error_equal: assert (changed_rd_error == written_rd_error);
        end
    end

endmodule
