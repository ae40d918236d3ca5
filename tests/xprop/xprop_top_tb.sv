// Block four-state reset bench

`timescale 1ns / 1ps

module xprop_top_bench;

  localparam int RUN_CYCLES = 1500;
  localparam int PHASES = 2;
  localparam int OUTPUTS = 7;
  localparam int INPUT_DEPTH = 16384;
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_END = 4'd3;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ctr_valid;
  logic         ctr_ready;
  logic [1:0]   ctr_type;
  logic [127:0] ctr_data;
  logic         pix_valid;
  logic         pix_ready;
  logic         cmap_in_valid;
  logic [255:0] cmap_in_data;
  logic         cmap_out_valid;
  logic         stat_contract;
  logic         stat_overflow;
  logic [7:0]   stat_dropped;
  logic         stat_idle;

  logic [135:0] inputs [INPUT_DEPTH];
  logic [129:0] beats [$];
  int           next_beat;

  string        names [OUTPUTS] = '{"ctr_ready", "pix_valid", "cmap_out_valid", "stat_contract",
                                    "stat_overflow", "stat_dropped", "stat_idle"};
  int           unknown_cycles [OUTPUTS];
  int           first_unknown [OUTPUTS];
  int           accepted = 0;
  int           pixel_beats = 0;
  int           passing_beats = 0;
  int           unknown_before_reset = 0;
  int           cycle = 0;
  int           reset_cycles = 16;

  ras_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctr_valid      (ctr_valid),
    .ctr_ready      (ctr_ready),
    .ctr_type       (ctr_type),
    .ctr_data       (ctr_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (),
    .cmap_in_valid  (cmap_in_valid),
    .cmap_in_data   (cmap_in_data),
    .cmap_out_valid (cmap_out_valid),
    .cmap_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (8'bx),
    .scan_out       (),
    .stat_contract  (stat_contract),
    .stat_overflow  (stat_overflow),
    .stat_dropped   (stat_dropped),
    .stat_idle      (stat_idle)
  );

  always #0.5 clk = ~clk;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(stat_idle), $isunknown(stat_dropped), $isunknown(stat_overflow), $isunknown(stat_contract),
            $isunknown(cmap_out_valid), $isunknown(pix_valid), $isunknown(ctr_ready)};
  endfunction

  // Present the case's records in order with random gaps, and unknown data between them
  task automatic drive_inputs(input logic accepted_last);
    if (accepted_last)
      next_beat++;
    if (next_beat >= beats.size())
      next_beat = 0;
    if (ctr_valid !== 1'b1 || accepted_last)
      ctr_valid = $urandom_range(3) != 0;
    ctr_type = ctr_valid ? beats[next_beat][129:128] : 'x;
    ctr_data = ctr_valid ? beats[next_beat][127:0] : 'x;
    pix_ready = $urandom_range(3) != 0;
    cmap_in_valid = $urandom_range(1);
    cmap_in_data = cmap_in_valid ? {8{$urandom}} : 'x;
  endtask

  task automatic run_phase(input int phase);
    logic [OUTPUTS-1:0] unknown;
    logic               taken;

    // Hold reset in mid-traffic, with the input stream restarting from its first record
    $display("xprop block: phase %0d, reset for %0d cycles", phase, reset_cycles);
    rst_n = 1'b0;
    next_beat = 0;
    for (int count = 0; count < reset_cycles; count++) begin
      @(negedge clk);
      drive_inputs(1'b0);
    end

    // Run traffic and look at the control outputs in every cycle
    rst_n = 1'b1;
    $display("xprop block: phase %0d, %0d cycles of traffic", phase, RUN_CYCLES);
    for (int count = 0; count < RUN_CYCLES; count++) begin
      @(negedge clk);
      cycle++;
      unknown = unknown_outputs();
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (unknown[output_index]) begin
          if (unknown_cycles[output_index] == 0)
            first_unknown[output_index] = cycle;
          unknown_cycles[output_index]++;
        end
      taken = ctr_valid === 1'b1 && ctr_ready === 1'b1;
      accepted += taken;
      pixel_beats += pix_valid === 1'b1 && pix_ready === 1'b1;
      passing_beats += cmap_out_valid === 1'b1;
      if (count % 500 == 499)
        $display("xprop block: cycle %0d, %0d records in, %0d pixel beats out", count + 1, accepted, pixel_beats);
      drive_inputs(taken);
    end
  endtask

  initial begin
    string case_path;
    int    passed;
    int    failed;

    passed = 0;
    failed = 0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Read the records of one generated case
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/random/input.hex";
    for (int index = 0; index < INPUT_DEPTH; index++)
      inputs[index] = 'x;
    $readmemh(case_path, inputs);
    for (int index = 0; index < INPUT_DEPTH && inputs[index][135:132] !== OP_END; index++)
      if (inputs[index][135:132] === OP_BEAT)
        beats.push_back(inputs[index][129:0]);
    if (beats.size() == 0) begin
      $display("FAIL case: no records read from %s", case_path);
      $display("0 passed, 1 failed");
      $fatal(1, "xprop block: no input");
    end
    $display("xprop block: %0d records from %s", beats.size(), case_path);

    rst_n = 1'b0;
    ctr_valid = 1'b0;
    next_beat = 0;
    drive_inputs(1'b0);
    #0.25;
    unknown_before_reset = $countones(unknown_outputs());
    for (int phase = 0; phase < PHASES; phase++)
      run_phase(phase);

    // The start must be unknown, or the run proves nothing
    if (unknown_before_reset > 0) begin
      $display("PASS unknown start: %0d of %0d control outputs unknown before reset", unknown_before_reset, OUTPUTS);
      passed++;
    end else begin
      $display("FAIL unknown start: every control output was known before reset");
      failed++;
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (unknown_cycles[output_index] == 0) begin
        $display("PASS %s: known in all %0d cycles after reset", names[output_index], cycle);
        passed++;
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d", names[output_index],
                 unknown_cycles[output_index], cycle, first_unknown[output_index]);
        failed++;
      end

    if (accepted > 0 && pixel_beats > 0 && passing_beats > 0) begin
      $display("PASS traffic: %0d records in, %0d pixel beats and %0d passing-bus beats out", accepted,
               pixel_beats, passing_beats);
      passed++;
    end else begin
      $display("FAIL traffic: %0d records in, %0d pixel beats and %0d passing-bus beats out", accepted,
               pixel_beats, passing_beats);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("xprop block: %0d checks failed", failed);
    $finish;
  end

endmodule
