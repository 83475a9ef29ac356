// One stage of the response chain, placed in the channel west of its bank
module return_merge #(
    parameter int WIDTH = 532
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             select_next,
    input  logic [WIDTH-1:0] bank_return,
    input  logic [WIDTH-1:0] chain_in,
    output logic [WIDTH-1:0] chain_out
);

    logic select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select <= 1'b0;
        end else begin
            select <= select_next;
        end
    end

    assign chain_out = select ? bank_return : chain_in;

endmodule
