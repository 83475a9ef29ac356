// AHB-Lite slave of the register map.
// ID and STATUS live in the hclk domain and answer with no wait state. Every other
// mapped register is in the core domain and is reached through the bridge, with
// ahb_hreadyout low until the core side has acknowledged and CORE_READY has been seen
// high for one more cycle. That last cycle covers a core reset that clears the
// acknowledge and the read data just before the acknowledge is seen here.
// hresetn may fall between hclk edges, so it forces HREADYOUT high and HRESP to OKAY
// directly for as long as it is low.
module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    input  logic        core_ready_seen,
    input  logic        bridge_idle,
    input  logic        ack_seen,
    input  logic [31:0] bridge_rdata,
    output logic        launch,
    output logic        launch_post,
    output logic [9:0]  launch_address,
    output logic        launch_write,
    output logic [31:0] launch_data
);

    typedef enum logic [2:0] {
        STATE_READY,
        STATE_ERROR,
        STATE_WRITE_DATA,
        STATE_LAUNCH,
        STATE_WAIT_ACK,
        STATE_CONFIRM
    } state_t;

    localparam logic [31:0] ID_VALUE = 32'h5643_0001;

    // address phase decode
    logic       accept;
    logic       word_access;
    logic       is_id;
    logic       is_status;
    logic       is_top_register;
    logic       is_drop_post;
    logic       is_queue;
    logic       core_register;
    logic       error;
    logic [9:0] command_address;

    assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

    assign is_id = ahb_haddr == 16'h0000;
    assign is_status = ahb_haddr == 16'h0004;
    assign is_top_register = ahb_haddr[15:4] == 12'h010;
    assign is_drop_post = ahb_haddr == 16'h0110;
    assign is_queue = ahb_haddr[15:11] == 5'b00010;
    assign core_register = is_top_register || is_drop_post || is_queue;

    assign error = !word_access
                || !(is_id || is_status || core_register)
                || (core_register && !core_ready_seen);

    // top registers by index, post engine registers as {select, qid}
    assign command_address = is_top_register ? {8'h00, ahb_haddr[3:2]}
                           : is_drop_post ? {2'd2, 8'h00}
                           : {1'b0, ahb_haddr[2], ahb_haddr[10:3]};

    // transfer state
    state_t state;
    logic   ready;
    logic   response;

    assign launch = state == STATE_LAUNCH && core_ready_seen && bridge_idle;

    // response, forced from the moment hresetn falls
    assign ahb_hreadyout = ready || !hresetn;
    assign ahb_hresp = response && hresetn;

    // The launch registers take no reset. They are read only with launch, and an hresetn
    // that falls inside an edge's setup window could otherwise clear part of a command
    // that state still launches in the next cycle.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_READY;
            ready <= 1'b1;
            response <= 1'b0;
            ahb_hrdata <= '0;
        end else begin
            case (state)
                STATE_READY: begin
                    ready <= 1'b1;
                    response <= 1'b0;
                    if (accept && error) begin
                        ready <= 1'b0;
                        response <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (accept && core_register) begin
                        ready <= 1'b0;
                        launch_post <= !is_top_register;
                        launch_address <= command_address;
                        launch_write <= ahb_hwrite;
                        state <= ahb_hwrite ? STATE_WRITE_DATA : STATE_LAUNCH;
                    end else if (accept && !ahb_hwrite) begin
                        ahb_hrdata <= is_id ? ID_VALUE : {31'h0, core_ready_seen};
                    end
                end
                STATE_ERROR: begin
                    ready <= 1'b1;
                    state <= STATE_READY;
                end
                STATE_WRITE_DATA: begin
                    launch_data <= ahb_hwdata;
                    state <= STATE_LAUNCH;
                end
                STATE_LAUNCH: begin
                    if (!core_ready_seen) begin
                        response <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (bridge_idle) begin
                        state <= STATE_WAIT_ACK;
                    end
                end
                STATE_WAIT_ACK: begin
                    if (!core_ready_seen) begin
                        response <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (ack_seen) begin
                        ahb_hrdata <= bridge_rdata;
                        state <= STATE_CONFIRM;
                    end
                end
                default: begin
                    if (!core_ready_seen) begin
                        response <= 1'b1;
                        state <= STATE_ERROR;
                    end else begin
                        ready <= 1'b1;
                        state <= STATE_READY;
                    end
                end
            endcase
        end
    end

endmodule
