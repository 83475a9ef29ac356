// Flop queue, each entry behind its own clock gate
module flop_fifo #(
    parameter int WIDTH = 8,
    parameter int INDEX_BITS = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    localparam int DEPTH = 1 << INDEX_BITS;

    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS:0]   count;
    logic [WIDTH-1:0]      entry [DEPTH];

    assign empty = count == '0;
    assign full = count[INDEX_BITS];
    assign head = entry[read_index];

    // pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_index <= '0;
            write_index <= '0;
            count <= '0;
        end else begin
            read_index <= read_index + INDEX_BITS'(pop);
            write_index <= write_index + INDEX_BITS'(push);
            count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
        end
    end

    // storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             load;
        logic             entry_clk;
        logic [WIDTH-1:0] value;

        assign load = (push && write_index == INDEX_BITS'(i)) || !rst_n;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= push_data;
            end
        end

        assign entry[i] = value;
    end

endmodule
