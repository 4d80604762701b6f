// LLR bus: divided clock, output registers on it and the forwarded clock
module llr_out (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,

    input  wire [7:0] byte_data,
    input  wire       byte_valid,
    input  wire       byte_sos,
    output wire       llr_phase,

    output reg  [7:0] llr_data,
    output reg        llr_valid,
    output reg        llr_sos,
    output wire       llr_clk
);

    // divider; llr_phase is high in the clk cycle that follows a rising llr_div edge
    reg divider;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider <= 1'b0;
        end else begin
            divider <= !divider;
        end
    end

    assign llr_phase = divider;

    wire llr_div;

    cell_clock_mux u_div_mux (
        .clk0    (divider),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (llr_div)
    );

    // output registers, placed at the east pads
    always @(posedge llr_div or negedge rst_n) begin
        if (!rst_n) begin
            llr_data <= 8'd0;
            llr_valid <= 1'b0;
            llr_sos <= 1'b0;
        end else begin
            llr_data <= byte_data;
            llr_valid <= byte_valid;
            llr_sos <= byte_sos;
        end
    end

    // Forwarded clock from the falling clk edge: it rises 1.5 clk periods after the llr_div edge
    // that launches a byte, so the host samples in the middle of the byte.
    reg forward;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 1'b0;
        end else begin
            forward <= !divider;
        end
    end

    assign llr_clk = forward;

endmodule
