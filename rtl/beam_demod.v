// Differential detection and NRZI decoding

module beam_demod (
    input  wire        gclk,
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

    assign ys_i = y_i;
    assign ys_q = y_q;

    // Rotation of the visited beam
    always @(posedge gclk) begin
        if (rotation_load) begin
            rotation_i <= factor_rdata[15:0];
            rotation_q <= factor_rdata[31:16];
        end
    end

    // Second multiplier pair takes v[n-2] in the first cycle, u in the second
    always @(posedge gclk) begin
        if (operand_load) begin
            operand_i <= history_i[operand_parity];
            operand_q <= history_q[operand_parity];
        end else if (product_load) begin
            operand_i <= rotation_i;
            operand_q <= rotation_q;
        end
    end

    assign y_i_u_i = ys_i * rotation_i;
    assign y_q_u_q = ys_q * rotation_q;
    assign y_q_operand_i = ys_q * operand_i;
    assign y_i_operand_q = ys_i * operand_q;

    // Differential product and the real part of y[n] u
    always @(posedge gclk) begin
        if (product_load) begin
            difference <= y_q_operand_i - y_i_operand_q;
            rotated_i <= y_i_u_i - y_q_u_q;
        end
    end

    // Imaginary part of y[n] u, y[n] for the port
    always @(posedge gclk) begin
        if (rotate_load) begin
            rotated_q <= y_q_operand_i + y_i_operand_q;
            out_i <= y_i;
            out_q <= y_q;
        end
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

    always @(posedge gclk) begin
        if (history_load) begin
            history_i[!history_parity] <= factor_rdata[15:0];
            history_q[!history_parity] <= factor_rdata[31:16];
            history_i[history_parity] <= factor_rdata[47:32];
            history_q[history_parity] <= factor_rdata[63:48];
        end else if (store_load) begin
            history_i[store_parity] <= saturate16(rotated_shifted_i);
            history_q[store_parity] <= saturate16(rotated_shifted_q);
        end
    end

    // Read cycle of the sample in each stage
    always @(posedge gclk) begin
        if (product_load)
            difference_time <= y_time;
        if (rotate_load)
            decide_time <= difference_time;
    end

    // Soft value, then NRZI: keep the sign when hard[n-2] is 1, else invert
    assign difference_shifted = difference >>> soft_shift;
    assign detected = saturate8(difference_shifted);
    assign negated = -{detected[7], detected};

    always @(posedge gclk) begin
        if (rotate_load) begin
            if (hard_older)
                nrzi_soft <= detected;
            else if (negated == 9'sd128)
                nrzi_soft <= 8'h7F;
            else
                nrzi_soft <= negated[7:0];
        end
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
