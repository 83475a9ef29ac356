// Comp responses on TXRSP and the pool of DBIDs for the responses that expect CompAck.
// A response that expects CompAck takes the lowest free pool entry when it is queued,
// and the entry stays live until its CompAck arrives on RXRSP. Queued responses leave
// one per cycle while a TXRSP link credit is held.
module comp_response
    import visalia_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       push,
    input  logic [5:0]                 push_tgtid,
    input  logic [7:0]                 push_txnid,
    input  logic                       push_error,
    input  logic                       push_expack,
    output logic                       space,
    output logic                       pool_space,

    output logic [POOL_ENTRIES-1:0]    pool_live,
    input  logic                       pool_release,
    input  logic [2:0]                 pool_index,

    input  logic                       chi_txrsp_lcrdv,
    output logic                       chi_txrsp_flitv,
    output logic [TXRSP_FLIT_BITS-1:0] chi_txrsp_flit
);

    typedef struct packed {
        logic [5:0] tgtid;
        logic [7:0] txnid;
        logic       error;
        logic       has_dbid;
        logic [2:0] dbid;
    } comp_t;

    localparam int COMP_BITS = 19;

    // pool
    logic [POOL_ENTRIES-1:0] free_first;
    logic [2:0]              free_index;
    logic                    allocate;

    assign pool_space = pool_live != '1;
    assign free_first = ~pool_live & (pool_live + POOL_ENTRIES'(1));
    assign allocate = push && push_expack;

    always_comb begin
        free_index = '0;
        for (int i = 0; i < POOL_ENTRIES; i++) begin
            if (free_first[i]) begin
                free_index = 3'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pool_live <= '0;
        end else begin
            for (int i = 0; i < POOL_ENTRIES; i++) begin
                if (allocate && free_first[i]) begin
                    pool_live[i] <= 1'b1;
                end else if (pool_release && pool_index == 3'(i)) begin
                    pool_live[i] <= 1'b0;
                end
            end
        end
    end

    // response queue
    comp_t incoming;
    comp_t head;
    logic  empty;
    logic  full;
    logic  send;

    assign incoming.tgtid = push_tgtid;
    assign incoming.txnid = push_txnid;
    assign incoming.error = push_error;
    assign incoming.has_dbid = push_expack;
    assign incoming.dbid = free_index;

    flop_fifo #(
        .WIDTH      (COMP_BITS),
        .INDEX_BITS (1)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (incoming),
        .pop       (send),
        .head      (head),
        .empty     (empty),
        .full      (full)
    );

    assign space = !full;

    // TXRSP
    logic credit_available;

    tx_credit_counter u_credits (
        .clk       (clk),
        .rst_n     (rst_n),
        .lcrdv     (chi_txrsp_lcrdv),
        .used      (send),
        .available (credit_available)
    );

    assign send = !empty && credit_available;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chi_txrsp_flitv <= 1'b0;
            chi_txrsp_flit <= '0;
        end else begin
            chi_txrsp_flitv <= send;
            if (send) begin
                chi_txrsp_flit <= {
                    head.has_dbid ? {1'b1, 4'b0000, head.dbid} : 8'h00,
                    RESP_I,
                    head.error ? RESP_ERR_NDERR : RESP_ERR_OK,
                    OP_COMP,
                    head.txnid,
                    head.tgtid
                };
            end
        end
    end

endmodule
