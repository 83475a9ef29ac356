// Priority tree of four-input blocks; the lowest set request wins
module bank_priority_tree #(
    parameter int LEVELS = 3
) (
    input  logic [4**LEVELS-1:0] request,
    output logic                 found,
    output logic [2*LEVELS-1:0]  index,
    output logic [4**LEVELS-1:0] grant
);

    // This is the arbiter tree of "Low-power priority Address-Encoder and
    // Reset-Decoder data-driven readout for Monolithic Active Pixel Sensors for
    // tracker system", section 2.1. Every block gives a valid and a 2-bit
    // index, and the address is built up one level at a time toward the root.
    // The one-hot grant is the AND of the winning input of each level, so a
    // user that clears or selects the winner needs no decoder after the index.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int BLOCKS = 4 ** (LEVELS - 1 - level);
        localparam int WIDTH = 2 * (level + 1);

        logic [BLOCKS-1:0]   valid;
        logic [WIDTH-1:0]    address [BLOCKS];
        logic [4*BLOCKS-1:0] winner;

        for (genvar block = 0; block < BLOCKS; block++) begin : g_block
            logic [3:0] inputs;
            logic [1:0] first;

            if (level == 0) begin : g_leaf
                assign inputs = request[4*block +: 4];
                assign address[block] = first;
            end else begin : g_inner
                assign inputs = g_level[level-1].valid[4*block +: 4];
                assign address[block] = {first, g_level[level-1].address[4*block + 32'(first)]};
            end

            assign valid[block] = |inputs;
            assign first = inputs[0] ? 2'd0 : inputs[1] ? 2'd1 : inputs[2] ? 2'd2 : 2'd3;
            assign winner[4*block] = inputs[0];
            assign winner[4*block+1] = inputs[1] && !inputs[0];
            assign winner[4*block+2] = inputs[2] && !inputs[1] && !inputs[0];
            assign winner[4*block+3] = inputs[3] && !inputs[2] && !inputs[1] && !inputs[0];
        end
    end

    assign found = g_level[LEVELS-1].valid[0];
    assign index = g_level[LEVELS-1].address[0];

    // grant
    logic [4**LEVELS-1:0] winner_at [LEVELS];

    for (genvar level = 0; level < LEVELS; level++) begin : g_winner
        assign winner_at[level] = (4**LEVELS)'(g_level[level].winner);
    end

    for (genvar position = 0; position < 4**LEVELS; position++) begin : g_grant
        logic [LEVELS-1:0] wins;

        for (genvar level = 0; level < LEVELS; level++) begin : g_win
            assign wins[level] = winner_at[level][position / (4**level)];
        end

        assign grant[position] = &wins;
    end

endmodule
