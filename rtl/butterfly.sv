module butterfly
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue cycle
  input  logic         op_valid,
  input  logic [3:0]   op_code,
  input  logic [1:0]   op_thread,
  input  logic [2:0]   op_row,
  input  logic [6:0]   op_group,
  input  logic [3:0]   op_shift,
  input  logic [2:0]   op_wbank_lo,
  input  logic [2:0]   op_wbank_hi,
  input  logic [5:0]   op_widx,

  // Cycle after issue
  input  logic [63:0]  opnd_lo,
  input  logic [63:0]  opnd_hi,

  // Issue conditions, for the current cycle
  output logic         busy,
  output logic [3:0]   tr1_start_ok,
  output logic [3:0]   tr1_has_fill,
  output logic [3:0]   tr2_ready,
  output logic [3:0]   tr2_legal,
  output logic         quant_block,

  input  logic [3:0]   thread_release,

  // Scaling line commit, held until done
  input  logic         scl_commit_valid,
  input  logic [5:0]   scl_commit_line,
  input  logic [255:0] scl_commit_data,
  output logic         scl_commit_done,

  // Cycle issue + LAT_BFLY
  output logic         wr_valid,
  output logic [2:0]   wr_bank_lo,
  output logic [2:0]   wr_bank_hi,
  output logic [5:0]   wr_idx,
  output logic [127:0] wr_data
);
endmodule
