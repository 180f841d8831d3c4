module drs_occupancy_predictor
  import drs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [1:0]            push_window_m1,
  input  logic                  pop,
  input  logic [LANES-1:0]      done_valid,
  input  logic [LANES-1:0][3:0] done_words,
  input  logic [LANES-1:0][1:0] done_window_m1,
  input  logic [LANES-1:0]      release_valid,
  input  logic [LANES-1:0][3:0] release_words,
  input  logic [3:0]            rule_enable,
  input  logic [3:0][7:0]       rule_count,
  input  logic [3:0][11:0]      rule_period,
  input  logic [7:0]            throttle_rtt,
  input  logic                  config_changed,
  input  logic                  receive_started,
  output logic                  throttle,
  output logic [7:0]            reserve,
  output logic                  reserve_ready
);

  localparam int RULES = 4;

  // occupancy update
  logic [LANES-1:0][9:0]  occupancy;
  logic [LANES-1:0][9:0]  occupancy_next;
  logic [LEVEL_BITS-1:0]  level;
  logic [LANES-1:0][3:0]  returned_words;
  logic [LANES-1:0][3:0]  released_words;
  logic [LANES-1:0][9:0]  kept_words;
  logic [LANES-1:0][9:0]  charged_words;

  // both sums are formed ahead of push, which arrives late from the accept queue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      returned_words[lane] = done_valid[lane] ? event_charge(done_window_m1[lane]) - done_words[lane] : 4'd0;
      released_words[lane] = release_valid[lane] ? release_words[lane] : 4'd0;
      kept_words[lane] = occupancy[lane] - 10'(returned_words[lane]) - 10'(released_words[lane]);
      charged_words[lane] = kept_words[lane] + 10'(event_charge(push_window_m1));
      occupancy_next[lane] = push ? charged_words[lane] : kept_words[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      level <= '0;
    end else begin
      occupancy <= occupancy_next;
      level <= level + LEVEL_BITS'(push) - LEVEL_BITS'(pop);
    end
  end

  // reserve from the trigger rules
  typedef enum logic [1:0] {
    RESERVE_LOAD,
    RESERVE_RUN,
    RESERVE_FINISH,
    RESERVE_DONE
  } reserve_state_t;

  reserve_state_t       reserve_state;
  logic [RULES-1:0][7:0] remaining;
  logic [RULES-1:0][7:0] rule_reserve;
  logic [RULES-1:0]      rule_finished;
  logic [RULES-1:0][7:0] remaining_next;
  logic [RULES-1:0][7:0] rule_reserve_next;
  logic [RULES-1:0][8:0] rule_sum;
  logic [RULES-1:0][7:0] candidate;
  logic [7:0]            lower_pair;
  logic [7:0]            upper_pair;
  logic [7:0]            reserve_least;

  always_comb begin
    for (int rule = 0; rule < RULES; rule++) begin
      rule_finished[rule] = !rule_enable[rule] || remaining[rule] == 8'd0 || rule_reserve[rule] == 8'hFF;
      rule_sum[rule] = {1'b0, rule_reserve[rule]} + {1'b0, rule_count[rule]};
      rule_reserve_next[rule] = rule_sum[rule][8] ? 8'hFF : rule_sum[rule][7:0];
      remaining_next[rule] = {4'd0, remaining[rule]} > rule_period[rule] ? remaining[rule] - rule_period[rule][7:0] : 8'd0;
    end
  end

  // a rule that is off counts as 255, the value with no rule enabled
  always_comb begin
    for (int rule = 0; rule < RULES; rule++) begin
      candidate[rule] = rule_enable[rule] ? rule_reserve[rule] : 8'hFF;
    end
    lower_pair = candidate[1] < candidate[0] ? candidate[1] : candidate[0];
    upper_pair = candidate[3] < candidate[2] ? candidate[3] : candidate[2];
    reserve_least = upper_pair < lower_pair ? upper_pair : lower_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_state <= RESERVE_LOAD;
      remaining <= '0;
      rule_reserve <= '0;
      reserve <= '0;
      reserve_ready <= 1'b0;
    end else if (config_changed) begin
      reserve_state <= RESERVE_LOAD;
      reserve_ready <= 1'b0;
    end else begin
      case (reserve_state)
        RESERVE_LOAD: begin
          for (int rule = 0; rule < RULES; rule++) begin
            remaining[rule] <= throttle_rtt;
            rule_reserve[rule] <= 8'd0;
          end
          reserve_state <= RESERVE_RUN;
        end
        RESERVE_RUN: begin
          for (int rule = 0; rule < RULES; rule++) begin
            if (!rule_finished[rule]) begin
              remaining[rule] <= remaining_next[rule];
              rule_reserve[rule] <= rule_reserve_next[rule];
            end
          end
          if (&rule_finished) begin
            reserve_state <= RESERVE_FINISH;
          end
        end
        RESERVE_FINISH: begin
          reserve <= throttle_rtt == 8'd0 ? 8'd0 : reserve_least;
          reserve_ready <= 1'b1;
          reserve_state <= RESERVE_DONE;
        end
        default: begin
        end
      endcase
    end
  end

  // comparison against capacity
  logic [LANES-1:0] lane_over;
  logic             queue_over;
  logic             over;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_over[lane] = 12'(occupancy[lane]) + 12'(reserve) * 12'(FULL_EVENT_WORDS) > 12'(DERANDOMIZER_WORDS);
    end
  end

  assign queue_over = 9'(level) + 9'(reserve) > 9'(ACCEPT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over <= 1'b1;
    end else begin
      over <= |lane_over || queue_over;
    end
  end

  // throttle output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle <= 1'b1;
    end else begin
      throttle <= over || !reserve_ready || !receive_started;
    end
  end

endmodule
