// No control output is unknown once both resets, asserted together from power-up, are released
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real HCLK_HALF_NS = 1.25;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int CHECK_HCLK_CYCLES = 40;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        pix_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [11:0] scan_out;
  logic        checking = 1'b0;
  int          samples = 0;
  int          unknown = 0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  // Every input idle, as the SoC holds them during reset
  vpu u_vpu (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .pix_valid     (1'b0),
    .pix_data      (64'd0),
    .pix_ready     (pix_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, sampled between the edges of both clocks
  task automatic check_outputs(string clock_name);
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      $error("reset_x: unknown AHB output after reset at %t (%s): hreadyout %b hresp %b irq %b",
             $realtime, clock_name, ahb_hreadyout, ahb_hresp, irq);
      unknown++;
    end
    if ($isunknown({pix_ready, res_valid})) begin
      $error("reset_x: unknown stream handshake after reset at %t (%s): pix_ready %b res_valid %b",
             $realtime, clock_name, pix_ready, res_valid);
      unknown++;
    end
    if ($isunknown(scan_out)) begin
      $error("reset_x: unknown scan output after reset at %t (%s): %b", $realtime, clock_name, scan_out);
      unknown++;
    end
    samples++;
  endtask

  always @(negedge clk) begin
    if (checking)
      check_outputs("clk");
  end

  always @(negedge hclk) begin
    if (checking)
      check_outputs("hclk");
  end

  // Both resets from power-up, released together; hresetn on an hclk edge as the fabric does
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    if (unknown == 0)
      $display("reset_x: PASS, ahb_hreadyout, ahb_hresp, irq, pix_ready, res_valid and scan_out known in all %0d samples",
               samples);
    else
      $error("reset_x: FAIL, unknown control outputs in %0d of %0d samples", unknown, samples);
    $finish;
  end

endmodule
