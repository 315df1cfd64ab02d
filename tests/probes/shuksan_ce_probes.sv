`timescale 1ns/1ps

// An ingest opens with an accepted sym_start and closes with its
// stat_ingest_done, a sym_discard or a core reset. A done in the two cycles
// after a sym_discard belongs to the discarded ingest, since the partition
// registers the discard behind its pin and may take a last tone meanwhile.
module partition_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic sym_start,
  input logic sym_accept,
  input logic sym_discard,
  input logic stat_ingest_done
);

  bit reset_seen = 0;
  bit open = 0;
  int grace = 0;

  initial
    bench_probe_pkg::partition_monitors++;

  always @(negedge core_rst_n) begin
    reset_seen = 1;
    open = 0;
    grace = 0;
  end

  always @(posedge core_clk)
    if (reset_seen && core_rst_n === 1'b1) begin
      if (stat_ingest_done === 1'b1) begin
        bench_probe_pkg::ingest_done_pulses++;
        if (grace == 0 && open) begin
          open = 0;
        end else if (grace == 0) begin
          bench_probe_pkg::partition_errors++;
          if (bench_probe_pkg::partition_errors <= 10)
            $display("ERROR %m: stat_ingest_done at %0.3f ns with no ingest open", $realtime);
        end
      end
      if (grace > 0)
        grace--;
      if (sym_discard === 1'b1)
        grace = 2;
      if (sym_start === 1'b1 && sym_accept === 1'b1)
        open = 1;
      else if (sym_discard === 1'b1)
        open = 0;
    end

endmodule

// sampled in the middle of each core cycle
module register_write_probe (
  input logic        core_clk,
  input logic        reg_request,
  input logic        reg_write,
  input logic [15:0] reg_address,
  input logic [31:0] reg_write_data
);

  initial
    bench_probe_pkg::register_probe = 1;

  always @(negedge core_clk) begin
    bench_probe_pkg::register_write = reg_request === 1'b1 && reg_write === 1'b1;
    bench_probe_pkg::register_address = reg_address;
    bench_probe_pkg::register_data = reg_write_data;
  end

endmodule

// Sign-off's bench may not reach inside the design, so these binds are
// compiled only by tests/probes/run.sh. The ce_regs probe vanishes where the
// register file is inside a netlist.
bind ce_antenna partition_monitor u_partition_monitor (
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .sym_start        (sym_start),
  .sym_accept       (sym_accept),
  .sym_discard      (sym_discard),
  .stat_ingest_done (stat_ingest_done)
);

bind ce_regs register_write_probe u_register_write_probe (
  .core_clk       (core_clk),
  .reg_request    (reg_request),
  .reg_write      (reg_write),
  .reg_address    (reg_address),
  .reg_write_data (reg_write_data)
);
