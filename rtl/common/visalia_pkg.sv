// Sizes and codes shared by every level
package visalia_pkg;

    // sizing
    localparam int PENDING_ENTRIES = 32;
    localparam int PENDING_INDEX_BITS = 5;
    localparam int BANKS = 4;
    localparam int CORES = 64;
    localparam int BANK_LINES = 256;
    localparam int QUEUES = 256;
    localparam int TRACKER_ENTRIES = 16;
    localparam int POOL_ENTRIES = 8;
    localparam int PARKED_SLOTS = 64;

    // credits
    localparam int REQ_SLOTS = 8;
    localparam int ACK_SLOTS = 8;
    localparam int SNP_SLOTS = 4;
    localparam int LINK_CREDITS_MAX = 15;

    // CHI request opcodes
    localparam logic [5:0] OP_REQ_LCRD_RETURN = 6'h00;
    localparam logic [5:0] OP_READ_SHARED = 6'h01;
    localparam logic [5:0] OP_READ_CLEAN = 6'h02;
    localparam logic [5:0] OP_READ_ONCE = 6'h03;
    localparam logic [5:0] OP_EVICT = 6'h0D;
    localparam logic [5:0] OP_READ_NOT_SHARED_DIRTY = 6'h26;

    // CHI response, snoop and data opcodes
    localparam logic [3:0] OP_RSP_LCRD_RETURN = 4'h0;
    localparam logic [3:0] OP_SNP_RESP = 4'h1;
    localparam logic [3:0] OP_COMP_ACK = 4'h2;
    localparam logic [3:0] OP_COMP = 4'h4;
    localparam logic [4:0] OP_SNP_MAKE_INVALID = 5'h0A;
    localparam logic [3:0] OP_COMP_DATA = 4'h4;

    // response fields
    localparam logic [1:0] RESP_ERR_OK = 2'b00;
    localparam logic [1:0] RESP_ERR_NDERR = 2'b11;
    localparam logic [2:0] RESP_I = 3'b000;
    localparam logic [2:0] RESP_SC = 3'b001;

    // flit widths
    localparam int REQ_FLIT_BITS = 69;
    localparam int RXRSP_FLIT_BITS = 23;
    localparam int SNP_FLIT_BITS = 64;
    localparam int TXRSP_FLIT_BITS = 31;
    localparam int DAT_FLIT_BITS = 543;

    // scan chains per level
    localparam int BANK_SCAN_CHAINS = 4;
    localparam int POST_SCAN_CHAINS = 4;
    localparam int TOP_SCAN_CHAINS = 3;
    localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + POST_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
