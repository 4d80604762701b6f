// Sample FIFO of 1,024 words between adc_clk and clk, over the two FIFO macros.
// Even words go to fifo_ram0 and odd words to fifo_ram1, so frame control can take two
// words per cycle. The pointers cross in Gray code through two-flop synchronizers, and the
// run request goes to adc_clk and comes back as the acknowledge.
module cap_fifo (
    input  wire        clk,
    input  wire        rst_clk_n,
    input  wire        adc_clk,
    input  wire        rst_adc_n,
    input  wire        mbist_sel,

    input  wire [31:0] cap_word,
    input  wire        cap_write,
    output reg         adc_run,

    input  wire        fifo_run,
    input  wire        fifo_hold,
    output wire        fifo_run_ack,
    input  wire        fifo_flush,
    input  wire [1:0]  fifo_pop,
    output reg  [10:0] fifo_count,
    output wire [31:0] fifo_word0,
    output wire [31:0] fifo_word1,
    output reg         fifo_overflow,

    output wire        fifo_a_clk,

    output wire        fifo0_a_men,
    output wire        fifo0_a_wen,
    output wire        fifo0_a_ren,
    output wire [8:0]  fifo0_a_addr,
    output wire [31:0] fifo0_a_din,
    output wire [31:0] fifo0_a_bm,
    output wire        fifo0_b_men,
    output wire        fifo0_b_wen,
    output wire        fifo0_b_ren,
    output wire [8:0]  fifo0_b_addr,
    output wire [31:0] fifo0_b_din,
    output wire [31:0] fifo0_b_bm,
    input  wire [31:0] fifo0_b_dout,

    output wire        fifo1_a_men,
    output wire        fifo1_a_wen,
    output wire        fifo1_a_ren,
    output wire [8:0]  fifo1_a_addr,
    output wire [31:0] fifo1_a_din,
    output wire [31:0] fifo1_a_bm,
    output wire        fifo1_b_men,
    output wire        fifo1_b_wen,
    output wire        fifo1_b_ren,
    output wire [8:0]  fifo1_b_addr,
    output wire [31:0] fifo1_b_din,
    output wire [31:0] fifo1_b_bm,
    input  wire [31:0] fifo1_b_dout
);

    // port A clock, clk during MBIST
    cell_clock_mux u_port_a_clock (
        .clk0    (adc_clk),
        .clk1    (clk),
        .select  (mbist_sel),
        .clk_out (fifo_a_clk)
    );

    // run request into adc_clk
    reg  run_request;
    wire run_sync;

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            run_request <= 1'b0;
        end else begin
            run_request <= fifo_run & ~fifo_hold;
        end
    end

    cell_sync u_run_sync (
        .clk   (adc_clk),
        .rst_n (rst_adc_n),
        .d     (run_request),
        .q     (run_sync)
    );

    // Writes follow run_sync, and adc_run falls one adc_clk period after it, so the last
    // write pointer has crossed before the acknowledge falls and a flush sees it.
    always @(posedge adc_clk or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            adc_run <= 1'b0;
        end else begin
            adc_run <= run_sync;
        end
    end

    cell_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_clk_n),
        .d     (adc_run),
        .q     (fifo_run_ack)
    );

    // pointers across the clocks
    reg  [10:0] write_pointer;
    reg  [10:0] write_gray;
    reg  [10:0] read_pointer;
    reg  [10:0] read_gray;
    wire [10:0] write_gray_sync;
    wire [10:0] read_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : pointer_sync
            cell_sync u_write_sync (
                .clk   (clk),
                .rst_n (rst_clk_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
            cell_sync u_read_sync (
                .clk   (adc_clk),
                .rst_n (rst_adc_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    // write side
    wire full = (write_gray == {~read_gray_sync[10:9], read_gray_sync[8:0]});
    wire write_offered = cap_write & run_sync;
    wire write_accept = write_offered & ~full;
    wire [10:0] write_next = write_pointer + 11'd1;

    reg overflow_toggle;

    always @(posedge adc_clk or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            write_pointer <= 11'd0;
            write_gray <= 11'd0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write_accept) begin
                write_pointer <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
            if (write_offered & full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    assign fifo0_a_men = write_accept & ~write_pointer[0];
    assign fifo0_a_wen = fifo0_a_men;
    assign fifo0_a_ren = 1'b0;
    assign fifo0_a_addr = write_pointer[9:1];
    assign fifo0_a_din = cap_word;
    assign fifo0_a_bm = 32'hffff_ffff;
    assign fifo1_a_men = write_accept & write_pointer[0];
    assign fifo1_a_wen = fifo1_a_men;
    assign fifo1_a_ren = 1'b0;
    assign fifo1_a_addr = write_pointer[9:1];
    assign fifo1_a_din = cap_word;
    assign fifo1_a_bm = 32'hffff_ffff;

    // read side
    reg [10:0] write_binary;
    reg        overflow_seen;
    reg        select_d1;
    reg        select_d2;
    wire       overflow_sync;

    integer position;
    reg [10:0] gray_decoded;

    always @(*) begin
        gray_decoded[10] = write_gray_sync[10];
        for (position = 9; position >= 0; position = position - 1) begin
            gray_decoded[position] = gray_decoded[position + 1] ^ write_gray_sync[position];
        end
    end

    wire [10:0] read_next = fifo_flush ? write_binary : read_pointer + {9'd0, fifo_pop};
    wire [10:0] count_next = fifo_flush ? 11'd0 : write_binary - read_pointer - {9'd0, fifo_pop};

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            write_binary <= 11'd0;
            read_pointer <= 11'd0;
            read_gray <= 11'd0;
            fifo_count <= 11'd0;
            select_d1 <= 1'b0;
            select_d2 <= 1'b0;
        end else begin
            write_binary <= gray_decoded;
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
            fifo_count <= count_next;
            select_d1 <= read_pointer[0];
            select_d2 <= select_d1;
        end
    end

    // Both macros are read for a pair. When the older word is odd, the even one comes
    // from the next row.
    wire [8:0] read_row = read_pointer[9:1];
    wire       read_any = (fifo_pop != 2'd0);

    assign fifo0_b_men = read_any & (~read_pointer[0] | fifo_pop[1]);
    assign fifo0_b_ren = fifo0_b_men;
    assign fifo0_b_addr = read_pointer[0] ? read_row + 9'd1 : read_row;
    assign fifo0_b_wen = 1'b0;
    assign fifo0_b_din = 32'd0;
    assign fifo0_b_bm = 32'd0;
    assign fifo1_b_men = read_any & (read_pointer[0] | fifo_pop[1]);
    assign fifo1_b_ren = fifo1_b_men;
    assign fifo1_b_addr = read_row;
    assign fifo1_b_wen = 1'b0;
    assign fifo1_b_din = 32'd0;
    assign fifo1_b_bm = 32'd0;

    assign fifo_word0 = select_d2 ? fifo1_b_dout : fifo0_b_dout;
    assign fifo_word1 = select_d2 ? fifo0_b_dout : fifo1_b_dout;

    // overflow toggle back to a pulse
    cell_sync u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_clk_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            overflow_seen <= 1'b0;
            fifo_overflow <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
            fifo_overflow <= overflow_sync ^ overflow_seen;
        end
    end

endmodule
