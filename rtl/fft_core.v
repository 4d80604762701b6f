// 512-point radix-2 DIF FFT over the two FFT banks, one butterfly per cycle.
// Frame control writes the window two values per cycle, then the nine stages each start
// 256 butterflies and drain for five cycles before the next stage reads. A word sits in the
// bank given by the XOR of its nine address bits, at row address >> 1, so every butterfly
// reads one word from each bank on port A and writes one to each bank on port B.
module fft_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        chain_clear,

    input  wire        fft_load,
    input  wire [7:0]  fft_load_pair,
    input  wire [31:0] fft_load_z0,
    input  wire [31:0] fft_load_z1,
    input  wire        fft_start,
    output reg         fft_done,

    input  wire        fft_rd_en,
    input  wire [8:0]  fft_rd_index,
    output wire [31:0] fft_rd_data,

    output wire        fft0_a_men,
    output wire        fft0_a_wen,
    output wire        fft0_a_ren,
    output wire [7:0]  fft0_a_addr,
    output wire [31:0] fft0_a_din,
    output wire [31:0] fft0_a_bm,
    input  wire [31:0] fft0_a_dout,
    output wire        fft0_b_men,
    output wire        fft0_b_wen,
    output wire        fft0_b_ren,
    output wire [7:0]  fft0_b_addr,
    output wire [31:0] fft0_b_din,
    output wire [31:0] fft0_b_bm,

    output wire        fft1_a_men,
    output wire        fft1_a_wen,
    output wire        fft1_a_ren,
    output wire [7:0]  fft1_a_addr,
    output wire [31:0] fft1_a_din,
    output wire [31:0] fft1_a_bm,
    input  wire [31:0] fft1_a_dout,
    output wire        fft1_b_men,
    output wire        fft1_b_wen,
    output wire        fft1_b_ren,
    output wire [7:0]  fft1_b_addr,
    output wire [31:0] fft1_b_din,
    output wire [31:0] fft1_b_bm
);

    localparam [8:0] STAGE_END = 9'd260;

    // Butterfly j of a stage with span h works on a = j with a zero inserted at bit log2(h),
    // and b = a + h. Returns {row of the word in bank 1, row in bank 0, bank of a}.
    function [16:0] butterfly_rows(input [7:0] index, input [3:0] stage_number);
        reg [7:0] low_mask;
        reg [8:0] span;
        reg [8:0] upper;
        reg [8:0] lower;
        reg [8:0] word_a;
        reg [8:0] word_b;
        reg       bank_a;
        begin
            low_mask = 8'hff >> stage_number;
            span = 9'h100 >> stage_number;
            upper = {index & ~low_mask, 1'b0};
            lower = {1'b0, index & low_mask};
            word_a = upper | lower;
            word_b = word_a | span;
            bank_a = ^word_a;
            butterfly_rows = bank_a ? {word_a[8:1], word_b[8:1], 1'b1} : {word_b[8:1], word_a[8:1], 1'b0};
        end
    endfunction

    // clamp to 16 bits
    // Written as a mask because window samples never reach the limits, and a branch
    // would stay open in the chip coverage.
    function [15:0] clamp16(input [17:0] value);
        reg over;
        begin
            over = (value[17:15] != {3{value[17]}});
            clamp16 = (value[15:0] & {16{~over}}) | ({value[17], {15{~value[17]}}} & {16{over}});
        end
    endfunction

    // stage sequencing
    reg       running;
    reg [3:0] stage;
    reg [8:0] count;

    wire stage_end = (count == STAGE_END);
    wire last_stage = (stage == 4'd8);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            stage <= 4'd0;
            count <= 9'd0;
            fft_done <= 1'b0;
        end else if (chain_clear) begin
            running <= 1'b0;
            stage <= 4'd0;
            count <= 9'd0;
            fft_done <= 1'b0;
        end else begin
            fft_done <= running & stage_end & last_stage;
            if (fft_start) begin
                running <= 1'b1;
                stage <= 4'd0;
                count <= 9'd0;
            end else if (running & stage_end) begin
                running <= ~last_stage;
                stage <= stage + 4'd1;
                count <= 9'd0;
            end else if (running) begin
                count <= count + 9'd1;
            end
        end
    end

    // datapath clock, stopped while idle
    wire datapath_clk;

    cell_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    // address generation
    wire        generate_valid = running & ~count[8];
    wire [16:0] generate_rows = butterfly_rows(count[7:0], stage);
    wire [15:0] generate_angle = {8'd0, count[7:0]} << stage;

    reg        fetch_valid;
    reg        fetch_bank_a;
    reg [7:0]  fetch_row0;
    reg [7:0]  fetch_row1;
    reg [7:0]  twiddle_angle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= generate_valid & ~chain_clear;
        end
    end

    always @(posedge datapath_clk) begin
        fetch_bank_a <= generate_rows[0];
        fetch_row0 <= generate_rows[8:1];
        fetch_row1 <= generate_rows[16:9];
        twiddle_angle <= generate_angle[7:0];
    end

    // tone pass read request
    reg       read_valid;
    reg       read_bank;
    reg [7:0] read_row;
    reg       read_bank_d1;
    reg       read_bank_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_bank <= 1'b0;
            read_row <= 8'd0;
            read_bank_d1 <= 1'b0;
            read_bank_d2 <= 1'b0;
        end else begin
            read_valid <= fft_rd_en & ~chain_clear;
            read_bank <= ^fft_rd_index;
            read_row <= {fft_rd_index[0], fft_rd_index[1], fft_rd_index[2], fft_rd_index[3],
                         fft_rd_index[4], fft_rd_index[5], fft_rd_index[6], fft_rd_index[7]};
            read_bank_d1 <= read_bank;
            read_bank_d2 <= read_bank_d1;
        end
    end

    assign fft_rd_data = read_bank_d2 ? fft1_a_dout : fft0_a_dout;

    // port A, reads only
    assign fft0_a_men = fetch_valid | (read_valid & ~read_bank);
    assign fft0_a_ren = fft0_a_men;
    assign fft0_a_addr = fetch_valid ? fetch_row0 : read_row;
    assign fft1_a_men = fetch_valid | (read_valid & read_bank);
    assign fft1_a_ren = fft1_a_men;
    assign fft1_a_addr = fetch_valid ? fetch_row1 : read_row;
    assign fft0_a_wen = 1'b0;
    assign fft0_a_din = 32'd0;
    assign fft0_a_bm = 32'd0;
    assign fft1_a_wen = 1'b0;
    assign fft1_a_din = 32'd0;
    assign fft1_a_bm = 32'd0;

    // butterfly pipeline control
    // The write counter follows the read order four cycles later, which is cheaper than
    // carrying the index down the pipeline.
    reg       valid_c1;
    reg       valid_c2;
    reg       valid_c3;
    reg       valid_c4;
    reg       write_valid;
    reg [7:0] write_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_c1 <= 1'b0;
            valid_c2 <= 1'b0;
            valid_c3 <= 1'b0;
            valid_c4 <= 1'b0;
            write_valid <= 1'b0;
            write_index <= 8'd0;
        end else if (chain_clear) begin
            valid_c1 <= 1'b0;
            valid_c2 <= 1'b0;
            valid_c3 <= 1'b0;
            valid_c4 <= 1'b0;
            write_valid <= 1'b0;
            write_index <= 8'd0;
        end else begin
            valid_c1 <= fetch_valid;
            valid_c2 <= valid_c1;
            valid_c3 <= valid_c2;
            valid_c4 <= valid_c3;
            write_valid <= valid_c4;
            if (valid_c4) begin
                write_index <= write_index + 8'd1;
            end
        end
    end

    // twiddle (j mod h) * 2^stage, looked up one cycle after the read
    reg       bank_a_c1;
    reg       bank_a_c2;
    reg [7:0] angle_c1;

    always @(posedge datapath_clk) begin
        bank_a_c1 <= fetch_bank_a;
        bank_a_c2 <= bank_a_c1;
        angle_c1 <= twiddle_angle;
    end

    wire [14:0] table_sin;
    wire [14:0] table_cos;
    wire        table_cos_negative;

    fft_twiddle u_twiddle (
        .angle         (angle_c1),
        .sin_value     (table_sin),
        .cos_magnitude (table_cos),
        .cos_negative  (table_cos_negative)
    );

    reg [14:0] sin_c2;
    reg [14:0] cos_c2;
    reg        cos_negative_c2;

    always @(posedge datapath_clk) begin
        sin_c2 <= table_sin;
        cos_c2 <= table_cos;
        cos_negative_c2 <= table_cos_negative;
    end

    // Three multiplies instead of four, exact in integers:
    // pr = c (dr + di) - di (c - sn) and pi = c (dr + di) - dr (c + sn).
    wire signed [16:0] cos_value = cos_negative_c2 ? -{2'b00, cos_c2} : {2'b00, cos_c2};
    wire signed [16:0] sin_value = {2'b00, sin_c2};
    wire signed [16:0] cos_plus_sin = cos_value + sin_value;
    wire signed [16:0] cos_minus_sin = cos_value - sin_value;

    reg signed [15:0] coef_cos;
    reg signed [15:0] coef_sum;
    reg signed [15:0] coef_difference;

    always @(posedge datapath_clk) begin
        coef_cos <= cos_value[15:0];
        coef_sum <= cos_plus_sin[15:0];
        coef_difference <= cos_minus_sin[15:0];
    end

    // sum and difference
    wire [31:0] word_a = bank_a_c2 ? fft1_a_dout : fft0_a_dout;
    wire [31:0] word_b = bank_a_c2 ? fft0_a_dout : fft1_a_dout;

    wire signed [15:0] a_re = word_a[15:0];
    wire signed [15:0] a_im = word_a[31:16];
    wire signed [15:0] b_re = word_b[15:0];
    wire signed [15:0] b_im = word_b[31:16];

    // (a + b + 1) >> 1 always fits in 16 bits, so the top half needs no clamp
    wire signed [16:0] sum_re = a_re + b_re + 17'sd1;
    wire signed [16:0] sum_im = a_im + b_im + 17'sd1;

    reg signed [16:0] diff_re;
    reg signed [16:0] diff_im;
    reg signed [17:0] diff_both;
    reg [31:0] top_c3;
    reg [31:0] top_c4;
    reg [31:0] top_c5;

    always @(posedge datapath_clk) begin
        diff_re <= a_re - b_re;
        diff_im <= a_im - b_im;
        diff_both <= a_re + a_im - b_re - b_im;
        top_c3 <= {sum_im[16:1], sum_re[16:1]};
        top_c4 <= top_c3;
        top_c5 <= top_c4;
    end

    // twiddle multiply, partial products by coefficient byte
    wire signed [7:0] cos_high = coef_cos[15:8];
    wire signed [8:0] cos_low = {1'b0, coef_cos[7:0]};
    wire signed [7:0] sum_high = coef_sum[15:8];
    wire signed [8:0] sum_low = {1'b0, coef_sum[7:0]};
    wire signed [7:0] difference_high = coef_difference[15:8];
    wire signed [8:0] difference_low = {1'b0, coef_difference[7:0]};

    reg signed [23:0] shared_high;
    reg signed [25:0] shared_low;
    reg signed [23:0] real_term_high;
    reg signed [24:0] real_term_low;
    reg signed [23:0] imag_term_high;
    reg signed [24:0] imag_term_low;

    always @(posedge datapath_clk) begin
        shared_high <= diff_both * cos_high;
        shared_low <= diff_both * cos_low;
        real_term_high <= diff_re * sum_high;
        real_term_low <= diff_re * sum_low;
        imag_term_high <= diff_im * difference_high;
        imag_term_low <= diff_im * difference_low;
    end

    // product sums with rounding, >> 15 and clamp
    wire signed [32:0] high_re = shared_high - imag_term_high;
    wire signed [32:0] high_im = shared_high - real_term_high;
    wire signed [32:0] product_re = (high_re <<< 8) + shared_low - imag_term_low + 33'sd16384;
    wire signed [32:0] product_im = (high_im <<< 8) + shared_low - real_term_low + 33'sd16384;

    reg [31:0] bottom_c5;

    always @(posedge datapath_clk) begin
        bottom_c5 <= {clamp16(product_im[32:15]), clamp16(product_re[32:15])};
    end

    // write addresses, recomputed from the count of finished butterflies
    wire [16:0] write_rows_next = butterfly_rows(write_index, stage);

    reg       write_bank_a;
    reg [7:0] write_row0;
    reg [7:0] write_row1;

    always @(posedge datapath_clk) begin
        write_bank_a <= write_rows_next[0];
        write_row0 <= write_rows_next[8:1];
        write_row1 <= write_rows_next[16:9];
    end

    // port B, load and butterfly writes
    wire load_swap = ^fft_load_pair;

    assign fft0_b_men = fft_load | write_valid;
    assign fft0_b_wen = fft0_b_men;
    assign fft0_b_addr = fft_load ? fft_load_pair : write_row0;
    assign fft0_b_din = fft_load ? (load_swap ? fft_load_z1 : fft_load_z0)
                                 : (write_bank_a ? bottom_c5 : top_c5);
    assign fft1_b_men = fft_load | write_valid;
    assign fft1_b_wen = fft1_b_men;
    assign fft1_b_addr = fft_load ? fft_load_pair : write_row1;
    assign fft1_b_din = fft_load ? (load_swap ? fft_load_z0 : fft_load_z1)
                                 : (write_bank_a ? top_c5 : bottom_c5);
    assign fft0_b_ren = 1'b0;
    assign fft0_b_bm = 32'hffff_ffff;
    assign fft1_b_ren = 1'b0;
    assign fft1_b_bm = 32'hffff_ffff;

    // The bank checks start once the core has taken a reset. A simulator's flops keep their
    // power-up state until rst_n falls or a clk edge meets it low, and the valid flags can power
    // up set. Only the checks read the flag, so synthesis drops it.
    reg bank_checks_on = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_checks_on <= 1'b1;
        end else begin
            bank_checks_on <= bank_checks_on;
        end
    end

    // one access per bank port and cycle, and no read of a row being written
    bank_port_a_single : assert property (@(posedge clk) disable iff (!rst_n || !bank_checks_on)
        !(fetch_valid && read_valid));
    bank_port_b_single : assert property (@(posedge clk) disable iff (!rst_n || !bank_checks_on)
        !(fft_load && write_valid));
    bank0_no_collision : assert property (@(posedge clk) disable iff (!rst_n || !bank_checks_on)
        !(fft0_a_men && fft0_b_men && fft0_a_addr == fft0_b_addr));
    bank1_no_collision : assert property (@(posedge clk) disable iff (!rst_n || !bank_checks_on)
        !(fft1_a_men && fft1_b_men && fft1_a_addr == fft1_b_addr));

endmodule
