`timescale 1ns/100fs

module reset_unknowns_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime FAB_PERIOD = 3.333;
  localparam realtime FAB_PHASE = 0.2;
  localparam int CORE_SAMPLES = 600;
  localparam int REPORTED = 10;

  logic          clk_core = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_fab_n = 1'b0;

  wire           ing_ready;
  wire           egr_valid;
  wire           egr_last;
  wire           cpl_ready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [15:0]   scan_out;
  wire  [31:0]   ahb_hrdata;
  wire  [255:0]  egr_data;
  wire  [31:0]   egr_be;
  wire  [45:0]   egr_addr;
  wire  [15:0]   egr_rid;
  wire           egr_ro;
  wire  [7:0]    egr_tag;
  wire  [575:0]  pt_out;

  bit            released = 1'b0;
  int            samples = 0;
  int            failures = 0;
  int            early_samples = 0;
  int            early_unknown = 0;
  int            core_phase_ps = 0;

  // inputs idle: no transfer offered, the fabric ready, the AHB bus idle
  oaken_ha dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_data      (256'd0),
    .ing_be        (32'd0),
    .ing_last      (1'b0),
    .ing_addr      (46'd0),
    .ing_rid       (16'd0),
    .ing_ro        (1'b0),
    .ing_fence     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b1),
    .egr_data      (egr_data),
    .egr_be        (egr_be),
    .egr_last      (egr_last),
    .egr_addr      (egr_addr),
    .egr_rid       (egr_rid),
    .egr_ro        (egr_ro),
    .egr_tag       (egr_tag),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_tag       (8'd0),
    .pt_in         (576'd0),
    .pt_out        (pt_out)
  );

  // clocks
  // clk_fab rises 200 ps after each multiple of its period, so that no edge meets the release of
  // rst_core_n. clk_core starts core_phase_ps after time 0.
  initial begin
    #(FAB_PHASE);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  initial begin
    void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
    #(core_phase_ps / 1000.0);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // resets, both low from the start for their minimum lengths
  // rst_fab_n rises 100 ps after the first clk_fab edge that ends its minimum, since the AHB master
  // releases it synchronously.
  initial begin
    #(2 * FAB_PERIOD);
    @(posedge clk_fab);
    #0.1;
    rst_fab_n = 1'b1;
  end

  initial begin
    #(4 * FAB_PERIOD);
    rst_core_n = 1'b1;
  end

  initial begin
    wait (rst_core_n && rst_fab_n);
    released = 1'b1;
  end

  task automatic judge(string edge_name);
    logic [5:0] controls;
    string names [6] = '{"ing_ready", "egr_valid", "egr_last", "cpl_ready", "ahb_hreadyout", "ahb_hresp"};
    controls = {ing_ready, egr_valid, egr_last, cpl_ready, ahb_hreadyout, ahb_hresp};
    samples++;
    for (int index = 0; index < 6; index++) begin
      if ($isunknown(controls[5 - index])) begin
        failures++;
        if (failures <= REPORTED) begin
          $display("RESET FAIL %s is %b at %0.3f ns (%s sample)", names[index], controls[5 - index], $realtime,
                   edge_name);
        end
      end
    end
  endtask

  // samples, at the falling edge of each clock once both resets are released
  // Samples before the release are only counted, to show that the run starts unknown.
  always @(negedge clk_core) begin
    if (released) begin
      judge("clk_core");
    end else begin
      early_samples++;
      early_unknown += $isunknown({ing_ready, egr_valid, egr_last, cpl_ready, ahb_hreadyout, ahb_hresp});
    end
  end

  always @(negedge clk_fab) begin
    if (released) begin
      judge("clk_fab");
    end
  end

  initial begin
    wait (released);
    repeat (CORE_SAMPLES) @(posedge clk_core);
    #(CORE_PERIOD / 2 + 0.01);
    $display("RESET DONE %0d unknown of %0d samples, core phase %0d ps", failures, samples, core_phase_ps);
    $display("RESET before release %0d of %0d clk_core samples unknown, at the end %b", early_unknown, early_samples,
             {ing_ready, egr_valid, egr_last, cpl_ready, ahb_hreadyout, ahb_hresp});
    $finish;
  end

endmodule
