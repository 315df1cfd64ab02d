module ce_antenna (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        tone_valid,
  input  logic [23:0] tone_data,

  input  logic        sym_start,
  input  logic        sym_accept,
  input  logic [30:0] sym_gold_x1,
  input  logic [30:0] sym_gold_x2,
  input  logic [3:0]  cfg_port_enable,
  input  logic [6:0]  cfg_window_pre,
  input  logic [7:0]  cfg_window_post,
  input  logic        sym_commit,
  input  logic        sym_discard,

  output logic        stat_ingest_ready,
  output logic        stat_ingest_done,
  output logic [3:0]  stat_port_ready,

  output logic        cir_valid,
  output logic        cir_comb,
  output logic [7:0]  cir_index,
  output logic [31:0] cir_data,
  output logic        cir_last,

  input  logic        rd_request,
  input  logic [1:0]  rd_port,
  input  logic        rd_credit,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last
);

  logic        rst_n;

  logic        tone_valid_q;
  logic [23:0] tone_data_q;
  logic        sym_start_q;
  logic        sym_accept_q;
  logic [30:0] sym_gold_x1_q;
  logic [30:0] sym_gold_x2_q;
  logic [3:0]  cfg_port_enable_q;
  logic [6:0]  cfg_window_pre_q;
  logic [7:0]  cfg_window_post_q;
  logic        sym_commit_q;
  logic        sym_discard_q;
  logic        rd_request_q;
  logic [1:0]  rd_port_q;
  logic        rd_credit_q;

  logic        ingest_open;
  logic        ingest_done;
  logic        gold_advance;
  logic        c_even;
  logic        c_odd;
  logic [1:0]  ingest_write_enable;
  logic [7:0]  ingest_write_address;
  logic [31:0] ingest_write_data;

  logic        fft_start;
  logic        fft_inverse;
  logic        fft_comb;
  logic        fft_odd_port;
  logic [6:0]  fft_window_pre;
  logic [7:0]  fft_window_post;
  logic [2:0]  fft_source;
  logic [2:0]  fft_destination;
  logic        fft_done;
  logic        fft_first_stage;
  logic        fft_last_stage;
  logic        fft_read_enable;
  logic [7:0]  fft_read_address;
  logic [31:0] fft_read_data;
  logic        fft_write_enable;
  logic [7:0]  fft_write_address;
  logic [31:0] fft_write_data;

  logic        stream_start;
  logic        stream_done;
  logic [1:0]  done_port;
  logic        readback_read_enable;
  logic        readback_read_odd;
  logic [7:0]  readback_read_address;
  logic [31:0] read_data_i1;
  logic [31:0] read_data_w;

  // reset
  ce_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_n)
  );

  // chains are stitched in by the flow, so the RTL ties their outputs low
  assign scan_out = 4'd0;

  // input registers
  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      sym_start_q <= 1'b0;
      sym_commit_q <= 1'b0;
      sym_discard_q <= 1'b0;
      rd_request_q <= 1'b0;
      rd_credit_q <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
      sym_start_q <= sym_start;
      sym_commit_q <= sym_commit;
      sym_discard_q <= sym_discard;
      rd_request_q <= rd_request;
      rd_credit_q <= rd_credit;
    end

  always_ff @(posedge core_clk) begin
    tone_data_q <= tone_data;
    sym_accept_q <= sym_accept;
    cfg_port_enable_q <= cfg_port_enable;
    cfg_window_pre_q <= cfg_window_pre;
    cfg_window_post_q <= cfg_window_post;
    rd_port_q <= rd_port;
  end

  // the Gold registers are valid only with sym_start and are loaded a cycle later
  always_ff @(posedge core_clk)
    if (sym_start) begin
      sym_gold_x1_q <= sym_gold_x1;
      sym_gold_x2_q <= sym_gold_x2;
    end

  // sequencer
  ce_antenna_seq u_seq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .sym_start         (sym_start_q),
    .sym_accept        (sym_accept_q),
    .sym_commit        (sym_commit_q),
    .sym_discard       (sym_discard_q),
    .cfg_port_enable   (cfg_port_enable_q),
    .cfg_window_pre    (cfg_window_pre_q),
    .cfg_window_post   (cfg_window_post_q),
    .ingest_open       (ingest_open),
    .ingest_done       (ingest_done),
    .fft_start         (fft_start),
    .fft_inverse       (fft_inverse),
    .fft_comb          (fft_comb),
    .fft_odd_port      (fft_odd_port),
    .fft_window_pre    (fft_window_pre),
    .fft_window_post   (fft_window_post),
    .fft_source        (fft_source),
    .fft_destination   (fft_destination),
    .fft_first_stage   (fft_first_stage),
    .fft_done          (fft_done),
    .rd_request        (rd_request_q),
    .rd_port           (rd_port_q),
    .stream_start      (stream_start),
    .stream_done       (stream_done),
    .done_port         (done_port),
    .stat_ingest_ready (stat_ingest_ready),
    .stat_port_ready   (stat_port_ready)
  );

  // ingest
  ce_gold u_gold (
    .clk      (core_clk),
    .load     (ingest_open),
    .x1_start (sym_gold_x1_q),
    .x2_start (sym_gold_x2_q),
    .advance  (gold_advance),
    .c_even   (c_even),
    .c_odd    (c_odd)
  );

  ce_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .open          (ingest_open),
    .discard       (sym_discard_q),
    .tone_valid    (tone_valid_q),
    .tone_data     (tone_data_q),
    .c_even        (c_even),
    .c_odd         (c_odd),
    .advance       (gold_advance),
    .done          (ingest_done),
    .write_enable  (ingest_write_enable),
    .write_address (ingest_write_address),
    .write_data    (ingest_write_data)
  );

  assign stat_ingest_done = ingest_done;

  // transform
  ce_fft u_fft (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (fft_start),
    .inverse       (fft_inverse),
    .odd_port      (fft_odd_port),
    .window_pre    (fft_window_pre),
    .window_post   (fft_window_post),
    .busy          (),
    .done          (fft_done),
    .first_stage   (fft_first_stage),
    .read_enable   (fft_read_enable),
    .read_address  (fft_read_address),
    .read_data     (fft_read_data),
    .write_enable  (fft_write_enable),
    .write_address (fft_write_address),
    .write_data    (fft_write_data),
    .last_stage    (fft_last_stage)
  );

  // banks
  ce_antenna_banks u_banks (
    .clk                   (core_clk),
    .ingest_write_enable   (ingest_write_enable),
    .ingest_write_address  (ingest_write_address),
    .ingest_write_data     (ingest_write_data),
    .fft_source            (fft_source),
    .fft_destination       (fft_destination),
    .fft_first_stage       (fft_first_stage),
    .fft_read_enable       (fft_read_enable),
    .fft_read_address      (fft_read_address),
    .fft_read_data         (fft_read_data),
    .fft_write_enable      (fft_write_enable),
    .fft_write_address     (fft_write_address),
    .fft_write_data        (fft_write_data),
    .readback_read_enable  (readback_read_enable),
    .readback_read_odd     (readback_read_odd),
    .readback_read_address (readback_read_address),
    .read_data_i1          (read_data_i1),
    .read_data_w           (read_data_w)
  );

  // streams
  ce_readback u_readback (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .fft_write_enable  (fft_write_enable),
    .fft_last_stage    (fft_last_stage),
    .fft_inverse       (fft_inverse),
    .fft_comb          (fft_comb),
    .fft_write_address (fft_write_address),
    .fft_write_data    (fft_write_data),
    .cir_valid         (cir_valid),
    .cir_comb          (cir_comb),
    .cir_index         (cir_index),
    .cir_data          (cir_data),
    .cir_last          (cir_last),
    .stream_start      (stream_start),
    .stream_port       (rd_port_q),
    .credit            (rd_credit_q),
    .stream_done       (stream_done),
    .done_port         (done_port),
    .read_enable       (readback_read_enable),
    .read_odd          (readback_read_odd),
    .read_address      (readback_read_address),
    .read_data_i1      (read_data_i1),
    .read_data_w       (read_data_w),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_last           (rd_last)
  );

endmodule
