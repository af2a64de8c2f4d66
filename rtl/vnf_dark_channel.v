`default_nettype none

module vnf_dark_channel (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        frame_start,
    input  wire        frame_abort,
    input  wire        airlight_update,
    input  wire [2:0]  airlight_shift,
    input  wire [7:0]  airlight_default,
    output reg  [15:0] airlight,
    output reg         airlight_measured,
    output reg  [7:0]  frame_airlight,

    input  wire        pass_start,
    input  wire [4:0]  row_above,
    input  wire [4:0]  row,
    input  wire [4:0]  row_below,
    input  wire [5:0]  block_count,
    output reg         pass_done,

    output reg         sram_a_en1,
    output reg  [8:0]  sram_a_addr1,
    /* verilator lint_off UNUSEDSIGNAL */
    // the history word leaves bits 31:24 free
    input  wire [31:0] sram_a_rdata1,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        weight_busy,
    output reg         dark_valid,
    output reg  [5:0]  dark_block,
    output reg  [7:0]  dark,
    output reg  [7:0]  dark_mean_y,
    output reg  [7:0]  dark_mean_n
);

    // history ring of five block rows after the accumulators
    function [8:0] history_base;
        input [4:0] history_row;
        reg [4:0] folded;
        begin
            folded = (history_row >= 5'd20) ? history_row - 5'd20 : history_row;
            folded = (folded >= 5'd10) ? folded - 5'd10 : folded;
            folded = (folded >= 5'd5) ? folded - 5'd5 : folded;
            history_base = 9'd80 + {1'b0, folded[2:0], 5'd0} + {3'd0, folded[2:0], 3'd0};
        end
    endfunction

    localparam IDLE = 2'd0;
    localparam COLUMN = 2'd1;
    localparam BLOCK = 2'd2;
    localparam DRAIN = 2'd3;

    reg [1:0] state;
    reg [2:0] step;
    reg [5:0] column;
    reg [5:0] count;
    reg [5:0] block;
    reg [8:0] base_above;
    reg [8:0] base_row;
    reg [8:0] base_below;

    // sliding window of column minima
    // Columns are visited in the order 1, 0, 1, 2 .. NX - 1, NX - 2, so the
    // window carries the mirrored border columns and needs no multiplexers.
    wire [5:0] next_column = (count == 6'd0) ? 6'd0 :
                             (count == block_count) ? block_count - 6'd2 :
                             column + 6'd1;

    reg [7:0] column_min;
    reg [7:0] left_min;
    reg [7:0] center_min;
    reg [7:0] right_min;
    reg [7:0] center_mean_y;
    reg [7:0] center_mean_n;
    reg [7:0] right_mean_y;
    reg [7:0] right_mean_n;

    wire [7:0] read_min = sram_a_rdata1[23:16];
    wire [7:0] lower_min = (read_min < column_min) ? read_min : column_min;

    wire       emit = (state == BLOCK) & ~weight_busy & ~dark_valid;
    wire       last_count = (count == block_count + 6'd2);
    wire [7:0] near_min = (left_min < center_min) ? left_min : center_min;
    wire [7:0] block_min = (right_min < near_min) ? right_min : near_min;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 3'd0;
            column <= 6'd0;
            count <= 6'd0;
            block <= 6'd0;
            pass_done <= 1'b0;
            dark_valid <= 1'b0;
            sram_a_en1 <= 1'b0;
        end else if (frame_abort) begin
            state <= IDLE;
            pass_done <= 1'b0;
            dark_valid <= 1'b0;
            sram_a_en1 <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            dark_valid <= 1'b0;
            sram_a_en1 <= 1'b0;
            case (state)
                IDLE: begin
                    if (pass_start) begin
                        state <= COLUMN;
                        step <= 3'd0;
                        column <= 6'd1;
                        count <= 6'd0;
                        block <= 6'd0;
                    end
                end
                COLUMN: begin
                    step <= step + 3'd1;
                    sram_a_en1 <= (step <= 3'd2);
                    if (step == 3'd5) begin
                        count <= count + 6'd1;
                        column <= next_column;
                        state <= (count <= 6'd1) ? COLUMN : BLOCK;
                        step <= 3'd0;
                    end
                end
                BLOCK: begin
                    if (emit) begin
                        dark_valid <= 1'b1;
                        block <= block + 6'd1;
                        state <= last_count ? DRAIN : COLUMN;
                    end
                end
                default: begin
                    if (!weight_busy && !dark_valid) begin
                        pass_done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            base_above <= history_base(row_above);
            base_row <= history_base(row);
            base_below <= history_base(row_below);
        end
        if (state == COLUMN) begin
            if (step == 3'd0) begin
                sram_a_addr1 <= base_above + {3'd0, column};
            end
            if (step == 3'd1) begin
                sram_a_addr1 <= base_row + {3'd0, column};
            end
            if (step == 3'd2) begin
                sram_a_addr1 <= base_below + {3'd0, column};
            end
            if (step == 3'd3) begin
                column_min <= read_min;
            end
            if (step == 3'd4) begin
                column_min <= lower_min;
                right_mean_y <= sram_a_rdata1[15:8];
                right_mean_n <= sram_a_rdata1[7:0];
                center_mean_y <= right_mean_y;
                center_mean_n <= right_mean_n;
            end
            if (step == 3'd5) begin
                left_min <= center_min;
                center_min <= right_min;
                right_min <= lower_min;
            end
        end
        if (emit) begin
            dark_block <= block;
            dark <= block_min;
            dark_mean_y <= center_mean_y;
            dark_mean_n <= center_mean_n;
        end
    end

    // frame statistic, the largest dark * 256 + mean_y
    reg [15:0] best_key;

    always @(posedge clk) begin
        if (frame_start) begin
            best_key <= 16'd0;
        end else if (dark_valid && {dark, dark_mean_y} > best_key) begin
            best_key <= {dark, dark_mean_y};
        end
    end

    // airlight smoothing at the end of a clean frame
    wire signed [16:0] airlight_error = {1'b0, best_key[7:0], 8'd0} - {1'b0, airlight};
    /* verilator lint_off UNUSEDSIGNAL */
    // the smoothed airlight stays within 0 to 65280, so 16 bits of the step suffice
    wire signed [16:0] airlight_step = airlight_error >>> airlight_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]        airlight_next = airlight + airlight_step[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            airlight <= 16'd0;
            airlight_measured <= 1'b0;
            frame_airlight <= 8'd255;
        end else begin
            if (airlight_update) begin
                airlight_measured <= 1'b1;
                airlight <= airlight_measured ? airlight_next : {best_key[7:0], 8'd0};
            end
            if (frame_start) begin
                frame_airlight <= airlight_measured ? airlight[15:8] : airlight_default;
            end
        end
    end

endmodule

`default_nettype wire
