// Simulation model of the 64x64 register file (one read port, one masked write port)
module fakeregfile_64x64 (
    input  logic          rclk,
    input  logic          wclk,
    input  logic          ren_in,
    input  logic [5:0]    raddr_in,
    output logic [63:0]   rdata_out,
    input  logic          wen_in,
    input  logic [5:0]    waddr_in,
    input  logic [63:0]   wdata_in,
    input  logic [63:0]   wmask_in
);

    logic [63:0] mem [0:63];

    // masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the row being written in the same cycle is undefined, so
    // the model returns unknown data rather than either value.
    always_ff @(posedge rclk) begin
        if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
