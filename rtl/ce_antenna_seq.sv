module ce_antenna_seq (
  input  logic       clk,
  input  logic       rst_n,

  // symbol control
  input  logic       sym_start,
  input  logic       sym_accept,
  input  logic       sym_commit,
  input  logic       sym_discard,
  input  logic [3:0] cfg_port_enable,
  input  logic [6:0] cfg_window_pre,
  input  logic [7:0] cfg_window_post,

  // ingest
  output logic       ingest_open,
  input  logic       ingest_done,

  // transform, banks one-hot with I0 in bit 0, I1 in bit 1 and W in bit 2
  output logic       fft_start,
  output logic       fft_inverse,
  output logic       fft_comb,
  output logic       fft_odd_port,
  output logic [6:0] fft_window_pre,
  output logic [7:0] fft_window_post,
  output logic [2:0] fft_source,
  output logic [2:0] fft_destination,
  input  logic       fft_first_stage,
  input  logic       fft_done,

  // port streams
  input  logic       rd_request,
  input  logic [1:0] rd_port,
  output logic       stream_start,
  input  logic       stream_done,
  input  logic [1:0] done_port,

  // status
  output logic       stat_ingest_ready,
  output logic [3:0] stat_port_ready
);

  localparam logic [2:0] BANK_I0 = 3'b001;
  localparam logic [2:0] BANK_I1 = 3'b010;
  localparam logic [2:0] BANK_W = 3'b100;

  // symbol being ingested or waiting for its transforms
  typedef enum logic [1:0] {
    BACK_EMPTY,
    BACK_OPEN,
    BACK_FULL,
    BACK_COMMITTED
  } back_state_t;

  // steps S1 to S6 of the symbol being transformed
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_COMB0,
    STEP_COMB1,
    STEP_PORT0,
    STEP_PORT1,
    STEP_PORT2,
    STEP_PORT3
  } step_t;

  back_state_t back_state;
  logic [3:0]  back_port_enable;
  logic [6:0]  back_window_pre;
  logic [7:0]  back_window_post;

  step_t       step;
  logic        running;
  logic [3:0]  front_port_enable;
  logic        hold_i0;
  logic        hold_i1;
  logic        hold_w;
  logic [1:0]  pending;
  logic        first_stage_seen;

  logic        back_filling;
  logic        ingest_ready;
  logic        accept;
  logic        front_empty;
  logic        transfer;
  logic        forward;
  logic [1:0]  step_port;
  logic        step_enabled;
  logic        step_banks_free;
  logic        skip;
  logic        launch;
  logic        finish;
  logic        first_stage_end;
  logic [3:0]  port_finish;
  logic [3:0]  port_streamed;
  logic        release_i0;
  logic        release_i1;
  logic        release_w;
  logic [2:0]  step_source;
  logic [2:0]  step_destination;

  // ingest admission
  assign back_filling = back_state == BACK_OPEN || back_state == BACK_FULL;
  assign ingest_ready = back_state == BACK_EMPTY && !hold_i0 && !hold_i1;
  assign accept = sym_start && sym_accept && (ingest_ready || (back_filling && sym_discard));

  // the ingest and the reference generator start one cycle later
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ingest_open <= 1'b0;
    else
      ingest_open <= accept;

  // a committed symbol moves to the front once the front holds no bank
  assign front_empty = step == STEP_IDLE && !hold_i0 && !hold_i1 && !hold_w;
  assign transfer = back_state == BACK_COMMITTED && front_empty;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      back_state <= BACK_EMPTY;
    else if (accept)
      back_state <= BACK_OPEN;
    else if (back_filling && sym_discard)
      back_state <= BACK_EMPTY;
    else if (back_state == BACK_OPEN && ingest_done)
      back_state <= BACK_FULL;
    else if (back_state == BACK_FULL && sym_commit)
      back_state <= BACK_COMMITTED;
    else if (transfer)
      back_state <= BACK_EMPTY;

  // symbol context
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      back_port_enable <= 4'd0;
      front_port_enable <= 4'd0;
    end else begin
      if (accept)
        back_port_enable <= cfg_port_enable;
      if (transfer)
        front_port_enable <= back_port_enable;
    end

  always_ff @(posedge clk) begin
    if (accept) begin
      back_window_pre <= cfg_window_pre;
      back_window_post <= cfg_window_post;
    end
    if (transfer) begin
      fft_window_pre <= back_window_pre;
      fft_window_post <= back_window_post;
    end
  end

  // step decode
  assign forward = step >= STEP_PORT0;
  assign step_port = 2'(step - STEP_PORT0);
  assign step_enabled = !forward || front_port_enable[step_port];

  // S5 waits for port 0 to leave I1, S6 for port 1 to leave W
  always_comb
    case (step)
      STEP_PORT2: step_banks_free = !pending[0];
      STEP_PORT3: step_banks_free = !pending[1];
      default: step_banks_free = 1'b1;
    endcase

  always_comb
    case (step)
      STEP_COMB0: begin
        step_source = BANK_I0;
        step_destination = BANK_W;
      end
      STEP_COMB1: begin
        step_source = BANK_I1;
        step_destination = BANK_I0;
      end
      STEP_PORT0: begin
        step_source = BANK_W;
        step_destination = BANK_I1;
      end
      STEP_PORT1: begin
        step_source = BANK_W;
        step_destination = BANK_W;
      end
      STEP_PORT2: begin
        step_source = BANK_I0;
        step_destination = BANK_I1;
      end
      STEP_PORT3: begin
        step_source = BANK_I0;
        step_destination = BANK_W;
      end
      default: begin
        step_source = 3'b000;
        step_destination = 3'b000;
      end
    endcase

  assign skip = step != STEP_IDLE && !running && !step_enabled;
  assign launch = step != STEP_IDLE && !running && step_enabled && step_banks_free;
  assign finish = running && fft_done;
  assign first_stage_end = first_stage_seen && !fft_first_stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step <= STEP_IDLE;
      running <= 1'b0;
      fft_start <= 1'b0;
      fft_source <= 3'b000;
      fft_destination <= 3'b000;
      first_stage_seen <= 1'b0;
    end else begin
      fft_start <= launch;
      first_stage_seen <= fft_first_stage;

      if (transfer)
        step <= STEP_COMB0;
      else if ((skip || finish) && step == STEP_PORT3)
        step <= STEP_IDLE;
      else if (skip || finish)
        step <= step_t'(step + 3'd1);

      if (launch) begin
        running <= 1'b1;
        fft_source <= step_source;
        fft_destination <= step_destination;
      end else if (finish) begin
        running <= 1'b0;
        fft_source <= 3'b000;
        fft_destination <= 3'b000;
      end
    end

  assign fft_inverse = step == STEP_COMB0 || step == STEP_COMB1;
  assign fft_comb = step == STEP_COMB1;
  assign fft_odd_port = step == STEP_PORT1 || step == STEP_PORT3;

  // port results and their streams
  assign stream_start = rd_request && stat_port_ready[rd_port];

  always_comb
    for (int p = 0; p < 4; p++) begin
      port_finish[p] = finish && forward && step_port == 2'(p);
      port_streamed[p] = stream_done && done_port == 2'(p);
    end

  // results of ports 0 and 1 not yet read out, which S5 and S6 wait for
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= 2'd0;
    else
      for (int p = 0; p < 2; p++)
        if (port_finish[p])
          pending[p] <= 1'b1;
        else if (port_streamed[p])
          pending[p] <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stat_port_ready <= 4'd0;
    else
      for (int p = 0; p < 4; p++) begin
        if (port_finish[p])
          stat_port_ready[p] <= 1'b1;
        else if (stream_start && rd_port == 2'(p))
          stat_port_ready[p] <= 1'b0;
      end

  // bank release
  // I0 holds h1 until the last first stage that reads it. I1 and W hold
  // their comb's data, then each port result until its stream has read it.
  assign release_i0 = (first_stage_end && step == STEP_PORT2 && !front_port_enable[3])
                   || (first_stage_end && step == STEP_PORT3)
                   || (skip && step == STEP_PORT3);
  assign release_i1 = (finish && step == STEP_COMB1 && !front_port_enable[0] && !front_port_enable[2])
                   || (port_streamed[0] && !front_port_enable[2])
                   || port_streamed[2];
  assign release_w = (skip && step == STEP_PORT1 && !front_port_enable[3])
                  || (port_streamed[1] && !front_port_enable[3])
                  || port_streamed[3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_i0 <= 1'b0;
      hold_i1 <= 1'b0;
      hold_w <= 1'b0;
    end else begin
      if (transfer)
        hold_i0 <= 1'b1;
      else if (release_i0)
        hold_i0 <= 1'b0;

      if (transfer)
        hold_i1 <= 1'b1;
      else if (release_i1)
        hold_i1 <= 1'b0;

      if (transfer)
        hold_w <= 1'b1;
      else if (release_w)
        hold_w <= 1'b0;
    end

  // status
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stat_ingest_ready <= 1'b0;
    else
      stat_ingest_ready <= ingest_ready;

endmodule
