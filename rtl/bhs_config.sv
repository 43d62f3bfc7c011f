module bhs_config
  import bhs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [31:0]         cfg_data,
  input  logic                cfg_valid,
  input  logic                cfg_last,
  output logic                cfg_ready,
  output logic [31:0]         sts_data,
  output logic                sts_valid,
  output logic                sts_last,
  input  logic                sts_ready,
  input  logic                stage_load,
  output logic                plan_write,
  output logic [7:0]          plan_write_entry,
  output logic [127:0]        plan_write_data,
  output logic [3:0]          coef_write,
  output logic [7:0]          coef_write_phase,
  output logic [8*TAPS-1:0]   coef_write_data,
  output logic                swap_armed,
  output logic                swap_fresh,
  output logic [47:0]         swap_time,
  input  logic                swap_fire,
  input  logic                plan_active,
  input  logic                active_bank,
  input  logic [7:0]          current_entry,
  input  logic                epoch_detect,
  input  logic [47:0]         epoch_time,
  input  logic                short_dwell_set,
  input  logic [3:0]          dwell_dropped
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_PLAN,
    PARSE_COEFFICIENT,
    PARSE_SWAP,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t parse_next;
  logic [1:0]   word_count;
  logic         accept;
  logic [7:0]   opcode;
  logic         in_data;
  logic         last_expected;
  logic         packet_done;
  logic         bad_packet;
  logic         rejected_plan;
  logic         status_request;
  logic         swap_write;

  logic         header_clock;
  logic [9:0]   header_word;
  logic [2:0]   held_clock;
  logic [2:0]   held_load;
  logic [2:0][31:0] held_word;
  logic         swap_clock;

  logic [15:0]  bad_packets;
  logic         bad_pending;
  logic         rejected_pending;
  logic [15:0]  rejected_plan_writes;
  logic [15:0]  epoch_count;
  logic [2:0]   flags;
  logic [2:0]   flag_set;

  logic         status_wanted;
  logic         sender_free;
  logic         snapshot;
  logic         word_accepted;
  logic [2:0]   status_word;
  logic [2:0]   status_next;
  logic         snapshot_clock;
  logic [47:0]  snapshot_time;
  logic [15:0]  snapshot_bad;
  logic [15:0]  snapshot_rejected;
  logic [15:0]  snapshot_epochs;
  logic [2:0]   snapshot_flags;
  logic [31:0]  status_first;
  logic [31:0]  status_following;

  // a fetch loads the coefficient macros at the edge after stage_load, so no word is accepted there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= !stage_load;
    end
  end

  // packet parser
  assign accept = cfg_valid && cfg_ready;
  assign opcode = cfg_data[31:24];
  assign in_data = parse_state == PARSE_PLAN || parse_state == PARSE_COEFFICIENT || parse_state == PARSE_SWAP;

  always_comb begin
    case (parse_state)
      PARSE_PLAN: last_expected = word_count == 2'(PLAN_WORDS - 2);
      PARSE_COEFFICIENT: last_expected = word_count == 2'(COEF_WORDS - 2);
      PARSE_SWAP: last_expected = word_count == 2'(SWAP_WORDS - 2);
      default: last_expected = 1'b0;
    endcase
  end

  always_comb begin
    parse_next = parse_state;
    packet_done = 1'b0;
    bad_packet = 1'b0;
    rejected_plan = 1'b0;
    status_request = 1'b0;
    if (accept) begin
      case (parse_state)
        PARSE_HEADER: begin
          case (opcode)
            OP_PLAN_WRITE: begin
              if (swap_armed) begin
                rejected_plan = 1'b1;
                parse_next = cfg_last ? PARSE_HEADER : PARSE_DISCARD;
              end else if (cfg_last) begin
                bad_packet = 1'b1;
              end else begin
                parse_next = PARSE_PLAN;
              end
            end
            OP_COEF_WRITE: begin
              bad_packet = cfg_last;
              parse_next = cfg_last ? PARSE_HEADER : PARSE_COEFFICIENT;
            end
            OP_SWAP_ARM: begin
              bad_packet = cfg_last;
              parse_next = cfg_last ? PARSE_HEADER : PARSE_SWAP;
            end
            OP_STATUS: begin
              status_request = cfg_last;
              bad_packet = !cfg_last;
              parse_next = cfg_last ? PARSE_HEADER : PARSE_DISCARD;
            end
            default: begin
              bad_packet = 1'b1;
              parse_next = cfg_last ? PARSE_HEADER : PARSE_DISCARD;
            end
          endcase
        end
        PARSE_PLAN, PARSE_COEFFICIENT, PARSE_SWAP: begin
          if (last_expected) begin
            packet_done = cfg_last;
            bad_packet = !cfg_last;
            parse_next = cfg_last ? PARSE_HEADER : PARSE_DISCARD;
          end else if (cfg_last) begin
            bad_packet = 1'b1;
            parse_next = PARSE_HEADER;
          end
        end
        default: begin
          parse_next = cfg_last ? PARSE_HEADER : PARSE_DISCARD;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
      word_count <= '0;
    end else begin
      parse_state <= parse_next;
      if (accept) begin
        word_count <= in_data ? word_count + 2'd1 : 2'd0;
      end
    end
  end

  // held header and data words
  bhs_clock_gate header_gate (
    .clk(clk),
    .enable(accept && parse_state == PARSE_HEADER),
    .test_en(test_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
    end else begin
      header_word <= cfg_data[9:0];
    end
  end

  for (genvar index = 0; index < 3; index++) begin : hold
    assign held_load[index] = accept && in_data && !last_expected && word_count == 2'(index);

    bhs_clock_gate held_gate (
      .clk(clk),
      .enable(held_load[index]),
      .test_en(test_en),
      .gated_clk(held_clock[index])
    );

    always_ff @(posedge held_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        held_word[index] <= '0;
      end else begin
        held_word[index] <= cfg_data;
      end
    end
  end

  // plan and coefficient writes go straight to the macro input registers
  assign plan_write = packet_done && parse_state == PARSE_PLAN;
  assign plan_write_entry = header_word[7:0];
  assign plan_write_data = {cfg_data, held_word[2], held_word[1], held_word[0]};

  for (genvar path = 0; path < 4; path++) begin : coefficient
    assign coef_write[path] = packet_done && parse_state == PARSE_COEFFICIENT && header_word[9:8] == 2'(path);
  end

  assign coef_write_phase = header_word[7:0];

  if (TAPS > 4) begin : two_words
    assign coef_write_data = {cfg_data[8*TAPS-33:0], held_word[0]};
  end else begin : one_word
    assign coef_write_data = cfg_data[8*TAPS-1:0];
  end

  // swap arming
  assign swap_write = packet_done && parse_state == PARSE_SWAP;

  bhs_clock_gate swap_gate (
    .clk(clk),
    .enable(swap_write),
    .test_en(test_en),
    .gated_clk(swap_clock)
  );

  always_ff @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      swap_time <= '0;
    end else begin
      swap_time <= {cfg_data[15:0], held_word[0]};
    end
  end

  // a new swap wins over the one that fires at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      swap_fresh <= 1'b0;
    end else begin
      if (swap_write) begin
        swap_armed <= 1'b1;
      end else if (swap_fire) begin
        swap_armed <= 1'b0;
      end
      swap_fresh <= swap_write;
    end
  end

  // counters and sticky flags
  assign flag_set[FLAG_SHORT_DWELL] = short_dwell_set;
  assign flag_set[FLAG_DWELL_DROPPED] = |dwell_dropped;
  assign flag_set[FLAG_SWAP_DONE] = swap_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_packets <= '0;
      rejected_plan_writes <= '0;
      bad_pending <= 1'b0;
      rejected_pending <= 1'b0;
      epoch_count <= '0;
      flags <= '0;
    end else begin
      // the header decode arrives late from cfg_data, so each count lands one edge later
      bad_pending <= bad_packet;
      rejected_pending <= rejected_plan;
      bad_packets <= bad_packets + 16'(bad_pending);
      rejected_plan_writes <= rejected_plan_writes + 16'(rejected_pending);
      if (epoch_detect) begin
        epoch_count <= epoch_count + 16'd1;
      end
      flags <= flag_set | (flags & {3{!snapshot}});
    end
  end

  // status sender
  assign word_accepted = sts_valid && sts_ready;
  assign sender_free = !sts_valid || (word_accepted && sts_last);
  assign snapshot = sender_free && status_wanted;
  assign status_next = status_word + 3'd1;

  // the filter length is reported by the derivatives alone, so the four-tap netlist keeps its zero field
  localparam logic [7:0] STATUS_TAPS = (TAPS == 4) ? 8'd0 : 8'(TAPS);

  assign status_first = {OP_STATUS_REPLY, 5'd0, swap_armed, active_bank, plan_active, STATUS_TAPS, current_entry};

  always_comb begin
    case (status_next)
      3'd1: status_following = snapshot_time[31:0];
      3'd2: status_following = {16'h0000, snapshot_time[47:32]};
      3'd3: status_following = {snapshot_bad, snapshot_rejected};
      default: status_following = {snapshot_epochs, 8'h00, 5'd0, snapshot_flags};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wanted <= 1'b0;
      status_word <= '0;
      sts_data <= '0;
      sts_valid <= 1'b0;
      sts_last <= 1'b0;
    end else begin
      status_wanted <= (status_wanted && !snapshot) || status_request;
      if (snapshot) begin
        status_word <= '0;
        sts_data <= status_first;
        sts_valid <= 1'b1;
        sts_last <= 1'b0;
      end else if (word_accepted && sts_last) begin
        sts_valid <= 1'b0;
        sts_last <= 1'b0;
      end else if (word_accepted) begin
        status_word <= status_next;
        sts_data <= status_following;
        sts_last <= status_next == 3'(STATUS_WORDS - 1);
      end
    end
  end

  // snapshot of the following words
  bhs_clock_gate snapshot_gate (
    .clk(clk),
    .enable(snapshot),
    .test_en(test_en),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_time <= '0;
      snapshot_bad <= '0;
      snapshot_rejected <= '0;
      snapshot_epochs <= '0;
      snapshot_flags <= '0;
    end else begin
      snapshot_time <= epoch_time;
      snapshot_bad <= bad_packets + 16'(bad_pending);
      snapshot_rejected <= rejected_plan_writes + 16'(rejected_pending);
      snapshot_epochs <= epoch_count;
      snapshot_flags <= flags;
    end
  end

endmodule
