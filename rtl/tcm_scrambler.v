// Receive scrambler

module tcm_scrambler #(
    parameter CHANNELS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         grp_valid,
    input  wire [2:0]   grp_channel,
    input  wire [527:0] grp_data,
    output reg          client_rx_valid,
    output reg  [2:0]   client_rx_channel,
    output reg  [527:0] client_rx_data
);

    // Response of 1 / (1 + x^39 + x^58) to a single one at bit 0
    function [511:0] impulse_response;
        input integer length;
        integer k;
        begin
            impulse_response = 512'd1;
            for (k = 39; k < length; k = k + 1)
                if (k >= 58)
                    impulse_response[k] = impulse_response[k - 39] ^ impulse_response[k - 58];
                else
                    impulse_response[k] = impulse_response[k - 39];
        end
    endfunction

    function [511:0] reverse;
        input [511:0] value;
        integer k;
        begin
            for (k = 0; k < 512; k = k + 1)
                reverse[k] = value[511 - k];
        end
    endfunction

    localparam [511:0] RESPONSE = impulse_response(512);
    localparam [511:0] RESPONSE_REVERSED = reverse(RESPONSE);

    reg rst_n_q;

    always @(posedge clk)
        rst_n_q <= rst_n;

    // Split the group into payload and sync headers
    reg [511:0] payload;
    reg [15:0]  headers;
    integer     block;

    always @* begin
        for (block = 0; block < 8; block = block + 1) begin
            payload[64 * block +: 64] = grp_data[66 * block + 2 +: 64];
            headers[2 * block +: 2] = grp_data[66 * block +: 2];
        end
    end

    // Scramble from a zero state, where payload bit m reaches bit n through response bit n - m
    wire [511:0] partial;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : g_partial
            localparam [511:0] TAPS = RESPONSE_REVERSED >> (511 - bit_index);
            assign partial[bit_index] = ^(payload & TAPS);
        end
    endgenerate

    // Decode the channel ahead of the state select
    wire [CHANNELS-1:0] channel_select;

    genvar index;
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_select
            assign channel_select[index] = grp_valid && grp_channel == index;
        end
    endgenerate

    // Register the partial result
    reg                partial_valid;
    reg [2:0]          partial_channel;
    reg [CHANNELS-1:0] partial_select;
    reg [511:0]        partial_bits;
    reg [15:0]         partial_headers;
    wire               partial_clk;

    tcm_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (grp_valid | ~rst_n_q),
        .test_enable (scan_en),
        .gclk        (partial_clk)
    );

    always @(posedge clk) begin
        if (!rst_n_q) begin
            partial_valid <= 1'b0;
            partial_channel <= 3'd0;
            partial_select <= {CHANNELS{1'b0}};
        end else begin
            partial_valid <= grp_valid;
            if (grp_valid)
                partial_channel <= grp_channel;
            partial_select <= channel_select;
        end
    end

    always @(posedge partial_clk) begin
        partial_bits <= partial;
        partial_headers <= headers;
    end

    // Read the state of the channel
    wire [58*CHANNELS-1:0] state_all;
    reg  [57:0]            state;
    integer                read_channel;

    always @* begin
        state = 58'd0;
        for (read_channel = 0; read_channel < CHANNELS; read_channel = read_channel + 1)
            state = state | ({58{partial_select[read_channel]}} & state_all[58 * read_channel +: 58]);
    end

    // Add the contribution of the state
    // State bit j was sent 58 - j bits before payload bit 0, so it reaches bit n through
    // response bits n - j and n - j + 19.
    wire [511:0] scrambled;

    generate
        for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : g_scrambled
            localparam [511:0] WINDOW = RESPONSE_REVERSED >> (511 - bit_index);
            localparam [57:0] TAPS = WINDOW[57:0] ^ {WINDOW[38:0], 19'd0};
            assign scrambled[bit_index] = partial_bits[bit_index] ^ (^(state & TAPS));
        end
    endgenerate

    // Keep the last 58 bits sent on each channel
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_state
            wire       state_clk;
            reg [57:0] last_sent;

            tcm_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (partial_select[index] | ~rst_n_q),
                .test_enable (scan_en),
                .gclk        (state_clk)
            );

            always @(posedge state_clk) begin
                if (!rst_n_q)
                    last_sent <= 58'd0;
                else
                    last_sent <= scrambled[511:454];
            end

            assign state_all[58 * index +: 58] = last_sent;
        end
    endgenerate

    // Merge the sync headers back in
    reg [527:0] merged;
    integer     out_block;

    always @* begin
        for (out_block = 0; out_block < 8; out_block = out_block + 1)
            merged[66 * out_block +: 66] = {scrambled[64 * out_block +: 64], partial_headers[2 * out_block +: 2]};
    end

    // Register the client group
    wire output_clk;

    tcm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (partial_valid | ~rst_n_q),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    // The valid register takes the reset at the ready outputs' edge: a group
    // in flight when rst_n falls is not delivered (rst_n is the reset
    // synchronizer's output, which falls with the pin)
    always @(posedge clk) begin
        if (!rst_n_q) begin
            client_rx_valid <= 1'b0;
            client_rx_channel <= 3'd0;
        end else begin
            client_rx_valid <= partial_valid && rst_n;
            if (partial_valid)
                client_rx_channel <= partial_channel;
        end
    end

    always @(posedge output_clk)
        client_rx_data <= merged;

endmodule
