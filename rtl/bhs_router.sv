module bhs_router
  import bhs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             plan_active,
  input  logic [479:0]     sample_data,
  input  logic             sample_valid,
  input  logic             route_load,
  input  logic [19:0]      next_route,
  input  logic [7:0]       next_bank,
  output logic [23:0]      channel_load,
  output logic [3:0][29:0] lane_word
);

  logic [3:0][5:0][19:0] channel;
  logic [3:0]            next_none;
  logic [3:0][1:0]       next_quarter;
  logic [3:0][2:0]       next_index;

  logic [3:0]            route_none;
  logic [3:0][1:0]       route_quarter;
  logic [3:0][2:0]       route_index;
  logic [7:0]            bank;
  logic                  boundary;

  logic [3:0][3:0][19:0] quarter_sample;
  logic [3:0][1:0]       quarter_select;
  logic [3:0]            none_select;
  logic                  valid_select;
  logic                  marker_select;
  logic [7:0]            bank_select;

  assign channel = sample_data;

  // route decode into quarter and index
  for (genvar path = 0; path < 4; path++) begin : decode
    logic [4:0] route;
    assign route = next_route[PLAN_ROUTE_WIDTH*path +: PLAN_ROUTE_WIDTH];
    assign next_none[path] = route >= 5'd24;
    assign next_quarter[path] = route >= 5'd18 ? 2'd3 : route >= 5'd12 ? 2'd2 : route >= 5'd6 ? 2'd1 : 2'd0;
    assign next_index[path] = 3'(route - 5'd6 * {3'd0, next_quarter[path]});
  end

  // route and bank of the current dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_none <= '1;
      route_quarter <= '0;
      route_index <= '0;
      bank <= '0;
      boundary <= 1'b0;
    end else begin
      if (route_load) begin
        route_none <= next_none;
        route_quarter <= next_quarter;
        route_index <= next_index;
        bank <= next_bank;
      end
      boundary <= route_load;
    end
  end

  // ingress enables
  // a sub-channel loads while it is in the route register or in the staged next route, so the
  // running dwell keeps its samples through B - 1 although the staged entry moves on at B + 4
  // and, after an epoch, at E + 4 while the cut dwell runs to E + 31
  logic [23:0] current_channel;
  logic [23:0] staged_channel;

  always_comb begin
    current_channel = '0;
    staged_channel = '0;
    for (int path = 0; path < 4; path++) begin
      if (!route_none[path]) begin
        current_channel[6*route_quarter[path] + route_index[path]] = 1'b1;
      end
      if (!next_none[path]) begin
        staged_channel[next_route[PLAN_ROUTE_WIDTH*path +: PLAN_ROUTE_WIDTH]] = 1'b1;
      end
    end
  end

  assign channel_load = plan_active ? current_channel | staged_channel : '0;

  // an open gate needs an active plan and a path routed to its sub-channel, now or next
  always @(posedge clk) begin : gate_check
    logic routed;
    if (rst_n) begin
      for (int channel = 0; channel < 24; channel++) begin
        routed = 1'b0;
        for (int path = 0; path < 4; path++) begin
          if (!route_none[path] && route_quarter[path] == 2'(channel / 6) && route_index[path] == 3'(channel % 6)) begin
            routed = 1'b1;
          end
          if (next_route[PLAN_ROUTE_WIDTH*path +: PLAN_ROUTE_WIDTH] == 5'(channel)) begin
            routed = 1'b1;
          end
        end
        if (channel_load[channel]) begin
          assert (plan_active && routed) else $error("ingress gate %0d open without a route to it", channel);
        end
      end
    end
  end

  // stage 1: select inside each quarter
  // a quarter group loads only for the path's own quarter, the one that stage 2 selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_select <= '0;
      none_select <= '1;
      valid_select <= 1'b0;
      marker_select <= 1'b0;
      bank_select <= '0;
    end else begin
      quarter_select <= route_quarter;
      none_select <= route_none;
      valid_select <= sample_valid;
      marker_select <= boundary;
      bank_select <= bank;
    end
  end

  for (genvar path = 0; path < 4; path++) begin : paths
    for (genvar quarter = 0; quarter < 4; quarter++) begin : quarters
      logic quarter_clk;

      bhs_clock_gate gate (
        .clk(clk),
        .enable(!route_none[path] && route_quarter[path] == 2'(quarter)),
        .test_en(test_en),
        .gated_clk(quarter_clk)
      );

      always_ff @(posedge quarter_clk or negedge rst_n) begin
        if (!rst_n) begin
          quarter_sample[path][quarter] <= '0;
        end else begin
          quarter_sample[path][quarter] <= channel[quarter][route_index[path]];
        end
      end
    end
  end

  // stage 2: select across quarters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word <= '0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        lane_word[path][WORD_BANK_LSB +: 8] <= bank_select;
        lane_word[path][WORD_MARKER_BIT] <= marker_select;
        lane_word[path][WORD_VALID_BIT] <= valid_select && !none_select[path];
        if (none_select[path] || !valid_select) begin
          lane_word[path][WORD_SAMPLE_LSB +: 20] <= '0;
        end else begin
          lane_word[path][WORD_SAMPLE_LSB +: 20] <= quarter_sample[path][quarter_select[path]];
        end
      end
    end
  end

endmodule
