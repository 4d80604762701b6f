// Demapper: streams each completed ping-pong buffer as a header byte and packed 4-bit LLRs while
// the tone pass fills the other buffer. Words are read ahead into a three-entry queue, one tone at a
// time is expanded into its soft values (one LLR per cycle), and two LLRs make a byte. The header
// waits until the first tone is in hand so that the bytes of a symbol follow without a gap, and the
// byte handed to llr_out changes only in the cycle after the llr_div edge that took the previous one.
module demap (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         chain_clear,

    input  wire         fill_write,
    input  wire         fill_buffer,
    input  wire [8:0]   fill_addr,
    input  wire [31:0]  fill_data,
    input  wire         fill_done,
    input  wire         fill_hit,
    input  wire [7:0]   fill_symbol,
    input  wire         fill_last,
    output reg  [1:0]   buffer_busy,

    output wire         pp0_men,
    output wire         pp0_wen,
    output wire         pp0_ren,
    output wire [8:0]   pp0_addr,
    output wire [31:0]  pp0_din,
    output wire [31:0]  pp0_bm,
    input  wire [31:0]  pp0_dout,

    output wire         pp1_men,
    output wire         pp1_wen,
    output wire         pp1_ren,
    output wire [8:0]   pp1_addr,
    output wire [31:0]  pp1_din,
    output wire [31:0]  pp1_bm,
    input  wire [31:0]  pp1_dout,

    input  wire         llr_phase,
    output reg  [7:0]   byte_data,
    output reg          byte_valid,
    output reg          byte_sos,

    output wire         demap_idle,
    output reg          symbol_sent,
    output reg          frame_sent
);

    localparam TONE_FIRST = 9'd74;
    localparam TONE_LAST = 9'd484;

    localparam IDLE = 2'd0;
    localparam PRIME = 2'd1;
    localparam BODY = 2'd2;
    localparam CLOSE = 2'd3;

    // buffers and their headers
    reg [1:0] state;
    reg       current;
    reg [7:0] header_0;
    reg [7:0] header_1;
    reg [1:0] buffer_last;

    // one empty byte period separates symbols
    wire start = state == IDLE && buffer_busy[current];
    wire stream_end = state == CLOSE && llr_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_busy <= 2'b00;
            current <= 1'b0;
            header_0 <= 8'd0;
            header_1 <= 8'd0;
            buffer_last <= 2'b00;
            symbol_sent <= 1'b0;
            frame_sent <= 1'b0;
        end else if (chain_clear) begin
            buffer_busy <= 2'b00;
            symbol_sent <= 1'b0;
            frame_sent <= 1'b0;
        end else begin
            // both fall in the clk edge that launches llr_valid low after the last byte
            symbol_sent <= stream_end;
            frame_sent <= stream_end && buffer_last[current];

            if (fill_done) begin
                buffer_busy[fill_buffer] <= 1'b1;
                buffer_last[fill_buffer] <= fill_last;
                if (fill_buffer) begin
                    header_1 <= {fill_hit, fill_symbol[6:0]};
                end else begin
                    header_0 <= {fill_hit, fill_symbol[6:0]};
                end
                if (buffer_busy == 2'b00) begin
                    current <= fill_buffer;
                end
            end

            if (stream_end) begin
                buffer_busy[current] <= 1'b0;
                current <= !current;
            end
        end
    end

    assign demap_idle = state == IDLE && buffer_busy == 2'b00;

    // reader: three words at most in flight or queued
    reg [8:0] read_tone;
    reg       read_1;
    reg       read_2;
    reg [1:0] queue_count;
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    wire      take;

    wire reading = (state == PRIME || state == BODY) && read_tone <= TONE_LAST;
    wire [2:0] queued = {1'b0, queue_count} + {2'b0, read_1} + {2'b0, read_2};
    wire read_issue = reading && queued < 3'd3 + {2'b0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tone <= TONE_FIRST;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            queue_count <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else if (chain_clear || start) begin
            read_tone <= TONE_FIRST;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            queue_count <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else begin
            read_1 <= read_issue;
            read_2 <= read_1;
            if (read_issue) begin
                read_tone <= read_tone + 9'd1;
            end
            if (read_2) begin
                queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
            end
            if (take) begin
                queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
            end
            queue_count <= queue_count + {1'b0, read_2} - {1'b0, take};
        end
    end

    // ping-pong ports: the tone pass writes one buffer while this unit reads the other
    wire write_0 = fill_write && !fill_buffer;
    wire write_1 = fill_write && fill_buffer;
    wire read_0 = read_issue && !current;
    wire read_1_port = read_issue && current;

    assign pp0_men = write_0 || read_0;
    assign pp0_wen = write_0;
    assign pp0_ren = read_0;
    assign pp0_addr = write_0 ? fill_addr : read_tone;
    assign pp0_din = fill_data;
    assign pp0_bm = {32{1'b1}};

    assign pp1_men = write_1 || read_1_port;
    assign pp1_wen = write_1;
    assign pp1_ren = read_1_port;
    assign pp1_addr = write_1 ? fill_addr : read_tone;
    assign pp1_din = fill_data;
    assign pp1_bm = {32{1'b1}};

    // datapath clock, on while a symbol is pending or streaming
    wire clk_stream;

    cell_clock_gate u_gate (
        .clk         (clk),
        .enable      (state != IDLE || buffer_busy[current]),
        .test_enable (scan_en),
        .gclk        (clk_stream)
    );

    reg [31:0] queue [0:2];

    always @(posedge clk_stream) begin
        if (read_2) begin
            queue[queue_tail] <= current ? pp1_dout : pp0_dout;
        end
    end

    wire [31:0] head_word = queue[queue_head];
    wire [3:0]  head_bits = head_word[27:24];
    wire [4:0]  real_bits = ({1'b0, head_bits} + 5'd1) >> 1;

    // tone expansion: real axis soft values, then imaginary
    reg               active;
    reg               imaginary;
    reg        [2:0]  index;
    reg        [3:0]  axis_bits;
    reg        [3:0]  imag_bits;
    reg signed [11:0] soft_value;
    reg signed [11:0] imag_value;
    reg        [3:0]  weight;

    reg        has_low;
    reg        byte_ready;
    reg        byte_header;
    reg [3:0]  low_nibble;
    reg [7:0]  byte_held;

    wire room = !has_low || state == BODY && (!byte_ready || llr_phase);
    wire emit = active && room;
    wire axis_more = {1'b0, index} + 4'd1 < axis_bits;
    wire tone_more = axis_more || (!imaginary && imag_bits != 4'd0);
    wire finish = emit && !tone_more;
    assign take = queue_count != 2'd0 && (!active || finish);

    // LLR = clamp((l w + 64) >> 7, -7, 7)
    wire signed [16:0] weighted = soft_value * $signed({1'b0, weight});
    wire signed [9:0]  llr_wide = (weighted + 17'sd64) >>> 7;
    wire        [3:0]  llr = llr_wide > 10'sd7 ? 4'd7 : llr_wide < -10'sd7 ? 4'b1001 : llr_wide[3:0];

    // next soft value 2^(9 - j) - |l_j|
    wire signed [12:0] magnitude = soft_value[11] ? -$signed({soft_value[11], soft_value}) : {soft_value[11], soft_value};
    wire signed [12:0] level = $signed(13'd512 >> index);
    wire signed [12:0] soft_next = level - magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            imaginary <= 1'b0;
            index <= 3'd0;
            axis_bits <= 4'd0;
            imag_bits <= 4'd0;
        end else if (chain_clear || start) begin
            active <= 1'b0;
        end else if (take) begin
            active <= head_bits != 4'd0;
            imaginary <= 1'b0;
            index <= 3'd0;
            axis_bits <= real_bits[3:0];
            imag_bits <= head_bits >> 1;
        end else if (emit && axis_more) begin
            index <= index + 3'd1;
        end else if (emit) begin
            active <= tone_more;
            imaginary <= 1'b1;
            index <= 3'd0;
            axis_bits <= imag_bits;
        end
    end

    always @(posedge clk_stream) begin
        if (take) begin
            soft_value <= head_word[11:0];
            imag_value <= head_word[23:12];
            weight <= head_word[31:28];
        end else if (emit && axis_more) begin
            soft_value <= soft_next[11:0];
        end else if (emit) begin
            soft_value <= imag_value;
        end
    end

    // byte packing; the last byte of an odd count keeps a zero high nibble
    wire empty = !reading && !read_1 && !read_2 && queue_count == 2'd0 && !active;
    wire drained = state == BODY && empty;
    wire flush = drained && has_low && (!byte_ready || llr_phase);
    wire header = state == PRIME && (active || empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            has_low <= 1'b0;
            byte_ready <= 1'b0;
            byte_header <= 1'b0;
        end else if (chain_clear) begin
            state <= IDLE;
            has_low <= 1'b0;
            byte_ready <= 1'b0;
            byte_header <= 1'b0;
        end else begin
            if (llr_phase) begin
                byte_ready <= 1'b0;
            end

            if (start) begin
                state <= PRIME;
            end

            if (header) begin
                state <= BODY;
                byte_ready <= 1'b1;
                byte_header <= 1'b1;
            end else if (emit && has_low || flush) begin
                byte_ready <= 1'b1;
                byte_header <= 1'b0;
            end

            if (emit && has_low || flush) begin
                has_low <= 1'b0;
            end else if (emit) begin
                has_low <= 1'b1;
            end

            if (drained && !has_low && !byte_ready) begin
                state <= CLOSE;
            end

            if (stream_end) begin
                state <= IDLE;
            end
        end
    end

    always @(posedge clk_stream) begin
        if (header) begin
            byte_held <= current ? header_1 : header_0;
        end else if (emit && has_low) begin
            byte_held <= {llr, low_nibble};
        end else if (flush) begin
            byte_held <= {4'd0, low_nibble};
        end
        if (emit && !has_low) begin
            low_nibble <= llr;
        end
    end

    // byte towards llr_out, changed right after llr_div has taken it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_data <= 8'd0;
            byte_valid <= 1'b0;
            byte_sos <= 1'b0;
        end else if (llr_phase) begin
            byte_data <= byte_ready ? byte_held : 8'd0;
            byte_valid <= byte_ready;
            byte_sos <= byte_ready && byte_header;
        end
    end

endmodule
