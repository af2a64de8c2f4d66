`default_nettype none

module vnf_decimator (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        frame_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    // widths and words keep their full bus width, only some bits are needed
    input  wire [10:0] frame_width,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        input_done,
    input  wire        beat_valid,
    input  wire        beat_flush,
    input  wire [10:0] beat_x,
    input  wire [9:0]  beat_y,
    input  wire [7:0]  beat_luma,
    input  wire [7:0]  beat_min,
    input  wire [7:0]  beat_nir,

    output reg         sram_a_en0,
    output reg         sram_a_we0,
    output wire [3:0]  sram_a_wmask0,
    output reg  [8:0]  sram_a_addr0,
    output reg  [31:0] sram_a_wdata0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sram_a_rdata0,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         row_done,
    output reg  [4:0]  row_index,
    output reg         frame_done
);

    wire       pixel = beat_valid & ~beat_flush;
    wire [4:0] offset = beat_x[4:0];
    wire [4:0] line = beat_y[4:0];
    wire [5:0] block_x = beat_x[10:5];
    wire [5:0] last_block_x = frame_width[10:5] - 6'd1;

    // line segment of 32 pixels
    reg [7:0]  segment_min;
    reg [12:0] segment_luma;
    reg [12:0] segment_nir;

    always @(posedge clk) begin
        if (pixel) begin
            if (offset == 5'd0) begin
                segment_min <= beat_min;
                segment_luma <= {5'd0, beat_luma};
                segment_nir <= {5'd0, beat_nir};
            end else begin
                segment_min <= (beat_min < segment_min) ? beat_min : segment_min;
                segment_luma <= segment_luma + {5'd0, beat_luma};
                segment_nir <= segment_nir + {5'd0, beat_nir};
            end
        end
    end

    // accumulator reads while the segment runs
    wire read_first = pixel & (line != 5'd0) & (offset == 5'd4);
    wire read_second = pixel & (line != 5'd0) & (offset == 5'd5);

    reg [2:0]  first_word_wait;
    reg [25:0] first_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_word_wait <= 3'd0;
        end else if (frame_abort) begin
            first_word_wait <= 3'd0;
        end else begin
            first_word_wait <= {first_word_wait[1:0], read_first};
        end
    end

    // the second word stays in the capture register until the next read
    always @(posedge clk) begin
        if (first_word_wait[2]) begin
            first_word <= sram_a_rdata0[25:0];
        end
    end

    // segment end
    reg       finish_valid;
    reg       finish_first_line;
    reg       finish_last_line;
    reg       finish_last_block;
    reg [5:0] finish_block;
    reg [4:0] finish_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_valid <= 1'b0;
        end else begin
            finish_valid <= pixel & (offset == 5'd31) & ~frame_abort;
        end
    end

    always @(posedge clk) begin
        if (pixel && offset == 5'd31) begin
            finish_first_line <= (line == 5'd0);
            finish_last_line <= (line == 5'd31);
            finish_last_block <= (block_x == last_block_x);
            finish_block <= block_x;
            finish_row <= beat_y[9:5];
        end
    end

    // block sums
    wire [17:0] previous_luma = finish_first_line ? 18'd0 : first_word[25:8];
    wire [17:0] previous_nir = finish_first_line ? 18'd0 : sram_a_rdata0[17:0];
    wire [7:0]  previous_min = finish_first_line ? 8'hff : first_word[7:0];

    // history slot, the block row modulo five
    wire [4:0] row_below_20 = (finish_row >= 5'd20) ? finish_row - 5'd20 : finish_row;
    wire [4:0] row_below_10 = (row_below_20 >= 5'd10) ? row_below_20 - 5'd10 : row_below_20;
    wire [2:0] history_slot = (row_below_10 >= 5'd5) ? row_below_10[2:0] - 3'd5 : row_below_10[2:0];

    reg        sum_valid;
    reg        sum_last_line;
    reg        sum_last_block;
    reg [4:0]  sum_row;
    reg [5:0]  sum_block;
    reg [8:0]  sum_history_address;
    reg [17:0] sum_luma;
    reg [17:0] sum_nir;
    reg [7:0]  sum_min;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= finish_valid & ~frame_abort;
        end
    end

    always @(posedge clk) begin
        if (finish_valid) begin
            sum_last_line <= finish_last_line;
            sum_last_block <= finish_last_block;
            sum_row <= finish_row;
            sum_block <= finish_block;
            sum_history_address <= 9'd80 + {1'b0, history_slot, 5'd0} + {3'd0, history_slot, 3'd0} + {3'd0, finish_block};
            sum_luma <= previous_luma + {5'd0, segment_luma};
            sum_nir <= previous_nir + {5'd0, segment_nir};
            sum_min <= (segment_min < previous_min) ? segment_min : previous_min;
        end
    end

    // history word
    // A sum of at most 255 * 1024 cannot carry out of the rounded mean.
    wire [7:0]  mean_luma = sum_luma[17:10] + {7'd0, sum_luma[9]};
    wire [7:0]  mean_nir = sum_nir[17:10] + {7'd0, sum_nir[9]};
    wire [31:0] history_word = {8'd0, sum_min, mean_luma, mean_nir};

    // second accumulator word one cycle later
    reg        second_write;
    reg [17:0] second_nir;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_write <= 1'b0;
        end else begin
            second_write <= sum_valid & ~sum_last_line & ~frame_abort;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            second_nir <= sum_nir;
        end
    end

    // sram a port 0
    // A block's writes come two and three cycles after its last pixel, and the
    // next accumulator read needs at least four more pixels, so they never meet.
    assign sram_a_wmask0 = 4'hf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_a_en0 <= 1'b0;
            sram_a_we0 <= 1'b0;
        end else begin
            sram_a_en0 <= (sum_valid | second_write | read_first | read_second) & ~frame_abort;
            sram_a_we0 <= sum_valid | second_write;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            if (sum_last_line) begin
                sram_a_addr0 <= sum_history_address;
                sram_a_wdata0 <= history_word;
            end else begin
                sram_a_addr0 <= {2'd0, sum_block, 1'b0};
                sram_a_wdata0 <= {6'd0, sum_luma, sum_min};
            end
        end else if (second_write) begin
            sram_a_addr0 <= {2'd0, sum_block, 1'b1};
            sram_a_wdata0 <= {14'd0, second_nir};
        end else if (read_first) begin
            sram_a_addr0 <= {2'd0, block_x, 1'b0};
        end else if (read_second) begin
            sram_a_addr0 <= {2'd0, block_x, 1'b1};
        end
    end

    // row and frame events, after the last history write has gone in
    reg       row_written;
    reg [1:0] input_done_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_written <= 1'b0;
            row_done <= 1'b0;
            row_index <= 5'd0;
            frame_done <= 1'b0;
            input_done_delay <= 2'd0;
        end else if (frame_abort) begin
            row_written <= 1'b0;
            row_done <= 1'b0;
            frame_done <= 1'b0;
            input_done_delay <= 2'd0;
        end else begin
            row_written <= sum_valid & sum_last_line & sum_last_block;
            row_done <= row_written;
            if (row_written) begin
                row_index <= sum_row;
            end
            input_done_delay <= {input_done_delay[0], input_done};
            frame_done <= input_done_delay[1];
        end
    end

endmodule

`default_nettype wire
