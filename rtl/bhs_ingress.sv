module bhs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [479:0] ch_data,
  input  logic         ch_valid,
  input  logic [23:0]  channel_load,
  output logic [479:0] sample_data,
  output logic         sample_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ch_valid;
    end
  end

  // one gated group a sub-channel
  for (genvar channel = 0; channel < 24; channel++) begin : channels
    logic channel_clk;

    bhs_clock_gate gate (
      .clk(clk),
      .enable(channel_load[channel]),
      .test_en(test_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_data[20*channel +: 20] <= '0;
      end else begin
        sample_data[20*channel +: 20] <= ch_data[20*channel +: 20];
      end
    end
  end

endmodule
