`default_nettype none

module vnf_pyramid_band (
    input  wire              clk,
    input  wire [10:0]       line_cycle,
    input  wire [3:0]        line_phase,
    input  wire [10:0]       frame_width,
    input  wire              line_mirror,
    input  wire              line_stored,
    input  wire [1:0]        slot_upper,
    input  wire [1:0]        slot_lower,
    input  wire              slot_r1_read,
    input  wire signed [8:0] g1,
    input  wire [7:0]        weight_level,
    input  wire [29:0]       p3_read_data,
    input  wire [29:0]       p4_read_data,
    input  wire [26:0]       p5_read_data,
    output wire signed [8:0] upper_g1,
    output wire signed [8:0] upper_g1_previous,
    output wire signed [8:0] lower_g1,
    output wire signed [8:0] lower_g1_previous,
    output wire signed [9:0] upper_r1,
    output wire signed [9:0] upper_r1_previous,
    output wire signed [9:0] lower_r1,
    output wire signed [9:0] lower_r1_previous,
    output wire [29:0]       r1_write_data,
    output wire [31:0]       g2_write_data,
    output wire [31:0]       r2_write_data
);

    integer stage;

    // stored G1 rows above the current one
    wire [26:0] upper_read_data = (slot_upper == 2'd0) ? p3_read_data[26:0] : ((slot_upper == 2'd1) ? p4_read_data[26:0] : p5_read_data[26:0]);
    wire [26:0] lower_read_data = (slot_lower == 2'd0) ? p3_read_data[26:0] : ((slot_lower == 2'd1) ? p4_read_data[26:0] : p5_read_data[26:0]);
    wire signed [8:0] upper_sample;
    wire signed [8:0] lower_sample;

    vnf_pyramid_reader #(.WIDTH(9), .PERIOD(6), .PHASE(3)) u_upper_reader (
        .clk (clk), .line_phase (line_phase), .read_data (upper_read_data), .sample (upper_sample)
    );

    vnf_pyramid_reader #(.WIDTH(9), .PERIOD(6), .PHASE(3)) u_lower_reader (
        .clk (clk), .line_phase (line_phase), .read_data (lower_read_data), .sample (lower_sample)
    );

    reg signed [8:0] upper_delay [1:6];
    reg signed [8:0] lower_delay [1:6];

    always @(posedge clk) begin
        if (line_cycle[0]) begin
            upper_delay[1] <= upper_sample;
            lower_delay[1] <= lower_sample;
            for (stage = 2; stage <= 6; stage = stage + 1) begin
                upper_delay[stage] <= upper_delay[stage - 1];
                lower_delay[stage] <= lower_delay[stage - 1];
            end
        end
    end

    assign upper_g1 = upper_delay[5];
    assign upper_g1_previous = upper_delay[6];
    assign lower_g1 = lower_delay[5];
    assign lower_g1_previous = lower_delay[6];

    // vertical reduce of level 1, the first row mirrored
    wire signed [8:0]  above = line_mirror ? g1 : upper_sample;
    wire signed [10:0] above_wide = {{2{above[8]}}, above};
    wire signed [10:0] lower_twice = {lower_sample[8], lower_sample, 1'b0};
    wire signed [10:0] g1_wide = {{2{g1[8]}}, g1};
    wire signed [10:0] down_sum = above_wide + lower_twice + g1_wide;
    reg  signed [10:0] down [0:2];

    always @(posedge clk) begin
        if (!line_cycle[0]) begin
            down[0] <= down_sum;
            down[1] <= down[0];
            down[2] <= down[1];
        end
    end

    // horizontal reduce to G2, the first column mirrored
    wire signed [10:0] left = (line_cycle == 11'd9) ? down[0] : down[2];
    wire signed [12:0] left_wide = {{2{left[10]}}, left};
    wire signed [12:0] centre_twice = {down[1][10], down[1], 1'b0};
    wire signed [12:0] right_wide = {{2{down[0][10]}}, down[0]};

    /* verilator lint_off UNUSEDSIGNAL */
    // G2 keeps bits 12:4 of the rounded sum
    wire signed [12:0] g2_sum = left_wide + centre_twice + right_wide + 13'sd8;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  signed [8:0]  g2;
    reg  signed [8:0]  r2;
    wire signed [8:0]  r2_scaled;

    vnf_pyramid_mulw #(.VALUE_BITS(9), .RESULT_BITS(9)) u_r2_mulw (
        .weight (weight_level), .value (g2), .result (r2_scaled)
    );

    always @(posedge clk) begin
        if (line_cycle[1:0] == 2'd1) begin
            g2 <= g2_sum[12:4];
        end
        if (line_cycle[1:0] == 2'd2) begin
            r2 <= r2_scaled;
        end
    end

    // G2 and R2 of the row, computed or stored in P5
    wire signed [8:0] g2_stored;
    wire signed [8:0] r2_stored;

    vnf_pyramid_reader #(.WIDTH(9), .PERIOD(12), .PHASE(7)) u_g2_reader (
        .clk (clk), .line_phase (line_phase), .read_data (p5_read_data[26:0]), .sample (g2_stored)
    );

    vnf_pyramid_reader #(.WIDTH(9), .PERIOD(12), .PHASE(8)) u_r2_reader (
        .clk (clk), .line_phase (line_phase), .read_data (p5_read_data[26:0]), .sample (r2_stored)
    );

    wire signed [8:0] g2_row = line_stored ? g2_stored : g2;
    wire signed [8:0] r2_row = line_stored ? r2_stored : r2;
    reg  signed [8:0] g2_previous;
    reg  signed [8:0] g2_previous2;
    reg  signed [8:0] r2_previous;
    reg  signed [8:0] r2_previous2;

    always @(posedge clk) begin
        if (line_cycle[1:0] == 2'd1) begin
            g2_previous <= g2_row;
            g2_previous2 <= g2_previous;
        end
        if (line_cycle[1:0] == 2'd2) begin
            r2_previous <= r2_row;
            r2_previous2 <= r2_previous;
        end
    end

    assign g2_write_data = {5'd0, g2, g2_previous, g2_previous2};
    assign r2_write_data = {5'd0, r2, r2_previous, r2_previous2};

    // expand from level 2, horizontal only
    wire signed [9:0] g2_previous_wide = {g2_previous[8], g2_previous};
    wire signed [9:0] g2_row_wide = {g2_row[8], g2_row};
    wire signed [9:0] r2_previous_wide = {r2_previous[8], r2_previous};
    wire signed [9:0] r2_row_wide = {r2_row[8], r2_row};

    /* verilator lint_off UNUSEDSIGNAL */
    // each average keeps the bits above its rounding shift
    wire signed [9:0] g2_pair = g2_previous_wide + g2_row_wide + 10'sd1;
    wire signed [9:0] r2_pair = r2_previous_wide + r2_row_wide + 10'sd1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire              g2_right = (line_cycle == frame_width + 11'd10);
    wire              r2_right = (line_cycle == frame_width + 11'd11);
    reg  signed [8:0] g2_expanded;
    reg  signed [8:0] r2_expanded;

    always @(posedge clk) begin
        if (line_cycle[1:0] == 2'd0) begin
            g2_expanded <= g2_row;
        end else if (line_cycle[1:0] == 2'd2) begin
            g2_expanded <= g2_right ? g2_previous : g2_pair[9:1];
        end
        if (line_cycle[1:0] == 2'd1) begin
            r2_expanded <= r2_row;
        end else if (line_cycle[1:0] == 2'd3) begin
            r2_expanded <= r2_right ? r2_previous : r2_pair[9:1];
        end
    end

    // level 1 band and its blend
    reg  signed [9:0]  l1;
    reg         [7:0]  weight_delay [1:2];
    reg  signed [9:0]  l1_scaled;
    reg  signed [9:0]  r1;
    reg  signed [9:0]  r1_previous;
    reg  signed [9:0]  r1_previous2;
    wire signed [9:0]  l1_rounded;
    wire signed [10:0] r1_sum = {l1_scaled[9], l1_scaled} + {{2{r2_expanded[8]}}, r2_expanded};

    vnf_pyramid_mulw #(.VALUE_BITS(10), .RESULT_BITS(10)) u_l1_mulw (
        .weight (weight_delay[2]), .value (l1), .result (l1_rounded)
    );

    always @(posedge clk) begin
        if (line_cycle[0]) begin
            l1 <= lower_delay[3] - g2_expanded;
            weight_delay[1] <= weight_level;
            weight_delay[2] <= weight_delay[1];
            if (r1_sum < -11'sd512) begin
                r1 <= -10'sd512;
            end else if (r1_sum > 11'sd511) begin
                r1 <= 10'sd511;
            end else begin
                r1 <= r1_sum[9:0];
            end
            r1_previous <= r1;
            r1_previous2 <= r1_previous;
        end else begin
            l1_scaled <= l1_rounded;
        end
    end

    assign r1_write_data = {r1, r1_previous, r1_previous2};
    assign lower_r1 = r1;
    assign lower_r1_previous = r1_previous;

    // stored R1 row above
    wire [29:0] r1_read_data = slot_r1_read ? p4_read_data[29:0] : p3_read_data[29:0];
    wire signed [9:0] r1_stored;
    reg  signed [9:0] r1_stored_previous;

    vnf_pyramid_reader #(.WIDTH(10), .PERIOD(6), .PHASE(13)) u_r1_reader (
        .clk (clk), .line_phase (line_phase), .read_data (r1_read_data), .sample (r1_stored)
    );

    always @(posedge clk) begin
        if (line_cycle[0]) begin
            r1_stored_previous <= r1_stored;
        end
    end

    assign upper_r1 = r1_stored;
    assign upper_r1_previous = r1_stored_previous;

endmodule

`default_nettype wire
