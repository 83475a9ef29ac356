// Backlog counter: up to three returns a cycle leave as one pulse a cycle
module bank_pulse_backlog #(
    parameter int COUNT_BITS = 6
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] add,
    output logic       pulse
);

    logic [COUNT_BITS-1:0] backlog;
    logic [COUNT_BITS-1:0] waiting;
    logic                  send;

    assign waiting = backlog + COUNT_BITS'(add);
    assign send = waiting != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            backlog <= '0;
            pulse <= 1'b0;
        end else begin
            backlog <= waiting - COUNT_BITS'(send);
            pulse <= send;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(&backlog));

endmodule
