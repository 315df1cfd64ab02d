module ce_fft_tb;

  localparam int MAX_CYCLES = 1100;
  localparam int MAX_STEPS = 64;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        odd_port = 1'b0;
  logic [6:0]  window_pre = 7'd0;
  logic [7:0]  window_post = 8'd0;
  logic        busy;
  logic        done;
  logic        first_stage;
  logic        last_stage;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [31:0] bank [3][256];
  logic [31:0] image [256];
  logic [31:0] expected [256];
  int          source;
  logic        step_inverse_q = 1'b0;
  int          destination;
  logic        read_issued;
  logic [31:0] read_word;
  logic        done_before = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          writes [256];
  int          last_stage_writes;
  int          write_count;
  int          longest = 0;
  string       vectors;

  ce_fft dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .inverse       (inverse),
    .odd_port      (odd_port),
    .window_pre    (window_pre),
    .window_post   (window_post),
    .busy          (busy),
    .done          (done),
    .first_stage   (first_stage),
    .last_stage    (last_stage),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always #3571ps core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // bank model; read data is valid only in the cycle that the wrapper
  // delivers it and noise otherwise, so a capture in any other cycle fails
  always @(posedge core_clk) begin
    read_issued <= read_enable;
    read_word <= bank[first_stage ? source : destination][read_address];
    read_data <= read_issued ? read_word : $urandom;
    if (write_enable) begin
      bank[destination][write_address] <= write_data;
    end
  end

  // port rules
  always @(negedge core_clk) begin
    done_before <= done;
    if (rst_n) begin
      if (done && done_before) begin
        $display("BENCH FAIL cycle %0d: done longer than one cycle", cycle);
        errors++;
      end
      if (read_enable && write_enable && destination == (first_stage ? source : destination)
          && read_address == write_address) begin
        $display("BENCH FAIL cycle %0d: read and write of address %0d", cycle, read_address);
        errors++;
      end
      if ((read_enable || write_enable) && !busy) begin
        $display("BENCH FAIL cycle %0d: bank access while not busy", cycle);
        errors++;
      end
      if (first_stage && last_stage) begin
        $display("BENCH FAIL cycle %0d: first_stage and last_stage together", cycle);
        errors++;
      end
      if (done && busy) begin
        $display("BENCH FAIL cycle %0d: done while busy", cycle);
        errors++;
      end
      if (read_enable && first_stage && step_inverse_q && read_address >= 8'd228) begin
        $display("BENCH FAIL cycle %0d: inverse reads address %0d beyond the band", cycle, read_address);
        errors++;
      end
      if (write_enable) begin
        if (first_stage != (write_count < 256) || last_stage != (write_count >= 768)) begin
          $display("BENCH FAIL cycle %0d: write %0d with first_stage %b and last_stage %b",
                   cycle, write_count, first_stage, last_stage);
          errors++;
        end
        writes[write_address]++;
        write_count++;
        if (last_stage) begin
          last_stage_writes++;
        end
      end
    end
  end

  // stimulus changes and results are read at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic run_step(int index, int step_inverse, int step_odd, int pre, int post,
                          int step_source, int step_destination, int load, int check, int gap,
                          int busy_start);
    int started;
    wait_cycles(gap);
    if (load != 0) begin
      $readmemh($sformatf("%s/load_%0d.hex", vectors, index), image);
      for (int a = 0; a < 256; a++) begin
        bank[step_source][a] = image[a];
      end
    end
    for (int a = 0; a < 256; a++) begin
      writes[a] = 0;
    end
    last_stage_writes = 0;
    write_count = 0;
    source = step_source;
    destination = step_destination;
    step_inverse_q = step_inverse[0];
    inverse = step_inverse[0];
    odd_port = step_odd[0];
    window_pre = pre[6:0];
    window_post = post[7:0];
    start = 1'b1;
    started = cycle;
    @(negedge core_clk);
    start = 1'b0;
    if (busy_start != 0) begin
      wait_cycles(busy_start);
      start = 1'b1;
      inverse = !step_inverse[0];
      @(negedge core_clk);
      start = 1'b0;
      inverse = step_inverse[0];
    end
    while (!done) begin
      @(negedge core_clk);
      if (cycle - started > 2 * MAX_CYCLES) begin
        $display("BENCH FAIL step %0d: no done", index);
        $finish;
      end
    end
    if (cycle - started + 1 > longest) begin
      longest = cycle - started + 1;
    end
    if (cycle - started + 1 > MAX_CYCLES) begin
      $display("BENCH FAIL step %0d: %0d cycles from start to done", index, cycle - started + 1);
      errors++;
    end
    for (int a = 0; a < 256; a++) begin
      if (writes[a] != 4) begin
        $display("BENCH FAIL step %0d: address %0d written %0d times", index, a, writes[a]);
        errors++;
      end
    end
    if (last_stage_writes != 256) begin
      $display("BENCH FAIL step %0d: %0d writes with last_stage", index, last_stage_writes);
      errors++;
    end
    if (check != 0) begin
      $readmemh($sformatf("%s/expect_%0d.hex", vectors, index), expected);
      for (int a = 0; a < 256; a++) begin
        if (bank[step_destination][a] !== expected[a]) begin
          if (errors < 20) begin
            $display("BENCH FAIL step %0d: address %0d holds %08h, expected %08h",
                     index, a, bank[step_destination][a], expected[a]);
          end
          errors++;
        end
      end
    end
  endtask

  initial begin
    int file;
    int count;
    int fields [11];
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors");
      $finish;
    end
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank[b][a] = $urandom;
      end
    end
    wait_cycles(3);
    if (busy !== 1'b0 || done !== 1'b0 || read_enable !== 1'b0 || write_enable !== 1'b0
        || first_stage !== 1'b0 || last_stage !== 1'b0) begin
      $display("BENCH FAIL control outputs not cleared in reset");
      errors++;
    end
    rst_n = 1'b1;
    wait_cycles(2);
    file = $fopen($sformatf("%s/steps.txt", vectors), "r");
    if (file == 0) begin
      $display("BENCH FAIL no steps.txt");
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                   fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                   fields[10]) == 11) begin
      run_step(fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
               fields[7], fields[8], fields[9], fields[10]);
      count++;
    end
    if (!$feof(file) || count == 0) begin
      $display("BENCH FAIL steps.txt not read to its end");
      errors++;
    end
    $fclose(file);
    $display("FIGURE transform_cycles %0d", longest);
    $display("steps %0d, errors %0d", count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
