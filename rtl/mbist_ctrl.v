// MBIST controller: March C- on port A of all eight macros at once, then on port B of
// the four two-port ones, through the wrappers' BIST pins at clk. Before the first
// access it stops the FIFO writes and moves FIFO port A onto clk, and it keeps every
// memory enable low for two cycles on each side of a BIST_EN edge. When the stop is not
// acknowledged within 512 cycles (adc_clk stopped), it ends at once and touches nothing.
// Every cycle of the march is one access, ten per word, and read data is checked in the
// wrappers' output registers two cycles after the read, into one sticky fail bit per macro.
module mbist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        mbist_start,
    output reg         mbist_busy,
    output reg         mbist_done,
    output reg         mbist_no_adc_clk,
    output reg  [7:0]  mbist_fail,
    output reg         fifo_hold,
    input  wire        fifo_run_ack,
    output reg         mbist_sel,
    output reg         bist_en,
    output wire        bist_a_men,
    output wire        bist_a_men_256,
    output wire        bist_b_men,
    output wire        bist_b_men_256,
    output wire        bist_wen,
    output wire        bist_ren,
    output wire [8:0]  bist_addr,
    output wire        bist_data,
    input  wire [31:0] fifo_ram0_a_dout,
    input  wire [31:0] fifo_ram0_b_dout,
    input  wire [31:0] fifo_ram1_a_dout,
    input  wire [31:0] fifo_ram1_b_dout,
    input  wire [31:0] fft_ram0_a_dout,
    input  wire [31:0] fft_ram0_b_dout,
    input  wire [31:0] fft_ram1_a_dout,
    input  wire [31:0] fft_ram1_b_dout,
    input  wire [31:0] eq_ram_dout,
    input  wire [63:0] state_ram_dout,
    input  wire [31:0] pp_ram0_dout,
    input  wire [31:0] pp_ram1_dout
);

    localparam IDLE = 3'd0;
    localparam STOP = 3'd1;
    localparam SELECT = 3'd2;
    localparam ENTER = 3'd3;
    localparam MARCH = 3'd4;
    localparam LEAVE = 3'd5;
    // EXIT is the default item of the sequence, which also covers the unused code
    localparam EXIT = 3'd6;

    wire gclk;

    cell_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (mbist_start || mbist_busy || mbist_done),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    reg [2:0] state;
    reg       wait_done;

    // march position
    reg       port_b;
    reg [2:0] element;
    reg [8:0] address;
    reg       second;

    wire march = state == MARCH;
    wire paired = element != 3'd0 && element != 3'd5;
    wire writing = element == 3'd0 || second;
    wire read_value = element == 3'd2 || element == 3'd4;
    wire write_value = element == 3'd1 || element == 3'd3;
    wire descending = element == 3'd3 || element == 3'd4;
    wire next_descending = element == 3'd2 || element == 3'd3;
    wire last_address = descending ? address == 9'd0 : address == 9'd511;
    wire address_end = !paired || second;
    wire element_end = address_end && last_address;
    wire pass_end = element_end && element == 3'd5;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            port_b <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (!march) begin
            port_b <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else begin
            second <= !address_end;
            if (pass_end) begin
                port_b <= 1'b1;
                element <= 3'd0;
                address <= 9'd0;
            end else if (element_end) begin
                element <= element + 3'd1;
                address <= next_descending ? 9'd511 : 9'd0;
            end else if (address_end) begin
                address <= descending ? address - 9'd1 : address + 9'd1;
            end
        end
    end

    // BIST pins, enables only in the march
    assign bist_a_men = march && !port_b;
    assign bist_a_men_256 = bist_a_men && !address[8];
    assign bist_b_men = march && port_b;
    assign bist_b_men_256 = bist_b_men && !address[8];
    assign bist_wen = writing;
    assign bist_ren = !writing;
    assign bist_addr = address;
    assign bist_data = write_value;

    // stop request time-out
    reg [8:0] stop_count;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stop_count <= 9'd0;
        end else if (state == STOP) begin
            stop_count <= stop_count + 9'd1;
        end else begin
            stop_count <= 9'd0;
        end
    end

    // sequence
    wire waiting = state == SELECT || state == ENTER || state == LEAVE || state == EXIT;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_done <= 1'b0;
            mbist_busy <= 1'b0;
            mbist_done <= 1'b0;
            mbist_no_adc_clk <= 1'b0;
            fifo_hold <= 1'b0;
            mbist_sel <= 1'b0;
            bist_en <= 1'b0;
        end else begin
            wait_done <= waiting && !wait_done;
            mbist_done <= 1'b0;
            mbist_no_adc_clk <= 1'b0;
            case (state)
                IDLE: begin
                    if (mbist_start) begin
                        state <= STOP;
                        mbist_busy <= 1'b1;
                        fifo_hold <= 1'b1;
                    end
                end
                // without an acknowledge the stop request is withdrawn and nothing was touched
                STOP: begin
                    if (!fifo_run_ack) begin
                        state <= SELECT;
                        mbist_sel <= 1'b1;
                    end else if (stop_count == 9'd511) begin
                        state <= IDLE;
                        fifo_hold <= 1'b0;
                        mbist_busy <= 1'b0;
                        mbist_done <= 1'b1;
                        mbist_no_adc_clk <= 1'b1;
                    end
                end
                SELECT: begin
                    if (wait_done) begin
                        state <= ENTER;
                        bist_en <= 1'b1;
                    end
                end
                ENTER: begin
                    if (wait_done) begin
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    if (pass_end && port_b) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    if (wait_done) begin
                        state <= EXIT;
                        bist_en <= 1'b0;
                    end
                end
                default: begin
                    if (wait_done) begin
                        state <= IDLE;
                        mbist_sel <= 1'b0;
                        fifo_hold <= 1'b0;
                        mbist_busy <= 1'b0;
                        mbist_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // read check, aligned with the wrappers' output registers
    wire read_issue = march && !writing;

    reg [1:0] check_valid;
    reg [1:0] check_port_b;
    reg [1:0] check_high;
    reg [1:0] check_value;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'b00;
            check_port_b <= 2'b00;
            check_high <= 2'b00;
            check_value <= 2'b00;
        end else begin
            check_valid <= {check_valid[0], read_issue};
            check_port_b <= {check_port_b[0], port_b};
            check_high <= {check_high[0], address[8]};
            check_value <= {check_value[0], read_value};
        end
    end

    wire expected = check_value[1];
    wire check_a = check_valid[1] && !check_port_b[1];
    wire check_b = check_valid[1] && check_port_b[1];
    wire check_a_256 = check_a && !check_high[1];
    wire check_b_256 = check_b && !check_high[1];

    function wrong32;
        input [31:0] data;
        input        value;
        wrong32 = value ? !(&data) : |data;
    endfunction

    function wrong64;
        input [63:0] data;
        input        value;
        wrong64 = value ? !(&data) : |data;
    endfunction

    wire [7:0] fail_now;

    assign fail_now[0] = (check_a && wrong32(fifo_ram0_a_dout, expected))
                         || (check_b && wrong32(fifo_ram0_b_dout, expected));
    assign fail_now[1] = (check_a && wrong32(fifo_ram1_a_dout, expected))
                         || (check_b && wrong32(fifo_ram1_b_dout, expected));
    assign fail_now[2] = (check_a_256 && wrong32(fft_ram0_a_dout, expected))
                         || (check_b_256 && wrong32(fft_ram0_b_dout, expected));
    assign fail_now[3] = (check_a_256 && wrong32(fft_ram1_a_dout, expected))
                         || (check_b_256 && wrong32(fft_ram1_b_dout, expected));
    assign fail_now[4] = check_a && wrong32(eq_ram_dout, expected);
    assign fail_now[5] = check_a && wrong64(state_ram_dout, expected);
    assign fail_now[6] = check_a && wrong32(pp_ram0_dout, expected);
    assign fail_now[7] = check_a && wrong32(pp_ram1_dout, expected);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_fail <= 8'd0;
        end else if (mbist_start) begin
            mbist_fail <= 8'd0;
        end else begin
            mbist_fail <= mbist_fail | fail_now;
        end
    end

endmodule
