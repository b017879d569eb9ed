// Differential detection and NRZI decoding

module beam_demod (
    input  wire        clk,
    input  wire        gclk,
    input  wire        scan_en,
    input  wire [4:0]  soft_shift,
    input  wire [63:0] factor_rdata,
    input  wire        rotation_load,
    input  wire        history_load,
    input  wire        history_parity,
    input  wire        hard_load,
    input  wire [1:0]  hard_init,
    input  wire [15:0] y_i,
    input  wire [15:0] y_q,
    input  wire [7:0]  y_time,
    input  wire        operand_load,
    input  wire        operand_parity,
    input  wire        product_load,
    input  wire        rotate_load,
    input  wire        store_load,
    input  wire        store_parity,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg  [7:0]  nrzi_soft,
    output reg  [7:0]  decide_time,
    output wire [63:0] history_word,
    output wire [1:0]  hard_word
);

    reg  signed [15:0] rotation_i;
    reg  signed [15:0] rotation_q;
    reg  signed [15:0] history_i [0:1];
    reg  signed [15:0] history_q [0:1];
    reg  signed [15:0] operand_i;
    reg  signed [15:0] operand_q;
    reg                hard_previous;
    reg                hard_older;
    reg  signed [32:0] difference;
    reg  signed [32:0] rotated_i;
    reg  signed [32:0] rotated_q;
    reg  [7:0]         difference_time;

    wire signed [15:0] ys_i;
    wire signed [15:0] ys_q;
    wire signed [31:0] y_i_u_i;
    wire signed [31:0] y_q_u_q;
    wire signed [31:0] y_q_operand_i;
    wire signed [31:0] y_i_operand_q;
    wire signed [32:0] difference_shifted;
    wire signed [32:0] rotated_shifted_i;
    wire signed [32:0] rotated_shifted_q;
    wire signed [7:0]  detected;
    wire signed [8:0]  negated;
    wire               rotation_clk;
    wire               operand_clk;
    wire               product_clk;
    wire               rotate_clk;
    wire [1:0]         history_clk;

    assign ys_i = y_i;
    assign ys_q = y_q;

    // Gates of the rotation, the operands and the two product stages
    clock_gate u_rotation_gate (
        .clk(clk),
        .enable(rotation_load),
        .test_enable(scan_en),
        .gated_clk(rotation_clk)
    );

    clock_gate u_operand_gate (
        .clk(clk),
        .enable(operand_load || product_load),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    clock_gate u_product_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    clock_gate u_rotate_gate (
        .clk(clk),
        .enable(rotate_load),
        .test_enable(scan_en),
        .gated_clk(rotate_clk)
    );

    // Rotation of the visited beam
    always @(posedge rotation_clk) begin
        rotation_i <= factor_rdata[15:0];
        rotation_q <= factor_rdata[31:16];
    end

    // Second multiplier pair takes v[n-2] in the first cycle, u in the second
    always @(posedge operand_clk) begin
        if (operand_load) begin
            operand_i <= history_i[operand_parity];
            operand_q <= history_q[operand_parity];
        end else begin
            operand_i <= rotation_i;
            operand_q <= rotation_q;
        end
    end

    assign y_i_u_i = ys_i * rotation_i;
    assign y_q_u_q = ys_q * rotation_q;
    assign y_q_operand_i = ys_q * operand_i;
    assign y_i_operand_q = ys_i * operand_q;

    // Differential product and the real part of y[n] u
    always @(posedge product_clk) begin
        difference <= y_q_operand_i - y_i_operand_q;
        rotated_i <= y_i_u_i - y_q_u_q;
        difference_time <= y_time;
    end

    // Imaginary part of y[n] u, y[n] for the port
    always @(posedge rotate_clk) begin
        rotated_q <= y_q_operand_i + y_i_operand_q;
        out_i <= y_i;
        out_q <= y_q;
        decide_time <= difference_time;
    end

    function [15:0] saturate16;
        input signed [32:0] value;
        begin
            if (value > 33'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -33'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    function [7:0] saturate8;
        input signed [32:0] value;
        begin
            if (value > 33'sd127)
                saturate8 = 8'h7F;
            else if (value < -33'sd128)
                saturate8 = 8'h80;
            else
                saturate8 = value[7:0];
        end
    endfunction

    // v[n] goes to the history entry of its parity, where v[n+2] finds it
    assign rotated_shifted_i = rotated_i >>> 14;
    assign rotated_shifted_q = rotated_q >>> 14;

    // Each history entry has a gate of its own, since a sample writes one
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : entry
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(history_load || (store_load && store_parity == e)),
                .test_enable(scan_en),
                .gated_clk(history_clk[e])
            );

            always @(posedge history_clk[e]) begin
                if (history_load && history_parity == e) begin
                    history_i[e] <= factor_rdata[47:32];
                    history_q[e] <= factor_rdata[63:48];
                end else if (history_load) begin
                    history_i[e] <= factor_rdata[15:0];
                    history_q[e] <= factor_rdata[31:16];
                end else begin
                    history_i[e] <= saturate16(rotated_shifted_i);
                    history_q[e] <= saturate16(rotated_shifted_q);
                end
            end
        end
    endgenerate

    // Soft value, then NRZI: keep the sign when hard[n-2] is 1, else invert
    assign difference_shifted = difference >>> soft_shift;
    assign detected = saturate8(difference_shifted);
    assign negated = -{detected[7], detected};

    always @(posedge rotate_clk) begin
        if (hard_older)
            nrzi_soft <= detected;
        else if (negated == 9'sd128)
            nrzi_soft <= 8'h7F;
        else
            nrzi_soft <= negated[7:0];
    end

    always @(posedge gclk) begin
        if (hard_load) begin
            hard_previous <= hard_init[0];
            hard_older <= hard_init[1];
        end else if (rotate_load) begin
            hard_previous <= ~detected[7];
            hard_older <= hard_previous;
        end
    end

    // Write-back: v[n-1] low, v[n-2] high, n being the next sample
    assign history_word = {history_q[history_parity], history_i[history_parity],
                           history_q[!history_parity], history_i[!history_parity]};
    assign hard_word = {hard_older, hard_previous};

endmodule
