// the five-tap derivative is built under its own cell name, so that the two outlines and
// packet formats cannot be mixed up at the chip
`ifdef BHS_T5
module bhs_slice_t5
`else
module bhs_slice
`endif
  import bhs_pkg::*;
(
  input  logic         clk_sample,
  input  logic         clk_ref,
  input  logic         rst_sample_n,
  input  logic         rst_ref_n,
  input  logic [479:0] ch_data,
  input  logic         ch_valid,
  output logic [79:0]  bf_data,
  output logic [3:0]   bf_valid,
  output logic [3:0]   bf_flip,
  output logic [31:0]  bf_bank,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_valid,
  input  logic         cfg_last,
  output logic         cfg_ready,
  output logic [31:0]  sts_data,
  output logic         sts_valid,
  output logic         sts_last,
  input  logic         sts_ready,
  input  logic         tref_epoch,
  input  logic [47:0]  tref_time,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                sample_reset_n;
  logic                ref_reset_n;

  logic                epoch_detect;
  logic                epoch_event;
  logic [47:0]         epoch_time;

  logic [479:0]        sample_data;
  logic                sample_valid;
  logic [23:0]         channel_load;
  logic [3:0][29:0]    lane_word;

  logic                route_load;
  logic [19:0]         next_route;
  logic [7:0]          next_bank;
  logic                plan_read;
  logic                plan_read_bank;
  logic [7:0]          plan_read_entry;
  logic [127:0]        plan_read_data;
  logic                stage_load;
  logic [3:0][7:0]     stage_delay;
  logic [7:0]          stage_guard;
  logic [3:0][7:0]     stage_phase;
  logic [3:0]          stage_route_valid;
  logic                short_dwell_set;
  logic                swap_fire;
  logic                plan_active;
  logic                active_bank;
  logic [7:0]          current_entry;

  logic                plan_write;
  logic [7:0]          plan_write_entry;
  logic [127:0]        plan_write_data;
  logic [3:0]          coef_write;
  logic [7:0]          coef_write_phase;
  logic [8*TAPS-1:0]   coef_write_data;
  logic                swap_armed;
  logic                swap_fresh;
  logic [47:0]         swap_time;
  logic [3:0]          dwell_dropped;

  // resets
  bhs_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) sample_reset (
    .clk(clk_sample),
    .reset_in_n(rst_sample_n),
    .scan_mode(scan_mode),
    .reset_out_n(sample_reset_n)
  );

  bhs_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) ref_reset (
    .clk(clk_ref),
    .reset_in_n(rst_ref_n),
    .scan_mode(scan_mode),
    .reset_out_n(ref_reset_n)
  );

  // epoch
  bhs_time_sync time_sync (
    .clk_ref(clk_ref),
    .ref_reset_n(ref_reset_n),
    .clk_sample(clk_sample),
    .sample_reset_n(sample_reset_n),
    .rst_ref_n(rst_ref_n),
    .test_en(scan_en),
    .tref_epoch(tref_epoch),
    .tref_time(tref_time),
    .epoch_detect(epoch_detect),
    .epoch_event(epoch_event),
    .epoch_time(epoch_time)
  );

  // west edge and router
  bhs_ingress ingress (
    .clk(clk_sample),
    .rst_n(sample_reset_n),
    .test_en(scan_en),
    .ch_data(ch_data),
    .ch_valid(ch_valid),
    .channel_load(channel_load),
    .sample_data(sample_data),
    .sample_valid(sample_valid)
  );

  bhs_router router (
    .clk(clk_sample),
    .rst_n(sample_reset_n),
    .test_en(scan_en),
    .plan_active(plan_active),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .route_load(route_load),
    .next_route(next_route),
    .next_bank(next_bank),
    .channel_load(channel_load),
    .lane_word(lane_word)
  );

  // schedule
  bhs_dwell dwell (
    .clk(clk_sample),
    .rst_n(sample_reset_n),
    .test_en(scan_en),
    .epoch_event(epoch_event),
    .epoch_time(epoch_time),
    .swap_armed(swap_armed),
    .swap_fresh(swap_fresh),
    .swap_time(swap_time),
    .swap_fire(swap_fire),
    .plan_active(plan_active),
    .active_bank(active_bank),
    .current_entry(current_entry),
    .plan_read(plan_read),
    .plan_read_bank(plan_read_bank),
    .plan_read_entry(plan_read_entry),
    .plan_read_data(plan_read_data),
    .stage_load(stage_load),
    .stage_delay(stage_delay),
    .stage_guard(stage_guard),
    .stage_phase(stage_phase),
    .stage_route_valid(stage_route_valid),
    .short_dwell_set(short_dwell_set),
    .route_load(route_load),
    .next_route(next_route),
    .next_bank(next_bank)
  );

  bhs_plan_store plan_store (
    .clk(clk_sample),
    .rst_n(sample_reset_n),
    .test_en(scan_en),
    .active_bank(active_bank),
    .read(plan_read),
    .read_bank(plan_read_bank),
    .read_entry(plan_read_entry),
    .read_data(plan_read_data),
    .write(plan_write),
    .write_entry(plan_write_entry),
    .write_data(plan_write_data)
  );

  // configuration and status
  bhs_config configuration (
    .clk(clk_sample),
    .rst_n(sample_reset_n),
    .test_en(scan_en),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_ready(cfg_ready),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_last(sts_last),
    .sts_ready(sts_ready),
    .stage_load(stage_load),
    .plan_write(plan_write),
    .plan_write_entry(plan_write_entry),
    .plan_write_data(plan_write_data),
    .coef_write(coef_write),
    .coef_write_phase(coef_write_phase),
    .coef_write_data(coef_write_data),
    .swap_armed(swap_armed),
    .swap_fresh(swap_fresh),
    .swap_time(swap_time),
    .swap_fire(swap_fire),
    .plan_active(plan_active),
    .active_bank(active_bank),
    .current_entry(current_entry),
    .epoch_detect(epoch_detect),
    .epoch_time(epoch_time),
    .short_dwell_set(short_dwell_set),
    .dwell_dropped(dwell_dropped)
  );

  // element paths
  for (genvar path = 0; path < 4; path++) begin : lanes
    bhs_lane lane (
      .clk(clk_sample),
      .rst_n(sample_reset_n),
      .test_en(scan_en),
      .lane_word(lane_word[path]),
      .stage_load(stage_load),
      .stage_delay(stage_delay[path]),
      .stage_guard(stage_guard),
      .stage_phase(stage_phase[path]),
      .stage_route_valid(stage_route_valid[path]),
      .coef_write(coef_write[path]),
      .coef_write_phase(coef_write_phase),
      .coef_write_data(coef_write_data),
      .dwell_dropped(dwell_dropped[path]),
      .out_data(bf_data[20*path +: 20]),
      .out_valid(bf_valid[path]),
      .out_flip(bf_flip[path]),
      .out_bank(bf_bank[8*path +: 8])
    );
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
