// Clock gate cell for the bridge proof: the enable is caught while the clock is low
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    always @*
        if (!CLK)
            open = ENA || SE;

    assign GCLK = CLK && open;

endmodule
