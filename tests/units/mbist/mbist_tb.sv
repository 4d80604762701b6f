// MBIST controller with the eight memory wrappers and the kit's SRAM models
`timescale 1ns / 1ps

module mbist_tb;

    localparam real CLK_HALF = 4.255;
    localparam real ADC_HALF = 20.0;

    reg clk = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;
    always #(ADC_HALF) adc_clk = !adc_clk;

    reg  mbist_start = 1'b0;
    wire mbist_busy;
    wire mbist_done;
    wire mbist_no_adc_clk;
    wire [7:0] mbist_fail;
    wire fifo_hold;
    reg  fifo_run_ack = 1'b1;
    wire mbist_sel;
    wire bist_en;
    wire bist_a_men;
    wire bist_a_men_256;
    wire bist_b_men;
    wire bist_b_men_256;
    wire bist_wen;
    wire bist_ren;
    wire [8:0] bist_addr;
    wire bist_data;

    wire [31:0] fifo_ram0_a_dout;
    wire [31:0] fifo_ram0_b_dout;
    wire [31:0] fifo_ram1_a_dout;
    wire [31:0] fifo_ram1_b_dout;
    wire [31:0] fft_ram0_a_dout;
    wire [31:0] fft_ram0_b_dout;
    wire [31:0] fft_ram1_a_dout;
    wire [31:0] fft_ram1_b_dout;
    wire [31:0] eq_ram_dout;
    wire [63:0] state_ram_dout;
    wire [31:0] pp_ram0_dout;
    wire [31:0] pp_ram1_dout;

    // A read-path fault on port B of one two-port macro, seen only by the controller.
    // It hits only the first read of its address in a run, which a write follows, so
    // a compare one cycle early or late sees clean data.
    integer     fault_macro = -1;
    integer     fault_port_b = 0;
    integer     fault_address = 0;
    integer     fault_bit = 0;
    integer     fault_reads = 0;
    reg  [1:0]  read_port_b;
    reg  [1:0]  read_first;
    wire        read_now = (bist_b_men || bist_b_men_256) && bist_ren && bist_addr == fault_address[8:0];
    wire        path_fault = fault_port_b != 0 && read_port_b[1] && read_first[1];
    wire [31:0] path_mask = path_fault ? (32'd1 << fault_bit) : 32'd0;

    always @(posedge clk) begin
        read_port_b <= {read_port_b[0], read_now};
        read_first <= {read_first[0], read_now && fault_reads == 0};
        if (mbist_start) begin
            fault_reads <= 0;
        end else if (read_now) begin
            fault_reads <= fault_reads + 1;
        end
    end

    mbist_ctrl u_mbist_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_no_adc_clk (mbist_no_adc_clk),
        .mbist_fail       (mbist_fail),
        .fifo_hold        (fifo_hold),
        .fifo_run_ack     (fifo_run_ack),
        .mbist_sel        (mbist_sel),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_men_256   (bist_a_men_256),
        .bist_b_men       (bist_b_men),
        .bist_b_men_256   (bist_b_men_256),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .fifo_ram0_a_dout (fifo_ram0_a_dout),
        .fifo_ram0_b_dout (fifo_ram0_b_dout | (fault_macro == 0 ? path_mask : 32'd0)),
        .fifo_ram1_a_dout (fifo_ram1_a_dout),
        .fifo_ram1_b_dout (fifo_ram1_b_dout | (fault_macro == 1 ? path_mask : 32'd0)),
        .fft_ram0_a_dout  (fft_ram0_a_dout),
        .fft_ram0_b_dout  (fft_ram0_b_dout | (fault_macro == 2 ? path_mask : 32'd0)),
        .fft_ram1_a_dout  (fft_ram1_a_dout),
        .fft_ram1_b_dout  (fft_ram1_b_dout | (fault_macro == 3 ? path_mask : 32'd0)),
        .eq_ram_dout      (eq_ram_dout),
        .state_ram_dout   (state_ram_dout),
        .pp_ram0_dout     (pp_ram0_dout),
        .pp_ram1_dout     (pp_ram1_dout)
    );

    // FIFO port A clock, as in the capture FIFO
    wire fifo_a_clk;

    cell_clock_mux u_fifo_clock_mux (
        .clk0    (adc_clk),
        .clk1    (clk),
        .select  (mbist_sel),
        .clk_out (fifo_a_clk)
    );

    wire [31:0] data32 = {32{bist_data}};
    wire [63:0] data64 = {64{bist_data}};

    ram_2p_512x32 fifo_ram0 (
        .a_clk (fifo_a_clk), .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0),
        .a_din (32'd0), .a_bm (32'd0), .a_dout (fifo_ram0_a_dout),
        .b_clk (clk), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0),
        .b_din (32'd0), .b_bm (32'd0), .b_dout (fifo_ram0_b_dout),
        .bist_clk (clk), .bist_en (bist_en),
        .a_bist_men (bist_a_men), .a_bist_wen (bist_wen), .a_bist_ren (bist_ren),
        .a_bist_addr (bist_addr), .a_bist_din (data32),
        .b_bist_men (bist_b_men), .b_bist_wen (bist_wen), .b_bist_ren (bist_ren),
        .b_bist_addr (bist_addr), .b_bist_din (data32)
    );

    ram_2p_512x32 fifo_ram1 (
        .a_clk (fifo_a_clk), .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0),
        .a_din (32'd0), .a_bm (32'd0), .a_dout (fifo_ram1_a_dout),
        .b_clk (clk), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0),
        .b_din (32'd0), .b_bm (32'd0), .b_dout (fifo_ram1_b_dout),
        .bist_clk (clk), .bist_en (bist_en),
        .a_bist_men (bist_a_men), .a_bist_wen (bist_wen), .a_bist_ren (bist_ren),
        .a_bist_addr (bist_addr), .a_bist_din (data32),
        .b_bist_men (bist_b_men), .b_bist_wen (bist_wen), .b_bist_ren (bist_ren),
        .b_bist_addr (bist_addr), .b_bist_din (data32)
    );

    ram_2p_256x32 fft_ram0 (
        .a_clk (clk), .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (8'd0),
        .a_din (32'd0), .a_bm (32'd0), .a_dout (fft_ram0_a_dout),
        .b_clk (clk), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0),
        .b_din (32'd0), .b_bm (32'd0), .b_dout (fft_ram0_b_dout),
        .bist_clk (clk), .bist_en (bist_en),
        .a_bist_men (bist_a_men_256), .a_bist_wen (bist_wen), .a_bist_ren (bist_ren),
        .a_bist_addr (bist_addr[7:0]), .a_bist_din (data32),
        .b_bist_men (bist_b_men_256), .b_bist_wen (bist_wen), .b_bist_ren (bist_ren),
        .b_bist_addr (bist_addr[7:0]), .b_bist_din (data32)
    );

    ram_2p_256x32 fft_ram1 (
        .a_clk (clk), .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (8'd0),
        .a_din (32'd0), .a_bm (32'd0), .a_dout (fft_ram1_a_dout),
        .b_clk (clk), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0),
        .b_din (32'd0), .b_bm (32'd0), .b_dout (fft_ram1_b_dout),
        .bist_clk (clk), .bist_en (bist_en),
        .a_bist_men (bist_a_men_256), .a_bist_wen (bist_wen), .a_bist_ren (bist_ren),
        .a_bist_addr (bist_addr[7:0]), .a_bist_din (data32),
        .b_bist_men (bist_b_men_256), .b_bist_wen (bist_wen), .b_bist_ren (bist_ren),
        .b_bist_addr (bist_addr[7:0]), .b_bist_din (data32)
    );

    ram_1p_512x32 eq_ram (
        .clk (clk), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (9'd0), .din (32'd0),
        .bm (32'd0), .dout (eq_ram_dout),
        .bist_en (bist_en), .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_din (data32)
    );

    ram_1p_512x64 state_ram (
        .clk (clk), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (9'd0), .din (64'd0),
        .bm (64'd0), .dout (state_ram_dout),
        .bist_en (bist_en), .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_din (data64)
    );

    ram_1p_512x32 pp_ram0 (
        .clk (clk), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (9'd0), .din (32'd0),
        .bm (32'd0), .dout (pp_ram0_dout),
        .bist_en (bist_en), .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_din (data32)
    );

    ram_1p_512x32 pp_ram1 (
        .clk (clk), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (9'd0), .din (32'd0),
        .bm (32'd0), .dout (pp_ram1_dout),
        .bist_en (bist_en), .bist_men (bist_a_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_din (data32)
    );

    // a stuck-at-1 cell in the array of one macro, set again before every edge
    always @(negedge clk) begin
        if (fault_port_b == 0) begin
            case (fault_macro)
                0: fifo_ram0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = 1'b1;
                1: fifo_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = 1'b1;
                2: fft_ram0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address[7:0]][fault_bit] = 1'b1;
                3: fft_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address[7:0]][fault_bit] = 1'b1;
                4: eq_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = 1'b1;
                5: state_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = 1'b1;
                6: pp_ram0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = 1'b1;
                7: pp_ram1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = 1'b1;
                default: ;
            endcase
        end
    end

    // FIFO run acknowledge, dropping ack_wait cycles after the hold as the capture side stops,
    // or never (ack_wait -1) as with adc_clk stopped
    integer ack_wait = 8;
    integer ack_delay = 0;

    always @(posedge clk) begin
        if (!fifo_hold) begin
            ack_delay <= 0;
        end else begin
            ack_delay <= ack_delay + 1;
        end
        if (fifo_hold && ack_delay == ack_wait) begin
            fifo_run_ack <= 1'b0;
        end
    end

    // with no acknowledge nothing may be touched
    integer enables_seen = 0;

    always @(posedge clk) begin
        if (bist_en || mbist_sel || bist_a_men || bist_a_men_256 || bist_b_men || bist_b_men_256) begin
            enables_seen <= enables_seen + 1;
        end
        if (mbist_no_adc_clk && !mbist_done) begin
            $display("%t MBIST_NO_ADC_CLK without MBIST_DONE", $realtime);
            errors = errors + 1;
        end
    end

    // entry and exit rules
    integer errors = 0;
    reg [3:0] enable_history = 4'd0;
    reg [3:0] access_history = 4'd0;
    wire      any_access = bist_a_men || bist_a_men_256 || bist_b_men || bist_b_men_256;

    always @(posedge clk) begin
        enable_history <= {enable_history[2:0], bist_en};
        access_history <= {access_history[2:0], any_access};
        if (enable_history[2] != enable_history[1] && access_history != 4'd0) begin
            $display("%t memory enable within two cycles of a BIST_EN edge", $realtime);
            errors = errors + 1;
        end
        if (mbist_sel && !fifo_hold) begin
            $display("%t FIFO clock switched without the hold", $realtime);
            errors = errors + 1;
        end
        if (mbist_sel && fifo_run_ack) begin
            $display("%t FIFO clock switched before the acknowledge", $realtime);
            errors = errors + 1;
        end
        if (bist_en && !mbist_sel) begin
            $display("%t BIST_EN high with FIFO port A on adc_clk", $realtime);
            errors = errors + 1;
        end
    end

    // run and result
    integer cycles;
    integer run;
    reg [7:0] expected_fail;
    bit       expect_timeout;
    bit       timed_out;

    initial begin
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_port_b=%d", fault_port_b));
        void'($value$plusargs("fault_address=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("ack_wait=%d", ack_wait));
        expected_fail = (fault_macro >= 0) ? (8'd1 << fault_macro) : 8'd0;
        // the stop request waits 512 cycles, in which the acknowledge must be seen low
        expect_timeout = ack_wait < 0 || ack_wait > 510;
        if (expect_timeout) begin
            expected_fail = 8'd0;
        end

        #(50.0);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        for (run = 0; run < 2; run = run + 1) begin
            fifo_run_ack = 1'b1;
            mbist_start = 1'b1;
            @(negedge clk);
            mbist_start = 1'b0;
            cycles = 1;
            enables_seen = 0;
            while (!mbist_done && cycles < 20000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (!mbist_done) begin
                $display("FAIL: no done after %0d cycles", cycles);
                errors = errors + 1;
            end
            timed_out = mbist_no_adc_clk;
            @(negedge clk);
            $display("run %0d: %0d cycles, fail bits %02x, expected %02x, time-out %0d, expected %0d",
                     run, cycles, mbist_fail, expected_fail, timed_out, expect_timeout);
            if (mbist_fail != expected_fail || timed_out != expect_timeout) begin
                errors = errors + 1;
            end
            if (expect_timeout && (cycles != 513 || enables_seen != 0)) begin
                $display("time-out after %0d cycles (want 513) with %0d cycles of BIST enables or clock select",
                         cycles, enables_seen);
                errors = errors + 1;
            end
            if (mbist_busy || fifo_hold || mbist_sel || bist_en) begin
                $display("controller not back to idle");
                errors = errors + 1;
            end
            repeat (10) @(negedge clk);
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
