// Top level of Visalia-CQ around four home banks and the post engine.
// Requests and responses from the link are queued and sent east to their bank, and
// Evicts and errors are answered here with Comp. The banks' reads come back west over a
// one-cycle merge chain into the TXDAT register under a round-robin grant. The AHB
// slave runs on hclk and reaches the core-side registers through a request and
// acknowledge bridge.
module visalia_cq
    import visalia_pkg::*;
(
    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic                       hclk,
    input  logic                       hresetn,
    input  logic                       scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [SCAN_CHAINS-1:0]     scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [SCAN_CHAINS-1:0]     scan_out,

    input  logic                       chi_rxreq_flitv,
    input  logic [REQ_FLIT_BITS-1:0]   chi_rxreq_flit,
    output logic                       chi_rxreq_lcrdv,
    input  logic                       chi_rxrsp_flitv,
    input  logic [RXRSP_FLIT_BITS-1:0] chi_rxrsp_flit,
    output logic                       chi_rxrsp_lcrdv,
    output logic                       chi_txsnp_flitv,
    output logic [SNP_FLIT_BITS-1:0]   chi_txsnp_flit,
    input  logic                       chi_txsnp_lcrdv,
    output logic                       chi_txrsp_flitv,
    output logic [TXRSP_FLIT_BITS-1:0] chi_txrsp_flit,
    input  logic                       chi_txrsp_lcrdv,
    output logic                       chi_txdat_flitv,
    output logic [DAT_FLIT_BITS-1:0]   chi_txdat_flit,
    input  logic                       chi_txdat_lcrdv,
    input  logic                       post0_valid,
    output logic                       post0_ready,
    input  logic [7:0]                 post0_qid,
    input  logic [127:0]               post0_entry,
    input  logic                       post1_valid,
    output logic                       post1_ready,
    input  logic [7:0]                 post1_qid,
    input  logic [127:0]               post1_entry,
    input  logic                       post2_valid,
    output logic                       post2_ready,
    input  logic [7:0]                 post2_qid,
    input  logic [127:0]               post2_entry,
    input  logic                       post3_valid,
    output logic                       post3_ready,
    input  logic [7:0]                 post3_qid,
    input  logic [127:0]               post3_entry,
    input  logic                       ahb_hsel,
    input  logic [15:0]                ahb_haddr,
    input  logic [1:0]                 ahb_htrans,
    input  logic                       ahb_hwrite,
    input  logic [2:0]                 ahb_hsize,
    input  logic [31:0]                ahb_hwdata,
    input  logic                       ahb_hready,
    output logic                       ahb_hreadyout,
    output logic [31:0]                ahb_hrdata,
    output logic                       ahb_hresp
);

    localparam int RETURN_BITS = 532;

    // resets
    logic rst_n;
    logic bridge_rst_n;

    reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (rst_n)
    );

    // The bridge's hclk half resets with the core, released in step with hclk.
    reset_sync u_bridge_reset (
        .clk         (hclk),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (bridge_rst_n)
    );

    // partition nets
    logic [BANKS-1:0]             bank_cfg_ready;
    logic                         post_cfg_ready;
    logic                         core_ready;

    logic [BANKS-1:0]             req_valid;
    logic [7:0]                   req_line;
    logic [5:0]                   req_core;
    logic [7:0]                   req_txnid;
    logic                         req_once;
    logic                         req_expack;
    logic [BANKS-1:0]             req_credit;

    logic [BANKS-1:0]             ack_valid;
    logic                         ack_compack;
    logic [5:0]                   ack_core;
    logic [4:0]                   ack_id;
    logic [BANKS-1:0]             ack_credit;
    logic [BANKS-1:0]             ack_drop_compack;
    logic [BANKS-1:0]             ack_drop_snpresp;

    logic [BANKS-1:0]             wr_valid;
    logic                         wr_clear;
    logic [7:0]                   wr_line;
    logic [1:0]                   wr_word;
    logic [127:0]                 wr_data;
    logic [BANKS-1:0]             wr_credit;
    logic [BANKS-1:0]             wr_done;

    logic [BANKS-1:0]             ret_valid;
    logic [BANKS-1:0]             ret_grant;
    logic [511:0]                 ret_data [BANKS];
    logic [5:0]                   ret_core [BANKS];
    logic [7:0]                   ret_txnid [BANKS];
    logic [4:0]                   ret_dbid [BANKS];
    logic [BANKS-1:0]             ret_shared;

    logic [BANKS-1:0]             snp_valid;
    logic [BANKS-1:0][5:0]        snp_core;
    logic [BANKS-1:0][7:0]        snp_line;
    logic [BANKS-1:0][4:0]        snp_entry;
    logic [BANKS-1:0]             snp_credit;

    logic                         cfg_valid;
    logic                         cfg_write;
    logic [9:0]                   cfg_addr;
    logic [31:0]                  cfg_wdata;
    logic                         cfg_done;
    logic [31:0]                  cfg_rdata;

    logic [3:0]                   post_ready;

    // core ready
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= bank_cfg_ready == '1 && post_cfg_ready;
        end
    end

    // CHI receive and dispatch
    logic [31:0] winbase;
    logic        rxreq_lcrdv;
    logic        rxrsp_lcrdv;
    logic        comp_push;
    logic [5:0]  comp_tgtid;
    logic [7:0]  comp_txnid;
    logic        comp_error;
    logic        comp_expack;
    logic        comp_space;
    logic        pool_space;
    logic [POOL_ENTRIES-1:0] pool_live;
    logic        pool_release;
    logic [2:0]  pool_index;
    logic        top_drop_compack;
    logic        top_drop_snpresp;
    logic        top_drop_rsp;

    request_dispatch u_request (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .core_ready      (core_ready),
        .winbase         (winbase),
        .chi_rxreq_flitv (chi_rxreq_flitv),
        .chi_rxreq_flit  (chi_rxreq_flit),
        .chi_rxreq_lcrdv (rxreq_lcrdv),
        .req_valid       (req_valid),
        .req_line        (req_line),
        .req_core        (req_core),
        .req_txnid       (req_txnid),
        .req_once        (req_once),
        .req_expack      (req_expack),
        .req_credit      (req_credit),
        .comp_push       (comp_push),
        .comp_tgtid      (comp_tgtid),
        .comp_txnid      (comp_txnid),
        .comp_error      (comp_error),
        .comp_expack     (comp_expack),
        .comp_space      (comp_space),
        .pool_space      (pool_space)
    );

    response_dispatch u_response (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .core_ready      (core_ready),
        .chi_rxrsp_flitv (chi_rxrsp_flitv),
        .chi_rxrsp_flit  (chi_rxrsp_flit),
        .chi_rxrsp_lcrdv (rxrsp_lcrdv),
        .ack_valid       (ack_valid),
        .ack_compack     (ack_compack),
        .ack_core        (ack_core),
        .ack_id          (ack_id),
        .ack_credit      (ack_credit),
        .pool_live       (pool_live),
        .pool_release    (pool_release),
        .pool_index      (pool_index),
        .drop_compack    (top_drop_compack),
        .drop_snpresp    (top_drop_snpresp),
        .drop_rsp        (top_drop_rsp)
    );

    // TXRSP
    logic txrsp_flitv;

    comp_response u_comp (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (comp_push),
        .push_tgtid      (comp_tgtid),
        .push_txnid      (comp_txnid),
        .push_error      (comp_error),
        .push_expack     (comp_expack),
        .space           (comp_space),
        .pool_space      (pool_space),
        .pool_live       (pool_live),
        .pool_release    (pool_release),
        .pool_index      (pool_index),
        .chi_txrsp_lcrdv (chi_txrsp_lcrdv),
        .chi_txrsp_flitv (txrsp_flitv),
        .chi_txrsp_flit  (chi_txrsp_flit)
    );

    // TXSNP
    logic txsnp_flitv;

    snoop_merge u_snoop (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .winbase         (winbase),
        .snp_valid       (snp_valid),
        .snp_core        (snp_core),
        .snp_line        (snp_line),
        .snp_entry       (snp_entry),
        .snp_credit      (snp_credit),
        .chi_txsnp_lcrdv (chi_txsnp_lcrdv),
        .chi_txsnp_flitv (txsnp_flitv),
        .chi_txsnp_flit  (chi_txsnp_flit)
    );

    // return arbiter and response chain
    logic [BANKS-1:0]       merge_select;
    logic                   send;
    logic [1:0]             send_bank;
    logic [RETURN_BITS-1:0] chain [BANKS + 1];
    logic                   txdat_flitv;

    return_arbiter u_return (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ret_valid       (ret_valid),
        .ret_grant       (ret_grant),
        .merge_select    (merge_select),
        .send            (send),
        .send_bank       (send_bank),
        .chi_txdat_lcrdv (chi_txdat_lcrdv)
    );

    assign chain[BANKS] = '0;

    return_merge u_merge0 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .select_next (merge_select[0]),
        .bank_return ({ret_data[0], ret_core[0], ret_txnid[0], ret_dbid[0], ret_shared[0]}),
        .chain_in    (chain[1]),
        .chain_out   (chain[0])
    );

    return_merge u_merge1 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .select_next (merge_select[1]),
        .bank_return ({ret_data[1], ret_core[1], ret_txnid[1], ret_dbid[1], ret_shared[1]}),
        .chain_in    (chain[2]),
        .chain_out   (chain[1])
    );

    return_merge u_merge2 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .select_next (merge_select[2]),
        .bank_return ({ret_data[2], ret_core[2], ret_txnid[2], ret_dbid[2], ret_shared[2]}),
        .chain_in    (chain[3]),
        .chain_out   (chain[2])
    );

    return_merge u_merge3 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .select_next (merge_select[3]),
        .bank_return ({ret_data[3], ret_core[3], ret_txnid[3], ret_dbid[3], ret_shared[3]}),
        .chain_in    (chain[4]),
        .chain_out   (chain[3])
    );

    txdat_register u_txdat (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .send            (send),
        .send_bank       (send_bank),
        .chain_data      (chain[0][531:20]),
        .chain_core      (chain[0][19:14]),
        .chain_txnid     (chain[0][13:6]),
        .chain_dbid      (chain[0][5:1]),
        .chain_shared    (chain[0][0]),
        .chi_txdat_flitv (txdat_flitv),
        .chi_txdat_flit  (chi_txdat_flit)
    );

    // link outputs are forced low from the moment the core reset is asserted
    assign chi_rxreq_lcrdv = rxreq_lcrdv && rst_n;
    assign chi_rxrsp_lcrdv = rxrsp_lcrdv && rst_n;
    assign chi_txsnp_flitv = txsnp_flitv && rst_n;
    assign chi_txrsp_flitv = txrsp_flitv && rst_n;
    assign chi_txdat_flitv = txdat_flitv && rst_n;
    assign post0_ready = post_ready[0] && rst_n;
    assign post1_ready = post_ready[1] && rst_n;
    assign post2_ready = post_ready[2] && rst_n;
    assign post3_ready = post_ready[3] && rst_n;

    // core registers and the bridge
    logic        register_access;
    logic        register_write;
    logic [1:0]  register_index;
    logic [31:0] register_wdata;
    logic [31:0] register_rdata;
    logic        bridge_req;
    logic        bridge_ack;
    logic [31:0] bridge_rdata;
    logic        command_post;
    logic [9:0]  command_address;
    logic        command_write;
    logic [31:0] command_data;

    core_registers u_registers (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .access            (register_access),
        .write             (register_write),
        .index             (register_index),
        .write_data        (register_wdata),
        .read_data         (register_rdata),
        .winbase           (winbase),
        .top_drop_compack  (top_drop_compack),
        .top_drop_snpresp  (top_drop_snpresp),
        .top_drop_rsp      (top_drop_rsp),
        .bank_drop_compack (ack_drop_compack),
        .bank_drop_snpresp (ack_drop_snpresp)
    );

    bridge_core u_bridge_core (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .bridge_req      (bridge_req),
        .command_post    (command_post),
        .command_address (command_address),
        .command_write   (command_write),
        .command_data    (command_data),
        .bridge_ack      (bridge_ack),
        .bridge_rdata    (bridge_rdata),
        .register_access (register_access),
        .register_write  (register_write),
        .register_index  (register_index),
        .register_wdata  (register_wdata),
        .register_rdata  (register_rdata),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata)
    );

    // AHB slave
    logic        launch;
    logic        launch_post;
    logic [9:0]  launch_address;
    logic        launch_write;
    logic [31:0] launch_data;
    logic        bridge_idle;
    logic        ack_seen;
    logic        core_ready_seen;

    bridge_hclk u_bridge_hclk (
        .hclk            (hclk),
        .bridge_rst_n    (bridge_rst_n),
        .scan_en         (scan_en),
        .launch          (launch),
        .launch_post     (launch_post),
        .launch_address  (launch_address),
        .launch_write    (launch_write),
        .launch_data     (launch_data),
        .idle            (bridge_idle),
        .bridge_ack      (bridge_ack),
        .core_ready      (core_ready),
        .ack_seen        (ack_seen),
        .core_ready_seen (core_ready_seen),
        .bridge_req      (bridge_req),
        .command_post    (command_post),
        .command_address (command_address),
        .command_write   (command_write),
        .command_data    (command_data)
    );

    ahb_slave u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .core_ready_seen (core_ready_seen),
        .bridge_idle     (bridge_idle),
        .ack_seen        (ack_seen),
        .bridge_rdata    (bridge_rdata),
        .launch          (launch),
        .launch_post     (launch_post),
        .launch_address  (launch_address),
        .launch_write    (launch_write),
        .launch_data     (launch_data)
    );

    // bank 0
    home_bank u_bank0 (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .cfg_ready        (bank_cfg_ready[0]),
        .req_valid        (req_valid[0]),
        .req_line         (req_line),
        .req_core         (req_core),
        .req_txnid        (req_txnid),
        .req_once         (req_once),
        .req_expack       (req_expack),
        .req_credit       (req_credit[0]),
        .ack_valid        (ack_valid[0]),
        .ack_compack      (ack_compack),
        .ack_core         (ack_core),
        .ack_id           (ack_id),
        .ack_credit       (ack_credit[0]),
        .ack_drop_compack (ack_drop_compack[0]),
        .ack_drop_snpresp (ack_drop_snpresp[0]),
        .wr_valid         (wr_valid[0]),
        .wr_clear         (wr_clear),
        .wr_line          (wr_line),
        .wr_word          (wr_word),
        .wr_data          (wr_data),
        .wr_credit        (wr_credit[0]),
        .wr_done          (wr_done[0]),
        .ret_valid        (ret_valid[0]),
        .ret_grant        (ret_grant[0]),
        .ret_data         (ret_data[0]),
        .ret_core         (ret_core[0]),
        .ret_txnid        (ret_txnid[0]),
        .ret_dbid         (ret_dbid[0]),
        .ret_shared       (ret_shared[0]),
        .snp_valid        (snp_valid[0]),
        .snp_core         (snp_core[0]),
        .snp_line         (snp_line[0]),
        .snp_entry        (snp_entry[0]),
        .snp_credit       (snp_credit[0])
    );

    // bank 1
    home_bank u_bank1 (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .cfg_ready        (bank_cfg_ready[1]),
        .req_valid        (req_valid[1]),
        .req_line         (req_line),
        .req_core         (req_core),
        .req_txnid        (req_txnid),
        .req_once         (req_once),
        .req_expack       (req_expack),
        .req_credit       (req_credit[1]),
        .ack_valid        (ack_valid[1]),
        .ack_compack      (ack_compack),
        .ack_core         (ack_core),
        .ack_id           (ack_id),
        .ack_credit       (ack_credit[1]),
        .ack_drop_compack (ack_drop_compack[1]),
        .ack_drop_snpresp (ack_drop_snpresp[1]),
        .wr_valid         (wr_valid[1]),
        .wr_clear         (wr_clear),
        .wr_line          (wr_line),
        .wr_word          (wr_word),
        .wr_data          (wr_data),
        .wr_credit        (wr_credit[1]),
        .wr_done          (wr_done[1]),
        .ret_valid        (ret_valid[1]),
        .ret_grant        (ret_grant[1]),
        .ret_data         (ret_data[1]),
        .ret_core         (ret_core[1]),
        .ret_txnid        (ret_txnid[1]),
        .ret_dbid         (ret_dbid[1]),
        .ret_shared       (ret_shared[1]),
        .snp_valid        (snp_valid[1]),
        .snp_core         (snp_core[1]),
        .snp_line         (snp_line[1]),
        .snp_entry        (snp_entry[1]),
        .snp_credit       (snp_credit[1])
    );

    // bank 2
    home_bank u_bank2 (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .cfg_ready        (bank_cfg_ready[2]),
        .req_valid        (req_valid[2]),
        .req_line         (req_line),
        .req_core         (req_core),
        .req_txnid        (req_txnid),
        .req_once         (req_once),
        .req_expack       (req_expack),
        .req_credit       (req_credit[2]),
        .ack_valid        (ack_valid[2]),
        .ack_compack      (ack_compack),
        .ack_core         (ack_core),
        .ack_id           (ack_id),
        .ack_credit       (ack_credit[2]),
        .ack_drop_compack (ack_drop_compack[2]),
        .ack_drop_snpresp (ack_drop_snpresp[2]),
        .wr_valid         (wr_valid[2]),
        .wr_clear         (wr_clear),
        .wr_line          (wr_line),
        .wr_word          (wr_word),
        .wr_data          (wr_data),
        .wr_credit        (wr_credit[2]),
        .wr_done          (wr_done[2]),
        .ret_valid        (ret_valid[2]),
        .ret_grant        (ret_grant[2]),
        .ret_data         (ret_data[2]),
        .ret_core         (ret_core[2]),
        .ret_txnid        (ret_txnid[2]),
        .ret_dbid         (ret_dbid[2]),
        .ret_shared       (ret_shared[2]),
        .snp_valid        (snp_valid[2]),
        .snp_core         (snp_core[2]),
        .snp_line         (snp_line[2]),
        .snp_entry        (snp_entry[2]),
        .snp_credit       (snp_credit[2])
    );

    // bank 3
    home_bank u_bank3 (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .cfg_ready        (bank_cfg_ready[3]),
        .req_valid        (req_valid[3]),
        .req_line         (req_line),
        .req_core         (req_core),
        .req_txnid        (req_txnid),
        .req_once         (req_once),
        .req_expack       (req_expack),
        .req_credit       (req_credit[3]),
        .ack_valid        (ack_valid[3]),
        .ack_compack      (ack_compack),
        .ack_core         (ack_core),
        .ack_id           (ack_id),
        .ack_credit       (ack_credit[3]),
        .ack_drop_compack (ack_drop_compack[3]),
        .ack_drop_snpresp (ack_drop_snpresp[3]),
        .wr_valid         (wr_valid[3]),
        .wr_clear         (wr_clear),
        .wr_line          (wr_line),
        .wr_word          (wr_word),
        .wr_data          (wr_data),
        .wr_credit        (wr_credit[3]),
        .wr_done          (wr_done[3]),
        .ret_valid        (ret_valid[3]),
        .ret_grant        (ret_grant[3]),
        .ret_data         (ret_data[3]),
        .ret_core         (ret_core[3]),
        .ret_txnid        (ret_txnid[3]),
        .ret_dbid         (ret_dbid[3]),
        .ret_shared       (ret_shared[3]),
        .snp_valid        (snp_valid[3]),
        .snp_core         (snp_core[3]),
        .snp_line         (snp_line[3]),
        .snp_entry        (snp_entry[3]),
        .snp_credit       (snp_credit[3])
    );

    // post engine
    post_engine u_post (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .cfg_ready   (post_cfg_ready),
        .post0_valid (post0_valid),
        .post0_ready (post_ready[0]),
        .post0_qid   (post0_qid),
        .post0_entry (post0_entry),
        .post1_valid (post1_valid),
        .post1_ready (post_ready[1]),
        .post1_qid   (post1_qid),
        .post1_entry (post1_entry),
        .post2_valid (post2_valid),
        .post2_ready (post_ready[2]),
        .post2_qid   (post2_qid),
        .post2_entry (post2_entry),
        .post3_valid (post3_valid),
        .post3_ready (post_ready[3]),
        .post3_qid   (post3_qid),
        .post3_entry (post3_entry),
        .wr_valid    (wr_valid),
        .wr_clear    (wr_clear),
        .wr_line     (wr_line),
        .wr_word     (wr_word),
        .wr_data     (wr_data),
        .wr_credit   (wr_credit),
        .wr_done     (wr_done),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_done    (cfg_done),
        .cfg_rdata   (cfg_rdata)
    );

    // the top's own chains, two on core_clk and one on hclk, are stitched later
    assign scan_out[22:20] = '0;

endmodule
