// The AHB-Lite subordinate keeps the registers of the hclk domain: the interrupt
// bits, the copies of the core's thread states, bank map and port map, the last
// halt of each thread and the eight-word line staging buffer. A LAUNCH write or
// a word-7 line write becomes a command to the core through cdc, and its data
// phase waits until the answer comes back. After hresetn we first ask the core
// for its state, and any LAUNCH or commit written meanwhile waits behind it.
module ahb_if
  import vpu_pkg::*;
(
  input  logic         hclk,
  input  logic         hrst,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Towards cdc
  output logic         h_cmd_req,
  output logic [1:0]   h_cmd_type,
  output logic [17:0]  h_cmd_launch,
  output logic [5:0]   h_cmd_line,
  output logic [255:0] h_cmd_data,
  input  logic         h_cmd_done,
  input  logic         h_cmd_accept,
  input  logic         h_cmd_reset,
  input  logic [37:0]  h_state,
  input  logic         h_event_valid,
  input  logic [1:0]   h_event_thread,
  input  logic [3:0]   h_event_code,
  input  logic [7:0]   h_event_pc,
  input  logic         h_core_in_reset
);

  localparam logic [31:0] BLOCK_ID       = {24'h56_5055, 8'(REVISION)};
  localparam logic [23:0] BANK_MAP_RESET = 24'hFA_C688;

  // Register word addresses, ahb_haddr[5:2]
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_IRQ_PENDING = 4'd2;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd3;
  localparam logic [3:0] REG_LAUNCH      = 4'd4;
  localparam logic [3:0] REG_BANK_MAP    = 4'd5;
  localparam logic [3:0] REG_PORT_MAP    = 4'd6;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'd7;

  // Word 7 is a register from revision 2 on, and an unmapped address before
  localparam logic IRQ_STATUS_MAPPED = REVISION >= 2;

  logic         transfer;
  logic         word_size;
  logic         register_hit;
  logic         firmware_hit;
  logic         scaling_hit;
  logic         legal;
  logic         command_write;

  logic         data_valid;
  logic         data_write;
  logic         data_window;
  logic         data_scaling;
  logic [8:0]   data_addr;
  logic         data_command;
  logic         command_sent;

  logic         status_due;
  logic         issue_status;
  logic         issue_transfer;
  logic         command_finish;
  logic         command_ok;

  logic         hreadyout_q;
  logic         hresp_q;

  logic [31:0]  staging [8];
  logic [17:0]  launch_value;
  logic         launch_written;

  logic         register_write;
  logic         staging_write;
  logic [7:0]   pending_clear;
  logic [3:0]   event_thread_mask;
  logic         event_error;
  logic [7:0]   pending_set;
  logic [7:0]   irq_pending;
  logic [7:0]   irq_enable;

  logic         state_update;
  logic [3:0]   launched;
  logic [1:0]   thread_state [4];
  logic [23:0]  bank_map;
  logic [5:0]   port_map;
  logic [3:0]   event_seen;
  logic         core_reset_seen;
  logic [11:0]  thread_info [4];

  logic         read_enable;
  logic [31:0]  read_data;

  // Address phase decode
  assign transfer      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size     = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign register_hit  = (ahb_haddr[15:6] == 10'd0) & (IRQ_STATUS_MAPPED | (ahb_haddr[5:2] != REG_IRQ_STATUS)) & (ahb_haddr[5:2] < 4'd12);
  assign firmware_hit  = ahb_haddr[15:11] == 5'b00010;
  assign scaling_hit   = ahb_haddr[15:11] == 5'b00100;
  assign legal         = word_size & (register_hit | firmware_hit | scaling_hit);
  assign command_write = ahb_hwrite & (register_hit ? ahb_haddr[5:2] == REG_LAUNCH : ahb_haddr[4:2] == 3'd7);

  // Data phase
  always_ff @(posedge hclk) begin
    if (hrst) begin
      data_valid   <= 1'b0;
      data_command <= 1'b0;
    end else if (ahb_hready) begin
      data_valid   <= transfer & legal;
      data_command <= transfer & legal & command_write;
    end
  end

  // The address fields also feed the command to the core, so they change
  // only when a transfer is taken and never in reset: a commit cut short by
  // hresetn may still be in progress in the core during the reset.
  always_ff @(posedge hclk) begin
    if (~hrst & transfer) begin
      data_write   <= ahb_hwrite;
      data_window  <= ~register_hit;
      data_scaling <= scaling_hit;
      data_addr    <= ahb_haddr[10:2];
    end
  end

  // Command issue
  assign issue_status   = ~hrst & status_due & ~h_cmd_req;
  assign issue_transfer = ~hrst & data_command & ~command_sent & ~status_due & ~h_cmd_req;
  assign command_finish = h_cmd_done & (h_cmd_type != CMD_STATUS);
  assign command_ok     = h_cmd_accept & ~h_cmd_reset;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_cmd_req    <= 1'b0;
      status_due   <= 1'b1;
      command_sent <= 1'b0;
    end else begin
      if (h_cmd_done) begin
        h_cmd_req <= 1'b0;
      end else if (issue_status | issue_transfer) begin
        h_cmd_req <= 1'b1;
      end
      if (issue_status) begin
        status_due <= 1'b0;
      end
      if (ahb_hready) begin
        command_sent <= 1'b0;
      end else if (issue_transfer) begin
        command_sent <= 1'b1;
      end
    end
  end

  // Command type and launch value stay as they are through hresetn, since the
  // core may still be taking them in while the reset begins.
  always_ff @(posedge hclk) begin
    if (issue_status) begin
      h_cmd_type <= CMD_STATUS;
    end else if (issue_transfer) begin
      if (~data_window) begin
        h_cmd_type <= CMD_LAUNCH;
      end else if (data_scaling) begin
        h_cmd_type <= CMD_SCALING;
      end else begin
        h_cmd_type <= CMD_FIRMWARE;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (issue_transfer & ~data_window) begin
      launch_value <= ahb_hwdata[17:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      launch_written <= 1'b0;
    end else if (issue_transfer & ~data_window) begin
      launch_written <= 1'b1;
    end
  end

  assign h_cmd_launch = launch_value;
  assign h_cmd_line   = data_addr[8:3];

  // Response
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (~hreadyout_q) begin
      if (hresp_q) begin
        hreadyout_q <= 1'b1;
      end else if (command_finish) begin
        if (command_ok) begin
          hreadyout_q <= 1'b1;
        end else begin
          hresp_q <= 1'b1;
        end
      end
    end else if (ahb_hready) begin
      hreadyout_q <= ~(transfer & (~legal | command_write));
      hresp_q     <= transfer & ~legal;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // Line staging
  assign staging_write = data_valid & data_write & data_window & ahb_hready;

  always_ff @(posedge hclk) begin
    if (staging_write) begin
      staging[data_addr[2:0]] <= ahb_hwdata;
    end else if (issue_transfer & data_window) begin
      staging[7] <= ahb_hwdata;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_line
    assign h_cmd_data[32*w +: 32] = staging[w];
  end

  // Interrupt
  assign register_write    = data_valid & data_write & ~data_window & ahb_hready;
  assign pending_clear     = (register_write & (data_addr[3:0] == REG_IRQ_PENDING)) ? ahb_hwdata[7:0] : 8'd0;
  assign event_thread_mask = h_event_valid ? 4'b0001 << h_event_thread : 4'd0;
  assign event_error       = h_event_code != ERR_NONE;
  assign pending_set       = {event_thread_mask & {4{event_error}}, event_thread_mask & {4{~event_error}}};

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_pending <= 8'd0;
      irq_enable  <= 8'd0;
      irq         <= 1'b0;
    end else begin
      irq_pending <= (irq_pending & ~pending_clear) | pending_set;
      if (register_write & (data_addr[3:0] == REG_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata[7:0];
      end
      irq <= |(irq_pending & irq_enable);
    end
  end

  // State copies
  // An answer may carry a snapshot taken before the core saw the ack of a
  // halt event that we have already applied. So a thread whose event came
  // since the last answer keeps its halted state, unless the answer is the
  // accepted launch of that very thread.
  assign state_update = h_cmd_done & ~h_cmd_reset & ((h_cmd_type == CMD_LAUNCH) | (h_cmd_type == CMD_STATUS));

  for (genvar t = 0; t < 4; t++) begin : g_thread
    assign launched[t] = (h_cmd_type == CMD_LAUNCH) & h_cmd_accept & (launch_value[1:0] == t);

    always_ff @(posedge hclk) begin
      if (hrst | h_core_in_reset) begin
        thread_state[t] <= TS_IDLE;
      end else if (event_thread_mask[t]) begin
        thread_state[t] <= event_error ? TS_ERROR : TS_HALTED;
      end else if (state_update & ~(event_seen[t] & ~launched[t])) begin
        thread_state[t] <= h_state[2*t +: 2];
      end
    end

    always_ff @(posedge hclk) begin
      if (hrst) begin
        thread_info[t] <= 12'd0;
      end else if (event_thread_mask[t]) begin
        thread_info[t] <= {h_event_code, h_event_pc};
      end
    end
  end

  // STATUS[8] is taken from a flop so that it rises in the same cycle as
  // the copies return to their reset values.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= h_core_in_reset;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst | h_core_in_reset) begin
      bank_map   <= BANK_MAP_RESET;
      port_map   <= 6'd0;
      event_seen <= 4'd0;
    end else begin
      if (state_update) begin
        bank_map   <= h_state[31:8];
        port_map   <= h_state[37:32];
        event_seen <= event_thread_mask;
      end else begin
        event_seen <= event_seen | event_thread_mask;
      end
    end
  end

  // Register read
  assign read_enable = data_valid & ~data_write & ~data_window;

  always_comb begin
    read_data = 32'd0;
    case (data_addr[3:0])
      REG_ID:          read_data = BLOCK_ID;
      REG_STATUS:      read_data = {23'd0, core_reset_seen, thread_state[3], thread_state[2], thread_state[1], thread_state[0]};
      REG_IRQ_PENDING: read_data = {24'd0, irq_pending};
      REG_IRQ_ENABLE:  read_data = {24'd0, irq_enable};
      REG_LAUNCH:      read_data = {14'd0, launch_value & {18{launch_written}}};
      REG_BANK_MAP:    read_data = {8'd0, bank_map};
      REG_PORT_MAP:    read_data = {26'd0, port_map};
      REG_IRQ_STATUS:  read_data = IRQ_STATUS_MAPPED ? {24'd0, irq_pending & irq_enable} : 32'd0;
      4'd8:            read_data = {20'd0, thread_info[0]};
      4'd9:            read_data = {20'd0, thread_info[1]};
      4'd10:           read_data = {20'd0, thread_info[2]};
      4'd11:           read_data = {20'd0, thread_info[3]};
      default:         read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_enable ? read_data : 32'd0;

endmodule
