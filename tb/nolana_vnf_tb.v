`timescale 1ns / 1ps

module nolana_vnf_tb;

    localparam integer LAG = 4;
    localparam integer FORMAT = 32'h7B000001;
    localparam integer MAX_FRAMES = 128;
    localparam integer MAX_OPS = 2048;
    localparam integer OWN_WORDS = 1 << 21;
    localparam integer SHARED_WORDS = 3 * 1280 * 960 + 2;
    localparam integer QUEUE = 64;
    localparam integer PIXEL_SENTINEL = 32'hA5C30F5A;

    // frame flags and injected errors
    localparam integer CHECKED = 1;
    localparam integer WAIT_GO = 2;
    localparam integer SHARED = 4;
    localparam integer NO_TUSER = 8;
    localparam integer USES_MAP = 16;
    localparam integer SHORT = 1;
    localparam integer LONG = 2;
    localparam integer EARLY = 3;
    localparam integer GAP = 4;
    localparam integer HBLANK = 5;
    localparam integer GAP_LINES = 6;
    localparam integer EARLY_PAIR = 7;
    localparam integer GAP_SHORT = 8;
    localparam integer SHORT_RUSH = 9;

    // header flags
    localparam integer USES_SHARED = 1;
    localparam integer CONSTANT_LATENCY = 2;
    localparam integer FIGURES = 4;
    localparam integer MAP_TIMING = 8;

    // script ops
    localparam integer OP_END = 0;
    localparam integer OP_WAIT_CFG = 1;
    localparam integer OP_WAIT_PIX = 2;
    localparam integer OP_WAIT_POS = 3;
    localparam integer OP_WRITE = 4;
    localparam integer OP_READ = 5;
    localparam integer OP_POLL = 6;
    localparam integer OP_PIX_RESET = 7;
    localparam integer OP_CFG_RESET = 8;
    localparam integer OP_GO = 9;
    localparam integer OP_READ_MONO = 11;
    localparam integer OP_WAIT_IDLE = 12;
    localparam integer OP_CFG_RESET_START = 13;
    localparam integer OP_TEST_RESET = 14;

    // clocks
    real pix_period;
    reg pix_clk = 1'b0;
    reg cfg_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", pix_period)) begin
            pix_period = 11.627;
        end
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
    end

    initial begin
        #7.3;
        forever #25.0 cfg_clk = ~cfg_clk;
    end

    // ports
    reg         pix_rst_n = 1'b1;
    reg         cfg_rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg  [31:0] s_axis_tdata = 32'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tuser = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    wire [7:0]  m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    nolana_vnf dut (
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // case files
    reg [31:0] header [0:15];
    reg [31:0] frame_table [0:MAX_FRAMES*16-1];
    reg [31:0] script [0:MAX_OPS*8-1];
    reg [31:0] own_pixels [0:OWN_WORDS-1];
    reg [7:0]  own_expect [0:OWN_WORDS-1];
    reg [31:0] shared_pixels [0:SHARED_WORDS-1];
    reg [7:0]  shared_expect [0:SHARED_WORDS-1];

    string test_name;
    string case_root;
    string case_dir;
    integer seed;
    reg loaded = 1'b0;

    reg [63:0] cycle = 64'd0;
    reg [63:0] cfg_cycle = 64'd0;
    integer errors = 0;
    reg finished = 1'b0;
    integer accesses = 0;

    task automatic fail(input string message);
        if (finished) begin
            return;
        end
        errors = errors + 1;
        if (errors <= 40) begin
            $display("BENCH ERROR at pix cycle %0d: %s", cycle, message);
        end
        if (errors == 40) begin
            $display("BENCH ERROR: later errors are counted but not printed");
        end
        if (errors >= 2000) begin
            finish_run();
        end
    endtask

    function automatic reg readable(input string path);
        integer handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("BENCH ERROR: cannot read %s (the cases are written by tests/cases/generate.py)", path);
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // binary data files end in a sentinel, so a short file shows as a wrong sentinel
    function automatic reg read_words(input string path, input integer words, input reg shared);
        integer handle;
        integer count;
        handle = $fopen(path, "rb");
        if (handle == 0) begin
            $display("BENCH ERROR: cannot read %s (the cases are written by tests/cases/generate.py)", path);
            return 1'b0;
        end
        if (shared) begin
            count = $fread(shared_pixels, handle, 0, words + 1);
        end else begin
            count = $fread(own_pixels, handle, 0, words + 1);
        end
        $fclose(handle);
        if (count != 4 * (words + 1) || (shared ? shared_pixels[words] : own_pixels[words]) != PIXEL_SENTINEL) begin
            $display("BENCH ERROR: %s holds %0d bytes, not %0d words and the sentinel", path, count, words);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic reg read_bytes(input string path, input integer bytes, input reg shared);
        integer handle;
        integer count;
        handle = $fopen(path, "rb");
        if (handle == 0) begin
            $display("BENCH ERROR: cannot read %s (the cases are written by tests/cases/generate.py)", path);
            return 1'b0;
        end
        if (shared) begin
            count = $fread(shared_expect, handle, 0, bytes + 2);
        end else begin
            count = $fread(own_expect, handle, 0, bytes + 2);
        end
        $fclose(handle);
        if (count != bytes + 2 || (shared ? {shared_expect[bytes], shared_expect[bytes + 1]}
                                          : {own_expect[bytes], own_expect[bytes + 1]}) != 16'hA55A) begin
            $display("BENCH ERROR: %s holds %0d bytes, not %0d and the sentinel", path, count, bytes);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic stop_loading(input string message);
        $display("BENCH ERROR: %s", message);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
    endtask

    initial begin : load
        string path;
        string shared_path;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "build/cases";
        end
        case_dir = test_name;
        if ($value$plusargs("seed=%d", seed)) begin
            case_dir = $sformatf("%s_%0d", test_name, seed);
        end
        path = {case_root, "/", case_dir, "/"};
        shared_path = {case_root, "/full/"};
        if (!readable({path, "header.hex"}) || !readable({path, "frames.hex"}) || !readable({path, "script.hex"})) begin
            stop_loading("case files missing");
        end else begin
            $readmemh({path, "header.hex"}, header);
            if (header[0] != FORMAT || header[1] > MAX_FRAMES || header[2] > MAX_OPS || header[5] >= OWN_WORDS
                    || header[6] >= OWN_WORDS - 1) begin
                stop_loading({path, "header.hex is not a case header of this bench"});
            end else begin
                $readmemh({path, "frames.hex"}, frame_table);
                $readmemh({path, "script.hex"}, script);
                if (!read_words({path, "pixels.bin"}, header[5], 1'b0) || !read_bytes({path, "expect.bin"}, header[6], 1'b0)) begin
                    stop_loading("case data unreadable");
                end else if ((header[3] & USES_SHARED) != 0) begin
                    if (!read_words({shared_path, "pixels.bin"}, header[7], 1'b1)
                            || !read_bytes({shared_path, "expect.bin"}, header[8], 1'b1)) begin
                        stop_loading("shared case data unreadable");
                    end
                end
            end
        end
        if (!finished) begin
            $display("bench: %s, case %s/%s, %0d frames (%0d checked), %0d script ops", test_name, case_root,
                     case_dir, header[1], header[9], header[2]);
            loaded = 1'b1;
        end
    end

    always @(posedge pix_clk) begin
        cycle <= cycle + 64'd1;
        if (loaded && cycle > {32'd0, header[4]}) begin
            fail($sformatf("watchdog: the run did not end within %0d pix cycles", header[4]));
            finish_run();
        end
    end

    always @(posedge cfg_clk) begin
        cfg_cycle <= cfg_cycle + 64'd1;
    end

    function automatic [31:0] frame_word(input integer frame, input integer word);
        frame_word = frame_table[frame * 16 + word];
    endfunction

    // video source
    localparam integer S_LOAD = 0;
    localparam integer S_START = 1;
    localparam integer S_LINE = 2;
    localparam integer S_HOLE = 3;
    localparam integer S_BLANK = 4;
    localparam integer S_DONE = 5;

    integer src_state = S_LOAD;
    integer src_frame = 0;
    integer src_x = 0;
    integer src_y = 0;
    integer src_length = 0;
    integer hole_left = 0;
    reg [31:0] f_flags;
    reg [31:0] f_kind;
    reg [31:0] f_width;
    reg [31:0] f_height;
    reg [31:0] f_period;
    reg [31:0] f_gap;
    reg [31:0] f_pixel;
    reg [31:0] f_line;
    reg [31:0] f_x;
    reg [31:0] f_length;
    reg go_taken = 1'b0;
    integer go_count = 0;
    integer go_used = 0;
    reg [63:0] frame_reference = 64'd0;
    reg [63:0] line_start = 64'd0;
    reg [63:0] next_start = 64'd0;
    reg [63:0] last_line_start = 64'd0;
    reg [63:0] line_time [0:7];
    reg [63:0] start_cycle = 64'd0;
    integer start_frame = -1;
    reg [31:0] source_position = 32'd0;
    reg [31:0] line_position = 32'd0;
    reg [63:0] in_beats = 64'd0;
    reg [63:0] in_cycles = 64'd0;

    // expected output lines, pushed by the source and taken by the sink
    reg [63:0] queue_drive [0:QUEUE-1];
    reg [63:0] queue_input [0:QUEUE-1];
    reg [31:0] queue_frame [0:QUEUE-1];
    reg [31:0] queue_row [0:QUEUE-1];
    integer queue_write = 0;
    integer queue_read = 0;
    integer flush_left = 0;
    integer flush_frame = 0;
    integer flush_height = 0;
    reg [63:0] flush_base = 64'd0;
    reg [63:0] flush_period = 64'd0;
    reg ignore_output = 1'b0;

    function automatic integer line_length(input integer y);
        line_length = f_width;
        if (f_kind == SHORT && y >= f_line && y < f_line + (f_length > 0 ? f_length : 1)) begin
            line_length = f_x;
        end
        if ((f_kind == GAP_SHORT || f_kind == SHORT_RUSH) && y == f_line) begin
            line_length = f_x;
        end
        if (f_kind == LONG && y == f_line) begin
            line_length = f_width + f_x;
        end
    endfunction

    task automatic present(input integer x, input integer y);
        integer column;
        reg [31:0] index;
        column = x < f_width ? x : f_width - 1;
        index = f_pixel + y * f_width + column;
        s_axis_tdata <= (f_flags & SHARED) != 0 ? shared_pixels[index] : own_pixels[index];
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= (x == 0 && y == 0 && (f_flags & NO_TUSER) == 0)
                        || ((f_kind == EARLY || f_kind == EARLY_PAIR) && y == f_line && x == f_x)
                        || (f_kind == EARLY_PAIR && y == f_line && x == f_x + 1);
        s_axis_tlast <= x == src_length - 1;
        source_position <= ((src_frame + 1) << 23) | (y << 12) | x;
        if (x == 0) begin
            line_position <= ((src_frame + 1) << 23) | (y << 12);
        end
        src_x = x;
        src_y = y;
    endtask

    task automatic push(input [63:0] drive, input [63:0] input_time, input integer frame, input integer row);
        queue_drive[queue_write % QUEUE] <= drive;
        queue_input[queue_write % QUEUE] <= input_time;
        queue_frame[queue_write % QUEUE] <= frame;
        queue_row[queue_write % QUEUE] <= row;
        queue_write <= queue_write + 1;
        ignore_output <= 1'b0;
        if (queue_write - queue_read >= QUEUE - 1) begin
            fail("expected-output queue overflow");
        end
    endtask

    function automatic reg hole_before(input integer x, input integer y);
        hole_before = (f_kind == GAP && y == f_line && x == f_x) || (f_kind == GAP_LINES && y >= f_line && x == f_x)
                      || (f_kind == GAP_SHORT && y == f_line && x == f_x - 1);
    endfunction

    always @(posedge pix_clk) begin : source
        reg accepted;
        reg checked;
        integer row;
        integer step;
        if (loaded) begin
            accepted = s_axis_tvalid && s_axis_tready;
            checked = (f_flags & CHECKED) != 0;

            // flush lines of the last checked frame
            if (flush_left > 0) begin
                row = flush_height - flush_left;
                step = LAG - flush_left + 1;
                push(flush_base + 64'(step) * flush_period, line_time[row % 8], flush_frame, row);
                flush_left = flush_left - 1;
            end

            if (src_state == S_LINE && checked && s_axis_tvalid) begin
                in_cycles <= in_cycles + 64'd1;
                if (accepted) begin
                    in_beats <= in_beats + 64'd1;
                end else if (pix_rst_n) begin
                    fail($sformatf("beat (%0d, %0d) of frame %0d not accepted", src_x, src_y, src_frame));
                end
            end

            case (src_state)
                S_LOAD: begin
                    if (src_frame < header[1]) begin
                        f_flags = frame_word(src_frame, 0);
                        f_kind = frame_word(src_frame, 1);
                        f_width = frame_word(src_frame, 2);
                        f_height = frame_word(src_frame, 3);
                        f_period = frame_word(src_frame, 4);
                        f_gap = frame_word(src_frame, 5);
                        f_pixel = frame_word(src_frame, 6);
                        f_line = frame_word(src_frame, 8);
                        f_x = frame_word(src_frame, 9);
                        f_length = frame_word(src_frame, 10);
                        frame_reference = last_line_start;
                        go_taken = 1'b0;
                        src_state = S_START;
                    end else begin
                        src_state = S_DONE;
                    end
                end
                S_START: begin
                    if ((f_flags & WAIT_GO) != 0 && !go_taken) begin
                        if (go_count > go_used) begin
                            go_used = go_used + 1;
                            go_taken = 1'b1;
                            frame_reference = cycle;
                        end
                    end else if (cycle + 64'd1 >= frame_reference + {32'd0, f_gap}) begin
                        if ((f_flags & CHECKED) == 0) begin
                            $display("frame %0d: %0d x %0d from pix cycle %0d, cut by a stream error or a reset: its output is not specified and is not compared",
                                     src_frame, f_width, f_height, cycle + 1);
                            ignore_output <= 1'b1;
                        end else begin
                            $display("frame %0d: %0d x %0d from pix cycle %0d, line period %0d", src_frame, f_width,
                                     f_height, cycle + 1, f_period);
                        end
                        src_length = line_length(0);
                        present(0, 0);
                        start_cycle = cycle + 64'd1;
                        start_frame = src_frame;
                        src_state = S_LINE;
                    end
                end
                S_LINE: begin
                    if (accepted) begin
                        if (src_x == 0) begin
                            line_start = cycle;
                            if (checked) begin
                                line_time[src_y % 8] = cycle;
                                if (src_y >= LAG) begin
                                    push(cycle, line_time[(src_y - LAG) % 8], src_frame, src_y - LAG);
                                end
                                if (src_y == f_height - 1) begin
                                    flush_left = LAG;
                                    flush_base = cycle;
                                    flush_period = cycle - line_time[(src_y - 1) % 8];
                                    flush_frame = src_frame;
                                    flush_height = f_height;
                                end
                            end
                        end
                        if (src_x + 1 < src_length) begin
                            if (hole_before(src_x + 1, src_y)) begin
                                s_axis_tvalid <= 1'b0;
                                s_axis_tuser <= 1'b0;
                                s_axis_tlast <= 1'b0;
                                hole_left = f_length;
                                src_x = src_x + 1;
                                src_state = S_HOLE;
                            end else begin
                                present(src_x + 1, src_y);
                            end
                        end else if (f_kind == SHORT_RUSH && src_y == f_line && src_y + 1 < f_height) begin
                            // the next line follows at once, so its blanking error comes one cycle after the short line
                            src_length = line_length(src_y + 1);
                            present(0, src_y + 1);
                        end else begin
                            s_axis_tvalid <= 1'b0;
                            s_axis_tuser <= 1'b0;
                            s_axis_tlast <= 1'b0;
                            if (src_y + 1 < f_height) begin
                                next_start = line_start + {32'd0, f_period};
                                if (next_start < cycle + 64'd65) begin
                                    next_start = cycle + 64'd65;
                                end
                                if (f_kind == HBLANK && src_y + 1 == f_line) begin
                                    next_start = cycle + 64'd1 + {32'd0, f_length};
                                end
                                src_state = S_BLANK;
                            end else begin
                                last_line_start = line_start;
                                source_position <= ((src_frame + 1) << 23) | (32'h7FF << 12) | 32'hFFF;
                                line_position <= ((src_frame + 1) << 23) | (32'h7FF << 12);
                                src_frame = src_frame + 1;
                                src_state = S_LOAD;
                            end
                        end
                    end
                end
                S_HOLE: begin
                    hole_left = hole_left - 1;
                    if (hole_left <= 0) begin
                        present(src_x, src_y);
                        src_state = S_LINE;
                    end
                end
                S_BLANK: begin
                    if (cycle + 64'd1 >= next_start) begin
                        src_length = line_length(src_y + 1);
                        present(0, src_y + 1);
                        src_state = S_LINE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // output checker
    integer sink_x = 0;
    integer delay = 0;
    reg delay_known = 1'b0;
    integer frame_latency = 0;
    integer run_latency = -1;
    integer frames_compared = 0;
    integer map_frames = 0;
    integer frame_mismatches = 0;
    integer mismatches = 0;
    integer ignored_beats = 0;
    reg [63:0] out_beats = 64'd0;
    reg [63:0] out_cycles = 64'd0;
    reg [63:0] out_line_first = 64'd0;

    always @(posedge pix_clk) begin : sink
        reg head;
        reg [63:0] drive;
        reg [63:0] input_time;
        reg [63:0] due;
        reg [63:0] latency;
        integer frame;
        integer row;
        integer width;
        integer height;
        integer period;
        reg [31:0] index;
        reg [7:0] expected;
        reg want_user;
        reg want_last;
        if (loaded) begin
            head = queue_read != queue_write;
            if (head) begin
                drive = queue_drive[queue_read % QUEUE];
                input_time = queue_input[queue_read % QUEUE];
                frame = queue_frame[queue_read % QUEUE];
                row = queue_row[queue_read % QUEUE];
                width = frame_word(frame, 2);
                height = frame_word(frame, 3);
                period = frame_word(frame, 4);
                due = drive + 64'(sink_x) + 64'(delay);
            end
            if (m_axis_tvalid) begin
                if (!head) begin
                    if (ignore_output) begin
                        ignored_beats = ignored_beats + 1;
                    end else begin
                        fail("output beat while no output is expected");
                    end
                end else begin
                    if (!delay_known) begin
                        delay = 32'(cycle - drive - 64'(sink_x));
                        delay_known = 1'b1;
                        due = cycle;
                        $display("DELAY measured as %0d cycles (output beat after the input beat LAG lines below)", delay);
                        if (delay < 16 || delay > 60) begin
                            fail($sformatf("DELAY of %0d cycles is outside 16 to 60", delay));
                        end
                    end
                    if (cycle > due) begin
                        fail($sformatf("frame %0d pixel (%0d, %0d) came %0d cycles late", frame, sink_x, row, cycle - due));
                    end else if (cycle < due) begin
                        fail($sformatf("frame %0d pixel (%0d, %0d) came %0d cycles early", frame, sink_x, row, due - cycle));
                    end
                    index = frame_word(frame, 7) + row * width + sink_x;
                    expected = (frame_word(frame, 0) & SHARED) != 0 ? shared_expect[index] : own_expect[index];
                    want_user = sink_x == 0 && row == 0;
                    want_last = sink_x == width - 1;
                    if (m_axis_tdata != expected || m_axis_tuser != want_user || m_axis_tlast != want_last) begin
                        mismatches = mismatches + 1;
                        frame_mismatches = frame_mismatches + 1;
                        if (mismatches <= 12) begin
                            fail($sformatf("frame %0d pixel (%0d, %0d): F %0d TUSER %0d TLAST %0d, model F %0d TUSER %0d TLAST %0d",
                                           frame, sink_x, row, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                           expected, want_user, want_last));
                        end else begin
                            errors = errors + 1;
                        end
                    end
                    latency = cycle - input_time - 64'(sink_x);
                    if (sink_x == 0 && row == 0) begin
                        frame_latency = 32'(latency);
                        if (latency > 12 * period + 64) begin
                            fail($sformatf("latency %0d exceeds 12 lines plus 64 cycles (%0d)", latency, 12 * period + 64));
                        end
                    end else if (latency != 64'(frame_latency)) begin
                        fail($sformatf("frame %0d pixel (%0d, %0d): latency %0d differs from %0d",
                                       frame, sink_x, row, latency, frame_latency));
                    end
                    if (sink_x == 0) begin
                        out_line_first = cycle;
                    end
                    out_beats = out_beats + 64'd1;
                    sink_x = sink_x + 1;
                    if (sink_x == width) begin
                        out_cycles = out_cycles + (cycle - out_line_first + 64'd1);
                        sink_x = 0;
                        queue_read <= queue_read + 1;
                        if (row == height - 1) begin
                            frames_compared = frames_compared + 1;
                            if ((frame_word(frame, 0) & USES_MAP) != 0) begin
                                map_frames = map_frames + 1;
                            end
                            $display("frame %0d: %0d x %0d compared with the model, %0d mismatches, latency %0d cycles",
                                     frame, width, height, frame_mismatches, frame_latency);
                            if ((header[3] & CONSTANT_LATENCY) != 0) begin
                                if (run_latency < 0) begin
                                    run_latency = frame_latency;
                                end else if (frame_latency != run_latency) begin
                                    fail($sformatf("latency %0d of frame %0d differs from %0d of the first frame",
                                                   frame_latency, frame, run_latency));
                                end
                            end
                            frame_mismatches = 0;
                        end
                    end
                end
            end else if (head) begin
                if (!delay_known) begin
                    due = drive + 64'(sink_x) + 64'd60;
                end
                if (delay_known ? cycle >= due : cycle > due) begin
                    fail($sformatf("frame %0d pixel (%0d, %0d) missing: no output beat in cycle %0d", frame, sink_x,
                                   row, due));
                    mismatches = mismatches + 1;
                    sink_x = sink_x + 1;
                    if (sink_x == width) begin
                        sink_x = 0;
                        queue_read <= queue_read + 1;
                    end
                end
            end
        end
    end

    // port rules
    integer pix_release_edges = 0;
    reg ack_last = 1'b0;
    reg master_waiting = 1'b0;

    always @(posedge pix_clk) begin : pixel_monitor
        if (!pix_rst_n) begin
            pix_release_edges = 0;
            if (s_axis_tready) begin
                fail("s_axis_tready high while pix_rst_n is low");
            end
        end else if (loaded && cycle > 2) begin
            pix_release_edges = pix_release_edges + 1;
            if (pix_release_edges <= 2 && s_axis_tready && !test_mode) begin
                fail($sformatf("s_axis_tready high %0d cycles after pix_rst_n rose", pix_release_edges));
            end
            if (pix_release_edges >= (test_mode ? 2 : 4) && !s_axis_tready) begin
                fail("s_axis_tready low while the pixel domain is out of reset");
            end
        end
    end

    always @(negedge cfg_clk) begin : register_monitor
        if (reg_ack && !cfg_rst_n) begin
            fail("reg_ack while cfg_rst_n is low");
        end
        if (reg_ack && ack_last) begin
            fail("reg_ack high for more than one cycle");
        end
        if (reg_ack && !master_waiting) begin
            fail("reg_ack without a request");
        end
        if (!reg_ack && reg_rdata != 32'd0) begin
            fail($sformatf("reg_rdata 0x%08x without reg_ack", reg_rdata));
        end
        ack_last = reg_ack;
    end

    // register master
    task automatic align_cfg;
        @(posedge cfg_clk);
        #1;
    endtask

    task automatic access(input reg write, input [5:0] address, input [31:0] data, output [31:0] value);
        integer waited;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'hD1CE0000 | {26'd0, address};
        master_waiting = 1'b1;
        @(negedge cfg_clk);
        if (reg_ack) begin
            fail($sformatf("reg_ack in the cycle that raised the request to 0x%02x", address));
        end
        @(negedge cfg_clk);
        waited = 0;
        while (!reg_ack && waited < 100) begin
            @(negedge cfg_clk);
            waited = waited + 1;
        end
        if (!reg_ack) begin
            fail($sformatf("%s of 0x%02x never acknowledged", write ? "write" : "read", address));
        end else if (waited != 0) begin
            fail($sformatf("%s of 0x%02x acknowledged after %0d cycles, not 2", write ? "write" : "read", address,
                           waited + 2));
        end
        value = reg_rdata;
        if (write && value != 32'd0) begin
            fail($sformatf("reg_rdata 0x%08x with the acknowledge of a write", value));
        end
        @(posedge cfg_clk);
        #1;
        reg_req = 1'b0;
        master_waiting = 1'b0;
        accesses = accesses + 1;
    endtask

    task automatic check_read(input [5:0] address, input [31:0] value, input [31:0] wanted, input [31:0] mask,
                              input string what);
        if ((value & mask) != (wanted & mask)) begin
            fail($sformatf("%s of 0x%02x returned 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value,
                           wanted, mask));
        end
    endtask

    // script
    reg [31:0] mono_last = 32'd0;

    initial begin : control
        integer pc;
        reg [31:0] op;
        reg [31:0] a;
        reg [31:0] b;
        reg [31:0] c;
        reg [31:0] d;
        reg [31:0] e;
        reg [31:0] f;
        reg [31:0] value;
        reg [63:0] start;
        reg [63:0] asserted;
        longint target;
        integer count;
        wait (loaded);
        #1;
        $display("pix_clk period %0.3f ns, cfg_clk period 50 ns", pix_period);
        pix_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (8) @(posedge cfg_clk);
        #2;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);
        #1;
        for (pc = 0; pc < header[2]; pc = pc + 1) begin
            op = script[pc * 8];
            a = script[pc * 8 + 1];
            b = script[pc * 8 + 2];
            c = script[pc * 8 + 3];
            d = script[pc * 8 + 4];
            e = script[pc * 8 + 5];
            f = script[pc * 8 + 6];
            case (op)
                OP_END: begin
                    finish_run();
                    pc = header[2];
                end
                OP_WAIT_CFG: begin
                    repeat (a) @(posedge cfg_clk);
                    #1;
                end
                OP_WAIT_PIX: begin
                    repeat (a) @(posedge pix_clk);
                    align_cfg();
                end
                OP_WAIT_POS: begin
                    // wake once a line, then by cycles within the line
                    wait (line_position >= (a & ~32'hFFF));
                    while (source_position < a) begin
                        @(posedge pix_clk);
                    end
                    align_cfg();
                end
                OP_WRITE: begin
                    access(1'b1, a[5:0], b, value);
                end
                OP_READ: begin
                    access(1'b0, a[5:0], 32'd0, value);
                    check_read(a[5:0], value, b, c, "read");
                end
                OP_POLL: begin
                    start = cfg_cycle;
                    access(1'b0, a[5:0], 32'd0, value);
                    while ((value & c) != (b & c) && cfg_cycle - start < {32'd0, d}) begin
                        repeat (2) @(posedge cfg_clk);
                        #1;
                        access(1'b0, a[5:0], 32'd0, value);
                    end
                    check_read(a[5:0], value, b, c, $sformatf("readback within %0d cycles", d));
                end
                OP_READ_MONO: begin
                    if (d != 0) begin
                        mono_last = 32'd0;
                    end
                    access(1'b0, a[5:0], 32'd0, value);
                    check_read(a[5:0], value, b, b | c, "read while errors arrive");
                    if ((value & mono_last) != mono_last) begin
                        fail($sformatf("ERRORS read 0x%02x after 0x%02x with no clear between", value, mono_last));
                    end
                    mono_last = value;
                end
                OP_PIX_RESET: begin
                    @(posedge pix_clk);
                    #(pix_period * 0.3);
                    if (b == 0) begin
                        pix_rst_n = 1'b0;
                        #(pix_period * 0.1);
                        if (s_axis_tready) begin
                            fail("s_axis_tready did not fall with pix_rst_n");
                        end
                        $display("pix_rst_n low at pix cycle %0d, in frame %0d line %0d beat %0d", cycle, src_frame,
                                 src_y, src_x);
                        repeat (a) @(posedge pix_clk);
                        #(pix_period * 0.3);
                    end
                    pix_rst_n = 1'b1;
                    if (c != 0) begin
                        if (!s_axis_tvalid) begin
                            fail("no beat presented in the first cycle after the pixel reset");
                        end else begin
                            $display("pix_rst_n high at pix cycle %0d, beat (%0d, %0d) presented", cycle, src_x, src_y);
                        end
                    end
                    align_cfg();
                end
                OP_CFG_RESET: begin
                    #9;
                    cfg_rst_n = 1'b0;
                    $display("cfg_rst_n low at pix cycle %0d", cycle);
                    if (b == 2) begin
                        repeat (a - 2) @(posedge cfg_clk);
                        #1;
                        reg_req = 1'b1;
                        reg_write = c[0];
                        reg_addr = d[5:0];
                        reg_wdata = c[0] ? e : 32'd0;
                        master_waiting = 1'b1;
                        repeat (2) @(posedge cfg_clk);
                    end else begin
                        repeat (a) @(posedge cfg_clk);
                    end
                    #2;
                    cfg_rst_n = 1'b1;
                    if (b == 1) begin
                        reg_req = 1'b1;
                        reg_write = c[0];
                        reg_addr = d[5:0];
                        reg_wdata = c[0] ? e : 32'd0;
                        master_waiting = 1'b1;
                    end
                    if (b != 0) begin
                        count = 0;
                        while (!reg_ack && count < 20) begin
                            @(negedge cfg_clk);
                            count = count + 1;
                        end
                        if (count < 3 || count > 4) begin
                            fail($sformatf("request across the register reset acknowledged in cycle %0d after release, not 3 or 4",
                                           count));
                        end else begin
                            $display("cfg_rst_n high, request %s acknowledged in cycle %0d after release",
                                     b == 1 ? "raised in the first cycle" : "held across the release", count);
                        end
                        value = reg_rdata;
                        if (c[0]) begin
                            check_read(d[5:0], value, 32'd0, 32'hFFFFFFFF, "write data phase");
                        end else begin
                            check_read(d[5:0], value, e, f, "read after the register reset");
                        end
                        @(posedge cfg_clk);
                        #1;
                        reg_req = 1'b0;
                        master_waiting = 1'b0;
                        accesses = accesses + 1;
                    end else begin
                        align_cfg();
                    end
                end
                OP_CFG_RESET_START: begin
                    // cfg_rst_n falls b pix cycles before the cycle in which the start-of-frame beat of frame a is at
                    // the pins (after it for a negative b), because the outcome hangs on that cycle
                    wait (src_frame > a || (src_frame == a && src_state != S_LOAD));
                    if (src_frame != a || src_state != S_START || (f_flags & WAIT_GO) != 0) begin
                        fail($sformatf("register reset for the start of frame %0d reached too late or at a frame that waits for GO", a));
                    end else begin
                        target = longint'(frame_reference) + longint'(f_gap) - longint'($signed(b));
                        #(pix_period * 0.3);
                        while (longint'(cycle) < target) begin
                            @(posedge pix_clk);
                            #(pix_period * 0.3);
                        end
                        cfg_rst_n = 1'b0;
                        asserted = cycle;
                        repeat (c) @(posedge cfg_clk);
                        #2;
                        cfg_rst_n = 1'b1;
                        wait (start_frame == a);
                        if (longint'(start_cycle) - longint'(asserted) != longint'($signed(b))) begin
                            fail($sformatf("cfg_rst_n fell at pix cycle %0d, not %0d cycles before the start-of-frame beat of frame %0d in pix cycle %0d",
                                           asserted, $signed(b), a, start_cycle));
                        end else if ($signed(b) < 0) begin
                            $display("cfg_rst_n low at pix cycle %0d, %0d cycles after the cycle in which the start-of-frame beat of frame %0d is at the pins",
                                     asserted, -$signed(b), a);
                        end else begin
                            $display("cfg_rst_n low at pix cycle %0d, %0d cycles before the cycle in which the start-of-frame beat of frame %0d is at the pins",
                                     asserted, $signed(b), a);
                        end
                        repeat (3) @(posedge cfg_clk);
                        #1;
                    end
                end
                OP_TEST_RESET: begin
                    // test_mode bypasses the reset synchronizers, so the flops follow the reset pins. scan_en
                    // stays at 0 so that no flop of a netlist with scan chains shifts. The op starts with the
                    // pixel domain in reset and no request raised.
                    test_mode = 1'b1;
                    repeat (4) @(posedge pix_clk);
                    #(pix_period * 0.3);
                    pix_rst_n = 1'b1;
                    for (count = 1; count <= a; count = count + 1) begin
                        @(posedge pix_clk);
                        #(pix_period * 0.1);
                        if (!s_axis_tready) begin
                            fail($sformatf("s_axis_tready low %0d cycles after pix_rst_n rose with test_mode at 1", count));
                        end
                    end
                    #(pix_period * 0.2);
                    pix_rst_n = 1'b0;
                    #(pix_period * 0.1);
                    if (s_axis_tready) begin
                        fail("s_axis_tready did not fall with pix_rst_n with test_mode at 1");
                    end
                    $display("test_mode 1: s_axis_tready high in each of the %0d cycles after pix_rst_n rose", a);

                    align_cfg();
                    #8;
                    cfg_rst_n = 1'b0;
                    reg_req = 1'b1;
                    reg_write = 1'b0;
                    reg_addr = 6'h00;
                    master_waiting = 1'b1;
                    repeat (3) @(posedge cfg_clk);
                    #2;
                    cfg_rst_n = 1'b1;
                    count = 0;
                    while (!reg_ack && count < 20) begin
                        @(posedge cfg_clk);
                        #1;
                        count = count + 1;
                    end
                    if (count != 1) begin
                        fail($sformatf("read held across the register reset with test_mode at 1 acknowledged at cfg_clk edge %0d after release, not the first",
                                       count));
                    end else begin
                        $display("test_mode 1: read held across cfg_rst_n acknowledged at the first cfg_clk edge after release");
                    end
                    @(negedge cfg_clk);
                    check_read(6'h00, reg_rdata, b, 32'hFFFFFFFF, "read after the register reset with test_mode at 1");
                    @(posedge cfg_clk);
                    #1;
                    reg_req = 1'b0;
                    master_waiting = 1'b0;
                    accesses = accesses + 1;

                    // back to functional mode through a normal reset of both domains
                    #8;
                    cfg_rst_n = 1'b0;
                    #5;
                    test_mode = 1'b0;
                    repeat (6) @(posedge cfg_clk);
                    #2;
                    cfg_rst_n = 1'b1;
                    repeat (4) @(posedge cfg_clk);
                    #1;
                end
                OP_GO: begin
                    go_count = go_count + 1;
                end
                OP_WAIT_IDLE: begin
                    wait (src_state == S_DONE && queue_read == queue_write && flush_left == 0);
                    repeat (1000) @(posedge pix_clk);
                    align_cfg();
                end
                default: begin
                    fail($sformatf("unknown script op %0d", op));
                end
            endcase
        end
        if (!finished) begin
            fail("script ended without END");
            finish_run();
        end
    end

    task automatic finish_run;
        real input_rate;
        real output_rate;
        if (finished) begin
            return;
        end
        if (frames_compared != header[9]) begin
            errors = errors + 1;
            $display("BENCH ERROR: %0d of %0d checked frames were compared", frames_compared, header[9]);
        end
        if (ignored_beats != 0) begin
            $display("%0d output beats of failed frames were not compared", ignored_beats);
        end
        $display("%0d register accesses, %0d frames compared, %0d pixel mismatches, %0d pix cycles",
                 accesses, frames_compared, mismatches, cycle);
        if ((header[3] & MAP_TIMING) != 0) begin
            if (map_frames == 0) begin
                errors = errors + 1;
                $display("BENCH ERROR: no compared frame used the weight map, so map timing went unchecked");
            end else if (errors == 0) begin
                $display("map timing: %0d frames used the map of the frame before them and matched the model at minimum vertical blanking, so every map write ended before the next start of frame and after the last read of its row",
                         map_frames);
            end
        end
        if ((header[3] & FIGURES) != 0) begin
            input_rate = in_cycles == 0 ? 0.0 : $itor(in_beats) / $itor(in_cycles);
            output_rate = out_cycles == 0 ? 0.0 : $itor(out_beats) / $itor(out_cycles);
            $display("input %0d beats in %0d cycles, output %0d beats in %0d cycles", in_beats, in_cycles, out_beats,
                     out_cycles);
            $display("FIGURE pixels_per_cycle %0.3f", input_rate < output_rate ? input_rate : output_rate);
            $display("FIGURE latency_cycles %0d", run_latency);
        end
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
