// Four-state reset testbench

module tdoa_fourstate_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_NS = 0.941176;
  localparam real PANEL_NS = 1.017252;
  localparam real RING_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int LOAD_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 200;
  localparam real WATCHDOG_NS = 20000.0;

  // Every control output must be known from this many cycles of its own
  // clock after the release on. The resets land within five ring_clk edges
  // of the pins falling (two synchronizer edges, the enable register and two
  // gated edges), well inside the 100 ns minimum, so no X may remain at the
  // release.
  localparam int KNOWN_AFTER = 0;

  localparam int DOMAINS = 6;
  localparam int CORE = 0;
  localparam int RING = 5;
  localparam int OUTPUTS = 34;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] panel_clock = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] panel_reset_n = '0;

  // Ports
  logic [127:0] panel_tdata [4];
  logic [3:0] panel_tvalid = '0;
  logic [3:0] panel_tready;
  logic [3:0] panel_tlast = '0;
  logic [7:0] panel_tuser [4];

  logic [63:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  logic desc_tready;
  logic desc_tlast = 1'b0;

  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tready = 1'b1;
  logic rpt_tlast;

  logic [511:0] bus_in = '0;
  logic [511:0] bus_out;

  logic [7:0] ring_rx_data = '0;
  logic ring_rx_frame = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_frame;

  logic scan_en = 1'b0;
  logic [25:0] scan_in = '0;
  logic [25:0] scan_out;

  tdoa_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pnl_clk0         (panel_clock[0]),
    .pnl_clk1         (panel_clock[1]),
    .pnl_clk2         (panel_clock[2]),
    .pnl_clk3         (panel_clock[3]),
    .pnl_rst_n0       (panel_reset_n[0]),
    .pnl_rst_n1       (panel_reset_n[1]),
    .pnl_rst_n2       (panel_reset_n[2]),
    .pnl_rst_n3       (panel_reset_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .pnl0_axis_tdata  (panel_tdata[0]),
    .pnl0_axis_tvalid (panel_tvalid[0]),
    .pnl0_axis_tready (panel_tready[0]),
    .pnl0_axis_tlast  (panel_tlast[0]),
    .pnl0_axis_tuser  (panel_tuser[0]),
    .pnl1_axis_tdata  (panel_tdata[1]),
    .pnl1_axis_tvalid (panel_tvalid[1]),
    .pnl1_axis_tready (panel_tready[1]),
    .pnl1_axis_tlast  (panel_tlast[1]),
    .pnl1_axis_tuser  (panel_tuser[1]),
    .pnl2_axis_tdata  (panel_tdata[2]),
    .pnl2_axis_tvalid (panel_tvalid[2]),
    .pnl2_axis_tready (panel_tready[2]),
    .pnl2_axis_tlast  (panel_tlast[2]),
    .pnl2_axis_tuser  (panel_tuser[2]),
    .pnl3_axis_tdata  (panel_tdata[3]),
    .pnl3_axis_tvalid (panel_tvalid[3]),
    .pnl3_axis_tready (panel_tready[3]),
    .pnl3_axis_tlast  (panel_tlast[3]),
    .pnl3_axis_tuser  (panel_tuser[3]),
    .desc_tdata       (desc_tdata),
    .desc_tvalid      (desc_tvalid),
    .desc_tready      (desc_tready),
    .desc_tlast       (desc_tlast),
    .rpt_tdata        (rpt_tdata),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tready       (rpt_tready),
    .rpt_tlast        (rpt_tlast),
    .bus_in           (bus_in),
    .bus_out          (bus_out),
    .ring_rx_data     (ring_rx_data),
    .ring_rx_frame    (ring_rx_frame),
    .ring_tx_data     (ring_tx_data),
    .ring_tx_frame    (ring_tx_frame),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Start every clock at a phase of its own
  initial begin
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : g_panel_clock
    initial begin
      #(0.131 + 0.173 * n);
      forever #(PANEL_NS / 2.0) panel_clock[n] = ~panel_clock[n];
    end
  end

  initial begin
    #1.3;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Stream known elements on every panel, short symbols of 64 beats
  for (genvar n = 0; n < 4; n++) begin : g_panel_stream
    int beat = 0;
    logic [7:0] symbol = '0;

    initial begin
      panel_tdata[n] = '0;
      panel_tuser[n] = '0;
    end

    always @(posedge panel_clock[n]) begin
      panel_tvalid[n] <= 1'b1;
      panel_tdata[n] <= {4{16'(beat + n), 16'(beat * 3)}};
      panel_tuser[n] <= symbol;
      panel_tlast[n] <= (beat % 64) == 63;
      if (panel_tvalid[n] && panel_tready[n] === 1'b1) begin
        beat <= beat + 1;
        if ((beat % 64) == 63) begin
          symbol <= symbol + 8'd1;
        end
      end
    end
  end

  // Move the bus with known words
  always @(posedge core_clk) begin
    bus_in <= {16{bus_in[31:0] + 32'h9E37_79B9}};
  end

  // Control outputs and their clocks
  logic [OUTPUTS-1:0] control;
  int output_domain [OUTPUTS];
  string output_name [OUTPUTS];

  assign control = {scan_out, ring_tx_frame, panel_tready, rpt_tlast, rpt_tvalid, desc_tready};

  initial begin
    output_name[0] = "desc_tready";
    output_name[1] = "rpt_tvalid";
    output_name[2] = "rpt_tlast";
    output_domain[0] = CORE;
    output_domain[1] = CORE;
    output_domain[2] = CORE;
    for (int n = 0; n < 4; n++) begin
      output_name[3 + n] = $sformatf("pnl%0d_axis_tready", n);
      output_domain[3 + n] = 1 + n;
    end
    output_name[7] = "ring_tx_frame";
    output_domain[7] = RING;
    for (int chain = 0; chain < 26; chain++) begin
      output_name[8 + chain] = $sformatf("scan_out[%0d]", chain);
      if (chain < 5) begin
        output_domain[8 + chain] = CORE;
      end else if (chain == 5) begin
        output_domain[8 + chain] = RING;
      end else if ((chain - 6) % 5 < 3) begin
        output_domain[8 + chain] = 1 + (chain - 6) / 5;
      end else if ((chain - 6) % 5 == 3) begin
        output_domain[8 + chain] = CORE;
      end else begin
        output_domain[8 + chain] = RING;
      end
    end
  end

  // Sample every output mid-cycle on its own clock
  int domain_cycle [DOMAINS];
  int release_cycle [DOMAINS];
  int last_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  bit checking = 1'b0;
  int failures = 0;

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      domain_cycle[d] = 0;
      release_cycle[d] = 0;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i] = -1;
      unknown_samples[i] = 0;
    end
  end

  task automatic sample(input int domain);
    domain_cycle[domain]++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_domain[i] == domain && $isunknown(control[i])) begin
        last_unknown[i] = domain_cycle[domain];
        if (checking && domain_cycle[domain] - release_cycle[domain] >= KNOWN_AFTER) begin
          failures++;
          unknown_samples[i]++;
          if (unknown_samples[i] == 1) begin
            $error("fourstate: %s is %b at %0.3f ns, cycle %0d after release", output_name[i],
                   control[i], $realtime, domain_cycle[domain] - release_cycle[domain]);
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) sample(CORE);
  always @(negedge panel_clock[0]) sample(1);
  always @(negedge panel_clock[1]) sample(2);
  always @(negedge panel_clock[2]) sample(3);
  always @(negedge panel_clock[3]) sample(4);
  always @(negedge ring_clk) sample(RING);

  // Report when each output became known for good
  task automatic report_known();
    int known;
    int after;
    for (int i = 0; i < OUTPUTS; i++) begin
      known = last_unknown[i] + 1;
      after = known - release_cycle[output_domain[i]];
      if (known == 0) begin
        $display("fourstate: %s known in every sample", output_name[i]);
      end else if (after <= 0) begin
        $display("fourstate: %s known from cycle %0d of reset, %0d cycles before the release",
                 output_name[i], known, -after);
      end else begin
        $display("fourstate: %s known from cycle %0d after the release", output_name[i], after);
      end
    end
  endtask

  // Wait for desc_tready after a core reset
  task automatic wait_ready(input string label);
    int cycles = 0;
    while (desc_tready !== 1'b1 && cycles < LOAD_LIMIT) begin
      @(negedge core_clk);
      cycles = domain_cycle[CORE] - release_cycle[CORE];
    end
    if (desc_tready === 1'b1) begin
      $display("fourstate: %s: desc_tready high %0d core cycles after release", label, cycles);
    end else begin
      failures++;
      $error("fourstate: %s: desc_tready is %b after %0d core cycles", label, desc_tready, LOAD_LIMIT);
    end
  endtask

  // Wait for tready after a panel reset
  task automatic wait_panel_ready(input int n);
    repeat (8) @(negedge panel_clock[n]);
    if (panel_tready[n] !== 1'b1) begin
      failures++;
      $error("fourstate: pnl%0d_axis_tready is %b 8 cycles after pnl_rst_n%0d rose", n, panel_tready[n], n);
    end
  endtask

  // Run the clocks for a while
  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  // Note each domain's cycle at a release
  task automatic mark_release();
    for (int d = 0; d < DOMAINS; d++) begin
      release_cycle[d] = domain_cycle[d];
    end
  endtask

  initial begin
    $display("fourstate: all resets low from an all-X start for %0.1f ns", RESET_NS);
    #(RESET_NS);
    core_rst_n = 1'b1;
    panel_reset_n = '1;
    ring_rst_n = 1'b1;
    mark_release();
    checking = 1'b1;
    $display("fourstate: all resets released at %0.3f ns", $realtime);
    wait_ready("power-up");
    settle();
    report_known();

    // Assert core_rst_n alone
    #0.217;
    $display("fourstate: core_rst_n alone at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    mark_release();
    wait_ready("core_rst_n alone");
    settle();

    // Assert each pnl_rst_nN alone
    for (int n = 0; n < 4; n++) begin
      #0.389;
      $display("fourstate: pnl_rst_n%0d alone at %0.3f ns", n, $realtime);
      panel_reset_n[n] = 1'b0;
      #(RESET_NS);
      panel_reset_n[n] = 1'b1;
      wait_panel_ready(n);
      settle();
    end

    // Assert ring_rst_n alone
    #0.571;
    $display("fourstate: ring_rst_n alone at %0.3f ns", $realtime);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    settle();

    if (failures == 0) begin
      $display("fourstate: testbench checks passed");
    end else begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_samples[i] > 0) begin
          $display("fourstate: %s unknown in %0d samples", output_name[i], unknown_samples[i]);
        end
      end
      $display("fourstate: %0d testbench checks failed", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "fourstate: watchdog at %0.1f ns", WATCHDOG_NS);
  end

endmodule
