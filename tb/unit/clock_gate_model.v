// Clock gate, simulation model

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // latch the enable while the clock is low
    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
