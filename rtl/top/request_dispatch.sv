// Takes CHI requests in arrival order and hands each to its bank or to the Comp queue.
// A flit is decoded in the cycle after its pin flops. When the queue is empty and the
// flit's resource is free it leaves in that same cycle, so an idle read is on the
// request bus two edges after it was sampled. Otherwise it waits in the 8-entry queue
// that backs the channel's credits, and the queue head blocks the flits behind it.
module request_dispatch
    import visalia_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     core_ready,
    input  logic [31:0]              winbase,

    input  logic                     chi_rxreq_flitv,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [REQ_FLIT_BITS-1:0] chi_rxreq_flit,
    // verilator lint_on UNUSEDSIGNAL
    output logic                     chi_rxreq_lcrdv,

    output logic [BANKS-1:0]         req_valid,
    output logic [7:0]               req_line,
    output logic [5:0]               req_core,
    output logic [7:0]               req_txnid,
    output logic                     req_once,
    output logic                     req_expack,
    input  logic [BANKS-1:0]         req_credit,

    output logic                     comp_push,
    output logic [5:0]               comp_tgtid,
    output logic [7:0]               comp_txnid,
    output logic                     comp_error,
    output logic                     comp_expack,
    input  logic                     comp_space,
    input  logic                     pool_space
);

    typedef enum logic [1:0] {
        KIND_SHARING = 2'd0,
        KIND_ONCE    = 2'd1,
        KIND_EVICT   = 2'd2,
        KIND_ERROR   = 2'd3
    } kind_t;

    typedef struct packed {
        kind_t      kind;
        logic [9:0] line;
        logic [5:0] core;
        logic [7:0] txnid;
        logic       expack;
    } request_t;

    localparam int REQUEST_BITS = 27;
    localparam int QUEUE_INDEX_BITS = 3;

    // pin flops, Addr[5:0] is not kept
    logic        flit_valid;
    logic [5:0]  flit_srcid;
    logic [7:0]  flit_txnid;
    logic [5:0]  flit_opcode;
    logic [41:0] flit_address;
    logic        flit_expack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_valid <= 1'b0;
            flit_srcid <= '0;
            flit_txnid <= '0;
            flit_opcode <= '0;
            flit_address <= '0;
            flit_expack <= 1'b0;
        end else begin
            flit_valid <= chi_rxreq_flitv;
            flit_srcid <= chi_rxreq_flit[5:0];
            flit_txnid <= chi_rxreq_flit[13:6];
            flit_opcode <= chi_rxreq_flit[19:14];
            flit_address <= chi_rxreq_flit[67:26];
            flit_expack <= chi_rxreq_flit[68];
        end
    end

    // decode
    logic     in_window;
    logic     is_credit_return;
    logic     is_sharing;
    logic     is_once;
    logic     is_evict;
    logic     incoming_valid;
    request_t incoming;

    assign in_window = flit_address[41:10] == winbase;
    assign is_credit_return = flit_opcode == OP_REQ_LCRD_RETURN;
    assign is_sharing = flit_opcode == OP_READ_SHARED
                     || flit_opcode == OP_READ_CLEAN
                     || flit_opcode == OP_READ_NOT_SHARED_DIRTY;
    assign is_once = flit_opcode == OP_READ_ONCE;
    assign is_evict = flit_opcode == OP_EVICT;
    assign incoming_valid = flit_valid && !is_credit_return;

    assign incoming.kind = !in_window ? KIND_ERROR
                         : is_sharing ? KIND_SHARING
                         : is_once ? KIND_ONCE
                         : is_evict ? KIND_EVICT
                         : KIND_ERROR;
    assign incoming.line = flit_address[9:0];
    assign incoming.core = flit_srcid;
    assign incoming.txnid = flit_txnid;
    assign incoming.expack = flit_expack;

    // request queue
    logic     queue_empty;
    logic     queue_full;
    logic     queue_push;
    logic     queue_pop;
    request_t queue_head;

    flop_fifo #(
        .WIDTH      (REQUEST_BITS),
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
    request_t         candidate;
    logic             candidate_valid;
    logic             candidate_read;
    logic [1:0]       candidate_bank;
    logic [BANKS-1:0] bank_has_credit;
    logic             read_ready;
    logic             comp_ready;
    logic             dispatch;
    logic             dispatch_read;
    logic             bypass;

    assign candidate = queue_empty ? incoming : queue_head;
    assign candidate_valid = !queue_empty || incoming_valid;
    assign candidate_read = candidate.kind == KIND_SHARING || candidate.kind == KIND_ONCE;
    assign candidate_bank = candidate.line[1:0];

    assign read_ready = bank_has_credit[candidate_bank];
    assign comp_ready = comp_space && (pool_space || !candidate.expack);
    assign dispatch = candidate_valid && (candidate_read ? read_ready : comp_ready);
    assign dispatch_read = dispatch && candidate_read;

    assign bypass = dispatch && queue_empty;
    assign queue_pop = dispatch && !queue_empty;
    assign queue_push = incoming_valid && !bypass;

    // bank request credits
    logic [3:0] bank_credits [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_credit
        logic taken;

        assign taken = dispatch_read && candidate_bank == 2'(b);
        assign bank_has_credit[b] = bank_credits[b] != '0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_credits[b] <= 4'(REQ_SLOTS);
            end else begin
                bank_credits[b] <= bank_credits[b] + 4'(req_credit[b]) - 4'(taken);
            end
        end
    end

    // request bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= '0;
            req_line <= '0;
            req_core <= '0;
            req_txnid <= '0;
            req_once <= 1'b0;
            req_expack <= 1'b0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                req_valid[b] <= dispatch_read && candidate_bank == 2'(b);
            end
            if (dispatch_read) begin
                req_line <= candidate.line[9:2];
                req_core <= candidate.core;
                req_txnid <= candidate.txnid;
                req_once <= candidate.kind == KIND_ONCE;
                req_expack <= candidate.expack;
            end
        end
    end

    // Comp responses
    assign comp_push = dispatch && !candidate_read;
    assign comp_tgtid = candidate.core;
    assign comp_txnid = candidate.txnid;
    assign comp_error = candidate.kind != KIND_EVICT;
    assign comp_expack = candidate.expack;

    // channel credits
    rx_credit_grant #(
        .CREDITS (1 << QUEUE_INDEX_BITS)
    ) u_credits (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (core_ready),
        .head_freed (queue_pop),
        .flit_freed (flit_valid && (is_credit_return || bypass)),
        .lcrdv      (chi_rxreq_lcrdv)
    );

endmodule
