// Host SPI slave

module ctrl_host_spi #(
    parameter logic [15:0] PORT_ADDRESS = 16'h0408
) (
    input  logic        ctrl_clk,
    input  logic        ctrl_rst,

    input  logic        host_sclk,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output logic        miso,

    output logic        write_enable,
    output logic [15:0] write_address,
    output logic [15:0] write_data,
    output logic [15:0] read_address,
    input  logic [15:0] read_data,
    input  logic        read_data_valid,
    input  logic [15:0] read_next_data,
    input  logic        read_next_valid,
    output logic        read_taken,
    output logic [15:0] read_taken_address,
    output logic        read_taken_empty,
    output logic        read_fetch,
    output logic        command_error
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ = 8'h03;
    localparam logic [7:0] COMMAND_BURST = 8'h0B;

    // The pins are sampled without reset so that the first cycle after reset already sees them.
    logic [2:0] sclk_sync;
    logic [1:0] cs_n_sync;
    logic [1:0] mosi_sync;

    always_ff @(posedge ctrl_clk) begin
        sclk_sync <= {sclk_sync[1:0], host_sclk};
        cs_n_sync <= {cs_n_sync[0], host_cs_n};
        mosi_sync <= {mosi_sync[0], host_mosi};
    end

    logic sclk_rise;
    logic cs_high;
    logic mosi;

    assign sclk_rise = sclk_sync[1] && !sclk_sync[2];
    assign cs_high = cs_n_sync[1];
    assign mosi = mosi_sync[1];

    logic        armed;
    logic        active;
    logic        dropped;
    logic [5:0]  bit_count;
    logic [3:0]  data_bit;
    logic [14:0] shift_in;
    logic [7:0]  command;
    logic [15:0] shift_out;
    logic [15:0] fetched;
    logic        fetched_valid;
    logic        fetch;
    logic        refetch;
    logic        presented;
    logic        presented_valid;
    logic [15:0] presented_address;
    logic        look_ahead;
    logic        word_end;
    logic [15:0] received;

    assign read_fetch = fetch;
    assign received = {shift_in, mosi};
    assign word_end = bit_count >= 6'd32 && data_bit == 4'hF;

    // A port register moves only when its word is taken, so the word after a presented one comes
    // from its look-ahead value, unless the presented word was shown empty and the port stays put.
    assign look_ahead = presented && presented_valid && presented_address == PORT_ADDRESS;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            armed <= 1'b0;
            active <= 1'b0;
            dropped <= 1'b0;
            bit_count <= '0;
            data_bit <= '0;
            shift_in <= '0;
            command <= '0;
            shift_out <= '0;
            fetched <= '0;
            fetched_valid <= 1'b0;
            fetch <= 1'b0;
            read_taken <= 1'b0;
            read_taken_address <= '0;
            read_taken_empty <= 1'b0;
            refetch <= 1'b0;
            presented <= 1'b0;
            presented_valid <= 1'b0;
            presented_address <= '0;
            read_address <= '0;
            write_enable <= 1'b0;
            write_address <= '0;
            write_data <= '0;
            command_error <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            command_error <= 1'b0;
            fetch <= refetch;
            refetch <= 1'b0;
            read_taken <= 1'b0;

            // Fetch one cycle after the address settles, and after the take has acted
            if (fetch) begin
                fetched <= look_ahead ? read_next_data : read_data;
                fetched_valid <= look_ahead ? read_next_valid : read_data_valid;
            end

            // Frame boundaries
            if (cs_high) begin
                armed <= 1'b1;
                active <= 1'b0;
                presented <= 1'b0;
                shift_out <= '0;
            end else if (armed && !active) begin
                armed <= 1'b0;
                active <= 1'b1;
                dropped <= 1'b0;
                bit_count <= '0;
                data_bit <= '0;
            end else if (active && !dropped && sclk_rise) begin
                shift_in <= received[14:0];
                shift_out <= {shift_out[14:0], 1'b0};
                if (bit_count != 6'd40) bit_count <= bit_count + 6'd1;
                if (bit_count >= 6'd32) data_bit <= data_bit + 4'd1;

                // Decode the command byte
                if (bit_count == 6'd7) begin
                    command <= received[7:0];
                    if (received[7:0] != COMMAND_WRITE && received[7:0] != COMMAND_READ &&
                        received[7:0] != COMMAND_BURST) begin
                        command_error <= 1'b1;
                        dropped <= 1'b1;
                    end
                end

                // Latch the address and start a read
                if (bit_count == 6'd23) begin
                    write_address <= received;
                    read_address <= received;
                    fetch <= 1'b1;
                end

                // Issue a write on the last data bit
                if (bit_count == 6'd39 && command == COMMAND_WRITE) begin
                    write_data <= received;
                    write_enable <= 1'b1;
                end

                // Take a presented word once the host has clocked its last bit
                if (word_end && presented) begin
                    presented <= 1'b0;
                    read_taken <= 1'b1;
                    read_taken_address <= presented_address;
                    read_taken_empty <= !presented_valid;
                end

                // Present the first word, then every further word of a burst and fetch the one after it
                if (command != COMMAND_WRITE && (bit_count == 6'd31 || (word_end && command == COMMAND_BURST))) begin
                    shift_out <= fetched;
                    presented <= 1'b1;
                    presented_valid <= fetched_valid;
                    presented_address <= read_address;
                    if (command == COMMAND_BURST) begin
                        refetch <= 1'b1;
                        if (read_address != PORT_ADDRESS) read_address <= read_address + 16'd1;
                    end
                end
            end
        end
    end

    assign miso = shift_out[15];

endmodule
