// Beam combiner

module beam_combiner (
    input  wire         gclk,
    input  wire [3:0]   beam_shift,
    input  wire [3:0]   weight_load,
    input  wire [63:0]  factor_rdata,
    input  wire         capture_load,
    input  wire [191:0] ring_rdata,
    input  wire [7:0]   ring_time,
    input  wire         product_load,
    input  wire         sum_load,
    input  wire         accumulate,
    input  wire         y_load,
    output reg  [15:0]  y_i,
    output reg  [15:0]  y_q,
    output reg  [7:0]   y_time
);

    reg  [15:0]  weight_i [0:7];
    reg  [15:0]  weight_q [0:7];
    reg  [191:0] capture;
    reg  signed [28:0] product_i [0:3];
    reg  signed [28:0] product_q [0:3];
    reg  signed [31:0] sum_i;
    reg  signed [31:0] sum_q;
    reg  [7:0]   capture_time;
    reg  [7:0]   product_time;
    reg  [7:0]   sum_time;

    wire signed [31:0] product_total_i;
    wire signed [31:0] product_total_q;
    wire signed [31:0] sum_next_i;
    wire signed [31:0] sum_next_q;
    wire [4:0]         shift;
    wire signed [31:0] shifted_i;
    wire signed [31:0] shifted_q;

    integer k;

    // Load weights, two per factor word
    always @(posedge gclk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (weight_load[k]) begin
                weight_i[2*k] <= factor_rdata[15:0];
                weight_q[2*k] <= factor_rdata[31:16];
                weight_i[2*k+1] <= factor_rdata[47:32];
                weight_q[2*k+1] <= factor_rdata[63:48];
            end
        end
    end

    // Capture the snapshot at the channel mouth
    // The upper four antennas move down after the first product cycle, so the
    // multipliers read one half without a select in front of them.
    always @(posedge gclk) begin
        if (capture_load)
            capture <= ring_rdata;
        else if (product_load)
            capture[95:0] <= capture[191:96];
    end

    // Read cycle of the sample in each stage
    always @(posedge gclk) begin
        if (capture_load)
            capture_time <= ring_time;
        if (product_load)
            product_time <= capture_time;
        if (sum_load)
            sum_time <= product_time;
        if (y_load)
            y_time <= sum_time;
    end

    // Antenna products, conj(w) * x, four antennas a cycle
    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : antenna
            wire signed [11:0] x_i;
            wire signed [11:0] x_q;
            reg  signed [15:0] w_i;
            reg  signed [15:0] w_q;
            wire signed [27:0] ii;
            wire signed [27:0] qq;
            wire signed [27:0] iq;
            wire signed [27:0] qi;

            // Select each half's weight one cycle ahead of its product
            always @(posedge gclk) begin
                if (capture_load) begin
                    w_i <= weight_i[a];
                    w_q <= weight_q[a];
                end else if (product_load) begin
                    w_i <= weight_i[a+4];
                    w_q <= weight_q[a+4];
                end
            end

            assign x_i = capture[24*a +: 12];
            assign x_q = capture[24*a+12 +: 12];

            assign ii = w_i * x_i;
            assign qq = w_q * x_q;
            assign iq = w_i * x_q;
            assign qi = w_q * x_i;

            always @(posedge gclk) begin
                if (product_load) begin
                    product_i[a] <= ii + qq;
                    product_q[a] <= iq - qi;
                end
            end
        end
    endgenerate

    // Sum over antennas, in two halves
    function signed [31:0] widen;
        input signed [28:0] value;
        begin
            widen = {{3{value[28]}}, value};
        end
    endfunction

    assign product_total_i = widen(product_i[0]) + widen(product_i[1])
                             + widen(product_i[2]) + widen(product_i[3]);
    assign product_total_q = widen(product_q[0]) + widen(product_q[1])
                             + widen(product_q[2]) + widen(product_q[3]);
    assign sum_next_i = accumulate ? sum_i + product_total_i : product_total_i;
    assign sum_next_q = accumulate ? sum_q + product_total_q : product_total_q;

    always @(posedge gclk) begin
        if (sum_load) begin
            sum_i <= sum_next_i;
            sum_q <= sum_next_q;
        end
    end

    // Shift and saturate to y[n]
    assign shift = {1'b0, beam_shift} + 5'd4;
    assign shifted_i = sum_i >>> shift;
    assign shifted_q = sum_q >>> shift;

    function [15:0] saturate16;
        input signed [31:0] value;
        begin
            if (value > 32'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -32'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    always @(posedge gclk) begin
        if (y_load) begin
            y_i <= saturate16(shifted_i);
            y_q <= saturate16(shifted_q);
        end
    end

endmodule
