`timescale 1ns/1ps

// Filled by the monitors of tests/probes, which sign-off's bench does not
// compile. With none bound the counts stay at zero.
package bench_probe_pkg;

  // partition pins
  int partition_monitors = 0;
  int partition_errors = 0;
  int ingest_done_pulses = 0;

  // register file inputs, sampled in the middle of each core cycle
  bit register_probe = 0;
  bit register_write = 0;
  logic [15:0] register_address = '0;
  logic [31:0] register_data = '0;

endpackage

module shuksan_ce_tb;

  import ce_pkg::TAPS;

  localparam int NODE = 1;
  localparam int TONES = 456;
  localparam int PAIRS = 228;
  localparam int MAX_SYMBOLS = 32;
  localparam int SPACING = 12500;
  localparam int SPAN = 5000;
  localparam int LATENCY = 14500;
  localparam int LEAD = 16;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MIN = 160.0;

  // With no backpressure and ports 0, 2 and 3 enabled, antenna 3 frees I1
  // in time for a header 5,486 cycles after the symbol's last tone, and I0
  // for one 5,523 cycles after it (traced in test=resets), so a header
  // midway between is dropped.
  localparam int FIRST_STAGE_HEADER = 5504;

  // inputs change this long after the core edge, never at it
  localparam real DRIVE_DELAY = 0.5;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_DMRS_ID = 16'h0001;
  localparam logic [15:0] REG_CRB_OFFSET = 16'h0002;
  localparam logic [15:0] REG_PORT_ENABLE = 16'h0003;
  localparam logic [15:0] REG_WINDOW = 16'h0004;
  localparam logic [15:0] REG_THRESHOLD0 = 16'h0005;
  localparam logic [15:0] REG_THRESHOLD1 = 16'h0006;
  localparam logic [15:0] REG_THRESHOLD2 = 16'h0007;
  localparam logic [15:0] REG_TABLE_CONTROL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h0009;
  localparam logic [15:0] REG_CLASS = 16'h000A;
  localparam logic [15:0] REG_TABLE_HIGH = 16'h000B;
  localparam logic [15:0] REG_SYMBOLS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0001;

  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_DISCARD = 2;
  localparam int STATUS_LEAD = 4;
  localparam int STATUS_STRAY = 8;

  localparam int KIND_READ = 0;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_ERROR = 3;
  localparam int RESULT_FULL = 0;
  localparam int RESULT_NONE = 2;
  localparam int RESPONSE_TIMEOUT = 60;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam int ACT_PROGRAM = 0;
  localparam int ACT_CLASS = 1;
  localparam int ACT_STATUS = 2;
  localparam int ACT_JUNK = 3;
  localparam int ACT_TABLES = 4;
  localparam int ACT_PASSING = 5;
  localparam int ACT_COLLIDE = 6;
  localparam int ACT_SYMBOLS = 7;

  // The idle cycle after a write's fourth flit decides it, and the node
  // samples that cycle at the fifth ring edge after the one that launches
  // the header flit.
  localparam int DECIDE_RING_EDGES = 5;

  // Every DMRS_ID write of the race sweep is launched by a ring edge that
  // lies this window after a core edge. The ring period is close to 5.6 core
  // periods, so the next 16 ring edges then stay at least 0.5 ns from every
  // core edge and each write crosses into the core domain alike.
  localparam real RACE_PHASE_LOW = 0.55;
  localparam real RACE_PHASE_HIGH = 0.85;
  localparam int RACE_PROBES = 12;

  // run options
  string test_name;
  string case_name;
  int seed;
  real core_period;
  real ring_phase;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [3:0] tone_valid = '0;
  logic [23:0] tone_data [4];
  logic tone_start = 1'b0;
  logic [4:0] tone_slot = '0;
  logic [3:0] tone_symbol = '0;

  logic est_valid;
  logic est_ready = 1'b1;
  logic [63:0] est_data;
  logic [1:0] est_antenna;
  logic [1:0] est_port;
  logic [7:0] est_index;
  logic est_last;

  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  logic [23:0] scan_out;

  shuksan_ce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tone0_valid(tone_valid[0]),
    .tone0_data(tone_data[0]),
    .tone1_valid(tone_valid[1]),
    .tone1_data(tone_data[1]),
    .tone2_valid(tone_valid[2]),
    .tone2_data(tone_data[2]),
    .tone3_valid(tone_valid[3]),
    .tone3_data(tone_data[3]),
    .tone_start(tone_start),
    .tone_slot(tone_slot),
    .tone_symbol(tone_symbol),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_antenna(est_antenna),
    .est_port(est_port),
    .est_index(est_index),
    .est_last(est_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  ring_master #(.NODE(NODE)) ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // case data
  logic [31:0] case_info [0:1];
  logic [31:0] case_params [0:16*MAX_SYMBOLS-1];
  logic [23:0] case_tones [0:4*TONES*MAX_SYMBOLS-1];
  logic [63:0] case_estimates [0:16*PAIRS*MAX_SYMBOLS-1];
  logic [63:0] case_table0 [0:255];
  logic [63:0] case_table1 [0:255];
  int symbols;
  int case_taps;

  // symbol events of a run, with tone offsets counted from the header edge
  typedef struct {
    int sym;
    longint header;
    logic [3:0][15:0] first;
    logic [3:0][15:0] last;
    int omit_antenna;
    int omit_tone;
    int extra_antenna;
    int stop_offset;
    bit accept;
    bit replaced;
    bit estimated;
    bit check_data;
    bit programmed;
    bit released;
    longint last_tone;
    longint first_estimate;
    longint last_estimate;
    int transfers;
    int alternate;
    int misses;
    int alternate_misses;
    int outcome;
    int race;
    longint write_cycle;
    bit hold;
    longint release_at;
    int stall_port;
    int stall_antenna;
    int stall_index;
    int stall_event;
    int stall_offset;
    logic [3:0] port_mask;
  } event_t;

  typedef struct {
    longint at;
    int kind;
    int ev;
    int arg;
  } action_t;

  event_t events[$];
  action_t actions[$];
  int expected[$];

  // register model
  logic [31:0] mirror [0:12];
  bit mirror_known [0:12];
  int select_next;
  int select_latched;
  bit loaded [0:1][0:255];

  // core state that a core reset clears
  int status_expected;
  int accepted_count;
  int dropped_count;

  int errors = 0;
  longint cycle = 0;
  longint budget_cycles;
  bit armed = 0;
  int core_resets = 0;
  int ready_mode = READY_HIGH;
  int estimates_seen = 0;
  int stalled_offers = 0;
  int short_stalls = 0;
  int long_stalls = 0;

  // the last core edge, for placing events against ring edges
  real core_edge_time = 0.0;
  longint core_edge_cycle = 0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_edge_cycle = cycle;
    cycle <= cycle + 1;
  end

  // core cycle of the last DMRS_ID write that the register file performed
  longint dmrs_id_write_cycle = 0;

  always @(posedge core_clk)
    if (bench_probe_pkg::register_write && bench_probe_pkg::register_address == REG_DMRS_ID)
      dmrs_id_write_cycle = cycle;

  function automatic void error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR core %0d: %s", cycle, message);
    if (errors == 30)
      $display("further errors are counted only");
  endfunction

  function automatic logic [31:0] param(int s, int i);
    return case_params[16*s + i];
  endfunction

  function automatic logic [3:0] enables(int s);
    return param(s, 5)[3:0];
  endfunction

  // ports of an event, which may switch off ports of its symbol
  function automatic logic [3:0] event_enables(int e);
    return events[e].port_mask;
  endfunction

  function automatic int table_of(int s);
    return int'(param(s, 11)[0]);
  endfunction

  function automatic int class_of(int s);
    return int'(param(s, 12)[1:0]);
  endfunction

  function automatic logic [63:0] table_word(int t, int w);
    return t == 0 ? case_table0[w] : case_table1[w];
  endfunction

  function automatic int ones(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic int next_port(logic [3:0] mask, int from);
    for (int p = from; p < 4; p++)
      if (mask[p])
        return p;
    return 4;
  endfunction

  task automatic wait_edge(longint n);
    @(posedge core_clk);
    while (cycle < n)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n)
      @(posedge ring_clk);
  endtask

  // estimate checker
  int stream_port;
  int stream_antenna;
  int stream_index;
  bit holding;
  logic [76:0] held;
  int streams_done [4];
  int stall_left;
  bit position_fresh;
  bit long_stall_done;
  bit extra_reported;
  int stream_mismatches;
  bit verbose;
  int program_at;

  function automatic void head_start();
    if (expected.size() != 0) begin
      stream_port = next_port(event_enables(expected[0]), 0);
      stream_antenna = 0;
      stream_index = 0;
    end
  endfunction

  function automatic void checker_clear();
    expected.delete();
    stream_mismatches = 0;
    holding = 0;
    stall_left = 0;
    position_fresh = 1;
    extra_reported = 0;
  endfunction

  function automatic void check_transfer();
    int e;
    int s;
    int index;
    logic [63:0] want;
    if (expected.size() == 0) begin
      error($sformatf("estimate with none expected: antenna %0d port %0d index %0d data %h",
                      est_antenna, est_port, est_index, est_data));
      return;
    end
    e = expected[0];
    s = events[e].sym;
    if (events[e].transfers == 0)
      events[e].first_estimate = cycle;
    index = (stream_port*4 + stream_antenna)*PAIRS + stream_index;
    want = case_estimates[16*PAIRS*s + index];
    if (est_antenna != 2'(stream_antenna) || est_port != 2'(stream_port)
        || est_index != 8'(stream_index) || est_last != (stream_index == PAIRS - 1))
      error($sformatf("event %0d: antenna %0d port %0d index %0d last %b, expected %0d %0d %0d %b",
                      e, est_antenna, est_port, est_index, est_last,
                      stream_antenna, stream_port, stream_index, stream_index == PAIRS - 1));
    else if (events[e].alternate >= 0) begin
      // either symbol may be the one taken, so the verdict waits for the last estimate
      events[e].misses += int'(est_data !== want);
      events[e].alternate_misses += int'(est_data !== case_estimates[16*PAIRS*events[e].alternate + index]);
    end else if (events[e].check_data && est_data !== want) begin
      if (stream_mismatches == 0)
        error($sformatf("event %0d symbol %0d antenna %0d port %0d index %0d: data %h, expected %h",
                        e, s, stream_antenna, stream_port, stream_index, est_data, want));
      stream_mismatches++;
    end
    events[e].transfers++;
    estimates_seen++;
    stream_index++;
    if (stream_index == PAIRS) begin
      if (stream_mismatches != 0)
        $display("event %0d symbol %0d antenna %0d port %0d: %0d of %0d estimates wrong",
                 e, s, stream_antenna, stream_port, stream_mismatches, PAIRS);
      stream_mismatches = 0;
      streams_done[stream_antenna]++;
      stream_index = 0;
      stream_antenna++;
      if (stream_antenna == 4) begin
        stream_antenna = 0;
        stream_port = next_port(event_enables(e), stream_port + 1);
        if (stream_port == 4) begin
          if (events[e].alternate >= 0) begin
            events[e].outcome = events[e].misses == 0 ? 0 : events[e].alternate_misses == 0 ? 1 : -1;
            if (events[e].outcome < 0)
              error($sformatf("event %0d: estimates match neither symbol %0d (%0d differ) nor symbol %0d (%0d differ)",
                              e, s, events[e].misses, events[e].alternate, events[e].alternate_misses));
          end
          events[e].last_estimate = cycle;
          events[e].released = 1;
          void'(expected.pop_front());
          head_start();
        end
      end
    end
  endfunction

  // The last stream of a held event stops with index 225 offered, which
  // leaves index 227 inside the interpolator, so the next symbol's
  // coefficient load waits for the release.
  function automatic bit hold_offer();
    int e;
    if (expected.size() == 0)
      return 0;
    e = expected[0];
    if (!events[e].hold || stream_antenna != 3 || stream_index != PAIRS - 3
        || next_port(event_enables(e), stream_port + 1) != 4)
      return 0;
    return events[e].release_at == 0 || cycle < events[e].release_at;
  endfunction

  // est_ready stays low at one stream position until a set time after another event's header
  function automatic bit planned_stall();
    int e;
    if (expected.size() == 0)
      return 0;
    e = expected[0];
    if (events[e].stall_port < 0 || stream_port != events[e].stall_port
        || stream_antenna != events[e].stall_antenna || stream_index != events[e].stall_index)
      return 0;
    return cycle < events[events[e].stall_event].header + events[e].stall_offset;
  endfunction

  // over twelve streams of an antenna every position gets a one-cycle and a long stall
  function automatic logic stall_ready();
    int n;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (expected.size() == 0)
      return ($urandom % 4) != 0;
    if (!position_fresh)
      return 1'b1;
    position_fresh = 0;
    n = streams_done[stream_antenna];
    if (!long_stall_done && stream_antenna == 1 && n == 5 && stream_index == 100) begin
      long_stall_done = 1;
      stall_left = 1999;
      return 1'b0;
    end
    if (stream_index % 12 == n % 12) begin
      short_stalls++;
      return 1'b0;
    end
    if (stream_index % 12 == (n + 6) % 12) begin
      long_stalls++;
      stall_left = 1 + $urandom % 39;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_rst_n)
    if (armed) begin
      core_resets++;
      checker_clear();
    end

  // A simulator applies an asynchronous reset on its edge only, so a flop
  // that powers up with its synchronized reset already low clears at the
  // first clock edge. The power-on reset is checked from its second edge,
  // and every later core reset from its first.
  bit power_on = 1;
  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (armed) begin
      if (!core_rst_n) begin
        if (est_valid && (reset_edges > 0 || !power_on))
          error("est_valid high while core_rst_n is asserted");
        reset_edges++;
        holding = 0;
      end else begin
        power_on = 0;
        reset_edges = 0;
        if (holding && (!est_valid || {est_data, est_antenna, est_port, est_index, est_last} !== held))
          error($sformatf("offer changed before it was taken: valid %b antenna %0d port %0d index %0d, held antenna %0d port %0d index %0d",
                          est_valid, est_antenna, est_port, est_index, held[12:11], held[10:9], held[8:1]));
        holding = est_valid && !est_ready;
        if (holding)
          stalled_offers++;
        held = {est_data, est_antenna, est_port, est_index, est_last};
        if (est_valid && expected.size() == 0 && !extra_reported) begin
          error($sformatf("est_valid with no estimate expected: antenna %0d port %0d index %0d",
                          est_antenna, est_port, est_index));
          extra_reported = 1;
        end
        if (est_valid && est_ready) begin
          check_transfer();
          position_fresh = 1;
        end
      end
      if (planned_stall())
        est_ready <= 1'b0;
      else
        case (ready_mode)
          READY_HIGH: est_ready <= !hold_offer();
          READY_RANDOM: est_ready <= ($urandom % 16) != 0;
          default: est_ready <= stall_ready();
        endcase
      if (errors + ring.errors > 300) begin
        $display("BENCH FAIL %0d errors, %0d ring errors, stopped", errors, ring.errors);
        $finish;
      end
    end
  end

  // output trace
  // The sign-off forbids the bench to write files, so +trace prints one line
  // per transfer to the log, with no time in it, for a comparison of the RTL
  // and a netlist by grep and cmp.
  bit trace;
  string trace_target;

  always @(posedge core_clk)
    if (trace && est_valid === 1'b1 && est_ready === 1'b1)
      $display("TRACE %h %h %h %h %h", est_antenna, est_port, est_index, est_last, est_data);

  // case files
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string directory;
    string names [6];
    directory = {"tests/cases/", case_name, "/"};
    names = '{"case.hex", "params.hex", "tones.hex", "estimates.hex", "table0.hex", "table1.hex"};
    foreach (names[i])
      if (!file_exists({directory, names[i]})) begin
        $display("ERROR case file %s%s is missing", directory, names[i]);
        $display("BENCH FAIL case %s cannot be read", case_name);
        $finish;
      end
    case_info[0] = '0;
    case_info[1] = '0;
    $readmemh({directory, "case.hex"}, case_info);
    $readmemh({directory, "params.hex"}, case_params);
    $readmemh({directory, "tones.hex"}, case_tones);
    $readmemh({directory, "estimates.hex"}, case_estimates);
    $readmemh({directory, "table0.hex"}, case_table0);
    $readmemh({directory, "table1.hex"}, case_table1);
    symbols = int'(case_info[0]);
    case_taps = int'(case_info[1]);
    if (symbols < 1 || symbols > MAX_SYMBOLS) begin
      $display("BENCH FAIL case %s has %0d symbols, the bench reads 1 to %0d", case_name, symbols, MAX_SYMBOLS);
      $finish;
    end
    if (case_taps != TAPS) begin
      $display("BENCH FAIL case %s was made for %0d taps, the design has %0d", case_name, case_taps, TAPS);
      $finish;
    end
    $display("case %s: %0d symbols, %0d taps", case_name, symbols, case_taps);
  endtask

  // register access
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output int result, output int kind, output logic [31:0] response);
    ring.access(write, address, data, RESPONSE_TIMEOUT, result, kind, response);
    if (verbose)
      $display("core %0d: %s %h data %h: result %0d kind %0d response %h", cycle,
               write ? "write" : "read", address, data, result, kind, response);
  endtask

  // bits of a register that read back what was written
  function automatic logic [31:0] written_bits(logic [15:0] address);
    case (address)
      REG_DMRS_ID: return 32'h0001_FFFF;
      REG_CRB_OFFSET: return 32'h0000_01FF;
      REG_PORT_ENABLE: return 32'h0000_000F;
      REG_WINDOW: return 32'h0000_FF7F;
      REG_THRESHOLD0, REG_THRESHOLD1, REG_THRESHOLD2: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int want_kind);
    int result;
    int kind;
    logic [31:0] response;
    register_access(1, address, data, result, kind, response);
    if (result != RESULT_FULL || kind != want_kind)
      error($sformatf("write %h to %h: result %0d kind %0d, expected kind %0d",
                      data, address, result, kind, want_kind));
    if (address <= REG_SYMBOLS)
      mirror_known[address] = result == RESULT_FULL && kind == KIND_RESPONSE;
    if (result == RESULT_FULL && kind == KIND_RESPONSE && address <= REG_SYMBOLS)
      mirror[address] = data & written_bits(address);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output int kind);
    int result;
    register_access(0, address, '0, result, kind, data);
    if (result != RESULT_FULL) begin
      error($sformatf("read of %h: no response (result %0d)", address, result));
      kind = -1;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    int kind;
    read_register(address, data, kind);
    if (kind >= 0 && (kind != KIND_RESPONSE || data !== want))
      error($sformatf("read of %h: kind %0d data %h, expected %h", address, kind, data, want));
  endtask

  task automatic read_kind_expect(input logic [15:0] address, input int want_kind, input string what);
    int result;
    int kind;
    logic [31:0] data;
    register_access(0, address, '0, result, kind, data);
    if (result != RESULT_FULL || kind != want_kind)
      error($sformatf("%s: result %0d kind %0d, expected kind %0d", what, result, kind, want_kind));
  endtask

  task automatic update_register(input logic [15:0] address, input logic [31:0] value);
    if (!mirror_known[address] || mirror[address] !== value)
      write_expect(address, value, KIND_RESPONSE);
  endtask

  function automatic void core_state_reset();
    foreach (mirror[i]) begin
      mirror[i] = '0;
      mirror_known[i] = 1;
    end
    mirror[REG_PORT_ENABLE] = 32'hF;
    mirror[REG_WINDOW] = 32'h4008;
    select_next = 0;
    select_latched = 0;
    status_expected = 0;
    accepted_count = 0;
    dropped_count = 0;
    foreach (events[i])
      events[i].released = 1;
  endfunction

  task automatic swap_tables();
    write_expect(REG_TABLE_CONTROL, 32'h100, KIND_RESPONSE);
    select_next ^= 1;
  endtask

  // table state as the bench knows it: 0 free, 1 in use, 2 not known
  function automatic int table_state(int t);
    bit in_use;
    bit unknown;
    in_use = 0;
    unknown = 0;
    foreach (events[i]) begin
      if (!events[i].accept || table_of(events[i].sym) != t || events[i].header > cycle + 1500)
        continue;
      // The block holds the table of a symbol with every port off until its
      // class decision, although no estimate of it is owed, so the bit is
      // not judged then.
      if (events[i].header > cycle - 100)
        unknown = 1;
      else if (events[i].port_mask == 4'b0)
        unknown |= events[i].header + SPACING > cycle;
      else if (events[i].last_estimate != 0)
        unknown |= events[i].last_estimate + 100 > cycle;
      else if (events[i].released)
        continue;
      else if (!events[i].estimated)
        unknown = 1;
      else if (4*PAIRS*ones(event_enables(i)) - events[i].transfers > 600)
        in_use = 1;
      else
        unknown = 1;
    end
    return unknown ? 2 : in_use ? 1 : 0;
  endfunction

  task automatic check_table_control();
    logic [31:0] data;
    int kind;
    int state [2];
    read_register(REG_TABLE_CONTROL, data, kind);
    state[0] = table_state(0);
    state[1] = table_state(1);
    if (kind < 0)
      return;
    if (kind != KIND_RESPONSE || data[1:0] !== {select_next != select_latched, select_next[0]}
        || data[31:4] !== '0)
      error($sformatf("TABLE_CONTROL %h: select %0d and pending %0d expected",
                      data, select_next, select_next != select_latched));
    for (int t = 0; t < 2; t++)
      if (state[t] != 2 && data[2 + t] !== (state[t] == 1))
        error($sformatf("TABLE_CONTROL %h: table %0d in use should read %0d", data, t, state[t] == 1));
  endtask

  // every setting read back against what was written, or its reset value
  task automatic check_settings();
    logic [15:0] settings [8];
    settings = '{REG_DMRS_ID, REG_CRB_OFFSET, REG_PORT_ENABLE, REG_WINDOW,
                 REG_THRESHOLD0, REG_THRESHOLD1, REG_THRESHOLD2, REG_TABLE_HIGH};
    foreach (settings[i])
      if (mirror_known[settings[i]])
        read_expect(settings[i], mirror[settings[i]]);
  endtask

  task automatic program_symbol(int s);
    update_register(REG_DMRS_ID, {15'b0, param(s, 3)[0], param(s, 2)[15:0]});
    update_register(REG_CRB_OFFSET, {23'b0, param(s, 4)[8:0]});
    update_register(REG_PORT_ENABLE, {28'b0, param(s, 5)[3:0]});
    update_register(REG_WINDOW, {16'b0, param(s, 7)[7:0], 1'b0, param(s, 6)[6:0]});
    update_register(REG_THRESHOLD0, {16'b0, param(s, 8)[15:0]});
    update_register(REG_THRESHOLD1, {16'b0, param(s, 9)[15:0]});
    update_register(REG_THRESHOLD2, {16'b0, param(s, 10)[15:0]});
    if (table_of(s) != select_next)
      swap_tables();
    check_settings();
  endtask

  task automatic program_event(int e);
    program_symbol(events[e].sym);
    if (events[e].port_mask != enables(events[e].sym))
      update_register(REG_PORT_ENABLE, {28'b0, events[e].port_mask});
  endtask

  // the words of a class that the interpolator reads: 2 TAPS sets of two words
  function automatic bit word_needed(int w, int class_index);
    int offset;
    offset = w - 32*class_index;
    if (offset < 0 || offset >= 32)
      return 0;
    return (offset % 16) / 2 < case_taps;
  endfunction

  task automatic write_table_word(input int t, input int w, input logic [63:0] value, input int want_kind);
    update_register(REG_TABLE_HIGH, value[63:32]);
    write_expect(16'h1000 + 16'(256*t + w), value[31:0], want_kind);
  endtask

  task automatic load_class(int t, int class_index);
    for (int w = 0; w < 256; w++)
      if (word_needed(w, class_index) && !loaded[t][w]) begin
        write_table_word(t, w, table_word(t, w), KIND_RESPONSE);
        loaded[t][w] = 1;
      end
  endtask

  task automatic check_table_word(int t, int w);
    logic [31:0] data;
    int kind;
    logic [63:0] want;
    want = table_word(t, w);
    read_register(16'h1000 + 16'(256*t + w), data, kind);
    if (kind >= 0 && (kind != KIND_RESPONSE || data !== want[31:0]))
      error($sformatf("table %0d word %0d: kind %0d low half %h, expected %h", t, w, kind, data, want[31:0]));
    mirror[REG_TABLE_HIGH] = want[63:32];
    mirror_known[REG_TABLE_HIGH] = 1;
    read_expect(REG_TABLE_HIGH, want[63:32]);
  endtask

  function automatic int some_loaded_word(int t);
    int w;
    w = -1;
    for (int i = 0; i < 256; i++)
      if (loaded[t][i]) begin
        w = i;
        if ($urandom % 8 == 0)
          break;
      end
    return w;
  endfunction

  // tone plans
  function automatic void plan_tones(inout event_t ev, input int span, input int lead, input int lead_spread);
    int early;
    int late;
    int low;
    int high;
    early = $urandom % 4;
    late = $urandom % 4;
    for (int a = 0; a < 4; a++)
      ev.first[a] = 16'(a == early ? lead : lead + $urandom % (lead_spread + 1));
    high = lead + span;
    for (int a = 0; a < 4; a++) begin
      low = int'(ev.first[a]) + TONES - 1;
      if (a == late)
        ev.last[a] = 16'(high);
      else if ($urandom % 4 == 0)
        ev.last[a] = 16'(low);
      else
        ev.last[a] = 16'(low + $urandom % (high - low + 1));
    end
  endfunction

  function automatic event_t new_event(int s, longint header);
    event_t ev;
    ev.sym = s;
    ev.header = header;
    ev.omit_antenna = -1;
    ev.omit_tone = 0;
    ev.extra_antenna = -1;
    ev.stop_offset = 0;
    ev.accept = 1;
    ev.replaced = 0;
    ev.estimated = 1;
    ev.check_data = 1;
    ev.programmed = 0;
    ev.released = 0;
    ev.last_tone = 0;
    ev.first_estimate = 0;
    ev.last_estimate = 0;
    ev.transfers = 0;
    ev.alternate = -1;
    ev.misses = 0;
    ev.alternate_misses = 0;
    ev.outcome = -1;
    ev.race = 0;
    ev.write_cycle = 0;
    ev.hold = 0;
    ev.release_at = 0;
    ev.stall_port = -1;
    ev.stall_antenna = 0;
    ev.stall_index = 0;
    ev.stall_event = 0;
    ev.stall_offset = 0;
    ev.port_mask = enables(s);
    plan_tones(ev, SPAN - 10 - $urandom % 1500, LEAD + 4, 200);
    return ev;
  endfunction

  // starts at the edge before the header edge
  task automatic drive_symbol(int e);
    int s;
    int count [4];
    int sent [4];
    int inner [4];
    int last_all;
    bit take;
    bit aborted;
    int k;
    int resets_before;
    s = events[e].sym;
    resets_before = core_resets;
    if (cycle + 1 != events[e].header)
      error($sformatf("event %0d header at %0d, planned %0d", e, cycle + 1, events[e].header));
    events[e].header = cycle + 1;
    #(DRIVE_DELAY);
    tone_start = 1'b1;
    tone_slot = param(s, 0)[4:0];
    tone_symbol = param(s, 1)[3:0];
    if (events[e].accept) begin
      accepted_count++;
      select_latched = select_next;
      if (events[e].estimated && event_enables(e) != 4'b0) begin
        expected.push_back(e);
        if (expected.size() == 1)
          head_start();
      end else begin
        events[e].released = events[e].estimated;
      end
    end else if (!events[e].replaced) begin
      dropped_count++;
    end
    last_all = 0;
    for (int a = 0; a < 4; a++) begin
      count[a] = a == events[e].omit_antenna ? TONES - 1 : TONES;
      sent[a] = 0;
      inner[a] = 0;
      if (int'(events[e].last[a]) > last_all)
        last_all = int'(events[e].last[a]);
    end
    aborted = 0;
    for (int d = 1; d <= last_all + 8; d++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      // a header in the next cycle keeps tone_start high
      if (d == 1 && !(e + 1 < events.size() && events[e + 1].header == events[e].header + 1))
        tone_start = 1'b0;
      // tones go on through a core reset and stop at its release
      if ((core_resets != resets_before && core_rst_n)
          || (events[e].stop_offset != 0 && d >= events[e].stop_offset)) begin
        tone_valid = '0;
        aborted = 1;
        break;
      end
      for (int a = 0; a < 4; a++) begin
        int first;
        int last;
        first = int'(events[e].first[a]);
        last = int'(events[e].last[a]);
        take = 0;
        if (d == first || d == last)
          take = 1;
        else if (d > first && d < last)
          take = ($urandom % (last - d)) < count[a] - 2 - inner[a];
        if (take && sent[a] < count[a]) begin
          k = sent[a];
          if (a == events[e].omit_antenna && k >= events[e].omit_tone)
            k++;
          tone_valid[a] = 1'b1;
          tone_data[a] = case_tones[(4*s + a)*TONES + k];
          sent[a]++;
          if (d != first && d != last)
            inner[a]++;
          if (events[e].header + d > events[e].last_tone)
            events[e].last_tone = events[e].header + d;
        end else if (a == events[e].extra_antenna && d == last_all + 7) begin
          tone_valid[a] = 1'b1;
          tone_data[a] = 24'($urandom);
        end else begin
          tone_valid[a] = 1'b0;
          tone_data[a] = 24'($urandom);
        end
      end
    end
    if (!aborted)
      for (int a = 0; a < 4; a++)
        if (sent[a] != count[a])
          error($sformatf("bench sent %0d tones on antenna %0d of event %0d", sent[a], a, e));
  endtask

  task automatic run_tones(int first = 0);
    for (int i = first; i < events.size(); i++) begin
      wait_edge(events[i].header - 1);
      if (!events[i].programmed)
        error($sformatf("registers of event %0d were not written before its header", i));
      fork
        automatic int e = i;
        drive_symbol(e);
      join_none
    end
  endtask

  task automatic drive_one(int e);
    wait_edge(events[e].header - 1);
    drive_symbol(e);
  endtask

  // ring actions in time order
  function automatic void add_action(longint at, int kind, int ev, int arg);
    action_t act;
    int i;
    act.at = at;
    act.kind = kind;
    act.ev = ev;
    act.arg = arg;
    i = actions.size();
    while (i > 0 && actions[i-1].at > at)
      i--;
    actions.insert(i, act);
  endfunction

  // the class of a symbol reads back once its estimates flow, before the next decision
  task automatic check_class(int e);
    logic [31:0] data;
    int kind;
    longint limit;
    limit = events[e].header + 4*SPACING;
    for (int i = events.size() - 1; i > e; i--)
      if (events[i].accept)
        limit = events[i].header + 1500;
    while (events[e].transfers == 0 && cycle < limit && !events[e].released)
      wait_cycles(50);
    if (events[e].released && events[e].transfers == 0)
      return;
    if (events[e].transfers == 0 || cycle >= limit) begin
      $display("note: CLASS of event %0d not read, its estimates came late", e);
      return;
    end
    read_register(REG_CLASS, data, kind);
    if (kind >= 0 && (kind != KIND_RESPONSE || data !== {23'b0, 1'b1, 6'b0, 2'(class_of(events[e].sym))}))
      error($sformatf("CLASS after event %0d: kind %0d data %h, expected class %0d",
                      e, kind, data, class_of(events[e].sym)));
  endtask

  task automatic check_status(int want);
    read_expect(REG_STATUS, 32'(want));
    if (want != 0) begin
      write_expect(REG_STATUS, 32'(want), KIND_RESPONSE);
      read_expect(REG_STATUS, 32'h0);
    end
    status_expected = 0;
  endtask

  // writes that the next header must not see
  task automatic junk_writes();
    write_expect(REG_DMRS_ID, 32'($urandom) & 32'h1FFFF, KIND_RESPONSE);
    write_expect(REG_PORT_ENABLE, 32'($urandom) & 32'hF, KIND_RESPONSE);
    write_expect(REG_WINDOW, 32'(((1 + $urandom % 64) << 8) | ($urandom % 65)), KIND_RESPONSE);
    write_expect(REG_THRESHOLD1, 32'($urandom) & 32'hFFFF, KIND_RESPONSE);
    write_expect(REG_CRB_OFFSET, 32'($urandom) & 32'h1FF, KIND_RESPONSE);
    swap_tables();
    swap_tables();
  endtask

  // a refused write to a table in use, a rewrite of a free one
  task automatic table_probe();
    for (int t = 0; t < 2; t++) begin
      int state;
      int w;
      state = table_state(t);
      w = some_loaded_word(t);
      if (w < 0 || state == 2)
        continue;
      if (state == 1) begin
        write_table_word(t, w, ~table_word(t, w), KIND_ERROR);
        check_table_word(t, w);
      end else begin
        write_table_word(t, w, table_word(t, w), KIND_RESPONSE);
      end
    end
  endtask

  // traffic for other nodes
  task automatic passing_traffic(int packets);
    for (int i = 0; i < packets; i++) begin
      logic [15:0] flits[$];
      int destination;
      int length;
      do
        destination = $urandom % 16;
      while (destination == NODE);
      length = 1 + $urandom % 6;
      flits.push_back(ring.header(destination, $urandom % 16, $urandom % 4));
      for (int j = 1; j < length; j++)
        flits.push_back(16'($urandom));
      ring.send_packet(flits, 0);
      wait_ring($urandom % 3);
    end
  endtask

  task automatic run_actions();
    for (int i = 0; i < actions.size(); i++) begin
      action_t act;
      act = actions[i];
      wait_edge(act.at);
      case (act.kind)
        ACT_PROGRAM: begin
          program_event(act.ev);
          check_table_control();
          events[act.ev].programmed = 1;
        end
        ACT_CLASS: check_class(act.ev);
        ACT_STATUS: check_status(act.arg);
        ACT_JUNK: junk_writes();
        ACT_TABLES: table_probe();
        ACT_PASSING: passing_traffic(act.arg);
        ACT_COLLIDE: collide_load(act.ev, act.arg & 1, act.arg >>> 1);
        ACT_SYMBOLS: read_expect(REG_SYMBOLS, {16'(dropped_count), 16'(accepted_count)});
        default: ;
      endcase
    end
  endtask

  function automatic void standard_actions(int program_offset);
    if (program_at > 0)
      program_offset = program_at;
    for (int i = 0; i < events.size(); i++) begin
      if (i > 0)
        add_action(events[i-1].header + program_offset, ACT_PROGRAM, i, 0);
      if (events[i].estimated && enables(events[i].sym) != 4'b0)
        add_action(events[i].header + 7000, ACT_CLASS, i, 0);
    end
  endfunction

  // tables and the first symbol's registers, then the plan moves to the present
  task automatic start_plan();
    longint base;
    foreach (events[i])
      if (events[i].estimated)
        load_class(table_of(events[i].sym), class_of(events[i].sym));
    program_symbol(events[0].sym);
    events[0].programmed = 1;
    base = cycle + 200;
    foreach (events[i])
      events[i].header += base;
    foreach (actions[i])
      actions[i].at += base;
  endtask

  task automatic run_events();
    fork
      run_tones();
      run_actions();
    join
    wait (expected.size() == 0);
  endtask

  function automatic void plan_sequence(int count, int spacing, int first_symbol);
    events.delete();
    actions.delete();
    for (int i = 0; i < count; i++)
      events.push_back(new_event((first_symbol + i) % symbols, longint'(i) * spacing));
  endfunction

  // bank holds

  // A symbol after the events already run, its header at the given cycle.
  // A dropped symbol's tones are sent and must be ignored.
  function automatic int add_later_event(int s, longint header, bit accept);
    event_t ev;
    ev = new_event(s, header);
    ev.accept = accept;
    ev.estimated = accept;
    events.push_back(ev);
    return events.size() - 1;
  endfunction

  // est_ready low at one position of antenna a's stream of port p, until
  // the given number of cycles after the header of the next event
  function automatic void stall_until_next(int e, int p, int a, int index, int offset);
    events[e].stall_port = p;
    events[e].stall_antenna = a;
    events[e].stall_index = index;
    events[e].stall_event = e + 1;
    events[e].stall_offset = offset;
  endfunction

  // the later events with their register writes, class reads and overrun
  // flags, and with counts set the symbol counts after each dropped header
  task automatic run_later(int first, bit counts = 0);
    int previous;
    actions.delete();
    previous = first;
    for (int i = first; i < events.size(); i++) begin
      load_class(table_of(events[i].sym), class_of(events[i].sym));

      // a replaced header and the next are both programmed after the header before them
      if (i > first)
        add_action(events[previous].header + 3000, ACT_PROGRAM, i, 0);
      if (!events[i].replaced)
        previous = i;

      if (events[i].accept && event_enables(i) != 4'b0)
        add_action(events[i].header + 7000, ACT_CLASS, i, 0);
      if (!events[i].accept && !events[i].replaced)
        add_action(events[i].header + 5600, ACT_STATUS, i, STATUS_OVERRUN);
      if (!events[i].accept && !events[i].replaced && counts)
        add_action(events[i].header + 5601, ACT_SYMBOLS, i, 0);
    end
    program_event(first);
    events[first].programmed = 1;
    fork
      run_tones(first);
      run_actions();
    join
    wait (expected.size() == 0);
  endtask

  task automatic finish_run();
    wait_cycles(3000);
    read_expect(REG_STATUS, 32'(status_expected));
    read_expect(REG_SYMBOLS, {16'(dropped_count), 16'(accepted_count)});
    ring.check_unsolicited();
    if (expected.size() != 0)
      error($sformatf("%0d events still owe estimates", expected.size()));
    if (bench_probe_pkg::partition_monitors == 0)
      $display("note: no monitor is bound to the partition pins in this build, tests/probes/run.sh binds them");
    else
      $display("run %s: %0d partitions monitored, %0d stat_ingest_done pulses, %0d outside an open ingest",
               test_name, bench_probe_pkg::partition_monitors, bench_probe_pkg::ingest_done_pulses,
               bench_probe_pkg::partition_errors);
    errors += bench_probe_pkg::partition_errors;
    $display("run %s: %0d estimate transfers checked, %0d cycles of an offer held by est_ready, %0d one-cycle and %0d long planned stalls",
             test_name, estimates_seen, stalled_offers, short_stalls, long_stalls);
    $display("run %s: %0d ring accesses, %0d flits passed, first response flit within %0d ring cycles of a request",
             test_name, ring.accesses, ring.passed_flits, ring.response_cycles_max);
    if (errors == 0 && ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d ring errors", errors, ring.errors);
    $finish;
  endtask

  // workload

  task automatic run_workload();
    longint spacing_sum;
    longint latency_max;
    int count;
    int full [$];
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'hF)
        full.push_back(s);
    if (full.size() == 0) begin
      error($sformatf("case %s has no symbol with every port enabled", case_name));
      full.push_back(0);
    end
    events.delete();
    actions.delete();

    // every symbol ends its tones at the same offset, so the spacing measures the block
    for (int i = 0; i < 6; i++) begin
      event_t ev;
      int early;
      int late;
      ev = new_event(full[i % full.size()], longint'(i) * SPACING);
      early = i % 4;
      late = (i + 1) % 4;
      for (int a = 0; a < 4; a++)
        ev.first[a] = 16'(a == early ? LEAD + 4 : LEAD + 4 + $urandom % 200);
      for (int a = 0; a < 4; a++) begin
        int low;
        int high;
        low = int'(ev.first[a]) + TONES - 1;
        high = LEAD + 4 + SPAN - 10;
        ev.last[a] = 16'(a == late ? high : low + $urandom % (high - low + 1));
      end
      events.push_back(ev);
    end
    standard_actions(3000);
    ready_mode = READY_HIGH;
    start_plan();
    run_events();

    spacing_sum = 0;
    latency_max = 0;
    count = 0;
    foreach (events[i]) begin
      $display("event %0d: header %0d, last tone %0d, first estimate %0d, last estimate %0d",
               i, events[i].header, events[i].last_tone, events[i].first_estimate, events[i].last_estimate);
      if (events[i].last_estimate - events[i].last_tone > latency_max)
        latency_max = events[i].last_estimate - events[i].last_tone;
      if (i > 0) begin
        spacing_sum += events[i].last_estimate - events[i-1].last_estimate;
        count++;
      end
    end
    $display("FIGURE symbol_cycles %0d", (spacing_sum + count/2) / count);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // backpressure

  task automatic run_stalls();
    int count;
    int streams;
    count = 0;
    streams = 0;
    while (streams < 12 && count < 8) begin
      streams += ones(enables(count % symbols));
      count++;
    end
    plan_sequence(count, SPACING + 7500, 0);
    standard_actions(3000);
    long_stall_done = 0;
    ready_mode = READY_STALLS;
    start_plan();
    run_events();
    for (int a = 0; a < 4; a++)
      if (streams_done[a] < 12)
        error($sformatf("antenna %0d had %0d streams, twelve are needed to stall at every position",
                        a, streams_done[a]));
    if (!long_stall_done)
      error("the long stall was not applied");
  endtask

  // port enables

  task automatic run_enables();
    bit comb_only;
    bit port0_off;
    bit single;
    bit all_on;
    comb_only = 0;
    port0_off = 0;
    single = 0;
    all_on = 0;
    for (int s = 0; s < symbols; s++) begin
      logic [3:0] mask;
      mask = enables(s);
      comb_only |= mask == 4'b0011 || mask == 4'b1100;
      port0_off |= !mask[0] && ones(mask) > 1;
      single |= ones(mask) == 1;
      all_on |= mask == 4'b1111;
    end
    if (!(comb_only && port0_off && single && all_on))
      error($sformatf("case %s lacks an enable class: comb only %b, port 0 off %b, single %b, all on %b",
                      case_name, comb_only, port0_off, single, all_on));
    plan_sequence(symbols, SPACING, 0);
    standard_actions(2000);
    ready_mode = READY_RANDOM;
    start_plan();
    run_events();
    held_ingest_buffer();
  endtask

  // I1 holds port 0's result until antenna 0's stream of it has left, when
  // port 2 is off, and port 2's result otherwise. A header while either
  // stream is stalled is dropped, and the symbol after it is estimated.
  task automatic held_ingest_buffer();
    int comb0;
    int full;
    int other;
    int first;
    int e;
    comb0 = -1;
    full = -1;
    other = -1;
    for (int s = 0; s < symbols; s++) begin
      if (enables(s) == 4'b0011 && comb0 < 0)
        comb0 = s;
      else if (enables(s) == 4'b1111 && full < 0)
        full = s;
    end
    for (int s = 0; s < symbols; s++)
      if (s != comb0 && s != full && table_of(s) == table_of(full) && other < 0)
        other = s;
    if (comb0 < 0 || full < 0 || other < 0 || table_of(comb0) != table_of(full)) begin
      error($sformatf("case %s lacks the symbols of the held bank test", case_name));
      return;
    end
    first = events.size();
    e = add_later_event(comb0, cycle + 3000, 1);
    stall_until_next(e, 0, 0, 100, 200);
    void'(add_later_event(full, events[e].header + SPACING, 0));
    e = add_later_event(full, events[e].header + 2*SPACING, 1);
    stall_until_next(e, 2, 0, 100, 200);
    void'(add_later_event(other, events[e].header + SPACING, 0));
    e = add_later_event(other, events[e].header + 2*SPACING, 1);

    // a symbol with every port off sends nothing and frees its context
    e = add_later_event(other, events[e].header + SPACING, 1);
    events[e].port_mask = 4'b0;
    void'(add_later_event(full, events[e].header + SPACING, 1));
    run_later(first);
  endtask

  // register writes and swaps in every phase of the previous symbol

  task automatic run_registers();
    int tables_used;
    int offsets [5];
    offsets = '{200, 2500, 5200, 7800, 9800};
    tables_used = 0;
    for (int s = 0; s < symbols; s++)
      tables_used |= 1 << table_of(s);
    if (tables_used != 3 || symbols < 3)
      error($sformatf("case %s needs both tables and three symbols for this run", case_name));
    plan_sequence(symbols < 6 ? 6 : symbols, SPACING, 0);
    for (int i = 1; i < events.size(); i++) begin
      int junk;
      int setting;
      junk = offsets[i % 5];
      setting = offsets[(i + 2) % 5];
      if (setting < junk) begin
        junk = setting;
        setting = offsets[i % 5];
      end
      if (program_at > 0) begin
        junk = program_at - 1500;
        setting = program_at;
      end
      add_action(events[i-1].header + junk, ACT_JUNK, i, 0);
      add_action(events[i-1].header + junk + 700, ACT_TABLES, i, 0);
      add_action(events[i-1].header + setting, ACT_PROGRAM, i, 0);
    end
    foreach (events[i])
      if (enables(events[i].sym) != 4'b0)
        add_action(events[i].header + 7000, ACT_CLASS, i, 0);
    ready_mode = READY_RANDOM;
    start_plan();
    run_events();
    held_result_bank();
  endtask

  // W holds port 3's result until its stream has left, so the next symbol
  // waits committed behind it, keeps its own context through a dropped
  // header with another window, and then runs on its own.
  task automatic held_result_bank();
    int held;
    int waiting;
    int dropped;
    int last;
    int first;
    int e;
    held = -1;
    waiting = -1;
    dropped = -1;
    last = -1;
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'b1111) begin
        if (held < 0)
          held = s;
        else if (waiting < 0)
          waiting = s;
      end
    for (int s = 0; s < symbols; s++)
      if (s != held && s != waiting && waiting >= 0 && dropped < 0 && table_of(s) == table_of(waiting)
          && param(s, 6) != param(waiting, 6) && param(s, 7) != param(waiting, 7))
        dropped = s;
    for (int s = 0; s < symbols; s++)
      if (s != held && s != waiting && s != dropped && last < 0)
        last = s;
    if (held < 0 || waiting < 0 || dropped < 0 || last < 0) begin
      error($sformatf("case %s lacks the symbols of the held bank test", case_name));
      return;
    end
    first = events.size();
    e = add_later_event(held, cycle + 3000, 1);
    void'(add_later_event(waiting, events[e].header + SPACING, 1));
    void'(add_later_event(dropped, events[e].header + 2*SPACING, 0));
    void'(add_later_event(last, events[e].header + 3*SPACING, 1));
    events[e].stall_port = 3;
    events[e].stall_antenna = 0;
    events[e].stall_index = 100;
    events[e].stall_event = e + 2;
    events[e].stall_offset = 300;
    run_later(first);
  endtask

  // broken tone traffic, each case followed by a good symbol

  task automatic run_broken();
    longint t;
    int g;
    int b;
    int short_lead;
    event_t ev;
    g = 0;
    b = symbols > 1 ? 1 : 0;
    events.delete();
    actions.delete();

    // good symbol
    t = 0;
    events.push_back(new_event(g, t));

    // short symbol: discarded when its span runs out
    t += SPACING;
    ev = new_event(b, t);
    ev.omit_antenna = $urandom % 4;
    ev.omit_tone = $urandom % TONES;
    ev.estimated = 0;
    events.push_back(ev);
    add_action(t + 11000, ACT_STATUS, 1, STATUS_DISCARD);

    // good symbol with a span of exactly the limit and a 457th tone after all others
    t += SPACING;
    ev = new_event(g, t);
    plan_tones(ev, SPAN, LEAD + 10, 100);
    ev.extra_antenna = $urandom % 4;
    events.push_back(ev);
    add_action(t + LEAD + 10 + SPAN + 60, ACT_STATUS, 2, STATUS_STRAY);

    // header while the previous symbol holds its buffers: dropped whole, silently
    t += LEAD + 10 + SPAN + 1500;
    ev = new_event(g, t);
    ev.accept = 0;
    ev.estimated = 0;
    events.push_back(ev);
    add_action(t + 5600, ACT_STATUS, 3, STATUS_OVERRUN);

    // good symbol
    t += SPACING;
    events.push_back(new_event(b, t));

    // early header: the open ingest is discarded and the new symbol is taken
    t += SPACING;
    ev = new_event(g, t);
    ev.stop_offset = 2500;
    ev.estimated = 0;
    events.push_back(ev);
    t += 2500;
    events.push_back(new_event(g, t));
    add_action(t + 5800, ACT_STATUS, 6, STATUS_DISCARD);

    // lead one cycle short: discarded, and its later tones are strays
    t += SPACING;
    ev = new_event(b, t);
    short_lead = $urandom % 4;
    ev.first[short_lead] = 16'(LEAD - 1);
    ev.estimated = 0;
    events.push_back(ev);
    add_action(t + 5800, ACT_STATUS, 7, STATUS_LEAD | STATUS_STRAY);

    // lead of exactly the minimum on every antenna
    t += SPACING;
    ev = new_event(g, t);
    plan_tones(ev, SPAN - 200, LEAD, 0);
    events.push_back(ev);
    add_action(t + 5800, ACT_STATUS, 8, 0);

    for (int i = 1; i < events.size(); i++)
      add_action(events[i-1].header + (events[i].header - events[i-1].header) / 4, ACT_PROGRAM, i, 0);
    foreach (events[i])
      if (events[i].estimated && enables(events[i].sym) != 4'b0)
        add_action(events[i].header + 7000, ACT_CLASS, i, 0);
    ready_mode = READY_RANDOM;
    start_plan();
    run_events();

    // the cases of a late last tone are shared between the seeds
    if (seed % 2 == 1)
      late_last_tone('{1, 2, 3});
    else
      late_last_tone('{4, 5});

    // so are those of a replaced header after it
    if (seed % 2 == 1)
      replaced_header('{2, 1}, '{4, 3}, '{1, 0});
    else
      replaced_header('{2, 3}, '{2, 1}, '{0, 1});
  endtask

  // A symbol whose last tone comes x cycles before the next header, with
  // lead, span and spacing kept but past the window, is committed with
  // that tone and estimated. The next header is dropped with overrun, since
  // the symbol still holds its ingest buffers. Its tones are sent, and no
  // estimate of it may leave.
  task automatic late_last_tone(int gaps[$]);
    int late_symbol;
    int next_symbol;
    int first;
    int late;
    longint t;
    event_t ev;
    late_symbol = -1;
    next_symbol = -1;
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'b1111 && late_symbol < 0)
        late_symbol = s;
    for (int s = 0; s < symbols; s++)
      if (s != late_symbol && late_symbol >= 0 && table_of(s) == table_of(late_symbol) && next_symbol < 0)
        next_symbol = s;
    if (late_symbol < 0 || next_symbol < 0) begin
      error($sformatf("case %s lacks the symbols of the late last tone test", case_name));
      return;
    end

    // each late symbol follows the dropped header before it by the spacing
    first = events.size();
    t = cycle + 3000;
    foreach (gaps[i]) begin
      ev = new_event(late_symbol, t);
      plan_tones(ev, SPAN - 1, SPACING - SPAN + 1 - gaps[i], 200);
      late = 0;
      for (int a = 1; a < 4; a++)
        if (ev.last[a] > ev.last[late])
          late = a;
      for (int a = 0; a < 4; a++)
        if (a != late && ev.last[a] == ev.last[late])
          ev.last[a] = ev.last[a] - 16'd1;
      events.push_back(ev);
      void'(add_later_event(next_symbol, t + SPACING, 0));
      t += 2*SPACING;
    end
    ready_mode = READY_HIGH;
    run_later(first, 1);

    // an estimate of the last dropped symbol would leave by now
    wait_edge(events[events.size() - 1].last_tone + LATENCY);

    foreach (gaps[i]) begin
      int e;
      e = first + 2*i;
      if (events[e].last_tone != events[e + 1].header - gaps[i])
        error($sformatf("event %0d: last tone %0d cycles before the next header, planned %0d",
                        e, events[e + 1].header - events[e].last_tone, gaps[i]));
      if (events[e].transfers != 4*PAIRS*ones(event_enables(e)))
        error($sformatf("event %0d: %0d estimate transfers, expected %0d",
                        e, events[e].transfers, 4*PAIRS*ones(event_enables(e))));
      if (events[e].last_estimate - events[e].last_tone > LATENCY)
        error($sformatf("event %0d: last estimate %0d cycles after the last tone, the limit is %0d",
                        e, events[e].last_estimate - events[e].last_tone, LATENCY));
      $display("last tone %0d cycles before the next header: event %0d, %0d transfers, the last %0d cycles after its last tone",
               gaps[i], e, events[e].transfers, events[e].last_estimate - events[e].last_tone);
    end
  endtask

  // A symbol with tones as in late_last_tone, all antennas ending in the
  // cycle before the spacing or one of them 10 cycles earlier, is followed
  // after the gap by a header that another replaces after the delay. The
  // symbol is committed with its last tone and estimated. The replaced
  // header is neither counted nor flagged, and the one replacing it is
  // dropped with overrun, since the symbol still holds its ingest buffers.
  // The next case, or at the end a symbol within the contract, follows and
  // is accepted.
  task automatic replaced_header(int gaps[$], int delays[$], bit early[$]);
    int full [$];
    int first;
    int e;
    longint t;
    event_t ev;
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'b1111)
        full.push_back(s);
    if (full.size() == 0) begin
      error($sformatf("case %s lacks a symbol with every port enabled", case_name));
      return;
    end

    // tables before the plan, which starts from the present
    for (int s = 0; s < symbols; s++)
      load_class(table_of(s), class_of(s));

    first = events.size();
    t = cycle + 3000;
    foreach (gaps[i]) begin
      int late_symbol;
      int other;
      int early_antenna;
      late_symbol = full[i % full.size()];
      other = late_symbol;
      for (int s = symbols - 1; s >= 0; s--)
        if (s != late_symbol && table_of(s) == table_of(late_symbol))
          other = s;

      // late tones
      ev = new_event(late_symbol, t);
      plan_tones(ev, SPAN - 1, SPACING - SPAN, 200);
      for (int a = 0; a < 4; a++)
        ev.last[a] = 16'(SPACING - 1);
      // A random index into the packed field can be drawn twice, so it is drawn first.
      if (early[i]) begin
        early_antenna = $urandom % 4;
        ev.last[early_antenna] = 16'(SPACING - 11);
      end
      events.push_back(ev);

      // The replaced and the dropped header keep the late symbol's table,
      // because the bench moves the latched select only at an accepted header.
      e = add_later_event(other, t + SPACING - 1 + gaps[i], 0);
      events[e].replaced = 1;
      events[e].stop_offset = 1;
      e = add_later_event(other, events[e].header + delays[i], 0);
      t = events[e].header + SPACING;
    end
    void'(add_later_event(full[gaps.size() % full.size()], t, 1));
    ready_mode = READY_HIGH;
    run_later(first, 1);

    foreach (gaps[i]) begin
      string ending;
      e = first + 3*i;
      ending = early[i] ? "one antenna 10 cycles early" : "every antenna together";
      if (events[e].last_tone != events[e + 1].header - gaps[i])
        error($sformatf("event %0d: last tone %0d cycles before the next header, planned %0d",
                        e, events[e + 1].header - events[e].last_tone, gaps[i]));
      if (events[e].transfers != 4*PAIRS*ones(event_enables(e)))
        error($sformatf("event %0d: %0d estimate transfers, expected %0d",
                        e, events[e].transfers, 4*PAIRS*ones(event_enables(e))));
      if (events[e].last_estimate - events[e].last_tone > LATENCY)
        error($sformatf("event %0d: last estimate %0d cycles after the last tone, the limit is %0d",
                        e, events[e].last_estimate - events[e].last_tone, LATENCY));
      $display("header %0d cycles after the last tone, replaced %0d cycles later, %s: event %0d, %0d transfers, the last %0d cycles after its last tone",
               gaps[i], delays[i], ending, e, events[e].transfers, events[e].last_estimate - events[e].last_tone);
    end
  endtask

  // ring node

  task automatic wrong_length(input logic [15:0] flits[$]);
    int result;
    int kind;
    logic [31:0] data;
    ring.raw_request(flits, int'(flits[0][11:8]), RESPONSE_TIMEOUT, result, kind, data);
    if (result != RESULT_FULL || kind != KIND_ERROR)
      error($sformatf("request of %0d flits, kind %0d: result %0d response kind %0d",
                      flits.size(), flits[0][7:6], result, kind));
  endtask

  task automatic register_checks();
    int result;
    int kind;
    logic [31:0] data;
    logic [15:0] unmapped [6];
    logic [15:0] flits[$];
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_DMRS_ID, 32'h0);
    read_expect(REG_CRB_OFFSET, 32'h0);
    read_expect(REG_PORT_ENABLE, 32'hF);
    read_expect(REG_WINDOW, 32'h4008);
    read_expect(REG_THRESHOLD0, 32'h0);
    read_expect(REG_THRESHOLD1, 32'h0);
    read_expect(REG_THRESHOLD2, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_CLASS, 32'h0);
    read_expect(REG_SYMBOLS, 32'h0);
    read_expect(REG_TABLE_CONTROL, 32'h0);
    read_expect(REG_TABLE_HIGH, 32'h0);

    // unused bits read as zero
    write_expect(REG_DMRS_ID, 32'hFFFF_FFFF, KIND_RESPONSE);
    read_expect(REG_DMRS_ID, 32'h0001_FFFF);
    write_expect(REG_CRB_OFFSET, 32'hFFFF_FFFF, KIND_RESPONSE);
    read_expect(REG_CRB_OFFSET, 32'h0000_01FF);
    write_expect(REG_PORT_ENABLE, 32'hFFFF_FFF0, KIND_RESPONSE);
    read_expect(REG_PORT_ENABLE, 32'h0);
    for (int i = 0; i < 3; i++) begin
      write_expect(REG_THRESHOLD0 + 16'(i), 32'hFFFF_0000 | 32'(16'h1234 * (i + 1)), KIND_RESPONSE);
      read_expect(REG_THRESHOLD0 + 16'(i), 32'(16'h1234 * (i + 1)));
    end
    write_expect(REG_TABLE_HIGH, 32'hA5C3_5A3C, KIND_RESPONSE);
    read_expect(REG_TABLE_HIGH, 32'hA5C3_5A3C);

    // window limits
    write_expect(REG_WINDOW, 32'h4040, KIND_RESPONSE);
    read_expect(REG_WINDOW, 32'h4040);
    write_expect(REG_WINDOW, 32'h4141, KIND_ERROR);
    write_expect(REG_WINDOW, 32'h4041, KIND_ERROR);
    write_expect(REG_WINDOW, 32'h0010, KIND_ERROR);
    read_expect(REG_WINDOW, 32'h4040);
    write_expect(REG_WINDOW, 32'h0100, KIND_RESPONSE);
    write_expect(REG_WINDOW, 32'h8000, KIND_RESPONSE);
    write_expect(REG_WINDOW, 32'h8100, KIND_ERROR);
    write_expect(REG_WINDOW, 32'h8001, KIND_ERROR);
    read_expect(REG_WINDOW, 32'h8000);
    write_expect(REG_WINDOW, 32'hFF88_4088, KIND_RESPONSE);
    read_expect(REG_WINDOW, 32'h4008);

    // unmapped addresses answer with an error and change nothing
    unmapped = '{16'h000D, 16'h00FF, 16'h0FFF, 16'h1200, 16'h2000, 16'hFFFF};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h0000_0003, KIND_ERROR);
      register_access(0, unmapped[i], '0, result, kind, data);
      if (result != RESULT_FULL || kind != KIND_ERROR)
        error($sformatf("read of unmapped %h: result %0d kind %0d", unmapped[i], result, kind));
    end
    read_expect(REG_PORT_ENABLE, 32'h0);
    read_expect(REG_TABLE_HIGH, 32'hA5C3_5A3C);
    read_expect(REG_DMRS_ID, 32'h0001_FFFF);
    read_expect(REG_WINDOW, 32'h4008);

    // requests of the wrong length
    flits = '{};
    flits.push_back(ring.header(NODE, 5, KIND_READ));
    wrong_length(flits);
    flits.push_back(REG_ID);
    flits.push_back(16'h0000);
    wrong_length(flits);
    flits = '{};
    flits.push_back(ring.header(NODE, 7, 1));
    flits.push_back(REG_PORT_ENABLE);
    flits.push_back(16'h0000);
    wrong_length(flits);
    flits.push_back(16'h0005);
    flits.push_back(16'h0000);
    wrong_length(flits);
    read_expect(REG_PORT_ENABLE, 32'h0);

    // a response addressed to this node is dropped
    flits = '{};
    flits.push_back(ring.header(NODE, 6, KIND_RESPONSE));
    flits.push_back(16'h1234);
    flits.push_back(16'h5678);
    ring.raw_request(flits, 6, 30, result, kind, data);
    if (result != RESULT_NONE)
      error($sformatf("a response to this node was answered: result %0d", result));

    // status flags are write one to clear
    write_expect(REG_STATUS, 32'hF, KIND_RESPONSE);
    read_expect(REG_STATUS, 32'h0);

    // two swap requests cancel
    swap_tables();
    read_expect(REG_TABLE_CONTROL, 32'h3);
    swap_tables();
    read_expect(REG_TABLE_CONTROL, 32'h0);
  endtask

  task automatic run_ring();
    int result;
    int kind;
    logic [31:0] data;
    register_checks();
    passing_traffic(40);

    // a flit that arrives while the node sends is dropped, and the response stays whole
    ring.read_with_collision(REG_ID, NODE + 2, result, kind, data);
    if (result != RESULT_FULL || kind != KIND_RESPONSE || data !== ID_VALUE)
      error($sformatf("response during an arriving flit: result %0d kind %0d data %h", result, kind, data));
    wait_ring(10);
    ring.check_unsolicited();

    plan_sequence(symbols < 3 ? 3 : symbols > 4 ? 4 : symbols, SPACING, 0);
    standard_actions(2500);
    foreach (events[i]) begin
      add_action(events[i].header + 1000, ACT_TABLES, i, 0);
      add_action(events[i].header + 1500, ACT_PASSING, i, 12);
      add_action(events[i].header + 9000, ACT_TABLES, i, 0);
    end
    ready_mode = READY_RANDOM;
    foreach (events[i])
      if (events[i].estimated)
        load_class(table_of(events[i].sym), class_of(events[i].sym));

    // loaded words read back, the low half and then the high half
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < 256; w++)
        if (loaded[t][w] && (w % 4 == 0 || w < 24))
          check_table_word(t, w);
    start_plan();
    run_events();
  endtask

  // resets

  // a moment at least 0.3 ns from every edge of both clocks
  function automatic real edge_clear(real t);
    real core_offset;
    real ring_offset;
    for (int i = 0; i < 40; i++) begin
      core_offset = t - core_period / 2.0 * $floor(t / (core_period / 2.0));
      ring_offset = (t - ring_phase) - RING_PERIOD / 2.0 * $floor((t - ring_phase) / (RING_PERIOD / 2.0));
      if (core_offset > 0.3 && core_offset < core_period / 2.0 - 0.3
          && ring_offset > 0.3 && ring_offset < RING_PERIOD / 2.0 - 0.3)
        return t;
      t = t + 0.37;
    end
    return t;
  endfunction

  task automatic pulse_resets(bit core, bit ring_side, real length);
    #(edge_clear($realtime + 0.1) - $realtime);
    if (core)
      core_rst_n = 1'b0;
    if (ring_side)
      ring_rst_n = 1'b0;
    #(edge_clear($realtime + length) - $realtime);
    if (core) begin
      core_rst_n = 1'b1;
      core_state_reset();
    end
    if (ring_side)
      ring_rst_n = 1'b1;
  endtask

  // a symbol with every register at its reset value
  function automatic int default_symbol();
    for (int s = 0; s < symbols; s++)
      if (param(s, 2) == 0 && param(s, 3) == 0 && param(s, 4) == 0 && param(s, 5) == 32'hF
          && param(s, 6) == 8 && param(s, 7) == 64 && param(s, 8) == 0 && param(s, 9) == 0
          && param(s, 10) == 0 && param(s, 11) == 0)
        return s;
    return -1;
  endfunction

  // header in the first cycle after the synchronized core release, called at the raw release
  task automatic header_after_release();
    event_t ev;
    int s;
    int e;
    s = default_symbol();
    ev = new_event(s < 0 ? 0 : s, 0);
    ev.check_data = s >= 0;
    ev.programmed = 1;
    @(posedge core_clk);
    #(0.01);
    ev.header = cycle + 1;
    events.push_back(ev);
    e = events.size() - 1;
    @(posedge core_clk);
    drive_symbol(e);
  endtask

  // one access with a reset at the given time after the edge before its header
  task automatic crossing_case(bit core, bit write, real offset, logic [31:0] old_value, logic [31:0] new_value);
    int result;
    int kind;
    logic [31:0] data;
    real reset_at;
    real response_at;
    write_expect(REG_TABLE_HIGH, old_value, KIND_RESPONSE);
    @(posedge ring_clk);
    reset_at = $realtime + offset;
    response_at = 0;
    fork
      begin
        register_access(write, REG_TABLE_HIGH, new_value, result, kind, data);
        response_at = $realtime;
      end
      begin
        #(offset);
        reset_at = $realtime;
        pulse_resets(core, !core, RESET_MIN);
      end
    join
    if (core) begin
      // the ring side answers, whatever the core did
      if (result != RESULT_FULL)
        error($sformatf("core reset %0.1f ns into a %s: no whole response (result %0d)",
                        offset, write ? "write" : "read", result));
      else if (!write && kind == KIND_RESPONSE && data !== old_value)
        error($sformatf("core reset %0.1f ns into a read: response data %h, expected %h",
                        offset, data, old_value));
      wait_ring(10);
      read_expect(REG_TABLE_HIGH, 32'h0);
      mirror[REG_TABLE_HIGH] = 0;
    end else begin
      @(posedge ring_clk);
      #(0.01);
      if (result == RESULT_FULL && response_at > reset_at + RING_PERIOD + 1.0)
        error($sformatf("ring reset %0.1f ns into a %s: a response after the reset",
                        offset, write ? "write" : "read"));
      if (result == RESULT_FULL && kind != KIND_RESPONSE)
        error($sformatf("ring reset %0.1f ns into a %s: error response", offset, write ? "write" : "read"));
      if (result == RESULT_FULL && !write && data !== old_value)
        error($sformatf("ring reset %0.1f ns into a read: data %h, expected %h", offset, data, old_value));
      read_register(REG_TABLE_HIGH, data, kind);
      if (kind >= 0) begin
        if (!write && data !== old_value)
          error($sformatf("ring reset %0.1f ns into a read changed TABLE_HIGH to %h", offset, data));
        if (write && data !== old_value && data !== new_value)
          error($sformatf("ring reset %0.1f ns into a write left TABLE_HIGH at %h, neither %h nor %h",
                          offset, data, old_value, new_value));
        if (write && result != RESULT_NONE && data !== new_value)
          error($sformatf("ring reset %0.1f ns into a write: answered, but TABLE_HIGH is %h", offset, data));
      end
      mirror[REG_TABLE_HIGH] = data;
    end
  endtask

  task automatic crossing_sweep(bit core, bit write);
    real start;
    real span;
    int result;
    int kind;
    logic [31:0] data;
    int cases;
    @(posedge ring_clk);
    start = $realtime;
    register_access(write, REG_TABLE_HIGH, 32'h1234_5678, result, kind, data);
    span = $realtime - start;
    cases = 0;
    for (real offset = 0.0; offset < span + 80.0; offset += core_period * (0.9 + ($urandom % 30) / 100.0)) begin
      crossing_case(core, write, offset, 32'($urandom), 32'($urandom));
      cases++;
    end
    $display("%s reset over a %s of %0.0f ns: %0d positions", core ? "core" : "ring",
             write ? "write" : "read", span, cases);
  endtask

  // a lone tone n edges after a raw core release, taken as a stray from the third edge on
  task automatic tone_after_release(int n, int want);
    pulse_resets(1, 0, RESET_MIN);
    if (n > 1) begin
      repeat (n - 1)
        @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    tone_valid[1] = 1'b1;
    tone_data[1] = 24'($urandom);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    tone_valid[1] = 1'b0;
    wait_ring(12);
    read_expect(REG_STATUS, 32'(want));
    if (want != 0)
      write_expect(REG_STATUS, 32'(want), KIND_RESPONSE);
  endtask

  task automatic run_resets();
    int e;
    int s;
    logic [15:0] flits[$];
    if (default_symbol() < 0)
      $display("note: case %s has no symbol with the registers' reset values; estimates after a core reset are checked for order only",
               case_name);
    ready_mode = READY_RANDOM;

    // symbols come from the whole case here
    for (int i = 0; i < symbols; i++)
      load_class(table_of(i), class_of(i));

    // core reset alone in mid-traffic, one symbol streaming and the next in its ingest
    plan_sequence(2, SPACING, 0);
    add_action(3000, ACT_PROGRAM, 1, 0);
    start_plan();
    fork
      run_tones();
      run_actions();
    join_none
    wait_edge(events[1].header + 150 + $urandom % 3000);
    $display("core reset with %0d of %0d transfers of the first symbol taken, the second in its ingest",
             events[0].transfers, 4*PAIRS*ones(enables(events[0].sym)));
    #(core_period / 3.0);
    core_rst_n = 1'b0;
    fork
      begin
        wait_ring(1);
        read_kind_expect(REG_ID, KIND_ERROR, "read during the core reset");
      end
      #(1000.0);
    join
    core_rst_n = 1'b1;
    core_state_reset();
    fork
      header_after_release();
      begin
        @(posedge ring_clk);
        #(0.01);
        read_kind_expect(REG_ID, KIND_ERROR, "read in the first ring cycle after the core reset");
        wait_ring(10);
        read_expect(REG_ID, ID_VALUE);
        read_expect(REG_PORT_ENABLE, 32'hF);
        read_expect(REG_STATUS, 32'h0);
        read_expect(REG_SYMBOLS, 32'h1);
        s = some_loaded_word(0);
        if (s >= 0)
          check_table_word(0, s);
      end
    join
    wait (expected.size() == 0);

    // ring reset alone in mid-traffic, released inside a passing packet
    e = events.size();
    events.push_back(new_event(0, cycle + 3000));
    program_symbol(events[e].sym);
    events[e].programmed = 1;
    fork
      drive_one(e);
    join_none
    wait_edge(events[e].header + 9000);
    flits.push_back(ring.header(NODE + 2, 4, KIND_RESPONSE));
    for (int i = 0; i < 11; i++)
      flits.push_back(16'($urandom));
    fork
      ring.send_packet(flits, 0);
      begin
        wait_ring(2);
        #(3.0);
        pulse_resets(0, 1, RESET_MIN + 10.0);
      end
    join
    wait_ring(4);
    ring.check_unsolicited();

    // a request in the first ring cycle after the synchronized ring release
    pulse_resets(0, 1, RESET_MIN);
    @(posedge ring_clk);
    #(0.01);
    read_expect(REG_ID, ID_VALUE);
    wait (expected.size() == 0);
    if (events[e].last_estimate == 0)
      error("the symbol under the ring reset lost estimates");

    // each reset in each cycle of a read and a write crossing
    write_expect(REG_PORT_ENABLE, 32'h5, KIND_RESPONSE);
    crossing_sweep(0, 0);
    crossing_sweep(0, 1);
    read_expect(REG_PORT_ENABLE, 32'h5);
    crossing_sweep(1, 0);
    crossing_sweep(1, 1);
    read_expect(REG_PORT_ENABLE, 32'hF);

    // tones while the synchronized core release is pending are ignored
    tone_after_release(1, 0);
    tone_after_release(2, 0);
    tone_after_release(3, STATUS_STRAY);

    // both resets at their minimum length from random states
    for (int round = 0; round < 3; round++) begin
      longint hit;
      e = events.size();
      events.push_back(new_event(round % symbols, cycle + 3000));
      program_symbol(events[e].sym);
      check_table_control();
      events[e].programmed = 1;
      fork
        drive_one(e);
        check_class(e);
      join_none
      hit = events[e].header + 1000 + $urandom % 11000;
      wait_edge(hit);
      fork
        begin
          int result;
          int kind;
          logic [31:0] data;
          register_access(($urandom % 2) == 1, REG_THRESHOLD2, 32'($urandom) & 32'hFFFF, result, kind, data);
        end
        begin
          wait_ring(1 + $urandom % 3);
          #(($urandom % 4000) / 100.0);
          pulse_resets(1, 1, RESET_MIN);
          fork
            header_after_release();
            begin
              @(posedge ring_clk);
              #(0.01);
              read_kind_expect(REG_ID, KIND_ERROR, "request in the first ring cycle after both resets");
              wait_ring(10);
              read_expect(REG_PORT_ENABLE, 32'hF);
              read_expect(REG_SYMBOLS, 32'h1);
            end
          join
        end
      join
      wait (expected.size() == 0);
      mirror_known[REG_THRESHOLD2] = 0;
    end

    strays_after_reset();
    held_transform_bank();
    held_first_stage();
  endtask

  // A core reset in mid-ingest closes the ingest on every partition, so a
  // whole symbol's tones that follow with no header are strays, and the
  // symbols after them are estimated as usual.
  task automatic strays_after_reset();
    int e;
    e = events.size();
    events.push_back(new_event(0, cycle + 3000));
    program_symbol(events[e].sym);
    events[e].programmed = 1;
    fork
      drive_one(e);
    join_none
    wait_edge(events[e].header + 500 + $urandom % 2000);
    pulse_resets(1, 0, RESET_MIN);

    // the bench stops the symbol's tones at the release, and strays start after the synchronizer
    repeat (4)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int k = 0; k < TONES + 4; k++) begin
      for (int a = 0; a < 4; a++) begin
        tone_valid[a] = 1'b1;
        tone_data[a] = 24'($urandom);
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    tone_valid = '0;
    wait_ring(12);
    read_expect(REG_SYMBOLS, 32'h0);
    check_status(STATUS_STRAY);
  endtask

  // With port 2 off and port 3 on, I0 is held until the first stage of
  // port 3's transform, which starts once port 1 has left W. Antenna 3's
  // stream of port 1 is stalled and released 250 cycles before the next
  // header, too early for any stage of 256 reads to end, so that header is
  // dropped.
  task automatic held_transform_bank();
    int held;
    int next;
    int first;
    int e;
    held = -1;
    next = -1;
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'b1011 && held < 0)
        held = s;
    for (int s = 0; s < symbols; s++)
      if (s != held && next < 0)
        next = s;
    if (held < 0 || next < 0) begin
      error($sformatf("case %s lacks the symbols of the held bank test", case_name));
      return;
    end
    first = events.size();
    e = add_later_event(held, cycle + 3000, 1);
    stall_until_next(e, 1, 3, 100, -250);
    void'(add_later_event(held, events[e].header + SPACING, 0));
    void'(add_later_event(next, events[e].header + 2*SPACING, 1));
    run_later(first);
  endtask

  // With port 1 off and ports 2 and 3 on, each antenna starts its port 2
  // stream and port 3's transform together, once port 2's transform ends.
  // I0 is held until the first stage of port 3's transform ends, which is
  // after antenna 3 has read its port 2 stream and freed I1, so a header
  // between the two releases is dropped. The held symbol has every
  // threshold at zero, so its class and estimates do not change with port 1
  // off.
  task automatic held_first_stage();
    int held;
    int next;
    int first;
    int last_tone;
    int e;
    held = -1;
    next = -1;
    for (int s = 0; s < symbols; s++)
      if (enables(s) == 4'b1111 && param(s, 8) == 0 && param(s, 9) == 0 && param(s, 10) == 0 && held < 0)
        held = s;
    for (int s = 0; s < symbols; s++)
      if (s != held && held >= 0 && table_of(s) == table_of(held) && next < 0)
        next = s;
    if (held < 0 || next < 0) begin
      error($sformatf("case %s lacks the symbols of the held bank test", case_name));
      return;
    end
    first = events.size();
    e = add_later_event(held, cycle + 3000, 1);
    events[e].port_mask = 4'b1101;
    last_tone = 0;
    for (int a = 0; a < 4; a++)
      if (int'(events[e].last[a]) > last_tone)
        last_tone = int'(events[e].last[a]);
    void'(add_later_event(next, events[e].header + last_tone + FIRST_STAGE_HEADER, 0));
    ready_mode = READY_HIGH;
    run_later(first);
  endtask

  // random full-range tables, table reads in coefficient loads, and DMRS_ID against the header

  // a loaded word outside class cls whose value no word of that class holds
  function automatic int collision_word(int t, int cls);
    int start;
    start = $urandom % 256;
    for (int i = 0; i < 256; i++) begin
      int w;
      bit clash;
      w = (start + i) % 256;
      if (!loaded[t][w] || w / 32 == cls)
        continue;
      clash = 0;
      for (int v = 32*cls; v < 32*cls + 32; v++)
        clash |= word_needed(v, cls) && table_word(t, v) == table_word(t, w);
      if (!clash)
        return w;
    end
    return -1;
  endfunction

  // first core edge after a time
  function automatic longint core_edge_after_time(real at);
    return core_edge_cycle + longint'($floor((at - core_edge_time) / core_period)) + 1;
  endfunction

  // The first core edge after the ring edge that launched the last packet,
  // plus the given number of ring cycles.
  function automatic longint core_edge_after(int ring_cycles);
    return core_edge_after_time(ring.packet_edge + ring_cycles * RING_PERIOD);
  endfunction

  // time from the last core edge before a time
  function automatic real core_phase(real at);
    real phase;
    phase = at - core_edge_time;
    return phase - core_period * $floor(phase / core_period);
  endfunction

  // The node's crossing puts a table read on the table in the cycle from the
  // fourth core edge after the ring edge four ring cycles past the one that
  // launched its header flit. The held stream of the previous event is
  // released so that the load, which starts five cycles after the release,
  // is half done then, and the offsets spread the reads over the load.
  task automatic collide_load(int e, bit other, int offset);
    int t;
    int w;
    int cls;
    int kind;
    int sent;
    int load_words;
    logic [31:0] data;
    longint limit;
    cls = class_of(events[e].sym);
    t = table_of(events[e].sym) ^ int'(other);
    w = collision_word(t, cls);
    load_words = 2 * case_taps * ((case_taps + 3) / 4);
    limit = cycle + 8000;

    // the previous event holds its last stream and this one has its class
    while (!(expected.size() != 0 && expected[0] == e - 1 && hold_offer()) && cycle < limit)
      wait_cycles(20);
    kind = -1;
    data = '0;
    while (cycle < limit && !(kind == KIND_RESPONSE && data == {23'b0, 1'b1, 6'b0, 2'(cls)})) begin
      wait_cycles(100);
      read_register(REG_CLASS, data, kind);
    end
    if (cycle >= limit || w < 0) begin
      error($sformatf("event %0d: no table read in its coefficient load (word %0d, CLASS %h)", e, w, data));
      events[e - 1].release_at = cycle;
      return;
    end

    sent = ring.packets_sent;
    fork
      check_table_word(t, w);
      begin
        wait (ring.packets_sent != sent);
        events[e - 1].release_at = core_edge_after(4) + 3 - 5 - load_words / 2 + offset;
      end
    join
    if (verbose)
      $display("core %0d: table %0d word %0d read in the load of table %0d, release at %0d",
               cycle, t, w, table_of(events[e].sym), events[e - 1].release_at);
  endtask

  // One symbol of the race sweep. Its header is placed at the given
  // offset from the first core edge after the ring edge that decides the
  // DMRS_ID write, or two cycles after the write's response with late set.
  task automatic race_probe(int first, int second, int offset, bit late, output int e);
    int sent;
    longint decided;
    logic [31:0] racing;
    racing = {15'b0, param(second, 3)[0], param(second, 2)[15:0]};
    e = events.size();
    events.push_back(new_event(first, events[e - 1].header + SPACING));
    events[e].alternate = second;
    events[e].programmed = 1;
    program_symbol(first);
    wait_edge(events[e - 1].header + SPACING);
    wait (!ring.busy);

    // the write goes out on the next ring edge
    do
      @(posedge ring_clk);
    while (!(core_phase($realtime + RING_PERIOD) inside {[RACE_PHASE_LOW:RACE_PHASE_HIGH]}));

    sent = ring.packets_sent;
    fork
      write_expect(REG_DMRS_ID, racing, KIND_RESPONSE);
      begin
        wait (ring.packets_sent != sent);
        if (!(core_phase(ring.packet_edge) inside {[RACE_PHASE_LOW:RACE_PHASE_HIGH]}))
          error($sformatf("DMRS_ID write launched %0.3f ns after a core edge", core_phase(ring.packet_edge)));
        decided = core_edge_after_time(ring.packet_edge + DECIDE_RING_EDGES * RING_PERIOD);
        if (!late) begin
          events[e].header = decided + offset;
          wait_edge(events[e].header - 1);
          fork
            automatic int race_event = e;
            drive_symbol(race_event);
            check_class(race_event);
          join_none
        end
      end
    join
    if (late) begin
      events[e].header = cycle + 2;
      wait_edge(events[e].header - 1);
      fork
        automatic int race_event = e;
        drive_symbol(race_event);
        check_class(race_event);
      join_none
    end
    events[e].race = int'(events[e].header - decided);
    events[e].write_cycle = dmrs_id_write_cycle;
    if (verbose)
      $display("core %0d: DMRS_ID write decided before core edge %0d, header at %0d",
               cycle, decided, events[e].header);
    while (!events[e].released)
      wait_cycles(50);
  endtask

  function automatic string race_outcome(int e);
    return events[e].outcome == 0 ? "old" : events[e].outcome == 1 ? "new" : "neither";
  endfunction

  function automatic void race_expect(int e, int want);
    if (events[e].outcome != want)
      error($sformatf("event %0d: header %0d cycles after the core edge that follows the DMRS_ID write's deciding ring edge took %s, expected %s",
                      e, events[e].race, race_outcome(e), want == 1 ? "new" : "old"));
  endfunction

  // The interface places the core cycle of a register write only between
  // the ring edge that decides it and its response, so the bench checks the
  // two ends and then finds the first header that takes the new DMRS_ID.
  // Which header shares the write's own cycle is not visible at the ports,
  // so the rule that such a header keeps the old value is checked only
  // where the register probe of tests/probes is bound.
  task automatic race_sweep(int first, int second);
    int e;
    int from;
    int old_offset;
    int new_offset;
    string line;
    load_class(table_of(first), class_of(first));
    load_class(table_of(second), class_of(second));
    from = events.size();

    // header before the deciding ring edge
    race_probe(first, second, -1, 0, e);
    race_expect(e, 0);
    old_offset = events[e].race;

    // header after the response
    race_probe(first, second, 0, 1, e);
    race_expect(e, 1);
    new_offset = events[e].race;

    // first header with the new value
    while (new_offset - old_offset > 1 && events.size() - from < RACE_PROBES - 2) begin
      race_probe(first, second, (old_offset + new_offset) / 2, 0, e);
      if (events[e].outcome == 0)
        old_offset = events[e].race;
      else if (events[e].outcome == 1)
        new_offset = events[e].race;
      else
        break;
    end
    if (new_offset - old_offset != 1)
      error($sformatf("the race sweep left offsets %0d to %0d undecided", old_offset, new_offset));

    // both sides again, since every write crossed alike
    race_probe(first, second, old_offset, 0, e);
    race_expect(e, 0);
    race_probe(first, second, new_offset, 0, e);
    race_expect(e, 1);

    // header in the write's own core cycle
    if (bench_probe_pkg::register_probe)
      same_cycle_probe(first, second, from);
    else
      $display("note: a header in the DMRS_ID write's own core cycle is not placed, tests/probes/run.sh probes the register file");

    line = "";
    for (int i = from; i < events.size(); i++)
      line = {line, $sformatf(" %0d %s", events[i].race, race_outcome(i))};
    $display("DMRS_ID write against the header, by core edges after the deciding ring edge:%s", line);
    $display("DMRS_ID write: last header with the old value at %0d, first with the new at %0d", old_offset, new_offset);
  endtask

  // The register file performs the write in the cycle in which its
  // request is high and holds the new value from the next cycle on. Every
  // write of the sweep crossed alike, so the write's cycle sits at the same
  // offset from its deciding ring edge each time, and a header whose
  // tone_start is high in that cycle must take the new value.
  task automatic same_cycle_probe(int first, int second, int from);
    int e;
    int offset;
    offset = int'(events[from].write_cycle - (events[from].header - events[from].race));
    for (int i = from; i < events.size(); i++)
      if (events[i].write_cycle - (events[i].header - events[i].race) != offset)
        error($sformatf("event %0d: DMRS_ID write performed %0d core edges after its deciding ring edge, event %0d at %0d",
                        i, events[i].write_cycle - (events[i].header - events[i].race), from, offset));
    race_probe(first, second, offset, 0, e);
    if (events[e].write_cycle != events[e].header)
      error($sformatf("event %0d: header at %0d, DMRS_ID write performed at %0d", e, events[e].header,
                      events[e].write_cycle));
    else if (events[e].outcome != 1)
      error($sformatf("event %0d: header in the core cycle of the DMRS_ID write (%0d) took %s, the interface gives new",
                      e, events[e].header, race_outcome(e)));
    $display("DMRS_ID write performed %0d core edges after its deciding ring edge, header in that cycle took %s",
             offset, race_outcome(e));
  endtask

  task automatic run_coefficients();
    int first;
    int second;
    int pairs;
    int offsets [7];
    first = symbols - 2;
    second = symbols - 1;
    pairs = 0;
    for (int s = 0; s < first; s++)
      pairs |= 1 << (4*table_of(s) + class_of(s));
    if (first < 8 || pairs != 255)
      error($sformatf("case %s lacks a table and class pair: %b", case_name, 8'(pairs)));
    for (int s = 1; s < first; s++)
      if (class_of(s) == class_of(s - 1))
        error($sformatf("case %s: symbols %0d and %0d share a class, so CLASS cannot show the decision",
                        case_name, s - 1, s));
    for (int i = 0; i < 12; i++)
      if ((i == 2) == (param(first, i) == param(second, i)))
        error($sformatf("case %s: the last two symbols must differ in N_ID alone (line %0d)", case_name, i));

    // each table and class pair, each coefficient load met by a table read
    events.delete();
    actions.delete();
    for (int i = 0; i < first; i++) begin
      event_t ev;
      ev = new_event(i, longint'(i) * SPACING);
      plan_tones(ev, 700, LEAD + 4, 200);
      ev.hold = i + 1 < first;
      events.push_back(ev);
    end
    standard_actions(3000);
    offsets = '{-3, 0, 0, 3, -2, -1, 2};
    for (int i = 1; i < first; i++)
      add_action(events[i].header + LEAD + 2500, ACT_COLLIDE, i, 2*offsets[(i - 1) % 7] + int'(i % 3 == 2));
    ready_mode = READY_HIGH;
    start_plan();
    run_events();

    race_sweep(first, second);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name inside {"enables", "registers", "resets", "coefficients"} ? test_name : "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    if ($value$plusargs("trace=%s", trace_target))
      $display("note: the trace goes to this log, not to %s", trace_target);
    if (!$value$plusargs("program_at=%d", program_at))
      program_at = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    void'($urandom(seed));
    ring_phase = 1.0 + ($urandom % 37000) / 1000.0 + 0.000271828;
    $display("test %s, case %s, seed %0d, core period %0.3f ns, ring phase %0.6f ns",
             test_name, case_name, seed, core_period, ring_phase);
    for (int a = 0; a < 4; a++)
      tone_data[a] = '0;
    foreach (mirror_known[i])
      mirror_known[i] = 0;
    foreach (loaded[t, w])
      loaded[t][w] = 0;
    foreach (streams_done[a])
      streams_done[a] = 0;
    checker_clear();

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    load_case();

    // watchdog, in core cycles of the longest plan
    case (test_name)
      "workload": budget_cycles = 60000 + 6 * SPACING;
      "stalls": budget_cycles = 60000 + 8 * (SPACING + 7500);
      "enables": budget_cycles = 70000 + (symbols + 7) * SPACING;
      "registers": budget_cycles = 70000 + ((symbols < 6 ? 6 : symbols) + 4) * SPACING;
      "broken": budget_cycles = 60000 + 24 * SPACING;
      "ring": budget_cycles = 90000 + 4 * SPACING;
      "resets": budget_cycles = 70000 + 20 * SPACING;
      "coefficients": budget_cycles = 60000 + (symbols + 2*RACE_PROBES) * SPACING;
      default: budget_cycles = 70000 + 19 * SPACING;
    endcase
    fork
      begin
        #(budget_cycles * core_period);
        $display("ERROR watchdog: run %s did not finish in %0d core cycles", test_name, budget_cycles);
        $display("BENCH FAIL watchdog, %0d errors, %0d ring errors", errors, ring.errors);
        $finish;
      end
    join_none

    // power-on reset of both domains
    #(3.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed = 1;
    ring.armed = 1;
    #(200.0 + ($urandom % 1000) / 10.0);
    ring_rst_n = 1'b1;
    #(($urandom % 1000) / 10.0);
    core_rst_n = 1'b1;
    core_state_reset();
    wait_ring(12);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "enables": run_enables();
      "registers": run_registers();
      "resets": run_resets();
      "broken": run_broken();
      "ring": run_ring();
      "coefficients": run_coefficients();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
