module issue
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Head bundles from fetch
  input  logic [3:0]   head_valid,
  input  logic [255:0] head_bundle,
  input  logic [31:0]  head_pc,
  output logic [3:0]   issue_take,
  output logic [3:0]   issue_redirect,
  output logic [31:0]  issue_target,

  // Thread state from thread_ctl
  input  logic [3:0]   thread_start,
  input  logic [3:0]   thread_run,
  input  logic [23:0]  thread_bank,
  input  logic [3:0]   own_pixel,
  input  logic [3:0]   own_result,
  output logic [3:0]   halt_request,
  output logic [15:0]  halt_code,
  output logic [31:0]  halt_pc,

  // Speculative bank reads, issue cycle
  output logic [15:0]  rf_ren,            // [2b+c] copy c of bank b
  output logic [95:0]  rf_raddr,          // [6(2b+c)+5:6(2b+c)]

  // Read selects, registered, valid in the cycle after issue (macro index 2b+c)
  output logic [3:0]   sel_sad0_a,
  output logic [3:0]   sel_sad0_b0,
  output logic [3:0]   sel_sad0_b1,
  output logic [3:0]   sel_sad1_a,
  output logic [3:0]   sel_sad1_b0,
  output logic [3:0]   sel_sad1_b1,
  output logic [3:0]   sel_bfly_lo,
  output logic [3:0]   sel_bfly_hi,
  output logic [15:0]  sel_store,         // [4t+3:4t]
  output logic [3:0]   load_store,        // capture store data of thread t

  // SAD units, issue cycle
  output logic         sad0_valid,
  output logic [1:0]   sad0_thread,
  output logic         sad0_first,
  output logic         sad0_write,
  output logic [2:0]   sad0_off,
  output logic [2:0]   sad0_wbank,
  output logic [5:0]   sad0_widx,
  output logic         sad1_valid,
  output logic [1:0]   sad1_thread,
  output logic         sad1_first,
  output logic         sad1_write,
  output logic [2:0]   sad1_off,
  output logic [2:0]   sad1_wbank,
  output logic [5:0]   sad1_widx,

  // Butterfly, issue cycle
  output logic         bfly_valid,
  output logic [3:0]   bfly_op,           // OP_TR1, OP_TR2 or OP_QUANT
  output logic [1:0]   bfly_thread,
  output logic [2:0]   bfly_row,
  output logic [6:0]   bfly_group,
  output logic [3:0]   bfly_shift,
  output logic [2:0]   bfly_wbank_lo,
  output logic [2:0]   bfly_wbank_hi,
  output logic [5:0]   bfly_widx,
  input  logic         bfly_busy,
  input  logic [3:0]   bfly_tr1_start_ok,
  input  logic [3:0]   bfly_tr1_has_fill,
  input  logic [3:0]   bfly_tr2_ready,
  input  logic [3:0]   bfly_tr2_legal,
  input  logic         bfly_quant_block,

  // Local store, issue cycle, one request per memory
  output logic [3:0]   ls_valid,
  output logic [7:0]   ls_op,             // [2k+1:2k]: 0 LD, 1 ST, 2 RECV, 3 SEND
  output logic [31:0]  ls_word,           // [8k+7:8k]
  output logic [7:0]   ls_thread,
  output logic [11:0]  ls_wbank,
  output logic [23:0]  ls_widx,
  output logic         pix_pop,
  output logic         res_send,
  input  logic         pix_avail,
  input  logic         res_credit
);
endmodule
