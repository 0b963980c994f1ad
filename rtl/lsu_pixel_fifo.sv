// Pixel input FIFO of eight words. The port word is registered first and
// written into the storage one cycle later; that word already counts against
// the eight places, so pix_ready is exact. pix_valid reaches only the final
// select of the ready flop and the gate enable of the port register. A RECV
// pops one cycle after its issue: the word is read and the storage freed
// then, while avail and pix_ready already leave it out.
module lsu_pixel_fifo
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  output logic        pix_ready,

  input  logic        pop,
  output logic        avail,
  output logic [63:0] popped_word
);

  localparam int DEPTH = PIX_FIFO_DEPTH;
  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   ready;
  logic                   arrived;
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [COUNT_WIDTH-1:0] count;
  logic                   accept;
  logic                   pop_pending;
  logic                   some;
  logic                   several;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [64*DEPTH-1:0]    entries;
  logic [63:0]            port_word;
  logic                   port_clk;
  logic                   popped_clk;

  assign pix_ready = ready & ~rst;
  assign accept = pix_valid & pix_ready;

  // Port register
  vpu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= pix_data;
  end

  // Occupancy of the storage; the port word is added when it is written
  assign count_next = count + COUNT_WIDTH'(arrived) - COUNT_WIDTH'(pop_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      arrived <= 1'b0;
      pop_pending <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      some <= 1'b0;
      several <= 1'b0;
    end else begin
      arrived <= accept;
      pop_pending <= pop;
      // A RECV of this cycle counts as a free place from the next one
      ready <= (accept ? (count_next < COUNT_WIDTH'(DEPTH - 1)) : (count_next < COUNT_WIDTH'(DEPTH))) | pop;
      count <= count_next;
      some <= count_next != '0;
      several <= count_next > COUNT_WIDTH'(1);
      if (arrived) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop_pending) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign avail = pop_pending ? several : some;

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrived & (write_ptr == PTR_WIDTH'(e))) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_word;
    end

    assign entries[64*e +: 64] = word;
  end

  // Word taken by RECV at the end of the cycle after its issue
  vpu_clock_gate u_popped_gate (
    .clk         (clk),
    .enable      (pop_pending | rst),
    .test_enable (scan_en),
    .gclk        (popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    popped_word <= entries[64*read_ptr +: 64];
  end

endmodule
