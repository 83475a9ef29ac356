// TXDAT output register, loaded from the end of the response chain
module txdat_register
    import visalia_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     send,
    input  logic [1:0]               send_bank,
    input  logic [511:0]             chain_data,
    input  logic [5:0]               chain_core,
    input  logic [7:0]               chain_txnid,
    input  logic [4:0]               chain_dbid,
    input  logic                     chain_shared,
    output logic                     chi_txdat_flitv,
    output logic [DAT_FLIT_BITS-1:0] chi_txdat_flit
);

    logic [7:0] dbid;
    logic       flit_clk;

    // bank tracker form {0, bank, 0, idx}, or 0 without a tracker entry
    assign dbid = chain_dbid[4] ? {1'b0, send_bank, 1'b0, chain_dbid[3:0]} : 8'h00;

    clock_gate u_flit_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (flit_clk)
    );

    // The flit is read only with flitv, so it has no reset. A reset gate ahead of each of
    // its 543 flops would sit on the end of the response chain, where hold padding against
    // the reset synchronizer's short path costs the chain its setup.
    always_ff @(posedge flit_clk) begin
        chi_txdat_flit <= {
            chain_data,
            dbid,
            chain_shared ? RESP_SC : RESP_I,
            RESP_ERR_OK,
            OP_COMP_DATA,
            chain_txnid,
            chain_core
        };
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chi_txdat_flitv <= 1'b0;
        end else begin
            chi_txdat_flitv <= send;
        end
    end

endmodule
