// Yarra-TCM top-level testbench

`timescale 1ns/1ps

module yarra_tcm_tb;

    import tcm_tb_pkg::*;

    // Bench constants
    localparam int TAGS = 8;
    localparam int QUEUES = 16;
    localparam int CLIENT_QUEUE = 8;
    localparam real APB_PERIOD = 10.0;
    localparam int APB_WAIT_LIMIT = 60;
    localparam int FRAME_CYCLES = 3035;
    localparam int UNDERRUN_SLACK = 64;
    localparam int ANSWER_RESETS = 12;
    localparam longint TWO_32 = 64'h1_0000_0000;

    // Content of a client or far-end source
    localparam int CONTENT_IDLE = 0;
    localparam int CONTENT_PACKETS = 1;
    localparam int CONTENT_RANDOM = 2;
    localparam int CONTENT_TYPES = 3;

    // Line calendar modes
    localparam int CALENDAR_OFF = 0;
    localparam int CALENDAR_OPU = 1;
    localparam int CALENDAR_DENSE = 2;
    localparam int CALENDAR_TRAINS = 3;
    localparam int CALENDAR_SOF = 4;

    // Receive side source
    localparam int RX_LOOP = 0;
    localparam int RX_FAR = 1;

    // Loop corruption requests
    localparam int CORRUPT_NONE = 0;
    localparam int CORRUPT_HEADER = 1;
    localparam int CORRUPT_AS_CONTROL = 2;
    localparam int CORRUPT_RUN = 3;

    // Tags of expected receive groups
    localparam byte TAG_DELIVERED = 8'h01;
    localparam byte TAG_PARITY = 8'h02;

    // Far-end units with an undefined first type code in body 2
    localparam int UNDEFINED_OFF = 0;
    localparam int UNDEFINED_SWEEP = 1;
    localparam int UNDEFINED_RUN = 2;
    localparam int ROW_BITS = 512;

    // Run selection
    string test_name;
    int seed;
    real core_period;
    int channels;
    int rows;

    // Clocks and resets
    logic core_clk;
    logic apb_clk;
    logic core_rst_n;
    logic apb_rst_n;

    // Client transmit
    logic         client_tx_valid;
    logic [2:0]   client_tx_channel;
    logic [527:0] client_tx_data;
    wire          client_tx_ready;

    // Client receive
    wire          client_rx_valid;
    wire  [2:0]   client_rx_channel;
    wire  [527:0] client_rx_data;

    // Line transmit
    logic         line_tx_req;
    logic [2:0]   line_tx_req_channel;
    logic         line_tx_req_sof;
    wire          line_tx_ready;
    wire          line_tx_valid;
    wire  [2:0]   line_tx_channel;
    wire          line_tx_sof;
    wire  [255:0] line_tx_data;
    wire  [9:0]   line_tx_cm;

    // Line receive
    logic         line_rx_valid;
    logic [2:0]   line_rx_channel;
    logic         line_rx_sof;
    logic [9:0]   line_rx_cm;
    logic [255:0] line_rx_data;

    // Rate report
    wire          rate_valid;
    wire  [2:0]   rate_channel;
    wire  [23:0]  rate_word;

    // APB
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    // Test and scan
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    yarra_tcm dut (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .apb_clk             (apb_clk),
        .apb_rst_n           (apb_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out),
        .client_tx_valid     (client_tx_valid),
        .client_tx_channel   (client_tx_channel),
        .client_tx_data      (client_tx_data),
        .client_tx_ready     (client_tx_ready),
        .client_rx_valid     (client_rx_valid),
        .client_rx_channel   (client_rx_channel),
        .client_rx_data      (client_rx_data),
        .line_tx_req         (line_tx_req),
        .line_tx_req_channel (line_tx_req_channel),
        .line_tx_req_sof     (line_tx_req_sof),
        .line_tx_ready       (line_tx_ready),
        .line_tx_valid       (line_tx_valid),
        .line_tx_channel     (line_tx_channel),
        .line_tx_sof         (line_tx_sof),
        .line_tx_data        (line_tx_data),
        .line_tx_cm          (line_tx_cm),
        .line_rx_valid       (line_rx_valid),
        .line_rx_channel     (line_rx_channel),
        .line_rx_sof         (line_rx_sof),
        .line_rx_cm          (line_rx_cm),
        .line_rx_data        (line_rx_data),
        .rate_valid          (rate_valid),
        .rate_channel        (rate_channel),
        .rate_word           (rate_word),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr)
    );

    // ------------------------------------------------------------------
    // Constants computed once
    group_t IDLE_GROUP;
    group_t ERROR_GROUP;
    group_t LF_GROUP;
    unit_t  ERROR_UNIT;

    // ------------------------------------------------------------------
    // Reporting
    int error_count;
    longint cycle;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 40)
            $display("ERROR cycle %0d: %s", cycle, message);
        if (error_count == 40)
            $display("ERROR: further errors are not printed");
    endfunction

    function automatic void end_bench();
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void note(input string message);
        $display("[%s cycle %0d] %s", test_name, cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Random numbers
    longint unsigned rng_state;

    function automatic longint unsigned rand64();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state;
    endfunction

    function automatic int rand_below(input int limit);
        return int'(rand64() % longint'(limit));
    endfunction

    function automatic bit chance(input int per_mille);
        return rand_below(1000) < per_mille;
    endfunction

    function automatic logic [63:0] rand_payload();
        return rand64();
    endfunction

    // ------------------------------------------------------------------
    // Client traffic state
    int     client_enable [TAGS];
    int     client_content [QUEUES];
    real    client_ppm [TAGS];
    longint client_phase [TAGS];
    longint client_step [TAGS];
    int     client_due [TAGS];
    longint client_last [TAGS];
    int     client_next;
    int     client_error_rate;
    int     client_bad_tag_rate;
    int     client_dddt_rate;
    int     client_quota [TAGS];
    int     client_due_limit;
    int     client_hold_slots;
    bit     client_held [TAGS];
    int     type_sweep_index;
    bit     client_burst;
    longint burst_phase;
    longint burst_step;
    int     burst_position;
    int     burst_offset_hits [16];
    int     offer_channel [$];
    group_t offer_data [$];
    int     offer_spacing;

    // Packet generator state per source
    int     source_gap [QUEUES];
    int     source_bytes [QUEUES];
    int     source_in_frame [QUEUES];

    // Scrambler states
    scrambler_t client_scrambler [TAGS];
    scrambler_t dut_descrambler [TAGS];
    scrambler_t rx_descrambler [TAGS];
    scrambler_t tx_line_state [TAGS];
    scrambler_t rx_line_state [TAGS];
    scrambler_t far_line_state [TAGS];

    // Transmit reference
    logic   half_valid [TAGS];
    bit     half_dropped [TAGS];
    bit     tx_drop_model;
    logic   half_flag [TAGS];
    body_t  half_body [TAGS];
    unit_t  expected_units [TAGS][$];
    unit_t  file_units [TAGS][$];
    longint expected_unit_time [TAGS][$];
    longint tx_groups [TAGS];
    longint tx_replaced [TAGS];
    longint bodies_accepted [TAGS];

    // Transmit line checker
    int     tx_error_policy;
    bit     tx_allow_drops;
    bit     tx_check_units;
    bit     tx_frame_started [TAGS];
    int     tx_cm_in_use [TAGS];
    int     tx_cm_announced [TAGS];
    int     tx_slot [TAGS];
    longint tx_cm_sum [TAGS];
    longint tx_frames [TAGS];
    logic [1535:0] tx_stream [TAGS];
    int     tx_stream_bits [TAGS];
    longint tx_position [TAGS];
    longint tx_units [TAGS];
    longint tx_real_units [TAGS];
    longint tx_error_units [TAGS];
    longint tx_drops [TAGS];
    bit     tx_failed [TAGS];
    longint tx_last_sof [TAGS];
    int     tx_cm_checked;
    bit     tx_cm_exact;
    int     cm_exact_checks;
    int     cm_exact_after_read;
    int     cm_exact_edge;
    longint tx_last_word_cycle [TAGS];
    bit     tx_last_word_read [TAGS];

    // Line request pipeline, indexed by the sampling edge
    bit     ring_valid [16];
    int     ring_channel [16];
    bit     ring_sof [16];
    int     ring_fill [16];

    // Line calendar
    int     calendar_mode;
    real    line_ppm [TAGS];
    longint calendar_credit [TAGS];
    longint calendar_step [TAGS];
    int     calendar_slot [TAGS];
    bit     calendar_stop_request [TAGS];
    bit     calendar_stopped [TAGS];
    int     calendar_budget [TAGS];
    int     calendar_last;
    int     calendar_previous;
    int     train_channel;
    int     train_left;
    bit     train_sof_due;
    int     train_length [TAGS];
    longint slot_pairs;
    longint sof_pairs;
    int     calendar_back_to_back;
    int     calendar_bad_tag_rate;
    longint round_credit;
    longint round_step;
    int     round_position;
    longint round_start;
    longint calendar_slots_total;

    // Receive source and loop
    int     rx_source;
    int     rx_bad_tag_rate;
    bit     rx_cm_overrange;
    longint rx_data_words [TAGS];
    longint rx_last_sof [TAGS];
    int     corrupt_kind [TAGS];
    int     corrupt_bit [TAGS];
    int     corrupt_class [TAGS];
    int     corrupt_run_left [TAGS];
    longint corrupt_last_unit [TAGS];
    longint loop_ops [TAGS][$];
    longint check_ops [TAGS][$];
    bit     loop_op_clear [TAGS][$];
    bit     check_op_clear [TAGS][$];
    longint expected_parity [TAGS];

    // Far-end mapper
    int     far_slot [TAGS];
    int     far_cm [TAGS];
    real    far_cm_acc [TAGS];
    real    far_ppm [TAGS];
    int     far_forced_cm [TAGS];
    int     far_prefix [TAGS];
    bit     far_prefix_done [TAGS];
    logic [2303:0] far_stream [TAGS];
    int     far_stream_bits [TAGS];
    int     far_dddt_request [TAGS];
    longint far_units [TAGS];

    // Far-end units whose body 2 is a control body with first type code 0
    int     undefined_mode [TAGS];
    int     undefined_left [TAGS];
    int     undefined_run [TAGS];
    longint undefined_sent [TAGS];
    int     undefined_rows [TAGS];
    bit     undefined_seen [TAGS][ROW_BITS];

    // Receive comparators: queue c holds the line stream, queue 8 + c the client groups
    group_t expected_groups [QUEUES][$];
    byte    expected_tags [QUEUES][$];
    bit     compare_enable [QUEUES];
    bit     synced [QUEUES];
    bit     compare_failed [QUEUES];
    group_t ambiguous [QUEUES][$];
    longint ambiguous_total [QUEUES];
    int     error_pending [QUEUES];
    longint matched [QUEUES];
    longint extra_errors [QUEUES];
    longint skipped [QUEUES];
    longint lf_after_sync [QUEUES];
    longint units_delivered [QUEUES];
    longint error_groups_matched [QUEUES];
    longint parity_units [QUEUES];
    longint first_good_cycle [QUEUES];
    bit     rx_tolerant [TAGS];
    bit     rx_idle_only;
    longint rx_groups [TAGS];
    longint rx_lf_groups [TAGS];
    longint good_groups_total;
    longint last_rx_cycle [TAGS];
    longint first_signal_cycle [TAGS];
    longint first_signal_words [TAGS];
    longint rate_moved_cycle [TAGS];

    // Rate report monitor
    int     rate_last [TAGS];
    longint rate_last_cycle;
    int     rate_last_channel;
    bit     rate_started;
    longint rate_reports [TAGS];

    // Release interval fit of one channel's client_rx groups
    bit     fit_on;
    int     fit_channel;
    longint fit_count;
    longint fit_first;
    real    fit_sum_k;
    real    fit_sum_t;
    real    fit_sum_kk;
    real    fit_sum_kt;

    // Reset tracking
    bit     checks_on;
    bit     core_in_reset;
    int     reset_low_cycles;
    longint release_cycle;
    bit     ready_pending;
    int     ready_latency;
    realtime reset_fall_time;
    int     reset_check_edge;

    // ------------------------------------------------------------------
    // Clocks
    initial begin
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        apb_clk = 1'b0;
        #0.37;
        forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Client group content

    function automatic block_t start_block();
        return control_block({8'hD5, 48'h5555_5555_5555, 8'h78});
    endfunction

    function automatic block_t terminate_block(input int data_bytes);
        logic [63:0] payload;
        logic [7:0] types [8];
        types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
        payload = '0;
        for (int i = 0; i < data_bytes; i++)
            payload[8 * (i + 1) +: 8] = 8'(rand_below(256));
        payload[7:0] = types[data_bytes];
        return control_block(payload);
    endfunction

    function automatic block_t random_control_block();
        logic [63:0] payload;
        payload = rand_payload();
        payload[7:0] = code_type(4'(1 + rand_below(15)));
        return control_block(payload);
    endfunction

    // Return the next packet-stream block of a source
    function automatic block_t packet_block(input int source);
        int length;
        int roll;
        block_t block;
        if (source_gap[source] > 0) begin
            source_gap[source]--;
            return idle_block();
        end
        if (!source_in_frame[source]) begin
            roll = rand_below(100);
            if (roll < 50)
                length = 64;
            else if (roll < 80)
                length = 65 + rand_below(500);
            else
                length = 1500;
            source_bytes[source] = length;
            source_in_frame[source] = 1;
            return start_block();
        end
        if (source_bytes[source] >= 8) begin
            source_bytes[source] -= 8;
            return data_block(rand_payload());
        end
        block = terminate_block(source_bytes[source]);
        source_in_frame[source] = 0;
        source_gap[source] = chance(60) ? 16 + rand_below(9) : rand_below(3);
        return block;
    endfunction

    function automatic group_t dddt_group();
        group_t group;
        for (int k = 0; k < 3; k++)
            group[66 * k +: 66] = data_block(rand_payload());
        group[66 * 3 +: 66] = control_block(64'h87);
        for (int k = 4; k < 8; k++)
            group[66 * k +: 66] = idle_block();
        return group;
    endfunction

    // Sweep the type byte over all 256 values at every block position; later passes mix in data blocks
    function automatic group_t type_sweep_group();
        group_t group;
        logic [63:0] payload;
        for (int k = 0; k < 8; k++) begin
            payload = rand_payload();
            payload[7:0] = 8'(type_sweep_index + 37 * k);
            if (type_sweep_index >= 256 && chance(400))
                group[66 * k +: 66] = data_block(payload);
            else
                group[66 * k +: 66] = control_block(payload);
        end
        type_sweep_index++;
        return group;
    endfunction

    // Return the next clear group of a source
    function automatic group_t next_group(input int source);
        group_t group;
        case (client_content[source])
            CONTENT_IDLE:
                group = IDLE_GROUP;
            CONTENT_RANDOM: begin
                for (int k = 0; k < 8; k++)
                    group[66 * k +: 66] = chance(700) ? data_block(rand_payload()) : random_control_block();
            end
            CONTENT_TYPES:
                group = type_sweep_group();
            default: begin
                for (int k = 0; k < 8; k++)
                    group[66 * k +: 66] = packet_block(source);
            end
        endcase
        return group;
    endfunction

    // Damage one block: a bad sync pair or an unknown block type
    function automatic group_t damage_group(input group_t group);
        int position;
        int kind;
        logic [7:0] bad_type;
        position = rand_below(8);
        kind = rand_below(3);
        if (kind == 0)
            group[66 * position +: 2] = 2'b00;
        else if (kind == 1)
            group[66 * position +: 2] = 2'b11;
        else begin
            bad_type = 8'(rand_below(256));
            while (type_code(bad_type) != 4'h0)
                bad_type = 8'(rand_below(256));
            group[66 * position +: 2] = SYNC_CONTROL;
            group[66 * position + 2 +: 8] = bad_type;
        end
        return group;
    endfunction

    // ------------------------------------------------------------------
    // Transmit reference: descramble, transcode and pair as the DUT should
    function automatic void tx_accept(input int channel, input group_t scrambled);
        group_t clear;
        group_t checked;
        int replaced;
        logic flag;
        body_t body;
        logic [585:0] coded;
        logic [512:0] transcoded;
        int used;

        used = tx_fill_estimate(channel);
        coded = scramble_group(dut_descrambler[channel], scrambled, 1'b1);
        dut_descrambler[channel] = coded[585:528];
        clear = coded[527:0];
        checked = validate_group(clear);
        replaced = invalid_blocks(clear);
        tx_groups[channel]++;
        tx_replaced[channel] += replaced;
        bodies_accepted[channel]++;
        expected_groups[CLIENT_QUEUE + channel].push_back(checked);
        expected_tags[CLIENT_QUEUE + channel].push_back(8'h00);
        if (expected_groups[CLIENT_QUEUE + channel].size() > 8192) begin
            void'(expected_groups[CLIENT_QUEUE + channel].pop_front());
            void'(expected_tags[CLIENT_QUEUE + channel].pop_front());
        end

        transcoded = transcode(checked);
        flag = transcoded[512];
        body = transcoded[511:0];
        if (!half_valid[channel]) begin
            half_valid[channel] = 1'b1;
            half_flag[channel] = flag;
            half_body[channel] = body;
            // Body 1 needs room for two rows, or the whole unit is dropped
            half_dropped[channel] = tx_drop_model && used > rows - 2;
            if (half_dropped[channel])
                tx_drops[channel]++;
        end else if (half_dropped[channel]) begin
            half_valid[channel] = 1'b0;
            half_dropped[channel] = 1'b0;
        end else begin
            half_valid[channel] = 1'b0;
            expected_units[channel].push_back(make_unit(half_flag[channel], half_body[channel], flag, body));
            expected_unit_time[channel].push_back(cycle);
            if (expected_units[channel].size() > 4096) begin
                void'(expected_units[channel].pop_front());
                void'(expected_unit_time[channel].pop_front());
            end
        end
    endfunction

    // Drive the client transmit bus for the next edge
    function automatic void drive_client();
        int channel;
        group_t clear;
        group_t scrambled;
        logic [585:0] coded;
        bit send;

        client_tx_valid = 1'b0;
        send = 1'b0;
        channel = 0;

        // Offer prepared groups in order, keeping 12 cycles per channel unless told otherwise
        if (offer_channel.size() > 0) begin
            channel = offer_channel[0];
            if (cycle + 1 - client_last[channel] >= offer_spacing) begin
                client_tx_valid = 1'b1;
                client_tx_channel = 3'(channel);
                client_tx_data = offer_data[0];
                client_last[channel] = cycle + 1;
                if (client_tx_ready)
                    tx_accept(channel, offer_data[0]);
                else
                    fail("a prepared group was offered while client_tx_ready was low");
                void'(offer_channel.pop_front());
                void'(offer_data.pop_front());
            end
            return;
        end

        for (int c = 0; c < channels; c++) begin
            if (client_enable[c] && !client_burst) begin
                client_phase[c] += client_step[c];
                if (client_phase[c] >= TWO_32) begin
                    client_phase[c] -= TWO_32;
                    if (client_due[c] < client_due_limit)
                        client_due[c]++;
                end
            end
        end

        if (client_burst) begin
            // Bursts of one group per channel in consecutive cycles
            burst_phase += burst_step;
            if (burst_position < 0 && burst_phase >= TWO_32) begin
                burst_phase -= TWO_32;
                burst_position = 0;
                burst_offset_hits[int'(cycle + 1 - round_start) & 15]++;
            end
            if (burst_position >= 0) begin
                channel = burst_position;
                if (client_enable[channel] && cycle + 1 - client_last[channel] >= 12)
                    send = 1'b1;
                burst_position++;
                if (burst_position >= channels)
                    burst_position = -1;
            end
        end else begin
            for (int offset = 0; offset < channels; offset++) begin
                channel = (client_next + offset) % channels;
                if (client_enable[channel] && client_due[channel] > 0 && !client_held[channel]
                    && cycle + 1 - client_last[channel] >= 12) begin
                    send = 1'b1;
                    client_due[channel]--;
                    client_next = (channel + 1) % channels;
                    break;
                end
            end
        end

        if (send) begin
            if (client_dddt_rate > 0 && chance(client_dddt_rate))
                clear = dddt_group();
            else
                clear = next_group(channel);
            if (client_error_rate > 0 && chance(client_error_rate))
                clear = damage_group(clear);
            coded = scramble_group(client_scrambler[channel], clear, 1'b0);
            client_scrambler[channel] = coded[585:528];
            scrambled = coded[527:0];
            client_tx_valid = 1'b1;
            client_tx_channel = 3'(channel);
            client_tx_data = scrambled;
            client_last[channel] = cycle + 1;
            // The edge that takes the reset discards the group, although client_tx_ready still reads high
            if (client_tx_ready && !core_in_reset)
                tx_accept(channel, scrambled);
            if (client_quota[channel] > 0) begin
                client_quota[channel]--;
                if (client_quota[channel] == 0)
                    client_enable[channel] = 0;
            end
        end else if (client_bad_tag_rate > 0 && chance(client_bad_tag_rate)) begin
            client_tx_valid = 1'b1;
            client_tx_channel = 3'(channels + rand_below(TAGS - channels));
            for (int k = 0; k < 9; k++)
                client_tx_data[64 * k +: 64] = rand_payload();
        end
    endfunction

    // ------------------------------------------------------------------
    // Receive expectations
    function automatic void push_expected(input int queue, input group_t group, input byte tag);
        expected_groups[queue].push_back(group);
        expected_tags[queue].push_back(tag);
        if (!synced[queue] && expected_groups[queue].size() > 8192) begin
            void'(expected_groups[queue].pop_front());
            void'(expected_tags[queue].pop_front());
        end
    endfunction

    // Expected receive output of one unit as it arrives on the line
    function automatic void expect_unit(input int channel, input unit_t unit);
        logic flag1;
        logic flag2;
        body_t body1;
        body_t body2;
        flag1 = unit[0];
        flag2 = unit[1];
        body1 = unit[514:3];
        body2 = unit[1026:515];
        if (!parity_ok(unit[2:0])) begin
            push_expected(channel, ERROR_GROUP, 8'h00);
            push_expected(channel, ERROR_GROUP, TAG_PARITY);
        end else begin
            push_expected(channel, untranscode(flag1, body1), 8'h00);
            push_expected(channel, untranscode(flag2, body2),
                          (well_formed(flag1, body1) && well_formed(flag2, body2)) ? TAG_DELIVERED : 8'h00);
        end
    endfunction

    function automatic void count_tag(input int queue, input byte tag);
        if (tag & TAG_DELIVERED)
            units_delivered[queue]++;
        if (tag & TAG_PARITY)
            parity_units[queue]++;
    endfunction

    function automatic void drop_expected(input int queue, input int count, input bit counted);
        for (int i = 0; i < count; i++) begin
            if (counted)
                count_tag(queue, expected_tags[queue][0]);
            void'(expected_groups[queue].pop_front());
            void'(expected_tags[queue].pop_front());
        end
    endfunction

    function automatic string block_text(input group_t group);
        string text;
        text = "";
        for (int k = 7; k >= 0; k--)
            text = {text, $sformatf("%017h ", group[66 * k +: 66])};
        return text;
    endfunction

    function automatic void compare_mismatch(input int queue, input group_t group, input string why);
        fail($sformatf("client_rx channel %0d (%s): %s after %0d matched groups", queue % 8,
                       queue >= CLIENT_QUEUE ? "against client input" : "against line stream", why, matched[queue]));
        $display("    got      %s", block_text(group));
        if (expected_groups[queue].size() > 0)
            $display("    expected %s", block_text(expected_groups[queue][0]));
        compare_failed[queue] = 1'b1;
    endfunction

    // Compare one delivered group with one expected stream
    function automatic void compare_group(input int queue, input group_t group);
        int channel;
        int found;
        int limit;
        int counted;
        bit distinct;
        bit ok;

        channel = queue % 8;
        if (!compare_enable[queue] || compare_failed[queue])
            return;

        if (!synced[queue]) begin
            if (group == LF_GROUP)
                return;
            distinct = (group != IDLE_GROUP) && (group != ERROR_GROUP);
            if (!distinct) begin
                ambiguous[queue].push_back(group);
                ambiguous_total[queue]++;
                if (ambiguous[queue].size() > 64)
                    void'(ambiguous[queue].pop_front());
                return;
            end
            found = -1;
            for (int i = 0; i < expected_groups[queue].size(); i++) begin
                if (expected_groups[queue][i] == group) begin
                    ok = 1'b1;
                    if (!rx_tolerant[channel])
                        for (int a = 0; a < ambiguous[queue].size() && a < i; a++)
                            if (expected_groups[queue][i - 1 - a] != ambiguous[queue][ambiguous[queue].size() - 1 - a])
                                ok = 1'b0;
                    if (ok) begin
                        found = i;
                        break;
                    end
                end
            end
            if (found < 0) begin
                compare_mismatch(queue, group, "first delivered group is not in the expected stream");
                return;
            end
            // Entries just before the match stand for the ambiguous groups delivered in lock
            counted = (found < ambiguous_total[queue]) ? found : int'(ambiguous_total[queue]);
            drop_expected(queue, found - counted, 1'b0);
            drop_expected(queue, counted, 1'b1);
            drop_expected(queue, 1, 1'b1);
            ambiguous[queue].delete();
            ambiguous_total[queue] = 0;
            synced[queue] = 1'b1;
            matched[queue]++;
            if (queue < CLIENT_QUEUE)
                good_groups_total++;
            if (first_good_cycle[queue] < 0)
                first_good_cycle[queue] = cycle;
            return;
        end

        if (expected_groups[queue].size() > 0 && group == expected_groups[queue][0]) begin
            drop_expected(queue, 1, 1'b1);
            matched[queue]++;
            error_pending[queue] = 0;
            if (group == ERROR_GROUP)
                error_groups_matched[queue]++;
            else if (queue < CLIENT_QUEUE)
                good_groups_total++;
            return;
        end

        if (group == LF_GROUP) begin
            lf_after_sync[queue]++;
            if (rx_tolerant[channel]) begin
                synced[queue] = 1'b0;
                ambiguous[queue].delete();
                ambiguous_total[queue] = 0;
                error_pending[queue] = 0;
            end else
                compare_mismatch(queue, group, "local fault group after lock");
            return;
        end

        if (!rx_tolerant[channel]) begin
            compare_mismatch(queue, group, "group differs from the expected stream");
            return;
        end

        if (group == ERROR_GROUP) begin
            error_pending[queue]++;
            extra_errors[queue]++;
            return;
        end

        // Allow a skipped unit or a replaced unit in tolerant runs
        limit = error_pending[queue] + 2;
        found = -1;
        for (int m = 1; m <= limit && m < expected_groups[queue].size(); m++)
            if (expected_groups[queue][m] == group) begin
                found = m;
                break;
            end
        if (found < 0) begin
            compare_mismatch(queue, group, "group differs from the expected stream beyond one unit");
            return;
        end
        skipped[queue] += found;
        drop_expected(queue, found, 1'b0);
        drop_expected(queue, 1, 1'b1);
        matched[queue]++;
        error_pending[queue] = 0;
    endfunction

    function automatic void reset_comparator(input int queue);
        expected_groups[queue].delete();
        expected_tags[queue].delete();
        ambiguous[queue].delete();
        ambiguous_total[queue] = 0;
        synced[queue] = 1'b0;
        error_pending[queue] = 0;
        compare_failed[queue] = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Least-squares fit of group time against group number, for the mean release interval
    function automatic void fit_start(input int channel);
        fit_channel = channel;
        fit_count = 0;
        fit_first = cycle;
        fit_sum_k = 0.0;
        fit_sum_t = 0.0;
        fit_sum_kk = 0.0;
        fit_sum_kt = 0.0;
        fit_on = 1'b1;
    endfunction

    function automatic void fit_add();
        real k;
        real t;
        k = real'(fit_count);
        t = real'(cycle - fit_first);
        fit_sum_k += k;
        fit_sum_t += t;
        fit_sum_kk += k * k;
        fit_sum_kt += k * t;
        fit_count++;
    endfunction

    function automatic real fit_interval();
        real n;
        n = real'(fit_count);
        fit_on = 1'b0;
        if (fit_count < 3)
            return 0.0;
        return (n * fit_sum_kt - fit_sum_k * fit_sum_t) / (n * fit_sum_kk - fit_sum_k * fit_sum_k);
    endfunction

    // Check the mean release interval of the fitted channel against a frequency word
    // Releases of other channels delay a release by a few cycles, and that delay drifts
    // over a window of about a thousand groups, so the fit is good to a few hundred ppm.
    function automatic void check_release_rate(input int freq, input real tolerance_ppm, input string what);
        longint groups;
        real interval;
        real expected;
        real error_ppm;
        groups = fit_count;
        interval = fit_interval();
        expected = 16777216.0 / real'(freq);
        error_ppm = (interval / expected - 1.0) * 1.0e6;
        note($sformatf("%s: channel %0d released %0d groups %0.5f cycles apart, %0.5f expected at frequency word %0d (%0.0f ppm)",
                       what, fit_channel, groups, interval, expected, freq, error_ppm));
        if (groups < 100)
            fail($sformatf("%s: only %0d groups of channel %0d to fit the release interval", what, groups, fit_channel));
        else if (error_ppm > tolerance_ppm || error_ppm < -tolerance_ppm)
            fail($sformatf("%s: channel %0d releases %0d ppm from frequency word %0d, more than %0d ppm",
                           what, fit_channel, int'(error_ppm), freq, int'(tolerance_ppm)));
    endfunction

    // ------------------------------------------------------------------
    // Client receive monitor
    function automatic void monitor_client_rx();
        int channel;
        group_t clear;
        logic [585:0] coded;
        if (!client_rx_valid)
            return;
        channel = int'(client_rx_channel);
        if (channel >= channels) begin
            fail($sformatf("client_rx_channel %0d is not a valid tag", channel));
            return;
        end
        coded = scramble_group(rx_descrambler[channel], client_rx_data, 1'b1);
        rx_descrambler[channel] = coded[585:528];
        clear = coded[527:0];
        rx_groups[channel]++;
        if (fit_on && channel == fit_channel)
            fit_add();
        if (rx_groups[channel] > 1 && cycle - last_rx_cycle[channel] < 4)
            fail($sformatf("client_rx groups of channel %0d only %0d cycles apart", channel, cycle - last_rx_cycle[channel]));
        last_rx_cycle[channel] = cycle;
        if (clear == LF_GROUP)
            rx_lf_groups[channel]++;
        else if (first_signal_cycle[channel] < 0) begin
            // The integrator holds the nominal value until the channel first locks
            first_signal_cycle[channel] = cycle;
            first_signal_words[channel] = rx_data_words[channel];
            if (rate_moved_cycle[channel] >= 0 && rate_moved_cycle[channel] < cycle - 64)
                fail($sformatf("rate_word of channel %0d left the nominal value at cycle %0d, before the channel locked",
                               channel, rate_moved_cycle[channel]));
        end
        if (rx_idle_only && clear != LF_GROUP && clear != IDLE_GROUP)
            fail($sformatf("channel %0d delivered a group other than idle or local fault on idle-only traffic", channel));
        compare_group(channel, clear);
        compare_group(CLIENT_QUEUE + channel, clear);
    endfunction

    // ------------------------------------------------------------------
    // Rate report monitor
    function automatic void monitor_rate();
        int channel;
        if (!rate_valid)
            return;
        channel = int'(rate_channel);
        if (channel >= channels)
            fail($sformatf("rate_channel %0d is not a valid tag", channel));
        else begin
            if (rate_started) begin
                if (cycle - rate_last_cycle != 16)
                    fail($sformatf("rate_valid %0d cycles after the previous one, not 16", cycle - rate_last_cycle));
                if (channel != (rate_last_channel + 1) % channels)
                    fail($sformatf("rate report for channel %0d follows channel %0d", channel, rate_last_channel));
            end
            if (int'(rate_word) < RATE_NOMINAL - RATE_RANGE || int'(rate_word) > RATE_NOMINAL + RATE_RANGE)
                fail($sformatf("rate_word %0d of channel %0d is outside nominal +-1000 ppm", rate_word, channel));
            if (first_signal_cycle[channel] < 0 && int'(rate_word) != RATE_NOMINAL && rate_moved_cycle[channel] < 0)
                rate_moved_cycle[channel] = cycle;
            rate_last[channel] = int'(rate_word);
            rate_reports[channel]++;
        end
        rate_started = 1'b1;
        rate_last_cycle = cycle;
        rate_last_channel = channel;
    endfunction

    // ------------------------------------------------------------------
    // Transmit line checker

    // Rows that the answered slots of a channel have read, counting a partial unit as real
    function automatic longint tx_rows_read(input int channel);
        longint read_rows;
        read_rows = 2 * tx_real_units[channel];
        if (tx_stream_bits[channel] > 0)
            read_rows += (tx_stream_bits[channel] > 515) ? 2 : 1;
        return read_rows;
    endfunction

    // Estimated rows written and not yet read in a transmit region
    function automatic int tx_fill_estimate(input int channel);
        return int'(bodies_accepted[channel] - tx_rows_read(channel) - 2 * tx_drops[channel]) + (half_dropped[channel] ? 1 : 0);
    endfunction

    // Check a Cm announcement against the exact fill, once no write of the channel can be in flight
    // Every slot before the sof has been answered and parsed, so the rows read are known, the one
    // read by a slot in the cycle before included. Whether a data sof slot's own row read counts is
    // left open, so that case accepts either value at a fill of exactly R/2.
    function automatic void check_cm_exact(input int channel, input int cm);
        int fill;
        int expected;
        bit sof_data;
        bit after_read;
        if (!tx_check_units || tx_failed[channel] || tx_allow_drops || tx_error_units[channel] != 0)
            return;
        // Groups accepted within 40 cycles before the request may still be on their way to the buffer
        if (cycle - 8 - client_last[channel] < 40)
            return;
        fill = tx_fill_estimate(channel);
        expected = (fill >= rows / 2) ? 476 : 475;
        sof_data = tx_frame_started[channel] && tx_cm_announced[channel] == FRAME_SLOTS;
        after_read = tx_last_word_read[channel] && tx_last_word_cycle[channel] == cycle - 1;
        if (cm != expected && !(sof_data && fill == rows / 2))
            fail($sformatf("channel %0d announced Cm %0d with exactly %0d rows in its region%s", channel, cm, fill,
                           after_read ? ", the slot in the cycle before having read a row" : ""));
        cm_exact_checks++;
        if (after_read) begin
            cm_exact_after_read++;
            if (fill == rows / 2 - 1)
                cm_exact_edge++;
        end
    endfunction

    function automatic void check_unit(input int channel, input unit_t line_unit, input longint position);
        unit_t unit;
        unit_t received;
        logic [1084:0] coded;
        int found;

        // Compare the line bits with the model's units while they last
        if (file_units[channel].size() > 0) begin
            if (line_unit != file_units[channel][0])
                fail($sformatf("line_tx channel %0d unit %0d differs from the model's line unit",
                               channel, tx_units[channel]));
            void'(file_units[channel].pop_front());
        end

        // Descramble the bodies as sent
        coded = scramble_unit(tx_line_state[channel], line_unit, 1'b1);
        tx_line_state[channel] = coded[1084:1027];
        unit = coded[1026:0];

        // Apply the loop's corruption and descramble as the receiver does
        received = line_unit;
        while (check_ops[channel].size() > 0 && check_ops[channel][0] < position + UNIT_BITS) begin
            if (check_ops[channel][0] >= position) begin
                if (check_op_clear[channel][0])
                    received[int'(check_ops[channel][0] - position)] = 1'b0;
                else
                    received[int'(check_ops[channel][0] - position)] = ~received[int'(check_ops[channel][0] - position)];
            end
            void'(check_ops[channel].pop_front());
            void'(check_op_clear[channel].pop_front());
        end
        coded = scramble_unit(rx_line_state[channel], received, 1'b1);
        rx_line_state[channel] = coded[1084:1027];
        if (rx_source == RX_LOOP)
            expect_unit(channel, coded[1026:0]);

        tx_units[channel]++;
        if (!tx_check_units || tx_failed[channel])
            return;

        if (expected_units[channel].size() > 0 && unit == expected_units[channel][0]) begin
            void'(expected_units[channel].pop_front());
            void'(expected_unit_time[channel].pop_front());
            tx_real_units[channel]++;
            return;
        end

        if (unit == ERROR_UNIT) begin
            tx_error_units[channel]++;
            if (tx_error_policy == 0)
                fail($sformatf("line_tx channel %0d sent an error unit at unit %0d", channel, tx_units[channel] - 1));
            else if (tx_error_policy == 1 && expected_unit_time[channel].size() > 0
                     && expected_unit_time[channel][0] < cycle - UNDERRUN_SLACK)
                fail($sformatf("line_tx channel %0d sent an error unit although unit %0d was complete since cycle %0d",
                               channel, tx_units[channel] - 1, expected_unit_time[channel][0]));
            return;
        end

        if (tx_allow_drops) begin
            found = -1;
            for (int k = 1; k < expected_units[channel].size() && k < 2048; k++)
                if (expected_units[channel][k] == unit) begin
                    found = k;
                    break;
                end
            if (found > 0) begin
                tx_drops[channel] += found;
                for (int k = 0; k <= found; k++) begin
                    void'(expected_units[channel].pop_front());
                    void'(expected_unit_time[channel].pop_front());
                end
                tx_real_units[channel]++;
                return;
            end
        end

        fail($sformatf("line_tx channel %0d unit %0d differs from the expected unit (header %b, expected %s)",
                       channel, tx_units[channel] - 1, unit[2:0],
                       expected_units[channel].size() > 0 ? $sformatf("header %b", expected_units[channel][0][2:0]) : "none"));
        if (expected_units[channel].size() > 0 && line_unit == expected_units[channel][0])
            $display("    the line unit equals the expected unit with its bodies not scrambled");
        else if (line_unit == ERROR_UNIT)
            $display("    the line unit is an error unit with its bodies not scrambled");
        for (int b = 0; b < UNIT_BITS; b++)
            if (expected_units[channel].size() > 0 && unit[b] != expected_units[channel][0][b]) begin
                $display("    first differing unit bit %0d", b);
                break;
            end
        tx_failed[channel] = 1'b1;
    endfunction

    // Schedule loop corruption when a requested unit header passes
    function automatic void plan_corruption(input int channel, input longint position, input logic [255:0] data);
        longint unit_index;
        longint start;
        int offset;
        logic flag1;
        logic flag2;
        int unit_class;
        longint target;

        if (corrupt_kind[channel] == CORRUPT_NONE)
            return;
        unit_index = (position + UNIT_BITS - 1) / UNIT_BITS;
        start = unit_index * UNIT_BITS;

        // Flip the parity bit of consecutive units
        if (corrupt_kind[channel] == CORRUPT_RUN) begin
            if (start >= position + 256)
                return;
            if (corrupt_run_left[channel] < 0) begin
                if (unit_index < corrupt_last_unit[channel] + 6)
                    return;
                corrupt_run_left[channel] = -corrupt_run_left[channel];
            end
            target = start + 2;
            loop_ops[channel].push_back(target);
            loop_op_clear[channel].push_back(1'b0);
            check_ops[channel].push_back(target);
            check_op_clear[channel].push_back(1'b0);
            expected_parity[channel]++;
            corrupt_last_unit[channel] = unit_index;
            corrupt_run_left[channel]--;
            if (corrupt_run_left[channel] == 0)
                corrupt_kind[channel] = CORRUPT_NONE;
            return;
        end

        if (start + 2 >= position + 256)
            return;
        if (unit_index < corrupt_last_unit[channel] + 6)
            return;
        offset = int'(start - position);
        flag1 = data[offset];
        flag2 = data[offset + 1];
        unit_class = (flag1 && flag2) ? 0 : ((!flag1 && !flag2) ? 2 : 1);

        if (corrupt_kind[channel] == CORRUPT_HEADER) begin
            if (unit_class != corrupt_class[channel])
                return;
            target = start + corrupt_bit[channel];
            loop_ops[channel].push_back(target);
            loop_op_clear[channel].push_back(1'b0);
            check_ops[channel].push_back(target);
            check_op_clear[channel].push_back(1'b0);
            expected_parity[channel]++;
        end else begin
            // Flip flag 1 and parity together, so that a data body reads as a control list
            if (unit_class != 0)
                return;
            for (int b = 0; b < 3; b += 2) begin
                loop_ops[channel].push_back(start + b);
                loop_op_clear[channel].push_back(1'b0);
                check_ops[channel].push_back(start + b);
                check_op_clear[channel].push_back(1'b0);
            end
        end
        corrupt_kind[channel] = CORRUPT_NONE;
        corrupt_last_unit[channel] = unit_index;
    endfunction

    function automatic logic [255:0] apply_loop_ops(input int channel, input longint position, input logic [255:0] data);
        while (loop_ops[channel].size() > 0 && loop_ops[channel][0] < position + 256) begin
            if (loop_ops[channel][0] >= position) begin
                if (loop_op_clear[channel][0])
                    data[int'(loop_ops[channel][0] - position)] = 1'b0;
                else
                    data[int'(loop_ops[channel][0] - position)] = ~data[int'(loop_ops[channel][0] - position)];
            end
            void'(loop_ops[channel].pop_front());
            void'(loop_op_clear[channel].pop_front());
        end
        return data;
    endfunction

    // Check one answered word of a valid channel, loop it back and parse its units
    function automatic void tx_word(input int channel, input bit sof, input int cm, input logic [255:0] data,
                                    input int fill_at_request);
        bit is_data;
        logic [255:0] looped;
        longint rows_before;

        rows_before = tx_rows_read(channel);
        if (sof) begin
            if (cm != 475 && cm != 476)
                fail($sformatf("line_tx_cm %0d of channel %0d is neither 475 nor 476", cm, channel));
            if (tx_cm_exact)
                check_cm_exact(channel, cm);
            client_held[channel] = 1'b0;
            if (tx_check_units && !tx_failed[channel] && !tx_allow_drops) begin
                if (fill_at_request >= rows / 2 + 4 && cm != 476)
                    fail($sformatf("channel %0d announced Cm %0d with about %0d rows in its region", channel, cm, fill_at_request));
                if (fill_at_request <= rows / 2 - 4 && cm != 475)
                    fail($sformatf("channel %0d announced Cm %0d with about %0d rows in its region", channel, cm, fill_at_request));
                tx_cm_checked++;
            end
            tx_cm_in_use[channel] = tx_frame_started[channel] ? tx_cm_announced[channel] : 0;
            tx_cm_announced[channel] = cm;
            tx_frame_started[channel] = 1'b1;
            tx_slot[channel] = 1;
            tx_cm_sum[channel] += cm;
            tx_frames[channel]++;
            tx_last_sof[channel] = cycle;
        end else begin
            if (cm != 0)
                fail($sformatf("line_tx_cm %0d without line_tx_sof on channel %0d", cm, channel));
            if (tx_frame_started[channel])
                tx_slot[channel]++;
        end

        is_data = 1'b0;
        if (tx_frame_started[channel]) begin
            if (tx_slot[channel] > FRAME_SLOTS)
                fail($sformatf("bench calendar gave channel %0d more than 476 slots in a frame", channel));
            is_data = gmp_is_data(tx_slot[channel], tx_cm_in_use[channel]);
        end
        if (!is_data && data != '0)
            fail($sformatf("stuff word of channel %0d (slot %0d, Cm %0d) is not zero", channel, tx_slot[channel],
                           tx_cm_in_use[channel]));

        // Loop the word back to the receive side
        looped = data;
        if (is_data) begin
            plan_corruption(channel, tx_position[channel], data);
            looped = apply_loop_ops(channel, tx_position[channel], data);
        end
        if (rx_source == RX_LOOP) begin
            line_rx_valid = 1'b1;
            line_rx_channel = 3'(channel);
            line_rx_sof = sof;
            line_rx_cm = sof ? 10'(tx_cm_in_use[channel]) : 10'd0;
            if (sof && rx_cm_overrange && tx_cm_in_use[channel] == FRAME_SLOTS)
                line_rx_cm = 10'(FRAME_SLOTS + 1 + rand_below(1023 - FRAME_SLOTS));
            line_rx_data = looped;
            if (is_data)
                rx_data_words[channel]++;
            if (sof)
                rx_last_sof[channel] = cycle;
        end

        // Parse units from the data words
        if (is_data) begin
            tx_stream[channel] = tx_stream[channel] | (1536'(data) << tx_stream_bits[channel]);
            tx_stream_bits[channel] += 256;
            if (tx_stream_bits[channel] >= UNIT_BITS) begin
                check_unit(channel, tx_stream[channel][UNIT_BITS-1:0], tx_position[channel] + 256 - tx_stream_bits[channel]);
                tx_stream[channel] = tx_stream[channel] >> UNIT_BITS;
                tx_stream_bits[channel] -= UNIT_BITS;
            end
            tx_position[channel] += 256;
        end
        tx_last_word_read[channel] = tx_rows_read(channel) != rows_before;
        tx_last_word_cycle[channel] = cycle;
    endfunction

    // Check the word answering the request sampled eight edges ago
    function automatic void monitor_line_tx();
        int index;
        index = int'(cycle - 8) & 15;
        if (line_tx_valid != ring_valid[index]) begin
            fail($sformatf("line_tx_valid is %0d but a request sampled 8 edges before says %0d",
                           line_tx_valid, ring_valid[index]));
            return;
        end
        if (!line_tx_valid) begin
            if (line_tx_sof || line_tx_cm != 0)
                fail($sformatf("line_tx_sof %0d and line_tx_cm %0d while line_tx_valid is low", line_tx_sof, line_tx_cm));
            return;
        end
        if (int'(line_tx_channel) != ring_channel[index] || line_tx_sof != ring_sof[index]) begin
            fail($sformatf("line_tx answers channel %0d sof %0d for a request of channel %0d sof %0d",
                           line_tx_channel, line_tx_sof, ring_channel[index], ring_sof[index]));
            return;
        end
        if (int'(line_tx_channel) >= channels) begin
            if (line_tx_data != '0 || line_tx_cm != 0)
                fail($sformatf("request with invalid tag %0d was not answered with an all-zero word", line_tx_channel));
            return;
        end
        tx_word(int'(line_tx_channel), line_tx_sof, int'(line_tx_cm), line_tx_data, ring_fill[index]);
    endfunction

    // ------------------------------------------------------------------
    // Far-end mapper for receive-only runs
    function automatic void far_add_unit(input int channel);
        group_t groups [2];
        logic flags [2];
        body_t bodies [2];
        logic [512:0] transcoded;
        logic [1084:0] coded;
        int remaining;
        int width;
        int row_bit;
        bit undefined;

        if (!far_prefix_done[channel]) begin
            remaining = far_prefix[channel];
            while (remaining > 0) begin
                width = remaining > 64 ? 64 : remaining;
                far_stream[channel] = far_stream[channel]
                    | ((2304'(rand_payload()) & ((2304'(1) << width) - 1)) << far_stream_bits[channel]);
                far_stream_bits[channel] += width;
                remaining -= width;
            end
            far_prefix_done[channel] = 1'b1;
        end

        // Pick a failing unit for a row bit not yet hit, never three in a row
        row_bit = int'((longint'(far_prefix[channel]) + longint'(UNIT_BITS) * far_units[channel]) % ROW_BITS);
        undefined = 1'b0;
        if (undefined_mode[channel] == UNDEFINED_SWEEP)
            undefined = !undefined_seen[channel][row_bit] && undefined_run[channel] < 2;
        else if (undefined_mode[channel] == UNDEFINED_RUN && undefined_left[channel] > 0) begin
            undefined = 1'b1;
            undefined_left[channel]--;
        end

        for (int g = 0; g < 2; g++) begin
            if (far_dddt_request[channel] > 0) begin
                far_dddt_request[channel]--;
                groups[g] = dddt_group();
            end else
                groups[g] = validate_group(next_group(CLIENT_QUEUE + channel));
            transcoded = transcode(groups[g]);

            // Make body 2 a control body, then clear its first type code
            if (g == 1 && undefined) begin
                if (transcoded[512]) begin
                    groups[g][66 * rand_below(8) +: 66] = random_control_block();
                    transcoded = transcode(groups[g]);
                end
                transcoded[3:0] = 4'h0;
            end
            flags[g] = transcoded[512];
            bodies[g] = transcoded[511:0];
        end

        push_expected(channel, groups[0], 8'h00);
        if (undefined)
            push_expected(channel, untranscode(flags[1], bodies[1]),
                          (well_formed(flags[0], bodies[0]) && well_formed(flags[1], bodies[1])) ? TAG_DELIVERED : 8'h00);
        else
            push_expected(channel, groups[1], TAG_DELIVERED);

        if (undefined) begin
            undefined_run[channel]++;
            undefined_sent[channel]++;
            if (!undefined_seen[channel][row_bit]) begin
                undefined_seen[channel][row_bit] = 1'b1;
                undefined_rows[channel]++;
            end
        end else
            undefined_run[channel] = 0;
        far_units[channel]++;

        coded = scramble_unit(far_line_state[channel], make_unit(flags[0], bodies[0], flags[1], bodies[1]), 1'b0);
        far_line_state[channel] = coded[1084:1027];
        far_stream[channel] = far_stream[channel] | (2304'(coded[1026:0]) << far_stream_bits[channel]);
        far_stream_bits[channel] += UNIT_BITS;
    endfunction

    function automatic void far_word(input int channel);
        int slot;
        real nominal;
        slot = far_slot[channel] + 1;
        far_slot[channel] = (slot == FRAME_SLOTS) ? 0 : slot;
        if (slot == 1) begin
            if (far_forced_cm[channel] >= 0)
                far_cm[channel] = far_forced_cm[channel];
            else begin
                nominal = 476.0 * (41.25 * 1027.0 / 1056.0) / (238.0 / 236.0 * 4.0 * 9.95328);
                far_cm_acc[channel] += nominal * (1.0 + far_ppm[channel] * 1.0e-6);
                far_cm[channel] = int'($floor(far_cm_acc[channel]));
                far_cm_acc[channel] -= real'(far_cm[channel]);
                if (far_cm[channel] > FRAME_SLOTS)
                    far_cm[channel] = FRAME_SLOTS;
            end
            rx_last_sof[channel] = cycle;
        end
        line_rx_valid = 1'b1;
        line_rx_channel = 3'(channel);
        line_rx_sof = (slot == 1);
        line_rx_cm = (slot == 1) ? 10'(far_cm[channel]) : 10'd0;
        if (gmp_is_data(slot, far_cm[channel])) begin
            while (far_stream_bits[channel] < 256)
                far_add_unit(channel);
            line_rx_data = far_stream[channel][255:0];
            far_stream[channel] = far_stream[channel] >> 256;
            far_stream_bits[channel] -= 256;
            rx_data_words[channel]++;
        end else
            line_rx_data = '0;
    endfunction

    // ------------------------------------------------------------------
    // Line calendar: one slot per cycle at most

    // Trains of 1 to 4 consecutive slots of one channel at its OPU3 rate
    // A channel waits until it holds credit for its whole train, and slot 1 of a frame always
    // follows slot 476 in the next cycle.
    function automatic int pick_train_channel();
        int channel;
        for (int c = 0; c < channels; c++) begin
            if (!calendar_stopped[c]) begin
                calendar_credit[c] += calendar_step[c];
                if (calendar_credit[c] > 8 * TWO_32)
                    calendar_credit[c] = 8 * TWO_32;
            end
        end

        channel = -1;
        if (train_channel >= 0 && !calendar_stopped[train_channel]
            && (train_left > 0 || train_sof_due)) begin
            channel = train_channel;
            if (train_left > 0)
                train_left--;
        end else begin
            for (int offset = 1; offset <= channels && channel < 0; offset++) begin
                int candidate;
                candidate = ((train_channel < 0 ? 0 : train_channel) + offset) % channels;
                if (!calendar_stopped[candidate]
                    && calendar_credit[candidate] >= longint'(train_length[candidate]) * TWO_32) begin
                    channel = candidate;
                    train_left = train_length[candidate] - 1;
                    train_length[candidate] = 1 + rand_below(4);
                end
            end
        end
        if (channel < 0) begin
            train_channel = -1;
            return -1;
        end
        train_channel = channel;
        calendar_credit[channel] -= TWO_32;
        return channel;
    endfunction

    function automatic int pick_slot_channel();
        int channel;
        if (calendar_mode == CALENDAR_TRAINS)
            return pick_train_channel();
        if (calendar_mode == CALENDAR_DENSE) begin
            round_credit += round_step;
            if (round_position < 0 && round_credit >= TWO_32) begin
                round_credit -= TWO_32;
                round_position = 0;
                round_start = cycle + 1;
            end
            if (round_position >= 0) begin
                channel = round_position;
                round_position++;
                if (round_position >= channels)
                    round_position = -1;
                if (!calendar_stopped[channel])
                    return channel;
            end
            return -1;
        end

        for (int c = 0; c < channels; c++) begin
            if (!calendar_stopped[c]) begin
                calendar_credit[c] += calendar_step[c];
                if (calendar_credit[c] > 4 * TWO_32)
                    calendar_credit[c] = 4 * TWO_32;
            end
        end
        if (calendar_last >= 0 && calendar_credit[calendar_last] >= TWO_32 && chance(calendar_back_to_back)) begin
            calendar_credit[calendar_last] -= TWO_32;
            return calendar_last;
        end
        for (int offset = 1; offset <= channels; offset++) begin
            channel = ((calendar_last < 0 ? 0 : calendar_last) + offset) % channels;
            if (calendar_credit[channel] >= TWO_32) begin
                calendar_credit[channel] -= TWO_32;
                calendar_last = channel;
                return channel;
            end
        end
        return -1;
    endfunction

    function automatic void drive_calendar();
        int channel;
        int slot;
        int ring_index;
        int previous;

        line_tx_req = 1'b0;
        line_tx_req_sof = 1'b0;
        ring_index = int'(cycle + 1) & 15;
        ring_valid[ring_index] = 1'b0;
        previous = calendar_previous;
        calendar_previous = -1;
        if (calendar_mode == CALENDAR_OFF)
            return;

        // Mark every slot as a frame start, channels in turn
        if (calendar_mode == CALENDAR_SOF) begin
            channel = int'((cycle + 1) % longint'(channels));
            line_tx_req = 1'b1;
            line_tx_req_channel = 3'(channel);
            line_tx_req_sof = 1'b1;
            if (line_tx_ready) begin
                ring_valid[ring_index] = 1'b1;
                ring_channel[ring_index] = channel;
                ring_sof[ring_index] = 1'b1;
                ring_fill[ring_index] = tx_fill_estimate(channel);
            end
            return;
        end

        channel = pick_slot_channel();
        if (channel < 0) begin
            if (calendar_bad_tag_rate > 0 && chance(calendar_bad_tag_rate) && rx_source == RX_LOOP) begin
                line_tx_req = 1'b1;
                line_tx_req_channel = 3'(channels + rand_below(TAGS - channels));
                line_tx_req_sof = 1'b0;
                if (line_tx_ready) begin
                    ring_valid[ring_index] = 1'b1;
                    ring_channel[ring_index] = int'(line_tx_req_channel);
                    ring_sof[ring_index] = 1'b0;
                end
            end
            return;
        end

        slot = calendar_slot[channel] + 1;
        calendar_slot[channel] = (slot == FRAME_SLOTS) ? 0 : slot;
        calendar_previous = channel;
        train_sof_due = (slot == FRAME_SLOTS);
        if (channel == previous) begin
            slot_pairs++;
            if (slot == 1)
                sof_pairs++;
        end

        // Hold the channel's client from the last slots of a frame until its sof is answered
        if (client_hold_slots > 0 && slot >= FRAME_SLOTS - client_hold_slots)
            client_held[channel] = 1'b1;
        if (slot == FRAME_SLOTS && calendar_stop_request[channel]) begin
            calendar_stopped[channel] = 1'b1;
            calendar_stop_request[channel] = 1'b0;
            calendar_credit[channel] = 0;
        end
        if (calendar_budget[channel] > 0) begin
            calendar_budget[channel]--;
            if (calendar_budget[channel] == 0) begin
                calendar_stopped[channel] = 1'b1;
                calendar_credit[channel] = 0;
            end
        end
        calendar_slots_total++;

        if (rx_source == RX_FAR) begin
            far_word(channel);
            return;
        end

        line_tx_req = 1'b1;
        line_tx_req_channel = 3'(channel);
        line_tx_req_sof = (slot == 1);
        if (line_tx_ready) begin
            ring_valid[ring_index] = 1'b1;
            ring_channel[ring_index] = channel;
            ring_sof[ring_index] = (slot == 1);
            ring_fill[ring_index] = tx_fill_estimate(channel);
        end
    endfunction

    // ------------------------------------------------------------------
    // Bench state after a core reset of the DUT
    function automatic void core_reset_bench();
        for (int c = 0; c < TAGS; c++) begin
            dut_descrambler[c] = '0;
            rx_descrambler[c] = '0;
            tx_line_state[c] = '0;
            rx_line_state[c] = '0;
            file_units[c].delete();
            half_valid[c] = 1'b0;
            half_dropped[c] = 1'b0;
            client_held[c] = 1'b0;
            tx_last_word_cycle[c] = -10;
            tx_last_word_read[c] = 1'b0;
            expected_units[c].delete();
            expected_unit_time[c].delete();
            bodies_accepted[c] = 0;
            tx_groups[c] = 0;
            tx_replaced[c] = 0;
            tx_frame_started[c] = 1'b0;
            tx_cm_in_use[c] = 0;
            tx_cm_announced[c] = 0;
            tx_slot[c] = 0;
            tx_cm_sum[c] = 0;
            tx_stream[c] = '0;
            tx_stream_bits[c] = 0;
            tx_position[c] = 0;
            tx_units[c] = 0;
            tx_real_units[c] = 0;
            tx_error_units[c] = 0;
            tx_drops[c] = 0;
            tx_failed[c] = 1'b0;
            loop_ops[c].delete();
            check_ops[c].delete();
            loop_op_clear[c].delete();
            check_op_clear[c].delete();
            corrupt_kind[c] = CORRUPT_NONE;
            corrupt_last_unit[c] = 0;
            expected_parity[c] = 0;
            rx_data_words[c] = 0;
            first_good_cycle[c] = -1;
            first_good_cycle[CLIENT_QUEUE + c] = -1;
            units_delivered[c] = 0;
            parity_units[c] = 0;
            error_groups_matched[c] = 0;
            error_groups_matched[CLIENT_QUEUE + c] = 0;
            first_signal_cycle[c] = -1;
            first_signal_words[c] = 0;
            rate_moved_cycle[c] = -1;
            matched[c] = 0;
            matched[CLIENT_QUEUE + c] = 0;
            extra_errors[c] = 0;
            skipped[c] = 0;
            lf_after_sync[c] = 0;
            rx_groups[c] = 0;
            rx_lf_groups[c] = 0;
        end
        for (int q = 0; q < QUEUES; q++)
            reset_comparator(q);
        for (int i = 0; i < 16; i++)
            ring_valid[i] = 1'b0;
        rate_started = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Core clock engine: outputs are read after the edge, inputs are driven for the next edge
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            if (!core_in_reset) begin
                core_in_reset = 1'b1;
                core_reset_bench();
                // Check from the edge just gone if the reset fell a tenth of a cycle or more before it, else from the next
                reset_check_edge = ($realtime - reset_fall_time >= 0.6 * core_period) ? 1 : 2;
            end
            reset_low_cycles++;
        end else if (core_in_reset) begin
            core_in_reset = 1'b0;
            reset_low_cycles = 0;
            release_cycle = cycle;
            ready_pending = 1'b1;
        end

        if (checks_on && core_in_reset && reset_low_cycles >= reset_check_edge) begin
            if (client_tx_ready || line_tx_ready)
                fail("client_tx_ready or line_tx_ready is high during a core reset");
            if (line_tx_valid || client_rx_valid)
                fail("line_tx_valid or client_rx_valid is high during a core reset");
            if (line_tx_sof || line_tx_cm != 0)
                fail("line_tx_sof or line_tx_cm is set during a core reset");
        end

        if (checks_on && !core_in_reset) begin
            if (ready_pending) begin
                if (client_tx_ready && line_tx_ready) begin
                    ready_pending = 1'b0;
                    ready_latency = int'(cycle - release_cycle);
                end else if (cycle - release_cycle > 4) begin
                    fail("client_tx_ready and line_tx_ready did not rise by the third core_clk edge after the release");
                    ready_pending = 1'b0;
                end
            end else if (!client_tx_ready || !line_tx_ready)
                fail("client_tx_ready or line_tx_ready fell outside a core reset");
        end

        line_rx_valid = 1'b0;
        line_rx_sof = 1'b0;
        line_rx_cm = '0;
        if (checks_on && !core_in_reset) begin
            monitor_line_tx();
            monitor_client_rx();
            monitor_rate();
        end
        if (checks_on) begin
            drive_calendar();
            drive_client();
        end
        if (!line_rx_valid && rx_bad_tag_rate > 0 && chance(rx_bad_tag_rate)) begin
            line_rx_valid = 1'b1;
            line_rx_channel = 3'(channels + rand_below(TAGS - channels));
            line_rx_sof = rand_below(2) == 1;
            line_rx_cm = 10'(rand_below(1024));
            for (int k = 0; k < 4; k++)
                line_rx_data[64 * k +: 64] = rand_payload();
        end

        if (error_count > 200) begin
            $display("ERROR: too many errors, run stopped");
            end_bench();
        end
    end

    // ------------------------------------------------------------------
    // APB master: drive on the falling edge, sample just before the rising edge
    longint apb_last_start;
    longint apb_last_end;
    bit     apb_check_time;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
        @(negedge apb_clk);
        apb_last_start = cycle;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        aborted = 1'b0;
        rdata = '0;
        error = 1'b0;
        forever begin
            #(APB_PERIOD / 2.0 - 1.0);
            if (!apb_rst_n) begin
                aborted = 1'b1;
                break;
            end
            if (apb_pready) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                break;
            end
            @(negedge apb_clk);
            waits++;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB access to 0x%03h did not end within %0d wait states", address, APB_WAIT_LIMIT));
                break;
            end
        end
        if (!aborted && !error && apb_check_time && waits > 14)
            fail($sformatf("APB access to 0x%03h took %0d wait states, more than 16 apb_clk cycles from its setup phase",
                           address, waits));
        @(negedge apb_clk);
        apb_last_end = cycle;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
        int waits;
        bit aborted;
        apb_access(1'b0, address, 32'h0, data, error, waits, aborted);
    endtask

    // Read and expect a clean access
    task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_read(address, data, error);
        if (error)
            fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string name);
        logic [31:0] data;
        read_ok(address, data);
        if (data !== value)
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
    endtask

    task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;
        bit error;
        int waits;
        bit aborted;
        apb_access(1'b1, address, value, data, error, waits, aborted);
        if (error)
            fail($sformatf("APB write of 0x%03h ended with apb_pslverr", address));
    endtask

    // Expect the error response with zero data
    task automatic access_expect_error(input bit write, input logic [11:0] address, input string name);
        logic [31:0] data;
        bit error;
        int waits;
        bit aborted;
        apb_access(write, address, 32'hDEAD_BEEF, data, error, waits, aborted);
        if (!error || data != 32'h0)
            fail($sformatf("%s to %s 0x%03h gave pslverr %0d data 0x%08h, expected pslverr 1 and zero data",
                           write ? "write" : "read", name, address, error, data));
    endtask

    // Read a 46-bit counter: low word first, then the high word of its snapshot
    task automatic read_counter(input int bank, input int slot, input int channel, output longint value);
        logic [31:0] low;
        logic [31:0] high;
        logic [11:0] address;
        address = 12'((bank == 0 ? 12'h100 : 12'h200) + 8 * (8 * slot + channel));
        read_ok(address, low);
        read_ok(address + 12'd4, high);
        if (high[31:14] != 0)
            fail($sformatf("counter high word at 0x%03h has bits above 45 set", address + 12'd4));
        value = {high[13:0], low};
    endtask

    task automatic expect_counter(input int bank, input int slot, input int channel, input longint value,
                                  input string name);
        longint count;
        read_counter(bank, slot, channel, count);
        if (count != value)
            fail($sformatf("%s counter %s of channel %0d reads %0d, expected %0d",
                           bank == 0 ? "transmit" : "receive", name, channel, count, value));
    endtask

    // Wait until accesses succeed after a reset
    task automatic wait_core_ready(input int limit);
        logic [31:0] data;
        bit error;
        for (int i = 0; i < limit; i++) begin
            apb_read(12'h000, data, error);
            if (!error) begin
                if (data != ID_VALUE)
                    fail($sformatf("ID reads 0x%08h", data));
                return;
            end
        end
        fail("APB accesses still end in an error long after the reset");
    endtask

    // ------------------------------------------------------------------
    // Run procedures
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic set_client_rates();
        for (int c = 0; c < TAGS; c++)
            client_step[c] = longint'(real'(TWO_32) * 5.0 / 64.0 * (1.0 + client_ppm[c] * 1.0e-6));
        burst_step = longint'(real'(TWO_32) * 5.0 / 64.0 * (1.0 + client_ppm[0] * 1.0e-6));
    endtask

    // OPU3 payload words per channel and cycle, scaled by the line offset
    task automatic set_line_rates();
        real words_per_cycle;
        words_per_cycle = (238.0 / 236.0 * 4.0 * 9.95328) / 256.0 * core_period;
        for (int c = 0; c < TAGS; c++)
            calendar_step[c] = longint'(real'(TWO_32) * words_per_cycle * (1.0 + line_ppm[c] * 1.0e-6));
        round_step = longint'(real'(TWO_32) * words_per_cycle * (1.0 + line_ppm[0] * 1.0e-6));
    endtask

    task automatic set_channel_line_rate(input int channel);
        real words_per_cycle;
        words_per_cycle = (238.0 / 236.0 * 4.0 * 9.95328) / 256.0 * core_period;
        calendar_step[channel] = longint'(real'(TWO_32) * words_per_cycle * (1.0 + line_ppm[channel] * 1.0e-6));
    endtask

    task automatic start_calendar(input int mode);
        for (int c = 0; c < TAGS; c++) begin
            calendar_slot[c] = 0;
            calendar_credit[c] = TWO_32 - 1 - longint'(c);
            calendar_stopped[c] = 1'b0;
            calendar_stop_request[c] = 1'b0;
            far_slot[c] = 0;
        end
        calendar_last = -1;
        calendar_previous = -1;
        train_channel = -1;
        train_left = 0;
        train_sof_due = 1'b0;
        round_position = -1;
        round_credit = TWO_32 - 1;
        calendar_mode = mode;
    endtask

    task automatic enable_clients(input int first, input int last);
        for (int c = first; c <= last; c++) begin
            client_phase[c] = longint'(rand_below(1 << 30)) * 4;
            client_due[c] = 0;
            client_enable[c] = 1;
        end
    endtask

    task automatic compare_all(input bit client_direct);
        for (int c = 0; c < channels; c++) begin
            compare_enable[c] = 1'b1;
            compare_enable[CLIENT_QUEUE + c] = client_direct;
        end
    endtask

    // Wait until every channel delivers groups that match its expected stream
    task automatic wait_synced(input int queue_base, input int limit, input string what);
        bit all;
        for (int i = 0; i < limit; i += 50) begin
            all = 1'b1;
            for (int c = 0; c < channels; c++)
                if (!synced[queue_base + c] || compare_failed[queue_base + c])
                    all = 1'b0;
            if (all) begin
                note($sformatf("%s: every channel delivers the expected groups", what));
                return;
            end
            wait_cycles(50);
        end
        for (int c = 0; c < channels; c++)
            if (!synced[queue_base + c])
                fail($sformatf("%s: channel %0d delivered no matching group within %0d cycles (%0d groups, %0d local fault)",
                               what, c, limit, rx_groups[c], rx_lf_groups[c]));
    endtask

    // Poll STATUS until it shows the given lock bits
    task automatic wait_lock(input logic [31:0] value, input int limit, input string what);
        logic [31:0] data;
        longint start;
        start = cycle;
        data = '0;
        while (cycle < start + limit) begin
            read_ok(12'h008, data);
            if (data == value) begin
                note($sformatf("%s: STATUS reads 0x%08h after %0d cycles", what, data, cycle - start));
                return;
            end
            wait_cycles(1000);
        end
        fail($sformatf("%s: STATUS reads 0x%08h after %0d cycles, expected 0x%08h", what, data, limit, value));
    endtask

    task automatic check_error_register();
        read_expect(12'h010, 32'h0, "ERROR");
    endtask

    task automatic check_status(input logic [31:0] value);
        read_expect(12'h008, value, "STATUS");
    endtask

    function automatic logic [31:0] all_channels();
        return (32'h1 << channels) - 1;
    endfunction

    // Start every run from both resets with idle ports
    task automatic bench_reset();
        logic [31:0] data;
        reset_fall_time = $realtime;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        wait_cycles(2);
        checks_on = 1'b1;
        wait_core_ready(100);
        read_ok(12'h004, data);
        if (data[2:0] < 3'd4 || data[2:0] > 3'd6 || data[31:3] != 0)
            fail($sformatf("CONFIG reads 0x%08h", data));
        else if (data[2:0] != 3'd5)
            fail($sformatf("CONFIG gives %0d channels, the bench is built for the default 5", data[2:0]));
        rows = 256 / channels;
        note($sformatf("out of reset, CONFIG gives %0d channels, %0d rows per region, ready after %0d cycles",
                       channels, rows, ready_latency));
    endtask

    // Core reset of a given length, optionally with the APB reset
    task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
        if (core) begin
            reset_fall_time = $realtime;
            core_rst_n = 1'b0;
        end
        if (apb)
            apb_rst_n = 1'b0;
        #(length_ns);
        if (core)
            core_rst_n = 1'b1;
        if (apb)
            apb_rst_n = 1'b1;
    endtask

    // Print the bench's counts per channel
    task automatic summary();
        note($sformatf("%0d Cm announcements checked against the transmit fill", tx_cm_checked));
        for (int c = 0; c < channels; c++)
            note($sformatf("channel %0d: %0d groups in, %0d units on line (%0d error units, %0d dropped), %0d groups out, %0d matched (%0d client), %0d slips seen, %0d extra errors",
                           c, tx_groups[c], tx_units[c], tx_error_units[c], tx_drops[c], rx_groups[c],
                           matched[c], matched[CLIENT_QUEUE + c], skipped[c] / 2, extra_errors[c]));
    endtask

    // ------------------------------------------------------------------
    // Runs

    // Stop comparing client_rx, before the line stops and the readers insert error units
    task automatic stop_compare();
        for (int q = 0; q < QUEUES; q++)
            compare_enable[q] = 1'b0;
    endtask

    // Stop the bench traffic sources
    task automatic stop_traffic();
        stop_compare();
        for (int c = 0; c < TAGS; c++)
            client_enable[c] = 0;
        client_burst = 1'b0;
        calendar_mode = CALENDAR_OFF;
    endtask

    // Start looped traffic so that frame 2 finds about half a region of data
    task automatic start_loop_traffic(input int mode);
        start_calendar(mode);
        note("line calendar started, frame 1 after reset carries stuff only");
        wait_cycles(FRAME_CYCLES - 330);
        enable_clients(0, channels - 1);
        note("clients started");
    endtask

    // Bench count of a counter
    function automatic longint bench_count(input int bank, input int slot, input int channel);
        if (bank == 0)
            case (slot)
                0: return tx_groups[channel];
                1: return tx_replaced[channel];
                2: return tx_drops[channel];
                default: return tx_cm_sum[channel];
            endcase
        case (slot)
            0: return units_delivered[channel];
            1: return parity_units[channel];
            2: return (extra_errors[channel] + skipped[channel]) / 2;
            default: return 0;
        endcase
    endfunction

    // Read a counter during traffic and check it against the bench counts before and after the access
    task automatic expect_counter_between(input int bank, input int slot, input int channel,
                                          input int lag, input int lead, input string name);
        longint count;
        longint low;
        longint high;
        low = bench_count(bank, slot, channel) - lag;
        read_counter(bank, slot, channel, count);
        wait_cycles(10);
        high = bench_count(bank, slot, channel) + lead;
        if (count < low || count > high)
            fail($sformatf("%s counter %s of channel %0d reads %0d, expected %0d to %0d",
                           bank == 0 ? "transmit" : "receive", name, channel, count, low, high));
    endtask

    // Check the receive counters that must be exact, and units delivered within the access window
    task automatic check_rx_counters(input int channel, input longint parity, input longint slips);
        expect_counter(1, 1, channel, parity, "parity failures");
        expect_counter(1, 2, channel, slips, "slips");
        expect_counter(1, 3, channel, 0, "slot 3");
        expect_counter_between(1, 0, channel, 0, 2, "units delivered");
    endtask

    task automatic check_tx_counters_exact(input int channel);
        expect_counter(0, 0, channel, tx_groups[channel], "groups");
        expect_counter(0, 1, channel, tx_replaced[channel], "blocks replaced");
        expect_counter(0, 2, channel, tx_drops[channel], "units dropped");
        expect_counter(0, 3, channel, tx_cm_sum[channel], "Cm sum");
    endtask

    // --------------------------------------------------------------
    task automatic run_workload();
        longint window_start;
        longint groups_start;
        longint window_cycles;
        real gbps;

        bench_reset();
        client_ppm[0] = 100.0;
        client_ppm[1] = -100.0;
        client_ppm[2] = 50.0;
        client_ppm[3] = -50.0;
        client_ppm[4] = 0.0;
        set_client_rates();
        compare_all(1'b1);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");
        wait_synced(CLIENT_QUEUE, 1000, "end to end");
        check_status(all_channels());

        wait_cycles(2000);
        note("rx pacing settled, measuring over 20000 cycles");
        window_start = cycle;
        groups_start = good_groups_total;
        wait_cycles(20000);
        window_cycles = cycle - window_start;
        gbps = real'(good_groups_total - groups_start) * 528.0 / (real'(window_cycles) * core_period);
        note($sformatf("%0d good groups in %0d cycles", good_groups_total - groups_start, window_cycles));
        $display("FIGURE client_gbps %0.2f", gbps);
        $display("FIGURE measure_start_ns %0d", longint'(real'(window_start) * core_period));
        $display("FIGURE measure_end_ns %0d", longint'(real'(window_start + window_cycles) * core_period));

        check_status(all_channels());
        check_error_register();
        for (int c = 0; c < channels; c++) begin
            check_rx_counters(c, 0, 0);
            expect_counter(0, 2, c, 0, "units dropped");
            expect_counter_between(0, 0, c, 2, 0, "groups");
        end
        for (int c = 0; c < channels; c++)
            if (extra_errors[c] != 0 || skipped[c] != 0 || lf_after_sync[c] != 0 || error_groups_matched[c] != 0)
                fail($sformatf("channel %0d delivered error or local fault groups after lock", c));
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic run_staging();
        bench_reset();

        // Dense round-robin calendar with aligned client bursts
        note("phase 1: round-robin slot bursts, channels crossing rows together, client bursts of one group per channel");
        client_burst = 1'b1;
        burst_phase = longint'(rand_below(1 << 30)) * 4;
        set_client_rates();
        compare_all(1'b1);
        start_calendar(CALENDAR_DENSE);
        wait_cycles(FRAME_CYCLES - 330);
        for (int c = 0; c < channels; c++)
            client_enable[c] = 1;
        note("client bursts started");
        wait_synced(0, 3 * FRAME_CYCLES, "phase 1");
        wait_cycles(3 * FRAME_CYCLES);
        for (int offset = 0; offset < 8; offset++)
            note($sformatf("bursts starting %0d cycles after a slot round: %0d", offset, burst_offset_hits[offset]));
        for (int offset = 0; offset < 6; offset++)
            if (burst_offset_hits[offset] < 10)
                fail($sformatf("only %0d client bursts started %0d cycles after a slot round", burst_offset_hits[offset], offset));
        check_error_register();
        for (int c = 0; c < channels; c++)
            expect_counter(0, 2, c, 0, "units dropped");
        summary();

        // Long run with offset clocks
        note("phase 2: clients at +100 ppm, line at -20 ppm");
        stop_traffic();
        wait_cycles(20);
        bench_reset();
        for (int c = 0; c < TAGS; c++) begin
            client_ppm[c] = 100.0;
            line_ppm[c] = -20.0;
        end
        set_client_rates();
        set_line_rates();
        compare_all(1'b1);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "phase 2");
        wait_synced(CLIENT_QUEUE, 1000, "phase 2 end to end");
        wait_cycles(14000);
        check_error_register();
        check_status(all_channels());
        for (int c = 0; c < channels; c++) begin
            expect_counter(0, 2, c, 0, "units dropped");
            check_rx_counters(c, 0, 0);
        end
        summary();
    endtask

    // --------------------------------------------------------------
    logic [31:0]   case_counts [0:1];
    logic [31:0]   case_counters [0:15];
    logic [531:0]  case_groups [0:4095];
    logic [1031:0] case_units [0:2047];

    task automatic run_tx_cases();
        int file;
        int group_count;
        int unit_count;
        int channel;
        unit_t model_units [TAGS][$];
        longint frames_start [TAGS];
        bit waiting;

        bench_reset();
        file = $fopen("tests/cases/tx_units.count.hex", "r");
        if (file == 0) begin
            fail("tests/cases/tx_units.count.hex cannot be read");
            return;
        end
        $fclose(file);
        file = $fopen("tests/cases/tx_units.groups.hex", "r");
        if (file == 0) begin
            fail("tests/cases/tx_units.groups.hex cannot be read");
            return;
        end
        $fclose(file);
        file = $fopen("tests/cases/tx_units.stream.hex", "r");
        if (file == 0) begin
            fail("tests/cases/tx_units.stream.hex cannot be read");
            return;
        end
        $fclose(file);

        case_counts[0] = 0;
        case_counts[1] = 0;
        $readmemh("tests/cases/tx_units.count.hex", case_counts);
        group_count = int'(case_counts[0]);
        unit_count = int'(case_counts[1]);
        if (group_count < 2 || group_count > 4096 || unit_count < 1 || unit_count > 2048) begin
            fail($sformatf("tx_units.count.hex gives %0d groups and %0d units", group_count, unit_count));
            return;
        end
        file = $fopen("tests/cases/tx_units.counters.hex", "r");
        if (file == 0) begin
            fail("tests/cases/tx_units.counters.hex cannot be read");
            return;
        end
        $fclose(file);
        for (int i = 0; i < 16; i++)
            case_counters[i] = 32'hFFFF_FFFF;
        $readmemh("tests/cases/tx_units.counters.hex", case_counters, 0, 2 * channels - 1);
        $readmemh("tests/cases/tx_units.groups.hex", case_groups, 0, group_count - 1);
        $readmemh("tests/cases/tx_units.stream.hex", case_units, 0, unit_count - 1);
        note($sformatf("read %0d groups and %0d expected units", group_count, unit_count));

        for (int i = 0; i < unit_count; i++) begin
            channel = int'(case_units[i][1031:1028]);
            if (channel >= channels || case_units[i][1027]) begin
                fail($sformatf("expected unit %0d has channel field %0d", i, channel));
                return;
            end
            model_units[channel].push_back(case_units[i][1026:0]);
        end

        // Offer every group before the first slot request
        for (int i = 0; i < group_count; i++) begin
            channel = int'(case_groups[i][531:528]);
            if (channel >= channels) begin
                fail($sformatf("group %0d has channel field %0d", i, channel));
                return;
            end
            offer_channel.push_back(channel);
            offer_data.push_back(case_groups[i][527:0]);
        end
        compare_all(1'b0);
        while (offer_channel.size() > 0)
            wait_cycles(10);
        wait_cycles(40);
        note("all groups offered");

        // Scramble the bench's own units as on the line and compare them with the model's
        for (int c = 0; c < channels; c++) begin
            scrambler_t state;
            logic [1084:0] coded;
            state = '0;
            if (expected_units[c].size() != model_units[c].size())
                fail($sformatf("channel %0d: bench reference gives %0d units, the model file %0d",
                               c, expected_units[c].size(), model_units[c].size()));
            for (int i = 0; i < expected_units[c].size() && i < model_units[c].size(); i++) begin
                coded = scramble_unit(state, expected_units[c][i], 1'b0);
                state = coded[1084:1027];
                if (coded[1026:0] != model_units[c][i]) begin
                    fail($sformatf("channel %0d: bench reference and model file differ at unit %0d", c, i));
                    break;
                end
            end
            if (tx_groups[c] != longint'(case_counters[2 * c]) || tx_replaced[c] != longint'(case_counters[2 * c + 1]))
                fail($sformatf("channel %0d: bench counts %0d groups and %0d blocks replaced, tx_units.counters.hex %0d and %0d",
                               c, tx_groups[c], tx_replaced[c], case_counters[2 * c], case_counters[2 * c + 1]));
            file_units[c] = model_units[c];
            for (int i = 0; i < expected_unit_time[c].size(); i++)
                expected_unit_time[c][i] = 0;
            note($sformatf("channel %0d: %0d groups offered, %0d units expected", c, tx_groups[c], model_units[c].size()));
        end

        start_calendar(CALENDAR_OPU);
        note("line calendar started");
        for (int c = 0; c < channels; c++)
            frames_start[c] = tx_frames[c];
        waiting = 1'b1;
        for (int i = 0; i < 4 * FRAME_CYCLES && waiting; i += 100) begin
            wait_cycles(100);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (tx_frames[c] < frames_start[c] + 3)
                    waiting = 1'b1;
        end
        stop_compare();
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        note("three frames sent on every channel");

        for (int c = 0; c < channels; c++) begin
            if (expected_units[c].size() != 0 || file_units[c].size() != 0)
                fail($sformatf("channel %0d: %0d expected units never appeared on line_tx", c, file_units[c].size()));
            if (tx_error_units[c] == 0)
                fail($sformatf("channel %0d: no error units after the region ran empty", c));
            check_tx_counters_exact(c);
        end
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic corrupt_all(input int kind, input int unit_class, input int bit_index, input string what);
        bit waiting;
        for (int c = 0; c < channels; c++) begin
            corrupt_class[c] = unit_class;
            corrupt_bit[c] = bit_index;
            corrupt_run_left[c] = -bit_index;
            corrupt_kind[c] = kind;
        end
        waiting = 1'b1;
        for (int i = 0; i < 40000 && waiting; i += 20) begin
            wait_cycles(20);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (corrupt_kind[c] != CORRUPT_NONE)
                    waiting = 1'b1;
        end
        if (waiting)
            fail($sformatf("no unit for %s passed the loop", what));
        else
            note($sformatf("%s applied on every channel", what));
    endtask

    task automatic run_errors();
        string classes [3];
        classes = '{"data-only pair", "mixed pair", "control-only pair"};

        bench_reset();
        note("client block errors, invalid tags on the client bus, the slot requests and the line receive bus, Cm above 476 on line_rx");
        rx_cm_overrange = 1'b1;
        client_error_rate = 40;
        client_bad_tag_rate = 100;
        calendar_bad_tag_rate = 300;
        rx_bad_tag_rate = 300;
        compare_all(1'b0);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");
        check_status(all_channels());

        // Flip each header bit of each kind of unit in the loop
        for (int unit_class = 0; unit_class < 3; unit_class++)
            for (int bit_index = 0; bit_index < 3; bit_index++)
                corrupt_all(CORRUPT_HEADER, unit_class, bit_index,
                            $sformatf("header bit %0d flip on a %s", bit_index, classes[unit_class]));
        corrupt_all(CORRUPT_AS_CONTROL, 0, 0, "flag 1 and parity flipped on a data-only pair");
        corrupt_all(CORRUPT_AS_CONTROL, 0, 0, "flag 1 and parity flipped on a data-only pair");
        wait_cycles(1500);

        check_status(all_channels());
        for (int c = 0; c < channels; c++) begin
            if (parity_units[c] != expected_parity[c])
                fail($sformatf("channel %0d: %0d units replaced for parity on client_rx, %0d header bits flipped",
                               c, parity_units[c], expected_parity[c]));
            check_rx_counters(c, expected_parity[c], 0);
        end

        // Two failing units in a row keep the lock, three drop it
        corrupt_all(CORRUPT_RUN, 0, 2, "parity flips on two units in a row");
        wait_cycles(800);
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            expect_counter(1, 1, c, expected_parity[c], "parity failures");
        for (int c = 0; c < channels; c++)
            rx_tolerant[c] = 1'b1;
        corrupt_all(CORRUPT_RUN, 0, 3, "parity flips on three units in a row");
        wait_cycles(800);
        check_status(32'h0);
        for (int c = 0; c < channels; c++) begin
            expect_counter(1, 1, c, expected_parity[c], "parity failures");
            if (lf_after_sync[c] == 0)
                fail($sformatf("channel %0d delivered no local fault group after losing lock", c));
        end
        // Hunting resumes one bit late, so about 1026 failing units come before the true offset
        wait_lock(all_channels(), 2000 * 28, "after the lock loss");
        wait_synced(0, 2000, "after the lock loss");
        for (int c = 0; c < channels; c++)
            if (skipped[c] != 0 || extra_errors[c] != 0)
                fail($sformatf("channel %0d skipped or inserted units around the lock loss", c));

        // Every type byte at every block position, defined or not
        note("control blocks with all 256 type bytes at every block position, then mixed with data blocks");
        type_sweep_index = 0;
        for (int c = 0; c < channels; c++)
            client_content[c] = CONTENT_TYPES;
        for (int i = 0; i < 8000 && type_sweep_index < 512; i += 100)
            wait_cycles(100);
        for (int c = 0; c < channels; c++)
            client_content[c] = CONTENT_PACKETS;
        if (type_sweep_index < 512)
            fail($sformatf("only %0d of 512 type sweep groups were sent", type_sweep_index));
        wait_cycles(1500);
        check_status(all_channels());

        // Exact transmit counts once the clients stop
        client_error_rate = 0;
        for (int c = 0; c < TAGS; c++)
            client_enable[c] = 0;
        wait_cycles(100);
        stop_compare();
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++) begin
            if (tx_replaced[c] == 0)
                fail($sformatf("channel %0d: no block errors were injected", c));
            check_tx_counters_exact(c);
        end
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic poll_status_bit(input int channel, input int cycles, input string what);
        logic [31:0] data;
        bit reported;
        longint start;
        reported = 1'b0;
        start = cycle;
        while (cycle < start + cycles) begin
            read_ok(12'h008, data);
            if (!data[channel] && !reported) begin
                fail($sformatf("channel %0d lost lock during %s", channel, what));
                reported = 1'b1;
            end
            wait_cycles(300);
        end
    endtask

    task automatic restart_far_end();
        for (int c = 0; c < TAGS; c++) begin
            far_stream[c] = '0;
            far_stream_bits[c] = 0;
            far_prefix_done[c] = 1'b0;
            far_slot[c] = 0;
            far_cm_acc[c] = 0.0;
            far_line_state[c] = '0;
            far_units[c] = 0;
            undefined_mode[c] = UNDEFINED_OFF;
            undefined_run[c] = 0;
        end
    endtask

    task automatic run_hunt();
        logic [31:0] data;
        int limit;
        bit locked;
        bit covered;
        int edge_hits;
        longint errors_before [TAGS];

        bench_reset();
        rx_source = RX_FAR;
        for (int c = 0; c < channels; c++)
            client_content[CLIENT_QUEUE + c] = CONTENT_RANDOM;
        far_ppm[0] = 500.0;
        far_ppm[1] = -500.0;
        far_ppm[2] = 250.0;
        far_ppm[3] = -250.0;
        far_ppm[4] = 0.0;
        compare_all(1'b0);
        restart_far_end();
        start_calendar(CALENDAR_OPU);
        note("far end started at +500, -500, +250, -250 and 0 ppm");
        wait_synced(0, 2 * FRAME_CYCLES, "start-up");
        for (int c = 0; c < channels; c++)
            if (first_signal_words[c] < 2 * (rows / 2))
                fail($sformatf("channel %0d delivered data after %0d words, before its region was half full",
                               c, first_signal_words[c]));
        check_status(all_channels());

        wait_cycles(4000);
        note("steady state at +-500 ppm");
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, 0);

        // Control list starting at position 3
        for (int c = 0; c < channels; c++)
            far_dddt_request[c] = 4;
        wait_cycles(1500);
        note("groups D D D T I I I I sent on every channel");

        // Far-end rate step
        far_ppm[0] = -500.0;
        far_ppm[1] = 500.0;
        note("far-end Cm step: channel 0 to -500 ppm, channel 1 to +500 ppm");
        poll_status_bit(0, 4000, "the Cm step");
        poll_status_bit(1, 400, "the Cm step");
        for (int c = 0; c < channels; c++) begin
            check_rx_counters(c, 0, 0);
            note($sformatf("channel %0d rate_word %0d", c, rate_last[c]));
        end

        // Forced slips on every channel: a short frame, then fast frames
        for (int c = 0; c < channels; c++) begin
            rx_tolerant[c] = 1'b1;
            far_forced_cm[c] = 400;
        end
        note("every channel: far end sends frames with Cm 400");
        wait_cycles(FRAME_CYCLES + 200);
        for (int c = 0; c < channels; c++) begin
            far_forced_cm[c] = 476;
            line_ppm[c] = 150000.0;
            set_channel_line_rate(c);
        end
        note("every channel: far end sends frames 15% fast with Cm 476");

        // The fill passes R/2 + 4 rows well within 2500 cycles, so F stays at its upper clamp from then on
        wait_cycles(2500);
        fit_start(3);
        wait_cycles(FRAME_CYCLES + FRAME_CYCLES / 2 - 2500);
        for (int c = 0; c < channels; c++) begin
            far_forced_cm[c] = -1;
            line_ppm[c] = 0.0;
            set_channel_line_rate(c);
        end
        wait_cycles(1500);
        for (int c = 0; c < channels; c++) begin
            note($sformatf("channel %0d: %0d inserted and %0d skipped units seen", c, extra_errors[c] / 2, skipped[c] / 2));
            if (extra_errors[c] == 0 || skipped[c] == 0)
                fail($sformatf("channel %0d: the forced rate changes did not give both an insert and a skip", c));
        end
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, (extra_errors[c] + skipped[c]) / 2);
        check_release_rate(RATE_NOMINAL + RATE_RANGE, 500.0, "above the high water mark");

        check_error_register();

        // Idle-only traffic at random stream offsets, from reset
        stop_compare();
        calendar_mode = CALENDAR_OFF;
        wait_cycles(20);
        pulse_reset(1'b1, 1'b0, 100.0);
        wait_core_ready(100);
        compare_all(1'b0);
        limit = 0;
        for (int c = 0; c < channels; c++) begin
            client_content[CLIENT_QUEUE + c] = CONTENT_IDLE;
            far_prefix[c] = rand_below(UNIT_BITS);
            far_ppm[c] = 0.0;
            far_forced_cm[c] = -1;
            rx_tolerant[c] = 1'b0;
            if (far_prefix[c] > limit)
                limit = far_prefix[c];
        end
        note($sformatf("idle-only traffic with %0d, %0d, %0d, %0d and %0d bits before the first unit",
                       far_prefix[0], far_prefix[1], far_prefix[2], far_prefix[3], far_prefix[4]));
        rx_idle_only = 1'b1;
        restart_far_end();
        start_calendar(CALENDAR_OPU);
        locked = 1'b0;
        for (int i = 0; i < (limit + 100) * 40 + FRAME_CYCLES && !locked; i += 1000) begin
            wait_cycles(1000);
            read_ok(12'h008, data);
            locked = (data == all_channels());
        end
        if (!locked) begin
            fail($sformatf("idle-only hunt: STATUS reads 0x%08h", data));
            return;
        end
        note("every channel locked on idle-only traffic");
        wait_cycles(1500);

        // Data after the hunt must line up with the far end
        rx_idle_only = 1'b0;
        for (int c = 0; c < channels; c++)
            client_content[CLIENT_QUEUE + c] = CONTENT_RANDOM;
        wait_synced(0, 2000, "after the idle-only hunt");
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, 0);

        // Body 2 with first type code 0 at every row bit of the header, in lock
        note("units whose body 2 is a control body with first type code 0, at most two in a row, until each channel has one at every row bit");
        for (int c = 0; c < channels; c++) begin
            for (int b = 0; b < ROW_BITS; b++)
                undefined_seen[c][b] = 1'b0;
            undefined_rows[c] = 0;
            undefined_sent[c] = 0;
            undefined_run[c] = 0;
            errors_before[c] = error_groups_matched[c];
            undefined_mode[c] = UNDEFINED_SWEEP;
        end
        covered = 1'b0;
        for (int i = 0; i < 40000 && !covered; i += 1000) begin
            wait_cycles(1000);
            read_ok(12'h008, data);
            if (data != all_channels())
                fail($sformatf("STATUS reads 0x%08h while units with an undefined code in body 2 arrive", data));
            covered = 1'b1;
            for (int c = 0; c < channels; c++)
                if (undefined_rows[c] < ROW_BITS)
                    covered = 1'b0;
        end
        for (int c = 0; c < channels; c++)
            undefined_mode[c] = UNDEFINED_OFF;
        wait_cycles(1500);
        for (int c = 0; c < channels; c++) begin
            edge_hits = 0;
            for (int b = 500; b < ROW_BITS; b++)
                edge_hits += undefined_seen[c][b];
            note($sformatf("channel %0d: %0d units with an undefined code in body 2 over %0d row bits (%0d of row bits 500 to 511), %0d error groups",
                           c, undefined_sent[c], undefined_rows[c], edge_hits, error_groups_matched[c] - errors_before[c]));
            if (undefined_rows[c] < ROW_BITS)
                fail($sformatf("channel %0d: units with an undefined code in body 2 hit only %0d of %0d row bits",
                               c, undefined_rows[c], ROW_BITS));
            if (error_groups_matched[c] - errors_before[c] != undefined_sent[c])
                fail($sformatf("channel %0d: %0d error groups for %0d units with an undefined code in body 2",
                               c, error_groups_matched[c] - errors_before[c], undefined_sent[c]));
        end
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, 0);

        // Three such units in a row drop the lock
        for (int c = 0; c < channels; c++) begin
            rx_tolerant[c] = 1'b1;
            undefined_left[c] = 3;
            undefined_mode[c] = UNDEFINED_RUN;
        end
        wait_cycles(2000);
        note("three units in a row with an undefined code in body 2 sent on every channel");
        check_status(32'h0);
        for (int c = 0; c < channels; c++) begin
            if (undefined_left[c] != 0)
                fail($sformatf("channel %0d: the far end sent no run of three units with an undefined code in body 2", c));
            if (lf_after_sync[c] == 0)
                fail($sformatf("channel %0d delivered no local fault group after losing lock", c));
            expect_counter(1, 1, c, 0, "parity failures");
        end
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic run_rate();
        real target;
        int tolerance;

        bench_reset();
        rx_source = RX_FAR;
        for (int c = 0; c < channels; c++)
            client_content[CLIENT_QUEUE + c] = CONTENT_RANDOM;
        far_ppm[0] = 500.0;
        far_ppm[1] = -500.0;
        far_ppm[2] = 250.0;
        far_ppm[3] = -250.0;
        far_ppm[4] = 0.0;
        compare_all(1'b0);
        restart_far_end();
        start_calendar(CALENDAR_OPU);
        note("far end at +500, -500, +250, -250 and 0 ppm for 200 us");
        wait_synced(0, 2 * FRAME_CYCLES, "start-up");

        // Follow the recovered rates
        for (int step = 0; step < 8; step++) begin
            wait_cycles(25000);
            check_status(all_channels());
            note($sformatf("rate_word offsets from nominal: %0d, %0d, %0d, %0d, %0d",
                           rate_last[0] - RATE_NOMINAL, rate_last[1] - RATE_NOMINAL, rate_last[2] - RATE_NOMINAL,
                           rate_last[3] - RATE_NOMINAL, rate_last[4] - RATE_NOMINAL));
        end

        // The loop settles within 2% in about 0.3 ms, so allow 150 units after 200 us
        tolerance = 150;
        for (int c = 0; c < channels; c++) begin
            target = real'(RATE_NOMINAL) * (1.0 + far_ppm[c] * 1.0e-6);
            if (real'(rate_last[c]) > target + tolerance || real'(rate_last[c]) < target - tolerance)
                fail($sformatf("rate_word of channel %0d is %0d after 200 us, the far end runs at %0d",
                               c, rate_last[c], int'(target)));
            check_rx_counters(c, 0, 0);
        end
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic check_after_core_reset(input logic [31:0] scratch);
        read_expect(12'h00C, scratch, "SCRATCH");
        read_expect(12'h008, 32'h0, "STATUS");
        read_expect(12'h010, 32'h0, "ERROR");
        for (int c = 0; c < channels; c++)
            read_expect(12'(12'h020 + 4 * c), 32'h0, $sformatf("TX_CM %0d", c));
    endtask

    task automatic expect_all_counters_zero();
        for (int bank = 0; bank < 2; bank++)
            for (int slot = 0; slot < 4; slot++)
                for (int c = 0; c < channels; c++)
                    expect_counter(bank, slot, c, 0, $sformatf("slot %0d", slot));
    endtask

    // A reset pulse followed at once by an access in the first APB cycle after the release
    task automatic reset_then_access(input bit core, input bit apb, output logic [31:0] data, output bit error,
                                     output int waits);
        bit aborted;
        pulse_reset(core, apb, 60.0);
        apb_access(1'b0, 12'h000, 32'h0, data, error, waits, aborted);
    endtask

    // Wait for an edge whose next edge but one loads the answer to a request, optionally a frame start
    task automatic wait_answer_edge(input bit want_sof, input int limit);
        int index;
        bit found;
        found = 1'b0;
        for (int i = 0; i < limit && !found; i++) begin
            @(negedge core_clk);
            index = int'(cycle - 6) & 15;
            found = ring_valid[index] && (!want_sof || ring_sof[index]);
        end
    endtask

    // A 60 ns core reset that falls just after an edge, checked at every edge that samples it low
    task automatic reset_after_edge(input int pulse, output bit answer_due, output bit sof_due, output bit group_due);
        int index;
        int answer_channel;
        int group_channel;
        int bad_edges;
        longint fall_edge;
        scrambler_t rx_state [TAGS];
        group_t data_before;
        logic [2:0] channel_before;
        logic [585:0] coded;

        // Read the answer due at the first edge after the fall from the request ring
        index = int'(cycle - 6) & 15;
        answer_due = ring_valid[index];
        sof_due = ring_valid[index] && ring_sof[index];
        answer_channel = ring_channel[index];
        @(posedge core_clk);
        #(core_period / 10.0);
        fall_edge = cycle + 1;

        // Keep the receive scrambler states, with the group of the edge just gone, which the monitor will not see
        for (int c = 0; c < TAGS; c++)
            rx_state[c] = rx_descrambler[c];
        if (client_rx_valid && int'(client_rx_channel) < channels) begin
            coded = scramble_group(rx_state[client_rx_channel], client_rx_data, 1'b1);
            rx_state[client_rx_channel] = coded[585:528];
        end
        data_before = client_rx_data;
        channel_before = client_rx_channel;

        group_due = 1'b0;
        group_channel = -1;
        bad_edges = 0;
        fork
            pulse_reset(1'b1, 1'b0, 60.0);
            begin
                @(negedge core_clk);
                forever begin
                    @(negedge core_clk);
                    if (core_rst_n)
                        break;

                    // A group loaded at the first edge changes client_rx_channel or client_rx_data and descrambles
                    // to valid blocks. The data alone can repeat, because every channel's scrambler restarts from
                    // zero at a reset and the groups of the first frames are all local fault.
                    if (cycle == fall_edge && {client_rx_channel, client_rx_data} != {channel_before, data_before}
                        && int'(client_rx_channel) < channels) begin
                        group_channel = int'(client_rx_channel);
                        coded = scramble_group(rx_state[group_channel], client_rx_data, 1'b1);
                        group_due = invalid_blocks(coded[527:0]) == 0;
                    end

                    if (line_tx_valid || client_rx_valid || client_tx_ready || line_tx_ready || line_tx_sof
                        || line_tx_cm != 0) begin
                        bad_edges++;
                        fail($sformatf("core reset %0d, edge %0d after the fall: line_tx_valid %0d sof %0d cm %0d, client_rx_valid %0d, client_tx_ready %0d, line_tx_ready %0d",
                                       pulse, cycle - fall_edge + 1, line_tx_valid, line_tx_sof, line_tx_cm,
                                       client_rx_valid, client_tx_ready, line_tx_ready));
                    end
                end
            end
        join

        note($sformatf("core reset %0d fell after edge %0d: %s, %s, %0d edges in reset with an output set",
                       pulse, fall_edge - 1,
                       answer_due ? $sformatf("slot answer of channel %0d due (sof %0d)", answer_channel, sof_due)
                                  : "no slot answer due",
                       group_due ? $sformatf("group of channel %0d loaded", group_channel) : "no group loaded",
                       bad_edges));
    endtask

    task automatic run_resets();
        logic [31:0] data;
        bit error;
        int waits;
        bit aborted;
        longint count_before;
        longint count_after;
        longint length;
        logic [31:0] value;
        bit answer_due;
        bit sof_due;
        bit group_due;
        int answer_resets;
        int sof_resets;
        int group_resets;

        bench_reset();
        compare_all(1'b1);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");

        // Block errors so that a counter holds a value before the reset
        client_error_rate = 100;
        wait_cycles(600);
        client_error_rate = 0;
        wait_cycles(100);
        for (int c = 0; c < channels; c++)
            expect_counter(0, 1, c, tx_replaced[c], "blocks replaced");
        write_ok(12'h00C, 32'hCAFE_0001);

        check_error_register();

        // Core reset alone in mid-traffic, with the clients still sending, so regions overflow in frame 1
        wait_cycles(rand_below(500));
        note("core reset alone for 60 ns in mid-traffic");
        tx_allow_drops = 1'b1;
        for (int c = 0; c < channels; c++)
            compare_enable[CLIENT_QUEUE + c] = 1'b0;
        reset_then_access(1'b1, 1'b0, data, error, waits);
        if (!error || data != 0 || waits != 0)
            fail($sformatf("access in the first APB cycle after the core reset: pslverr %0d data 0x%08h after %0d wait states",
                           error, data, waits));
        wait_core_ready(100);
        check_after_core_reset(32'h0);
        for (int c = 0; c < channels; c++) begin
            expect_counter(0, 1, c, tx_replaced[c], "blocks replaced");
            expect_counter(1, 0, c, 0, "units delivered");
            expect_counter_between(0, 0, c, 2, 0, "groups");
        end
        wait_synced(0, 3 * FRAME_CYCLES, "after the core reset");
        for (int c = 0; c < channels; c++) begin
            if (tx_drops[c] == 0)
                fail($sformatf("channel %0d dropped no units while its region was full in frame 1", c));
            expect_counter(0, 2, c, tx_drops[c], "units dropped");
        end
        note($sformatf("units dropped in frame 1 after the reset: %0d, %0d, %0d, %0d, %0d",
                       tx_drops[0], tx_drops[1], tx_drops[2], tx_drops[3], tx_drops[4]));

        // APB reset alone in mid-traffic
        write_ok(12'h00C, 32'hCAFE_0002);
        read_counter(0, 0, 0, count_before);
        wait_cycles(rand_below(500));
        note("APB reset alone for 60 ns in mid-traffic");
        apb_check_time = 1'b0;
        reset_then_access(1'b0, 1'b1, data, error, waits);
        apb_check_time = 1'b1;
        if (error || data != ID_VALUE)
            fail($sformatf("access in the first APB cycle after the APB reset: pslverr %0d data 0x%08h, expected to be served",
                           error, data));
        note($sformatf("first access after the APB reset: pslverr %0d after %0d wait states", error, waits));
        read_expect(12'h00C, 32'hCAFE_0002, "SCRATCH after an APB reset");
        check_status(all_channels());
        read_counter(0, 0, 0, count_after);
        if (count_after < count_before)
            fail($sformatf("groups counter of channel 0 went back from %0d to %0d across the APB reset",
                           count_before, count_after));
        expect_counter_between(0, 0, 0, 2, 0, "groups");
        wait_cycles(2000);
        for (int c = 0; c < channels; c++)
            if (!synced[c])
                fail($sformatf("channel %0d stopped delivering across the APB reset", c));

        // Both resets together from a random state, with the traffic stopped at the reset
        check_error_register();
        write_ok(12'h00C, 32'hCAFE_0003);
        wait_cycles(rand_below(2000));
        note("both resets together for 60 ns, traffic stopped");
        stop_traffic();
        // The access waits while the slave is in reset, and the sweep may be over by the time it is served
        apb_check_time = 1'b0;
        reset_then_access(1'b1, 1'b1, data, error, waits);
        apb_check_time = 1'b1;
        if (!((error && data == 0) || (!error && data == ID_VALUE)))
            fail($sformatf("access in the first APB cycle after both resets: pslverr %0d data 0x%08h", error, data));
        note($sformatf("first access after both resets: pslverr %0d after %0d wait states", error, waits));
        wait_core_ready(100);
        check_after_core_reset(32'h0);
        expect_all_counters_zero();

        // Core reset alone at minimum length from a random state
        write_ok(12'h00C, 32'hCAFE_0004);
        wait_cycles(rand_below(300));
        note("core reset alone for 60 ns with idle ports");
        reset_then_access(1'b1, 1'b0, data, error, waits);
        if (!error || data != 0 || waits != 0)
            fail($sformatf("access in the first APB cycle after the core reset: pslverr %0d data 0x%08h after %0d wait states",
                           error, data, waits));
        wait_core_ready(100);
        check_after_core_reset(32'h0);

        // Core reset in each core cycle of an APB read
        write_ok(12'h00C, 32'h1234_5678);
        read_expect(12'h00C, 32'h1234_5678, "SCRATCH");
        length = apb_last_end - apb_last_start;
        note($sformatf("an APB read takes %0d core cycles; core reset at each of them", length));
        for (int k = 0; k <= length + 4; k++) begin
            value = 32'h5000_0000 + k;
            write_ok(12'h00C, value);
            fork
                apb_access(1'b0, 12'h00C, 32'h0, data, error, waits, aborted);
                begin
                    @(negedge apb_clk);
                    wait_cycles(k);
                    pulse_reset(1'b1, 1'b0, 60.0);
                end
            join
            if (!((error && data == 0) || (!error && data == value)))
                fail($sformatf("read with a core reset %0d cycles into it: pslverr %0d data 0x%08h", k, error, data));
            wait_core_ready(100);
            read_expect(12'h00C, 32'h0, "SCRATCH after the core reset");
        end

        // APB reset in each APB cycle of a read
        for (int k = 0; k <= length / 10 + 2; k++) begin
            value = 32'h6000_0000 + k;
            write_ok(12'h00C, value);
            fork
                apb_access(1'b0, 12'h00C, 32'h0, data, error, waits, aborted);
                begin
                    @(negedge apb_clk);
                    repeat (k) @(negedge apb_clk);
                    #1;
                    pulse_reset(1'b0, 1'b1, 60.0);
                end
            join
            if (!aborted && !((error && data == 0) || (!error && data == value)))
                fail($sformatf("read with an APB reset %0d cycles into it: pslverr %0d data 0x%08h", k, error, data));
            apb_read(12'h00C, data, error);
            if (error) begin
                wait_core_ready(20);
                apb_read(12'h00C, data, error);
            end
            if (error || data != value)
                fail($sformatf("SCRATCH after an APB reset %0d cycles into a read: pslverr %0d data 0x%08h", k, error, data));
        end
        note("resets during APB transfers done");

        // Traffic after all resets
        pulse_reset(1'b1, 1'b0, 60.0);
        wait_core_ready(100);
        tx_allow_drops = 1'b0;
        compare_all(1'b1);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "after the reset series");
        wait_synced(CLIENT_QUEUE, 1000, "after the reset series, end to end");
        check_error_register();

        // Core resets in traffic that fall just after an edge whose next edge loads a slot answer
        note($sformatf("%0d core resets in traffic, each falling one edge before a slot answer", ANSWER_RESETS));
        tx_allow_drops = 1'b1;
        for (int c = 0; c < channels; c++)
            compare_enable[CLIENT_QUEUE + c] = 1'b0;
        answer_resets = 0;
        sof_resets = 0;
        group_resets = 0;
        for (int pulse = 0; pulse < ANSWER_RESETS; pulse++) begin
            // Alternate resets in synchronized traffic with resets in the frames just after a reset
            if (pulse % 2 == 0) begin
                if (pulse > 0)
                    wait_synced(0, 4 * FRAME_CYCLES, $sformatf("before core reset %0d", pulse));
                wait_cycles(rand_below(500));
            end else
                wait_cycles(200 + rand_below(FRAME_CYCLES));
            wait_answer_edge(pulse % 3 == 2, (pulse % 3 == 2) ? 2 * FRAME_CYCLES : 64);
            reset_after_edge(pulse, answer_due, sof_due, group_due);
            answer_resets += answer_due;
            sof_resets += sof_due;
            group_resets += group_due;
            wait_core_ready(100);
            check_after_core_reset(32'h0);
        end
        note($sformatf("of %0d core resets, %0d had a slot answer due at the first edge after the fall (%0d with sof), %0d a group",
                       ANSWER_RESETS, answer_resets, sof_resets, group_resets));
        if (answer_resets == 0)
            fail("no core reset fell with a slot answer due at the first edge after the fall");
        if (sof_resets == 0)
            fail("no core reset fell with a frame start answer due at the first edge after the fall");
        if (group_resets == 0)
            fail("no core reset fell with a receive group due at the first edge after the fall");
        wait_synced(0, 4 * FRAME_CYCLES, "after the resets at answer edges");
        for (int c = 0; c < channels; c++)
            expect_counter(0, 2, c, tx_drops[c], "units dropped");
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic run_apb();
        logic [31:0] data;
        logic [31:0] value_before;
        bit error;
        longint previous [TAGS];
        longint count;
        longint low;
        int channel;
        logic [11:0] unlisted [10];
        logic [11:0] read_only [12];

        bench_reset();
        note("registers after reset");
        read_expect(12'h000, ID_VALUE, "ID");
        read_expect(12'h003, ID_VALUE, "ID with address bits 1 and 0 set");
        read_expect(12'h004, 32'd5, "CONFIG");
        read_expect(12'h008, 32'h0, "STATUS");
        read_expect(12'h00C, 32'h0, "SCRATCH");
        read_expect(12'h010, 32'h0, "ERROR");
        for (int c = 0; c < channels; c++) begin
            read_expect(12'(12'h020 + 4 * c), 32'h0, $sformatf("TX_CM %0d", c));
            read_expect(12'(12'h040 + 4 * c), 32'(RATE_NOMINAL), $sformatf("RX_RATE %0d", c));
        end
        for (int c = channels; c < TAGS; c++) begin
            apb_read(12'(12'h020 + 4 * c), data, error);
            if (data != 0)
                fail($sformatf("TX_CM of absent channel %0d reads 0x%08h", c, data));
            apb_read(12'(12'h040 + 4 * c), data, error);
            if (data != 0)
                fail($sformatf("RX_RATE of absent channel %0d reads 0x%08h", c, data));
        end
        for (int bank = 0; bank < 2; bank++)
            for (int slot = 0; slot < 4; slot++)
                for (int c = 0; c < TAGS; c++)
                    expect_counter(bank, slot, c, 0, $sformatf("slot %0d", slot));

        note("SCRATCH patterns, unlisted addresses and writes to read-only registers");
        unlisted = '{12'h014, 12'h018, 12'h01C, 12'h060, 12'h080, 12'h0FC, 12'h300, 12'h400, 12'h800, 12'hFFC};
        read_only = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h020, 12'h030, 12'h040, 12'h050,
                      12'h100, 12'h104, 12'h200, 12'h2FC};
        write_ok(12'h00C, 32'hA5A5_5A5A);
        read_expect(12'h00C, 32'hA5A5_5A5A, "SCRATCH");
        write_ok(12'h00E, 32'hFFFF_FFFF);
        read_expect(12'h00D, 32'hFFFF_FFFF, "SCRATCH through address bits 1 and 0");
        write_ok(12'h00C, 32'h8000_0001);
        for (int i = 0; i < 10; i++) begin
            access_expect_error(1'b0, unlisted[i], "unlisted address");
            access_expect_error(1'b1, unlisted[i], "unlisted address");
        end
        for (int i = 0; i < 12; i++)
            access_expect_error(1'b1, read_only[i], "read-only register");
        read_expect(12'h00C, 32'h8000_0001, "SCRATCH after error accesses");
        read_expect(12'h000, ID_VALUE, "ID after a write");
        read_expect(12'h004, 32'd5, "CONFIG after a write");
        read_expect(12'h010, 32'h0, "ERROR after a write");
        expect_counter(0, 0, 0, 0, "groups after a write");

        // Traffic with block errors and header flips
        client_error_rate = 20;
        compare_all(1'b0);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");
        check_status(all_channels());
        corrupt_all(CORRUPT_HEADER, 1, 2, "parity bit flip");

        // Counter reads in a tight loop while events arrive
        note("counter reads in a tight loop during traffic");
        for (int c = 0; c < TAGS; c++)
            previous[c] = 0;
        for (int i = 0; i < 40; i++) begin
            channel = i % channels;
            low = tx_groups[channel] - 2;
            read_counter(0, 0, channel, count);
            if (count < low || count > tx_groups[channel])
                fail($sformatf("groups counter of channel %0d reads %0d during traffic, bench counts %0d to %0d",
                               channel, count, low, tx_groups[channel]));
            if (count < previous[channel])
                fail($sformatf("groups counter of channel %0d went back from %0d to %0d", channel, previous[channel], count));
            previous[channel] = count;
            if (i % 4 == 3) begin
                low = units_delivered[channel];
                read_counter(1, 0, channel, count);
                if (count < low || count > units_delivered[channel] + 2)
                    fail($sformatf("units delivered counter of channel %0d reads %0d during traffic, bench counts %0d to %0d",
                                   channel, count, low, units_delivered[channel] + 2));
                low = tx_cm_sum[channel];
                read_counter(0, 3, channel, count);
                wait_cycles(10);
                if (count < low || count > tx_cm_sum[channel])
                    fail($sformatf("Cm sum counter of channel %0d reads %0d, bench sums %0d to %0d",
                                   channel, count, low, tx_cm_sum[channel]));
            end
        end

        // Status registers during traffic
        check_status(all_channels());
        for (int c = 0; c < channels; c++) begin
            value_before = 32'(tx_cm_in_use[c]);
            read_ok(12'(12'h020 + 4 * c), data);
            wait_cycles(10);
            if (data != value_before && data != 32'(tx_cm_in_use[c]))
                fail($sformatf("TX_CM %0d reads %0d, the channel uses Cm %0d", c, data, tx_cm_in_use[c]));
            value_before = 32'(rate_last[c]);
            read_ok(12'(12'h040 + 4 * c), data);
            wait_cycles(16 * channels + 2);
            if (data != value_before && data != 32'(rate_last[c]))
                fail($sformatf("RX_RATE %0d reads %0d, rate_word shows %0d then %0d", c, data, value_before, rate_last[c]));
        end
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, expected_parity[c], 0);
        for (int bank = 0; bank < 2; bank++)
            for (int slot = 0; slot < 4; slot++)
                for (int c = channels; c < TAGS; c++)
                    expect_counter(bank, slot, c, 0, $sformatf("slot %0d of an absent channel", slot));

        // Final transmit counts
        note("final counts with the clients and then the calendar stopped");
        client_error_rate = 0;
        for (int c = 0; c < TAGS; c++)
            client_enable[c] = 0;
        wait_cycles(100);
        stop_compare();
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++)
            check_tx_counters_exact(c);
        check_error_register();
        summary();

        // With a frame start in every slot each channel's Cm sum passes 2^19, the range of a pre-counter,
        // within 6000 cycles, so the sums stay exact only if every address is flushed in every round
        // (Yarra-TCM specification, Counters and registers).
        note("a frame start in every slot, channels in turn, then the Cm sums");
        bench_reset();
        start_calendar(CALENDAR_SOF);
        wait_cycles(1200 * channels);
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++) begin
            if (tx_cm_sum[c] < 64'd524288)
                fail($sformatf("Cm sum of channel %0d reached only %0d", c, tx_cm_sum[c]));
            expect_counter(0, 3, c, tx_cm_sum[c], "Cm sum");
        end
        check_error_register();
    endtask

    // --------------------------------------------------------------
    task automatic run_underrun();
        longint sof_seen;
        longint error_units_before;
        longint real_units_before;
        bit found;
        int channel;

        channel = 1;
        bench_reset();
        compare_all(1'b0);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");
        wait_cycles(2000);

        // Stop the client just after a frame start that announced 476
        found = 1'b0;
        for (int i = 0; i < 10 * FRAME_CYCLES && !found; i++) begin
            sof_seen = tx_last_sof[channel];
            wait_cycles(1);
            if (tx_last_sof[channel] != sof_seen && tx_cm_announced[channel] == 476)
                found = 1'b1;
        end
        if (!found) begin
            fail("channel 1 never announced Cm 476");
            return;
        end
        client_enable[channel] = 0;
        error_units_before = tx_error_units[channel];
        note("client 1 stopped just after a frame start with its region half full");
        poll_status_bit(channel, 4800, "the underrun");
        if (tx_error_units[channel] - error_units_before < 5)
            fail($sformatf("channel 1 sent only %0d error units while its client was stopped",
                           tx_error_units[channel] - error_units_before));
        note($sformatf("channel 1 sent %0d error units", tx_error_units[channel] - error_units_before));

        client_enable[channel] = 1;
        real_units_before = tx_real_units[channel];
        note("client 1 resumed");
        poll_status_bit(channel, 4000, "the return of data");
        if (tx_real_units[channel] - real_units_before < 20)
            fail($sformatf("channel 1 sent only %0d data units after its client resumed",
                           tx_real_units[channel] - real_units_before));
        if (error_groups_matched[channel] == 0)
            fail("channel 1 delivered no error groups on client_rx");
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, 0);
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic run_pacer_hold();
        logic [31:0] data;
        longint stop_cycle;
        longint hold_cycle;
        longint reports;
        int reference;
        int channel;
        longint skipped_after;
        longint errors_after;
        bit locked;
        int rate_before;

        channel = 2;
        bench_reset();
        compare_all(1'b0);
        start_loop_traffic(CALENDAR_OPU);
        wait_synced(0, 3 * FRAME_CYCLES, "start-up");
        wait_cycles(2000);

        // Stop the frames of one channel at a frame boundary
        tx_allow_drops = 1'b1;
        rx_tolerant[channel] = 1'b1;
        calendar_stop_request[channel] = 1'b1;
        while (!calendar_stopped[channel])
            wait_cycles(1);
        stop_cycle = cycle;
        rate_before = rate_last[channel];
        note($sformatf("frames of channel 2 stopped, rate_word %0d", rate_before));

        // The region drains below R/2 - 3 rows within a few hundred cycles, which puts F at its lower clamp
        wait_cycles(600);
        fit_start(channel);

        // Rate holds once no frame start has arrived for 8192 cycles
        hold_cycle = rx_last_sof[channel] + 8192 + 16 * channels + 40;
        while (cycle < hold_cycle)
            wait_cycles(16);
        reports = rate_reports[channel];
        while (rate_reports[channel] == reports)
            wait_cycles(1);
        reference = rate_last[channel];
        note($sformatf("hold reached, rate_word %0d", reference));

        // The integrator must not follow the drained region down, so the held rate is the last good one
        if (reference > rate_before + 16 || reference < rate_before - 16)
            fail($sformatf("rate_word of channel 2 holds %0d without frames, %0d before they stopped",
                           reference, rate_before));
        while (cycle < stop_cycle + 14000) begin
            reports = rate_reports[channel];
            while (rate_reports[channel] == reports)
                wait_cycles(1);
            if (rate_last[channel] > reference + 3 || rate_last[channel] < reference - 3) begin
                fail($sformatf("rate_word of channel 2 moved from %0d to %0d without frames", reference, rate_last[channel]));
                break;
            end
        end

        check_release_rate(RATE_NOMINAL - RATE_RANGE, 500.0, "line data stopped");

        // Frames return
        calendar_credit[channel] = 0;
        calendar_stopped[channel] = 1'b0;
        note("frames of channel 2 resumed");
        locked = 1'b0;
        for (int i = 0; i < 3 * FRAME_CYCLES && !locked; i += 200) begin
            wait_cycles(200);
            read_ok(12'h008, data);
            locked = data[channel] && synced[channel];
        end
        if (!locked) begin
            fail("channel 2 did not lock again after its frames returned");
            return;
        end
        wait_cycles(1000);
        skipped_after = skipped[channel];
        errors_after = extra_errors[channel];
        note($sformatf("channel 2 locked, %0d slips seen so far", (skipped_after + errors_after) / 2));
        wait_cycles(5000);
        if (skipped[channel] != skipped_after || extra_errors[channel] != errors_after || !synced[channel])
            fail("channel 2 lost or replaced units after it locked again");
        if (tx_drops[channel] == 0)
            fail("channel 2 dropped no units while its frames were stopped");
        expect_counter(0, 2, channel, tx_drops[channel], "units dropped");
        check_rx_counters(channel, 0, (skipped[channel] + extra_errors[channel]) / 2);
        check_status(all_channels());
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    task automatic wait_quotas(input string what);
        bit waiting;
        waiting = 1'b1;
        for (int i = 0; i < 4000 && waiting; i += 20) begin
            wait_cycles(20);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (client_quota[c] > 0)
                    waiting = 1'b1;
        end
        if (waiting)
            fail($sformatf("%s: the clients did not send their groups within 4000 cycles", what));
        wait_cycles(40);
    endtask

    task automatic wait_budgets(input int limit, input string what);
        bit waiting;
        waiting = 1'b1;
        for (int i = 0; i < limit && waiting; i += 20) begin
            wait_cycles(20);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (calendar_budget[c] > 0)
                    waiting = 1'b1;
        end
        if (waiting)
            fail($sformatf("%s: the slot requests were not all issued within %0d cycles", what, limit));
        wait_cycles(20);
    endtask

    task automatic check_drop_counters(input string what);
        for (int c = 0; c < channels; c++) begin
            note($sformatf("%s: channel %0d, %0d groups, %0d units kept, %0d units dropped, about %0d rows in the region",
                           what, c, tx_groups[c], expected_units[c].size(), tx_drops[c], tx_fill_estimate(c)));
            expect_counter(0, 0, c, tx_groups[c], "groups");
            expect_counter(0, 1, c, tx_replaced[c], "blocks replaced");
            expect_counter(0, 2, c, tx_drops[c], "units dropped");
        end
        check_error_register();
    endtask

    task automatic run_drops();
        int slots [5];
        bit waiting;
        logic [585:0] coded;

        // Drops are decided by the bench while no row read is in flight, so they are exact
        bench_reset();
        tx_drop_model = 1'b1;
        client_error_rate = 30;

        note("phase 1: every client offers more units than its region holds, with no slot requests");
        for (int c = 0; c < channels; c++)
            client_quota[c] = 2 * (rows / 2 + 6 + 2 * c) + ((c == channels - 1) ? 1 : 0);
        enable_clients(0, channels - 1);
        wait_quotas("phase 1");
        for (int c = 0; c < channels; c++)
            if (tx_drops[c] == 0)
                fail($sformatf("channel %0d: no unit was dropped in phase 1", c));
        check_drop_counters("phase 1");

        // Frame 1 carries stuff and announces 476, and each data slot of frame 2 moves 256 stream bits
        slots = '{0, 1, 3, 2, 5};
        note("phase 2: one frame of stuff, then 0, 1, 3, 2 and 5 data slots of frame 2");
        for (int c = 0; c < channels; c++)
            calendar_budget[c] = FRAME_SLOTS + slots[c];
        start_calendar(CALENDAR_OPU);
        wait_budgets(2 * FRAME_CYCLES, "phase 2");
        for (int c = 0; c < channels; c++) begin
            if (tx_cm_announced[c] != FRAME_SLOTS)
                fail($sformatf("channel %0d announced Cm %0d with a full region", c, tx_cm_announced[c]));
            read_expect(12'(12'h020 + 4 * c), (slots[c] == 0) ? 32'd0 : 32'(FRAME_SLOTS), $sformatf("TX_CM %0d", c));
        end

        note("phase 3: a few more units per channel, some fit and fill the region to its last row");
        for (int c = 0; c < channels; c++)
            client_quota[c] = 6 + ((c == channels - 1) ? 1 : 0);
        enable_clients(0, channels - 1);
        wait_quotas("phase 3");
        check_drop_counters("phase 3");

        // The kept units leave in order, then error units while the regions are empty
        note("phase 4: slot requests resume, the regions drain");
        for (int c = 0; c < channels; c++) begin
            calendar_budget[c] = -1;
            calendar_credit[c] = 0;
            calendar_stopped[c] = 1'b0;
        end
        waiting = 1'b1;
        for (int i = 0; i < 2 * FRAME_CYCLES && waiting; i += 100) begin
            wait_cycles(100);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (expected_units[c].size() != 0 || tx_error_units[c] == 0)
                    waiting = 1'b1;
        end
        for (int c = 0; c < channels; c++)
            if (expected_units[c].size() != 0 || tx_error_units[c] == 0)
                fail($sformatf("channel %0d: %0d kept units still expected and %0d error units after the drain",
                               c, expected_units[c].size(), tx_error_units[c]));

        note("phase 5: clients stream at nominal rate, units after the drops must pair up");
        enable_clients(0, channels - 1);
        wait_cycles(2 * FRAME_CYCLES);
        for (int c = 0; c < channels; c++)
            if (tx_real_units[c] < 2 * (rows / 2) + 40)
                fail($sformatf("channel %0d: only %0d units on the line after the drops", c, tx_real_units[c]));

        client_error_rate = 0;
        for (int c = 0; c < TAGS; c++)
            client_enable[c] = 0;
        wait_cycles(100);
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++)
            check_tx_counters_exact(c);
        check_error_register();
        summary();

        // Offer each channel's groups in consecutive cycles, closer than the PCS ever sends them, so that
        // every body 1 finds the row of the body 2 ahead of it still being counted. R/2 units then fit
        // (Yarra-TCM specification, Transmit buffer and staging queue).
        note("phase 6: after a core reset, each channel offers its groups in consecutive cycles, with no slot requests");
        bench_reset();
        offer_spacing = 1;
        for (int c = 0; c < channels; c++)
            for (int i = 0; i < 2 * (rows / 2 + 2); i++) begin
                coded = scramble_group(client_scrambler[c], next_group(c), 1'b0);
                client_scrambler[c] = coded[585:528];
                offer_channel.push_back(c);
                offer_data.push_back(coded[527:0]);
            end
        for (int i = 0; i < 2000 && offer_channel.size() > 0; i += 10)
            wait_cycles(10);
        wait_cycles(40);
        offer_spacing = 12;
        if (offer_channel.size() > 0)
            fail("phase 6: the prepared groups were not all offered");
        for (int c = 0; c < channels; c++)
            if (expected_units[c].size() != rows / 2 || tx_drops[c] != 2)
                fail($sformatf("phase 6: channel %0d keeps %0d units and drops %0d, expected %0d and 2",
                               c, expected_units[c].size(), tx_drops[c], rows / 2));
        check_drop_counters("phase 6");

        note("phase 7: slot requests drain the regions, kept units in order");
        start_calendar(CALENDAR_OPU);
        waiting = 1'b1;
        for (int i = 0; i < 3 * FRAME_CYCLES && waiting; i += 100) begin
            wait_cycles(100);
            waiting = 1'b0;
            for (int c = 0; c < channels; c++)
                if (expected_units[c].size() != 0 || tx_error_units[c] == 0)
                    waiting = 1'b1;
        end
        for (int c = 0; c < channels; c++)
            if (expected_units[c].size() != 0 || tx_real_units[c] != rows / 2)
                fail($sformatf("channel %0d: %0d units on the line and %0d still expected after the drain",
                               c, tx_real_units[c], expected_units[c].size()));
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++)
            check_tx_counters_exact(c);
        check_error_register();
        summary();
    endtask

    // --------------------------------------------------------------
    // A reset of both domains released between clock edges, returning the edges to client_tx_ready
    task automatic timed_reset(output int latency);
        wait_cycles(1);
        #0.3;
        pulse_reset(1'b1, 1'b1, 60.0);
        wait_cycles(10);
        latency = ready_latency;
        wait_core_ready(100);
    endtask

    task automatic run_bursts();
        logic [31:0] data;
        longint count;
        int test_latency;
        int func_latency;
        bit raised;

        bench_reset();

        // Slot trains with the Cm decision checked against the exact fill
        note("phase 1: trains of 1 to 4 consecutive slots of one channel, slot 1 right after slot 476, tx looped to rx");
        client_ppm[0] = 100.0;
        client_ppm[1] = -100.0;
        client_ppm[2] = 50.0;
        client_ppm[3] = -50.0;
        client_ppm[4] = 0.0;
        set_client_rates();
        client_due_limit = 8;
        client_hold_slots = 10;
        tx_cm_exact = 1'b1;
        compare_all(1'b1);

        // Start the clients 50 cycles early, because the hold lowers the fill at each sof by about 4 rows
        start_calendar(CALENDAR_TRAINS);
        note("line calendar started, frame 1 after reset carries stuff only");
        wait_cycles(FRAME_CYCLES - 380);
        enable_clients(0, channels - 1);
        note("clients started");
        wait_synced(0, 3 * FRAME_CYCLES, "phase 1");
        wait_synced(CLIENT_QUEUE, 1000, "phase 1 end to end");
        wait_cycles(6 * FRAME_CYCLES);
        check_status(all_channels());
        for (int c = 0; c < channels; c++)
            check_rx_counters(c, 0, 0);
        note($sformatf("%0d slots followed a slot of the same channel, %0d of them a frame's slot 476",
                       slot_pairs, sof_pairs));
        note($sformatf("%0d Cm announcements checked against the exact fill, %0d right after a row read, %0d of those one row below R/2",
                       cm_exact_checks, cm_exact_after_read, cm_exact_edge));
        if (slot_pairs < 1000 || sof_pairs < 5 * channels)
            fail($sformatf("only %0d consecutive slot pairs and %0d sof pairs", slot_pairs, sof_pairs));
        if (cm_exact_checks < 5 * channels || cm_exact_after_read < 10 || cm_exact_edge == 0)
            fail($sformatf("only %0d exact Cm checks, %0d right after a row read, %0d of those one row below R/2",
                           cm_exact_checks, cm_exact_after_read, cm_exact_edge));

        for (int c = 0; c < TAGS; c++)
            client_enable[c] = 0;
        wait_cycles(100);
        stop_compare();
        calendar_mode = CALENDAR_OFF;
        wait_cycles(40);
        for (int c = 0; c < channels; c++)
            check_tx_counters_exact(c);
        check_error_register();
        summary();

        // Receive bursts beyond the OPU3 rate, one channel at a time
        tx_cm_exact = 1'b0;
        client_hold_slots = 0;
        client_due_limit = 2;
        rx_source = RX_FAR;
        for (int c = 0; c < channels; c++)
            client_content[CLIENT_QUEUE + c] = CONTENT_RANDOM;
        for (int burst = 0; burst < channels; burst++) begin
            note($sformatf("phase 2: far end on every channel, channel %0d at 2.2 times the OPU3 word rate", burst));
            stop_traffic();
            wait_cycles(20);
            pulse_reset(1'b1, 1'b0, 100.0);
            wait_core_ready(100);
            compare_all(1'b0);
            restart_far_end();
            start_calendar(CALENDAR_OPU);
            wait_synced(0, 2 * FRAME_CYCLES, "phase 2");
            check_error_register();

            compare_enable[burst] = 1'b0;
            line_ppm[burst] = 1200000.0;
            set_channel_line_rate(burst);
            raised = 1'b0;
            for (int i = 0; i < 20000 && !raised; i += 500) begin
                wait_cycles(500);
                read_ok(12'h010, data);
                raised = data[1];
                if (data[0])
                    fail("ERROR bit 0 is set by a receive burst");
            end
            if (!raised)
                fail($sformatf("ERROR bit 1 is still clear after 20000 cycles of a receive burst on channel %0d", burst));
            else
                note("ERROR bit 1 set by the burst");
            line_ppm[burst] = 0.0;
            set_channel_line_rate(burst);
            wait_cycles(2000);

            read_expect(12'h010, 32'h2, "ERROR after the burst");
            read_ok(12'h008, data);
            if ((data & ~(32'h1 << burst)) != (all_channels() & ~(32'h1 << burst)))
                fail($sformatf("STATUS reads 0x%08h after a burst on channel %0d only", data, burst));
            for (int c = 0; c < channels; c++)
                if (c != burst)
                    check_rx_counters(c, 0, 0);
            read_counter(1, 2, burst, count);
            note($sformatf("channel %0d counted %0d slips", burst, count));
            if (count == 0)
                fail($sformatf("channel %0d counted no slip while its region filled", burst));
        end

        // Reset bypass in test_mode
        note("phase 3: both resets in test_mode and then in func mode, released between clock edges");
        stop_traffic();
        wait_cycles(20);
        test_mode = 1'b1;
        timed_reset(test_latency);
        check_after_core_reset(32'h0);
        expect_all_counters_zero();
        test_mode = 1'b0;
        timed_reset(func_latency);
        note($sformatf("client_tx_ready rose %0d cycles after the release in test_mode, %0d in func mode",
                       test_latency, func_latency));
        if (test_latency != func_latency - 2)
            fail("test_mode does not take the two reset synchronizer stages out of the release");
        check_after_core_reset(32'h0);
    endtask

    // ------------------------------------------------------------------
    // Start
    initial begin
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
        if (rng_state == 0)
            rng_state = 1;

        IDLE_GROUP = idle_group();
        ERROR_GROUP = error_group();
        LF_GROUP = local_fault_group();
        ERROR_UNIT = error_unit();

        error_count = 0;
        cycle = 0;
        channels = 5;
        rows = 51;
        checks_on = 1'b0;
        core_in_reset = 1'b0;
        reset_low_cycles = 0;
        release_cycle = 0;
        ready_pending = 1'b0;
        ready_latency = 0;
        reset_fall_time = 0.0;
        reset_check_edge = 1;
        client_tx_valid = 1'b0;
        client_tx_channel = '0;
        client_tx_data = '0;
        line_tx_req = 1'b0;
        line_tx_req_channel = '0;
        line_tx_req_sof = 1'b0;
        line_rx_valid = 1'b0;
        line_rx_channel = '0;
        line_rx_sof = 1'b0;
        line_rx_cm = '0;
        line_rx_data = '0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;

        client_next = 0;
        client_error_rate = 0;
        client_bad_tag_rate = 0;
        client_dddt_rate = 0;
        client_burst = 1'b0;
        offer_spacing = 12;
        burst_phase = 0;
        burst_position = -1;
        type_sweep_index = 0;
        fit_on = 1'b0;
        fit_channel = 0;
        fit_count = 0;
        tx_drop_model = 1'b0;
        tx_error_policy = 1;
        tx_allow_drops = 1'b0;
        tx_check_units = 1'b1;
        tx_cm_checked = 0;
        tx_cm_exact = 1'b0;
        cm_exact_checks = 0;
        cm_exact_after_read = 0;
        cm_exact_edge = 0;
        client_due_limit = 2;
        client_hold_slots = 0;
        calendar_previous = -1;
        train_channel = -1;
        train_left = 0;
        train_sof_due = 1'b0;
        slot_pairs = 0;
        sof_pairs = 0;
        calendar_mode = CALENDAR_OFF;
        calendar_last = -1;
        calendar_back_to_back = 250;
        calendar_bad_tag_rate = 0;
        round_position = -1;
        round_start = 0;
        calendar_slots_total = 0;
        rx_source = RX_LOOP;
        rx_bad_tag_rate = 0;
        rx_cm_overrange = 1'b0;
        rx_idle_only = 1'b0;
        good_groups_total = 0;
        rate_started = 1'b0;
        rate_last_cycle = 0;
        rate_last_channel = 0;
        apb_last_start = 0;
        apb_last_end = 0;
        apb_check_time = 1'b1;
        for (int i = 0; i < 16; i++) begin
            burst_offset_hits[i] = 0;
            ring_valid[i] = 1'b0;
            ring_channel[i] = 0;
            ring_sof[i] = 1'b0;
            ring_fill[i] = -1000;
        end
        for (int c = 0; c < TAGS; c++) begin
            client_enable[c] = 0;
            client_quota[c] = -1;
            calendar_budget[c] = -1;
            train_length[c] = 1;
            client_ppm[c] = 0.0;
            client_phase[c] = 0;
            client_due[c] = 0;
            client_last[c] = -100;
            client_scrambler[c] = '0;
            line_ppm[c] = 0.0;
            calendar_slot[c] = 0;
            calendar_credit[c] = 0;
            calendar_stopped[c] = 1'b0;
            calendar_stop_request[c] = 1'b0;
            corrupt_kind[c] = CORRUPT_NONE;
            corrupt_bit[c] = 0;
            corrupt_class[c] = 0;
            corrupt_run_left[c] = 0;
            far_slot[c] = 0;
            far_cm[c] = 0;
            far_cm_acc[c] = 0.0;
            far_ppm[c] = 0.0;
            far_forced_cm[c] = -1;
            far_prefix[c] = 0;
            far_prefix_done[c] = 1'b0;
            far_stream[c] = '0;
            far_stream_bits[c] = 0;
            far_line_state[c] = '0;
            far_dddt_request[c] = 0;
            far_units[c] = 0;
            undefined_mode[c] = UNDEFINED_OFF;
            undefined_left[c] = 0;
            undefined_run[c] = 0;
            undefined_sent[c] = 0;
            undefined_rows[c] = 0;
            rx_tolerant[c] = 1'b0;
            rx_last_sof[c] = 0;
            last_rx_cycle[c] = 0;
            rate_last[c] = 0;
            rate_reports[c] = 0;
            tx_last_sof[c] = 0;
            tx_frames[c] = 0;
        end
        for (int q = 0; q < QUEUES; q++) begin
            client_content[q] = CONTENT_PACKETS;
            source_gap[q] = 0;
            source_bytes[q] = 0;
            source_in_frame[q] = 0;
            compare_enable[q] = 1'b0;
            matched[q] = 0;
            extra_errors[q] = 0;
            skipped[q] = 0;
            lf_after_sync[q] = 0;
            units_delivered[q] = 0;
            error_groups_matched[q] = 0;
            parity_units[q] = 0;
            first_good_cycle[q] = -1;
        end
        core_reset_bench();
        set_client_rates();
        set_line_rates();

        note($sformatf("seed %0d, core period %0.3f ns", seed, core_period));
        case (test_name)
            "workload":   run_workload();
            "staging":    run_staging();
            "tx_cases":   run_tx_cases();
            "errors":     run_errors();
            "hunt":       run_hunt();
            "resets":     run_resets();
            "apb":        run_apb();
            "underrun":   run_underrun();
            "pacer_hold": run_pacer_hold();
            "drops":      run_drops();
            "bursts":     run_bursts();
            "rate":       run_rate();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        end_bench();
    end

    // Watchdog
    initial begin
        #400000;
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        error_count++;
        end_bench();
    end

endmodule
