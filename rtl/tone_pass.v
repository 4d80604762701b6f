// Tone pass: visits tones 74 to 484 in two-cycle slots, one tone per slot, and runs the real-input
// split, then either the first estimate, the averaged estimate with its reciprocal in block floating
// point, or the equalizer, slicer and error power of a data symbol. Every register stage loads in a
// fixed cycle of the slot, so the whole pipeline is a schedule counted from the slot in which the
// tone's FFT read was issued, and a slot without a tone (a host slot) simply travels through it.
module tone_pass (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         chain_clear,

    input  wire         tp_start,
    input  wire [1:0]   tp_mode,
    input  wire         tp_hit,
    input  wire [7:0]   tp_symbol,
    input  wire         tp_commit,
    output reg          tp_done,

    output reg          fft_rd_en,
    output reg  [8:0]   fft_rd_index,
    input  wire [31:0]  fft_rd_data,

    output wire         eq_men,
    output wire         eq_wen,
    output wire         eq_ren,
    output wire [8:0]   eq_addr,
    output wire [31:0]  eq_din,
    output wire [31:0]  eq_bm,
    input  wire [31:0]  eq_dout,

    output reg          slot_half,
    output wire         slot_tone_valid,
    output reg  [8:0]   slot_tone,
    output wire [17:0]  slot_power,
    input  wire [3:0]   slot_bits,
    input  wire         host_pending,

    output reg          fill_write,
    output reg          fill_buffer,
    output reg  [8:0]   fill_addr,
    output reg  [31:0]  fill_data,
    output reg          fill_done,
    output reg          fill_hit,
    output reg  [7:0]   fill_symbol,
    input  wire [1:0]   buffer_busy
);

    localparam TONE_FIRST = 9'd74;
    localparam TONE_LAST = 9'd484;

    // cycles from a tone's issue to tp_done, less one, per pass kind
    localparam DRAIN_FIRST = 6'd19;
    localparam DRAIN_SECOND = 6'd38;
    localparam DRAIN_DATA = 6'd20;

    // pass control
    reg        waiting;
    reg        running;
    reg        issuing;
    reg [1:0]  pass_mode;
    reg        map_copy;
    reg [5:0]  drain;
    reg        bubble_done;
    reg [19:0] valid;
    reg [8:0]  issue_tone;

    wire first_pass = pass_mode == 2'd0;
    wire second_pass = pass_mode == 2'd1;
    wire data_pass = pass_mode[1];
    wire slot_end = slot_half;
    wire buffer_free = !data_pass || !buffer_busy[fill_buffer];
    wire skip = host_pending && !bubble_done;
    wire issue = issuing && !skip;
    wire last_issue = issue && issue_tone == TONE_LAST;
    wire [5:0] drain_length = first_pass ? DRAIN_FIRST : second_pass ? DRAIN_SECOND : DRAIN_DATA;
    wire pass_end = running && !issuing && drain == 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_half <= 1'b0;
        end else begin
            slot_half <= !slot_half;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            running <= 1'b0;
            issuing <= 1'b0;
            pass_mode <= 2'd0;
            map_copy <= 1'b0;
            fill_buffer <= 1'b0;
            fill_hit <= 1'b0;
            fill_symbol <= 8'd0;
            drain <= 6'd0;
            tp_done <= 1'b0;
            fill_done <= 1'b0;
        end else if (chain_clear) begin
            waiting <= 1'b0;
            running <= 1'b0;
            issuing <= 1'b0;
            drain <= 6'd0;
            tp_done <= 1'b0;
            fill_done <= 1'b0;
        end else begin
            tp_done <= 1'b0;
            fill_done <= 1'b0;

            if (tp_start && !waiting && !running) begin
                waiting <= 1'b1;
                pass_mode <= tp_mode;
                map_copy <= tp_mode == 2'd1 && tp_commit;
                fill_buffer <= !tp_symbol[0];
                fill_hit <= tp_hit;
                fill_symbol <= tp_symbol;
            end

            // a data pass waits until the demapper has released its buffer
            if (waiting && buffer_free) begin
                waiting <= 1'b0;
                running <= 1'b1;
                issuing <= 1'b1;
            end

            if (slot_end && last_issue) begin
                issuing <= 1'b0;
                drain <= drain_length;
            end

            if (running && !issuing) begin
                drain <= drain - 6'd1;
            end

            if (pass_end) begin
                running <= 1'b0;
                tp_done <= 1'b1;
                fill_done <= data_pass;
            end
        end
    end

    // issue: Z[k] in the first cycle of a slot, Z[512 - k] in the second
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 20'd0;
            issue_tone <= TONE_FIRST;
            bubble_done <= 1'b0;
            fft_rd_en <= 1'b0;
            fft_rd_index <= 9'd0;
        end else if (chain_clear) begin
            valid <= 20'd0;
            bubble_done <= 1'b0;
            fft_rd_en <= 1'b0;
        end else begin
            if (!host_pending) begin
                bubble_done <= 1'b0;
            end

            if (waiting) begin
                issue_tone <= TONE_FIRST;
            end

            if (pass_end) begin
                valid <= 20'd0;
            end else if (slot_end) begin
                valid <= {valid[18:0], issue};
                fft_rd_en <= issue;
                fft_rd_index <= issue_tone;
                if (issue) begin
                    issue_tone <= issue_tone + 9'd1;
                end
                if (issuing && skip) begin
                    bubble_done <= 1'b1;
                end
            end else begin
                fft_rd_index <= 9'd0 - fft_rd_index;
            end
        end
    end

    // stage tone counters
    reg [8:0] twiddle_tone;
    reg [8:0] eq_read_tone;
    reg [8:0] eq_write_tone;
    reg [8:0] lfsr;

    wire eq_read = valid[3] && (second_pass ? slot_half : data_pass && !slot_half);
    wire eq_write = !slot_half && (first_pass ? valid[5] : second_pass && valid[19]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_tone <= TONE_FIRST;
            eq_read_tone <= TONE_FIRST;
            eq_write_tone <= TONE_FIRST;
            slot_tone <= TONE_FIRST;
            fill_addr <= TONE_FIRST;
            lfsr <= 9'h1FF;
            fill_write <= 1'b0;
        end else if (chain_clear) begin
            fill_write <= 1'b0;
        end else if (waiting) begin
            twiddle_tone <= TONE_FIRST;
            eq_read_tone <= TONE_FIRST;
            eq_write_tone <= TONE_FIRST;
            slot_tone <= TONE_FIRST;
            fill_addr <= TONE_FIRST;
            lfsr <= 9'h1FF;
        end else begin
            if (!slot_half && valid[2]) begin
                twiddle_tone <= twiddle_tone + 9'd1;
            end
            if (eq_read) begin
                eq_read_tone <= eq_read_tone + 9'd1;
            end
            if (eq_write) begin
                eq_write_tone <= eq_write_tone + 9'd1;
            end
            if (slot_half && valid[4]) begin
                lfsr <= {lfsr[0] ^ lfsr[5], lfsr[8:1]};
            end
            if (slot_half && valid[8]) begin
                slot_tone <= slot_tone + 9'd1;
            end
            fill_write <= slot_half && valid[9] && data_pass;
            if (fill_write) begin
                fill_addr <= fill_addr + 9'd1;
            end
        end
    end

    // datapath clocks: every cycle, first half of a slot, second half of a slot, and every cycle and
    // the first half again for the normalization registers, which only a second estimation pass loads
    wire clk_run;
    wire clk_even;
    wire clk_odd;
    wire clk_inverse;
    wire clk_inverse_even;

    cell_clock_gate u_gate_run (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gclk        (clk_run)
    );

    cell_clock_gate u_gate_even (
        .clk         (clk),
        .enable      (running && !slot_half),
        .test_enable (scan_en),
        .gclk        (clk_even)
    );

    cell_clock_gate u_gate_odd (
        .clk         (clk),
        .enable      (running && slot_half),
        .test_enable (scan_en),
        .gclk        (clk_odd)
    );

    cell_clock_gate u_gate_inverse (
        .clk         (clk),
        .enable      (running && second_pass),
        .test_enable (scan_en),
        .gclk        (clk_inverse)
    );

    cell_clock_gate u_gate_inverse_even (
        .clk         (clk),
        .enable      (running && second_pass && !slot_half),
        .test_enable (scan_en),
        .gclk        (clk_inverse_even)
    );

    // twiddle: cosine looked up in the second half, sine in the first half of the next slot
    wire        twiddle_upper = twiddle_tone > 9'd256;
    wire [8:0]  cos_index = twiddle_upper ? 9'd0 - twiddle_tone : twiddle_tone;
    wire [8:0]  sin_index = twiddle_upper ? twiddle_tone - 9'd256 : 9'd256 - twiddle_tone;
    wire [14:0] twiddle_value;

    tone_twiddle u_twiddle (
        .index (slot_half ? cos_index : sin_index),
        .value (twiddle_value)
    );

    reg        [14:0] cos_early;
    reg               cos_negative;
    reg signed [15:0] twiddle_cos;
    reg signed [15:0] twiddle_sin;

    // split inputs
    reg signed [15:0] zk_real;
    reg signed [15:0] zk_imag;
    reg signed [16:0] even_real;
    reg signed [16:0] even_imag;
    reg signed [16:0] split_first;
    reg signed [16:0] split_second;
    reg signed [16:0] even_late_real;
    reg signed [16:0] even_late_imag;

    wire signed [15:0] zm_real = fft_rd_data[15:0];
    wire signed [15:0] zm_imag = fft_rd_data[31:16];

    always @(posedge clk_odd) begin
        zk_real <= fft_rd_data[15:0];
        zk_imag <= fft_rd_data[31:16];
        cos_early <= twiddle_value;
        cos_negative <= twiddle_upper;
    end

    always @(posedge clk_even) begin
        even_real <= zk_real + zm_real;
        even_imag <= zk_imag - zm_imag;
        twiddle_cos <= cos_negative ? -$signed({1'b0, cos_early}) : $signed({1'b0, cos_early});
        twiddle_sin <= $signed({1'b0, twiddle_value});
        even_late_real <= even_real;
        even_late_imag <= even_imag;
    end

    // split products: Pr = c Fo.r + sn Fo.i in the second half, Pi = c Fo.i - sn Fo.r in the first half
    // of the next slot, with Fo.r and Fo.i swapped in between
    always @(posedge clk_run) begin
        split_first <= slot_half ? split_second : zk_real - zm_real;
        split_second <= slot_half ? split_first : zk_imag + zm_imag;
    end

    wire signed [33:0] split_sum;

    tone_dot #(
        .A_WIDTH (17),
        .B_WIDTH (16),
        .LOW     (8)
    ) u_split (
        .clk    (clk_run),
        .a1     (split_first),
        .b1     (twiddle_cos),
        .a2     (split_second),
        .b2     (twiddle_sin),
        .negate (!slot_half),
        .sum    (split_sum)
    );

    // X.i = sat16((Fe.i 2^14 - Pr + 2^14) >> 15), then X.r = sat16((Fe.r 2^14 + Pi + 2^14) >> 15)
    wire signed [16:0] even_pick = slot_half ? even_late_imag : even_late_real;
    wire signed [35:0] split_flip = {36{slot_half}};
    wire signed [35:0] split_total = ($signed({even_pick, 14'd0}) + 36'sd16384)
                                   + ($signed(split_sum) ^ split_flip) + $signed({35'd0, slot_half});
    wire signed [20:0] split_shifted = split_total[35:15];
    wire signed [15:0] split_value = split_shifted > 21'sd32767 ? 16'sd32767
                                   : split_shifted < -21'sd32768 ? -16'sd32768
                                   : split_shifted[15:0];

    reg signed [15:0] split_held;
    reg signed [15:0] x_real;
    reg signed [15:0] x_imag;

    always @(posedge clk_run) begin
        split_held <= split_value;
    end

    always @(posedge clk_even) begin
        x_real <= split_value;
        x_imag <= split_held;
    end

    // reference sign applied to X for both estimation passes
    wire               reference_negative = lfsr[0];
    wire signed [16:0] x_real_ref = reference_negative ? -$signed({x_real[15], x_real}) : x_real;
    wire signed [16:0] x_imag_ref = reference_negative ? -$signed({x_imag[15], x_imag}) : x_imag;

    // H = (H1 + X r + 1) >> 1
    wire signed [13:0] h1_real = eq_dout[13:0];
    wire signed [13:0] h1_imag = eq_dout[27:14];
    wire signed [17:0] h_real_sum = h1_real + x_real_ref + 18'sd1;
    wire signed [17:0] h_imag_sum = h1_imag + x_imag_ref + 18'sd1;

    reg signed [15:0] h_real;
    reg signed [15:0] h_imag;
    reg signed [15:0] h_late_real;
    reg signed [15:0] h_late_imag;
    reg        [3:0]  loading_0;
    reg        [3:0]  loading_1;
    reg        [3:0]  loading_2;
    reg        [3:0]  loading_3;
    reg        [3:0]  loading_4;
    reg        [3:0]  exponent_read;

    always @(posedge clk_odd) begin
        h_real <= h_real_sum[16:1];
        h_imag <= h_imag_sum[16:1];
        h_late_real <= h_real;
        h_late_imag <= h_imag;
        loading_0 <= eq_dout[31:28];
        loading_1 <= loading_0;
        loading_2 <= loading_1;
        loading_3 <= loading_2;
        loading_4 <= loading_3;
        exponent_read <= eq_dout[27:24];
    end

    // Squared magnitude, one square per cycle: H.r^2 then H.i^2 for D in the second estimation pass,
    // e.r^2 then e.i^2 for the error power of a data pass. The operand is chosen a cycle ahead, and
    // the first square of a pair always lands in the second half of a slot.
    reg  signed [15:0] square_operand;
    wire        [31:0] square_sum;

    tone_square u_square (
        .clk        (clk_run),
        .a          (square_operand),
        .accumulate (!slot_half),
        .sum        (square_sum)
    );

    // The error power is complete in the second half of a slot, and the state update reads it in the
    // first half of the next, so it is held for that cycle. It never exceeds 2^17, so its clamp at
    // 2^18 - 1 is left out.
    reg [17:0] power_held;

    always @(posedge clk_odd) begin
        power_held <= square_sum[23:6];
    end

    assign slot_power = power_held;

    // normalise D into [2^27, 2^28); an estimate above 2^28 keeps a shift of 0
    wire [29:0] power = square_sum[29:0];
    reg  [4:0]  lead;
    integer     position;

    always @(*) begin
        lead = 5'd0;
        for (position = 0; position < 28; position = position + 1) begin
            if (power[position]) begin
                lead = 5'd27 - position[4:0];
            end
        end
    end

    wire [4:0] shift = power[29:28] != 2'b00 ? 5'd0 : lead;

    reg        [29:0] norm_divisor;
    reg        [4:0]  norm_shift;
    reg signed [15:0] norm_real;
    reg signed [15:0] norm_imag;

    always @(posedge clk_odd) begin
        norm_divisor <= power << shift;
        norm_shift <= shift;
        norm_real <= h_late_real;
        norm_imag <= h_late_imag;
    end

    // R = floor(2^43 / (D << s)), leaving with its H and s
    wire        [16:0] reciprocal;
    wire        [4:0]  div_shift;
    wire signed [15:0] div_real;
    wire signed [15:0] div_imag;

    tone_divider #(
        .SIDE (37)
    ) u_divider (
        .clk        (clk_run),
        .clk_first  (clk_even),
        .clk_second (clk_odd),
        .first      (!slot_half),
        .divisor    (norm_divisor),
        .side_in    ({norm_shift, norm_real, norm_imag}),
        .quotient   (reciprocal),
        .side_out   ({div_shift, div_real, div_imag})
    );

    // Equalizer and inverse products: Y.r then Y.i for data, H.r R then -H.i R for the inverse. The
    // operands are registered: X with Gm.r and Gm.i swapped in between, or H with R moved from the
    // first product to the second.
    wire signed [17:0] g_real = {{6{eq_dout[11]}}, eq_dout[11:0]};
    wire signed [17:0] g_imag = {{6{eq_dout[23]}}, eq_dout[23:12]};
    wire signed [17:0] r_operand = {1'b0, reciprocal};

    reg signed [15:0] product_a1;
    reg signed [15:0] product_a2;
    reg signed [17:0] product_b1;
    reg signed [17:0] product_b2;

    always @(posedge clk_run) begin
        if (!slot_half) begin
            product_a1 <= second_pass ? div_real : split_value;
            product_a2 <= second_pass ? div_imag : split_held;
        end
        if (second_pass) begin
            product_b1 <= slot_half ? 18'sd0 : r_operand;
            product_b2 <= slot_half ? product_b1 : 18'sd0;
        end else begin
            product_b1 <= slot_half ? g_imag : g_real;
            product_b2 <= slot_half ? g_real : g_imag;
        end
    end

    wire signed [34:0] product_sum;

    tone_dot #(
        .A_WIDTH (16),
        .B_WIDTH (18),
        .LOW     (9)
    ) u_product (
        .clk    (clk_run),
        .a1     (product_a1),
        .b1     (product_b1),
        .a2     (product_a2),
        .b2     (product_b2),
        .negate (slot_half ^ second_pass),
        .sum    (product_sum)
    );

    // Both inverse products stay below 2^30 in magnitude, and the data products below 2^28. The
    // leading one of |P| is that of P XOR its sign, except for a negative power of two (ones down to
    // a bit, zeros below it), whose magnitude has it one place higher. This avoids a negation.
    wire signed [30:0] product_value = product_sum[30:0];
    wire        [29:0] product_ones = product_value[29:0] ^ {30{product_value[30]}};
    wire               product_step = |(~product_value[30:1] & product_value[29:0]);
    wire               negative_power = product_value[30] && !product_step;
    wire        [29:0] leading = negative_power ? {product_ones[28:0], 1'b1} : product_ones;

    // leading one of a product's magnitude, 0 for a magnitude of 0 or 1
    reg     [4:0] magnitude_lead;
    integer       place;

    always @(*) begin
        magnitude_lead = 5'd0;
        for (place = 1; place < 30; place = place + 1) begin
            if (leading[place]) begin
                magnitude_lead = place[4:0];
            end
        end
    end

    // Exponent of the inverse: L is the larger leading one of |H.r R| (taken in its own cycle) and
    // |H.i R|, e = s + L - 27 within 0 to 15, and the products are shifted by t - 1 = 16 + e - s
    // before the rounding, which is L - 11 between the limits. Only H = 0 meets the lower limit and
    // only |H| = 1 the upper one. The terms in s alone come from a register, off the path from L.
    reg        [4:0]  shift_held;
    reg        [4:0]  shift_late;
    reg        [4:0]  lead_real;
    reg        [3:0]  norm_exponent;
    reg        [3:0]  exponent_late;
    reg signed [26:0] inverse_first;
    reg signed [26:0] inverse_second;

    wire [4:0] lead_larger = lead_real > magnitude_lead ? lead_real : magnitude_lead;
    wire [5:0] lead_low = 6'd27 - {1'b0, shift_late};
    wire [5:0] lead_high = 6'd42 - {1'b0, shift_late};
    wire       exponent_low = {1'b0, lead_larger} < lead_low;
    wire       exponent_high = {1'b0, lead_larger} > lead_high;
    wire [3:0] exponent_new = exponent_low ? 4'd0
                            : exponent_high ? 4'd15
                            : lead_larger[3:0] + shift_late[3:0] + 4'd5;
    wire [4:0] amount_new = exponent_low ? 5'd16 - shift_late
                          : exponent_high ? 5'd31 - shift_late
                          : lead_larger - 5'd11;

    // H.r R and then -H.i R, two cycles each; the four low bits never reach the mantissa, since
    // t - 1 is at least 4
    always @(posedge clk_inverse) begin
        lead_real <= magnitude_lead;
        inverse_first <= product_sum[30:4];
        inverse_second <= inverse_first;
    end

    always @(posedge clk_inverse_even) begin
        shift_held <= div_shift;
        shift_late <= shift_held;
        norm_exponent <= exponent_new;
        exponent_late <= norm_exponent;
    end

    // Shift stage: v = P >>> (t - 1) for the inverse (H.r R, then -H.i R) and P >>> (15 - e) for the
    // equalizer (Y.r, then Y.i), limited to 13 bits. Only an equalized value can reach the limit.
    reg [4:0] shift_amount;

    always @(posedge clk_even) begin
        shift_amount <= second_pass ? amount_new : {1'b0, ~exponent_read};
    end

    wire signed [30:0] shift_input = second_pass ? {inverse_second, 4'd0} : product_value;
    wire signed [30:0] shifted = shift_input >>> shift_amount;
    wire signed [12:0] shifted_limited = shifted > 31'sd4095 ? 13'sd4095
                                       : shifted < -31'sd4096 ? -13'sd4096
                                       : shifted[12:0];

    reg signed [12:0] scaled;

    always @(posedge clk_run) begin
        scaled <= shifted_limited;
    end

    // Round stage: (v + 1) >> 1 gives Y or the mantissa, and only v = 4,095 rounds to 2,048, which
    // 12 bits can't hold. (v + 2) >> 2 is the mantissa normalized once more.
    wire signed [13:0] scaled_wide = {scaled[12], scaled};
    wire signed [13:0] rounded = (scaled_wide + 14'sd1) >>> 1;
    wire signed [13:0] coarse = (scaled_wide + 14'sd2) >>> 2;
    wire               rounded_top = scaled == 13'sd4095;
    wire signed [11:0] y_value = rounded_top ? 12'sd2047 : rounded[11:0];

    reg signed [11:0] y_real;
    reg        [23:0] y_held;
    reg        [23:0] y_late;
    reg        [23:0] y_last;
    reg               top_real;
    reg signed [11:0] coarse_real;

    always @(posedge clk_even) begin
        y_real <= y_value;
    end

    always @(posedge clk_inverse_even) begin
        top_real <= rounded_top;
        coarse_real <= coarse[11:0];
    end

    // A mantissa at 2,048 moves both mantissas to the next exponent; at e = 15 it stays at 2,047.
    wire               again = (top_real || rounded_top) && exponent_late != 4'd15;
    wire signed [11:0] gain_real = again ? coarse_real : y_real;
    wire signed [11:0] gain_imag = again ? coarse[11:0] : y_value;
    wire        [3:0]  gain_exponent = exponent_late + {3'd0, again};

    // H1 = sat14(X r) for the first pass, G for the second
    wire signed [13:0] first_real = x_real_ref > 17'sd8191 ? 14'sd8191
                                  : x_real_ref < -17'sd8192 ? -14'sd8192
                                  : x_real_ref[13:0];
    wire signed [13:0] first_imag = x_imag_ref > 17'sd8191 ? 14'sd8191
                                  : x_imag_ref < -17'sd8192 ? -14'sd8192
                                  : x_imag_ref[13:0];

    reg [27:0] word;
    reg [3:0]  word_map;
    reg [3:0]  map_line [0:8];
    integer    stage;

    always @(posedge clk_odd) begin
        y_held <= {y_value, y_real};
        y_late <= y_held;
        y_last <= y_late;
        word <= first_pass ? {first_imag, first_real} : {gain_exponent, gain_imag, gain_real};
        map_line[0] <= slot_bits;
        for (stage = 1; stage < 9; stage = stage + 1) begin
            map_line[stage] <= map_line[stage-1];
        end
        word_map <= map_line[8];
        fill_data <= {slot_bits, loading_4, y_last};
    end

    // slicer: the real axis with ceil(b/2) bits, then the imaginary axis with floor(b/2)
    wire [4:0]         real_bits = ({1'b0, loading_1} + 5'd1) >> 1;
    wire signed [11:0] slice_error;

    tone_slicer u_slicer (
        .y     (slot_half ? y_real : y_held[23:12]),
        .bits  (slot_half ? real_bits[3:0] : loading_2 >> 1),
        .error (slice_error)
    );

    always @(posedge clk_run) begin
        square_operand <= !second_pass ? {{4{slice_error[11]}}, slice_error} : slot_half ? h_real_sum[16:1] : h_imag;
    end

    // eq_ram: a second estimation pass reads in the second half of a slot and writes in the first
    assign eq_ren = eq_read;
    assign eq_wen = eq_write;
    assign eq_men = eq_read || eq_write;
    assign eq_addr = eq_read ? eq_read_tone : eq_write_tone;
    assign eq_din = {word_map, word};
    assign eq_bm = {{4{map_copy}}, 28'hFFFFFFF};

    assign slot_tone_valid = valid[8];

endmodule
