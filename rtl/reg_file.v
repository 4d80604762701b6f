// Register file in clk. An SPI request arrives as a toggle through a synchronizer,
// its held fields are taken in the cycle it is seen, and the access runs in the next.
// Tone-state accesses go to the noise unit as a one-cycle host_req and finish on
// host_done, or are answered here while the tone state is not valid. The thresholds are
// written into holding registers and move into the working ones as a set at a frame
// detection, in the same cycle as MAP_COMMIT joins the frame.
module reg_file (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         spi_req_toggle,
    input  wire         spi_write,
    input  wire         spi_space,
    input  wire [15:0]  spi_addr,
    input  wire [15:0]  spi_wdata,
    output reg  [15:0]  spi_rdata,
    output reg          host_req,
    output wire         host_write,
    output wire [11:0]  host_addr,
    output wire [15:0]  host_wdata,
    input  wire         host_done,
    input  wire         host_refused,
    input  wire [15:0]  host_rdata,
    output reg          rx_enable,
    output reg          restart,
    output reg          map_commit,
    input  wire         commit_held,
    input  wire         commit_return,
    output reg          mbist_start,
    output reg          irq,
    output reg  [10:0]  guard,
    output reg  [7:0]   frame_symbols,
    output reg  [11:0]  imp_level,
    output reg  [9:0]   imp_count,
    output reg  [15:0]  sync_energy_min,
    output reg  [15:0]  erase_thr,
    output reg  [127:0] tone_thr,
    input  wire         clear_busy,
    input  wire         rx_active,
    input  wire         chain_idle,
    input  wire         demap_idle,
    input  wire         mbist_busy,
    input  wire         mbist_done,
    input  wire         mbist_no_adc_clk,
    input  wire [7:0]   mbist_fail,
    input  wire         fifo_overflow,
    input  wire         frame_done,
    input  wire         frame_found,
    input  wire         frame_sent,
    input  wire         symbol_sent,
    input  wire [15:0]  chain_cycles,
    input  wire         chain_cycles_valid
);

    localparam CHIP_ID = 16'h504C;

    localparam ADDR_CHIP_ID = 8'h00;
    localparam ADDR_CTRL = 8'h01;
    localparam ADDR_STATUS = 8'h02;
    localparam ADDR_MBIST_RESULT = 8'h03;
    localparam ADDR_GUARD = 8'h04;
    localparam ADDR_FRAME_SYMBOLS = 8'h05;
    localparam ADDR_IMP_LEVEL = 8'h06;
    localparam ADDR_IMP_COUNT = 8'h07;
    localparam ADDR_SYNC_ENERGY_MIN = 8'h08;
    localparam ADDR_ERASE_THR = 8'h09;
    localparam ADDR_TONE_THR1 = 8'h0A;
    localparam ADDR_TONE_THR2 = 8'h0B;
    localparam ADDR_TONE_THR3 = 8'h0C;
    localparam ADDR_TONE_THR4 = 8'h0D;
    localparam ADDR_TONE_THR5 = 8'h0E;
    localparam ADDR_TONE_THR6 = 8'h0F;
    localparam ADDR_TONE_THR7 = 8'h10;
    localparam ADDR_TONE_THR8 = 8'h11;
    localparam ADDR_SYMBOL_CYCLES = 8'h12;
    localparam ADDR_FRAME_COUNT = 8'h13;
    localparam ADDR_SYMBOL_COUNT = 8'h14;

    localparam GUARD_MIN = 11'd264;

    // request crossing
    wire req_toggle;

    cell_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_req_toggle),
        .q     (req_toggle)
    );

    reg        req_seen;
    reg        req_valid;
    reg        req_write;
    reg        req_space;
    reg [11:0] req_addr;
    reg [15:0] req_wdata;

    wire req_new = req_toggle != req_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_space <= 1'b0;
            req_addr <= 12'd0;
            req_wdata <= 16'd0;
        end else begin
            req_seen <= req_toggle;
            req_valid <= req_new;
            if (req_new) begin
                req_write <= spi_write;
                req_space <= spi_space;
                req_addr <= spi_addr[11:0];
                req_wdata <= spi_wdata;
            end
        end
    end

    wire reg_write = req_valid && req_write && !req_space;
    wire reg_read = req_valid && !req_write && !req_space;
    wire tone_access = req_valid && req_space;

    // bits 15:8 of a register address are ignored
    wire [7:0] reg_addr = req_addr[7:0];

    wire ctrl_write = reg_write && reg_addr == ADDR_CTRL;
    wire status_write = reg_write && reg_addr == ADDR_STATUS;
    wire static_write = reg_write && (reg_addr == ADDR_IMP_LEVEL || reg_addr == ADDR_SYNC_ENERGY_MIN);
    wire cycles_write = reg_write && reg_addr == ADDR_SYMBOL_CYCLES;

    // control bits
    reg irq_enable;
    reg need_restart;
    reg thr_commit;
    reg thr_pending;

    // an MBIST that ran leaves test data in the macros, one that timed out touched nothing
    wire mbist_dirty = mbist_done && !mbist_no_adc_clk;
    wire restart_due = need_restart || mbist_dirty;
    wire restart_accept = ctrl_write && req_wdata[1] && !mbist_busy;
    wire enable_allowed = !mbist_busy && (!restart_due || req_wdata[1]);
    wire mbist_request = ctrl_write && req_wdata[2];
    wire mbist_allowed = !rx_enable && !req_wdata[0] && !req_wdata[1] && !clear_busy
                         && chain_idle && demap_idle && !mbist_busy;

    // Frame control sees the flag one cycle before frame_found, and takes MAP_COMMIT into
    // the frame in the cycle we clear it. A set in that cycle wins and is left for the next frame.
    wire detection = frame_found && !restart;
    wire map_set = (ctrl_write && req_wdata[3]) || restart_accept || commit_return;
    wire thr_set = (ctrl_write && req_wdata[5]) || restart_accept;

    // With frames back to back, a detection can land while the chain still runs the last
    // symbol of the frame before. The set then waits until the chain is idle, which comes
    // before the new frame's first data symbol, so that no tone pass sees two sets.
    wire thr_due = (detection && thr_commit) || thr_pending;
    wire thr_take = thr_due && chain_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable <= 1'b0;
            restart <= 1'b0;
            mbist_start <= 1'b0;
            map_commit <= 1'b1;
            thr_commit <= 1'b1;
            thr_pending <= 1'b0;
            irq_enable <= 1'b0;
            need_restart <= 1'b0;
        end else begin
            restart <= restart_accept;
            mbist_start <= mbist_request && mbist_allowed;
            if (ctrl_write) begin
                rx_enable <= req_wdata[0] && enable_allowed;
                irq_enable <= req_wdata[4];
            end
            // a restart clears map 0, so the next frame must copy it again
            if (map_set) begin
                map_commit <= 1'b1;
            end else if (detection) begin
                map_commit <= 1'b0;
            end
            if (thr_set) begin
                thr_commit <= 1'b1;
            end else if (thr_take) begin
                thr_commit <= 1'b0;
            end
            thr_pending <= thr_due && !chain_idle && !restart_accept;
            if (restart_accept) begin
                need_restart <= 1'b0;
            end else if (mbist_dirty) begin
                need_restart <= 1'b1;
            end
        end
    end

    // sticky status, a new event wins over a clear in the same cycle
    reg mbist_done_flag;
    reg mbist_fail_flag;
    reg mbist_refused;
    reg tone_write_refused;
    reg fifo_overflow_flag;
    reg frame_done_flag;
    reg config_refused;
    reg llr_done_flag;
    reg no_adc_clk_flag;

    wire [15:0] clear_mask = status_write ? req_wdata : 16'd0;

    // tone state holds no valid data from a reset or an MBIST until the clear pass has ended
    wire tone_valid = !clear_busy && !mbist_busy && !restart_due;
    wire tone_refused = tone_access && !tone_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_done_flag <= 1'b0;
            mbist_fail_flag <= 1'b0;
            mbist_refused <= 1'b0;
            tone_write_refused <= 1'b0;
            fifo_overflow_flag <= 1'b0;
            frame_done_flag <= 1'b0;
            config_refused <= 1'b0;
            llr_done_flag <= 1'b0;
            no_adc_clk_flag <= 1'b0;
        end else begin
            mbist_done_flag <= mbist_done || (mbist_done_flag && !clear_mask[4]);
            mbist_fail_flag <= (mbist_done && (mbist_fail != 8'd0 || mbist_no_adc_clk))
                               || (mbist_fail_flag && !clear_mask[5]);
            mbist_refused <= (mbist_request && !mbist_allowed) || (mbist_refused && !clear_mask[6]);
            tone_write_refused <= (tone_refused && req_write) || (host_done && host_refused && req_write)
                                  || (tone_write_refused && !clear_mask[7]);
            fifo_overflow_flag <= fifo_overflow || (fifo_overflow_flag && !clear_mask[8]);
            frame_done_flag <= frame_done || (frame_done_flag && !clear_mask[9]);
            config_refused <= (static_write && rx_enable) || (config_refused && !clear_mask[11]);
            llr_done_flag <= frame_sent || (llr_done_flag && !clear_mask[12]);
            no_adc_clk_flag <= mbist_no_adc_clk || (no_adc_clk_flag && !clear_mask[13]);
        end
    end

    // STATUS shows MBIST_BUSY through the done pulse too, because mbist_done_flag is set only
    // at the edge that ends the pulse, and a read in that cycle would otherwise see neither bit.
    wire status_mbist_busy = mbist_busy || mbist_done;

    wire [15:0] status = {2'd0, no_adc_clk_flag, llr_done_flag, config_refused, need_restart,
                          frame_done_flag, fifo_overflow_flag, tone_write_refused, mbist_refused,
                          mbist_fail_flag, mbist_done_flag, status_mbist_busy, chain_idle, rx_active, clear_busy};

    // configuration, with the thresholds in their holding registers
    reg [15:0]  erase_hold;
    reg [127:0] tone_hold;

    wire [10:0] guard_value = req_wdata[10:0] < GUARD_MIN ? GUARD_MIN : req_wdata[10:0];
    wire [7:0]  frame_symbols_value = req_wdata[7:0] == 8'd0 ? 8'd1 : req_wdata[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= GUARD_MIN;
            frame_symbols <= 8'd16;
            imp_level <= 12'd2047;
            imp_count <= 10'd8;
            sync_energy_min <= 16'd64;
            erase_hold <= 16'd4096;
            tone_hold <= {16'd15, 16'd31, 16'd62, 16'd123, 16'd245, 16'd436, 16'd1094, 16'd2189};
        end else if (reg_write) begin
            if (reg_addr == ADDR_GUARD) begin
                guard <= guard_value;
            end
            if (reg_addr == ADDR_FRAME_SYMBOLS) begin
                frame_symbols <= frame_symbols_value;
            end
            if (reg_addr == ADDR_IMP_LEVEL && !rx_enable) begin
                imp_level <= req_wdata[11:0];
            end
            if (reg_addr == ADDR_IMP_COUNT) begin
                imp_count <= req_wdata[9:0];
            end
            if (reg_addr == ADDR_SYNC_ENERGY_MIN && !rx_enable) begin
                sync_energy_min <= req_wdata;
            end
            if (reg_addr == ADDR_ERASE_THR) begin
                erase_hold <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR1) begin
                tone_hold[15:0] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR2) begin
                tone_hold[31:16] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR3) begin
                tone_hold[47:32] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR4) begin
                tone_hold[63:48] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR5) begin
                tone_hold[79:64] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR6) begin
                tone_hold[95:80] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR7) begin
                tone_hold[111:96] <= req_wdata;
            end
            if (reg_addr == ADDR_TONE_THR8) begin
                tone_hold[127:112] <= req_wdata;
            end
        end
    end

    // working thresholds, one set for every tone pass of a frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            erase_thr <= 16'd4096;
            tone_thr <= {16'd15, 16'd31, 16'd62, 16'd123, 16'd245, 16'd436, 16'd1094, 16'd2189};
        end else if (thr_take) begin
            erase_thr <= erase_hold;
            tone_thr <= tone_hold;
        end
    end

    // counters
    reg [15:0] symbol_cycles;
    reg [15:0] frame_count;
    reg [15:0] symbol_count;

    // a write clears the maximum, and a chain time recorded in the same cycle is kept
    wire [15:0] cycles_base = cycles_write ? 16'd0 : symbol_cycles;
    wire        cycles_longer = chain_cycles_valid && (cycles_write || chain_cycles > symbol_cycles);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_cycles <= 16'd0;
            frame_count <= 16'd0;
            symbol_count <= 16'd0;
        end else begin
            symbol_cycles <= cycles_longer ? chain_cycles : cycles_base;
            if (frame_found) begin
                frame_count <= frame_count + 16'd1;
            end
            if (symbol_sent) begin
                symbol_count <= symbol_count + 16'd1;
            end
        end
    end

    // read data
    reg [15:0] read_value;

    always @(*) begin
        case (reg_addr)
            ADDR_CHIP_ID: read_value = CHIP_ID;
            ADDR_CTRL: read_value = {10'd0, thr_commit, irq_enable, map_commit || commit_held, 2'b00, rx_enable};
            ADDR_STATUS: read_value = status;
            ADDR_MBIST_RESULT: read_value = {8'd0, mbist_fail};
            ADDR_GUARD: read_value = {5'd0, guard};
            ADDR_FRAME_SYMBOLS: read_value = {8'd0, frame_symbols};
            ADDR_IMP_LEVEL: read_value = {4'd0, imp_level};
            ADDR_IMP_COUNT: read_value = {6'd0, imp_count};
            ADDR_SYNC_ENERGY_MIN: read_value = sync_energy_min;
            ADDR_ERASE_THR: read_value = erase_hold;
            ADDR_TONE_THR1: read_value = tone_hold[15:0];
            ADDR_TONE_THR2: read_value = tone_hold[31:16];
            ADDR_TONE_THR3: read_value = tone_hold[47:32];
            ADDR_TONE_THR4: read_value = tone_hold[63:48];
            ADDR_TONE_THR5: read_value = tone_hold[79:64];
            ADDR_TONE_THR6: read_value = tone_hold[95:80];
            ADDR_TONE_THR7: read_value = tone_hold[111:96];
            ADDR_TONE_THR8: read_value = tone_hold[127:112];
            ADDR_SYMBOL_CYCLES: read_value = symbol_cycles;
            ADDR_FRAME_COUNT: read_value = frame_count;
            ADDR_SYMBOL_COUNT: read_value = symbol_count;
            default: read_value = 16'd0;
        endcase
    end

    // tone state and the reply
    assign host_write = req_write;
    assign host_addr = req_addr;
    assign host_wdata = req_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req <= 1'b0;
            spi_rdata <= 16'd0;
        end else begin
            host_req <= tone_access && tone_valid;
            if (reg_read) begin
                spi_rdata <= read_value;
            end else if (tone_refused && !req_write) begin
                spi_rdata <= 16'h8000;
            end else if (host_done && !req_write) begin
                spi_rdata <= host_refused ? 16'h8000 : host_rdata;
            end
        end
    end

    // interrupt
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_enable && (mbist_done_flag || frame_done_flag || fifo_overflow_flag || llr_done_flag);
        end
    end

endmodule
