// Register banks. Each bank keeps its contents in two macros, written together
// by the bank's write port and read independently, so that a thread reads two
// entries of one logical bank in a cycle. The operand muxes lie between the
// macro outputs and the unit operand registers, the longest path of the block,
// so they are single-level AND-OR selects on registered selects.
module regfile
  import vpu_pkg::*;
(
  input  logic         clk,
  // Nothing here resets, and compute operands use only select bits [3:1]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  rf_ren,
  input  logic [95:0]  rf_raddr,

  input  logic [3:0]   sel_sad0_a,
  input  logic [3:0]   sel_sad0_b0,
  input  logic [3:0]   sel_sad0_b1,
  input  logic [3:0]   sel_sad1_a,
  input  logic [3:0]   sel_sad1_b0,
  input  logic [3:0]   sel_sad1_b1,
  input  logic [3:0]   sel_bfly_lo,
  input  logic [3:0]   sel_bfly_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  sel_store,
  input  logic [3:0]   load_store,

  // Operands, combinational from the macros in the cycle after issue
  output logic [63:0]  sad0_a,
  output logic [63:0]  sad0_b0,
  output logic [63:0]  sad0_b1,
  output logic [63:0]  sad1_a,
  output logic [63:0]  sad1_b0,
  output logic [63:0]  sad1_b1,
  output logic [63:0]  bfly_lo,
  output logic [63:0]  bfly_hi,
  // Store data, registered at the end of the cycle after issue
  output logic [255:0] store_data,        // [64t+63:64t]

  // Write ports, in the cycle the write lands
  input  logic         sad0_wvalid,
  input  logic [2:0]   sad0_wbank,
  input  logic [5:0]   sad0_widx,
  input  logic [63:0]  sad0_wdata,
  input  logic         sad1_wvalid,
  input  logic [2:0]   sad1_wbank,
  input  logic [5:0]   sad1_widx,
  input  logic [63:0]  sad1_wdata,
  input  logic         bfly_wvalid,
  input  logic [2:0]   bfly_wbank_lo,
  input  logic [2:0]   bfly_wbank_hi,
  input  logic [5:0]   bfly_widx,
  input  logic [127:0] bfly_wdata,
  input  logic [3:0]   load_wvalid,
  input  logic [11:0]  load_wbank,
  input  logic [23:0]  load_widx,
  input  logic [255:0] load_wdata
);

  localparam int NUM_MACROS = 2 * NUM_BANKS;

  // Read data of every macro, [2b+c] = copy c of bank b
  logic [NUM_MACROS-1:0][63:0] read_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;

    // Write port, at most one writer per cycle by reservation
    always_comb begin
      wen   = 1'b0;
      waddr = '0;
      wdata = '0;
      if (sad0_wvalid && sad0_wbank == 3'(b)) begin
        wen   = 1'b1;
        waddr = waddr | sad0_widx;
        wdata = wdata | sad0_wdata;
      end
      if (sad1_wvalid && sad1_wbank == 3'(b)) begin
        wen   = 1'b1;
        waddr = waddr | sad1_widx;
        wdata = wdata | sad1_wdata;
      end
      if (bfly_wvalid && bfly_wbank_lo == 3'(b)) begin
        wen   = 1'b1;
        waddr = waddr | bfly_widx;
        wdata = wdata | bfly_wdata[63:0];
      end
      if (bfly_wvalid && bfly_wbank_hi == 3'(b)) begin
        wen   = 1'b1;
        waddr = waddr | bfly_widx;
        wdata = wdata | bfly_wdata[127:64];
      end
      for (int k = 0; k < 4; k++) begin
        if (load_wvalid[k] && load_wbank[3*k +: 3] == 3'(b)) begin
          wen   = 1'b1;
          waddr = waddr | load_widx[6*k +: 6];
          wdata = wdata | load_wdata[64*k +: 64];
        end
      end
    end

    sram_1r1w_64x64 u_copy0 (
      .clk   (clk),
      .ren   (rf_ren[2*b]),
      .raddr (rf_raddr[12*b +: 6]),
      .rdata (read_data[2*b]),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata)
    );

    sram_1r1w_64x64 u_copy1 (
      .clk   (clk),
      .ren   (rf_ren[2*b + 1]),
      .raddr (rf_raddr[12*b + 6 +: 6]),
      .rdata (read_data[2*b + 1]),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata)
    );
  end

  // Operand selects. Compute operands always come from copy 0, except the
  // second SAD window word from copy 1, so these muxes take only the eight
  // macros of their copy and ignore the copy bit of the select.
  function automatic logic [63:0] select_bank(
    input logic [2:0]                  bank,
    input int                          copy,
    input logic [NUM_MACROS-1:0][63:0] data
  );
    select_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      select_bank = select_bank | (data[2*b + copy] & {64{bank == 3'(b)}});
    end
  endfunction

  assign sad0_a  = select_bank(sel_sad0_a[3:1], 0, read_data);
  assign sad0_b0 = select_bank(sel_sad0_b0[3:1], 0, read_data);
  assign sad0_b1 = select_bank(sel_sad0_b1[3:1], 1, read_data);
  assign sad1_a  = select_bank(sel_sad1_a[3:1], 0, read_data);
  assign sad1_b0 = select_bank(sel_sad1_b0[3:1], 0, read_data);
  assign sad1_b1 = select_bank(sel_sad1_b1[3:1], 1, read_data);
  assign bfly_lo = select_bank(sel_bfly_lo[3:1], 0, read_data);
  assign bfly_hi = select_bank(sel_bfly_hi[3:1], 0, read_data);

  // Store data of each thread. A bank belongs to one thread, so we first pick
  // the copy that its owner's store reads and then select among eight banks.
  logic [NUM_BANKS-1:0]        store_copy;
  logic [NUM_BANKS-1:0][63:0]  store_bank_data;

  always_comb begin
    store_copy = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < 4; t++) begin
        store_copy[b] = store_copy[b]
                      | (load_store[t] & sel_store[4*t] & (sel_store[4*t+1 +: 3] == 3'(b)));
      end
      store_bank_data[b] = store_copy[b] ? read_data[2*b + 1] : read_data[2*b];
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_store
    logic        store_clk;
    logic [63:0] store_next;
    logic [63:0] store_word;

    vpu_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (load_store[t]),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    always_comb begin
      store_next = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        store_next = store_next | (store_bank_data[b] & {64{sel_store[4*t+1 +: 3] == 3'(b)}});
      end
    end

    always_ff @(posedge store_clk) begin
      store_word <= store_next;
    end

    assign store_data[64*t +: 64] = store_word;
  end

endmodule
