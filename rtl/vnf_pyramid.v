`default_nettype none

module vnf_pyramid #(
    parameter PYRAMID_LEVELS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire [10:0] frame_width,
    input  wire [9:0]  frame_height,
    input  wire        beat_valid,
    input  wire        beat_flush,
    input  wire [10:0] beat_x,
    input  wire [9:0]  beat_y,
    input  wire [7:0]  beat_luma,
    input  wire [7:0]  beat_nir,
    input  wire        frame_abort,
    output wire [2:0]  lane_start,
    output wire [29:0] lane_row,
    output wire [2:0]  lane_step,
    input  wire [23:0] lane_weight,
    output reg         sram_p0_en0,
    output wire        sram_p0_we0,
    output wire [3:0]  sram_p0_wmask0,
    output reg  [8:0]  sram_p0_addr0,
    output reg  [31:0] sram_p0_wdata0,
    output reg         sram_p0_en1,
    output reg  [8:0]  sram_p0_addr1,
    input  wire [31:0] sram_p0_rdata1,
    output reg         sram_p1_en0,
    output wire        sram_p1_we0,
    output wire [3:0]  sram_p1_wmask0,
    output reg  [8:0]  sram_p1_addr0,
    output reg  [31:0] sram_p1_wdata0,
    output reg         sram_p1_en1,
    output reg  [8:0]  sram_p1_addr1,
    input  wire [31:0] sram_p1_rdata1,
    output reg         sram_p2_en0,
    output wire        sram_p2_we0,
    output wire [3:0]  sram_p2_wmask0,
    output reg  [8:0]  sram_p2_addr0,
    output reg  [31:0] sram_p2_wdata0,
    output reg         sram_p2_en1,
    output reg  [8:0]  sram_p2_addr1,
    input  wire [31:0] sram_p2_rdata1,
    output reg         sram_p3_en0,
    output wire        sram_p3_we0,
    output wire [3:0]  sram_p3_wmask0,
    output reg  [8:0]  sram_p3_addr0,
    output reg  [31:0] sram_p3_wdata0,
    output reg         sram_p3_en1,
    output reg  [8:0]  sram_p3_addr1,
    /* verilator lint_off UNUSEDSIGNAL */
    // three samples a word leave the top bits free, and P5 is idle with two levels
    input  wire [31:0] sram_p3_rdata1,
    output reg         sram_p4_en0,
    output wire        sram_p4_we0,
    output wire [3:0]  sram_p4_wmask0,
    output reg  [8:0]  sram_p4_addr0,
    output reg  [31:0] sram_p4_wdata0,
    output reg         sram_p4_en1,
    output reg  [8:0]  sram_p4_addr1,
    input  wire [31:0] sram_p4_rdata1,
    output reg         sram_p5_en0,
    output wire        sram_p5_we0,
    output wire [3:0]  sram_p5_wmask0,
    output reg  [8:0]  sram_p5_addr0,
    output reg  [31:0] sram_p5_wdata0,
    output reg         sram_p5_en1,
    output reg  [8:0]  sram_p5_addr1,
    input  wire [31:0] sram_p5_rdata1,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         sram_p6_en0,
    output wire        sram_p6_we0,
    output wire [3:0]  sram_p6_wmask0,
    output reg  [8:0]  sram_p6_addr0,
    output reg  [31:0] sram_p6_wdata0,
    output reg         sram_p6_en1,
    output reg  [8:0]  sram_p6_addr1,
    input  wire [31:0] sram_p6_rdata1,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    output reg         out_first,
    output reg         out_last
);

    localparam THREE = (PYRAMID_LEVELS == 3);
    localparam [9:0] LAG = THREE ? 10'd4 : 10'd1;
    localparam DELAY = 20;
    localparam [10:0] LINE_CYCLES = 11'd24;

    // every port 0 access is a full-word write
    assign sram_p0_we0 = sram_p0_en0;
    assign sram_p1_we0 = sram_p1_en0;
    assign sram_p2_we0 = sram_p2_en0;
    assign sram_p3_we0 = sram_p3_en0;
    assign sram_p4_we0 = sram_p4_en0;
    assign sram_p5_we0 = sram_p5_en0;
    assign sram_p6_we0 = sram_p6_en0;
    assign sram_p0_wmask0 = 4'hf;
    assign sram_p1_wmask0 = 4'hf;
    assign sram_p2_wmask0 = 4'hf;
    assign sram_p3_wmask0 = 4'hf;
    assign sram_p4_wmask0 = 4'hf;
    assign sram_p5_wmask0 = 4'hf;
    assign sram_p6_wmask0 = 4'hf;

    // frame geometry
    reg  [8:0]  quarter_width;
    reg  [8:0]  words_level1;
    reg  [10:0] ring_size;

    wire [9:0]  half_width_rounded = frame_width[10:1] + 10'd2;

    /* verilator lint_off UNUSEDSIGNAL */
    // multiplying by 683 / 2048 divides by three exactly up to 642
    wire [19:0] third_level1 = half_width_rounded * 10'd683;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (frame_start) begin
            quarter_width <= frame_width[10:2];
            words_level1 <= third_level1[19:11];
            ring_size <= (THREE ? {frame_width[10:2], 2'd0} : {2'd0, frame_width[10:2]}) + 11'd16;
        end
    end

    // line sequence of the frame, prepared one line ahead
    reg  [9:0]  next_line;
    reg  [9:0]  next_output_row;
    reg  [9:0]  next_level_row;
    reg  [1:0]  next_level_slot;
    reg  [10:0] next_ring_base;

    wire        line_start = beat_valid & (beat_x == 11'd0);
    wire [10:0] ring_base_step = next_ring_base + {2'd0, quarter_width};
    wire [10:0] ring_base_wrap = ring_base_step - ring_size;
    wire [10:0] ring_skew_step = next_ring_base + 11'd16;
    wire [10:0] ring_skew_wrap = ring_skew_step - ring_size;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_line <= 10'd0;
            next_output_row <= 10'd0;
            next_level_row <= 10'd0;
            next_level_slot <= 2'd0;
            next_ring_base <= 11'd0;
        end else if (frame_start) begin
            next_line <= 10'd0;
            next_output_row <= 10'd0 - LAG;
            next_level_row <= THREE ? 10'd1021 : 10'd1023;
            next_level_slot <= 2'd0;
            next_ring_base <= 11'd0;
        end else if (line_start) begin
            next_line <= next_line + 10'd1;
            next_output_row <= next_output_row + 10'd1;
            next_level_row <= next_level_row + 10'd1;
            if (next_line[0]) begin
                next_level_slot <= (next_level_slot == 2'd2) ? 2'd0 : next_level_slot + 2'd1;
            end
            next_ring_base <= (ring_base_step < ring_size) ? ring_base_step : ring_base_wrap;
        end
    end

    // stores used by the line that starts now
    wire odd_line = next_line[0];
    wire input_line = ~beat_flush;
    wire output_line = next_line >= LAG;
    wire ps_read_line = (next_line != 10'd0) & input_line;
    wire ps_write_line = (next_line + 10'd2) <= frame_height;
    wire g1_write_line = odd_line & input_line;
    wire level_line = THREE ? (odd_line & (next_line >= 10'd3) & (next_line < frame_height + 10'd2)) : g1_write_line;
    wire upper_read_line = THREE ? output_line : (~odd_line & (next_line >= 10'd2));
    wire two_row_line = THREE & odd_line & (next_line != frame_height + 10'd3);

    // line registers
    reg         line_active;
    reg  [10:0] line_cycle;
    reg  [3:0]  line_phase;
    reg         line_odd;
    reg         line_first;
    reg         line_first_pair;
    reg         line_output;
    reg         line_level;
    reg         line_two_row;
    reg  [1:0]  slot_write;
    reg  [1:0]  slot_upper;
    reg  [1:0]  slot_lower;
    reg         slot_r1_read;

    wire        line_stop = frame_abort;
    wire [10:0] line_end = frame_width + LINE_CYCLES;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            line_cycle <= 11'd0;
            line_phase <= 4'd0;
        end else if (line_start) begin
            line_active <= 1'b1;
            line_cycle <= 11'd1;
            line_phase <= 4'd1;
        end else begin
            if (line_stop | (line_cycle == line_end)) begin
                line_active <= 1'b0;
            end
            if (line_active) begin
                line_cycle <= line_cycle + 11'd1;
            end
            line_phase <= (line_phase == 4'd11) ? 4'd0 : line_phase + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (line_start) begin
            line_odd <= odd_line;
            line_first <= (next_line == 10'd0);
            line_first_pair <= (next_line == 10'd1);
            line_output <= output_line;
            line_level <= level_line;
            line_two_row <= two_row_line;
            slot_write <= next_level_slot;
            slot_upper <= (next_level_slot == 2'd2) ? 2'd0 : next_level_slot + 2'd1;
            slot_lower <= (next_level_slot == 2'd0) ? 2'd2 : next_level_slot - 2'd1;
            slot_r1_read <= next_line[1];
        end
    end

    // weight lanes
    assign lane_start[0] = line_start & input_line;
    assign lane_start[1] = line_start & output_line;
    assign lane_start[2] = line_start & level_line;
    assign lane_row[9:0] = next_line;
    assign lane_row[19:10] = next_output_row;
    assign lane_row[29:20] = next_level_row;

    wire [7:0]  weight_input = lane_weight[7:0];
    wire [7:0]  weight_output = lane_weight[15:8];
    wire [7:0]  weight_level = lane_weight[23:16];
    wire [10:0] level_step_first = THREE ? 11'd11 : 11'd15;

    assign lane_step[0] = line_active & (line_cycle >= 11'd7) & (line_cycle < frame_width + 11'd6);
    assign lane_step[1] = line_active & (line_cycle >= 11'd18) & (line_cycle < frame_width + 11'd17);
    assign lane_step[2] = line_active & line_cycle[0] & (line_cycle >= level_step_first) & (line_cycle < frame_width + level_step_first - 11'd3);

    // scheduled SRAM accesses
    wire       ps_read_issue;
    wire [8:0] ps_read_word;
    wire       ps_write_issue;
    wire [8:0] ps_write_word;
    wire       b_write_issue;
    wire       b_read_issue;
    /* verilator lint_off UNUSEDSIGNAL */
    // the B ring pointers stand in for the word numbers
    wire [8:0] b_write_word;
    wire [8:0] b_read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       g1_write_issue;
    wire [8:0] g1_write_word;
    wire       r1_write_issue;
    wire [8:0] r1_write_word;
    wire       upper_read_issue;
    wire [8:0] upper_read_word;
    wire       r1_read_issue;
    wire [8:0] r1_read_word;

    vnf_pyramid_stream #(.PERIOD(4), .PHASE(1)) u_ps_read (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (ps_read_line), .words (quarter_width),
        .issue (ps_read_issue), .issue_word (ps_read_word)
    );

    vnf_pyramid_stream #(.PERIOD(4), .PHASE(7)) u_ps_write (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (ps_write_line), .words (quarter_width),
        .issue (ps_write_issue), .issue_word (ps_write_word)
    );

    vnf_pyramid_stream #(.PERIOD(4), .PHASE(13)) u_b_write (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (input_line), .words (quarter_width),
        .issue (b_write_issue), .issue_word (b_write_word)
    );

    vnf_pyramid_stream #(.PERIOD(4), .PHASE(16)) u_b_read (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (output_line), .words (quarter_width),
        .issue (b_read_issue), .issue_word (b_read_word)
    );

    vnf_pyramid_stream #(.PERIOD(6), .PHASE(9)) u_g1_write (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (g1_write_line), .words (words_level1),
        .issue (g1_write_issue), .issue_word (g1_write_word)
    );

    vnf_pyramid_stream #(.PERIOD(6), .PHASE(22)) u_r1_write (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (level_line), .words (words_level1),
        .issue (r1_write_issue), .issue_word (r1_write_word)
    );

    vnf_pyramid_stream #(.PERIOD(6), .PHASE(THREE ? 3 : 13)) u_upper_read (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (upper_read_line | (THREE & level_line)), .words (words_level1),
        .issue (upper_read_issue), .issue_word (upper_read_word)
    );

    vnf_pyramid_stream #(.PERIOD(6), .PHASE(13)) u_r1_read (
        .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
        .enable (upper_read_line), .words (words_level1),
        .issue (r1_read_issue), .issue_word (r1_read_word)
    );

    // B ring of LAG lines and 16 words of skew
    // Each pointer holds the ring address of the stream's next word and steps
    // with its count, so the SRAM controls need no adder in the issue cycle.
    // The pointers assume that the ring size stays put while the streams
    // run, which holds because a frame start follows the last line by the
    // blanking or comes after the line stop of an abort.
    reg  [10:0] ring_write;
    reg  [10:0] ring_read;

    wire [10:0] ring_write_step = ring_write + 11'd1;
    wire [10:0] ring_read_step = ring_read + 11'd1;

    always @(posedge clk) begin
        if (line_start) begin
            ring_write <= next_ring_base;
            ring_read <= (ring_skew_step < ring_size) ? ring_skew_step : ring_skew_wrap;
        end else if (!line_stop) begin
            if (b_write_issue) begin
                ring_write <= (ring_write_step == ring_size) ? 11'd0 : ring_write_step;
            end
            if (b_read_issue) begin
                ring_read <= (ring_read_step == ring_size) ? 11'd0 : ring_read_step;
            end
        end
    end

    // difference and luma of the beat
    reg signed [8:0] difference [1:7];
    reg        [7:0] luma [1:7];
    integer          stage;

    always @(posedge clk) begin
        difference[1] <= $signed({1'b0, beat_nir}) - $signed({1'b0, beat_luma});
        luma[1] <= beat_luma;
        for (stage = 2; stage <= 7; stage = stage + 1) begin
            difference[stage] <= difference[stage - 1];
            luma[stage] <= luma[stage - 1];
        end
    end

    // horizontal reduce of level 0, the first column mirrored
    wire signed [10:0] right0 = {{2{difference[1][8]}}, difference[1]};
    wire signed [10:0] centre0 = {difference[2][8], difference[2], 1'b0};
    wire signed [10:0] left0 = (line_cycle == 11'd2) ? right0 : {{2{difference[3][8]}}, difference[3]};
    reg  signed [10:0] across0;

    always @(posedge clk) begin
        if (!line_cycle[0]) begin
            across0 <= left0 + centre0 + right0;
        end
    end

    // vertical reduce of level 0 with the partial sums in P6
    wire signed [15:0] partial_read = line_cycle[1] ? sram_p6_rdata1[15:0] : sram_p6_rdata1[31:16];
    wire signed [15:0] partial_above = line_first ? 16'sd0 : partial_read;
    wire signed [15:0] across0_once = {{5{across0[10]}}, across0};
    wire signed [15:0] across0_twice = {{4{across0[10]}}, across0, 1'b0};
    wire signed [15:0] across0_last = line_first_pair ? across0_twice : across0_once;

    /* verilator lint_off UNUSEDSIGNAL */
    // G1 keeps bits 12:4 of the rounded 13-bit sum
    wire signed [15:0] g1_sum = partial_read + across0_last + 16'sd8;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  signed [15:0] partial_new;
    reg  signed [15:0] partial_previous;
    reg  signed [8:0]  g1;
    reg  signed [8:0]  g1_delay [1:7];
    integer            tap;

    always @(posedge clk) begin
        if (line_cycle[0]) begin
            g1 <= g1_sum[12:4];
            partial_new <= line_odd ? across0_once : partial_above + across0_twice;
            partial_previous <= partial_new;
            g1_delay[1] <= g1;
            for (tap = 2; tap <= 7; tap = tap + 1) begin
                g1_delay[tap] <= g1_delay[tap - 1];
            end
        end
    end

    // blend base at the input side
    // Y + mulw(W0, D) is formed over two stages from the products of the two
    // weight nibbles. The luma and the rounding offset ride with the low
    // nibble, whose bits under bit 4 carry nothing into the sum. B is within
    // 0 to 255, so twelve bits of each part suffice.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] base_low_full = $signed({1'b0, weight_input[3:0]}) * difference[7] + $signed({2'd0, luma[7], 8'd128});
    wire signed [12:0] base_high_full = $signed({1'b0, weight_input[7:4]}) * difference[7];
    /* verilator lint_on UNUSEDSIGNAL */
    reg         [11:0] base_low;
    reg         [11:0] base_high;

    always @(posedge clk) begin
        base_low <= base_low_full[15:4];
        base_high <= base_high_full[11:0];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire        [11:0] base_sum = base_low + base_high;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         [7:0]  base [0:3];

    always @(posedge clk) begin
        base[0] <= base_sum[11:4];
        base[1] <= base[0];
        base[2] <= base[1];
        base[3] <= base[2];
    end

    // B ring read back at the output side
    reg  [1:0]  ring_read_sram [0:2];
    reg  [31:0] base_word;
    reg  [31:0] ring_read_data;

    always @(*) begin
        case (ring_read_sram[2])
            2'd1:    ring_read_data = sram_p1_rdata1;
            2'd2:    ring_read_data = sram_p2_rdata1;
            default: ring_read_data = sram_p0_rdata1;
        endcase
    end

    always @(posedge clk) begin
        ring_read_sram[0] <= ring_read[10:9];
        ring_read_sram[1] <= ring_read_sram[0];
        ring_read_sram[2] <= ring_read_sram[1];
        if (line_cycle[1:0] == 2'd2) begin
            base_word <= ring_read_data;
        end
    end

    // level 1 and level 2 bands, aligned to the output at stage 16
    wire signed [8:0] upper_g1;
    wire signed [8:0] upper_g1_previous;
    wire signed [8:0] lower_g1;
    wire signed [8:0] lower_g1_previous;
    wire signed [9:0] upper_r1;
    wire signed [9:0] upper_r1_previous;
    wire signed [9:0] lower_r1;
    wire signed [9:0] lower_r1_previous;
    wire [29:0]       r1_write_data;
    wire [31:0]       g2_write_data;
    wire [31:0]       r2_write_data;
    wire              g2_write_issue;
    wire [8:0]        g2_write_word;
    wire              r2_write_issue;
    wire [8:0]        r2_write_word;
    wire              g2_read_issue;
    wire [8:0]        g2_read_word;
    wire              r2_read_issue;
    wire [8:0]        r2_read_word;

    generate
        if (PYRAMID_LEVELS == 3) begin : g_three

            // level 2 rows in P5
            wire [8:0]  quarter_width_rounded = frame_width[10:2] + 9'd2;
            wire        g2_write_line = (next_line[1:0] == 2'd3) & input_line;
            wire        g2_read_line = (next_line[1:0] == 2'd1) & (next_line >= 10'd5) & (next_line < frame_height + 10'd2);
            reg  [8:0]  words_level2;
            reg         line_stored;
            reg         line_mirror;

            /* verilator lint_off UNUSEDSIGNAL */
            // multiplying by 683 / 2048 divides by three exactly up to 642
            wire [19:0] third_level2 = {1'b0, quarter_width_rounded} * 10'd683;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (frame_start) begin
                    words_level2 <= third_level2[19:11];
                end
                if (line_start) begin
                    line_stored <= g2_read_line;
                    line_mirror <= (next_line == 10'd3);
                end
            end

            vnf_pyramid_stream #(.PERIOD(12), .PHASE(19)) u_g2_write (
                .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
                .enable (g2_write_line), .words (words_level2),
                .issue (g2_write_issue), .issue_word (g2_write_word)
            );

            vnf_pyramid_stream #(.PERIOD(12), .PHASE(20)) u_r2_write (
                .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
                .enable (g2_write_line), .words (words_level2),
                .issue (r2_write_issue), .issue_word (r2_write_word)
            );

            vnf_pyramid_stream #(.PERIOD(12), .PHASE(7)) u_g2_read (
                .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
                .enable (g2_read_line), .words (words_level2),
                .issue (g2_read_issue), .issue_word (g2_read_word)
            );

            vnf_pyramid_stream #(.PERIOD(12), .PHASE(8)) u_r2_read (
                .clk (clk), .rst_n (rst_n), .line_start (line_start), .line_stop (line_stop),
                .enable (g2_read_line), .words (words_level2),
                .issue (r2_read_issue), .issue_word (r2_read_word)
            );

            vnf_pyramid_band u_band (
                .clk               (clk),
                .line_cycle        (line_cycle),
                .line_phase        (line_phase),
                .frame_width       (frame_width),
                .line_mirror       (line_mirror),
                .line_stored       (line_stored),
                .slot_upper        (slot_upper),
                .slot_lower        (slot_lower),
                .slot_r1_read      (slot_r1_read),
                .g1                (g1_delay[1]),
                .weight_level      (weight_level),
                .p3_read_data      (sram_p3_rdata1[29:0]),
                .p4_read_data      (sram_p4_rdata1[29:0]),
                .p5_read_data      (sram_p5_rdata1[26:0]),
                .upper_g1          (upper_g1),
                .upper_g1_previous (upper_g1_previous),
                .lower_g1          (lower_g1),
                .lower_g1_previous (lower_g1_previous),
                .upper_r1          (upper_r1),
                .upper_r1_previous (upper_r1_previous),
                .lower_r1          (lower_r1),
                .lower_r1_previous (lower_r1_previous),
                .r1_write_data     (r1_write_data),
                .g2_write_data     (g2_write_data),
                .r2_write_data     (r2_write_data)
            );

        end else begin : g_two

            assign g2_write_issue = 1'b0;
            assign g2_write_word = 9'd0;
            assign r2_write_issue = 1'b0;
            assign r2_write_word = 9'd0;
            assign g2_read_issue = 1'b0;
            assign g2_read_word = 9'd0;
            assign r2_read_issue = 1'b0;
            assign r2_read_word = 9'd0;
            assign g2_write_data = 32'd0;
            assign r2_write_data = 32'd0;

            // R1 at stage 16 from G1 at stage 14
            wire signed [9:0] level_scaled;
            reg  signed [9:0] r1;
            reg  signed [9:0] r1_previous;
            reg  signed [9:0] r1_previous2;

            vnf_pyramid_mulw #(.VALUE_BITS(9), .RESULT_BITS(10)) u_level_mulw (
                .weight (weight_level), .value (g1_delay[5]), .result (level_scaled)
            );

            always @(posedge clk) begin
                if (line_cycle[0]) begin
                    r1 <= level_scaled;
                    r1_previous <= r1;
                    r1_previous2 <= r1_previous;
                end
            end

            assign r1_write_data = {r1, r1_previous, r1_previous2};

            // stored rows of G1 in P3 and R1 in P4
            wire signed [8:0] stored_g1;
            wire signed [9:0] stored_r1;
            reg  signed [8:0] stored_g1_previous;
            reg  signed [9:0] stored_r1_previous;

            vnf_pyramid_reader #(.WIDTH(9), .PERIOD(6), .PHASE(13)) u_g1_reader (
                .clk (clk), .line_phase (line_phase), .read_data (sram_p3_rdata1[26:0]), .sample (stored_g1)
            );

            vnf_pyramid_reader #(.WIDTH(10), .PERIOD(6), .PHASE(13)) u_r1_reader (
                .clk (clk), .line_phase (line_phase), .read_data (sram_p4_rdata1[29:0]), .sample (stored_r1)
            );

            always @(posedge clk) begin
                if (line_cycle[0]) begin
                    stored_g1_previous <= stored_g1;
                    stored_r1_previous <= stored_r1;
                end
            end

            assign upper_g1 = line_odd ? g1_delay[6] : stored_g1;
            assign upper_g1_previous = line_odd ? g1_delay[7] : stored_g1_previous;
            assign upper_r1 = line_odd ? r1 : stored_r1;
            assign upper_r1_previous = line_odd ? r1_previous : stored_r1_previous;
            assign lower_g1 = upper_g1;
            assign lower_g1_previous = upper_g1_previous;
            assign lower_r1 = upper_r1;
            assign lower_r1_previous = upper_r1_previous;

        end
    endgenerate

    // expand to level 0, stage 17
    wire               odd_column = ~line_cycle[0];
    wire               right_column = (line_cycle == frame_width + 11'd16);
    wire signed [10:0] g1_a0 = {{2{upper_g1_previous[8]}}, upper_g1_previous};
    wire signed [10:0] g1_a1 = right_column ? g1_a0 : {{2{upper_g1[8]}}, upper_g1};
    wire signed [10:0] g1_b0 = {{2{lower_g1_previous[8]}}, lower_g1_previous};
    wire signed [10:0] g1_b1 = right_column ? g1_b0 : {{2{lower_g1[8]}}, lower_g1};
    wire signed [10:0] g1_a = {{2{upper_g1[8]}}, upper_g1};
    wire signed [10:0] g1_b = {{2{lower_g1[8]}}, lower_g1};
    wire signed [11:0] r1_a0 = {{2{upper_r1_previous[9]}}, upper_r1_previous};
    wire signed [11:0] r1_a1 = right_column ? r1_a0 : {{2{upper_r1[9]}}, upper_r1};
    wire signed [11:0] r1_b0 = {{2{lower_r1_previous[9]}}, lower_r1_previous};
    wire signed [11:0] r1_b1 = right_column ? r1_b0 : {{2{lower_r1[9]}}, lower_r1};
    wire signed [11:0] r1_a = {{2{upper_r1[9]}}, upper_r1};
    wire signed [11:0] r1_b = {{2{lower_r1[9]}}, lower_r1};

    /* verilator lint_off UNUSEDSIGNAL */
    // each average keeps the bits above its rounding shift
    wire signed [10:0] g1_down = g1_a + g1_b + 11'sd1;
    wire signed [10:0] g1_pair = g1_a0 + g1_a1 + 11'sd1;
    wire signed [10:0] g1_square = g1_a0 + g1_a1 + g1_b0 + g1_b1 + 11'sd2;
    wire signed [11:0] r1_down = r1_a + r1_b + 12'sd1;
    wire signed [11:0] r1_pair = r1_a0 + r1_a1 + 12'sd1;
    wire signed [11:0] r1_square = r1_a0 + r1_a1 + r1_b0 + r1_b1 + 12'sd2;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  signed [8:0]  g1_expanded;
    reg  signed [9:0]  r1_expanded;

    always @(posedge clk) begin
        if (odd_column) begin
            g1_expanded <= line_two_row ? g1_square[10:2] : g1_pair[9:1];
            r1_expanded <= line_two_row ? r1_square[11:2] : r1_pair[10:1];
        end else begin
            g1_expanded <= line_two_row ? g1_down[9:1] : upper_g1;
            r1_expanded <= line_two_row ? r1_down[10:1] : upper_r1;
        end
    end

    // low band at the output side, stage 18
    wire signed [8:0] low_scaled;
    reg  signed [8:0] low_band;
    reg  signed [9:0] r1_output;

    vnf_pyramid_mulw #(.VALUE_BITS(9), .RESULT_BITS(9)) u_low_mulw (
        .weight (weight_output), .value (g1_expanded), .result (low_scaled)
    );

    always @(posedge clk) begin
        low_band <= low_scaled;
        r1_output <= r1_expanded;
    end

    // fused output, stage 19
    wire [1:0]         base_byte = line_cycle[1:0] + 2'd1;
    wire [7:0]         base_output = base_word[8 * base_byte +: 8];
    wire signed [11:0] fused = $signed({4'd0, base_output}) - {{3{low_band[8]}}, low_band} + {{2{r1_output[9]}}, r1_output};

    always @(posedge clk) begin
        if (fused[11]) begin
            out_data <= 8'd0;
        end else if (fused[10:8] != 3'd0) begin
            out_data <= 8'd255;
        end else begin
            out_data <= fused[7:0];
        end
    end

    // output beats follow the input beats LAG lines later
    reg [DELAY-2:0] valid_delay;
    reg [DELAY-2:0] first_delay;
    reg [DELAY-2:0] last_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= {(DELAY - 1){1'b0}};
            out_valid <= 1'b0;
        end else if (frame_abort) begin
            valid_delay <= {(DELAY - 1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            valid_delay <= {valid_delay[DELAY-3:0], beat_valid & (beat_y >= LAG)};
            out_valid <= valid_delay[DELAY-2];
        end
    end

    always @(posedge clk) begin
        first_delay <= {first_delay[DELAY-3:0], (beat_x == 11'd0) & (beat_y == LAG)};
        last_delay <= {last_delay[DELAY-3:0], beat_x == frame_width - 11'd1};
        out_first <= first_delay[DELAY-2];
        out_last <= last_delay[DELAY-2];
    end

    // SRAM ports, all driven from flops
    wire [31:0] ps_write_data = {partial_new, partial_previous};
    wire [31:0] g1_write_data = {5'd0, g1, g1_delay[1], g1_delay[2]};
    wire [31:0] b_write_data = {base[0], base[1], base[2], base[3]};
    wire [8:0]  g2_write_address = 9'd256 + g2_write_word;
    wire [8:0]  r2_write_address = 9'd384 + r2_write_word;
    wire [8:0]  g2_read_address = 9'd256 + g2_read_word;
    wire [8:0]  r2_read_address = 9'd384 + r2_read_word;
    wire [8:0]  r1_write_address = 9'd256 + r1_write_word;
    wire [8:0]  r1_read_address = 9'd256 + r1_read_word;
    wire        upper_read_p3 = (line_output & (slot_upper == 2'd0)) | (line_level & (slot_lower == 2'd0));
    wire        upper_read_p4 = (line_output & (slot_upper == 2'd1)) | (line_level & (slot_lower == 2'd1));
    wire        upper_read_p5 = (line_output & (slot_upper == 2'd2)) | (line_level & (slot_lower == 2'd2));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_p0_en0 <= 1'b0;
            sram_p1_en0 <= 1'b0;
            sram_p2_en0 <= 1'b0;
            sram_p3_en0 <= 1'b0;
            sram_p4_en0 <= 1'b0;
            sram_p5_en0 <= 1'b0;
            sram_p6_en0 <= 1'b0;
            sram_p0_en1 <= 1'b0;
            sram_p1_en1 <= 1'b0;
            sram_p2_en1 <= 1'b0;
            sram_p3_en1 <= 1'b0;
            sram_p4_en1 <= 1'b0;
            sram_p5_en1 <= 1'b0;
            sram_p6_en1 <= 1'b0;
        end else begin
            sram_p0_en0 <= b_write_issue & (ring_write[10:9] == 2'd0);
            sram_p1_en0 <= b_write_issue & (ring_write[10:9] == 2'd1);
            sram_p2_en0 <= b_write_issue & (ring_write[10:9] == 2'd2);
            sram_p0_en1 <= b_read_issue & (ring_read[10:9] == 2'd0);
            sram_p1_en1 <= b_read_issue & (ring_read[10:9] == 2'd1);
            sram_p2_en1 <= b_read_issue & (ring_read[10:9] == 2'd2);
            sram_p6_en0 <= ps_write_issue;
            sram_p6_en1 <= ps_read_issue;
            if (THREE) begin
                sram_p3_en0 <= (g1_write_issue & (slot_write == 2'd0)) | (r1_write_issue & slot_r1_read);
                sram_p4_en0 <= (g1_write_issue & (slot_write == 2'd1)) | (r1_write_issue & ~slot_r1_read);
                sram_p5_en0 <= (g1_write_issue & (slot_write == 2'd2)) | g2_write_issue | r2_write_issue;
                sram_p3_en1 <= (upper_read_issue & upper_read_p3) | (r1_read_issue & ~slot_r1_read);
                sram_p4_en1 <= (upper_read_issue & upper_read_p4) | (r1_read_issue & slot_r1_read);
                sram_p5_en1 <= (upper_read_issue & upper_read_p5) | g2_read_issue | r2_read_issue;
            end else begin
                sram_p3_en0 <= g1_write_issue;
                sram_p4_en0 <= r1_write_issue;
                sram_p5_en0 <= 1'b0;
                sram_p3_en1 <= upper_read_issue;
                sram_p4_en1 <= r1_read_issue;
                sram_p5_en1 <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        sram_p0_addr0 <= ring_write[8:0];
        sram_p1_addr0 <= ring_write[8:0];
        sram_p2_addr0 <= ring_write[8:0];
        sram_p0_wdata0 <= b_write_data;
        sram_p1_wdata0 <= b_write_data;
        sram_p2_wdata0 <= b_write_data;
        sram_p0_addr1 <= ring_read[8:0];
        sram_p1_addr1 <= ring_read[8:0];
        sram_p2_addr1 <= ring_read[8:0];
        sram_p6_addr0 <= ps_write_word;
        sram_p6_wdata0 <= ps_write_data;
        sram_p6_addr1 <= ps_read_word;
        if (THREE) begin
            sram_p3_addr0 <= g1_write_issue ? g1_write_word : r1_write_address;
            sram_p4_addr0 <= g1_write_issue ? g1_write_word : r1_write_address;
            sram_p3_wdata0 <= g1_write_issue ? g1_write_data : {2'd0, r1_write_data};
            sram_p4_wdata0 <= g1_write_issue ? g1_write_data : {2'd0, r1_write_data};
            sram_p3_addr1 <= upper_read_issue ? upper_read_word : r1_read_address;
            sram_p4_addr1 <= upper_read_issue ? upper_read_word : r1_read_address;
        end else begin
            sram_p3_addr0 <= g1_write_word;
            sram_p4_addr0 <= r1_write_word;
            sram_p3_wdata0 <= g1_write_data;
            sram_p4_wdata0 <= {2'd0, r1_write_data};
            sram_p3_addr1 <= upper_read_word;
            sram_p4_addr1 <= r1_read_word;
        end
        if (g1_write_issue) begin
            sram_p5_addr0 <= g1_write_word;
            sram_p5_wdata0 <= g1_write_data;
        end else if (g2_write_issue) begin
            sram_p5_addr0 <= g2_write_address;
            sram_p5_wdata0 <= g2_write_data;
        end else begin
            sram_p5_addr0 <= r2_write_address;
            sram_p5_wdata0 <= r2_write_data;
        end
        if (upper_read_issue) begin
            sram_p5_addr1 <= upper_read_word;
        end else if (g2_read_issue) begin
            sram_p5_addr1 <= g2_read_address;
        end else begin
            sram_p5_addr1 <= r2_read_address;
        end
    end

endmodule

`default_nettype wire
