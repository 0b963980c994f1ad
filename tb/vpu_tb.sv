// Self-checking bench of vpu, driven by the scripts in tests/cases
`timescale 1ns/1ps

// Metal revision, as the RTL takes it
`ifndef VPU_REVISION
`define VPU_REVISION 2
`endif

module vpu_tb;

  import vpu_pkg::*;

  // Script operations
  localparam int OP_END         = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_POLL        = 3;
  localparam int OP_IDLE_HCLK   = 4;
  localparam int OP_IDLE_CLK    = 5;
  localparam int OP_PIX_RELEASE = 6;
  localparam int OP_RES_DRAIN   = 7;
  localparam int OP_RES_MODE    = 8;
  localparam int OP_PIX_MODE    = 9;
  localparam int OP_WAIT_IRQ    = 10;
  localparam int OP_CORE_ASSERT = 11;
  localparam int OP_CORE_RELEASE = 12;
  localparam int OP_AHB_ASSERT  = 13;
  localparam int OP_AHB_RELEASE = 14;
  localparam int OP_WRITE_ASYNC = 15;
  localparam int OP_WAIT_ASYNC  = 16;
  localparam int OP_RES_FLUSH   = 17;
  localparam int OP_PIX_FLUSH   = 18;
  localparam int OP_NOTE        = 19;
  localparam int OP_CHECK_GAP   = 20;
  localparam int OP_FIGURE      = 21;
  localparam int OP_READ_EITHER = 22;
  localparam int OP_CORE_PULSE  = 23;
  localparam int OP_BURST       = 24;
  localparam int OP_CHECK_IRQ   = 25;
  localparam int OP_WRITE_SIZE  = 26;
  localparam int OP_FOREIGN     = 27;
  localparam int OP_RES_MARK    = 28;
  localparam int OP_PIX_MARK    = 29;
  localparam int OP_HEADER      = 30;
  localparam int OP_CHECK_QUIET = 31;
  localparam int OP_READ_SIZE   = 32;
  localparam int OP_IRQ_RISES   = 33;
  localparam int OP_WRITE_UNTIL = 34;
  localparam int OP_REPEAT      = 35;
  localparam int OP_WAIT_RST    = 36;
  localparam int OP_REVISION    = 37;
  localparam int OP_PIPE        = 38;
  localparam int OP_EVENT_READS = 39;
  localparam int OP_CLEAR_READS = 40;
  localparam int OP_RESET_READS = 41;

  localparam int BENCH_REVISION = `VPU_REVISION;
  localparam logic [15:0] ADDRESS_IRQ_PENDING = 16'h0008;

  localparam int SCRIPT_LINES = 16384;
  localparam int DATA_LINES   = 8192;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real  clk_half_ns = 0.4445;
  real  hclk_half_ns = 1.25;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // hclk starts off phase, so the two clocks never share an edge pattern
  initial begin
    #(0.377);
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  // Design ports
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic [11:0] scan_out;
  logic        foreign_wait = 1'b0;

  // A second subordinate on the bus can stretch a transfer that does not select us
  assign ahb_hready = ahb_hreadyout & ~foreign_wait;

  vpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Bookkeeping
  int          errors = 0;
  longint      clk_cycles = 0;
  longint      hclk_cycles = 0;
  string       test_name = "directed";
  int          seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR t=%0t clk=%0d: %s", $time, clk_cycles, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish(0);
    end
  endtask

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge hclk)
    hclk_cycles <= hclk_cycles + 1;

  // Ports are judged only once the first core reset has acted, since the
  // design starts from arbitrary values
  logic ports_judged = 1'b0;
  int   reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    if (reset_edges >= 2)
      ports_judged <= 1'b1;
  end

  // Pixel source: words up to pix_limit are released to the port
  logic [63:0] pix_words [$];
  int          pix_next = 0;
  int          pix_limit = 0;
  int          pix_mode = 0;
  longint      pix_times [$];
  int          pix_accepted = 0;

  always @(negedge clk) begin
    if (ports_judged && pix_valid && pix_ready) begin
      pix_times.push_back(clk_cycles);
      pix_accepted++;
      pix_next++;
    end
  end

  always @(posedge clk) begin
    #(0.05);
    if (pix_next < pix_limit && pix_next < pix_words.size() && (pix_mode == 0 || next_random() % 3 != 0)) begin
      pix_valid = 1'b1;
      pix_data = pix_words[pix_next];
    end else begin
      pix_valid = 1'b0;
      pix_data = 64'hDEAD_0000_BEEF_0000 ^ {32'd0, next_random()};
    end
  end

  // Result sink, comparing each word with the next expected entry
  logic [191:0] res_expected [$];
  int           res_next = 0;
  int           res_mode = 1;
  longint       res_times [$];
  int           res_received = 0;

  always @(negedge clk) begin
    if (ports_judged && res_valid && res_ready) begin
      res_times.push_back(clk_cycles);
      res_received++;
      if (res_next >= res_expected.size()) begin
        fail($sformatf("unexpected result word %h (word %0d)", res_data, res_next));
      end else begin
        logic [191:0] entry;
        entry = res_expected[res_next];
        if (entry[129]) begin
        end else if (res_data !== entry[63:0] && !(entry[128] && res_data === entry[127:64]))
          fail($sformatf("result word %0d: expected %h%s, seen %h", res_next,
                         entry[63:0], entry[128] ? $sformatf(" or %h", entry[127:64]) : "", res_data));
      end
      res_next++;
    end
  end

  always @(posedge clk) begin
    #(0.05);
    case (res_mode)
      0: res_ready = 1'b0;
      1: res_ready = 1'b1;
      2: res_ready = next_random() % 2 == 0;
      default: res_ready = next_random() % 8 != 0;
    endcase
  end

  // Reset checks: from the first clk edge after rst_n falls both stream outputs stay low
  int      core_reset_edges = 0;
  bit      reset_checks = 0;
  realtime core_reset_time = 0.0;

  // We skip an edge in the same step as the fall, since that edge is not after
  // it and the design may take the next one
  always @(posedge clk) begin
    if (!rst_n && $realtime > core_reset_time)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(negedge clk) begin
    if (reset_checks && !rst_n && core_reset_edges >= 1 && (pix_ready || res_valid))
      fail($sformatf("pix_ready %b res_valid %b while the core is in reset", pix_ready, res_valid));
  end

  int ahb_reset_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      ahb_reset_edges <= ahb_reset_edges + 1;
    else
      ahb_reset_edges <= 0;
  end

  always @(negedge hclk) begin
    if (!hresetn && ahb_reset_edges >= 1 && hclk_cycles > 2 && (!ahb_hreadyout || irq))
      fail($sformatf("hreadyout %b irq %b while hresetn is low", ahb_hreadyout, irq));
  end

  // Rising edges of irq, counted so that a pending bit set for a single cycle is seen
  int   irq_rises = 0;
  int   irq_mark = 0;
  logic irq_last = 1'b0;

  always @(negedge hclk) begin
    if (hresetn && ports_judged && irq === 1'b1 && irq_last !== 1'b1)
      irq_rises++;
    irq_last = irq;
  end

  // AHB master, driving just after an hclk edge and sampling at the falling edge
  logic        sample_ready;
  logic        sample_resp;
  logic [31:0] sample_rdata;
  logic        sample_hresetn;
  logic        sample_irq;

  task automatic ahb_cycle();
    @(negedge hclk);
    sample_ready = ahb_hready;
    sample_resp = ahb_hresp;
    sample_rdata = ahb_hrdata;
    sample_hresetn = hresetn;
    sample_irq = irq;
    @(posedge hclk);
    #(0.1);
  endtask

  task automatic ahb_address(input logic write, input logic [15:0] address, input logic [2:0] size,
                             input logic [1:0] trans, input logic [2:0] burst);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = burst;
    ahb_hprot = 4'(next_random());
  endtask

  task automatic ahb_idle();
    ahb_hsel = next_random() % 4 == 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(next_random());
    ahb_hwrite = 1'(next_random());
  endtask

  // Waits out the data phase; resp 2 marks a transfer cut off by hresetn
  task automatic ahb_data_phase(output logic [31:0] rdata, output int resp, input int limit);
    int  waited = 0;
    bit  error_seen = 0;
    forever begin
      ahb_cycle();
      if (!sample_hresetn) begin
        resp = 2;
        return;
      end
      if (sample_ready) begin
        if (sample_resp && !error_seen)
          fail("ERROR response without its first cycle");
        if (!sample_resp && error_seen)
          fail("ERROR response ended OKAY");
        rdata = sample_rdata;
        resp = sample_resp;
        return;
      end
      if (error_seen && !sample_resp)
        fail("hresp fell within an ERROR response");
      if (sample_resp)
        error_seen = 1;
      waited++;
      if (waited > limit) begin
        fail("AHB transfer never completed");
        resp = 3;
        return;
      end
    end
  endtask

  task automatic ahb_single(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    ahb_address(write, address, size, 2'b10, 3'b000);
    ahb_cycle();
    if (!sample_hresetn) begin
      ahb_idle();
      resp = 2;
      return;
    end
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'(next_random());
    ahb_data_phase(rdata, resp, 20000);
    ahb_hwdata = 32'(next_random());
  endtask

  // Pipelined INCR burst of word writes or reads, every beat answered OKAY
  task automatic ahb_burst(input logic write, input logic [15:0] address, input int beats,
                           input logic [31:0] first_value, input logic [31:0] step);
    logic [31:0] rdata;
    int          resp;
    for (int i = 0; i < beats; i++) begin
      ahb_address(write, address + 16'(4 * i), 3'd2, i == 0 ? 2'b10 : 2'b11, 3'b001);
      if (i == 0) begin
        ahb_cycle();
      end else begin
        ahb_hwdata = first_value + step * (i - 1);
        ahb_data_phase(rdata, resp, 20000);
        if (resp != 0)
          fail($sformatf("burst beat %0d answered %0d", i - 1, resp));
        if (!write && step != 0 && rdata !== first_value + step * (i - 1))
          fail($sformatf("burst read beat %0d: expected %h, seen %h", i - 1, first_value + step * (i - 1), rdata));
      end
    end
    ahb_idle();
    ahb_hwdata = first_value + step * (beats - 1);
    ahb_data_phase(rdata, resp, 20000);
    if (resp != 0)
      fail($sformatf("burst last beat answered %0d", resp));
    if (!write && step != 0 && rdata !== first_value + step * (beats - 1))
      fail($sformatf("burst read last beat: expected %h, seen %h", first_value + step * (beats - 1), rdata));
  endtask

  // Back-to-back single writes of one word to one address, one data phase per cycle
  task automatic ahb_repeat(input logic [15:0] address, input logic [31:0] value, input int beats);
    logic [31:0] rdata;
    int          resp;
    for (int i = 0; i < beats; i++) begin
      ahb_address(1'b1, address, 3'd2, 2'b10, 3'b000);
      if (i == 0) begin
        ahb_cycle();
      end else begin
        ahb_hwdata = value;
        ahb_data_phase(rdata, resp, 20000);
        if (resp != 0)
          fail($sformatf("repeated write %0d answered %0d", i - 1, resp));
      end
    end
    ahb_idle();
    ahb_hwdata = value;
    ahb_data_phase(rdata, resp, 20000);
    if (resp != 0)
      fail($sformatf("last repeated write answered %0d", resp));
  endtask

  // Asynchronous write, for resets during a waiting transfer
  int  async_resp = -1;
  bit  async_busy = 0;

  // Core reset pulse at a clk offset, running beside the script
  task automatic core_pulse(input int delay_clk, input int width_clk, input int phase_ps);
    fork
      begin
        repeat (delay_clk) @(posedge clk);
        #(phase_ps / 1000.0);
        core_reset_time = $realtime;
        rst_n = 1'b0;
        repeat (width_clk) @(posedge clk);
        #(phase_ps / 1000.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Register transfers back to back

  task automatic ahb_read_address(input logic [15:0] address);
    ahb_address(1'b0, address, 3'd2, 2'b10, 3'b000);
  endtask

  // A data phase that must end as expected: OKAY in one cycle, ERROR in two
  task automatic exact_data_phase(input int line, input string what, input int expected,
                                  output logic [31:0] rdata, output int resp);
    longint first;
    first = hclk_cycles;
    ahb_data_phase(rdata, resp, 20000);
    if (resp != expected)
      fail($sformatf("line %0d: %s answered %0d, expected %0d", line, what, resp, expected));
    else if (hclk_cycles - first != longint'(resp + 1))
      fail($sformatf("line %0d: %s took %0d cycles", line, what, hclk_cycles - first));
  endtask

  // a[15:0] first address, a[16] write, a[17] its ERROR, a[18] and a[20] check irq in the
  // data phase of the read and in the cycle after, at levels a[19] and a[21]; b write data;
  // c[15:0] read address, c[16] its ERROR; d read data
  task automatic pipe(input int line, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                      input logic [31:0] d);
    logic [31:0] rdata;
    int          resp;
    ahb_address(a[16], a[15:0], 3'd2, 2'b10, 3'b000);
    ahb_cycle();
    ahb_read_address(c[15:0]);
    ahb_hwdata = a[16] ? b : 32'(next_random());
    exact_data_phase(line, $sformatf("%s %h", a[16] ? "write to" : "read of", a[15:0]), a[17], rdata, resp);
    ahb_idle();
    ahb_hwdata = 32'(next_random());
    exact_data_phase(line, $sformatf("read of %h right after it", c[15:0]), c[16], rdata, resp);
    if (resp == 0 && !c[16] && rdata !== d)
      fail($sformatf("line %0d: read of %h right after %h: expected %h, seen %h", line, c[15:0], a[15:0], d, rdata));
    if (a[18] && sample_irq !== a[19])
      fail($sformatf("line %0d: irq %b in the data phase of the read, expected %b", line, sample_irq, a[19]));
    ahb_cycle();
    if (a[20] && sample_irq !== a[21])
      fail($sformatf("line %0d: irq %b in the cycle after the read, expected %b", line, sample_irq, a[21]));
  endtask

  // Reads of a[15:0] and a[31:16] in turn, one data phase per cycle, while a halt event
  // sets a pending bit. b holds the values before and after the event, a byte each
  // (first address before, after, second address before, after). The reads return the
  // values before until a first one returns the values after, and those from then on.
  // With d[0] irq is at level d[1] until that read and high from the next cycle on, so
  // the bit was set at the end of the cycle before: that read returned the old value.
  // Where the read before it is of a register that the event leaves alone, irq may
  // already be high in the cycle of that first read. Without d[0] irq stays at d[1].
  task automatic event_reads(input int line, input logic [31:0] a, input logic [31:0] b, input int limit,
                             input logic [31:0] d);
    logic [15:0] address [2];
    logic [31:0] old_value [2];
    logic [31:0] new_value [2];
    int          first = -1;
    logic [31:0] rdata;
    int          resp;
    address[0] = a[15:0];
    address[1] = a[31:16];
    old_value[0] = b[7:0];
    new_value[0] = b[15:8];
    old_value[1] = b[23:16];
    new_value[1] = b[31:24];
    ahb_read_address(address[0]);
    ahb_cycle();
    for (int i = 0; ; i++) begin
      int  slot;
      logic expected_irq;
      slot = i % 2;
      ahb_read_address(address[1 - slot]);
      ahb_cycle();
      if (!sample_ready || sample_resp) begin
        fail($sformatf("line %0d: read %0d of %h: ready %b resp %b", line, i, address[slot], sample_ready, sample_resp));
        break;
      end
      if (first < 0 && sample_rdata !== old_value[slot]) begin
        first = i;
        if (first < 2)
          fail($sformatf("line %0d: read %0d of %h already returned %h: the event came before the reads",
                         line, i, address[slot], sample_rdata));
      end
      if (first >= 0 && sample_rdata !== new_value[slot])
        fail($sformatf("line %0d: read %0d of %h: expected %h%s, seen %h", line, i, address[slot], new_value[slot],
                       i == first ? $sformatf(" or %h", old_value[slot]) : "", sample_rdata));
      expected_irq = d[0] && first >= 0 && i > first ? 1'b1 : d[1];
      if (d[0] && i == first && old_value[1 - slot] === new_value[1 - slot])
        expected_irq = sample_irq;
      if (sample_irq !== expected_irq)
        fail($sformatf("line %0d: irq %b in the data phase of read %0d of %h (first read after the event %0d), expected %b",
                       line, sample_irq, i, address[slot], first, expected_irq));
      if (first >= 0 && i >= first + 3)
        break;
      if (i >= limit) begin
        fail($sformatf("line %0d: no read of %h or %h saw the event in %0d cycles", line, address[0], address[1], limit));
        break;
      end
    end
    ahb_idle();
    ahb_data_phase(rdata, resp, 20000);
    if (resp != 0)
      fail($sformatf("line %0d: last read answered %0d", line, resp));
  endtask

  // Clears of pending bit a[7:0] and reads of b[15:0] in turn, one data phase per cycle,
  // while a halt event sets the bit; the bit is enabled. If the bit is set in the cycle
  // of a clear it stays set: the read after it returns the bit, and irq is high for two
  // cycles. If it is set in the cycle of a read, that read and every other returns 0, and
  // the clear after it leaves irq high for one cycle. d[0] checks that both cases came
  // since the last check.
  int clears_in_write_cycle = 0;
  int clears_in_read_cycle = 0;

  task automatic clear_reads(input int line, input logic [31:0] a, input logic [31:0] b, input int limit,
                             input logic [31:0] d);
    logic [31:0] seen [$];
    logic        high [$];
    int          rise = -1;
    int          width = 0;
    int          fall = -1;
    int          shown = 0;
    logic [31:0] rdata;
    int          resp;
    if (d[0]) begin
      $display("event met %0d times in the cycle of a clear, %0d times in the cycle of a read",
               clears_in_write_cycle, clears_in_read_cycle);
      if (clears_in_write_cycle == 0 || clears_in_read_cycle == 0)
        fail($sformatf("line %0d: the events did not meet both a clear and a read", line));
      clears_in_write_cycle = 0;
      clears_in_read_cycle = 0;
      return;
    end
    // data phase i is a clear for even i and a read for odd i
    ahb_address(1'b1, ADDRESS_IRQ_PENDING, 3'd2, 2'b10, 3'b000);
    ahb_cycle();
    for (int i = 0; ; i++) begin
      if (i % 2 == 0)
        ahb_read_address(b[15:0]);
      else
        ahb_address(1'b1, ADDRESS_IRQ_PENDING, 3'd2, 2'b10, 3'b000);
      ahb_hwdata = i % 2 == 0 ? {24'd0, a[7:0]} : 32'(next_random());
      ahb_cycle();
      if (!sample_ready || sample_resp) begin
        fail($sformatf("line %0d: transfer %0d: ready %b resp %b", line, i, sample_ready, sample_resp));
        break;
      end
      seen.push_back(i % 2 == 1 ? sample_rdata : 32'd0);
      high.push_back(sample_irq);
      if (sample_irq === 1'b1 && rise < 0)
        rise = i;
      if (rise >= 0 && sample_irq !== 1'b1 && fall < 0)
        fall = i;
      if (fall >= 0 && i >= fall + 4)
        break;
      if (i >= limit) begin
        fail($sformatf("line %0d: irq never %s in %0d cycles of clears", line, rise < 0 ? "rose" : "fell", limit));
        break;
      end
    end
    ahb_idle();
    ahb_data_phase(rdata, resp, 20000);

    foreach (high[i])
      if (i >= fall && fall >= 0 && high[i] !== 1'b0)
        fail($sformatf("line %0d: irq rose again in cycle %0d of the clears", line, i));
    if (rise < 0 || fall < 0)
      return;
    if (rise < 3) begin
      fail($sformatf("line %0d: irq already high in cycle %0d of the clears", line, rise));
      return;
    end
    width = fall - rise;
    foreach (seen[i])
      if (seen[i] !== 32'd0 && !(i == rise - 1 && seen[i] === {24'd0, a[7:0]}))
        fail($sformatf("line %0d: read in cycle %0d of the clears returned %h (irq high in cycles %0d to %0d)",
                       line, i, seen[i], rise, fall - 1));
    shown = seen[rise - 1] === {24'd0, a[7:0]};
    if ((rise - 2) % 2 == 0) begin
      clears_in_write_cycle++;
      if (width != 2 || !shown)
        fail($sformatf("line %0d: event in the cycle of a clear: irq high %0d cycles, read after it returned %h",
                       line, width, seen[rise - 1]));
    end else begin
      clears_in_read_cycle++;
      if (width != 1)
        fail($sformatf("line %0d: event in the cycle of a read: irq high %0d cycles", line, width));
    end
  endtask

  // Reads of a[15:0] in every cycle while rst_n (a[16] = 0) or hresetn (a[16] = 1) falls
  // in read cycle d[7:0] and rises d[15:8] cycles later; the reads go on for d[23:16]
  // cycles after. rst_n moves d[31:24] * 10 + 5 ps after the hclk edge. The reads return
  // b before the reset and c from then on, the first one in the first cycle after
  // release; no read is made while hresetn is low. irq stays at a[17] before and at a[18]
  // after release, and is low while hresetn is low.
  task automatic reset_reads(input int line, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                             input logic [31:0] d);
    int  start;
    int  release_at;
    int  total;
    int  phase_ps;
    bit  issued = 0;
    start = int'(d[7:0]);
    release_at = start + int'(d[15:8]);
    total = release_at + int'(d[23:16]);
    phase_ps = 10 * int'(d[31:24]) + 5;
    for (int i = 0; i <= total; i++) begin
      bit in_reset;
      logic expected_irq;
      if (i == start) begin
        if (a[16])
          hresetn = 1'b0;
        else
          fork
            begin
              #(phase_ps / 1000.0);
              core_reset_time = $realtime;
              rst_n = 1'b0;
            end
          join_none
      end
      if (i == release_at) begin
        if (a[16])
          hresetn = 1'b1;
        else
          fork
            begin
              #(phase_ps / 1000.0);
              rst_n = 1'b1;
            end
          join_none
      end
      in_reset = a[16] && i >= start && i < release_at;
      if (in_reset || i == total)
        ahb_idle();
      else
        ahb_read_address(a[15:0]);
      ahb_cycle();
      if (issued && sample_hresetn) begin
        if (!sample_ready || sample_resp)
          fail($sformatf("line %0d: read of %h in cycle %0d: ready %b resp %b", line, a[15:0], i - 1,
                         sample_ready, sample_resp));
        else if (sample_rdata !== (i - 1 < start ? b : c))
          fail($sformatf("line %0d: read of %h in cycle %0d of a %s reset from cycle %0d to %0d: expected %h, seen %h",
                         line, a[15:0], i - 1, a[16] ? "AHB" : "core", start, release_at,
                         i - 1 < start ? b : c, sample_rdata));
      end
      if (a[16] && i > start && i <= release_at)
        expected_irq = 1'b0;
      else if (a[16] && i > release_at)
        expected_irq = a[18];
      else
        expected_irq = a[17];
      if (!(a[16] && i == start) && sample_irq !== expected_irq)
        fail($sformatf("line %0d: irq %b in cycle %0d of a %s reset from cycle %0d to %0d, expected %b", line,
                       sample_irq, i, a[16] ? "AHB" : "core", start, release_at, expected_irq));
      issued = !in_reset && i != total;
    end
  endtask

  task automatic core_release_later(input int delay_ps);
    fork
      begin
        #(delay_ps / 1000.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Script interpreter
  logic [159:0] script [0:SCRIPT_LINES-1];
  logic [63:0]  pix_file [0:DATA_LINES-1];
  logic [191:0] res_file [0:DATA_LINES-1];
  int           pix_mark = 0;
  int           res_mark = 0;
  string        cases_dir = "tests/cases";
  bit           trace = 0;

  function automatic longint gap_limit(input int selector);
    case (selector)
      1: return LAT_SAD;
      2: return LAT_LOAD;
      3: return LAT_BFLY;
      default: return 0;
    endcase
  endfunction

  task automatic run_script(input string base);
    int          fd;
    int          line;
    logic [31:0] op, a, b, c, d;
    logic [31:0] rdata;
    int          resp;
    int          polls;

    fd = $fopen({cases_dir, "/", base, ".scr"}, "r");
    if (fd == 0) begin
      fail({"no script ", cases_dir, "/", base, ".scr"});
      return;
    end
    $fclose(fd);
    for (int i = 0; i < SCRIPT_LINES; i++)
      script[i] = '0;
    $readmemh({cases_dir, "/", base, ".scr"}, script);
    if (script[0][31:0] != OP_HEADER) begin
      fail("script has no header");
      return;
    end
    if (script[0][63:32] != 0) begin
      $readmemh({cases_dir, "/", base, ".pix"}, pix_file, 0, script[0][63:32] - 1);
      for (int i = 0; i < script[0][63:32]; i++)
        pix_words.push_back(pix_file[i]);
    end
    if (script[0][95:64] != 0) begin
      $readmemh({cases_dir, "/", base, ".res"}, res_file, 0, script[0][95:64] - 1);
      for (int i = 0; i < script[0][95:64]; i++)
        res_expected.push_back(res_file[i]);
    end

    for (line = 1; line < SCRIPT_LINES; line++) begin
      {d, c, b, a, op} = script[line];
      if (trace)
        $display("line %0d clk %0d: op %0d %h %h %h %h", line, clk_cycles, op, a, b, c, d);
      case (op)
        OP_END: return;

        OP_WRITE, OP_WRITE_SIZE: begin
          ahb_single(1'b1, a[15:0], b, op == OP_WRITE ? 3'd2 : 3'(d), rdata, resp);
          if (c != 2 && resp != int'(c))
            fail($sformatf("line %0d: write %h to %h answered %0d, expected %0d", line, b, a[15:0], resp, c));
        end

        OP_READ, OP_READ_EITHER: begin
          ahb_single(1'b0, a[15:0], 32'd0, 3'd2, rdata, resp);
          if (resp != 0)
            fail($sformatf("line %0d: read of %h answered %0d", line, a[15:0], resp));
          else if (op == OP_READ && (rdata & c) !== (b & c))
            fail($sformatf("line %0d: read of %h: expected %h (mask %h), seen %h", line, a[15:0], b, c, rdata));
          else if (op == OP_READ_EITHER && (rdata & d) !== (b & d) && (rdata & d) !== (c & d))
            fail($sformatf("line %0d: read of %h: expected %h or %h (mask %h), seen %h", line, a[15:0], b, c, d, rdata));
        end

        OP_POLL: begin
          polls = 0;
          forever begin
            ahb_single(1'b0, a[15:0], 32'd0, 3'd2, rdata, resp);
            if (resp == 0 && (rdata & c) === (b & c))
              break;
            polls++;
            if (polls > int'(d)) begin
              fail($sformatf("line %0d: poll of %h for %h (mask %h) timed out, last %h", line, a[15:0], b, c, rdata));
              break;
            end
          end
        end

        OP_IDLE_HCLK: repeat (a) ahb_cycle();

        OP_IDLE_CLK: begin
          repeat (a) @(posedge clk);
          @(posedge hclk);
          #(0.1);
        end

        OP_PIX_RELEASE: pix_limit += a;

        OP_RES_DRAIN: begin
          polls = 0;
          while (res_next < int'(b)) begin
            ahb_cycle();
            polls++;
            if (polls > int'(a)) begin
              fail($sformatf("line %0d: %0d result words still missing, %0d received", line,
                             int'(b) - res_next, res_next));
              break;
            end
          end
        end

        OP_RES_MODE: res_mode = a;

        OP_PIX_MODE: pix_mode = a;

        OP_WAIT_IRQ: begin
          polls = 0;
          while (irq !== a[0]) begin
            ahb_cycle();
            polls++;
            if (polls > int'(b)) begin
              fail($sformatf("line %0d: irq never went %0d", line, a[0]));
              break;
            end
          end
        end

        OP_CHECK_IRQ: begin
          if (irq !== a[0])
            fail($sformatf("line %0d: irq is %b, expected %0d", line, irq, a[0]));
        end

        // We skip a zero delay: rst_n changed after #0 can leave the
        // simulator's copy of logic fed by it stale until the next clk edge
        OP_CORE_ASSERT: begin
          if (a != 0)
            #(a / 1000.0);
          core_reset_time = $realtime;
          rst_n = 1'b0;
        end

        // With a[31] rst_n rises a[30:0] ps from now beside the script, so the next
        // transfer's address phase is the hclk cycle in which it rises
        OP_CORE_RELEASE: begin
          if (a[31])
            core_release_later(a[30:0]);
          else begin
            if (a != 0)
              #(a / 1000.0);
            rst_n = 1'b1;
          end
        end

        // hresetn moves just after an hclk edge, like the output of a flop
        OP_AHB_ASSERT: hresetn = 1'b0;

        OP_AHB_RELEASE: hresetn = 1'b1;

        OP_WRITE_ASYNC: begin
          async_busy = 1;
          async_resp = -1;
          fork
            begin
              logic [31:0] unused;
              int          answer;
              ahb_single(1'b1, a[15:0], b, 3'd2, unused, answer);
              async_resp = answer;
              async_busy = 0;
            end
          join_none
          #(0.01);
        end

        OP_WAIT_ASYNC: begin
          wait (!async_busy);
          @(posedge hclk);
          #(0.1);
          if (a != 4 && !(a == 5 && async_resp <= 1) && async_resp != int'(a))
            fail($sformatf("line %0d: waiting write answered %0d, expected %0d", line, async_resp, a));
        end

        OP_CORE_PULSE: core_pulse(a, b, c);

        // Words lost to a core reset are skipped
        OP_RES_FLUSH: begin
          if (res_next > int'(a))
            fail($sformatf("line %0d: %0d result words before the reset, at most %0d expected", line, res_next, a));
          res_next = a;
        end

        // Words not yet taken when the core is reset are dropped
        OP_PIX_FLUSH: begin
          pix_next = a;
          pix_limit = a;
        end

        OP_NOTE: $display("step %0d at clk %0d", a, clk_cycles);

        OP_RES_MARK: res_mark = res_received;

        OP_PIX_MARK: pix_mark = pix_accepted;

        // Arrival gap between two result words, against a constant plus a unit latency
        OP_CHECK_GAP: begin
          longint seen;
          longint expected;
          int     index_a;
          int     index_b;
          index_a = res_mark + int'(a);
          index_b = res_mark + int'(b);
          seen = res_times[index_b] - res_times[index_a];
          expected = longint'(c[15:0]) + longint'(c[27:24]) * gap_limit(c[19:16]);
          $display("gap %0d: %0d cycles (expected %0d to %0d)", d, seen, expected, expected + c[31:28]);
          if (seen < expected || seen > expected + c[31:28])
            fail($sformatf("line %0d: gap %0d is %0d cycles, expected %0d to %0d", line, d, seen, expected,
                           expected + c[31:28]));
          if (c[21] && seen - c[15:0] > 8)
            fail($sformatf("line %0d: a butterfly result landed %0d cycles after issue", line, seen - c[15:0]));
        end

        // Steady-state interval from port timing: words i0 and i1 of a stream, over d units
        OP_FIGURE: begin
          longint first;
          longint last;
          real    value;
          int     index_first;
          int     index_last;
          index_first = (a[8] ? res_mark : pix_mark) + int'(b);
          index_last = (a[8] ? res_mark : pix_mark) + int'(c);
          if (a[8]) begin
            first = res_times[index_first];
            last = res_times[index_last];
          end else begin
            first = pix_times[index_first];
            last = pix_times[index_last];
          end
          value = real'(last - first) / real'(d);
          case (a[7:0])
            0: begin
              $display("FIGURE sad_cycles %0d", $rtoi(value + 0.5));
              if (value > 32.5)
                $display("NOTE sad_cycles %.2f is over the limit of 32", value);
            end
            1: begin
              $display("FIGURE transform_cycles %0d", $rtoi(value + 0.5));
              $display("FIGURE multipliers %0d", NUM_MULT);
              if (value * NUM_MULT > 512.0)
                $display("NOTE transform_cycles %.2f times %0d multipliers is over the limit of 512", value, NUM_MULT);
            end
            default: $display("measure %0d: %.2f cycles", a[7:0], value);
          endcase
        end

        OP_BURST: ahb_burst(a[16], a[15:0], b, c, d);

        OP_READ_SIZE: begin
          ahb_single(1'b0, a[15:0], 32'd0, 3'(b), rdata, resp);
          if (resp != int'(c))
            fail($sformatf("line %0d: read of %h size %0d answered %0d, expected %0d", line, a[15:0], b, resp, c));
        end

        // Transfer to another subordinate, stretched by it, that we must ignore
        OP_FOREIGN: begin
          ahb_hsel = 1'b0;
          ahb_haddr = a[15:0];
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'd2;
          ahb_cycle();
          ahb_idle();
          ahb_hsel = 1'b0;
          ahb_hwdata = b;
          foreign_wait = 1'b1;
          repeat (c) ahb_cycle();
          foreign_wait = 1'b0;
          ahb_cycle();
        end

        // No result word may appear for a while
        OP_CHECK_QUIET: begin
          int received_before;
          received_before = res_received;
          repeat (a) @(posedge clk);
          if (res_received != received_before)
            fail($sformatf("line %0d: %0d result words appeared", line, res_received - received_before));
          @(posedge hclk);
          #(0.1);
        end

        // a = 0 marks the count, a = 1 checks that b rises came since the mark
        OP_IRQ_RISES: begin
          if (a == 0)
            irq_mark = irq_rises;
          else if (irq_rises - irq_mark != int'(b))
            fail($sformatf("line %0d: irq rose %0d times, expected %0d", line, irq_rises - irq_mark, b));
        end

        // A write repeated while it ends in ERROR, at most c times
        OP_WRITE_UNTIL: begin
          polls = 0;
          forever begin
            ahb_single(1'b1, a[15:0], b, 3'd2, rdata, resp);
            polls++;
            if (resp == 0)
              break;
            if (resp != 1 || polls >= int'(c)) begin
              fail($sformatf("line %0d: write %h to %h answered %0d after %0d tries", line, b, a[15:0], resp, polls));
              break;
            end
          end
          $display("write %h to %h: OKAY after %0d tries", b, a[15:0], polls);
        end

        OP_REPEAT: ahb_repeat(a[15:0], b, c);

        // rst_n reaching a level, for a reset pulse running beside the script
        OP_WAIT_RST: begin
          wait (rst_n === a[0]);
          @(posedge hclk);
          #(0.1);
        end

        // The next b lines belong to revision a alone
        OP_REVISION: begin
          if (int'(a) != BENCH_REVISION)
            line += int'(b);
        end

        OP_PIPE: pipe(line, a, b, c, d);

        OP_EVENT_READS: event_reads(line, a, b, c, d);

        OP_CLEAR_READS: clear_reads(line, a, b, c, d);

        OP_RESET_READS: reset_reads(line, a, b, c, d);

        default: fail($sformatf("line %0d: unknown script operation %0d", line, op));
      endcase
    end
  endtask

  // Test sequence
  initial begin
    string base;
    int    fd;
    int    revision;
    static longint limit_ns = 4000000;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("test %s seed %0d clk period %.3f ns revision %0d", test_name, seed, 2.0 * clk_half_ns, BENCH_REVISION);

    // A configuration names its revision, so a define that never reached the bench shows
    if ($value$plusargs("revision=%d", revision) && revision != BENCH_REVISION) begin
      fail($sformatf("the configuration names revision %0d, and the bench was built for revision %0d",
                     revision, BENCH_REVISION));
      $display("BENCH FAIL");
      $finish(0);
    end

    base = $sformatf("%s_s%0d", test_name, seed);
    fd = $fopen({cases_dir, "/", base, ".scr"}, "r");
    if (fd == 0)
      base = test_name;
    else
      $fclose(fd);

    fork
      begin
        #(limit_ns * 1.0);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // Both resets held while each clock runs more than four cycles
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.1);
    reset_checks = 1;

    run_script(base);

    repeat (20) @(posedge clk);
    if (res_next != res_expected.size())
      fail($sformatf("%0d expected result words never came", res_expected.size() - res_next));
    $display("test %s: %0d clk cycles, %0d errors", test_name, clk_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
