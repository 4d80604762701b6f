// Noise statistics and tone maps in state_ram. The port is shared in two-cycle slots: a read in the
// first cycle of a slot, its data in the wrapper flop two cycles later, the accumulate, erasure test
// and eight threshold compares registered in that cycle, and the masked write-back in the cycle after,
// which is the second cycle of the next slot. A slot that the tone pass leaves free serves the host.
// The clear pass owns the port alone and writes one word per cycle.
module noise_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         chain_clear,

    input  wire         clear_start,
    output wire         clear_busy,

    input  wire         tp_start,
    input  wire [1:0]   tp_mode,
    input  wire         tp_hit,
    input  wire         tp_commit,

    input  wire         slot_half,
    input  wire         slot_tone_valid,
    input  wire [8:0]   slot_tone,
    input  wire [17:0]  slot_power,
    output reg  [3:0]   slot_bits,
    output wire         host_pending,

    input  wire [15:0]  erase_thr,
    input  wire [127:0] tone_thr,

    input  wire         host_req,
    input  wire         host_write,
    input  wire [11:0]  host_addr,
    input  wire [15:0]  host_wdata,
    output reg          host_done,
    output reg          host_refused,
    output reg  [15:0]  host_rdata,

    output wire         state_men,
    output wire         state_wen,
    output wire         state_ren,
    output wire [8:0]   state_addr,
    output wire [63:0]  state_din,
    output wire [63:0]  state_bm,
    input  wire [63:0]  state_dout
);

    // write kinds
    localparam WRITE_NONE = 2'd0;
    localparam WRITE_UPDATE = 2'd1;
    localparam WRITE_CLEAR = 2'd2;
    localparam WRITE_MAP0 = 2'd3;

    // read kinds
    localparam READ_NONE = 2'd0;
    localparam READ_UPDATE = 2'd1;
    localparam READ_MAP0 = 2'd2;
    localparam READ_HOST = 2'd3;

    // clear pass
    reg       clearing;
    reg       ready;
    reg [8:0] clear_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            ready <= 1'b0;
            clear_addr <= 9'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            ready <= 1'b0;
            clear_addr <= 9'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == 9'd511) begin
                clearing <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    assign clear_busy = !ready;

    // symbol context
    reg [1:0] pass_mode;
    reg       pass_hit;
    reg       pass_commit;
    reg [7:0] symbol_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_mode <= 2'd0;
            pass_hit <= 1'b0;
            pass_commit <= 1'b0;
            symbol_count <= 8'd0;
        end else if (tp_start) begin
            pass_mode <= tp_mode;
            pass_hit <= tp_hit;
            pass_commit <= tp_commit;
            if (tp_mode == 2'd0) begin
                symbol_count <= 8'd0;
            end else if (tp_mode[1] && !tp_hit) begin
                symbol_count <= symbol_count + 8'd1;
            end
        end
    end

    // thresholds times n, shift and add from the top bit of n, eight cycles after tp_start
    reg [3:0]  scale_step;
    reg [23:0] scaled [0:7];
    integer    level;

    wire scale_bit = symbol_count[3'd7 - scale_step[2:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_step <= 4'd8;
        end else if (tp_start) begin
            scale_step <= 4'd0;
        end else if (!scale_step[3]) begin
            scale_step <= scale_step + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!scale_step[3]) begin
            for (level = 0; level < 8; level = level + 1) begin
                scaled[level] <= {scale_step == 4'd0 ? 23'd0 : scaled[level][22:0], 1'b0}
                               + (scale_bit ? {8'd0, tone_thr[16*level +: 16]} : 24'd0);
            end
        end
    end

    // host request
    reg        host_waiting;
    reg        host_busy;
    reg        held_write;
    reg [2:0]  held_field;
    reg [8:0]  held_tone;
    reg [3:0]  held_map;

    // a loading above 8 bits is stored as 8
    wire       map_too_large = host_wdata[3] && host_wdata[2:0] != 3'd0;
    wire [3:0] map_limited = map_too_large ? 4'd8 : host_wdata[3:0];

    wire not_ready = !ready || chain_clear;

    // slot use at the read cycle
    wire slot_read = !slot_half && !clearing;
    wire tone_update = slot_tone_valid && pass_mode[1] && !pass_hit;
    wire tone_map0 = slot_tone_valid && pass_mode == 2'd1 && pass_commit;
    wire tone_clear = slot_tone_valid && pass_mode == 2'd0;
    wire tone_uses_slot = tone_update || tone_map0 || tone_clear;
    wire host_take = slot_read && host_waiting && !tone_uses_slot && !not_ready;

    reg [1:0] read_kind;

    always @(*) begin
        read_kind = READ_NONE;
        if (slot_read) begin
            if (tone_update) begin
                read_kind = READ_UPDATE;
            end else if (tone_map0) begin
                read_kind = READ_MAP0;
            end else if (host_take && !held_write) begin
                read_kind = READ_HOST;
            end
        end
    end

    wire [1:0] write_kind_new = !slot_read ? WRITE_NONE
                              : tone_update ? WRITE_UPDATE
                              : tone_clear ? WRITE_CLEAR
                              : host_take && held_write ? WRITE_MAP0
                              : WRITE_NONE;

    // slot pipeline: read in t, data at t + 2, write in t + 3
    reg [1:0] read_kind_1;
    reg [1:0] read_kind_2;
    reg [1:0] write_kind_1;
    reg [1:0] write_kind_2;
    reg [1:0] write_kind_3;
    reg [8:0] tone_1;
    reg [8:0] tone_2;
    reg [8:0] tone_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_kind_1 <= READ_NONE;
            read_kind_2 <= READ_NONE;
            write_kind_1 <= WRITE_NONE;
            write_kind_2 <= WRITE_NONE;
            write_kind_3 <= WRITE_NONE;
            tone_1 <= 9'd0;
            tone_2 <= 9'd0;
            tone_3 <= 9'd0;
        end else if (chain_clear || clear_start) begin
            read_kind_1 <= READ_NONE;
            read_kind_2 <= READ_NONE;
            write_kind_1 <= WRITE_NONE;
            write_kind_2 <= WRITE_NONE;
            write_kind_3 <= WRITE_NONE;
        end else begin
            read_kind_1 <= read_kind;
            read_kind_2 <= read_kind_1;
            write_kind_1 <= write_kind_new;
            write_kind_2 <= write_kind_1;
            write_kind_3 <= write_kind_2;
            tone_1 <= host_take ? held_tone : slot_tone;
            tone_2 <= tone_1;
            tone_3 <= tone_2;
        end
    end

    // update at t + 2
    wire [25:0] sum_old = state_dout[25:0];
    wire [7:0]  count_old = state_dout[33:26];
    wire        flag_old = state_dout[34];

    wire        erase = slot_power >= {erase_thr, 2'b00};
    wire [25:0] sum_new = sum_old + {8'd0, slot_power};
    // At most 255 data symbols follow the first estimation that clears the count, so the count never
    // reaches its saturation at 255 and has no clamp.
    wire [7:0]  count_new = count_old + {7'd0, erase};
    wire        flag_new = flag_old || erase;

    reg [3:0] map_new;
    integer   rank;

    always @(*) begin
        map_new = 4'd0;
        for (rank = 0; rank < 8; rank = rank + 1) begin
            if (sum_new < {2'b00, scaled[rank]}) begin
                map_new = rank[3:0] + 4'd1;
            end
        end
    end

    reg [38:0] update_word;

    always @(posedge clk) begin
        if (read_kind_2 == READ_UPDATE) begin
            update_word <= {map_new, flag_new, count_new, sum_new};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_bits <= 4'd0;
        end else if (!slot_half) begin
            slot_bits <= read_kind_2 == READ_UPDATE ? (flag_new ? 4'd0 : map_new)
                       : read_kind_2 == READ_MAP0 ? state_dout[42:39]
                       : 4'd0;
        end
    end

    // host access
    wire [15:0] field_value = held_field == 3'd0 ? {12'd0, state_dout[42:39]}
                            : held_field == 3'd1 ? {12'd0, state_dout[38:35]}
                            : held_field == 3'd2 ? {3'd0, state_dout[12:0]}
                            : held_field == 3'd3 ? {3'd0, state_dout[25:13]}
                            : held_field == 3'd4 ? {7'd0, state_dout[34:26]}
                            : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_waiting <= 1'b0;
            host_busy <= 1'b0;
            held_write <= 1'b0;
            held_field <= 3'd0;
            held_tone <= 9'd0;
            held_map <= 4'd0;
            host_done <= 1'b0;
            host_refused <= 1'b0;
            host_rdata <= 16'd0;
        end else begin
            host_done <= 1'b0;
            host_refused <= 1'b0;

            if (host_req) begin
                held_write <= host_write;
                held_field <= host_addr[11:9];
                held_tone <= host_addr[8:0];
                held_map <= map_limited;
                host_busy <= 1'b1;
                host_waiting <= !(host_write && host_addr[11:9] != 3'd0);
            end else if (host_busy && (not_ready || clear_start)) begin
                // a reset or a clear pass answers whatever is still outstanding
                host_waiting <= 1'b0;
                host_busy <= 1'b0;
                host_done <= 1'b1;
                host_refused <= held_write;
                if (!held_write) begin
                    host_rdata <= 16'h8000;
                end
            end else if (host_busy && held_write && held_field != 3'd0) begin
                host_busy <= 1'b0;
                host_done <= 1'b1;
            end else begin
                if (host_take) begin
                    host_waiting <= 1'b0;
                end
                if (read_kind_2 == READ_HOST) begin
                    host_rdata <= field_value;
                end
                if (read_kind_2 == READ_HOST || write_kind_3 == WRITE_MAP0) begin
                    host_busy <= 1'b0;
                    host_done <= 1'b1;
                end
            end
        end
    end

    assign host_pending = host_waiting;

    // port
    wire read_now = read_kind != READ_NONE;
    wire write_now = write_kind_3 != WRITE_NONE;

    reg [63:0] write_mask;

    always @(*) begin
        case (write_kind_3)
            WRITE_UPDATE: write_mask = {25'd0, {39{1'b1}}};
            WRITE_CLEAR:  write_mask = {29'd0, {35{1'b1}}};
            WRITE_MAP0:   write_mask = {21'd0, 4'hF, 39'd0};
            default:      write_mask = {64{1'b1}};
        endcase
    end

    assign state_men = clearing || read_now || write_now;
    assign state_wen = clearing || write_now;
    assign state_ren = read_now;
    assign state_addr = clearing ? clear_addr : write_now ? tone_3 : read_kind == READ_HOST ? held_tone : slot_tone;
    assign state_din = clearing || write_kind_3 == WRITE_CLEAR ? 64'd0 : {21'd0, held_map, update_word};
    assign state_bm = write_mask;

endmodule
