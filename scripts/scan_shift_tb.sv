`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.vh"

  localparam real PERIOD = 40.0;
  localparam integer WINDOW = 64;
  localparam integer TOTAL = 2 * LONGEST + WINDOW;

  reg clk_sample = 1'b0;
  reg clk_ref = 1'b0;
  reg rst_sample_n = 1'b0;
  reg rst_ref_n = 1'b0;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [8:0] scan_in = 9'd0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift at the same period and phase
  always #(PERIOD / 2) clk_sample = ~clk_sample;
  always #(PERIOD / 2) clk_ref = ~clk_ref;

  integer chain_length [0:CHAINS-1];
  integer chain_clock [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:TOTAL-1];
  reg observed [0:CHAINS-1][0:TOTAL-1];
  integer order_errors = 0;
  integer failures = 0;

  `include "scan_order.vh"

  task automatic check_flop(input integer chain, input integer position, input integer shifted, input value);
    integer index;
    begin
      index = shifted - 1 - position;
      if (index >= 0 && value !== pattern[chain][index]) begin
        if (order_errors < 10) begin
          $display("scan_shift: chain %0d position %0d holds %b after %0d shifts, expected %b",
                   chain, position, value, shifted, pattern[chain][index]);
        end
        order_errors = order_errors + 1;
      end
    end
  endtask

  // delay from scan_in to scan_out, in shifts, over the whole record
  function automatic integer reproduces(input integer chain, input integer delay);
    integer shift;
    begin
      reproduces = 1;
      for (shift = delay - 1; shift < TOTAL && reproduces; shift = shift + 1) begin
        if (observed[chain][shift] !== pattern[chain][shift - delay + 1]) begin
          reproduces = 0;
        end
      end
    end
  endfunction

  // one maximal 16-bit sequence per chain, each from its own seed
  task automatic make_patterns;
    integer chain;
    integer shift;
    reg [15:0] state;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state = 16'hace1 ^ (16'h1f35 * (chain + 1));
        for (shift = 0; shift < TOTAL; shift = shift + 1) begin
          pattern[chain][shift] = state[0];
          state = {1'b0, state[15:1]} ^ (state[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  initial begin
    #(PERIOD * (TOTAL + 100));
    $display("scan_shift: FAIL watchdog expired");
    $finish;
  end

  integer chain;
  integer shift;
  integer delay;
  integer found;

  initial begin
    load_chains;
    make_patterns;

    // reset through the scan-mode bypass, then release
    repeat (4) @(posedge clk_sample);
    #(PERIOD / 4);
    rst_sample_n = 1'b1;
    rst_ref_n = 1'b1;
    repeat (2) @(posedge clk_sample);

    // shift
    for (shift = 0; shift < TOTAL; shift = shift + 1) begin
      @(negedge clk_sample);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk_sample);
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][shift] = scan_out[chain];
      end
      if (shift >= TOTAL - WINDOW) begin
        check_order(shift + 1);
      end
    end

    // lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      if (reproduces(chain, chain_length[chain])) begin
        found = chain_length[chain];
      end else begin
        for (delay = 1; delay <= TOTAL - WINDOW && found == 0; delay = delay + 1) begin
          if (reproduces(chain, delay)) begin
            found = delay;
          end
        end
      end
      if (found == chain_length[chain]) begin
        $display("scan_shift: chain %0d on %0s, length %0d, expected %0d, ok", chain,
                 chain_clock[chain] ? "clk_ref" : "clk_sample", found, chain_length[chain]);
      end else if (found == 0) begin
        $display("scan_shift: chain %0d on %0s, no shift delay reproduces the pattern, expected length %0d",
                 chain, chain_clock[chain] ? "clk_ref" : "clk_sample", chain_length[chain]);
        failures = failures + 1;
      end else begin
        $display("scan_shift: chain %0d on %0s, length %0d, expected %0d", chain,
                 chain_clock[chain] ? "clk_ref" : "clk_sample", found, chain_length[chain]);
        failures = failures + 1;
      end
    end

    // order
    if (order_errors > 0) begin
      $display("scan_shift: %0d flop values out of chain order over the last %0d shifts", order_errors, WINDOW);
      failures = failures + 1;
    end else begin
      $display("scan_shift: every flop held its chain position's bit over the last %0d shifts", WINDOW);
    end

    if (failures == 0) begin
      $display("scan_shift: PASS %0d chains, %0d shifts at %0.1f ns", CHAINS, TOTAL, PERIOD);
    end else begin
      $display("scan_shift: FAIL %0d problems", failures);
    end
    $finish;
  end
endmodule
