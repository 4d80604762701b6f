// Frame control: restart sequence, frame search, symbol windows and chain sequencing.
// After a reset or restart we stop the FIFO, flush it and run the clear pass, then search
// the FIFO words for a frame-start flag. From the flag we skip to each symbol window, load
// its 512 values into the FFT two per cycle (realigned when it starts on an odd sample),
// then start the FFT and the tone pass while the next guard interval is skipped.
module frm_ctrl #(
    parameter CORR_WINDOW = 76
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        restart,
    input  wire        rx_enable,
    input  wire [10:0] guard,
    input  wire [7:0]  frame_symbols,
    input  wire [9:0]  imp_count,
    input  wire        map_commit,
    output wire        commit_held,
    output wire        commit_return,
    output reg         restart_busy,

    output reg         fifo_run,
    input  wire        fifo_run_ack,
    output reg         fifo_flush,
    output reg  [1:0]  fifo_pop,
    input  wire [10:0] fifo_count,
    input  wire [31:0] fifo_word0,
    input  wire [31:0] fifo_word1,

    output reg         clear_start,
    input  wire        clear_busy,
    output reg         chain_clear,

    output reg         fft_load,
    output reg  [7:0]  fft_load_pair,
    output reg  [31:0] fft_load_z0,
    output reg  [31:0] fft_load_z1,
    output reg         fft_start,
    input  wire        fft_done,

    output reg         tp_start,
    output reg  [1:0]  tp_mode,
    output reg         tp_hit,
    output reg  [7:0]  tp_symbol,
    output reg         tp_commit,
    input  wire        tp_done,
    output reg         chain_last,

    output reg  [15:0] chain_cycles,
    output reg         chain_cycles_valid,
    output wire        chain_idle,
    output wire        rx_active,
    output reg         frame_detected,
    output reg         frame_done
);

    // first window at D + G - 16 samples after the flag, with D = 128 - CORR_WINDOW / 2
    localparam [11:0] FLAG_TO_WINDOW = 128 - CORR_WINDOW / 2 - 16;

    localparam [3:0] ST_DROP       = 4'd0;
    localparam [3:0] ST_FLUSH      = 4'd1;
    localparam [3:0] ST_CLEAR_RISE = 4'd2;
    localparam [3:0] ST_CLEAR_FALL = 4'd3;
    localparam [3:0] ST_IDLE       = 4'd4;
    localparam [3:0] ST_SEARCH     = 4'd5;
    localparam [3:0] ST_SKIP       = 4'd6;
    localparam [3:0] ST_WAIT       = 4'd7;
    localparam [3:0] ST_LOAD       = 4'd8;

    localparam [1:0] CH_IDLE = 2'd0;
    localparam [1:0] CH_LOAD = 2'd1;
    localparam [1:0] CH_FFT  = 2'd2;
    localparam [1:0] CH_TONE = 2'd3;

    reg [3:0]  state;
    reg [1:0]  chain_state;

    // pops in flight, tagged by what their words are for
    reg [1:0]  pop_d1;
    reg        pair_d2;
    reg        pop_search;
    reg        pop_load;
    reg        pop_prime;
    reg        pop_tail;
    reg        search_d1;
    reg        search_d2;
    reg        load_d1;
    reg        load_d2;
    reg        prime_d1;
    reg        prime_d2;
    reg        tail_d1;
    reg        tail_d2;

    // frame and window
    reg [10:0] frame_guard;
    reg [7:0]  frame_length;
    reg        frame_commit;
    reg [8:0]  window_index;
    reg        window_odd;
    reg        load_odd;
    reg [10:0] skip_left;
    reg [8:0]  load_left;

    // load data
    reg [7:0]  load_pair;
    reg [11:0] held_sample;
    reg        held_flag;
    reg [10:0] impulse_total;
    reg [15:0] cycle_count;

    // MAP_COMMIT held by the frame, or by the copy of its second estimation symbol
    assign commit_held = frame_commit | tp_commit;
    assign commit_return = (state == ST_DROP) & frame_commit;

    assign chain_idle = (chain_state == CH_IDLE);
    assign rx_active = (state == ST_SKIP) | (state == ST_WAIT) | (state == ST_LOAD) | ~chain_idle;

    // words left after the pop in flight, which the count does not include yet
    wire [10:0] pop_plus_one = {9'd0, fifo_pop} + 11'd1;
    wire [10:0] pop_plus_two = {9'd0, fifo_pop} + 11'd2;
    wire        have_one = (fifo_count >= pop_plus_one);
    wire        have_two = (fifo_count >= pop_plus_two);
    wire [1:0]  search_take = (fifo_count >= 11'd2) ? 2'd2 : {1'b0, fifo_count != 11'd0};
    wire [1:0]  skip_take = (have_two & (skip_left >= pop_plus_two)) ? 2'd2 : {1'b0, have_one};
    wire        skip_done = (skip_left == {9'd0, fifo_pop});

    // frame-start flag in the words of a search pop
    wire        flag_in_first = search_d2 & (|fifo_word0[27:26]);
    wire        flag_in_second = search_d2 & pair_d2 & (|fifo_word1[27:26]);

    // The last pop of a last window that starts on an odd sample also takes the sample after
    // the window, in bits 23:12 of its second word. Only that sample's flag counts, and the
    // search takes it as a flag in the second word of a pair.
    wire        flag_after_window = tail_d2 & fifo_word1[27];

    wire        flag_found = flag_in_first | flag_in_second | flag_after_window;
    wire        flag_odd = flag_in_first ? ~fifo_word0[26] : (tail_d2 | ~fifo_word1[26]);
    wire [11:0] flag_offset = {1'b0, guard} + FLAG_TO_WINDOW + {11'd0, flag_odd};
    wire        pair_after_flag = flag_in_first & pair_d2;
    wire [10:0] flag_skip = flag_offset[11:1] - 11'd1 - {10'd0, pair_after_flag};

    // next window after this one, G samples on from its end
    wire [10:0] guard_skip = (frame_guard >> 1) - {10'd0, window_odd & ~frame_guard[0]};
    wire        last_window = (window_index == {1'b0, frame_length} + 9'd1);
    wire        window_ready = window_odd ? (fifo_count > 11'd512) : (fifo_count >= 11'd512);
    wire        load_begin = (state == ST_WAIT) & rx_enable & chain_idle & window_ready;

    // frame state machine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_DROP;
            restart_busy <= 1'b1;
            chain_clear <= 1'b1;
            fifo_run <= 1'b0;
            fifo_flush <= 1'b0;
            clear_start <= 1'b0;
            frame_detected <= 1'b0;
            fifo_pop <= 2'd0;
            pop_search <= 1'b0;
            pop_load <= 1'b0;
            pop_prime <= 1'b0;
            pop_tail <= 1'b0;
            frame_guard <= 11'd0;
            frame_length <= 8'd0;
            frame_commit <= 1'b0;
            window_index <= 9'd0;
            window_odd <= 1'b0;
            load_odd <= 1'b0;
            skip_left <= 11'd0;
            load_left <= 9'd0;
        end else if (restart) begin
            state <= ST_DROP;
            restart_busy <= 1'b1;
            chain_clear <= 1'b1;
            fifo_run <= 1'b0;
            fifo_flush <= 1'b0;
            clear_start <= 1'b0;
            frame_detected <= 1'b0;
            fifo_pop <= 2'd0;
            pop_search <= 1'b0;
            pop_load <= 1'b0;
            pop_prime <= 1'b0;
            pop_tail <= 1'b0;
            frame_commit <= 1'b0;
        end else begin
            fifo_flush <= 1'b0;
            clear_start <= 1'b0;
            frame_detected <= 1'b0;
            fifo_pop <= 2'd0;
            pop_search <= 1'b0;
            pop_load <= 1'b0;
            pop_prime <= 1'b0;
            pop_tail <= 1'b0;

            case (state)
                ST_DROP: begin
                    if (!fifo_run_ack) begin
                        state <= ST_FLUSH;
                        fifo_flush <= 1'b1;
                    end
                end

                ST_FLUSH: begin
                    if (restart_busy) begin
                        state <= ST_CLEAR_RISE;
                        clear_start <= 1'b1;
                        chain_clear <= 1'b0;
                    end else begin
                        state <= ST_IDLE;
                    end
                end

                ST_CLEAR_RISE: begin
                    if (clear_busy) begin
                        state <= ST_CLEAR_FALL;
                    end
                end

                ST_CLEAR_FALL: begin
                    if (!clear_busy) begin
                        state <= ST_IDLE;
                        restart_busy <= 1'b0;
                    end
                end

                ST_IDLE: begin
                    if (rx_enable) begin
                        state <= ST_SEARCH;
                        fifo_run <= 1'b1;
                    end
                end

                // one search pop at a time, so the flag check sees no later pop in flight
                ST_SEARCH: begin
                    if (!rx_enable) begin
                        state <= ST_DROP;
                        fifo_run <= 1'b0;
                    end else if (flag_found) begin
                        state <= ST_SKIP;
                        frame_detected <= 1'b1;
                        frame_guard <= guard;
                        frame_length <= frame_symbols;
                        window_index <= 9'd0;
                        window_odd <= flag_offset[0];
                        skip_left <= flag_skip;
                    end else if ((fifo_pop == 2'd0) && (pop_d1 == 2'd0)) begin
                        fifo_pop <= search_take;
                        pop_search <= (search_take != 2'd0);
                    end
                end

                ST_SKIP: begin
                    if (!rx_enable) begin
                        state <= ST_DROP;
                        fifo_run <= 1'b0;
                    end else begin
                        skip_left <= skip_left - {9'd0, fifo_pop};
                        if (skip_done) begin
                            state <= ST_WAIT;
                        end else begin
                            fifo_pop <= skip_take;
                        end
                    end
                end

                ST_WAIT: begin
                    if (!rx_enable) begin
                        state <= ST_DROP;
                        fifo_run <= 1'b0;
                    end else if (load_begin) begin
                        state <= ST_LOAD;
                        load_odd <= window_odd;
                        fifo_pop <= window_odd ? 2'd1 : 2'd2;
                        pop_prime <= window_odd;
                        pop_load <= ~window_odd;
                        load_left <= window_odd ? 9'd256 : 9'd255;
                    end
                end

                // Load, the only state left. The window is already in the FIFO, so the
                // load finishes even when RX_ENABLE falls, and the symbol goes through the chain.
                default: begin
                    if (!rx_enable) begin
                        fifo_run <= 1'b0;
                    end
                    if (load_left != 9'd0) begin
                        fifo_pop <= 2'd2;
                        pop_load <= 1'b1;
                        pop_tail <= load_odd & last_window & (load_left == 9'd1);
                        load_left <= load_left - 9'd1;
                    end else begin
                        window_index <= window_index + 9'd1;
                        if (!rx_enable || !fifo_run) begin
                            state <= ST_DROP;
                            fifo_run <= 1'b0;
                        end else if (last_window) begin
                            state <= ST_SEARCH;
                        end else begin
                            state <= ST_SKIP;
                            skip_left <= guard_skip;
                            window_odd <= window_odd ^ frame_guard[0];
                        end
                    end
                end
            endcase

            // The register file clears MAP_COMMIT in the cycle after the flag, so the frame takes
            // it then. Only a frame dropped before its second estimation symbol hands it back.
            if (frame_detected) begin
                frame_commit <= map_commit;
            end else if ((state == ST_DROP) || (load_begin && (window_index == 9'd1))) begin
                frame_commit <= 1'b0;
            end
        end
    end

    // pop pipeline, matching the two cycles to the data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_d1 <= 2'd0;
            pair_d2 <= 1'b0;
            search_d1 <= 1'b0;
            search_d2 <= 1'b0;
            load_d1 <= 1'b0;
            load_d2 <= 1'b0;
            prime_d1 <= 1'b0;
            prime_d2 <= 1'b0;
            tail_d1 <= 1'b0;
            tail_d2 <= 1'b0;
        end else if (restart) begin
            pop_d1 <= 2'd0;
            pair_d2 <= 1'b0;
            search_d1 <= 1'b0;
            search_d2 <= 1'b0;
            load_d1 <= 1'b0;
            load_d2 <= 1'b0;
            prime_d1 <= 1'b0;
            prime_d2 <= 1'b0;
            tail_d1 <= 1'b0;
            tail_d2 <= 1'b0;
        end else begin
            pop_d1 <= fifo_pop;
            pair_d2 <= pop_d1[1];
            search_d1 <= pop_search;
            search_d2 <= search_d1;
            load_d1 <= pop_load;
            load_d2 <= load_d1;
            prime_d1 <= pop_prime;
            prime_d2 <= prime_d1;
            tail_d1 <= pop_tail;
            tail_d2 <= tail_d1;
        end
    end

    // load data into the FFT, x * 8 per component
    wire [31:0] word0 = fifo_word0;
    wire [31:0] word1 = fifo_word1;
    wire [15:0] held_scaled = {held_sample[11], held_sample, 3'b000};
    wire [15:0] word0_low = {word0[11], word0[11:0], 3'b000};
    wire [15:0] word0_high = {word0[23], word0[23:12], 3'b000};
    wire [15:0] word1_low = {word1[11], word1[11:0], 3'b000};
    wire [15:0] word1_high = {word1[23], word1[23:12], 3'b000};
    wire [2:0]  impulses_even = word0[24] + word0[25] + word1[24] + word1[25];
    wire [2:0]  impulses_odd = held_flag + word0[24] + word0[25] + word1[24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_load <= 1'b0;
            fft_load_pair <= 8'd0;
            fft_load_z0 <= 32'd0;
            fft_load_z1 <= 32'd0;
            load_pair <= 8'd0;
            held_sample <= 12'd0;
            held_flag <= 1'b0;
            impulse_total <= 11'd0;
        end else if (restart) begin
            fft_load <= 1'b0;
            load_pair <= 8'd0;
        end else begin
            fft_load <= load_d2;
            if (load_begin) begin
                impulse_total <= 11'd0;
            end
            if (prime_d2) begin
                held_sample <= word0[23:12];
                held_flag <= word0[25];
            end
            if (load_d2) begin
                fft_load_pair <= load_pair;
                load_pair <= load_pair + 8'd1;
                held_sample <= word1[23:12];
                held_flag <= word1[25];
                if (load_odd) begin
                    fft_load_z0 <= {word0_low, held_scaled};
                    fft_load_z1 <= {word1_low, word0_high};
                    impulse_total <= impulse_total + {8'd0, impulses_odd};
                end else begin
                    fft_load_z0 <= {word0_high, word0_low};
                    fft_load_z1 <= {word1_high, word1_low};
                    impulse_total <= impulse_total + {8'd0, impulses_even};
                end
            end
        end
    end

    // chain sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_state <= CH_IDLE;
            chain_last <= 1'b0;
            fft_start <= 1'b0;
            tp_start <= 1'b0;
            tp_mode <= 2'd0;
            tp_hit <= 1'b0;
            tp_symbol <= 8'd0;
            tp_commit <= 1'b0;
            cycle_count <= 16'd0;
            chain_cycles <= 16'd0;
            chain_cycles_valid <= 1'b0;
            frame_done <= 1'b0;
        end else if (restart) begin
            chain_state <= CH_IDLE;
            fft_start <= 1'b0;
            tp_start <= 1'b0;
            tp_commit <= 1'b0;
            chain_cycles_valid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            fft_start <= 1'b0;
            tp_start <= 1'b0;
            chain_cycles_valid <= 1'b0;
            frame_done <= 1'b0;
            if (!chain_idle) begin
                cycle_count <= cycle_count + 16'd1;
            end

            case (chain_state)
                CH_IDLE: begin
                    if (load_begin) begin
                        chain_state <= CH_LOAD;
                        cycle_count <= 16'd1;
                        chain_last <= last_window;
                        tp_mode <= (window_index == 9'd0) ? 2'd0 : ((window_index == 9'd1) ? 2'd1 : 2'd2);
                        tp_symbol <= (window_index[8:1] == 8'd0) ? 8'd0 : window_index[7:0] - 8'd1;
                        tp_commit <= frame_commit & (window_index == 9'd1);
                        tp_hit <= 1'b0;
                    end
                end

                CH_LOAD: begin
                    if (fft_load && (fft_load_pair == 8'd255)) begin
                        chain_state <= CH_FFT;
                        fft_start <= 1'b1;
                        tp_hit <= (tp_mode == 2'd2) & (imp_count != 10'd0) & (impulse_total >= {1'b0, imp_count});
                    end
                end

                CH_FFT: begin
                    if (fft_done) begin
                        chain_state <= CH_TONE;
                        tp_start <= 1'b1;
                    end
                end

                default: begin
                    if (tp_done) begin
                        chain_state <= CH_IDLE;
                        chain_cycles <= cycle_count;
                        chain_cycles_valid <= 1'b1;
                        frame_done <= chain_last;
                        tp_commit <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
