`timescale 1ps/1ps
// SDRAM model self-test

module tb_sdram_model;

    localparam int PERIOD = 6510;

    localparam logic [3:0] NOP = 4'b0111;
    localparam logic [3:0] ACTIVATE = 4'b0011;
    localparam logic [3:0] READ = 4'b0101;
    localparam logic [3:0] WRITE = 4'b0100;
    localparam logic [3:0] PRECHARGE = 4'b0010;
    localparam logic [3:0] REFRESH = 4'b0001;
    localparam logic [3:0] LOAD_MODE = 4'b0000;
    localparam logic [3:0] TERMINATE = 4'b0110;

    logic        clk = 1'b0;
    logic        cke = 1'b0;
    logic [3:0]  command = NOP;
    logic [1:0]  bank = '0;
    logic [12:0] address = '0;
    logic [3:0]  dqm = '1;
    logic [31:0] host_data = '0;
    logic        host_drive = 1'b0;
    wire  [31:0] dq;

    string  violation = "none";
    longint edges = 0;
    int     read_errors = 0;
    int     read_checked = 0;

    // Expected read data by the edge at which it is sampled
    longint      expect_edge [16];
    logic [31:0] expect_data [16];

    always #(PERIOD / 2) clk = ~clk;

    assign dq = host_drive ? host_data : 'z;

    sdram_model #(
        .FLIGHT_PS (0)
    ) part (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (command[3]),
        .ras_n (command[2]),
        .cas_n (command[1]),
        .we_n  (command[0]),
        .ba    (bank),
        .a     (address),
        .dqm   (dqm),
        .dq_in (dq),
        .dq    (dq)
    );

    function automatic logic [31:0] pattern(input int row, input int column);
        return {row[7:0], 8'h5a, column[15:0]} ^ 32'h3c00_0000;
    endfunction

    function automatic logic wants(input string name);
        return violation == name;
    endfunction

    // Set the pins for the next rising edge
    task automatic drive(input logic [3:0] next_command, input logic [1:0] next_bank,
                         input logic [12:0] next_address);
        @(negedge clk);
        command = next_command;
        bank = next_bank;
        address = next_address;
        host_drive = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) drive(NOP, 2'd0, 13'd0);
    endtask

    // Write a burst ended by end_command after length words, plus one command on the way
    task automatic write_burst(input int write_bank, input int row, input int length,
                               input int extra_at, input logic [3:0] extra_command,
                               input int extra_bank, input int extra_row, input logic [3:0] end_command);
        for (int word = 0; word <= length; word++) begin
            if (word == 0) drive(WRITE, write_bank[1:0], 13'd0);
            else if (word == length) drive(end_command, write_bank[1:0], 13'd0);
            else if (word == extra_at) drive(extra_command, extra_bank[1:0], extra_row[12:0]);
            else drive(NOP, 2'd0, 13'd0);
            if (word < length) begin
                host_drive = 1'b1;
                host_data = pattern(row, word);
            end
        end
    endtask

    // Read a burst of 8 words and expect them CAS latency later
    task automatic read_burst(input int read_bank, input int row, input int column);
        drive(READ, read_bank[1:0], column[12:0]);
        for (int word = 0; word < 8; word++) begin
            expect_edge[(edges + 4 + word) % 16] = edges + 4 + word;
            expect_data[(edges + 4 + word) % 16] = pattern(row, column + word);
        end
        idle(7);
    endtask

    // Count edges and check the read words where they are sampled
    always @(posedge clk) begin
        edges++;
        if (expect_edge[edges % 16] == edges) begin
            read_checked++;
            if (dq !== expect_data[edges % 16]) begin
                read_errors++;
                if (read_errors <= 5)
                    $display("ERROR read data at edge %0d: %h, expected %h", edges, dq, expect_data[edges % 16]);
            end
        end
    end

    initial begin
        for (int slot = 0; slot < 16; slot++) expect_edge[slot] = -1;
        void'($value$plusargs("violate=%s", violation));
        $display("tb_sdram_model: violation %s", violation);

        // Power-up wait with CKE low, then high
        dqm = '1;
        idle(20);
        cke = 1'b1;
        if (wants("powerup")) idle(15000);
        else idle(15400);

        // Initialization
        $display("tb_sdram_model: initialization at edge %0d", edges);
        drive(PRECHARGE, 2'd0, 13'h0400);
        idle(2);
        drive(REFRESH, 2'd0, 13'd0);
        idle(wants("trfc") ? 9 : 10);
        if (!wants("init")) begin
            drive(REFRESH, 2'd0, 13'd0);
            idle(10);
        end
        drive(LOAD_MODE, 2'd0, wants("mode") ? 13'h0033 : 13'h0037);
        if (!wants("tmrd")) idle(1);
        dqm = '0;

        // Page write in bank 0 with the next rows opened during the burst
        $display("tb_sdram_model: page write at edge %0d", edges);
        drive(ACTIVATE, 2'd0, 13'd5);
        if (wants("state")) drive(ACTIVATE, 2'd0, 13'd5);
        else idle(1);
        if (!wants("trcd")) idle(1);
        if (wants("twr")) begin
            write_burst(0, 5, 512, 10, ACTIVATE, 1, 7, PRECHARGE);
        end else begin
            write_burst(0, 5, 512, 10, ACTIVATE, 1, 7, wants("burst") ? NOP : TERMINATE);
            if (wants("burst")) drive(TERMINATE, 2'd0, 13'd0);
            drive(PRECHARGE, 2'd0, 13'd0);
        end

        // Open and close bank 2 at the tRAS, tRRD and tRC limits
        $display("tb_sdram_model: bank changes at edge %0d", edges);
        drive(ACTIVATE, 2'd2, 13'd1);
        if (!wants("trrd")) idle(1);
        drive(ACTIVATE, 2'd3, 13'd2);
        idle(wants("tras") ? 3 : 4);
        drive(PRECHARGE, 2'd2, 13'd0);
        idle(wants("trc") ? 1 : 2);
        drive(ACTIVATE, 2'd2, 13'd1);
        idle(1);
        drive(PRECHARGE, 2'd3, 13'd0);
        idle(wants("trp") ? 1 : 2);
        drive(ACTIVATE, 2'd3, 13'd2);
        idle(1);

        // Two reads of bank 0 back to back
        $display("tb_sdram_model: reads at edge %0d", edges);
        drive(ACTIVATE, 2'd0, 13'd5);
        idle(2);
        read_burst(0, 5, 0);
        if (wants("contention")) begin
            host_drive = 1'b1;
            host_data = 32'h0;
        end
        read_burst(0, 5, 100);
        drive(TERMINATE, 2'd0, 13'd0);

        // Write after the last read word
        if (!wants("writeread")) idle(2);
        else idle(1);
        write_burst(1, 7, 512, -1, NOP, 0, 0, TERMINATE);
        idle(1);
        drive(PRECHARGE, 2'd0, 13'h0400);
        idle(2);

        // Refresh for a while, or leave it out
        $display("tb_sdram_model: refresh from edge %0d", edges);
        for (int round = 0; round < 6; round++) begin
            if (wants("bankopen") && round == 2) begin
                drive(ACTIVATE, 2'd0, 13'd5);
                idle(10);
            end
            if (!(wants("trefi") && round >= 2)) drive(REFRESH, 2'd0, 13'd0);
            idle(1000);
        end

        // Power down, initialize again and read the first page
        $display("tb_sdram_model: power-down and initialization at edge %0d", edges);
        cke = 1'b0;
        dqm = '1;
        idle(10);
        cke = 1'b1;
        idle(2);
        if (!wants("reinit")) begin
            drive(PRECHARGE, 2'd0, 13'h0400);
            idle(2);
            drive(REFRESH, 2'd0, 13'd0);
            idle(10);
            drive(REFRESH, 2'd0, 13'd0);
            idle(10);
            drive(LOAD_MODE, 2'd0, 13'h0037);
            idle(1);
        end
        dqm = '0;
        drive(ACTIVATE, 2'd0, 13'd5);
        idle(2);
        read_burst(0, 5, 504);
        drive(TERMINATE, 2'd0, 13'd0);
        idle(10);

        // Summary
        part.show_summary();
        $display("tb_sdram_model: %0d read words checked, %0d wrong", read_checked, read_errors);
        if (part.errors == 0 && read_errors == 0 && read_checked == 24) begin
            $display("PASS tb_sdram_model violation %s", violation);
            $finish;
        end else begin
            $display("FAIL tb_sdram_model violation %s", violation);
            $fatal(1);
        end
    end

endmodule
