// Credit grants of one receive channel
module rx_credit_grant #(
    parameter int CREDITS = 8
) (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic head_freed,
    input  logic flit_freed,
    output logic lcrdv
);

    logic [3:0] owed;
    logic       grant;

    assign grant = enable && owed != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'(CREDITS);
            lcrdv <= 1'b0;
        end else begin
            owed <= owed + 4'(head_freed) + 4'(flit_freed) - 4'(grant);
            lcrdv <= grant;
        end
    end

endmodule
