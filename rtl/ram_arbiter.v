// Memory port arbiter

module ram_arbiter #(
    parameter PORTS = 2,
    parameter ADDR_BITS = 9,
    parameter DATA_BITS = 64
) (
    input  wire [PORTS-1:0]           req,
    input  wire [PORTS-1:0]           we,
    input  wire [PORTS*ADDR_BITS-1:0] addr,
    input  wire [PORTS*DATA_BITS-1:0] wdata,
    output reg  [PORTS-1:0]           gnt,
    output reg                        mem_en,
    output reg                        mem_we,
    output reg  [ADDR_BITS-1:0]       mem_addr,
    output reg  [DATA_BITS-1:0]       mem_wdata
);

    integer port;

    // fixed priority, port 0 highest
    always @(*) begin
        gnt = {PORTS{1'b0}};
        mem_en = 1'b0;
        mem_we = 1'b0;
        mem_addr = {ADDR_BITS{1'b0}};
        mem_wdata = {DATA_BITS{1'b0}};
        for (port = PORTS - 1; port >= 0; port = port - 1) begin
            if (req[port]) begin
                gnt = {PORTS{1'b0}};
                gnt[port] = 1'b1;
                mem_en = 1'b1;
                mem_we = we[port];
                mem_addr = addr[port*ADDR_BITS +: ADDR_BITS];
                mem_wdata = wdata[port*DATA_BITS +: DATA_BITS];
            end
        end
    end

endmodule
