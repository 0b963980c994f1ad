// The crossing between hclk and clk. Commands go to the core and halt events
// come back, each behind a four-phase request/acknowledge handshake whose
// request and acknowledge are the only signals synchronized; the data behind
// them is held in flops and taken only while a synchronized request or
// acknowledge says that it is stable. The core also reports its reset as a
// level that it holds until the hclk side has acknowledged it, so that a
// command that crossed a core reset is answered as reset and never executed.
module cdc
  import vpu_pkg::*;
(
  // AHB side
  input  logic         hclk,
  input  logic         hrst,
  input  logic         h_cmd_req,         // level, held with its data until h_cmd_done
  input  logic [1:0]   h_cmd_type,
  input  logic [17:0]  h_cmd_launch,
  input  logic [5:0]   h_cmd_line,
  input  logic [255:0] h_cmd_data,
  output logic         h_cmd_done,        // one-cycle pulse
  output logic         h_cmd_accept,
  output logic         h_cmd_reset,       // answered because the core was reset
  output logic [37:0]  h_state,           // valid with h_cmd_done
  output logic         h_event_valid,     // one-cycle pulse
  output logic [1:0]   h_event_thread,
  output logic [3:0]   h_event_code,
  output logic [7:0]   h_event_pc,
  output logic         h_core_in_reset,

  // Core side
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         c_cmd_valid,       // level, held until c_cmd_done
  output logic [1:0]   c_cmd_type,
  output logic [17:0]  c_cmd_launch,
  output logic [5:0]   c_cmd_line,
  output logic [255:0] c_cmd_data,
  input  logic         c_cmd_done,
  input  logic         c_cmd_accept,
  input  logic [37:0]  c_state,
  input  logic         c_event_valid,     // level, held until c_event_ack
  input  logic [1:0]   c_event_thread,
  input  logic [3:0]   c_event_code,
  input  logic [7:0]   c_event_pc,
  output logic         c_event_ack        // one-cycle pulse
);

  // Crossing flops, hclk side
  logic         h_command_request;
  logic         h_reset_ack;
  logic         h_event_ack;

  // Crossing flops, clk side
  logic         c_command_ack;
  logic         c_reset_status;
  logic         c_event_request;

  // Synchronized in the other domain
  logic         h_command_ack;
  logic         h_event_request;
  logic         c_command_request;
  logic         c_reset_ack;
  logic         c_event_ack_seen;

  // Core side state
  logic         c_command_wait;
  logic         c_command_start;
  logic         c_reset_due;
  logic         c_answer_accept;
  logic [37:0]  c_answer_state;
  logic         c_event_start;
  logic [1:0]   c_event_thread_held;
  logic [3:0]   c_event_code_held;
  logic [7:0]   c_event_pc_held;

  // Synchronizers into hclk
  vpu_sync2 u_sync_command_ack (
    .clk (hclk),
    .d   (c_command_ack),
    .q   (h_command_ack)
  );

  vpu_sync2 u_sync_reset_status (
    .clk (hclk),
    .d   (c_reset_status),
    .q   (h_core_in_reset)
  );

  vpu_sync2 u_sync_event_request (
    .clk (hclk),
    .d   (c_event_request),
    .q   (h_event_request)
  );

  // Synchronizers into clk
  vpu_sync2 u_sync_command_request (
    .clk (clk),
    .d   (h_command_request),
    .q   (c_command_request)
  );

  vpu_sync2 u_sync_reset_ack (
    .clk (clk),
    .d   (h_reset_ack),
    .q   (c_reset_ack)
  );

  vpu_sync2 u_sync_event_ack (
    .clk (clk),
    .d   (h_event_ack),
    .q   (c_event_ack_seen)
  );

  // Command request, hclk side
  // A new request waits for the acknowledge of the last one to fall. While
  // the core reports its reset we raise none and answer at once as reset,
  // and a request already raised is answered the same way and dropped.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_command_request <= 1'b0;
    end else if (h_command_request) begin
      if (h_command_ack | h_core_in_reset) begin
        h_command_request <= 1'b0;
      end
    end else if (h_cmd_req & ~h_command_ack & ~h_core_in_reset) begin
      h_command_request <= 1'b1;
    end
  end

  assign h_cmd_done   = h_cmd_req & (h_core_in_reset | (h_command_request & h_command_ack));
  assign h_cmd_reset  = h_core_in_reset;
  assign h_cmd_accept = c_answer_accept & ~h_core_in_reset;
  assign h_state      = c_answer_state;

  // Reset acknowledge, hclk side
  // We acknowledge only once no request of ours is up, so that the core,
  // which leaves its reset report on this acknowledge, finds every request
  // that crossed the reset already answered and falling.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_reset_ack <= 1'b0;
    end else begin
      h_reset_ack <= h_core_in_reset & ~h_command_request;
    end
  end

  // Event acknowledge, hclk side
  // No seen-low rule here: a request that is already high when hresetn
  // ends is an event raised during the reset, and we take it.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      h_event_ack <= 1'b0;
    end else begin
      h_event_ack <= h_event_request;
    end
  end

  assign h_event_valid  = h_event_request & ~h_event_ack & ~hrst;
  assign h_event_thread = c_event_thread_held;
  assign h_event_code   = c_event_code_held;
  assign h_event_pc     = c_event_pc_held;

  // Command, clk side
  // After a reset we wait until the request has been seen low and the reset
  // report has been taken, so a request left high across the reset is never
  // executed. c_cmd_valid stays up until c_cmd_done, even if the request
  // falls meanwhile through hresetn, since thread control may be in the
  // middle of a line commit.
  assign c_command_start = ~rst & ~c_command_wait & ~c_command_ack & ~c_cmd_valid & c_command_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_cmd_valid    <= 1'b0;
      c_command_ack  <= 1'b0;
      c_command_wait <= 1'b1;
    end else if (c_command_wait) begin
      if (~c_command_request & ~c_reset_status & ~c_reset_due) begin
        c_command_wait <= 1'b0;
      end
    end else if (c_command_ack) begin
      if (~c_command_request) begin
        c_command_ack <= 1'b0;
      end
    end else if (c_cmd_valid) begin
      if (c_cmd_done) begin
        c_cmd_valid   <= 1'b0;
        c_command_ack <= 1'b1;
      end
    end else if (c_command_request) begin
      c_cmd_valid <= 1'b1;
    end
  end

  // Held data clock
  // The held registers below keep their own load conditions behind the gate,
  // so that the reset, which also opens the gate, neither samples the AHB
  // side's fields unqualified nor changes data that the hclk side may be
  // reading.
  logic held_clk;

  vpu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (c_command_start | (c_cmd_valid & c_cmd_done) | c_event_start | rst),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  // Command fields are taken once, as the command starts, so that hresetn
  // cannot change them under thread control. The line data is only read
  // during a commit, while the AHB side holds it.
  always_ff @(posedge held_clk) begin
    if (c_command_start) begin
      c_cmd_type   <= h_cmd_type;
      c_cmd_launch <= h_cmd_launch;
      c_cmd_line   <= h_cmd_line;
    end
  end

  assign c_cmd_data = h_cmd_data;

  // Answer, held while the acknowledge is up
  always_ff @(posedge held_clk) begin
    if (c_cmd_valid & c_cmd_done) begin
      c_answer_accept <= c_cmd_accept;
      c_answer_state  <= c_state;
    end
  end

  // Reset report, clk side
  // The report is raised only while its acknowledge is low. A reset that
  // comes while the acknowledge of the last report is still high is kept
  // in c_reset_due and reported as soon as that acknowledge falls.
  always_ff @(posedge clk) begin
    if ((rst | c_reset_due) & ~c_reset_ack) begin
      c_reset_status <= 1'b1;
      c_reset_due    <= 1'b0;
    end else if (rst) begin
      c_reset_due <= ~c_reset_status;
    end else if (c_reset_ack) begin
      c_reset_status <= 1'b0;
    end
  end

  // Event request, clk side
  assign c_event_start = ~rst & ~c_event_request & ~c_event_ack_seen & c_event_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_event_request <= 1'b0;
    end else if (c_event_request) begin
      if (c_event_ack_seen) begin
        c_event_request <= 1'b0;
      end
    end else if (c_event_start) begin
      c_event_request <= 1'b1;
    end
  end

  always_ff @(posedge held_clk) begin
    if (c_event_start) begin
      c_event_thread_held <= c_event_thread;
      c_event_code_held   <= c_event_code;
      c_event_pc_held     <= c_event_pc;
    end
  end

  assign c_event_ack = ~rst & c_event_request & c_event_ack_seen;

endmodule
