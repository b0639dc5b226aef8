// GMP mapper

module tcm_gmp_mapper #(
    parameter CHANNELS = 5
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire                    line_tx_req,
    input  wire [2:0]              line_tx_req_channel,
    input  wire                    line_tx_req_sof,
    output reg                     line_tx_valid,
    output reg  [2:0]              line_tx_channel,
    output reg                     line_tx_sof,
    output reg  [255:0]            line_tx_data,
    output reg  [9:0]              line_tx_cm,

    output reg                     rd_valid,
    output reg  [2:0]              rd_channel,
    output reg  [7:0]              rd_addr,
    output reg  [7:0]              rd_pair_addr,
    input  wire [511:0]            rd_data,
    input  wire [1:0]              rd_flags,
    input  wire                    wr_valid,
    input  wire [2:0]              wr_channel,

    output reg                     evt_cm_valid,
    output reg  [2:0]              evt_cm_channel,
    output reg  [9:0]              evt_cm_amount,
    output wire [10*CHANNELS-1:0]  tx_cm
);

    localparam ROWS = 256 / CHANNELS;
    localparam [7:0] ROWS_B = ROWS[7:0];
    localparam [6:0] HALF_FILL = ROWS_B[7:1];
    localparam TAG_LIMIT = CHANNELS - 1;
    localparam [2:0] LAST_TAG = TAG_LIMIT[2:0];

    integer c;
    genvar gc;
    genvar gm;

    // Retime reset
    reg rst_n_q;
    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Build the error body from eight transcoded error control blocks
    wire [511:0] error_body;
    generate
        for (gm = 0; gm < 8; gm = gm + 1) begin : g_error_slot
            assign error_body[64*gm +: 64] = {{8{7'h1E}}, (gm != 7), gm[2:0], 4'h1};
        end
    endgenerate

    // Register the request at the east edge
    reg                q_valid;
    reg [2:0]          q_channel;
    reg                q_sof;
    reg                q_good;
    reg [CHANNELS-1:0] q_onehot;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            q_valid <= 1'b0;
            q_onehot <= {CHANNELS{1'b0}};
        end else begin
            q_valid <= line_tx_req;
            for (c = 0; c < CHANNELS; c = c + 1) begin
                q_onehot[c] <= line_tx_req && (line_tx_req_channel == c[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        q_channel <= line_tx_req_channel;
        q_sof <= line_tx_req_sof;
        q_good <= (line_tx_req_channel <= LAST_TAG);
    end

    // Per-channel state. The sigma-delta keeps delta = accumulator - (476 - Cm), whose sign tells at
    // once whether the next slot carries data; down is Cm - 476 and restart is delta after a sof slot.
    reg [10*CHANNELS-1:0] delta_state;
    reg [10*CHANNELS-1:0] cm_use_state;
    reg [10*CHANNELS-1:0] cm_next_state;
    reg [10*CHANNELS-1:0] down_use_state;
    reg [10*CHANNELS-1:0] down_next_state;
    reg [10*CHANNELS-1:0] restart_state;
    reg [CHANNELS-1:0]    full_state;
    reg [CHANNELS-1:0]    body2_state;
    reg [10*CHANNELS-1:0] offset_state;
    reg [CHANNELS-1:0]    beyond_state;
    reg [CHANNELS-1:0]    error_state;
    reg [8*CHANNELS-1:0]  rptr_state;
    reg [7*CHANNELS-1:0]  fill_state;

    assign tx_cm = cm_use_state;

    // Select the slot's channel
    reg [9:0] delta_sel;
    reg [9:0] cm_use_sel;
    reg [9:0] cm_next_sel;
    reg [9:0] down_use_sel;
    reg [9:0] down_next_sel;
    reg [9:0] restart_sel;
    reg       full_sel;
    reg       body2_sel;
    reg [9:0] offset_sel;
    reg       beyond_sel;
    reg       error_sel;
    reg [7:0] rptr_sel;
    reg [6:0] fill_sel;
    reg [7:0] first_sel;
    reg [7:0] last_sel;

    always @(*) begin
        delta_sel = 10'd0;
        cm_use_sel = 10'd0;
        cm_next_sel = 10'd0;
        down_use_sel = 10'd0;
        down_next_sel = 10'd0;
        restart_sel = 10'd0;
        full_sel = 1'b0;
        body2_sel = 1'b0;
        offset_sel = 10'd0;
        beyond_sel = 1'b0;
        error_sel = 1'b0;
        rptr_sel = 8'd0;
        fill_sel = 7'd0;
        first_sel = 8'd0;
        last_sel = 8'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (q_onehot[c]) begin
                delta_sel = delta_sel | delta_state[10*c +: 10];
                cm_use_sel = cm_use_sel | cm_use_state[10*c +: 10];
                cm_next_sel = cm_next_sel | cm_next_state[10*c +: 10];
                down_use_sel = down_use_sel | down_use_state[10*c +: 10];
                down_next_sel = down_next_sel | down_next_state[10*c +: 10];
                restart_sel = restart_sel | restart_state[10*c +: 10];
                full_sel = full_sel | full_state[c];
                body2_sel = body2_sel | body2_state[c];
                offset_sel = offset_sel | offset_state[10*c +: 10];
                beyond_sel = beyond_sel | beyond_state[c];
                error_sel = error_sel | error_state[c];
                rptr_sel = rptr_sel | rptr_state[8*c +: 8];
                fill_sel = fill_sel | fill_state[7*c +: 7];
                first_sel = first_sel | (c[7:0] * ROWS_B);
                last_sel = last_sel | (c[7:0] * ROWS_B + ROWS_B - 8'd1);
            end
        end
    end

    // Step the sigma-delta; a sof slot restarts the frame with the announced Cm
    wire       slot_data;
    wire [9:0] delta_next;

    assign slot_data = q_valid && (q_sof ? full_sel : !delta_sel[9]);
    assign delta_next = q_sof ? restart_sel : delta_sel + (delta_sel[9] ? cm_use_sel : down_use_sel);

    // Take off a read that the previous slot of this channel made and that the fill has not seen yet.
    // Only the Cm decision needs it, because a slot right after a crossing never enters a new unit.
    reg [CHANNELS-1:0] last_onehot;
    wire               read_pending;

    assign read_pending = rd_valid && ((last_onehot & q_onehot) != {CHANNELS{1'b0}});

    // Announce the next Cm from the fill at the frame start
    wire [9:0] cm_announce;
    wire       full_announce;
    wire [9:0] down_announce;
    wire [9:0] restart_announce;

    assign full_announce = read_pending ? (fill_sel > HALF_FILL) : (fill_sel >= HALF_FILL);
    assign cm_announce = full_announce ? 10'd476 : 10'd475;
    assign down_announce = cm_announce - 10'd476;
    assign restart_announce = full_announce ? 10'd0 : {cm_announce[8:0], 1'b0} - 10'd476;

    // Advance the stream; body 1 segments carry the 3-bit header and are 515 bits long
    wire       crossing;
    wire [9:0] offset_step;
    wire [9:0] offset_turn;
    wire [7:0] remain;
    wire       enter_unit;
    wire       underrun;
    wire       error_next;
    wire       read;
    wire [7:0] rptr_step;
    wire [7:0] rptr_next;
    wire       body2_next;
    wire [9:0] offset_next;
    wire       beyond_step;
    wire       beyond_next;

    assign crossing = slot_data && beyond_sel;
    assign offset_step = offset_sel + 10'd256;
    assign offset_turn = offset_sel - (body2_sel ? 10'd256 : 10'd259);
    assign remain = (body2_sel ? 8'd0 : 8'd3) - offset_sel[7:0];
    assign enter_unit = crossing && body2_sel;
    assign underrun = fill_sel < 7'd2;
    assign error_next = enter_unit ? underrun : error_sel;
    assign read = crossing && !error_next;
    assign rptr_step = (rptr_sel == last_sel) ? first_sel : rptr_sel + 8'd1;
    assign rptr_next = read ? rptr_step : rptr_sel;
    assign body2_next = crossing ? !body2_sel : body2_sel;
    assign offset_next = !slot_data ? offset_sel : (crossing ? offset_turn : offset_step);

    // A slot that crosses lands at most 256 bits into the new segment, so the next one cannot cross
    assign beyond_step = body2_sel ? (offset_sel != 10'd0) : (offset_sel > 10'd3);
    assign beyond_next = !slot_data ? beyond_sel : (!crossing && beyond_step);

    // Write back the slot's channel
    always @(posedge clk) begin
        if (!rst_n_q) begin
            for (c = 0; c < CHANNELS; c = c + 1) begin
                delta_state[10*c +: 10] <= -10'sd476;
                cm_use_state[10*c +: 10] <= 10'd0;
                cm_next_state[10*c +: 10] <= 10'd0;
                down_use_state[10*c +: 10] <= -10'sd476;
                down_next_state[10*c +: 10] <= -10'sd476;
                restart_state[10*c +: 10] <= -10'sd476;
                full_state[c] <= 1'b0;
                body2_state[c] <= 1'b1;
                offset_state[10*c +: 10] <= 10'd512;
                beyond_state[c] <= 1'b1;
                error_state[c] <= 1'b0;
                rptr_state[8*c +: 8] <= c[7:0] * ROWS_B;
            end
        end else begin
            for (c = 0; c < CHANNELS; c = c + 1) begin
                if (q_onehot[c]) begin
                    delta_state[10*c +: 10] <= delta_next;
                    body2_state[c] <= body2_next;
                    offset_state[10*c +: 10] <= offset_next;
                    beyond_state[c] <= beyond_next;
                    error_state[c] <= error_next;
                    rptr_state[8*c +: 8] <= rptr_next;
                end
                if (q_onehot[c] && q_sof) begin
                    cm_use_state[10*c +: 10] <= cm_next_sel;
                    cm_next_state[10*c +: 10] <= cm_announce;
                    down_use_state[10*c +: 10] <= down_next_sel;
                    down_next_state[10*c +: 10] <= down_announce;
                    restart_state[10*c +: 10] <= restart_announce;
                    full_state[c] <= full_announce;
                end
            end
        end
    end

    // Count written rows up and read rows down, the reads one cycle late to keep them off the loop
    always @(posedge clk) begin
        if (!rst_n_q) begin
            last_onehot <= {CHANNELS{1'b0}};
            fill_state <= {7*CHANNELS{1'b0}};
        end else begin
            last_onehot <= q_onehot;
            for (c = 0; c < CHANNELS; c = c + 1) begin
                fill_state[7*c +: 7] <= fill_state[7*c +: 7]
                                        + {6'd0, wr_valid && (wr_channel == c[2:0])}
                                        - {6'd0, rd_valid && last_onehot[c]};
            end
        end
    end

    // Issue the row read
    always @(posedge clk) begin
        if (!rst_n_q) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= read;
        end
    end

    always @(posedge clk) begin
        rd_channel <= q_channel;
        rd_addr <= rptr_sel;
        rd_pair_addr <= rptr_step;
    end

    // Carry the slot to the read data; the fields from the top are good, enter, error, sof,
    // channel, onehot, offset, remain and cm
    localparam SLOT_W = 1 + 1 + 1 + 1 + 3 + CHANNELS + 10 + 8 + 10;

    reg              l_valid;
    reg              l_data;
    reg              l_crossing;
    reg [SLOT_W-1:0] l_slot;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            l_valid <= 1'b0;
            l_data <= 1'b0;
            l_crossing <= 1'b0;
        end else begin
            l_valid <= q_valid;
            l_data <= slot_data;
            l_crossing <= crossing;
        end
    end

    always @(posedge clk) begin
        l_slot <= {q_good, enter_unit, error_next, q_sof, q_channel, q_onehot, offset_sel, remain,
                   (q_sof && q_good) ? cm_announce : 10'd0};
    end

    // Delay the slot to meet the read data, then the scrambled body
    reg [3:0]        delay_valid;
    reg [3:0]        delay_data;
    reg [3:0]        delay_crossing;
    reg [4*SLOT_W-1:0] delay_slot;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            delay_valid <= 4'd0;
            delay_data <= 4'd0;
            delay_crossing <= 4'd0;
        end else begin
            delay_valid <= {delay_valid[2:0], l_valid};
            delay_data <= {delay_data[2:0], l_data};
            delay_crossing <= {delay_crossing[2:0], l_crossing};
        end
    end

    always @(posedge clk) begin
        delay_slot <= {delay_slot[3*SLOT_W-1:0], l_slot};
    end

    // Unpack the slot where the read data arrives and one cycle later
    wire [SLOT_W-1:0]   p4_slot;
    wire [SLOT_W-1:0]   p5_slot;
    wire                p4_data;
    wire                p4_crossing;
    wire                p4_error;
    wire [CHANNELS-1:0] p4_onehot;
    wire                p5_valid;
    wire                p5_data;
    wire                p5_crossing;
    wire                p5_good;
    wire                p5_enter;
    wire                p5_sof;
    wire [2:0]          p5_channel;
    wire [CHANNELS-1:0] p5_onehot;
    wire [9:0]          p5_offset;
    wire [7:0]          p5_remain;
    wire [9:0]          p5_cm;

    assign p4_slot = delay_slot[2*SLOT_W +: SLOT_W];
    assign p4_data = delay_data[2];
    assign p4_crossing = delay_crossing[2];
    assign p4_error = p4_slot[32+CHANNELS];
    assign p4_onehot = p4_slot[28 +: CHANNELS];

    assign p5_slot = delay_slot[3*SLOT_W +: SLOT_W];
    assign p5_valid = delay_valid[3];
    assign p5_data = delay_data[3];
    assign p5_crossing = delay_crossing[3];
    assign p5_good = p5_slot[34+CHANNELS];
    assign p5_enter = p5_slot[33+CHANNELS];
    assign p5_sof = p5_slot[31+CHANNELS];
    assign p5_channel = p5_slot[28+CHANNELS +: 3];
    assign p5_onehot = p5_slot[28 +: CHANNELS];
    assign p5_offset = p5_slot[18 +: 10];
    assign p5_remain = p5_slot[10 +: 8];
    assign p5_cm = p5_slot[9:0];

    // Take the body that a crossing slot enters: the row read, or an error body on underrun
    wire [511:0] p4_body;
    assign p4_body = p4_error ? error_body : rd_data;

    // Scramble the body over body bits alone; each channel keeps its last 58 scrambled body bits
    reg [58*CHANNELS-1:0] history_state;
    reg [57:0]            history_sel;

    always @(*) begin
        history_sel = 58'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (p4_onehot[c]) begin
                history_sel = history_sel | history_state[58*c +: 58];
            end
        end
    end

    // Run s[n] = d[n] ^ s[n-39] ^ s[n-58] over the history and the body as one 570-bit window. The
    // history enters as its own descrambled bits, so a zero-state scrambler rebuilds it in the window,
    // and the zero-state scrambler 1 / (1 + x^39 + x^58) is the product of (1 + x^(39m) + x^(58m)) for
    // m = 1, 2, 4, 8, because higher terms shift past the window. This is 9 XOR levels, not 13 chained.
    wire [569:0] window;
    wire [569:0] window_1;
    wire [569:0] window_2;
    wire [569:0] window_4;
    wire [511:0] scrambled;

    assign window = {p4_body, history_sel[57:39] ^ history_sel[18:0], history_sel[38:0]};
    assign window_1 = window ^ {window[530:0], 39'd0} ^ {window[511:0], 58'd0};
    assign window_2 = window_1 ^ {window_1[491:0], 78'd0} ^ {window_1[453:0], 116'd0};
    assign window_4 = window_2 ^ {window_2[413:0], 156'd0} ^ {window_2[337:0], 232'd0};
    assign scrambled = window_4[569:58] ^ {window_4[257:0], 254'd0} ^ {window_4[105:0], 406'd0};

    always @(posedge clk) begin
        if (!rst_n_q) begin
            history_state <= {58*CHANNELS{1'b0}};
        end else begin
            for (c = 0; c < CHANNELS; c = c + 1) begin
                if (p4_data && p4_crossing && p4_onehot[c]) begin
                    history_state[58*c +: 58] <= scrambled[511:454];
                end
            end
        end
    end

    // Register the scrambled body and its header
    wire scramble_gclk;
    tcm_clock_gate u_scramble_gate (
        .clk         (clk),
        .enable      ((p4_data && p4_crossing) || !rst_n_q),
        .test_enable (scan_en),
        .gclk        (scramble_gclk)
    );

    reg [511:0] s_body;
    reg [2:0]   s_header;
    always @(posedge scramble_gclk) begin
        s_body <= scrambled;
        s_header <= p4_error ? 3'b100 : {!(rd_flags[0] ^ rd_flags[1]), rd_flags[1], rd_flags[0]};
    end

    // Build the segment that a crossing slot enters
    wire [514:0] entered;
    assign entered = p5_enter ? {s_body, s_header} : {3'b000, s_body};

    // Keep one segment per channel; the top three bits of a body 2 segment stay zero
    wire [515*CHANNELS-1:0] segment_flat;

    generate
        for (gc = 0; gc < CHANNELS; gc = gc + 1) begin : g_segment
            wire        load;
            wire        gclk;
            reg [514:0] segment;

            assign load = p5_data && p5_crossing && p5_onehot[gc];

            tcm_clock_gate u_gate (
                .clk         (clk),
                .enable      (load || !rst_n_q),
                .test_enable (scan_en),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                segment[511:0] <= entered[511:0];
            end

            always @(posedge gclk) begin
                if (!rst_n_q) begin
                    segment[514:512] <= 3'b000;
                end else begin
                    segment[514:512] <= entered[514:512];
                end
            end

            assign segment_flat[515*gc +: 515] = segment;
        end
    endgenerate

    // Select the current segment of the slot's channel
    reg [514:0] current;
    always @(*) begin
        current = 515'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (p5_onehot[c]) begin
                current = current | segment_flat[515*c +: 515];
            end
        end
    end

    // Register the current segment and the start of the entered one
    wire f1_gclk;
    tcm_clock_gate u_f1_gate (
        .clk         (clk),
        .enable      (p5_data || !rst_n_q),
        .test_enable (scan_en),
        .gclk        (f1_gclk)
    );

    reg [514:0] f1_current;
    reg [255:0] f1_next;
    always @(posedge f1_gclk) begin
        f1_current <= current;
        f1_next <= p5_crossing ? entered[255:0] : 256'd0;
    end

    reg       f1_valid;
    reg       f1_data;
    reg       f1_good;
    reg       f1_sof;
    reg [2:0] f1_channel;
    reg [9:0] f1_offset;
    reg [7:0] f1_remain;
    reg [9:0] f1_cm;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            f1_valid <= 1'b0;
            f1_data <= 1'b0;
        end else begin
            f1_valid <= p5_valid;
            f1_data <= p5_data;
        end
    end

    always @(posedge clk) begin
        f1_good <= p5_good;
        f1_sof <= p5_sof;
        f1_channel <= p5_channel;
        f1_offset <= p5_offset;
        f1_remain <= p5_crossing ? p5_remain : 8'd0;
        f1_cm <= p5_cm;
    end

    // Shift the current segment right by the whole 32-bit steps of the offset
    wire [766:0] current_512;
    wire [510:0] current_256;
    wire [382:0] current_128;
    wire [318:0] current_64;
    wire [286:0] current_32;

    assign current_512 = f1_offset[9] ? {764'd0, f1_current[514:512]} : {252'd0, f1_current};
    assign current_256 = f1_offset[8] ? current_512[766:256] : current_512[510:0];
    assign current_128 = f1_offset[7] ? current_256[510:128] : current_256[382:0];
    assign current_64 = f1_offset[6] ? current_128[382:64] : current_128[318:0];
    assign current_32 = f1_offset[5] ? current_64[318:32] : current_64[286:0];

    // Shift the entered segment left past the bits that the current one still supplies
    wire [255:0] next_128;
    wire [255:0] next_64;
    wire [255:0] next_32;

    assign next_128 = f1_remain[7] ? {f1_next[127:0], 128'd0} : f1_next;
    assign next_64 = f1_remain[6] ? {next_128[191:0], 64'd0} : next_128;
    assign next_32 = f1_remain[5] ? {next_64[223:0], 32'd0} : next_64;

    wire f2_gclk;
    tcm_clock_gate u_f2_gate (
        .clk         (clk),
        .enable      (f1_data || !rst_n_q),
        .test_enable (scan_en),
        .gclk        (f2_gclk)
    );

    reg [286:0] f2_current;
    reg [255:0] f2_next;
    always @(posedge f2_gclk) begin
        f2_current <= current_32;
        f2_next <= next_32;
    end

    reg       f2_valid;
    reg       f2_data;
    reg       f2_good;
    reg       f2_sof;
    reg [2:0] f2_channel;
    reg [4:0] f2_offset;
    reg [4:0] f2_remain;
    reg [9:0] f2_cm;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            f2_valid <= 1'b0;
            f2_data <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
            f2_data <= f1_data;
        end
    end

    always @(posedge clk) begin
        f2_good <= f1_good;
        f2_sof <= f1_sof;
        f2_channel <= f1_channel;
        f2_offset <= f1_offset[4:0];
        f2_remain <= f1_remain[4:0];
        f2_cm <= f1_cm;
    end

    // Shift both by the remaining bits
    wire [270:0] current_16;
    wire [262:0] current_8;
    wire [258:0] current_4;
    wire [256:0] current_2;
    wire [255:0] current_1;

    assign current_16 = f2_offset[4] ? f2_current[286:16] : f2_current[270:0];
    assign current_8 = f2_offset[3] ? current_16[270:8] : current_16[262:0];
    assign current_4 = f2_offset[2] ? current_8[262:4] : current_8[258:0];
    assign current_2 = f2_offset[1] ? current_4[258:2] : current_4[256:0];
    assign current_1 = f2_offset[0] ? current_2[256:1] : current_2[255:0];

    wire [255:0] next_16;
    wire [255:0] next_8;
    wire [255:0] next_4;
    wire [255:0] next_2;
    wire [255:0] next_1;

    assign next_16 = f2_remain[4] ? {f2_next[239:0], 16'd0} : f2_next;
    assign next_8 = f2_remain[3] ? {next_16[247:0], 8'd0} : next_16;
    assign next_4 = f2_remain[2] ? {next_8[251:0], 4'd0} : next_8;
    assign next_2 = f2_remain[1] ? {next_4[253:0], 2'd0} : next_4;
    assign next_1 = f2_remain[0] ? {next_2[254:0], 1'b0} : next_2;

    // Merge and drive the word; stuff and idle cycles leave zero on the bus
    wire out_gclk;
    tcm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (f2_valid || line_tx_valid || !rst_n_q),
        .test_enable (scan_en),
        .gclk        (out_gclk)
    );

    always @(posedge out_gclk) begin
        if (f2_data) begin
            line_tx_data <= current_1 | next_1;
        end else begin
            line_tx_data <= 256'd0;
        end
    end

    // The word registers take the reset at the ready outputs' edge: a request
    // in flight when rst_n falls is not answered (rst_n is the reset
    // synchronizer's output, which falls with the pin)
    wire f2_answer = f2_valid && rst_n;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            line_tx_valid <= 1'b0;
            line_tx_channel <= 3'd0;
            line_tx_sof <= 1'b0;
            line_tx_cm <= 10'd0;
            evt_cm_valid <= 1'b0;
            evt_cm_channel <= 3'd0;
            evt_cm_amount <= 10'd0;
        end else begin
            line_tx_valid <= f2_answer;
            line_tx_channel <= f2_channel;
            line_tx_sof <= f2_answer && f2_sof;
            line_tx_cm <= f2_answer ? f2_cm : 10'd0;
            evt_cm_valid <= f2_valid && f2_sof && f2_good;
            evt_cm_channel <= f2_channel;
            evt_cm_amount <= f2_cm;
        end
    end

endmodule
