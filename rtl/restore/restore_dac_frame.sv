// DAC update frames

module restore_dac_frame #(
    parameter int FRAME_CYCLES = 52
) (
    input  logic             osc_clk,
    input  logic             osc_rst,

    input  logic             start,
    input  logic             ramp,
    input  logic [7:0][15:0] good_codes,
    input  logic [7:0][15:0] update_codes,
    input  logic [12:0]      limit,
    output logic             free,
    output logic             done,
    output logic             clamp,
    output logic             at_good,
    output logic [7:0][15:0] written,

    output logic             dac_sclk,
    output logic             dac_sync_n,
    output logic             dac_mosi,
    output logic             dac_ldac_n
);

    localparam logic [15:0] IDLE_CODE = 16'h8000;
    localparam logic [3:0] WRITE_INPUT = 4'b0001;
    localparam int LAST_CLOCK_CYCLE = 48;
    localparam int LAST_SYNC_LOW_CYCLE = 49;
    localparam int LDAC_CYCLES = 4;

    typedef enum logic [1:0] {
        IDLE,
        FRAME,
        LDAC,
        EMPTY
    } engine_state_t;

    engine_state_t state, state_next;
    logic [5:0] cycle, cycle_next;
    logic [2:0] channel, channel_next;
    logic [7:0] pending, pending_next;
    logic [23:0] word, word_next;
    logic ramp_held;
    logic [12:0] limit_held;

    // Compare every channel with both sources
    logic [7:0] good_differs;
    logic [7:0] update_differs;
    logic [7:0] start_mask;
    logic [7:0] remaining;

    for (genvar j = 0; j < 8; j++) begin : compare
        assign good_differs[j] = good_codes[j] != written[j];
        assign update_differs[j] = update_codes[j] != written[j];
    end

    assign at_good = good_differs == '0;
    assign start_mask = limit == '0 ? '0 : ramp ? good_differs : update_differs;
    assign remaining = pending & ~(8'd1 << channel);

    // Pick the lowest channel still to write
    function automatic logic [2:0] lowest(input logic [7:0] mask);
        lowest = 3'd0;
        for (int j = 7; j >= 0; j--)
            if (mask[j]) lowest = 3'(j);
    endfunction

    assign done = (state == LDAC && cycle == 6'(LDAC_CYCLES - 1)) || state == EMPTY;
    assign free = state == IDLE || done;

    // Clamp the code of the channel in its frame, which is first shifted out in cycle 17
    logic [15:0] target;
    logic [15:0] last_written;
    logic signed [16:0] difference;
    logic signed [16:0] bound;
    logic [15:0] code;
    logic code_clamped;

    assign target = ramp_held ? good_codes[channel] : update_codes[channel];
    assign last_written = written[channel];

    always_comb begin
        difference = $signed({1'b0, target}) - $signed({1'b0, last_written});
        bound = $signed({4'd0, limit_held});
        code_clamped = 1'b1;
        if (difference > bound) code = last_written + 16'(bound);
        else if (difference < -bound) code = last_written - 16'(bound);
        else begin
            code = target;
            code_clamped = 1'b0;
        end
    end

    // Step through frames, LDAC and recovery
    logic frame_start;

    always_comb begin
        state_next = state;
        cycle_next = cycle + 6'd1;
        channel_next = channel;
        pending_next = pending;
        word_next = word;
        frame_start = 1'b0;

        if (free) begin
            state_next = IDLE;
            if (start) begin
                if (start_mask == '0) begin
                    state_next = EMPTY;
                end else begin
                    state_next = FRAME;
                    cycle_next = '0;
                    pending_next = start_mask;
                    frame_start = 1'b1;
                end
            end
        end else if (state == FRAME && cycle == 6'(FRAME_CYCLES - 1)) begin
            pending_next = remaining;
            cycle_next = '0;
            if (remaining == '0) state_next = LDAC;
            else frame_start = 1'b1;
        end

        if (frame_start) begin
            channel_next = free ? lowest(start_mask) : lowest(remaining);
            word_next = {WRITE_INPUT, 1'b0, channel_next, 16'd0};
        end
        if (state == FRAME && cycle == 6'd1) word_next[15:0] = code;
    end

    // Select the bit shown in a frame cycle
    function automatic logic [4:0] bit_index(input logic [5:0] frame_cycle);
        logic [5:0] index;
        index = (frame_cycle == '0) ? 6'd0 : (frame_cycle - 6'd1) >> 1;
        bit_index = index > 6'd23 ? 5'd23 : index[4:0];
    endfunction

    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) begin
            state <= IDLE;
            cycle <= '0;
            channel <= '0;
            pending <= '0;
            word <= '0;
            ramp_held <= 1'b0;
            limit_held <= '0;
            clamp <= 1'b0;
            written <= {8{IDLE_CODE}};
            dac_sclk <= 1'b0;
            dac_sync_n <= 1'b1;
            dac_mosi <= 1'b0;
            dac_ldac_n <= 1'b1;
        end else begin
            state <= state_next;
            cycle <= cycle_next;
            channel <= channel_next;
            pending <= pending_next;
            word <= word_next;
            clamp <= state == FRAME && cycle == 6'd1 && code_clamped && !ramp_held;
            if (free && start) begin
                ramp_held <= ramp;
                limit_held <= limit;
            end

            // Take the code as written once its frame is complete
            if (state == FRAME && cycle == 6'(FRAME_CYCLES - 1)) written[channel] <= word[15:0];

            // Drive the pins for the coming cycle
            dac_sync_n <= !(state_next == FRAME && cycle_next <= 6'(LAST_SYNC_LOW_CYCLE));
            dac_sclk <= state_next == FRAME && cycle_next[0] && cycle_next < 6'(LAST_CLOCK_CYCLE);
            dac_mosi <= state_next == FRAME && cycle_next <= 6'(LAST_SYNC_LOW_CYCLE)
                        && word_next[5'd23 - bit_index(cycle_next)];
            dac_ldac_n <= !(state_next == LDAC && cycle_next < 6'd2);
        end
    end

endmodule
