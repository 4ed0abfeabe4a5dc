// Restore domain smoke test
`timescale 1ps / 1ps

module smoke_restore;

`ifdef VARIANT_B
    localparam int VARIANT = 1;
`else
    localparam int VARIANT = 0;
`endif

    localparam logic [15:0] IDLE = 16'h8000;

    // Clocks, with osc_clk at its nominal 28.18 MHz
    logic osc_clk = 1'b0, dp_clk = 1'b0, ctrl_clk = 1'b0;
    logic rx0_sclk = 1'b0, rx1_sclk = 1'b0, sdram_clk = 1'b0;
    logic dp_clock_on = 1'b1;
    logic osc_rst = 1'b1, dp_rst = 1'b1, ctrl_rst = 1'b1;

    always #17742 osc_clk = !osc_clk;
    always #4069 if (dp_clock_on) dp_clk = !dp_clk;
    always #16276 ctrl_clk = !ctrl_clk;
    always #4069 rx0_sclk = !rx0_sclk;
    always #4070 rx1_sclk = !rx1_sclk;
    always #3255 sdram_clk = !sdram_clk;

    // Unit ports
    logic [1:0] dp_update_valid = '0, dp_update_ready, dp_update_done, dp_update_dropped;
    logic [1:0][7:0][15:0] dp_update_codes = '0;
    logic [1:0][12:0] dp_update_limit = '0;
    logic [1:0] dp_good_valid = '0, dp_good_ready;
    logic [1:0][7:0][15:0] dp_good_codes = '0;
    logic [1:0] dp_return_request = '0, dp_return_ready, dp_return_valid;
    logic [1:0][7:0][15:0] dp_return_codes;
    logic [1:0][12:0] dp_return_step_limit;
    logic [1:0][3:0] dp_return_det_window;
    logic [1:0][15:0] dp_return_good_margin, dp_return_div_margin, dp_return_dig_margin, dp_return_ref_floor;
    logic [1:0][4:0] dp_return_dither;
    logic [1:0] dp_loaded_valid = '0, dp_loaded_ready;
    logic [1:0] dp_restore_valid = '0, dp_restore_ready, dp_restore_cause = '0;
    logic [1:0] dp_restore_done, dp_restore_running;
    logic ctrl_write_valid = 1'b0, ctrl_write_ready, ctrl_write_branch = 1'b0;
    logic [2:0] ctrl_write_select = '0;
    logic [15:0] ctrl_write_data = '0;
    logic ctrl_status_request = 1'b0, ctrl_status_ready, ctrl_status_valid;
    logic [1:0][12:0] ctrl_step_limit;
    logic [1:0][3:0] ctrl_det_window;
    logic [1:0][15:0] ctrl_good_margin, ctrl_div_margin, ctrl_dig_margin, ctrl_ref_floor;
    logic [1:0][4:0] ctrl_dither;
    logic [3:0] ctrl_irq_enable, ctrl_irq_events;
    logic [1:0] ctrl_restore_event, ctrl_clamp_event;
    logic [1:0][7:0][15:0] ctrl_tap_code;
    logic [1:0][1:0] ctrl_master_state;
    logic [1:0][15:0] ctrl_restore_count, ctrl_clamp_count, ctrl_drop_count;
    logic [4:0] ctrl_clock_running;
    logic ctrl_irq_pending = 1'b0;
    logic [1:0] dac_sclk, dac_sync_n, dac_mosi, dac_ldac_n;
    logic host_irq_n;

    restore_domain #(.VARIANT(VARIANT)) dut (
        .osc_clk, .osc_rst, .dp_clk, .dp_rst, .ctrl_clk, .ctrl_rst,
        .rx0_sclk, .rx1_sclk, .sdram_clk,
        .dp_update_valid, .dp_update_ready, .dp_update_codes, .dp_update_limit,
        .dp_update_done, .dp_update_dropped,
        .dp_good_valid, .dp_good_ready, .dp_good_codes,
        .dp_return_request, .dp_return_ready, .dp_return_valid, .dp_return_codes,
        .dp_return_step_limit, .dp_return_det_window, .dp_return_good_margin,
        .dp_return_div_margin, .dp_return_dig_margin, .dp_return_ref_floor, .dp_return_dither,
        .dp_loaded_valid, .dp_loaded_ready,
        .dp_restore_valid, .dp_restore_ready, .dp_restore_cause, .dp_restore_done, .dp_restore_running,
        .ctrl_write_valid, .ctrl_write_ready, .ctrl_write_select, .ctrl_write_branch, .ctrl_write_data,
        .ctrl_status_request, .ctrl_status_ready, .ctrl_status_valid,
        .ctrl_step_limit, .ctrl_det_window, .ctrl_good_margin, .ctrl_div_margin, .ctrl_dig_margin,
        .ctrl_ref_floor, .ctrl_dither, .ctrl_irq_enable, .ctrl_irq_events,
        .ctrl_restore_event, .ctrl_clamp_event, .ctrl_tap_code, .ctrl_master_state,
        .ctrl_restore_count, .ctrl_clamp_count, .ctrl_drop_count, .ctrl_clock_running,
        .ctrl_irq_pending,
        .dac0_sclk(dac_sclk[0]), .dac0_sync_n(dac_sync_n[0]), .dac0_mosi(dac_mosi[0]), .dac0_ldac_n(dac_ldac_n[0]),
        .dac1_sclk(dac_sclk[1]), .dac1_sync_n(dac_sync_n[1]), .dac1_mosi(dac_mosi[1]), .dac1_ldac_n(dac_ldac_n[1]),
        .host_irq_n
    );

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("smoke: ERROR %s at %0t ps", text, $time);
    endtask

    // Decode the DAC frames and check every LDAC against the step limit
    logic [1:0][7:0][15:0] dac_input = {16{IDLE}};
    logic [1:0][7:0][15:0] dac_output = {16{IDLE}};
    int dac_frames [2] = '{0, 0};
    int dac_loads [2] = '{0, 0};
    int dac_limit [2] = '{256, 256};
    int dac_largest [2] = '{0, 0};

    for (genvar d = 0; d < 2; d++) begin : dac_model
        logic [23:0] shift;
        int bits;
        bit framing = 1'b0;

        realtime update_start = 0;
        int update_frames = 0;
        int last_channel = -1;

        always @(negedge dac_sync_n[d]) begin
            bits = 0;
            framing = 1'b1;
            if (update_frames == 0) update_start = $realtime;
            update_frames++;
        end

        // Check that an update of k frames holds LDAC low 52k + 2 cycles after its first frame starts
        always @(posedge dac_ldac_n[d]) if (update_frames > 0) begin
            int cycles;
            cycles = int'(($realtime - update_start) / 35484.0);
            if (cycles != 52 * update_frames + 2)
                fail($sformatf("DAC %0d update of %0d frames took %0d cycles to LDAC high", d, update_frames, cycles));
            update_frames = 0;
            last_channel = -1;
        end

        always @(negedge dac_sclk[d]) begin
            if (!dac_sync_n[d]) begin
                shift = {shift[22:0], dac_mosi[d]};
                bits++;
            end
        end

        always @(posedge dac_sync_n[d]) if (framing) begin
            framing = 1'b0;
            dac_frames[d]++;
            if (bits != 24) fail($sformatf("DAC %0d frame of %0d bits", d, bits));
            else if (shift[23:20] != 4'b0001 || shift[19]) fail($sformatf("DAC %0d bad command %h", d, shift));
            else begin
                if (int'(shift[18:16]) <= last_channel) fail($sformatf("DAC %0d channel %0d after %0d", d, shift[18:16], last_channel));
                last_channel = int'(shift[18:16]);
                dac_input[d][shift[18:16]] = shift[15:0];
            end
        end

        always @(negedge dac_ldac_n[d]) begin
            dac_loads[d]++;
            for (int j = 0; j < 8; j++) begin
                int step;
                step = int'(dac_input[d][j]) - int'(dac_output[d][j]);
                if (step < 0) step = -step;
                if (step > dac_largest[d]) dac_largest[d] = step;
                if (step > dac_limit[d]) fail($sformatf("DAC %0d channel %0d step %0d above %0d", d, j, step, dac_limit[d]));
            end
            dac_output[d] = dac_input[d];
        end
    end

    // dp_clk handshakes
    task automatic update(input int dac, input logic [7:0][15:0] codes, input int limit, output logic dropped);
        @(posedge dp_clk);
        dp_update_codes[dac] <= codes;
        dp_update_limit[dac] <= 13'(limit);
        dp_update_valid[dac] <= 1'b1;
        do @(posedge dp_clk); while (!dp_update_ready[dac]);
        dp_update_valid[dac] <= 1'b0;
        do @(posedge dp_clk); while (!dp_update_done[dac]);
        dropped = dp_update_dropped[dac];
    endtask

    task automatic good(input int dac, input logic [7:0][15:0] codes);
        @(posedge dp_clk);
        dp_good_codes[dac] <= codes;
        dp_good_valid[dac] <= 1'b1;
        do @(posedge dp_clk); while (!dp_good_ready[dac]);
        dp_good_valid[dac] <= 1'b0;
    endtask

    task automatic load(input int dac, output logic [7:0][15:0] codes, output int limit);
        @(posedge dp_clk);
        dp_return_request[dac] <= 1'b1;
        do @(posedge dp_clk); while (!dp_return_ready[dac]);
        dp_return_request[dac] <= 1'b0;
        do @(posedge dp_clk); while (!dp_return_valid[dac]);
        codes = dp_return_codes[dac];
        limit = int'(dp_return_step_limit[dac]);
        dp_loaded_valid[dac] <= 1'b1;
        do @(posedge dp_clk); while (!dp_loaded_ready[dac]);
        dp_loaded_valid[dac] <= 1'b0;
    endtask

    task automatic request_restore(input int branch, input logic cause);
        @(posedge dp_clk);
        dp_restore_cause[branch] <= cause;
        dp_restore_valid[branch] <= 1'b1;
        do @(posedge dp_clk); while (!dp_restore_ready[branch]);
        dp_restore_valid[branch] <= 1'b0;
    endtask

    task automatic wait_restore_done(input int dac);
        do @(posedge dp_clk); while (!dp_restore_done[dac]);
    endtask

    // ctrl_clk handshakes
    task automatic host_write(input int select, input int branch, input logic [15:0] data);
        @(posedge ctrl_clk);
        ctrl_write_select <= 3'(select);
        ctrl_write_branch <= branch[0];
        ctrl_write_data <= data;
        ctrl_write_valid <= 1'b1;
        do @(posedge ctrl_clk); while (!ctrl_write_ready);
        ctrl_write_valid <= 1'b0;
        repeat (8) @(posedge osc_clk);
    endtask

    task automatic snapshot;
        @(posedge ctrl_clk);
        ctrl_status_request <= 1'b1;
        do @(posedge ctrl_clk); while (!ctrl_status_ready);
        ctrl_status_request <= 1'b0;
        do @(posedge ctrl_clk); while (!ctrl_status_valid);
    endtask

    function automatic logic [7:0][15:0] codes_of(input int offset3, input int offset5);
        logic [7:0][15:0] codes;
        codes = {8{IDLE}};
        codes[3] = 16'(int'(IDLE) + offset3);
        codes[5] = 16'(int'(IDLE) + offset5);
        return codes;
    endfunction

    initial begin
        logic [7:0][15:0] codes;
        logic [7:0][15:0] good_codes;
        int limit;
        logic dropped;
        realtime restore_sent;

        $display("smoke: restore_domain VARIANT=%0d", VARIANT);
        repeat (20) @(posedge osc_clk);
        osc_rst <= 1'b0;
        repeat (4) @(posedge osc_clk);
        dp_rst <= 1'b0;
        ctrl_rst <= 1'b0;
        repeat (10) @(posedge osc_clk);

        $display("smoke: load the codes after power-on");
        load(0, codes, limit);
        if (codes != {8{IDLE}} || limit != 256) fail("returned codes or limit after power-on");
        repeat (4) @(posedge osc_clk);
        snapshot();
        if (ctrl_master_state[0] != 2'd1) fail($sformatf("DAC 0 state %0d, expected Run", ctrl_master_state[0]));

        $display("smoke: clamp a tap update at the step limit");
        update(0, codes_of(1000, -100), 256, dropped);
        if (dropped) fail("update dropped in Run");
        if (dac_output[0] != codes_of(256, -100)) fail($sformatf("DAC 0 holds %h after a clamped update", dac_output[0]));
        if (dac_frames[0] != 2 || dac_loads[0] != 1) fail($sformatf("%0d frames, %0d loads", dac_frames[0], dac_loads[0]));

        $display("smoke: an update without change sends no frame");
        update(0, codes_of(256, -100), 256, dropped);
        if (dropped || dac_frames[0] != 2 || dac_loads[0] != 1) fail("update without change wrote the DAC");

        $display("smoke: record a good entry and move away from it");
        good_codes = codes_of(256, -100);
        good(0, good_codes);
        dac_limit[0] = 512;
        update(0, codes_of(640, -300), 512, dropped);
        update(0, codes_of(900, -300), 512, dropped);
        if (dac_output[0] != codes_of(900, -300)) fail("DAC 0 did not follow the updates");

        $display("smoke: restore on a divergence");
        request_restore(0, 1'b1);
        restore_sent = $realtime;
        @(negedge dac_sync_n[0]);
        $display("smoke: first ramp frame %0.2f osc_clk cycles after the request", ($realtime - restore_sent) / 35484.0);
        if ($realtime - restore_sent > 3.05 * 35484.0)
            fail($sformatf("first ramp frame %0.1f ns after the request", ($realtime - restore_sent) / 1000.0));
        do @(posedge dp_clk); while (!dp_restore_running[0]);
        good(0, codes_of(900, 0));
        wait_restore_done(0);
        if (dac_output[0] != good_codes) fail($sformatf("DAC 0 holds %h after the restore", dac_output[0]));
        if (dac_largest[0] > 512) fail("restore stepped above the limit in force");
        repeat (4) @(posedge osc_clk);
        if (host_irq_n !== 1'b1) fail("host_irq_n low with the interrupt disabled");

        $display("smoke: an update after the restore is dropped until the codes are loaded");
        update(0, codes_of(100, 0), 512, dropped);
        if (!dropped) fail("update taken in Wait for load");
        load(0, codes, limit);
        if (codes != good_codes || limit != 512) fail("returned codes or limit after the restore");

        $display("smoke: interrupt enable, event and clear");
        host_write(6, 0, 16'h0400);
        if (host_irq_n !== 1'b0) fail("host_irq_n high with DIVERGE0 set and enabled");
        host_write(7, 0, 16'h0400);
        if (host_irq_n !== 1'b1) fail("host_irq_n low after the clear");
        ctrl_irq_pending <= 1'b1;
        repeat (6) @(posedge osc_clk);
        if (host_irq_n !== 1'b0) fail("host_irq_n ignores the register file");
        ctrl_rst <= 1'b1;
        repeat (6) @(posedge osc_clk);
        if (host_irq_n !== 1'b1) fail("host_irq_n follows the register file in reset");
        ctrl_irq_pending <= 1'b0;
        ctrl_rst <= 1'b0;
        repeat (8) @(posedge osc_clk);

        $display("smoke: settings copy and status snapshot");
        host_write(4, 0, 16'd200);
        snapshot();
        if (ctrl_ref_floor[0] != 16'd200 || ctrl_step_limit[0] != 13'd512) fail("settings in the snapshot");
        if (ctrl_tap_code[0] != good_codes) fail("tap codes in the snapshot");
        if (ctrl_restore_count[0] != 16'd1 || ctrl_clamp_count[0] != 16'd1 || ctrl_drop_count[0] != 16'd1)
            fail($sformatf("counters %0d %0d %0d", ctrl_restore_count[0], ctrl_clamp_count[0], ctrl_drop_count[0]));
        if (ctrl_irq_events != 4'b0000 || ctrl_restore_event[0] != 1'b1 || ctrl_clamp_event[0] != 1'b1)
            fail("events in the snapshot");
        if (ctrl_clock_running != 5'b11111) fail($sformatf("clock monitors %b", ctrl_clock_running));

        $display("smoke: dp reset alone keeps the codes and drops an early update");
        update(0, codes_of(400, -100), 512, dropped);
        dp_rst <= 1'b1;
        repeat (10) @(posedge osc_clk);
        if (dp_update_ready[0]) fail("update ready while dp is in reset");
        dp_rst <= 1'b0;
        repeat (10) @(posedge osc_clk);
        update(0, codes_of(500, -100), 512, dropped);
        if (!dropped) fail("update taken before the codes were loaded");
        load(0, codes, limit);
        if (codes != codes_of(400, -100)) fail("codes lost by a dp reset");

        $display("smoke: dp_clk stops and the clock rule restores every branch");
        good(0, codes_of(400, -100));
        update(0, codes_of(900, -100), 512, dropped);
        if (dropped || dac_output[0] != codes_of(900, -100)) fail($sformatf("update before the clock stop not written, dropped %0d, DAC %h", dropped, dac_output[0]));
        dp_clock_on = 1'b0;
        repeat (200) @(posedge osc_clk);
        if (dac_output[0] != codes_of(400, -100)) fail("no restore after dp_clk stopped");
        dp_clock_on = 1'b1;
        repeat (30) @(posedge osc_clk);
        snapshot();
        if (ctrl_irq_events[0] != 1'b1 || ctrl_irq_events[1] != (VARIANT == 0))
            fail($sformatf("lost reference events %b after the clock rule", ctrl_irq_events));

        repeat (10) @(posedge osc_clk);
        if (errors != 0) $fatal(1, "smoke: FAIL, %0d errors", errors);
        $display("smoke: PASS");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "smoke: FAIL, time-out");
    end

endmodule
