// Grants the response chain to one bank per cycle.
// Each bank's ret_valid pulses are counted until granted, and a grant takes one TXDAT
// credit. A pulse can be granted in the cycle it arrives, which one read per cycle per
// bank needs with a three-entry return buffer. The bank captures ret_grant at its pin
// and shows the granted read in the next cycle, in which the TXDAT register loads it.
module return_arbiter
    import visalia_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    input  logic [BANKS-1:0] ret_valid,
    output logic [BANKS-1:0] ret_grant,
    output logic [BANKS-1:0] merge_select,
    output logic             send,
    output logic [1:0]       send_bank,

    input  logic             chi_txdat_lcrdv
);

    // reads waiting per bank, at most the three of a return buffer
    logic [1:0]       waiting [BANKS];
    logic [BANKS-1:0] request;
    logic [BANKS-1:0] grant;
    logic             granted;
    logic             credit_available;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign request[b] = credit_available && (waiting[b] != '0 || ret_valid[b]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                waiting[b] <= '0;
            end else begin
                waiting[b] <= waiting[b] + 2'(ret_valid[b]) - 2'(grant[b]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n && ret_valid[b] && !grant[b]) begin
                assert (waiting[b] != 2'd3);
            end
        end
    end

    round_robin_arbiter #(
        .N (BANKS)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (granted),
        .grant   (grant)
    );

    assign granted = request != '0;

    tx_credit_counter u_credits (
        .clk       (clk),
        .rst_n     (rst_n),
        .lcrdv     (chi_txdat_lcrdv),
        .used      (granted),
        .available (credit_available)
    );

    // grant and its delayed copy
    // The merge stages register ret_grant again, so their select and the send flag
    // below hold in the cycle in which the bank shows the granted read.
    assign merge_select = ret_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_grant <= '0;
            send <= 1'b0;
            send_bank <= '0;
        end else begin
            ret_grant <= grant;
            send <= ret_grant != '0;
            send_bank <= {ret_grant[3] || ret_grant[2], ret_grant[3] || ret_grant[1]};
        end
    end

endmodule
