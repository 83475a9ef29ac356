// Round-robin pick of one requester, whose pointer moves only when the pick is used
module round_robin_arbiter #(
    parameter int N = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [N-1:0] request,
    input  logic         advance,
    output logic [N-1:0] grant
);

    logic [N-1:0] after_last;
    logic [N-1:0] masked;
    logic [N-1:0] masked_first;
    logic [N-1:0] request_first;

    // lowest request above the last grant, else the lowest request
    assign masked = request & after_last;
    assign masked_first = masked & (~masked + N'(1));
    assign request_first = request & (~request + N'(1));
    assign grant = (masked != '0) ? masked_first : request_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            after_last <= '0;
        end else if (advance) begin
            after_last <= ~(grant | (grant - N'(1)));
        end
    end

endmodule
