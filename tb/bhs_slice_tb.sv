module bhs_slice_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PATHS = 4;
  localparam int CHANNELS = 24;
  localparam longint REF_PERIOD = 50000;

  logic         clk_sample;
  logic         clk_ref;
  logic         rst_sample_n;
  logic         rst_ref_n;
  logic [479:0] ch_data;
  logic         ch_valid;
  logic [79:0]  bf_data;
  logic [3:0]   bf_valid;
  logic [3:0]   bf_flip;
  logic [31:0]  bf_bank;
  logic [31:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_last;
  logic         cfg_ready;
  logic [31:0]  sts_data;
  logic         sts_valid;
  logic         sts_last;
  logic         sts_ready;
  logic         tref_epoch;
  logic [47:0]  tref_time;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

`ifdef BHS_T5
  bhs_slice_t5 dut (
`else
  bhs_slice dut (
`endif
    .clk_sample   (clk_sample),
    .clk_ref      (clk_ref),
    .rst_sample_n (rst_sample_n),
    .rst_ref_n    (rst_ref_n),
    .ch_data      (ch_data),
    .ch_valid     (ch_valid),
    .bf_data      (bf_data),
    .bf_valid     (bf_valid),
    .bf_flip      (bf_flip),
    .bf_bank      (bf_bank),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_last     (cfg_last),
    .cfg_ready    (cfg_ready),
    .sts_data     (sts_data),
    .sts_valid    (sts_valid),
    .sts_last     (sts_last),
    .sts_ready    (sts_ready),
    .tref_epoch   (tref_epoch),
    .tref_time    (tref_time),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case timing
  longint period_fs;
  longint ref_phase;
  longint last_cycle;
  bit     running = 1'b0;

  // expected outputs
  logic [8:0]  check_mask;
  logic [79:0] expected_data;
  logic [3:0]  expected_valid;
  logic [3:0]  expected_flip;
  logic [31:0] expected_bank;
  logic        expected_ready;
  logic        expected_sts_valid;
  logic        expected_sts_last;
  logic [31:0] expected_sts_data;
  logic [31:0] expected_sts_mask;
  longint      mismatches;
  longint      report_limit;
  longint      checked_cycles;
  int          errors;

  // pending record
  int          file;
  longint      record_cycle;
  string       record_tag;
  logic [79:0] record_value [4];
  string       record_text;
  bit          end_seen;

  // asynchronous events of the current cycle
  longint      event_time [8];
  int          event_signal [8];
  logic [47:0] event_value [8];
  int          event_count;

  // throughput window
  bit          window_open;
  longint      window_first;
  longint      window_last;
  longint      window_valid [PATHS];
  longint      window_flips [PATHS];

  // latency window
  bit          latency_open;
  int          latency_path;
  int          latency_channel;
  longint      latency_first;
  longint      latency_last;
  logic [19:0] latency_output [$];

  // epoch-to-flip windows
  longint      flip_window_ref [$];
  int          flip_window_path [$];
  longint      flip_window_delay [$];

  function automatic logic [19:0] channel_sample(int unsigned cycle, int unsigned channel);
    int unsigned value;
    value = cycle * 32'h9e3779b1 + channel * 32'h7f4a7c15 + 32'h2545f491;
    value = value ^ (value >> 16);
    value = value * 32'h85ebca6b;
    value = value ^ (value >> 13);
    return value[19:0];
  endfunction

  function automatic longint sample_edge(longint edge_number);
    return (edge_number * period_fs + 500) / 1000;
  endfunction

  function automatic longint drive_time(longint cycle);
    return ((cycle - 1) * period_fs + period_fs / 2 + 500) / 1000;
  endfunction

  // stop this process too, because $finish only ends the time step
  task automatic fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    wait (1'b0);
  endtask

  task automatic wait_until(longint target);
    if (target > $time)
      #(target - $time);
  endtask

  task automatic mismatch(longint cycle, string port, logic [79:0] expected, logic [79:0] actual);
    mismatches++;
    if (mismatches <= report_limit)
      $display("mismatch: cycle %0d port %s expected %0h actual %0h", cycle, port, expected, actual);
  endtask

  // record reader
  task automatic read_record();
    int count;
    count = $fscanf(file, "%d %s", record_cycle, record_tag);
    if (count != 2) begin
      if (!end_seen)
        fail("case file ends without its end record");
      record_cycle = -1;
      return;
    end
    case (record_tag)
      "p": count = $fscanf(file, "%d %d %d", record_value[0], record_value[1], record_value[2]) - 3;
      "n": count = $fscanf(file, "%s", record_text) - 1;
      "i": count = $fscanf(file, "%d %d", record_value[0], record_value[1]) - 2;
      "g": count = $fscanf(file, "%d %d %h", record_value[0], record_value[1], record_value[2]) - 3;
      "a": count = $fscanf(file, "%d %d %h", record_value[0], record_value[1], record_value[2]) - 3;
      "o": count = $fscanf(file, "%h %h %h %h", record_value[0], record_value[1], record_value[2],
                           record_value[3]) - 4;
      "r": count = $fscanf(file, "%d", record_value[0]) - 1;
      "s": count = $fscanf(file, "%d %d %h %h", record_value[0], record_value[1], record_value[2],
                           record_value[3]) - 4;
      "m": count = $fscanf(file, "%h", record_value[0]) - 1;
      "w": count = $fscanf(file, "%d %d", record_value[0], record_value[1]) - 2;
      "l": count = $fscanf(file, "%d %d %d %d", record_value[0], record_value[1], record_value[2],
                           record_value[3]) - 4;
      "q": count = $fscanf(file, "%d %d %d", record_value[0], record_value[1], record_value[2]) - 3;
      "e": count = 0;
      default: fail($sformatf("unknown record '%s' for cycle %0d", record_tag, record_cycle));
    endcase
    if (count != 0)
      fail($sformatf("unreadable '%s' record for cycle %0d", record_tag, record_cycle));
  endtask

  task automatic apply_record(longint cycle);
    case (record_tag)
      "n": $display("case %s from cycle %0d", record_text, cycle);
      "i": begin
        ch_valid = record_value[0][0];
        sts_ready = record_value[1][0];
      end
      "g": begin
        cfg_valid = record_value[0][0];
        cfg_last = record_value[1][0];
        cfg_data = record_value[2][31:0];
      end
      "a": begin
        if (event_count == 8)
          fail($sformatf("too many asynchronous events in cycle %0d", cycle));
        event_time[event_count] = longint'(record_value[0]);
        event_signal[event_count] = int'(record_value[1]);
        event_value[event_count] = record_value[2][47:0];
        event_count++;
      end
      "o": begin
        expected_data = record_value[0];
        expected_valid = record_value[1][3:0];
        expected_flip = record_value[2][3:0];
        expected_bank = record_value[3][31:0];
      end
      "r": expected_ready = record_value[0][0];
      "s": begin
        expected_sts_valid = record_value[0][0];
        expected_sts_last = record_value[1][0];
        expected_sts_data = record_value[2][31:0];
        expected_sts_mask = record_value[3][31:0];
      end
      "m": check_mask = record_value[0][8:0];
      "w": begin
        window_open = 1'b1;
        window_first = longint'(record_value[0]);
        window_last = longint'(record_value[1]);
        for (int path = 0; path < PATHS; path++) begin
          window_valid[path] = 0;
          window_flips[path] = 0;
        end
      end
      "l": begin
        latency_open = 1'b1;
        latency_path = int'(record_value[0]);
        latency_channel = int'(record_value[1]);
        latency_first = longint'(record_value[2]);
        latency_last = longint'(record_value[3]);
        latency_output.delete();
      end
      "q": begin
        flip_window_ref.push_back(longint'(record_value[0]));
        flip_window_path.push_back(int'(record_value[1]));
        flip_window_delay.push_back(longint'(record_value[2]));
      end
      "e": end_seen = 1'b1;
      default: fail($sformatf("record '%s' out of place in cycle %0d", record_tag, cycle));
    endcase
  endtask

  task automatic apply_event(int index);
    case (event_signal[index])
      0: rst_sample_n = event_value[index][0];
      1: rst_ref_n = event_value[index][0];
      2: tref_epoch = event_value[index][0];
      3: tref_time = event_value[index];
      default: fail("unknown asynchronous signal in the case file");
    endcase
  endtask

  // output comparison, values launched at edge cycle - 1
  task automatic compare(longint cycle);
    if (check_mask == 0)
      return;
    checked_cycles++;
    for (int path = 0; path < PATHS; path++)
      if (check_mask[path] && bf_data[20*path +: 20] !== expected_data[20*path +: 20])
        mismatch(cycle, $sformatf("bf_data[%0d]", path), 80'(expected_data[20*path +: 20]),
                 80'(bf_data[20*path +: 20]));
    if (check_mask[4] && bf_valid !== expected_valid)
      mismatch(cycle, "bf_valid", 80'(expected_valid), 80'(bf_valid));
    if (check_mask[5] && bf_flip !== expected_flip)
      mismatch(cycle, "bf_flip", 80'(expected_flip), 80'(bf_flip));
    if (check_mask[6] && bf_bank !== expected_bank)
      mismatch(cycle, "bf_bank", 80'(expected_bank), 80'(bf_bank));
    if (check_mask[7] && cfg_ready !== expected_ready)
      mismatch(cycle, "cfg_ready", 80'(expected_ready), 80'(cfg_ready));
    if (check_mask[8]) begin
      if (sts_valid !== expected_sts_valid)
        mismatch(cycle, "sts_valid", 80'(expected_sts_valid), 80'(sts_valid));
      else if (expected_sts_valid || expected_sts_mask != 0) begin
        if (sts_last !== expected_sts_last)
          mismatch(cycle, "sts_last", 80'(expected_sts_last), 80'(sts_last));
        if ((sts_data & expected_sts_mask) !== expected_sts_data)
          mismatch(cycle, "sts_data", 80'(expected_sts_data), 80'(sts_data & expected_sts_mask));
      end
    end
  endtask

  // throughput, latency and epoch window, from the ports alone
  task automatic measure(longint cycle);
    if (window_open && cycle >= window_first) begin
      for (int path = 0; path < PATHS; path++) begin
        window_valid[path] += longint'(bf_valid[path]);
        window_flips[path] += longint'(bf_flip[path]);
      end
      if (cycle == window_last) begin
        real lowest;
        lowest = 2.0;
        for (int path = 0; path < PATHS; path++) begin
          real rate;
          rate = real'(window_valid[path]) / real'(window_last - window_first + 1);
          if (rate < lowest)
            lowest = rate;
          if (window_flips[path] < 8) begin
            errors++;
            $display("error: path %0d has %0d dwell boundaries in the throughput window, fewer than 8",
                     path, window_flips[path]);
          end
        end
        $display("FIGURE samples_per_cycle %.4f", lowest);
        window_open = 1'b0;
      end
    end

    if (latency_open && cycle >= latency_first) begin
      latency_output.push_back(bf_data[20*latency_path +: 20]);
      if (cycle == latency_last) begin
        int found;
        found = -1;
        for (longint latency = 0; latency <= 20 && found < 0; latency++) begin
          bit same;
          same = 1'b1;
          for (longint index = 0; index < latency_output.size(); index++) begin
            longint capture;
            capture = latency_first + index - 1 - latency;
            if (latency_output[index] !== channel_sample(int'(capture), latency_channel))
              same = 1'b0;
          end
          if (same)
            found = int'(latency);
        end
        if (found < 0) begin
          errors++;
          $display("error: no latency from 0 to 20 cycles matches path %0d to sub-channel %0d",
                   latency_path, latency_channel);
        end
        else
          $display("FIGURE latency_cycles %0d", found);
        latency_open = 1'b0;
      end
    end

    for (int index = 0; index < flip_window_ref.size(); index++) begin
      int path;
      longint launch;
      longint lower;
      longint upper;
      path = flip_window_path[index];
      launch = sample_edge(cycle - 1);
      lower = flip_window_ref[index] + ((44 + flip_window_delay[index]) * period_fs) / 1000;
      upper = flip_window_ref[index] + ((45 + flip_window_delay[index]) * period_fs) / 1000;
      if (bf_flip[path] && launch > lower && launch <= upper) begin
        $display("epoch at %0d ps reaches bf_flip[%0d] at %0d ps, %.3f sample periods later", flip_window_ref[index],
                 path, launch, real'(launch - flip_window_ref[index]) * 1000.0 / real'(period_fs));
        flip_window_ref.delete(index);
        flip_window_path.delete(index);
        flip_window_delay.delete(index);
        break;
      end
      if (launch > upper) begin
        errors++;
        $display("error: no bf_flip[%0d] within one sample period of %0d ps after the epoch at %0d ps", path,
                 ((44 + flip_window_delay[index]) * period_fs) / 1000, flip_window_ref[index]);
        flip_window_ref.delete(index);
        flip_window_path.delete(index);
        flip_window_delay.delete(index);
        break;
      end
    end
  endtask

  // clocks
  initial begin
    clk_sample = 1'b0;
    wait (running);
    for (longint edge_number = 1; ; edge_number++) begin
      wait_until(sample_edge(edge_number));
      clk_sample = 1'b1;
      wait_until(drive_time(edge_number + 1));
      clk_sample = 1'b0;
    end
  end

  initial begin
    clk_ref = 1'b0;
    wait (running);
    for (longint index = 0; ; index++) begin
      wait_until(ref_phase + index * REF_PERIOD);
      clk_ref = 1'b1;
      wait_until(ref_phase + index * REF_PERIOD + REF_PERIOD / 2);
      clk_ref = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (running);
    wait_until(sample_edge(last_cycle + 64));
    fail("watchdog: the case did not finish in time");
  end

  initial begin
    string test;
    string folder;
    string path;
    string header;
    real   period_ns;

    rst_sample_n = 1'b0;
    rst_ref_n = 1'b0;
    ch_data = '0;
    ch_valid = 1'b0;
    cfg_data = '0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    sts_ready = 1'b0;
    tref_epoch = 1'b0;
    tref_time = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    running = 1'b0;
    check_mask = '0;
    expected_data = '0;
    expected_valid = '0;
    expected_flip = '0;
    expected_bank = '0;
    expected_ready = 1'b0;
    expected_sts_valid = 1'b0;
    expected_sts_last = 1'b0;
    expected_sts_data = '0;
    expected_sts_mask = '0;
    mismatches = 0;
    checked_cycles = 0;
    errors = 0;
    end_seen = 1'b0;
    event_count = 0;
    window_open = 1'b0;
    latency_open = 1'b0;
    period_fs = 0;
    ref_phase = 0;
    last_cycle = 0;

    // case file
    if (!$value$plusargs("mismatches=%d", report_limit))
      report_limit = 10;
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    // a derivative's cases have a folder of their own
    folder = $sformatf("tests/cases/%sp%0d", bhs_pkg::TAPS == 4 ? "" : $sformatf("t%0d/", bhs_pkg::TAPS),
                       $rtoi($floor(period_ns * 1000.0 + 0.000001)));
    path = {folder, "/", test, ".txt"};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    if ($fgets(header, file) == 0)
      fail($sformatf("%s is empty", path));
    read_record();
    if (record_tag != "p")
      fail($sformatf("%s does not start with its timing record", path));
    period_fs = longint'(record_value[0]);
    ref_phase = longint'(record_value[1]);
    last_cycle = longint'(record_value[2]);
    if (period_fs != longint'($rtoi(period_ns * 1000000.0 + 0.5)))
      fail($sformatf("%s was made for a %0d fs period, not %f ns", path, period_fs, period_ns));
    $display("case file %s, clk_sample %0d fs, clk_ref %0d ps from %0d ps, %0d cycles", path, period_fs,
             REF_PERIOD, ref_phase, last_cycle);
    read_record();
    running = 1'b1;

    // cycle loop
    for (longint cycle = 1; !end_seen; cycle++) begin
      wait_until(drive_time(cycle));
      event_count = 0;
      while (record_cycle == cycle) begin
        apply_record(cycle);
        read_record();
      end
      if (record_cycle >= 0 && record_cycle < cycle)
        fail($sformatf("case file record for cycle %0d is out of order", record_cycle));
      for (int channel = 0; channel < CHANNELS; channel++)
        ch_data[20*channel +: 20] = channel_sample(int'(cycle), channel);
      compare(cycle);
      measure(cycle);
      for (int first = 0; first < event_count; first++) begin
        int earliest;
        earliest = first;
        for (int other = first + 1; other < event_count; other++)
          if (event_time[other] < event_time[earliest])
            earliest = other;
        if (earliest != first) begin
          longint time_value;
          int signal_value;
          logic [47:0] level;
          time_value = event_time[first];
          signal_value = event_signal[first];
          level = event_value[first];
          event_time[first] = event_time[earliest];
          event_signal[first] = event_signal[earliest];
          event_value[first] = event_value[earliest];
          event_time[earliest] = time_value;
          event_signal[earliest] = signal_value;
          event_value[earliest] = level;
        end
        wait_until(event_time[first]);
        apply_event(first);
      end
    end

    // verdict
    if (window_open || latency_open || flip_window_ref.size() != 0) begin
      errors++;
      $display("error: a measurement window was still open at the end of the case");
    end
    $display("FIGURE cycles %0d", last_cycle);
    $display("%0d cycles checked, %0d mismatches, %0d other errors", checked_cycles, mismatches, errors);
    if (checked_cycles == 0)
      fail("no cycle was checked");
    if (mismatches != 0 || errors != 0)
      fail($sformatf("%0d mismatches and %0d errors", mismatches, errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
