// Clocking and reset testbench
`timescale 1ps/1ps

module tb_clocking;

    parameter int VARIANT = 0;

    real ref_half = 16276.042;
    real link_half = 4069.010;
    logic ref_run = 1'b1;
    logic ref_clk = 1'b0;
    logic rx0_clk = 1'b0;
    logic rx1_clk = 1'b0;
    logic rst_n = 1'b0;
    logic host_sclk = 1'b0;
    logic host_cs_n = 1'b1;
    logic host_mosi = 1'b0;
    wire  host_miso;
    wire  [31:0] sdram_dq;
    wire  tx_clk;
    wire  [7:0] tx_lane;
    wire  sync_req;
    wire  host_irq_n;
    wire  [7:0] dac_pins;
    wire  [24:0] sdram_pins;

    int passed = 0;
    int failed = 0;

    // Radio reference that can stop, and link clocks with a small offset
    initial forever begin
        #(ref_half);
        if (ref_run) ref_clk = !ref_clk;
    end
    initial forever #(link_half) rx0_clk = !rx0_clk;
    initial forever #(link_half * 1.00002) rx1_clk = !rx1_clk;

    txlc_top #(.VARIANT(VARIANT)) dut (
        .rx0_clk, .rx0_lane(8'h00), .rx1_clk, .rx1_lane(8'h00),
        .tx_clk, .tx_lane, .sync_req,
        .ref_clk, .ref_clk_sdram(ref_clk), .sysref(1'b0), .rst_n,
        .host_sclk, .host_cs_n, .host_mosi, .host_miso, .host_irq_n,
        .dac0_sclk(dac_pins[0]), .dac0_sync_n(dac_pins[1]), .dac0_mosi(dac_pins[2]), .dac0_ldac_n(dac_pins[3]),
        .dac1_sclk(dac_pins[4]), .dac1_sync_n(dac_pins[5]), .dac1_mosi(dac_pins[6]), .dac1_ldac_n(dac_pins[7]),
        .sdram_clk(sdram_pins[0]), .sdram_cke(sdram_pins[1]), .sdram_cs_n(sdram_pins[2]),
        .sdram_ras_n(sdram_pins[3]), .sdram_cas_n(sdram_pins[4]), .sdram_we_n(sdram_pins[5]),
        .sdram_ba(sdram_pins[7:6]), .sdram_a(sdram_pins[20:8]), .sdram_dqm(sdram_pins[24:21]), .sdram_dq
    );

    task automatic check(input string name, input logic [15:0] got, input logic [15:0] expected);
        if (got === expected) begin
            passed++;
            $display("ok    %s: 0x%04h", name, got);
        end else begin
            failed++;
            $display("FAIL  %s: got 0x%04h, expected 0x%04h", name, got, expected);
        end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [15:0] data);
        logic [39:0] frame;
        frame = {8'h03, address, 16'h0000};
        data = '0;
        host_cs_n = 1'b0;
        #(65104);
        for (int index = 0; index < 48; index++) begin
            host_mosi = index < 40 ? frame[39 - index] : 1'b0;
            #(65104);
            host_sclk = 1'b1;
            if (index >= 32) data = {data[14:0], host_miso};
            #(65104);
            host_sclk = 1'b0;
        end
        #(65104);
        host_cs_n = 1'b1;
        #(260416);
    endtask

    // Sample the quarter-shifted PLL output on every dp_clk edge once the check is done
    task automatic check_phase(input string name);
        logic high_seen = 1'b0;
        repeat (64) begin
            @(posedge dut.dp_clk);
            #1;
            high_seen = high_seen | dut.clocks.phase_ref;
        end
        check(name, {15'd0, high_seen}, 16'h0000);
    endtask

    logic [15:0] data;
    int slips_seen = 0;

    initial begin
        $display("tb_clocking: VARIANT=%0d", VARIANT);
        #(100000);
        rst_n = 1'b1;

        $display("-- first lock");
        wait (!dut.dp_rst);
        $display("dp_clk domain released at %0t ps, %0d slips", $time, dut.clocks.divider_slips);
        check("divider aligned", {15'd0, dut.clocks.divider_aligned}, 16'h0001);
        check_phase("dp_clk on the PLL phase");
        wait (!dut.ctrl_rst);

        // Four-state simulators show an unknown output here, two-state ones never do
        #(1000000);
        check("no unknown output after reset",
              {15'd0, ^{tx_clk, tx_lane, sync_req, host_irq_n, dac_pins, sdram_pins} === 1'bx}, 16'h0000);
        // The SDRAM pin clock runs, so only CKE and the command are compared, still in the power-up wait
        check("idle DAC and SDRAM levels", {dac_pins, sdram_pins[7:1], 1'b0}, 16'b10101010_00111000);
        read_register(16'h0000, data);
        check("ID through the pins", data, 16'h7C1C);
        read_register(16'h0018, data);
        check("CLOCK_STATUS locks and divider", data & 16'h003F, 16'h001F);

        $display("-- radio reference stops");
        ref_run = 1'b0;
        #(2000000);
        check("URC unlocked", {15'd0, dut.clocks.lock_urc}, 16'h0000);
        check("dp_clk domain in reset", {15'd0, dut.dp_rst}, 16'h0001);
        check("ctrl_clk domain in reset", {15'd0, dut.ctrl_rst}, 16'h0001);
        check("rx0_sclk domain still running", {15'd0, dut.rx0_rst}, 16'h0000);

        $display("-- radio reference returns 50 ppm fast");
        ref_half = 16276.042 / 1.00005;
        ref_run = 1'b1;
        wait (dut.dp_rst);
        wait (!dut.dp_rst);
        $display("dp_clk domain released at %0t ps, %0d slips", $time, dut.clocks.divider_slips);
        check("divider aligned after relock", {15'd0, dut.clocks.divider_aligned}, 16'h0001);
        check_phase("dp_clk on the PLL phase after relock");
        wait (!dut.ctrl_rst);
        read_register(16'h0009, data);
        check("IRQ_STATUS DP_RESET after relock", data & 16'h0020, 16'h0020);

        $display("-- rst_n pulse");
        rst_n = 1'b0;
        #(50000);
        check("every PLL domain in reset", {12'd0, dut.rx0_rst, dut.rx1_rst, dut.dp_rst, dut.ctrl_rst}, 16'h000F);
        check("osc_clk domain not reset", {15'd0, dut.clocks.osc_rst}, 16'h0000);
        rst_n = 1'b1;
        wait (!dut.dp_rst);
        check("divider aligned after rst_n", {15'd0, dut.clocks.divider_aligned}, 16'h0001);

        // Restart at different moments until the divider has started on the wrong edge at least once
        $display("-- repeated restarts");
        for (int attempt = 0; attempt < 8; attempt++) begin
            rst_n = 1'b0;
            #(50000 + attempt * 271300);
            rst_n = 1'b1;
            wait (!dut.dp_rst);
            slips_seen += dut.clocks.divider_slips;
            $display("restart %0d: %0d slips", attempt, dut.clocks.divider_slips);
            check_phase("dp_clk on the PLL phase after restart");
        end
        check("a restart needed ALIGNWD", {15'd0, slips_seen != 0}, 16'h0001);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_clocking failed");
        $finish;
    end

    initial begin
        #(400000000);
        $display("FAIL  time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_clocking timed out");
    end

endmodule
