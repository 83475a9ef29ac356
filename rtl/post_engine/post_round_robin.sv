// Round-robin pick of one requester per cycle
module post_round_robin #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:1] after_last;
    logic [WIDTH-1:1] next_after;
    logic [WIDTH-1:0] masked;

    // lowest request after the last grant, else lowest overall
    assign masked = request & {after_last, 1'b0};

    always_comb begin
        for (int i = 1; i < WIDTH; i++) begin
            next_after[i] = |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
        end
    end

    always_comb begin
        if (|masked) begin
            grant = masked & (~masked + WIDTH'(1));
        end else begin
            grant = request & (~request + WIDTH'(1));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            after_last <= '0;
        end else if (|request) begin
            after_last <= next_after;
        end
    end

endmodule
