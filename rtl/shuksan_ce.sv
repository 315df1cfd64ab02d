module shuksan_ce #(
  parameter int unsigned NODE_ID = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        tone0_valid,
  input  logic [23:0] tone0_data,
  input  logic        tone1_valid,
  input  logic [23:0] tone1_data,
  input  logic        tone2_valid,
  input  logic [23:0] tone2_data,
  input  logic        tone3_valid,
  input  logic [23:0] tone3_data,
  input  logic        tone_start,
  input  logic [4:0]  tone_slot,
  input  logic [3:0]  tone_symbol,

  output logic        est_valid,
  input  logic        est_ready,
  output logic [63:0] est_data,
  output logic [1:0]  est_antenna,
  output logic [1:0]  est_port,
  output logic [7:0]  est_index,
  output logic        est_last,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  // reset synchronizers of the top's two domains
  ce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  // The tables' control registers are cleared synchronously from a copy of
  // the core reset whose assertion is synchronized as well, since the tables
  // keep their contents through a core reset.
  logic table_rst_n;

  ce_sync u_table_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (table_rst_n)
  );

  ce_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_sync_n)
  );

  // tone pipeline
  logic        tone_start_pin;
  logic [4:0]  tone_slot_pin;
  logic [3:0]  tone_symbol_pin;
  logic [3:0]  tone_seen;
  logic [3:0]  near_tone_valid;
  logic [95:0] near_tone_data;

  ce_tone_pipe u_tone_pipe (
    .core_clk             (core_clk),
    .rst_n                (core_rst_sync_n),
    .tone_valid           ({tone3_valid, tone2_valid, tone1_valid, tone0_valid}),
    .tone_data            ({tone3_data, tone2_data, tone1_data, tone0_data}),
    .tone_start           (tone_start),
    .tone_slot            (tone_slot),
    .tone_symbol          (tone_symbol),
    .tone_start_pin       (tone_start_pin),
    .tone_slot_pin        (tone_slot_pin),
    .tone_symbol_pin      (tone_symbol_pin),
    .tone_seen            (tone_seen),
    .partition_tone_valid (near_tone_valid),
    .partition_tone_data  (near_tone_data)
  );

  // ring node and register file
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_busy;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_read_data;

  ce_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_rst_raw_n (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_raw_n (core_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_busy       (reg_busy),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data)
  );

  logic        table_request;
  logic        table_write;
  logic        table_number;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_ack;
  logic [63:0] table_read_data;

  logic        header_latched;
  logic        event_overrun;
  logic        event_discard;
  logic        event_lead;
  logic        event_stray;
  logic        event_accepted;
  logic        event_dropped;
  logic        event_class_valid;
  logic [1:0]  event_class_index;
  logic [1:0]  table_in_use;

  logic [15:0] n_id;
  logic        n_scid;
  logic [3:0]  port_enable;
  logic [6:0]  window_pre;
  logic [7:0]  window_post;
  logic [15:0] threshold0;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic        table_select_next;
  logic [30:0] gold_x1;
  logic [30:0] gold_r2;

  ce_regs u_regs (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .table_rst_n       (table_rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_busy          (reg_busy),
    .reg_done          (reg_done),
    .reg_error         (reg_error),
    .reg_read_data     (reg_read_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_number      (table_number),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_ack         (table_ack),
    .table_read_data   (table_read_data),
    .header_snapshot   (header_latched),
    .event_overrun     (event_overrun),
    .event_discard     (event_discard),
    .event_lead        (event_lead),
    .event_stray       (event_stray),
    .event_accepted    (event_accepted),
    .event_dropped     (event_dropped),
    .event_class_valid (event_class_valid),
    .class_index       (event_class_index),
    .table_in_use      (table_in_use),
    .n_id              (n_id),
    .n_scid            (n_scid),
    .port_enable       (port_enable),
    .window_pre        (window_pre),
    .window_post       (window_post),
    .threshold0        (threshold0),
    .threshold1        (threshold1),
    .threshold2        (threshold2),
    .table_select_next (table_select_next),
    .gold_x1           (gold_x1),
    .gold_r2           (gold_r2)
  );

  // symbol header
  logic        header_valid;
  logic [30:0] header_gold_x1;
  logic [30:0] header_gold_x2;
  logic [3:0]  header_port_enable;
  logic [6:0]  header_window_pre;
  logic [7:0]  header_window_post;
  logic [15:0] header_threshold0;
  logic [15:0] header_threshold1;
  logic [15:0] header_threshold2;
  logic        header_table_select;

  ce_cinit u_cinit (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .tone_start_pin      (tone_start_pin),
    .tone_slot_pin       (tone_slot_pin),
    .tone_symbol_pin     (tone_symbol_pin),
    .n_id                (n_id),
    .n_scid              (n_scid),
    .port_enable         (port_enable),
    .window_pre          (window_pre),
    .window_post         (window_post),
    .threshold0          (threshold0),
    .threshold1          (threshold1),
    .threshold2          (threshold2),
    .table_select_next   (table_select_next),
    .gold_x1             (gold_x1),
    .gold_r2             (gold_r2),
    .header_valid        (header_valid),
    .header_gold_x1      (header_gold_x1),
    .header_gold_x2      (header_gold_x2),
    .header_port_enable  (header_port_enable),
    .header_window_pre   (header_window_pre),
    .header_window_post  (header_window_post),
    .header_threshold0   (header_threshold0),
    .header_threshold1   (header_threshold1),
    .header_threshold2   (header_threshold2),
    .header_table_select (header_table_select)
  );

  // scheduler
  logic [3:0]        stat_ingest_ready;
  logic [3:0]        stat_ingest_done;
  logic [3:0][3:0]   stat_port_ready;
  logic [3:0]        cir_valid;
  logic [3:0]        cir_comb;
  logic [3:0][7:0]   cir_index;
  logic [3:0][31:0]  cir_data;
  logic [3:0]        cir_last;
  logic [3:0]        rd_valid;
  logic [3:0][31:0]  rd_data;
  logic [3:0]        rd_last;

  logic        class_valid;
  logic [1:0]  class_index;
  logic        interp_load_done;
  logic        interp_stream_done;
  logic        fifo_pop;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        receive_last;

  logic        sym_start;
  logic        sym_accept;
  logic [30:0] sym_gold_x1;
  logic [30:0] sym_gold_x2;
  logic [3:0]  cfg_port_enable;
  logic [6:0]  cfg_window_pre;
  logic [7:0]  cfg_window_post;
  logic        sym_commit;
  logic        sym_discard;
  logic [3:0]  rd_request;
  logic [1:0]  rd_port;
  logic [3:0]  rd_credit;

  logic        dse_start;
  logic [3:0]  dse_port_enable;
  logic [6:0]  dse_window_pre;
  logic [7:0]  dse_window_post;
  logic [15:0] dse_threshold0;
  logic [15:0] dse_threshold1;
  logic [15:0] dse_threshold2;

  logic        load_start;
  logic        load_table;
  logic [1:0]  load_class;
  logic [1:0]  receive_antenna;
  logic [1:0]  receive_port;

  ce_sched u_sched (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .tone_start_pin      (tone_start_pin),
    .tone_seen           (tone_seen),
    .header_valid        (header_valid),
    .header_gold_x1      (header_gold_x1),
    .header_gold_x2      (header_gold_x2),
    .header_port_enable  (header_port_enable),
    .header_window_pre   (header_window_pre),
    .header_window_post  (header_window_post),
    .header_threshold0   (header_threshold0),
    .header_threshold1   (header_threshold1),
    .header_threshold2   (header_threshold2),
    .header_table_select (header_table_select),
    .stat_ingest_ready   (stat_ingest_ready),
    .stat_ingest_done    (stat_ingest_done),
    .stat_port_ready     (stat_port_ready),
    .class_valid         (class_valid),
    .class_index         (class_index),
    .interp_load_done    (interp_load_done),
    .interp_stream_done  (interp_stream_done),
    .fifo_pop            (fifo_pop),
    .receive_last        (receive_last),
    .sym_start           (sym_start),
    .sym_accept          (sym_accept),
    .sym_gold_x1         (sym_gold_x1),
    .sym_gold_x2         (sym_gold_x2),
    .cfg_port_enable     (cfg_port_enable),
    .cfg_window_pre      (cfg_window_pre),
    .cfg_window_post     (cfg_window_post),
    .sym_commit          (sym_commit),
    .sym_discard         (sym_discard),
    .rd_request          (rd_request),
    .rd_port             (rd_port),
    .rd_credit           (rd_credit),
    .dse_start           (dse_start),
    .dse_port_enable     (dse_port_enable),
    .dse_window_pre      (dse_window_pre),
    .dse_window_post     (dse_window_post),
    .dse_threshold0      (dse_threshold0),
    .dse_threshold1      (dse_threshold1),
    .dse_threshold2      (dse_threshold2),
    .event_overrun       (event_overrun),
    .event_discard       (event_discard),
    .event_lead          (event_lead),
    .event_stray         (event_stray),
    .event_accepted      (event_accepted),
    .event_dropped       (event_dropped),
    .event_class_valid   (event_class_valid),
    .event_class_index   (event_class_index),
    .header_latched      (header_latched),
    .table_in_use        (table_in_use),
    .load_start          (load_start),
    .load_table          (load_table),
    .load_class          (load_class),
    .receive_antenna     (receive_antenna),
    .receive_port        (receive_port)
  );

  // delay-spread estimator
  ce_dse u_dse (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .start       (dse_start),
    .port_enable (dse_port_enable),
    .window_pre  (dse_window_pre),
    .window_post (dse_window_post),
    .threshold0  (dse_threshold0),
    .threshold1  (dse_threshold1),
    .threshold2  (dse_threshold2),
    .cir_valid   (cir_valid),
    .cir_comb    (cir_comb),
    .cir_last    (cir_last),
    .cir_index   (cir_index),
    .cir_data    (cir_data),
    .class_valid (class_valid),
    .class_index (class_index)
  );

  // crossbar, coefficient tables, interpolator and output buffer
  ce_xbar u_xbar (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .receive_antenna (receive_antenna),
    .receive_last    (receive_last),
    .fifo_pop        (fifo_pop),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data)
  );

  logic        coef_valid;
  logic [4:0]  coef_address;
  logic [63:0] coef_data;

  ce_coef_bank u_coef_bank (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .table_rst_n      (table_rst_n),
    .load_start       (load_start),
    .load_table       (load_table),
    .load_class       (load_class),
    .coef_valid       (coef_valid),
    .coef_address     (coef_address),
    .coef_data        (coef_data),
    .interp_load_done (interp_load_done),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_number     (table_number),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_ack        (table_ack),
    .table_read_data  (table_read_data)
  );

  logic        out_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_antenna;
  logic [1:0]  out_port;
  logic        out_last;

  ce_interp u_interp (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .receive_antenna    (receive_antenna),
    .receive_port       (receive_port),
    .coef_valid         (coef_valid),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .out_ready          (out_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_antenna        (out_antenna),
    .out_port           (out_port),
    .out_last           (out_last),
    .interp_stream_done (interp_stream_done)
  );

  ce_out u_out (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (out_valid),
    .in_data     (out_data),
    .in_antenna  (out_antenna),
    .in_port     (out_port),
    .in_last     (out_last),
    .in_ready    (out_ready),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_antenna (est_antenna),
    .est_port    (est_port),
    .est_index   (est_index),
    .est_last    (est_last),
    .est_ready   (est_ready)
  );

  // stage N, one register beside every partition pin
  logic [3:0]        near_sym_start;
  logic [3:0]        near_sym_accept;
  logic [3:0][30:0]  near_sym_gold_x1;
  logic [3:0][30:0]  near_sym_gold_x2;
  logic [3:0][3:0]   near_cfg_port_enable;
  logic [3:0][6:0]   near_cfg_window_pre;
  logic [3:0][7:0]   near_cfg_window_post;
  logic [3:0]        near_sym_commit;
  logic [3:0]        near_sym_discard;
  logic [3:0]        near_rd_request;
  logic [3:0][1:0]   near_rd_port;
  logic [3:0]        near_rd_credit;

  logic [3:0]        ant_stat_ingest_ready;
  logic [3:0]        ant_stat_ingest_done;
  logic [3:0][3:0]   ant_stat_port_ready;
  logic [3:0]        near_cir_valid;
  logic [3:0]        near_cir_comb;
  logic [3:0][7:0]   near_cir_index;
  logic [3:0][31:0]  near_cir_data;
  logic [3:0]        near_cir_last;
  logic [3:0]        ant_cir_valid;
  logic [3:0]        ant_cir_comb;
  logic [3:0][7:0]   ant_cir_index;
  logic [3:0][31:0]  ant_cir_data;
  logic [3:0]        ant_cir_last;
  logic [3:0]        ant_rd_valid;
  logic [3:0][31:0]  ant_rd_data;
  logic [3:0]        ant_rd_last;

  for (genvar a = 0; a < 4; a++) begin : g_near
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        near_sym_start[a] <= 1'b0;
        near_sym_commit[a] <= 1'b0;
        near_sym_discard[a] <= 1'b0;
        near_rd_request[a] <= 1'b0;
        near_rd_credit[a] <= 1'b0;
        stat_ingest_ready[a] <= 1'b0;
        stat_ingest_done[a] <= 1'b0;
        stat_port_ready[a] <= '0;
        near_cir_valid[a] <= 1'b0;
        rd_valid[a] <= 1'b0;
      end else begin
        near_sym_start[a] <= sym_start;
        near_sym_commit[a] <= sym_commit;
        near_sym_discard[a] <= sym_discard;
        near_rd_request[a] <= rd_request[a];
        near_rd_credit[a] <= rd_credit[a];
        stat_ingest_ready[a] <= ant_stat_ingest_ready[a];
        stat_ingest_done[a] <= ant_stat_ingest_done[a];
        stat_port_ready[a] <= ant_stat_port_ready[a];
        near_cir_valid[a] <= ant_cir_valid[a];
        rd_valid[a] <= ant_rd_valid[a];
      end
    end

    always_ff @(posedge core_clk) begin
      near_sym_accept[a] <= sym_accept;
      near_sym_gold_x1[a] <= sym_gold_x1;
      near_sym_gold_x2[a] <= sym_gold_x2;
      near_cfg_port_enable[a] <= cfg_port_enable;
      near_cfg_window_pre[a] <= cfg_window_pre;
      near_cfg_window_post[a] <= cfg_window_post;
      near_rd_port[a] <= rd_port;
      near_cir_comb[a] <= ant_cir_comb[a];
      near_cir_index[a] <= ant_cir_index[a];
      near_cir_data[a] <= ant_cir_data[a];
      near_cir_last[a] <= ant_cir_last[a];
      rd_data[a] <= ant_rd_data[a];
      rd_last[a] <= ant_rd_last[a];
    end

    // The taps have no ready, so a second register in the channel costs
    // nothing but a cycle. It halves the wire from the north partitions to
    // the estimator in the south strip.
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        cir_valid[a] <= 1'b0;
      end else begin
        cir_valid[a] <= near_cir_valid[a];
      end
    end

    always_ff @(posedge core_clk) begin
      cir_comb[a] <= near_cir_comb[a];
      cir_index[a] <= near_cir_index[a];
      cir_data[a] <= near_cir_data[a];
      cir_last[a] <= near_cir_last[a];
    end
  end

  // antenna partitions, chains 4a to 4a + 3 through u_ant(a)
  ce_antenna u_ant0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .tone_valid        (near_tone_valid[0]),
    .tone_data         (near_tone_data[23:0]),
    .sym_start         (near_sym_start[0]),
    .sym_accept        (near_sym_accept[0]),
    .sym_gold_x1       (near_sym_gold_x1[0]),
    .sym_gold_x2       (near_sym_gold_x2[0]),
    .cfg_port_enable   (near_cfg_port_enable[0]),
    .cfg_window_pre    (near_cfg_window_pre[0]),
    .cfg_window_post   (near_cfg_window_post[0]),
    .sym_commit        (near_sym_commit[0]),
    .sym_discard       (near_sym_discard[0]),
    .stat_ingest_ready (ant_stat_ingest_ready[0]),
    .stat_ingest_done  (ant_stat_ingest_done[0]),
    .stat_port_ready   (ant_stat_port_ready[0]),
    .cir_valid         (ant_cir_valid[0]),
    .cir_comb          (ant_cir_comb[0]),
    .cir_index         (ant_cir_index[0]),
    .cir_data          (ant_cir_data[0]),
    .cir_last          (ant_cir_last[0]),
    .rd_request        (near_rd_request[0]),
    .rd_port           (near_rd_port[0]),
    .rd_credit         (near_rd_credit[0]),
    .rd_valid          (ant_rd_valid[0]),
    .rd_data           (ant_rd_data[0]),
    .rd_last           (ant_rd_last[0])
  );

  ce_antenna u_ant1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .tone_valid        (near_tone_valid[1]),
    .tone_data         (near_tone_data[47:24]),
    .sym_start         (near_sym_start[1]),
    .sym_accept        (near_sym_accept[1]),
    .sym_gold_x1       (near_sym_gold_x1[1]),
    .sym_gold_x2       (near_sym_gold_x2[1]),
    .cfg_port_enable   (near_cfg_port_enable[1]),
    .cfg_window_pre    (near_cfg_window_pre[1]),
    .cfg_window_post   (near_cfg_window_post[1]),
    .sym_commit        (near_sym_commit[1]),
    .sym_discard       (near_sym_discard[1]),
    .stat_ingest_ready (ant_stat_ingest_ready[1]),
    .stat_ingest_done  (ant_stat_ingest_done[1]),
    .stat_port_ready   (ant_stat_port_ready[1]),
    .cir_valid         (ant_cir_valid[1]),
    .cir_comb          (ant_cir_comb[1]),
    .cir_index         (ant_cir_index[1]),
    .cir_data          (ant_cir_data[1]),
    .cir_last          (ant_cir_last[1]),
    .rd_request        (near_rd_request[1]),
    .rd_port           (near_rd_port[1]),
    .rd_credit         (near_rd_credit[1]),
    .rd_valid          (ant_rd_valid[1]),
    .rd_data           (ant_rd_data[1]),
    .rd_last           (ant_rd_last[1])
  );

  ce_antenna u_ant2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .tone_valid        (near_tone_valid[2]),
    .tone_data         (near_tone_data[71:48]),
    .sym_start         (near_sym_start[2]),
    .sym_accept        (near_sym_accept[2]),
    .sym_gold_x1       (near_sym_gold_x1[2]),
    .sym_gold_x2       (near_sym_gold_x2[2]),
    .cfg_port_enable   (near_cfg_port_enable[2]),
    .cfg_window_pre    (near_cfg_window_pre[2]),
    .cfg_window_post   (near_cfg_window_post[2]),
    .sym_commit        (near_sym_commit[2]),
    .sym_discard       (near_sym_discard[2]),
    .stat_ingest_ready (ant_stat_ingest_ready[2]),
    .stat_ingest_done  (ant_stat_ingest_done[2]),
    .stat_port_ready   (ant_stat_port_ready[2]),
    .cir_valid         (ant_cir_valid[2]),
    .cir_comb          (ant_cir_comb[2]),
    .cir_index         (ant_cir_index[2]),
    .cir_data          (ant_cir_data[2]),
    .cir_last          (ant_cir_last[2]),
    .rd_request        (near_rd_request[2]),
    .rd_port           (near_rd_port[2]),
    .rd_credit         (near_rd_credit[2]),
    .rd_valid          (ant_rd_valid[2]),
    .rd_data           (ant_rd_data[2]),
    .rd_last           (ant_rd_last[2])
  );

  ce_antenna u_ant3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .tone_valid        (near_tone_valid[3]),
    .tone_data         (near_tone_data[95:72]),
    .sym_start         (near_sym_start[3]),
    .sym_accept        (near_sym_accept[3]),
    .sym_gold_x1       (near_sym_gold_x1[3]),
    .sym_gold_x2       (near_sym_gold_x2[3]),
    .cfg_port_enable   (near_cfg_port_enable[3]),
    .cfg_window_pre    (near_cfg_window_pre[3]),
    .cfg_window_post   (near_cfg_window_post[3]),
    .sym_commit        (near_sym_commit[3]),
    .sym_discard       (near_sym_discard[3]),
    .stat_ingest_ready (ant_stat_ingest_ready[3]),
    .stat_ingest_done  (ant_stat_ingest_done[3]),
    .stat_port_ready   (ant_stat_port_ready[3]),
    .cir_valid         (ant_cir_valid[3]),
    .cir_comb          (ant_cir_comb[3]),
    .cir_index         (ant_cir_index[3]),
    .cir_data          (ant_cir_data[3]),
    .cir_last          (ant_cir_last[3]),
    .rd_request        (near_rd_request[3]),
    .rd_port           (near_rd_port[3]),
    .rd_credit         (near_rd_credit[3]),
    .rd_valid          (ant_rd_valid[3]),
    .rd_data           (ant_rd_data[3]),
    .rd_last           (ant_rd_last[3])
  );

  // The top's own chains 16 to 22 (core_clk) and 23 (ring_clk) are stitched by
  // the flow, so their outputs are tied low here.
  assign scan_out[23:16] = '0;

endmodule
