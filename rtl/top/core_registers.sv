// WINBASE and the top's drop counters
module core_registers
    import visalia_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    input  logic             access,
    input  logic             write,
    input  logic [1:0]       index,
    input  logic [31:0]      write_data,
    output logic [31:0]      read_data,

    output logic [31:0]      winbase,

    input  logic             top_drop_compack,
    input  logic             top_drop_snpresp,
    input  logic             top_drop_rsp,
    input  logic [BANKS-1:0] bank_drop_compack,
    input  logic [BANKS-1:0] bank_drop_snpresp
);

    localparam logic [1:0] INDEX_WINBASE = 2'd0;
    localparam logic [1:0] INDEX_DROP_COMPACK = 2'd1;
    localparam logic [1:0] INDEX_DROP_SNPRESP = 2'd2;
    localparam logic [1:0] INDEX_DROP_RSP = 2'd3;

    logic        register_write;
    logic [15:0] drop_compack;
    logic [15:0] drop_snpresp;
    logic [15:0] drop_rsp;

    assign register_write = access && write;

    // window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            winbase <= '0;
        end else if (register_write && index == INDEX_WINBASE) begin
            winbase <= write_data;
        end
    end

    // bank drop pulses are registered next to the counters
    logic [BANKS-1:0] bank_compack_seen;
    logic [BANKS-1:0] bank_snpresp_seen;
    logic [2:0]       compack_total;
    logic [2:0]       snpresp_total;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_compack_seen <= '0;
            bank_snpresp_seen <= '0;
        end else begin
            bank_compack_seen <= bank_drop_compack;
            bank_snpresp_seen <= bank_drop_snpresp;
        end
    end

    always_comb begin
        compack_total = 3'(top_drop_compack);
        snpresp_total = 3'(top_drop_snpresp);
        for (int b = 0; b < BANKS; b++) begin
            compack_total = compack_total + 3'(bank_compack_seen[b]);
            snpresp_total = snpresp_total + 3'(bank_snpresp_seen[b]);
        end
    end

    drop_counter u_drop_compack (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (register_write && index == INDEX_DROP_COMPACK),
        .increment (compack_total),
        .count     (drop_compack)
    );

    drop_counter u_drop_snpresp (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (register_write && index == INDEX_DROP_SNPRESP),
        .increment (snpresp_total),
        .count     (drop_snpresp)
    );

    drop_counter u_drop_rsp (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (register_write && index == INDEX_DROP_RSP),
        .increment (3'(top_drop_rsp)),
        .count     (drop_rsp)
    );

    // read
    always_comb begin
        case (index)
            INDEX_WINBASE: read_data = winbase;
            INDEX_DROP_COMPACK: read_data = {16'h0000, drop_compack};
            INDEX_DROP_SNPRESP: read_data = {16'h0000, drop_snpresp};
            default: read_data = {16'h0000, drop_rsp};
        endcase
    end

endmodule
