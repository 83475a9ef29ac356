// Control outputs of the top around core and AHB resets, in four states
`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam real CORE_HALF = 0.5555;
  localparam real AHB_HALF = 1.25;
  localparam int SWEEP_MARGIN = 300;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n;
  logic hresetn;
  bit hclk_running = 1;

  // A stopped hclk stays low
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) if (hclk_running || hclk) hclk = ~hclk;

  // AHB master
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;

  // Idle inputs
  wire chi_rxreq_lcrdv;
  wire chi_rxrsp_lcrdv;
  wire chi_txsnp_flitv;
  wire chi_txrsp_flitv;
  wire chi_txdat_flitv;
  wire [3:0] post_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [22:0] scan_out;

  visalia_cq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .chi_rxreq_flitv(1'b0),
    .chi_rxreq_flit('0),
    .chi_rxreq_lcrdv(chi_rxreq_lcrdv),
    .chi_rxrsp_flitv(1'b0),
    .chi_rxrsp_flit('0),
    .chi_rxrsp_lcrdv(chi_rxrsp_lcrdv),
    .chi_txsnp_flitv(chi_txsnp_flitv),
    .chi_txsnp_flit(),
    .chi_txsnp_lcrdv(1'b0),
    .chi_txrsp_flitv(chi_txrsp_flitv),
    .chi_txrsp_flit(),
    .chi_txrsp_lcrdv(1'b0),
    .chi_txdat_flitv(chi_txdat_flitv),
    .chi_txdat_flit(),
    .chi_txdat_lcrdv(1'b0),
    .post0_valid(1'b0),
    .post0_ready(post_ready[0]),
    .post0_qid('0),
    .post0_entry('0),
    .post1_valid(1'b0),
    .post1_ready(post_ready[1]),
    .post1_qid('0),
    .post1_entry('0),
    .post2_valid(1'b0),
    .post2_ready(post_ready[2]),
    .post2_qid('0),
    .post2_entry('0),
    .post3_valid(1'b0),
    .post3_ready(post_ready[3]),
    .post3_qid('0),
    .post3_entry('0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(),
    .ahb_hresp(ahb_hresp)
  );

  // Output groups
  localparam int CORE_OUTPUTS = 9;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{
    "chi_rxreq_lcrdv", "chi_rxrsp_lcrdv", "chi_txsnp_flitv", "chi_txrsp_flitv", "chi_txdat_flitv",
    "post0_ready", "post1_ready", "post2_ready", "post3_ready"};
  wire [CORE_OUTPUTS-1:0] core_outputs = {post_ready[3], post_ready[2], post_ready[1], post_ready[0],
    chi_txdat_flitv, chi_txrsp_flitv, chi_txsnp_flitv, chi_rxrsp_lcrdv, chi_rxreq_lcrdv};
  wire [1:0] ahb_outputs = {ahb_hresp, ahb_hreadyout};

  int unknown_core [CORE_OUTPUTS];
  int high_in_reset [CORE_OUTPUTS];
  int ones_after [CORE_OUTPUTS];
  int unknown_ahb [2];
  int busy_in_reset [2];
  int moved_at_release [2];
  bit error_before_reset = 0;
  bit wait_before_reset = 0;
  int core_samples = 0;
  int reset_samples = 0;
  int ahb_samples = 0;
  bit core_checking = 0;
  bit ahb_checking = 0;

  // Every control output is known once its domain's reset has acted, and the core outputs are
  // low for as long as core_rst_n is asserted.
  task automatic check_core_outputs();
    core_samples++;
    if (!core_rst_n) reset_samples++;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if ($isunknown(core_outputs[index])) unknown_core[index]++;
      if (!core_rst_n && core_outputs[index] !== 1'b0) high_in_reset[index]++;
      if (core_outputs[index] === 1'b1) ones_after[index]++;
    end
  endtask

  always @(negedge core_clk) if (core_checking) check_core_outputs();

  always @(negedge hclk) begin
    if (ahb_checking) begin
      ahb_samples++;
      for (int index = 0; index < 2; index++)
        if ($isunknown(ahb_outputs[index])) unknown_ahb[index]++;
    end
  end

  // While hresetn is low, with or without hclk, the slave shows ready and OKAY
  task automatic check_ahb_reset();
    if (!hresetn) begin
      if (ahb_hreadyout !== 1'b1) busy_in_reset[0]++;
      if (ahb_hresp !== 1'b0) busy_in_reset[1]++;
    end
  endtask

  always @(negedge core_clk) check_ahb_reset();
  always @(negedge hclk) check_ahb_reset();

  always @(negedge hresetn) begin
    #0.01;
    check_ahb_reset();
  end

  // Release in step with hclk leaves both outputs at ready and OKAY until the next edge
  always @(posedge hresetn) begin
    #0.01;
    if (ahb_hreadyout !== 1'b1) moved_at_release[0]++;
    if (ahb_hresp !== 1'b0) moved_at_release[1]++;
  end

  // One AHB read in its address phase
  task automatic ahb_read(input logic [15:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // An asynchronous assertion must force the outputs low before any clock edge
  always @(negedge core_rst_n) begin
    #0.01;
    if (core_checking) check_core_outputs();
  end

  initial begin
    // Both resets asserted from time 0, as events so that every reset path sees them
    core_rst_n = 0;
    hresetn = 0;
    #0.01;
    core_checking = 1;
    check_core_outputs();
    repeat (3) @(posedge hclk);
    #0.1;
    ahb_checking = 1;
    repeat (6) @(posedge core_clk);

    // Release, AHB in step with hclk and core at an odd time
    @(posedge hclk);
    #0.1 hresetn = 1;
    #0.37 core_rst_n = 1;

    // AHB reset between edges in the first cycle of an ERROR response, while the core sweeps
    repeat (2) @(posedge hclk);
    ahb_read(16'h0100);
    #0.5;
    error_before_reset = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #0.1 hresetn = 1;
    repeat (SWEEP_MARGIN) @(posedge core_clk);

    // Core reset alone in mid-run, asserted between edges
    #0.23 core_rst_n = 0;
    repeat (8) @(posedge core_clk);
    #0.41 core_rst_n = 1;
    repeat (SWEEP_MARGIN) @(posedge core_clk);

    // AHB reset alone, between edges while a bridge read holds a wait state, then hclk stopped
    // low for 40 core cycles and released two hclk edges after it runs again
    ahb_read(16'h0100);
    #0.5;
    wait_before_reset = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
    hresetn = 0;
    hclk_running = 0;
    repeat (40) @(posedge core_clk);
    hclk_running = 1;
    repeat (2) @(posedge hclk);
    #0.1 hresetn = 1;
    repeat (20) @(posedge hclk);

    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    $display("RESET samples: %0d core (%0d in core reset), %0d AHB", core_samples, reset_samples, ahb_samples);
    $display("RESET %18s %8s %14s %10s", "output", "unknown", "high_in_reset", "cycles_high");
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("RESET %18s %8d %14d %10d", CORE_NAMES[index], unknown_core[index], high_in_reset[index],
               ones_after[index]);
      failures += unknown_core[index] + high_in_reset[index];
    end
    $display("RESET %18s %8s %14s %10s", "output", "unknown", "busy_in_reset", "moved");
    $display("RESET %18s %8d %14d %10d", "ahb_hreadyout", unknown_ahb[0], busy_in_reset[0], moved_at_release[0]);
    $display("RESET %18s %8d %14d %10d", "ahb_hresp", unknown_ahb[1], busy_in_reset[1], moved_at_release[1]);
    $display("RESET AHB reset met an ERROR response: %0d, a wait state: %0d", error_before_reset, wait_before_reset);
    for (int index = 0; index < 2; index++)
      failures += unknown_ahb[index] + busy_in_reset[index] + moved_at_release[index];
    if (failures || !reset_samples || !core_samples || !ahb_samples || !error_before_reset || !wait_before_reset)
      $error("RESET FAIL: %0d samples unknown, high in core reset, busy in AHB reset or moved at release", failures);
    else
      $display("RESET PASS control outputs of visalia_cq around reset");
  endtask

endmodule
