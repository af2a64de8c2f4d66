`timescale 1ns / 1ps

module reset_x_tb;

    localparam integer WIDTH = 64;
    localparam integer HEIGHT = 64;
    localparam integer LINE_PERIOD = 128;
    localparam integer FRAMES = 2;
    localparam integer FRAME_GAP = 22 * LINE_PERIOD;

    // clocks
    reg pix_clk = 1'b0;
    reg cfg_clk = 1'b0;

    always #5.8135 pix_clk = ~pix_clk;

    initial begin
        #7.3;
        forever #25.0 cfg_clk = ~cfg_clk;
    end

    // ports, all inputs known from time 0
    reg         pix_rst_n = 1'b1;
    reg         cfg_rst_n = 1'b1;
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
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // output monitors
    reg     checking = 1'b0;
    integer unknowns = 0;
    integer pix_checked = 0;
    integer cfg_checked = 0;
    integer out_beats = 0;
    integer acks = 0;

    initial $timeformat(-9, 1, " ns", 0);

    task report_unknown(input string sample);
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20) begin
                $display("RESET-X unknown: %0s at %0t", sample, $realtime);
            end
        end
    endtask

    always @(negedge pix_clk) begin
        if (checking) begin
            pix_checked = pix_checked + 1;
            if (^s_axis_tready === 1'bx) report_unknown($sformatf("s_axis_tready %b", s_axis_tready));
            if (^m_axis_tvalid === 1'bx) report_unknown($sformatf("m_axis_tvalid %b", m_axis_tvalid));
            if (^m_axis_tuser === 1'bx) report_unknown($sformatf("m_axis_tuser %b", m_axis_tuser));
            if (^m_axis_tlast === 1'bx) report_unknown($sformatf("m_axis_tlast %b", m_axis_tlast));
            if (m_axis_tvalid === 1'b1) begin
                out_beats = out_beats + 1;
                if (^m_axis_tdata === 1'bx) report_unknown($sformatf("m_axis_tdata %b", m_axis_tdata));
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            cfg_checked = cfg_checked + 1;
            if (^reg_ack === 1'bx) report_unknown($sformatf("reg_ack %b", reg_ack));
            if (reg_ack === 1'b1) begin
                acks = acks + 1;
                if (^reg_rdata === 1'bx) report_unknown($sformatf("reg_rdata %h", reg_rdata));
            end
        end
    end

    // register master
    task access(input write, input [5:0] address, input [31:0] data);
        integer waited;
        begin
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            waited = 0;
            @(negedge cfg_clk);
            while (reg_ack !== 1'b1 && waited < 20) begin
                @(negedge cfg_clk);
                waited = waited + 1;
            end
            @(posedge cfg_clk);
            #1;
            reg_req = 1'b0;
            reg_write = 1'b0;
            reg_wdata = 32'd0;
        end
    endtask

    // video source
    reg        video_on = 1'b0;
    integer    source_x = 0;
    integer    source_y = 0;
    integer    source_frame = 0;
    integer    source_wait = 0;

    always @(posedge pix_clk) begin
        if (video_on && source_frame < FRAMES) begin
            if (source_wait > 0) begin
                source_wait <= source_wait - 1;
                s_axis_tvalid <= 1'b0;
                s_axis_tuser <= 1'b0;
                s_axis_tlast <= 1'b0;
            end else if (source_x < WIDTH) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tuser <= source_x == 0 && source_y == 0;
                s_axis_tlast <= source_x == WIDTH - 1;
                s_axis_tdata <= {source_x[7:0] ^ 8'h5A, source_y[7:0] + 8'd40, source_x[7:0] + source_y[7:0],
                                 8'd200 - source_x[7:0]};
                source_x <= source_x + 1;
            end else begin
                s_axis_tvalid <= 1'b0;
                s_axis_tuser <= 1'b0;
                s_axis_tlast <= 1'b0;
                source_x <= 0;
                if (source_y == HEIGHT - 1) begin
                    source_y <= 0;
                    source_frame <= source_frame + 1;
                    source_wait <= FRAME_GAP - WIDTH - 1;
                end else begin
                    source_y <= source_y + 1;
                    source_wait <= LINE_PERIOD - WIDTH - 1;
                end
            end
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tuser <= 1'b0;
            s_axis_tlast <= 1'b0;
        end
    end

    // reset, registers and video
    integer address;

    initial begin
        repeat (3) @(posedge pix_clk);
        #2;
        pix_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (2) @(posedge pix_clk);
        #1;
        checking = 1'b1;
        repeat (8) @(posedge cfg_clk);
        #2;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);
        #1;

        for (address = 0; address < 64; address = address + 1) begin
            access(1'b0, address[5:0], 32'd0);
        end
        access(1'b1, 6'h01, WIDTH);
        access(1'b1, 6'h02, HEIGHT);
        access(1'b1, 6'h10, 32'd1);

        #3;
        pix_rst_n = 1'b1;
        repeat (60) @(posedge cfg_clk);
        #1;
        video_on = 1'b1;

        // readback while the frames run
        while (source_frame < FRAMES) begin
            access(1'b0, 6'h11, 32'd0);
            access(1'b0, 6'h13, 32'd0);
            access(1'b0, 6'h14, 32'd0);
            repeat (40) @(posedge cfg_clk);
            #1;
        end
        repeat (6 * LINE_PERIOD) @(posedge pix_clk);

        $display("RESET-X %0d pix_clk and %0d cfg_clk cycles checked, %0d output beats, %0d acknowledges",
                 pix_checked, cfg_checked, out_beats, acks);
        if (unknowns != 0) begin
            $display("RESET-X FAIL: %0d unknown output samples after reset", unknowns);
        end else if (out_beats < FRAMES * WIDTH * HEIGHT || acks < 67) begin
            $display("RESET-X FAIL: the run saw %0d of %0d output beats and %0d of at least 67 acknowledges",
                     out_beats, FRAMES * WIDTH * HEIGHT, acks);
        end else begin
            $display("RESET-X PASS");
        end
        $finish;
    end

    // watchdog
    initial begin
        #5000000;
        $display("RESET-X FAIL: watchdog at %0t", $realtime);
        $finish;
    end

endmodule
