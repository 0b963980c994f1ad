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

  // The NUM_MULT multipliers serve the 8-point row transform and the quantizer.
  // A transform row holds them for MULT_PHASES cycles, even outputs first, and
  // a QUANT for one cycle. Every op leaves exactly LAT_BFLY cycles after issue,
  // so earlier results wait in an output chain. TR1 writes its row as a column
  // of one of two transpose buffers, and TR2 reads a row back.

  localparam int PHASES       = MULT_PHASES;
  localparam int HALF         = PHASES / 2;
  localparam int LANES        = NUM_MULT / 4;
  localparam int PHASE_BITS   = $clog2(PHASES);
  localparam int LAST         = LAT_BFLY;
  localparam int QUANT_LANES  = 8;
  localparam int ROW_PRODUCT_BITS  = 26;

  localparam int EVEN_COEF [4][4] = '{
    '{64,  64,  64,  64},
    '{83,  36, -36, -83},
    '{64, -64, -64,  64},
    '{36, -83,  83, -36}
  };

  localparam int ODD_COEF [4][4] = '{
    '{89,  75,  50,  18},
    '{75, -18, -89, -50},
    '{50, -89,  18,  75},
    '{18, -50,  75, -89}
  };

  // Multiplier i takes term i % 4 of row output (phase % HALF) * LANES + i / 4
  function automatic logic signed [13:0] transform_coefficient(input int phase, input int mult);
    logic [1:0] output_row;
    output_row = 2'((phase % HALF) * LANES + mult / 4);
    if (phase >= HALF)
      return 14'(ODD_COEF[output_row][mult % 4]);
    return 14'(EVEN_COEF[output_row][mult % 4]);
  endfunction

  // Radix-4 Booth digits of a 14-bit value: {two[6:0], one[6:0], neg[6:0]}
  function automatic logic [20:0] booth_digits(input logic [13:0] value);
    logic [14:0] bits;
    logic [6:0]  neg;
    logic [6:0]  one;
    logic [6:0]  two;
    logic        high;
    logic        middle;
    logic        low;
    logic        twice;
    bits = {value, 1'b0};
    neg = '0;
    one = '0;
    two = '0;
    for (int j = 0; j < 7; j++) begin
      high = bits[2*j+2];
      middle = bits[2*j+1];
      low = bits[2*j];
      neg = neg | (7'(high) << j);
      one = one | (7'(middle ^ low) << j);
      twice = (high & !middle & !low) | (!high & middle & low);
      two = two | (7'(twice) << j);
    end
    return {two, one, neg};
  endfunction

  // Transform addend: the lane's rounding on its first multiplier, and the
  // coefficient for the low bit of the sum
  function automatic int transform_addend(input int phase, input int mult, input logic pass2, input logic low_bit);
    int total;
    total = 0;
    if (mult % 4 == 0)
      total = pass2 ? 256 : 2;
    if (low_bit)
      total = total + int'(transform_coefficient(phase, mult));
    return total;
  endfunction

  function automatic int position_phase(input int position);
    return (position % 2) * HALF + (position / 2) / LANES;
  endfunction

  function automatic int position_lane(input int position);
    return (position / 2) % LANES;
  endfunction

  // Transpose buffer ownership. A sealed buffer has its row 7 in flight, so
  // it no longer takes rows but is not yet complete.
  typedef enum logic [1:0] {
    BUFFER_FREE   = 2'd0,
    BUFFER_FILL   = 2'd1,
    BUFFER_SEALED = 2'd2,
    BUFFER_DONE   = 2'd3
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [1:0]    buffer_owner [2];
  logic          older_buffer;
  logic [1:0]    owned;
  logic          oldest_buffer;
  logic          fill_buffer;

  assign owned[0] = buffer_state[0] != BUFFER_FREE;
  assign owned[1] = buffer_state[1] != BUFFER_FREE;
  assign oldest_buffer = (owned[0] && owned[1]) ? older_buffer : ~owned[0];
  assign fill_buffer = buffer_state[0] != BUFFER_FILL;

  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic owner0;
    logic owner1;

    assign owner0 = owned[0] && buffer_owner[0] == 2'(t);
    assign owner1 = owned[1] && buffer_owner[1] == 2'(t);
    assign tr1_start_ok[t] = (owner0 || !owned[0]) && (owner1 || !owned[1]) && !(owned[0] && owned[1]);
    assign tr1_has_fill[t] = (owner0 && buffer_state[0] == BUFFER_FILL) || (owner1 && buffer_state[1] == BUFFER_FILL);
    assign tr2_legal[t] = owner0 || owner1;
    assign tr2_ready[t] = buffer_state[oldest_buffer] == BUFFER_DONE && buffer_owner[oldest_buffer] == 2'(t);
  end

  // Issue decode
  logic issue_tr1;
  logic issue_tr2;
  logic issue_quant;
  logic take_buffer;
  logic take_index;
  logic issue_buffer;

  assign issue_tr1 = op_valid && op_code == OP_TR1;
  assign issue_tr2 = op_valid && op_code == OP_TR2;
  assign issue_quant = op_valid && op_code == OP_QUANT;

  // A row 0 while the thread still fills a buffer restarts that buffer
  assign take_buffer = issue_tr1 && op_row == 3'd0 && !tr1_has_fill[op_thread];
  assign take_index = owned[0];

  always_comb begin
    if (issue_tr2)
      issue_buffer = oldest_buffer;
    else if (take_buffer)
      issue_buffer = take_index;
    else
      issue_buffer = fill_buffer;
  end

  // Buffer state
  logic land_tr1;
  logic land_buffer;
  logic [2:0] land_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || (owned[b] && thread_release[buffer_owner[b]])) begin
        buffer_state[b] <= BUFFER_FREE;
      end
      else if (take_buffer && take_index == 1'(b)) begin
        buffer_state[b] <= BUFFER_FILL;
        buffer_owner[b] <= op_thread;
      end
      else if (issue_tr1 && op_row == 3'd7 && buffer_state[b] == BUFFER_FILL) begin
        buffer_state[b] <= BUFFER_SEALED;
      end
      else if (issue_tr2 && op_row == 3'd7 && oldest_buffer == 1'(b)) begin
        buffer_state[b] <= BUFFER_FREE;
      end
      else if (land_tr1 && land_row == 3'd7 && land_buffer == 1'(b) && buffer_state[b] == BUFFER_SEALED) begin
        buffer_state[b] <= BUFFER_DONE;
      end
    end

    if (take_buffer)
      older_buffer <= ~take_index;
  end

  // Multiplier occupancy
  logic [PHASE_BITS-1:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst)
      busy_count <= '0;
    else if (issue_tr1 || issue_tr2)
      busy_count <= PHASE_BITS'(PHASES - 1);
    else if (busy_count != '0)
      busy_count <= busy_count - 1'b1;
  end

  assign busy = busy_count != '0;

  // Scaling line commit
  typedef enum logic [1:0] {
    COMMIT_IDLE  = 2'd0,
    COMMIT_WRITE = 2'd1,
    COMMIT_WAIT  = 2'd2
  } commit_state_t;

  commit_state_t commit_state;

  always_ff @(posedge clk) begin
    if (rst)
      commit_state <= COMMIT_IDLE;
    else if (commit_state == COMMIT_IDLE && scl_commit_valid)
      commit_state <= COMMIT_WRITE;
    else if (commit_state == COMMIT_WRITE)
      commit_state <= COMMIT_WAIT;
    else if (commit_state == COMMIT_WAIT && !scl_commit_valid)
      commit_state <= COMMIT_IDLE;
  end

  // The write takes the memory in the cycle after quant_block, which is the
  // read slot of a QUANT that issue held back.
  assign quant_block = scl_commit_valid && commit_state == COMMIT_IDLE;
  assign scl_commit_done = commit_state == COMMIT_WRITE;

  // Issue-cycle requests
  // These registers take the issue unit's requests in the issue cycle, so we
  // keep them on the free-running clock: a gate would need its enable from
  // the grant, which comes too late for the gate.
  logic       request_tr1;
  logic       request_tr2;
  logic       request_quant;
  logic       request_buffer;
  logic [2:0] request_row;
  logic [2:0] request_bank_lo;
  logic [2:0] request_bank_hi;
  logic [5:0] request_index;
  logic [6:0] request_group;
  logic [3:0] request_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_tr1 <= 1'b0;
      request_tr2 <= 1'b0;
      request_quant <= 1'b0;
    end
    else begin
      request_tr1 <= issue_tr1;
      request_tr2 <= issue_tr2;
      request_quant <= issue_quant;
    end
  end

  always_ff @(posedge clk) begin
    request_buffer <= issue_buffer;
    request_row <= op_row;
    request_bank_lo <= op_wbank_lo;
    request_bank_hi <= op_wbank_hi;
    request_index <= op_widx;
    request_group <= op_group;
    request_shift <= op_shift;
  end

  // Unit clock, enabled by the ops in flight
  logic       control_tr1     [2:LAST];
  logic       control_tr2     [2:LAST];
  logic       control_quant   [2:LAST];
  logic       control_buffer  [2:LAST];
  logic [2:0] control_row     [2:LAST];
  logic [2:0] control_bank_lo [2:LAST];
  logic [2:0] control_bank_hi [2:LAST];
  logic [5:0] control_index   [2:LAST];

  logic active;
  logic pipe_clk;

  always_comb begin
    active = request_tr1 || request_tr2 || request_quant;
    for (int n = 2; n <= LAST; n++)
      active = active || control_tr1[n] || control_tr2[n] || control_quant[n];
  end

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || rst),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Op control, issue to write
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      for (int n = 2; n <= LAST; n++) begin
        control_tr1[n] <= 1'b0;
        control_tr2[n] <= 1'b0;
        control_quant[n] <= 1'b0;
      end
    end
    else begin
      control_tr1[2] <= request_tr1;
      control_tr2[2] <= request_tr2;
      control_quant[2] <= request_quant;
      for (int n = 3; n <= LAST; n++) begin
        control_tr1[n] <= control_tr1[n-1];
        control_tr2[n] <= control_tr2[n-1];
        control_quant[n] <= control_quant[n-1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    control_buffer[2] <= request_buffer;
    control_row[2] <= request_row;
    control_bank_lo[2] <= request_bank_lo;
    control_bank_hi[2] <= request_bank_hi;
    control_index[2] <= request_index;
    for (int n = 3; n <= LAST; n++) begin
      control_buffer[n] <= control_buffer[n-1];
      control_row[n] <= control_row[n-1];
      control_bank_lo[n] <= control_bank_lo[n-1];
      control_bank_hi[n] <= control_bank_hi[n-1];
      control_index[n] <= control_index[n-1];
    end
  end

  assign land_tr1 = control_tr1[LAST];
  assign land_buffer = control_buffer[LAST];
  assign land_row = control_row[LAST];

  // Cycle 1: operands, buffer row, scaling read
  logic         operand_half;
  logic [3:0]   operand_shift;
  logic [127:0] operand;
  logic [15:0]  buffer_value [2][8][8];
  logic [15:0]  row_value [8];
  logic [255:0] scale_line;
  logic         scale_write;

  always_ff @(posedge pipe_clk) begin
    operand_half <= request_group[0];
    operand_shift <= request_shift;
    operand <= {opnd_hi, opnd_lo};
    for (int c = 0; c < 8; c++)
      row_value[c] <= buffer_value[request_buffer][request_row][c];
  end

  assign scale_write = commit_state == COMMIT_WRITE;

  sram_1rw_64x256 u_scale_ram (
    .clk   (clk),
    .ce    (scale_write || request_quant),
    .we    (scale_write),
    .addr  (scale_write ? scl_commit_line : request_group[6:1]),
    .wdata (scl_commit_data),
    .rdata (scale_line)
  );

  // Multiply stage control
  logic                  load_sums;
  logic                  mac_valid;
  logic                  mac_quant;
  logic                  mac_pass2;
  logic [PHASE_BITS-1:0] mac_phase;
  logic [3:0]            mac_shift;
  logic [14:0]           mac_round;
  logic                  step;
  logic [PHASE_BITS-1:0] next_phase;

  assign load_sums = control_tr1[2] || control_tr2[2] || control_quant[2];
  assign step = mac_valid && !mac_quant && mac_phase != PHASE_BITS'(PHASES - 1);
  assign next_phase = load_sums ? '0 : mac_phase + 1'b1;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
    end
    else if (load_sums) begin
      mac_valid <= 1'b1;
      mac_quant <= control_quant[2];
      mac_pass2 <= control_tr2[2];
      mac_phase <= '0;
      mac_shift <= operand_shift;
      mac_round <= (operand_shift == 4'd0) ? 15'd0 : 15'd1 << (operand_shift - 4'd1);
    end
    else if (step) begin
      mac_phase <= next_phase;
    end
    else begin
      mac_valid <= 1'b0;
    end
  end

  // Cycle 2: even and odd sums, scaling entries
  // Each phase finds its multiplier operands in registers, loaded in the cycle
  // before: the sums and scaling entries in cycle 2, the odd sums and the row
  // constants of the next phase at the end of each phase. QUANT puts x0..x3
  // into the low terms and x4..x7 into the high ones.
  // A sum needs 17 bits, while the multipliers take 16. A term holds its sum's
  // upper 16 bits and term_bit the lowest, the multiplier takes twice the
  // coefficient, and the coefficient enters the addend when term_bit is set.
  logic signed [15:0] value [8];
  logic signed [16:0] even_sum [4];
  logic signed [16:0] odd_sum [4];
  logic signed [16:0] odd_hold [4];
  logic signed [15:0] term_low [4];
  logic signed [15:0] term_high [4];
  logic               term_bit [4];
  logic               sums_clk;
  logic               operand_clk;

  always_comb begin
    for (int c = 0; c < 8; c++)
      value[c] = control_tr2[2] ? row_value[c] : operand[16*c +: 16];
    for (int k = 0; k < 4; k++) begin
      even_sum[k] = 17'(value[k]) + 17'(value[7-k]);
      odd_sum[k] = 17'(value[k]) - 17'(value[7-k]);
    end
  end

  vpu_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (load_sums),
    .test_enable (scan_en),
    .gclk        (sums_clk)
  );

  vpu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load_sums || step),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int k = 0; k < 4; k++)
      odd_hold[k] <= odd_sum[k];
  end

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (load_sums) begin
        term_low[k] <= control_quant[2] ? value[k] : even_sum[k][16:1];
        term_high[k] <= control_quant[2] ? value[4+k] : even_sum[k][16:1];
        term_bit[k] <= !control_quant[2] && even_sum[k][0];
      end
      else if (next_phase == PHASE_BITS'(HALF)) begin
        term_low[k] <= odd_hold[k][16:1];
        term_high[k] <= odd_hold[k][16:1];
        term_bit[k] <= odd_hold[k][0];
      end
    end
  end

  // Stage a: products in carry-save form
  // Each product leaves stage a as a sum and a carry vector, and stage b does
  // the final adds. The rounding constants enter as addends: every quantizer
  // lane adds its own, and the first multiplier of each transform lane adds
  // the lane's.
  logic [29:0] held_sum [NUM_MULT];
  logic [29:0] held_carry [NUM_MULT];

  // Multipliers from 8 up serve only the transform, whose doubled coefficients
  // fit 9 bits and whose lane sums fit 26. The coefficients are kept as Booth
  // digits.
  for (genvar i = 0; i < NUM_MULT; i++) begin : g_mult
    localparam int PRODUCT_BITS = (i < QUANT_LANES) ? 30 : ROW_PRODUCT_BITS;
    localparam int DIGITS = (i < QUANT_LANES) ? 7 : 5;

    logic signed [13:0]       coefficient;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0]              digits;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DIGITS-1:0]        digit_neg;
    logic [DIGITS-1:0]        digit_one;
    logic [DIGITS-1:0]        digit_two;
    logic signed [15:0]       multiplicand;
    logic [PRODUCT_BITS-1:0]  addend;
    logic [PRODUCT_BITS-1:0]  product_sum;
    logic [PRODUCT_BITS-1:0]  product_carry;
    logic [PRODUCT_BITS-1:0]  sum_reg;
    logic [PRODUCT_BITS-1:0]  carry_reg;

    always_comb begin
      coefficient = '0;
      for (int p = 0; p < PHASES; p++)
        if (next_phase == PHASE_BITS'(p))
          coefficient = transform_coefficient(p, i) <<< 1;
      if (i < QUANT_LANES && load_sums && control_quant[2])
        coefficient = scale_line[128*operand_half + 16*(i % QUANT_LANES) +: 14];
    end

    assign digits = booth_digits(coefficient);

    always_ff @(posedge operand_clk) begin
      digit_neg <= digits[DIGITS-1:0];
      digit_one <= digits[7 +: DIGITS];
      digit_two <= digits[14 +: DIGITS];
    end

    assign multiplicand = ((i / 4) % 2 == 1) ? term_high[i % 4] : term_low[i % 4];

    always_comb begin
      addend = '0;
      if (mac_quant) begin
        if (i < QUANT_LANES)
          addend = PRODUCT_BITS'(mac_round);
      end
      else begin
        for (int p = 0; p < PHASES; p++) begin
          if (mac_phase == PHASE_BITS'(p)) begin
            case ({mac_pass2, term_bit[i % 4]})
              2'b00: addend = PRODUCT_BITS'(transform_addend(p, i, 1'b0, 1'b0));
              2'b01: addend = PRODUCT_BITS'(transform_addend(p, i, 1'b0, 1'b1));
              2'b10: addend = PRODUCT_BITS'(transform_addend(p, i, 1'b1, 1'b0));
              default: addend = PRODUCT_BITS'(transform_addend(p, i, 1'b1, 1'b1));
            endcase
          end
        end
      end
    end

    bfly_multiplier #(
      .PRODUCT_BITS (PRODUCT_BITS),
      .DIGITS       (DIGITS)
    ) u_multiplier (
      .multiplicand  (multiplicand),
      .digit_neg     (digit_neg),
      .digit_one     (digit_one),
      .digit_two     (digit_two),
      .addend        (addend),
      .product_sum   (product_sum),
      .product_carry (product_carry)
    );

    always_ff @(posedge pipe_clk) begin
      sum_reg <= product_sum;
      carry_reg <= product_carry;
    end

    assign held_sum[i] = 30'(sum_reg);
    assign held_carry[i] = 30'(carry_reg);
  end

  // Stage b control
  logic                  sum_valid;
  logic                  sum_quant;
  logic                  sum_pass2;
  logic [PHASE_BITS-1:0] sum_phase;
  logic [3:0]            sum_shift;

  always_ff @(posedge pipe_clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= mac_valid;
    sum_quant <= mac_quant;
    sum_pass2 <= mac_pass2;
    sum_phase <= mac_phase;
    sum_shift <= mac_shift;
  end

  // Stage b: row outputs, eight vectors to two, then one add
  function automatic logic [25:0] lane_sum(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [25:0] lane_carry(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return 26'({(a & b) | (a & c) | (b & c), 1'b0});
  endfunction

  logic [15:0] lane_value [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [25:0] vector [8];
    logic [25:0] sum_1 [2];
    logic [25:0] carry_1 [2];
    logic [25:0] sum_2 [2];
    logic [25:0] carry_2 [2];
    logic [25:0] sum_3;
    logic [25:0] carry_3;
    logic [25:0] sum_4;
    logic [25:0] carry_4;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar m = 0; m < 4; m++) begin : g_term
      assign vector[2*m] = held_sum[4*l+m][25:0];
      assign vector[2*m+1] = held_carry[4*l+m][25:0];
    end

    for (genvar g = 0; g < 2; g++) begin : g_level1
      assign sum_1[g] = lane_sum(vector[3*g], vector[3*g+1], vector[3*g+2]);
      assign carry_1[g] = lane_carry(vector[3*g], vector[3*g+1], vector[3*g+2]);
    end

    assign sum_2[0] = lane_sum(sum_1[0], carry_1[0], sum_1[1]);
    assign carry_2[0] = lane_carry(sum_1[0], carry_1[0], sum_1[1]);
    assign sum_2[1] = lane_sum(carry_1[1], vector[6], vector[7]);
    assign carry_2[1] = lane_carry(carry_1[1], vector[6], vector[7]);
    assign sum_3 = lane_sum(sum_2[0], carry_2[0], sum_2[1]);
    assign carry_3 = lane_carry(sum_2[0], carry_2[0], sum_2[1]);
    assign sum_4 = lane_sum(sum_3, carry_3, carry_2[1]);
    assign carry_4 = lane_carry(sum_3, carry_3, carry_2[1]);
    assign total = sum_4 + carry_4;

    always_comb begin
      if (sum_pass2) begin
        if (total[25] != total[24])
          lane_value[l] = total[25] ? 16'h8000 : 16'h7fff;
        else
          lane_value[l] = total[24:9];
      end
      else if (total[25:17] != {9{total[25]}})
        lane_value[l] = total[25] ? 16'h8000 : 16'h7fff;
      else
        lane_value[l] = total[17:2];
    end
  end

  // Stage b: quantized values
  logic [15:0] quant_value [QUANT_LANES];

  for (genvar q = 0; q < QUANT_LANES; q++) begin : g_quant
    logic signed [29:0] rounded;
    logic signed [29:0] shifted;

    assign rounded = held_sum[q] + held_carry[q];
    assign shifted = rounded >>> sum_shift;

    always_comb begin
      if (shifted[29:15] != {15{shifted[29]}})
        quant_value[q] = shifted[29] ? 16'h8000 : 16'h7fff;
      else
        quant_value[q] = shifted[15:0];
    end
  end

  // Output chain, one stage per phase
  logic [15:0] stage_value [8];
  logic [15:0] chain [1:PHASES][8];

  always_comb begin
    for (int j = 0; j < 8; j++)
      stage_value[j] = sum_quant ? quant_value[j] : lane_value[position_lane(j)];
  end

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 8; j++) begin
      chain[1][j] <= stage_value[j];
      for (int k = 1; k < PHASES; k++) begin
        if (sum_valid && !sum_quant && sum_phase == PHASE_BITS'(k) && position_phase(j) == k)
          chain[k+1][j] <= stage_value[j];
        else
          chain[k+1][j] <= chain[k][j];
      end
    end
  end

  // Bank pair write
  assign wr_valid = control_tr2[LAST] || control_quant[LAST];
  assign wr_bank_lo = control_bank_lo[LAST];
  assign wr_bank_hi = control_bank_hi[LAST];
  assign wr_idx = control_index[LAST];

  always_comb begin
    for (int j = 0; j < 8; j++)
      wr_data[16*j +: 16] = chain[PHASES][j];
  end

  // Transpose buffers, one clock gate per column
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic        column_clk;
      logic [15:0] element [8];

      vpu_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (land_tr1 && land_buffer == 1'(b) && land_row == 3'(c)),
        .test_enable (scan_en),
        .gclk        (column_clk)
      );

      always_ff @(posedge column_clk) begin
        for (int j = 0; j < 8; j++)
          element[j] <= chain[PHASES][j];
      end

      for (genvar j = 0; j < 8; j++) begin : g_element
        assign buffer_value[b][j][c] = element[j];
      end
    end
  end

endmodule
