// Saturating 16-bit drop counter, cleared by a register write
module drop_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [2:0]  increment,
    output logic [15:0] count
);

    logic [15:0] base;
    logic [16:0] sum;

    // drops in the cycle of a clearing write are counted after the clear
    assign base = clear ? '0 : count;
    assign sum = {1'b0, base} + 17'(increment);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= sum[16] ? 16'hFFFF : sum[15:0];
        end
    end

endmodule
