module vpu
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // West edge, AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // North edge, pixel port
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  output logic        pix_ready,

  // South edge, result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // Scan
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic rst;
  logic hrst;

  vpu_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // hresetn is released on an hclk edge by the fabric, so it is used directly
  assign hrst = ~hresetn;

  // AHB side
  logic         h_cmd_req;
  logic [1:0]   h_cmd_type;
  logic [17:0]  h_cmd_launch;
  logic [5:0]   h_cmd_line;
  logic [255:0] h_cmd_data;
  logic         h_cmd_done;
  logic         h_cmd_accept;
  logic         h_cmd_reset;
  logic [37:0]  h_state;
  logic         h_event_valid;
  logic [1:0]   h_event_thread;
  logic [3:0]   h_event_code;
  logic [7:0]   h_event_pc;
  logic         h_core_in_reset;

  ahb_if u_ahb (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .h_cmd_req       (h_cmd_req),
    .h_cmd_type      (h_cmd_type),
    .h_cmd_launch    (h_cmd_launch),
    .h_cmd_line      (h_cmd_line),
    .h_cmd_data      (h_cmd_data),
    .h_cmd_done      (h_cmd_done),
    .h_cmd_accept    (h_cmd_accept),
    .h_cmd_reset     (h_cmd_reset),
    .h_state         (h_state),
    .h_event_valid   (h_event_valid),
    .h_event_thread  (h_event_thread),
    .h_event_code    (h_event_code),
    .h_event_pc      (h_event_pc),
    .h_core_in_reset (h_core_in_reset)
  );

  // Clock-domain crossing
  logic         c_cmd_valid;
  logic [1:0]   c_cmd_type;
  logic [17:0]  c_cmd_launch;
  logic [5:0]   c_cmd_line;
  logic [255:0] c_cmd_data;
  logic         c_cmd_done;
  logic         c_cmd_accept;
  logic [37:0]  c_state;
  logic         c_event_valid;
  logic [1:0]   c_event_thread;
  logic [3:0]   c_event_code;
  logic [7:0]   c_event_pc;
  logic         c_event_ack;

  cdc u_cdc (
    .hclk            (hclk),
    .hrst            (hrst),
    .h_cmd_req       (h_cmd_req),
    .h_cmd_type      (h_cmd_type),
    .h_cmd_launch    (h_cmd_launch),
    .h_cmd_line      (h_cmd_line),
    .h_cmd_data      (h_cmd_data),
    .h_cmd_done      (h_cmd_done),
    .h_cmd_accept    (h_cmd_accept),
    .h_cmd_reset     (h_cmd_reset),
    .h_state         (h_state),
    .h_event_valid   (h_event_valid),
    .h_event_thread  (h_event_thread),
    .h_event_code    (h_event_code),
    .h_event_pc      (h_event_pc),
    .h_core_in_reset (h_core_in_reset),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .c_cmd_valid     (c_cmd_valid),
    .c_cmd_type      (c_cmd_type),
    .c_cmd_launch    (c_cmd_launch),
    .c_cmd_line      (c_cmd_line),
    .c_cmd_data      (c_cmd_data),
    .c_cmd_done      (c_cmd_done),
    .c_cmd_accept    (c_cmd_accept),
    .c_state         (c_state),
    .c_event_valid   (c_event_valid),
    .c_event_thread  (c_event_thread),
    .c_event_code    (c_event_code),
    .c_event_pc      (c_event_pc),
    .c_event_ack     (c_event_ack)
  );

  // Thread control
  logic         fw_commit_valid;
  logic         fw_commit_done;
  logic         scl_commit_valid;
  logic         scl_commit_done;
  logic [3:0]   halt_request;
  logic [15:0]  halt_code;
  logic [31:0]  halt_pc;
  logic [3:0]   thread_start;
  logic [31:0]  start_pc;
  logic [3:0]   thread_run;
  logic [3:0]   thread_release;
  logic [23:0]  thread_bank;
  logic [3:0]   own_pixel;
  logic [3:0]   own_result;

  thread_ctl u_thread (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (c_cmd_valid),
    .cmd_type         (c_cmd_type),
    .cmd_launch       (c_cmd_launch),
    .cmd_done         (c_cmd_done),
    .cmd_accept       (c_cmd_accept),
    .cmd_state        (c_state),
    .fw_commit_valid  (fw_commit_valid),
    .fw_commit_done   (fw_commit_done),
    .scl_commit_valid (scl_commit_valid),
    .scl_commit_done  (scl_commit_done),
    .event_valid      (c_event_valid),
    .event_thread     (c_event_thread),
    .event_code       (c_event_code),
    .event_pc         (c_event_pc),
    .event_ack        (c_event_ack),
    .halt_request     (halt_request),
    .halt_code        (halt_code),
    .halt_pc          (halt_pc),
    .thread_start     (thread_start),
    .start_pc         (start_pc),
    .thread_run       (thread_run),
    .thread_release   (thread_release),
    .thread_bank      (thread_bank),
    .own_pixel        (own_pixel),
    .own_result       (own_result)
  );

  // Fetch
  logic [3:0]   head_valid;
  logic [255:0] head_bundle;
  logic [31:0]  head_pc;
  logic [3:0]   issue_take;
  logic [3:0]   issue_redirect;
  logic [31:0]  issue_target;

  fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .thread_start    (thread_start),
    .start_pc        (start_pc),
    .thread_run      (thread_run),
    .issue_take      (issue_take),
    .issue_redirect  (issue_redirect),
    .issue_target    (issue_target),
    .fw_commit_valid (fw_commit_valid),
    .fw_commit_line  (c_cmd_line),
    .fw_commit_data  (c_cmd_data),
    .fw_commit_done  (fw_commit_done),
    .head_valid      (head_valid),
    .head_bundle     (head_bundle),
    .head_pc         (head_pc)
  );

  // Issue
  logic [15:0]  rf_ren;
  logic [95:0]  rf_raddr;
  logic [3:0]   sel_sad0_a;
  logic [3:0]   sel_sad0_b0;
  logic [3:0]   sel_sad0_b1;
  logic [3:0]   sel_sad1_a;
  logic [3:0]   sel_sad1_b0;
  logic [3:0]   sel_sad1_b1;
  logic [3:0]   sel_bfly_lo;
  logic [3:0]   sel_bfly_hi;
  logic [15:0]  sel_store;
  logic [3:0]   load_store;
  logic         sad0_valid;
  logic [1:0]   sad0_thread;
  logic         sad0_first;
  logic         sad0_write;
  logic [2:0]   sad0_off;
  logic [2:0]   sad0_wbank;
  logic [5:0]   sad0_widx;
  logic         sad1_valid;
  logic [1:0]   sad1_thread;
  logic         sad1_first;
  logic         sad1_write;
  logic [2:0]   sad1_off;
  logic [2:0]   sad1_wbank;
  logic [5:0]   sad1_widx;
  logic         bfly_valid;
  logic [3:0]   bfly_op;
  logic [1:0]   bfly_thread;
  logic [2:0]   bfly_row;
  logic [6:0]   bfly_group;
  logic [3:0]   bfly_shift;
  logic [2:0]   bfly_wbank_lo;
  logic [2:0]   bfly_wbank_hi;
  logic [5:0]   bfly_widx;
  logic         bfly_busy;
  logic [3:0]   bfly_tr1_start_ok;
  logic [3:0]   bfly_tr1_has_fill;
  logic [3:0]   bfly_tr2_ready;
  logic [3:0]   bfly_tr2_legal;
  logic         bfly_quant_block;
  logic [3:0]   ls_valid;
  logic [7:0]   ls_op;
  logic [31:0]  ls_word;
  logic [7:0]   ls_thread;
  logic [11:0]  ls_wbank;
  logic [23:0]  ls_widx;
  logic         pix_pop;
  logic         res_send;
  logic         pix_avail;
  logic         res_credit;

  issue u_issue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_bundle       (head_bundle),
    .head_pc           (head_pc),
    .issue_take        (issue_take),
    .issue_redirect    (issue_redirect),
    .issue_target      (issue_target),
    .thread_start      (thread_start),
    .thread_run        (thread_run),
    .thread_bank       (thread_bank),
    .own_pixel         (own_pixel),
    .own_result        (own_result),
    .halt_request      (halt_request),
    .halt_code         (halt_code),
    .halt_pc           (halt_pc),
    .rf_ren            (rf_ren),
    .rf_raddr          (rf_raddr),
    .sel_sad0_a        (sel_sad0_a),
    .sel_sad0_b0       (sel_sad0_b0),
    .sel_sad0_b1       (sel_sad0_b1),
    .sel_sad1_a        (sel_sad1_a),
    .sel_sad1_b0       (sel_sad1_b0),
    .sel_sad1_b1       (sel_sad1_b1),
    .sel_bfly_lo       (sel_bfly_lo),
    .sel_bfly_hi       (sel_bfly_hi),
    .sel_store         (sel_store),
    .load_store        (load_store),
    .sad0_valid        (sad0_valid),
    .sad0_thread       (sad0_thread),
    .sad0_first        (sad0_first),
    .sad0_write        (sad0_write),
    .sad0_off          (sad0_off),
    .sad0_wbank        (sad0_wbank),
    .sad0_widx         (sad0_widx),
    .sad1_valid        (sad1_valid),
    .sad1_thread       (sad1_thread),
    .sad1_first        (sad1_first),
    .sad1_write        (sad1_write),
    .sad1_off          (sad1_off),
    .sad1_wbank        (sad1_wbank),
    .sad1_widx         (sad1_widx),
    .bfly_valid        (bfly_valid),
    .bfly_op           (bfly_op),
    .bfly_thread       (bfly_thread),
    .bfly_row          (bfly_row),
    .bfly_group        (bfly_group),
    .bfly_shift        (bfly_shift),
    .bfly_wbank_lo     (bfly_wbank_lo),
    .bfly_wbank_hi     (bfly_wbank_hi),
    .bfly_widx         (bfly_widx),
    .bfly_busy         (bfly_busy),
    .bfly_tr1_start_ok (bfly_tr1_start_ok),
    .bfly_tr1_has_fill (bfly_tr1_has_fill),
    .bfly_tr2_ready    (bfly_tr2_ready),
    .bfly_tr2_legal    (bfly_tr2_legal),
    .bfly_quant_block  (bfly_quant_block),
    .ls_valid          (ls_valid),
    .ls_op             (ls_op),
    .ls_word           (ls_word),
    .ls_thread         (ls_thread),
    .ls_wbank          (ls_wbank),
    .ls_widx           (ls_widx),
    .pix_pop           (pix_pop),
    .res_send          (res_send),
    .pix_avail         (pix_avail),
    .res_credit        (res_credit)
  );

  // Register banks
  logic [63:0]  sad0_a;
  logic [63:0]  sad0_b0;
  logic [63:0]  sad0_b1;
  logic [63:0]  sad1_a;
  logic [63:0]  sad1_b0;
  logic [63:0]  sad1_b1;
  logic [63:0]  bfly_lo;
  logic [63:0]  bfly_hi;
  logic [255:0] store_data;
  logic         sad0_wvalid;
  logic [2:0]   sad0_wr_bank;
  logic [5:0]   sad0_wr_idx;
  logic [63:0]  sad0_wdata;
  logic         sad1_wvalid;
  logic [2:0]   sad1_wr_bank;
  logic [5:0]   sad1_wr_idx;
  logic [63:0]  sad1_wdata;
  logic         bfly_wvalid;
  logic [2:0]   bfly_wr_bank_lo;
  logic [2:0]   bfly_wr_bank_hi;
  logic [5:0]   bfly_wr_idx;
  logic [127:0] bfly_wdata;
  logic [3:0]   load_wvalid;
  logic [11:0]  load_wbank;
  logic [23:0]  load_widx;
  logic [255:0] load_wdata;

  regfile u_regfile (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rf_ren        (rf_ren),
    .rf_raddr      (rf_raddr),
    .sel_sad0_a    (sel_sad0_a),
    .sel_sad0_b0   (sel_sad0_b0),
    .sel_sad0_b1   (sel_sad0_b1),
    .sel_sad1_a    (sel_sad1_a),
    .sel_sad1_b0   (sel_sad1_b0),
    .sel_sad1_b1   (sel_sad1_b1),
    .sel_bfly_lo   (sel_bfly_lo),
    .sel_bfly_hi   (sel_bfly_hi),
    .sel_store     (sel_store),
    .load_store    (load_store),
    .sad0_a        (sad0_a),
    .sad0_b0       (sad0_b0),
    .sad0_b1       (sad0_b1),
    .sad1_a        (sad1_a),
    .sad1_b0       (sad1_b0),
    .sad1_b1       (sad1_b1),
    .bfly_lo       (bfly_lo),
    .bfly_hi       (bfly_hi),
    .store_data    (store_data),
    .sad0_wvalid   (sad0_wvalid),
    .sad0_wbank    (sad0_wr_bank),
    .sad0_widx     (sad0_wr_idx),
    .sad0_wdata    (sad0_wdata),
    .sad1_wvalid   (sad1_wvalid),
    .sad1_wbank    (sad1_wr_bank),
    .sad1_widx     (sad1_wr_idx),
    .sad1_wdata    (sad1_wdata),
    .bfly_wvalid   (bfly_wvalid),
    .bfly_wbank_lo (bfly_wr_bank_lo),
    .bfly_wbank_hi (bfly_wr_bank_hi),
    .bfly_widx     (bfly_wr_idx),
    .bfly_wdata    (bfly_wdata),
    .load_wvalid   (load_wvalid),
    .load_wbank    (load_wbank),
    .load_widx     (load_widx),
    .load_wdata    (load_wdata)
  );

  // SAD units
  sad u_sad0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .op_valid  (sad0_valid),
    .op_thread (sad0_thread),
    .op_first  (sad0_first),
    .op_write  (sad0_write),
    .op_off    (sad0_off),
    .op_wbank  (sad0_wbank),
    .op_widx   (sad0_widx),
    .opnd_a    (sad0_a),
    .opnd_b0   (sad0_b0),
    .opnd_b1   (sad0_b1),
    .wr_valid  (sad0_wvalid),
    .wr_bank   (sad0_wr_bank),
    .wr_idx    (sad0_wr_idx),
    .wr_data   (sad0_wdata)
  );

  sad u_sad1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .op_valid  (sad1_valid),
    .op_thread (sad1_thread),
    .op_first  (sad1_first),
    .op_write  (sad1_write),
    .op_off    (sad1_off),
    .op_wbank  (sad1_wbank),
    .op_widx   (sad1_widx),
    .opnd_a    (sad1_a),
    .opnd_b0   (sad1_b0),
    .opnd_b1   (sad1_b1),
    .wr_valid  (sad1_wvalid),
    .wr_bank   (sad1_wr_bank),
    .wr_idx    (sad1_wr_idx),
    .wr_data   (sad1_wdata)
  );

  // Butterfly
  butterfly u_bfly (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .op_valid         (bfly_valid),
    .op_code          (bfly_op),
    .op_thread        (bfly_thread),
    .op_row           (bfly_row),
    .op_group         (bfly_group),
    .op_shift         (bfly_shift),
    .op_wbank_lo      (bfly_wbank_lo),
    .op_wbank_hi      (bfly_wbank_hi),
    .op_widx          (bfly_widx),
    .opnd_lo          (bfly_lo),
    .opnd_hi          (bfly_hi),
    .busy             (bfly_busy),
    .tr1_start_ok     (bfly_tr1_start_ok),
    .tr1_has_fill     (bfly_tr1_has_fill),
    .tr2_ready        (bfly_tr2_ready),
    .tr2_legal        (bfly_tr2_legal),
    .quant_block      (bfly_quant_block),
    .thread_release   (thread_release),
    .scl_commit_valid (scl_commit_valid),
    .scl_commit_line  (c_cmd_line),
    .scl_commit_data  (c_cmd_data),
    .scl_commit_done  (scl_commit_done),
    .wr_valid         (bfly_wvalid),
    .wr_bank_lo       (bfly_wr_bank_lo),
    .wr_bank_hi       (bfly_wr_bank_hi),
    .wr_idx           (bfly_wr_idx),
    .wr_data          (bfly_wdata)
  );

  // Local store and ports
  lsu u_lsu (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ls_valid    (ls_valid),
    .ls_op       (ls_op),
    .ls_word     (ls_word),
    .ls_thread   (ls_thread),
    .ls_wbank    (ls_wbank),
    .ls_widx     (ls_widx),
    .pix_pop     (pix_pop),
    .res_send    (res_send),
    .pix_avail   (pix_avail),
    .res_credit  (res_credit),
    .store_data  (store_data),
    .load_wvalid (load_wvalid),
    .load_wbank  (load_wbank),
    .load_widx   (load_widx),
    .load_wdata  (load_wdata),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

endmodule
