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
    output logic        read_taken,
    output logic [15:0] read_taken_address,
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
    logic        fetch;
    logic        refetch;

    assign read_fetch = fetch;
    logic        presented;
    logic [15:0] presented_address;
    logic [15:0] received;

    assign received = {shift_in, mosi};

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
            fetch <= 1'b0;
            read_taken <= 1'b0;
            read_taken_address <= '0;
            refetch <= 1'b0;
            presented <= 1'b0;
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

            // Fetch one cycle after the address settles
            if (fetch) fetched <= read_data;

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

                // Take a presented word once the host clocks its first bit, and only then prefetch the next
                if (presented) begin
                    presented <= 1'b0;
                    read_taken <= 1'b1;
                    read_taken_address <= presented_address;
                    if (command == COMMAND_BURST) refetch <= 1'b1;
                end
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

                // Present read words and prefetch the next one in a burst
                if (command != COMMAND_WRITE && (bit_count == 6'd31 || (bit_count >= 6'd32 && data_bit == 4'hF))) begin
                    // A port register advances only when the host takes its word, never on a prefetch
                    if (command == COMMAND_BURST || bit_count == 6'd31) begin
                        shift_out <= fetched;
                        presented <= 1'b1;
                        presented_address <= read_address;
                    end
                    if (command == COMMAND_BURST && read_address != PORT_ADDRESS)
                        read_address <= read_address + 16'd1;
                end
            end
        end
    end

    assign miso = shift_out[15];

endmodule
