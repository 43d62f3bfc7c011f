`timescale 1ns/1ps

module xcheck_tb;
  localparam real SAMPLE_PERIOD = 7.8125;
  localparam real REFERENCE_PERIOD = 50.0;
  localparam integer SAMPLE_RESET_CYCLES = 16;
  localparam integer REFERENCE_RESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 400;

  reg clk_sample = 1'b0;
  reg clk_ref = 1'b0;
  reg rst_sample_n = 1'b0;
  reg rst_ref_n = 1'b0;
  wire [8:0] scan_out;
  wire [79:0] bf_data;
  wire [3:0] bf_valid;
  wire [3:0] bf_flip;
  wire [31:0] bf_bank;
  wire cfg_ready;
  wire [31:0] sts_data;
  wire sts_valid;
  wire sts_last;

  // the script names the top, bhs_slice or a variant such as bhs_slice_t5
  `BHS_TOP_NAME dut (
    .clk_sample(clk_sample),
    .clk_ref(clk_ref),
    .rst_sample_n(rst_sample_n),
    .rst_ref_n(rst_ref_n),
    .ch_data(480'd0),
    .ch_valid(1'b0),
    .bf_data(bf_data),
    .bf_valid(bf_valid),
    .bf_flip(bf_flip),
    .bf_bank(bf_bank),
    .cfg_data(32'd0),
    .cfg_valid(1'b0),
    .cfg_last(1'b0),
    .cfg_ready(cfg_ready),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_last(sts_last),
    .sts_ready(1'b0),
    .tref_epoch(1'b0),
    .tref_time(48'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
  always #(REFERENCE_PERIOD / 2) clk_ref = ~clk_ref;

  // both resets start asserted and are released after exactly their minimum low time,
  // which falls on a falling edge of their own clock
  initial begin
    #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
    rst_sample_n = 1'b1;
  end

  initial begin
    #(REFERENCE_RESET_CYCLES * REFERENCE_PERIOD);
    rst_ref_n = 1'b1;
  end

  integer failures = 0;
  integer cycle;
  integer unknown_cycles [0:5];
  integer data_unknown = 0;
  integer index;
  reg unknown_before_reset;

  task automatic check(input integer output_index, input [31:0] value, input string name);
    begin
      if (^value === 1'bx) begin
        if (unknown_cycles[output_index] == 0) begin
          $display("xcheck: %0s is %b in sample cycle %0d", name, value, cycle);
        end
        unknown_cycles[output_index] = unknown_cycles[output_index] + 1;
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    for (index = 0; index < 6; index = index + 1) begin
      unknown_cycles[index] = 0;
    end

    // the netlist must start unknown, or the run shows nothing
    #(SAMPLE_PERIOD / 4);
    unknown_before_reset = ^{cfg_ready, sts_valid, sts_last, bf_valid, bf_flip, bf_bank} === 1'bx;
    if (unknown_before_reset) begin
      $display("xcheck: control outputs are unknown before reset acts, as they must be in a four-state run");
    end else begin
      $display("xcheck: no control output is unknown before reset acts, so the run is not four-state");
      failures = failures + 1;
    end

    // the sample domain is in reset from its second edge on
    repeat (3) @(posedge clk_sample);
    for (cycle = 3; cycle < SAMPLE_RESET_CYCLES + IDLE_CYCLES; cycle = cycle + 1) begin
      #(SAMPLE_PERIOD / 2);
      check(0, {31'd0, cfg_ready}, "cfg_ready");
      check(1, {31'd0, sts_valid}, "sts_valid");
      check(2, {31'd0, sts_last}, "sts_last");
      check(3, {28'd0, bf_valid}, "bf_valid");
      check(4, {28'd0, bf_flip}, "bf_flip");
      check(5, bf_bank, "bf_bank");
      if (^{bf_data, sts_data} === 1'bx) begin
        data_unknown = data_unknown + 1;
      end
      @(posedge clk_sample);
    end

    $display("xcheck: %0d sample cycles checked, from the third edge of reset to %0d cycles after its release",
             cycle - 3, IDLE_CYCLES);
    $display("xcheck: cycles unknown: cfg_ready %0d, sts_valid %0d, sts_last %0d, bf_valid %0d, bf_flip %0d, bf_bank %0d",
             unknown_cycles[0], unknown_cycles[1], unknown_cycles[2], unknown_cycles[3], unknown_cycles[4],
             unknown_cycles[5]);
    $display("xcheck: cycles with bf_data or sts_data unknown (not judged): %0d", data_unknown);
    if (failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

  initial begin
    #(SAMPLE_PERIOD * (SAMPLE_RESET_CYCLES + IDLE_CYCLES + 100));
    $display("xcheck: FAIL watchdog expired");
    $finish;
  end
endmodule
