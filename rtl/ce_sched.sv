module ce_sched
  import ce_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        tone_start_pin,
  input  logic [3:0]  tone_seen,

  input  logic        header_valid,
  input  logic [30:0] header_gold_x1,
  input  logic [30:0] header_gold_x2,
  input  logic [3:0]  header_port_enable,
  input  logic [6:0]  header_window_pre,
  input  logic [7:0]  header_window_post,
  input  logic [15:0] header_threshold0,
  input  logic [15:0] header_threshold1,
  input  logic [15:0] header_threshold2,
  input  logic        header_table_select,

  input  logic [3:0]  stat_ingest_ready,
  input  logic [3:0]  stat_ingest_done,
  input  logic [15:0] stat_port_ready,

  input  logic        class_valid,
  input  logic [1:0]  class_index,

  input  logic        interp_load_done,
  input  logic        interp_stream_done,
  input  logic        fifo_pop,
  input  logic        receive_last,

  output logic        sym_start,
  output logic        sym_accept,
  output logic [30:0] sym_gold_x1,
  output logic [30:0] sym_gold_x2,
  output logic [3:0]  cfg_port_enable,
  output logic [6:0]  cfg_window_pre,
  output logic [7:0]  cfg_window_post,
  output logic        sym_commit,
  output logic        sym_discard,

  output logic [3:0]  rd_request,
  output logic [1:0]  rd_port,
  output logic [3:0]  rd_credit,

  output logic        dse_start,
  output logic [3:0]  dse_port_enable,
  output logic [6:0]  dse_window_pre,
  output logic [7:0]  dse_window_post,
  output logic [15:0] dse_threshold0,
  output logic [15:0] dse_threshold1,
  output logic [15:0] dse_threshold2,

  output logic        event_overrun,
  output logic        event_discard,
  output logic        event_lead,
  output logic        event_stray,
  output logic        event_accepted,
  output logic        event_dropped,
  output logic        event_class_valid,
  output logic [1:0]  event_class_index,
  output logic        header_latched,
  output logic [1:0]  table_in_use,

  output logic        load_start,
  output logic        load_table,
  output logic [1:0]  load_class,
  output logic [1:0]  receive_antenna,
  output logic [1:0]  receive_port
);

  logic [1:0]        slot_valid;
  logic [1:0]        slot_committed;
  logic [1:0]        slot_classed;
  logic [1:0][3:0]   slot_port_enable;
  logic [1:0][6:0]   slot_window_pre;
  logic [1:0][7:0]   slot_window_post;
  logic [1:0][15:0]  slot_threshold0;
  logic [1:0][15:0]  slot_threshold1;
  logic [1:0][15:0]  slot_threshold2;
  logic [1:0]        slot_table;
  logic [1:0][1:0]   slot_class;
  logic              older_slot;
  logic              ingest_slot;
  logic              dse_slot;

  logic              accept;
  logic              drop;
  logic              commit;
  logic              discard;
  logic              discard_lead;
  logic              stray;
  logic              new_slot;
  logic              class_take;
  logic              serve_ready;
  logic              serve_done;
  logic [1:0]        slot_valid_next;

  // The snapshot of the registers, table select included, is taken in the
  // cycle of tone_start_pin, so swap pending clears in that cycle.
  assign header_latched = tone_start_pin;

  ce_sched_ingest u_ingest (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .tone_start_pin    (tone_start_pin),
    .tone_seen         (tone_seen),
    .header_valid      (header_valid),
    .stat_ingest_ready (stat_ingest_ready),
    .stat_ingest_done  (stat_ingest_done),
    .context_free      (!(&slot_valid)),
    .accept            (accept),
    .drop              (drop),
    .commit            (commit),
    .discard           (discard),
    .discard_lead      (discard_lead),
    .stray             (stray)
  );

  // context slots
  assign new_slot = slot_valid[0];
  assign class_take = class_valid & slot_valid[dse_slot] & slot_committed[dse_slot] & !slot_classed[dse_slot];

  always_comb begin
    slot_valid_next = slot_valid;
    if (discard) begin
      slot_valid_next[ingest_slot] = 1'b0;
    end
    if (class_take & (slot_port_enable[dse_slot] == 4'd0)) begin
      slot_valid_next[dse_slot] = 1'b0;
    end
    if (serve_done) begin
      slot_valid_next[older_slot] = 1'b0;
    end
    if (accept) begin
      slot_valid_next[new_slot] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_committed <= '0;
      slot_classed <= '0;
      older_slot <= 1'b0;
      ingest_slot <= 1'b0;
      dse_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (!slot_valid_next[older_slot] & slot_valid_next[!older_slot]) begin
        older_slot <= !older_slot;
      end
      if (accept) begin
        ingest_slot <= new_slot;
        slot_committed[new_slot] <= 1'b0;
        slot_classed[new_slot] <= 1'b0;
      end
      if (commit) begin
        slot_committed[ingest_slot] <= 1'b1;
        dse_slot <= ingest_slot;
      end
      if (class_take) begin
        slot_classed[dse_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      slot_port_enable[new_slot] <= header_port_enable;
      slot_window_pre[new_slot] <= header_window_pre;
      slot_window_post[new_slot] <= header_window_post;
      slot_threshold0[new_slot] <= header_threshold0;
      slot_threshold1[new_slot] <= header_threshold1;
      slot_threshold2[new_slot] <= header_threshold2;
      slot_table[new_slot] <= header_table_select;
    end
    if (class_take) begin
      slot_class[dse_slot] <= class_index;
    end
  end

  // header decision and ingest pulses to the partitions
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_start <= 1'b0;
      sym_accept <= 1'b0;
      sym_commit <= 1'b0;
      sym_discard <= 1'b0;
      dse_start <= 1'b0;
    end else begin
      sym_start <= accept | drop;
      sym_accept <= accept;
      sym_commit <= commit;
      sym_discard <= discard;
      dse_start <= commit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept | drop) begin
      sym_gold_x1 <= header_gold_x1;
      sym_gold_x2 <= header_gold_x2;
      cfg_port_enable <= header_port_enable;
      cfg_window_pre <= header_window_pre;
      cfg_window_post <= header_window_post;
    end
  end

  // estimator context, stable from dse_start to the class decision
  assign dse_port_enable = slot_port_enable[dse_slot];
  assign dse_window_pre = slot_window_pre[dse_slot];
  assign dse_window_post = slot_window_post[dse_slot];
  assign dse_threshold0 = slot_threshold0[dse_slot];
  assign dse_threshold1 = slot_threshold1[dse_slot];
  assign dse_threshold2 = slot_threshold2[dse_slot];

  // flags, counters and table use for the register file
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overrun <= 1'b0;
      event_discard <= 1'b0;
      event_lead <= 1'b0;
      event_stray <= 1'b0;
      event_accepted <= 1'b0;
      event_dropped <= 1'b0;
      event_class_valid <= 1'b0;
      event_class_index <= '0;
    end else begin
      event_overrun <= drop;
      event_discard <= discard & !discard_lead;
      event_lead <= discard_lead;
      event_stray <= stray;
      event_accepted <= accept;
      event_dropped <= drop;
      event_class_valid <= class_valid;
      if (class_valid) begin
        event_class_index <= class_index;
      end
    end
  end

  assign table_in_use[0] = |(slot_valid & ~slot_table);
  assign table_in_use[1] = |(slot_valid & slot_table);

  // oldest context is served once it has its class
  assign serve_ready = slot_valid[older_slot] & slot_classed[older_slot];

  ce_sched_stream u_stream (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .serve_ready        (serve_ready),
    .serve_port_enable  (slot_port_enable[older_slot]),
    .serve_table        (slot_table[older_slot]),
    .serve_class        (slot_class[older_slot]),
    .stat_port_ready    (stat_port_ready),
    .interp_load_done   (interp_load_done),
    .interp_stream_done (interp_stream_done),
    .fifo_pop           (fifo_pop),
    .receive_last       (receive_last),
    .serve_done         (serve_done),
    .load_start         (load_start),
    .load_table         (load_table),
    .load_class         (load_class),
    .rd_request         (rd_request),
    .rd_port            (rd_port),
    .rd_credit          (rd_credit),
    .receive_antenna    (receive_antenna),
    .receive_port       (receive_port)
  );

endmodule
