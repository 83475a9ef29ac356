// Sorts received CHI responses into bank acknowledges, pool releases and drops.
// A flit is decoded in the cycle after its pin flops. SnpResp and bank CompAck go
// through the 8-entry queue (or past it when it is empty) onto the acknowledge bus of
// their bank, one per cycle and only with an acknowledge credit. A CompAck for the
// error pool frees its entry at once, and anything that names no live target is
// counted and dropped, which returns its channel credit straight away.
module response_dispatch
    import visalia_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       core_ready,

    input  logic                       chi_rxrsp_flitv,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [RXRSP_FLIT_BITS-1:0] chi_rxrsp_flit,
    // verilator lint_on UNUSEDSIGNAL
    output logic                       chi_rxrsp_lcrdv,

    output logic [BANKS-1:0]           ack_valid,
    output logic                       ack_compack,
    output logic [5:0]                 ack_core,
    output logic [4:0]                 ack_id,
    input  logic [BANKS-1:0]           ack_credit,

    input  logic [POOL_ENTRIES-1:0]    pool_live,
    output logic                       pool_release,
    output logic [2:0]                 pool_index,

    output logic                       drop_compack,
    output logic                       drop_snpresp,
    output logic                       drop_rsp
);

    typedef struct packed {
        logic [1:0] bank;
        logic       compack;
        logic [5:0] core;
        logic [4:0] id;
    } ack_t;

    localparam int ACK_BITS = 14;
    localparam int QUEUE_INDEX_BITS = 3;

    // pin flops, RespErr and Resp are not kept
    logic       flit_valid;
    logic [5:0] flit_srcid;
    logic [7:0] flit_txnid;
    logic [3:0] flit_opcode;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_valid <= 1'b0;
            flit_srcid <= '0;
            flit_txnid <= '0;
            flit_opcode <= '0;
        end else begin
            flit_valid <= chi_rxrsp_flitv;
            flit_srcid <= chi_rxrsp_flit[5:0];
            flit_txnid <= chi_rxrsp_flit[13:6];
            flit_opcode <= chi_rxrsp_flit[17:14];
        end
    end

    // decode
    logic is_credit_return;
    logic is_snpresp;
    logic is_compack;
    logic snpresp_to_bank;
    logic compack_to_bank;
    logic compack_to_pool;
    logic pool_hit;
    logic incoming_valid;
    ack_t incoming;

    assign is_credit_return = flit_opcode == OP_RSP_LCRD_RETURN;
    assign is_snpresp = flit_opcode == OP_SNP_RESP;
    assign is_compack = flit_opcode == OP_COMP_ACK;

    // TxnID forms: SnpResp {bank, 0, entry}, bank CompAck {0, bank, 0, idx},
    // pool CompAck {1, 0000, idx}
    assign snpresp_to_bank = is_snpresp && !flit_txnid[5];
    assign compack_to_bank = is_compack && !flit_txnid[7] && !flit_txnid[4];
    assign compack_to_pool = is_compack && flit_txnid[7] && flit_txnid[6:3] == 4'b0000;
    assign pool_hit = compack_to_pool && pool_live[flit_txnid[2:0]];
    assign incoming_valid = flit_valid && (snpresp_to_bank || compack_to_bank);

    assign incoming.bank = is_compack ? flit_txnid[6:5] : flit_txnid[7:6];
    assign incoming.compack = is_compack;
    assign incoming.core = flit_srcid;
    assign incoming.id = is_compack ? {1'b0, flit_txnid[3:0]} : flit_txnid[4:0];

    assign pool_release = flit_valid && pool_hit;
    assign pool_index = flit_txnid[2:0];

    // drops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_compack <= 1'b0;
            drop_snpresp <= 1'b0;
            drop_rsp <= 1'b0;
        end else begin
            drop_compack <= flit_valid && is_compack && !compack_to_bank && !pool_hit;
            drop_snpresp <= flit_valid && is_snpresp && !snpresp_to_bank;
            drop_rsp <= flit_valid && !is_credit_return && !is_snpresp && !is_compack;
        end
    end

    // acknowledge queue
    logic queue_empty;
    logic queue_full;
    logic queue_push;
    logic queue_pop;
    ack_t queue_head;

    flop_fifo #(
        .WIDTH      (ACK_BITS),
        .INDEX_BITS (QUEUE_INDEX_BITS)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (queue_push),
        .push_data (incoming),
        .pop       (queue_pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .full      (queue_full)
    );

    // the link sends no flit without a credit, so the queue cannot overflow
    always_ff @(posedge clk) begin
        if (rst_n && queue_push) begin
            assert (!queue_full || queue_pop);
        end
    end

    // dispatch, the queue head first
    ack_t             candidate;
    logic             candidate_valid;
    logic [BANKS-1:0] bank_has_credit;
    logic             dispatch;
    logic             bypass;

    assign candidate = queue_empty ? incoming : queue_head;
    assign candidate_valid = !queue_empty || incoming_valid;
    assign dispatch = candidate_valid && bank_has_credit[candidate.bank];

    assign bypass = dispatch && queue_empty;
    assign queue_pop = dispatch && !queue_empty;
    assign queue_push = incoming_valid && !bypass;

    // bank acknowledge credits
    logic [3:0] bank_credits [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_credit
        logic taken;

        assign taken = dispatch && candidate.bank == 2'(b);
        assign bank_has_credit[b] = bank_credits[b] != '0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_credits[b] <= 4'(ACK_SLOTS);
            end else begin
                bank_credits[b] <= bank_credits[b] + 4'(ack_credit[b]) - 4'(taken);
            end
        end
    end

    // acknowledge bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_valid <= '0;
            ack_compack <= 1'b0;
            ack_core <= '0;
            ack_id <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                ack_valid[b] <= dispatch && candidate.bank == 2'(b);
            end
            if (dispatch) begin
                ack_compack <= candidate.compack;
                ack_core <= candidate.core;
                ack_id <= candidate.id;
            end
        end
    end

    // channel credits
    rx_credit_grant #(
        .CREDITS (1 << QUEUE_INDEX_BITS)
    ) u_credits (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (core_ready),
        .head_freed (queue_pop),
        .flit_freed (flit_valid && (!incoming_valid || bypass)),
        .lcrdv      (chi_rxrsp_lcrdv)
    );

endmodule
