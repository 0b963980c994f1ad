package vpu_pkg;

  // Revision of the function, ID[7:0]
  // The release's function, revision 3, is the default. Release 1.4's
  // metal-only change is built from a base with VPU_REVISION defined as 1.
`ifndef VPU_REVISION
`define VPU_REVISION 3
`endif
  localparam int REVISION = `VPU_REVISION;

  // Sizing
  localparam int NUM_MULT    = 16;
  localparam int NUM_THREADS = 4;
  localparam int NUM_BANKS   = 8;
  localparam int MULT_PHASES = 32 / NUM_MULT;

  // Unit latencies, issue cycle to the cycle in which the bank write lands
  localparam int LAT_SAD   = 4;
  localparam int LAT_LOAD  = 5;
  localparam int LAT_BFLY  = 4 + MULT_PHASES;
  localparam int STORE_SLOT = 2;

  localparam int PIX_FIFO_DEPTH = 8;
  localparam int RES_FIFO_DEPTH = 8;

  // Compute slot, bits 63:32 of a bundle
  typedef enum logic [3:0] {
    OP_NOP   = 4'd0,
    OP_SAD   = 4'd1,
    OP_TR1   = 4'd2,
    OP_TR2   = 4'd3,
    OP_QUANT = 4'd4
  } compute_op_t;

  // Control slot, bits 31:0 of a bundle
  typedef enum logic [3:0] {
    OP_CNOP = 4'd0,
    OP_HALT = 4'd1,
    OP_SETI = 4'd2,
    OP_ADDI = 4'd3,
    OP_LOOP = 4'd4,
    OP_JMP  = 4'd5,
    OP_LD   = 4'd6,
    OP_ST   = 4'd7,
    OP_RECV = 4'd8,
    OP_SEND = 4'd9
  } control_op_t;

  typedef enum logic [1:0] {
    TS_IDLE    = 2'd0,
    TS_RUNNING = 2'd1,
    TS_HALTED  = 2'd2,
    TS_ERROR   = 2'd3
  } thread_state_t;

  // Error codes reported at an error halt
  localparam logic [3:0] ERR_NONE        = 4'd0;
  localparam logic [3:0] ERR_OPCODE      = 4'd1;
  localparam logic [3:0] ERR_BANK_READS  = 4'd2;
  localparam logic [3:0] ERR_PORT        = 4'd3;
  localparam logic [3:0] ERR_TRANSPOSE   = 4'd4;

  // Command channel from the AHB side to the core
  typedef enum logic [1:0] {
    CMD_LAUNCH   = 2'd0,
    CMD_FIRMWARE = 2'd1,
    CMD_SCALING  = 2'd2,
    CMD_STATUS   = 2'd3
  } command_t;

endpackage
