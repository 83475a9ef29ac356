// Merges the banks' snoops onto TXSNP.
// Each bank owns a queue of SNP_SLOTS entries here and sends only with one of its
// snoop credits, so a queue never overflows. One head per cycle goes out, in round-robin
// order over the banks, while a TXSNP link credit is held, and its slot is returned to
// the bank with a snp_credit pulse.
module snoop_merge
    import visalia_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [31:0]              winbase,

    input  logic [BANKS-1:0]         snp_valid,
    input  logic [BANKS-1:0][5:0]    snp_core,
    input  logic [BANKS-1:0][7:0]    snp_line,
    input  logic [BANKS-1:0][4:0]    snp_entry,
    output logic [BANKS-1:0]         snp_credit,

    input  logic                     chi_txsnp_lcrdv,
    output logic                     chi_txsnp_flitv,
    output logic [SNP_FLIT_BITS-1:0] chi_txsnp_flit
);

    typedef struct packed {
        logic [5:0] core;
        logic [7:0] line;
        logic [4:0] entry;
    } snoop_t;

    localparam int SNOOP_BITS = 19;

    // bank queues
    snoop_t [BANKS-1:0] head;
    logic   [BANKS-1:0] waiting;
    logic   [BANKS-1:0] chosen;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        snoop_t incoming;
        logic   empty;
        logic   full;

        assign incoming.core = snp_core[b];
        assign incoming.line = snp_line[b];
        assign incoming.entry = snp_entry[b];

        flop_fifo #(
            .WIDTH      (SNOOP_BITS),
            .INDEX_BITS ($clog2(SNP_SLOTS))
        ) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (snp_valid[b]),
            .push_data (incoming),
            .pop       (chosen[b]),
            .head      (head[b]),
            .empty     (empty),
            .full      (full)
        );

        // the bank sends only with one of its snoop credits
        always_ff @(posedge clk) begin
            if (rst_n && snp_valid[b]) begin
                assert (!full || chosen[b]);
            end
        end

        assign waiting[b] = !empty;
    end

    // bank choice
    logic       credit_available;
    logic       send;
    logic [BANKS-1:0] request;

    assign request = credit_available ? waiting : '0;
    assign send = request != '0;

    round_robin_arbiter #(
        .N (BANKS)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (send),
        .grant   (chosen)
    );

    tx_credit_counter u_credits (
        .clk       (clk),
        .rst_n     (rst_n),
        .lcrdv     (chi_txsnp_lcrdv),
        .used      (send),
        .available (credit_available)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snp_credit <= '0;
        end else begin
            snp_credit <= chosen;
        end
    end

    // flit
    snoop_t     selected;
    logic [1:0] selected_bank;

    always_comb begin
        selected = '0;
        selected_bank = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (chosen[b]) begin
                selected = head[b];
                selected_bank = 2'(b);
            end
        end
    end

    logic flit_clk;

    clock_gate u_flit_gate (
        .clk       (clk),
        .enable    (send || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
        if (!rst_n) begin
            chi_txsnp_flit <= '0;
        end else begin
            chi_txsnp_flit <= {
                winbase,
                selected.line,
                selected_bank,
                3'b000,
                OP_SNP_MAKE_INVALID,
                selected_bank,
                1'b0,
                selected.entry,
                selected.core
            };
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chi_txsnp_flitv <= 1'b0;
        end else begin
            chi_txsnp_flitv <= send;
        end
    end

endmodule
