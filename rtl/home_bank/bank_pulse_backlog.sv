// Backlog counter: up to three returns a cycle leave as one pulse a cycle,
// and none leaves while hold is high
module bank_pulse_backlog #(
    parameter int COUNT_BITS = 6
) (
    input  logic       clk,
    input  logic       rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic       check_rst_n,
    input  logic [2:0] returns,
    input  logic       hold,
    output logic       pulse
);

    logic [COUNT_BITS-1:0] backlog;
    logic [1:0]            late_count;
    logic [COUNT_BITS-1:0] waiting;
    logic                  send;

    // returns[2:1] arrive late in the cycle. They are counted into the
    // backlog one cycle later through late_count, and until then they only
    // decide whether a pulse leaves. The backlog is backlog + late_count, so
    // backlog alone may wrap below zero for a cycle.
    assign waiting = backlog + COUNT_BITS'(late_count) + COUNT_BITS'(returns[0]);
    assign send = (waiting != '0 || returns[2:1] != 2'd0) && !hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            backlog <= '0;
            late_count <= '0;
            pulse <= 1'b0;
        end else begin
            backlog <= send ? waiting - 1'b1 : waiting;
            late_count <= {returns[2] && returns[1], returns[2] ^ returns[1]};
            pulse <= send;
        end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(&(backlog + COUNT_BITS'(late_count))));

endmodule
