// Link credits held for one transmit channel
module tx_credit_counter
    import visalia_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic lcrdv,
    input  logic used,
    output logic available
);

    logic       lcrdv_in;
    logic [3:0] held;

    // a credit that arrives this cycle can be spent at once
    assign available = held != '0 || lcrdv_in;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lcrdv_in <= 1'b0;
            held <= '0;
        end else begin
            lcrdv_in <= lcrdv;
            held <= held + 4'(lcrdv_in) - 4'(used);
        end
    end

    // the link must not grant a sixteenth credit
    always_ff @(posedge clk) begin
        if (rst_n && lcrdv_in && !used) begin
            assert (held != 4'(LINK_CREDITS_MAX));
        end
    end

endmodule
