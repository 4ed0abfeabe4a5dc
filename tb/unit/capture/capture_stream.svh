// Capture stream source and format

// Stream selection as the tests name it
localparam int KIND_REFERENCE = 0;
localparam int KIND_RECEIVED = 1;
localparam int KIND_CLEANED = 2;

// Groups are numbered as driven: rx_* 0 to 3 (R0a, R0b, R1a, R1b), tx_* as 4 and 5

// Mix a 64-bit value (splitmix64 finalizer)
function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;

    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
endfunction

// Pick a 14-bit value, with the rounding and saturation corners now and then
function automatic logic [13:0] pick_value(input logic [63:0] hash, input int shift);
    logic [13:0] value;

    value = hash[shift +: 14];
    case (hash[shift + 14 +: 4])
        4'd0: value = 14'h1fff;
        4'd1: value = 14'h2000;
        4'd2: value = 14'h1ffd;
        4'd3: value = {hash[shift +: 12], 2'b10};
        default: ;
    endcase
    return value;
endfunction

// Sample of one group in one slot: {stale, I, Q}
function automatic logic [28:0] source_sample(input int group, input longint slot);
    logic [63:0] hash;

    hash = mix64({8'(group), slot[55:0]} ^ 64'h5bd1_e995_0000_0000);
    return {hash[63:60] == 4'd0, pick_value(hash, 0), pick_value(hash, 20)};
endfunction

// Reduce a 14-bit value as sat(rnd(v, 2), 12)
function automatic logic [11:0] reduce(input logic [13:0] value);
    logic signed [14:0] rounded;

    rounded = ($signed({value[13], value}) + 15'sd2) >>> 2;
    if (rounded > 15'sd2047) return 12'h7ff;
    if (rounded < -15'sd2048) return 12'h800;
    return rounded[11:0];
endfunction

// Group and slot of capture sample n
function automatic int source_group(input int variant, input int kind, input int branch, input longint n);
    int lane;

    lane = (variant == 0) ? branch : int'(n % 2);
    case (kind)
        KIND_REFERENCE: return 2 * lane;
        KIND_RECEIVED: return 2 * lane + 1;
        default: return 4 + lane;
    endcase
endfunction

function automatic longint source_slot(input int variant, input longint n);
    return (variant == 0) ? n : n / 2;
endfunction

// Stored 24-bit form of capture sample n
function automatic logic [23:0] capture_sample(input int variant, input int kind, input int branch, input longint n);
    logic [28:0] sample;

    sample = source_sample(source_group(variant, kind, branch, n), source_slot(variant, n));
    if (sample[28]) return 24'd0;
    return {reduce(sample[27:14]), reduce(sample[13:0])};
endfunction

// Word w of a capture whose first sample is n0
function automatic logic [31:0] capture_word(input int variant, input int kind, input int branch,
                                             input longint n0, input longint w);
    logic [95:0] group_bits;
    longint      first;

    first = n0 + 4 * (w / 3);
    group_bits = {capture_sample(variant, kind, branch, first),
                  capture_sample(variant, kind, branch, first + 1),
                  capture_sample(variant, kind, branch, first + 2),
                  capture_sample(variant, kind, branch, first + 3)};
    case (w % 3)
        0: return group_bits[95:64];
        1: return group_bits[63:32];
        default: return group_bits[31:0];
    endcase
endfunction
