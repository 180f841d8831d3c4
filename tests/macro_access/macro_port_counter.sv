// accesses of one macro port by the state of its enables at each rising edge of its clock, and
// the toggles of its input pins between edges, by the memory enable at the edge that follows.
// An unknown value is counted apart, as the start (before the pins were first known) or late.
module macro_port_counter #(
  parameter string INSTANCE = "",
  parameter string PORT = "A",
  parameter string CLOCK = "",
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [DATA_BITS-1:0]    din,
  input logic [DATA_BITS-1:0]    bm,
  input logic                    dly,
  input logic                    bist_clk,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_wen,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_addr,
  input logic [DATA_BITS-1:0]    bist_din,
  input logic [DATA_BITS-1:0]    bist_bm
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 14;
  localparam int WIDEST = DATA_BITS > ADDRESS_BITS ? DATA_BITS : ADDRESS_BITS;

  typedef longint unsigned count_t;

  string group_name[GROUPS] = '{"ADDR", "DIN", "BM", "MEN", "WEN", "REN", "DLY",
                                "BIST_EN", "BIST_ADDR", "BIST_DIN", "BIST_BM", "BIST_MEN", "BIST_WEN", "BIST_REN"};
  int group_bits[GROUPS] = '{ADDRESS_BITS, DATA_BITS, DATA_BITS, 1, 1, 1, 1,
                             1, ADDRESS_BITS, DATA_BITS, DATA_BITS, 1, 1, 1};
  // the condition of a group's internal power is the memory enable of its own side
  bit group_bist[GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
  string group_condition[GROUPS] = '{"MEN", "MEN", "MEN", "MEN", "MEN", "MEN", "MEN",
                                     "BIST_MEN", "BIST_MEN", "BIST_MEN", "BIST_MEN", "BIST_MEN", "BIST_MEN", "BIST_MEN"};

  count_t edges = 0;
  count_t states[10];
  count_t bist_edges = 0;
  count_t bist_states[10];
  count_t rises[GROUPS][2];
  count_t falls[GROUPS][2];
  count_t unknown[GROUPS][2];
  logic [WIDEST-1:0] previous[GROUPS];
  bit sampled = 0;
  bit known = 0;
  bit bist_known = 0;
  bit group_known[GROUPS];

  initial begin
    foreach (states[index]) states[index] = 0;
    foreach (bist_states[index]) bist_states[index] = 0;
    foreach (rises[group, value]) begin
      rises[group][value] = 0;
      falls[group][value] = 0;
    end
    foreach (unknown[group, late]) unknown[group][late] = 0;
    foreach (group_known[group]) group_known[group] = 0;
  end

  function automatic logic [WIDEST-1:0] group_value(int group);
    case (group)
      0: return WIDEST'(addr);
      1: return WIDEST'(din);
      2: return WIDEST'(bm);
      3: return WIDEST'(men);
      4: return WIDEST'(wen);
      5: return WIDEST'(ren);
      6: return WIDEST'(dly);
      7: return WIDEST'(bist_en);
      8: return WIDEST'(bist_addr);
      9: return WIDEST'(bist_din);
      10: return WIDEST'(bist_bm);
      11: return WIDEST'(bist_men);
      12: return WIDEST'(bist_wen);
      default: return WIDEST'(bist_ren);
    endcase
  endfunction

  function automatic int state_index(logic enable, logic write, logic read, bit late);
    if ($isunknown({enable, write, read})) return late ? 9 : 8;
    return {enable, write, read};
  endfunction

  // enables and pins are read as the macro sees them at its edge, before the edge's own updates
  always @(posedge clk) begin
    logic [WIDEST-1:0] value;
    logic [WIDEST-1:0] mask;
    logic condition;
    edges++;
    states[state_index(men, wen, ren, known)]++;
    known |= !$isunknown({men, wen, ren});
    for (int group = 0; group < GROUPS; group++) begin
      value = group_value(group);
      mask = {WIDEST{1'b1}} >> (WIDEST - group_bits[group]);
      condition = group_bist[group] ? bist_men : men;
      if (sampled) begin
        if ($isunknown(value & mask) || $isunknown(previous[group] & mask) || $isunknown(condition)) begin
          unknown[group][group_known[group]]++;
        end else begin
          rises[group][condition] += $countones(~previous[group] & value & mask);
          falls[group][condition] += $countones(previous[group] & ~value & mask);
        end
      end
      group_known[group] |= !$isunknown(value & mask) && !$isunknown(condition);
      previous[group] = value;
    end
    sampled = 1;
  end

  always @(posedge bist_clk) begin
    bist_edges++;
    bist_states[state_index(bist_men, bist_wen, bist_ren, bist_known)]++;
    bist_known |= !$isunknown({bist_men, bist_wen, bist_ren});
  end

  function automatic string state_counts(count_t counts[10]);
    string text = "";
    foreach (counts[index]) text = {text, $sformatf(" %0d", counts[index])};
    return text;
  endfunction

  final begin
    int file;
    string path;
    if (!$value$plusargs("macro_counts=%s", path)) path = "macro_counts.txt";
    file = $fopen(path, "a");
    if (file == 0) $fatal(1, "cannot append to %s", path);
    $fdisplay(file, "port %s %s_CLK %s %0d%s", INSTANCE, PORT, CLOCK, edges, state_counts(states));
    $fdisplay(file, "port %s %s_BIST_CLK none %0d%s", INSTANCE, PORT, bist_edges, state_counts(bist_states));
    for (int group = 0; group < GROUPS; group++) begin
      $fdisplay(file, "toggles %s %s_%s %s_%s %0d %0d %0d %0d %0d %0d %0d", INSTANCE, PORT, group_name[group], PORT,
                group_condition[group], group_bits[group], rises[group][1], rises[group][0],
                falls[group][1], falls[group][0], unknown[group][0], unknown[group][1]);
    end
    $fclose(file);
  end

endmodule
