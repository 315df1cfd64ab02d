module ce_sched_ingest
  import ce_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       tone_start_pin,
  input  logic [3:0] tone_seen,
  input  logic       header_valid,
  input  logic [3:0] stat_ingest_ready,
  input  logic [3:0] stat_ingest_done,
  input  logic       context_free,

  output logic       accept,
  output logic       drop,
  output logic       commit,
  output logic       discard,
  output logic       discard_lead,
  output logic       stray
);

  typedef enum logic [1:0] {
    INGEST_NONE,
    INGEST_PENDING,
    INGEST_OPEN,
    INGEST_DROPPED
  } ingest_state_t;

  ingest_state_t       state;
  logic                lead_active;
  logic [3:0]          lead_count;
  logic                lead_seen;
  logic                lead_pending;
  logic [3:0][8:0]     tone_count;
  logic [3:0]          tone_complete;
  logic [3:0]          done_seen;
  logic                commit_pending;
  logic                span_active;
  logic [12:0]         span_count;
  logic                released;

  logic                lead_window;
  logic                lead_hit;
  logic                span_expired;
  logic                header_take;
  logic                partitions_ready;
  logic [3:0]          counting;
  logic [3:0]          stray_tone;
  logic                open;
  logic                ingest_complete;
  logic                header_complete;

  // pin-stage view of the tone contract
  assign lead_window = tone_start_pin | lead_active;
  assign open = (state == INGEST_OPEN);

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    assign counting[a] = tone_seen[a] & !tone_start_pin & (state != INGEST_NONE) & !tone_complete[a];
    assign stray_tone[a] = tone_seen[a] & !tone_start_pin & ((state == INGEST_NONE) | tone_complete[a]);
  end

  assign stray = |stray_tone;

  // decision at the header
  assign header_take = header_valid & (state == INGEST_PENDING) & !tone_start_pin;
  assign partitions_ready = (&stat_ingest_ready) | released;
  assign accept = header_take & partitions_ready & context_free;
  assign drop = header_take & !(partitions_ready & context_free);

  // end of an open ingest
  assign lead_hit = lead_pending | ((|tone_seen) & lead_window);
  assign span_expired = span_active & (span_count == 13'(SPAN_CYCLES + 1)) & !(&tone_complete);
  assign commit = (open | commit_pending) & (&done_seen);
  assign discard = open & !commit & ((tone_start_pin & !(&tone_complete)) | (!tone_start_pin & (lead_hit | span_expired)));
  assign discard_lead = discard & !tone_start_pin & lead_hit;

  // The partitions' stat_ingest_done reaches here about five cycles after
  // the last tone at the pins. A header in those cycles leaves the complete
  // ingest pending, and its commit follows on the partitions' status
  // without touching the new header's state. The new header cannot be
  // accepted first, since the pending symbol still holds the ingest buffers.
  assign ingest_complete = open & (&tone_complete);
  assign header_complete = tone_start_pin & ingest_complete & !commit;

  // symbol state
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INGEST_NONE;
    end else if (tone_start_pin) begin
      state <= INGEST_PENDING;
    end else if (accept) begin
      state <= INGEST_OPEN;
    end else if (drop) begin
      state <= INGEST_DROPPED;
    end else if ((open & commit) | discard) begin
      state <= INGEST_NONE;
    end
  end

  // complete ingest whose commit waits for the partitions
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b0;
    end else if (header_complete) begin
      commit_pending <= 1'b1;
    end
  end

  // the pending commit comes before the next header's decision
  always_ff @(posedge core_clk)
    if (commit_pending)
      assert (!header_take);

  // lead window of 16 cycles from the pin
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_count <= '0;
    end else if (tone_start_pin) begin
      lead_active <= 1'b1;
      lead_count <= 4'd1;
    end else if (lead_active) begin
      lead_active <= (lead_count != 4'(LEAD_CYCLES - 1));
      lead_count <= lead_count + 4'd1;
    end
  end

  // early tones before and at the decision
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_seen <= 1'b0;
      lead_pending <= 1'b0;
    end else begin
      if (tone_start_pin) begin
        lead_seen <= |tone_seen;
      end else if (lead_window & (|tone_seen)) begin
        lead_seen <= 1'b1;
      end
      lead_pending <= accept & (lead_seen | ((|tone_seen) & lead_window));
    end
  end

  // tones and completed ingests per antenna
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= '0;
      tone_complete <= '0;
      done_seen <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (tone_start_pin) begin
          tone_count[a] <= {8'd0, tone_seen[a]};
          tone_complete[a] <= 1'b0;
        end else if (counting[a]) begin
          tone_count[a] <= tone_count[a] + 9'd1;
          tone_complete[a] <= (tone_count[a] == 9'(TONES - 1));
        end
        // Each partition reports an ingest once, so a header while the
        // commit is pending keeps the flags of the antennas already done.
        if (commit | (tone_start_pin & !header_complete & !commit_pending) | !(open | commit_pending)) begin
          done_seen[a] <= 1'b0;
        end else if (stat_ingest_done[a] & (tone_complete[a] | commit_pending)) begin
          done_seen[a] <= 1'b1;
        end
      end
    end
  end

  // span from the first tone of an open ingest
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_active <= 1'b0;
      span_count <= '0;
    end else if (tone_start_pin | !open | commit | discard) begin
      span_active <= 1'b0;
      span_count <= '0;
    end else if (span_active) begin
      span_count <= span_count + 13'd1;
    end else if (|counting) begin
      span_active <= 1'b1;
      span_count <= 13'd1;
    end
  end

  // The partitions' ingest_ready comes back several cycles after a
  // discard, while the buffers it frees are already free. Count them as
  // ready from the discard until the next accept.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (discard) begin
      released <= 1'b1;
    end else if (accept) begin
      released <= 1'b0;
    end
  end

endmodule
