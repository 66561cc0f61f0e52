// Survivor selection: orders the 16 candidates of an information leaf and keeps the best eight.
module polar_sort (
  input  logic         clk,

  // CANDIDATE CYCLE
  input  logic [127:0] metric,          // slot k in bits 16k+15:16k
  input  logic [7:0]   active,
  input  logic [55:0]  leaf_magnitude,  // slot k in bits 7k+6:7k
  input  logic [7:0]   leaf_hard,
  input  logic [127:0] penalized,       // m + p of slot k, saturated, in bits 16k+15:16k

  // SELECT CYCLE
  output logic [31:0]  select,          // slot k takes candidate select[4k+3:4k]
  output logic [7:0]   select_valid
);

  // Item 2k of the sort is slot k keeping its metric m, and item 2k + 1 is slot k adding its
  // penalty p, saturated at 65535. Item 2k is candidate 2k + hard and item 2k + 1 is candidate
  // 2k + 1 - hard. The candidates of a lower slot have the lower indices, so only a tie inside one
  // slot needs the hard decision.

  // PAIR DIFFERENCES
  // The metrics are registered, so every metric difference is ready long before the penalties.
  // A pair of a kept metric and a sum is then settled by a 7-bit compare of one penalty with the
  // low bits of the difference.
  function automatic logic [16:0] difference17(input logic [15:0] x, input logic [15:0] y);
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] half_sum;
    logic [16:0] carry;
    half_sum       = {1'b0, x} ^ {1'b1, ~y};
    generate_bits  = {1'b0, x} & {1'b1, ~y};
    propagate_bits = half_sum;
    carry[0]       = 1'b1;
    for (int span = 1; span < 17; span = 2 * span) begin
      for (int i = 16; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    for (int i = 1; i < 17; i++) begin
      carry[i] = generate_bits[i - 1] | (propagate_bits[i - 1] & carry[0]);
    end
    return half_sum ^ carry;
  endfunction

  // Unsigned x > y over seven bits, as a tree of greater and equal pairs.
  function automatic logic above7(input logic [6:0] x, input logic [6:0] y);
    logic [7:0] above;
    logic [7:0] same;
    for (int i = 0; i < 7; i++) begin
      above[i] = x[i] & !y[i];
      same[i]  = !(x[i] ^ y[i]);
    end
    above[7] = 1'b0;
    same[7]  = 1'b1;
    for (int span = 1; span < 8; span = 2 * span) begin
      for (int i = 0; i < 8; i += 2 * span) begin
        above[i] = above[i + span] | (same[i + span] & above[i]);
        same[i]  = same[i + span] & same[i];
      end
    end
    return above[0];
  endfunction

  logic [15:0] slot_metric [8];
  logic [6:0]  penalty     [8];

  for (genvar k = 0; k < 8; k++) begin : g_slot_fields
    assign slot_metric[k] = metric[16*k +: 16];
    assign penalty[k]     = leaf_magnitude[7*k +: 7];
  end

  logic [16:0] difference [8][8];  // m_j - m_i in [i][j], for i < j
  logic        far_above  [8][8];  // difference above 127
  logic        far_below  [8][8];  // difference below -128

  for (genvar i = 0; i < 8; i++) begin : g_difference_row
    for (genvar j = i + 1; j < 8; j++) begin : g_difference
      assign difference[i][j] = difference17(slot_metric[j], slot_metric[i]);
      assign far_above[i][j]  = !difference[i][j][16] && (difference[i][j][15:7] != '0);
      assign far_below[i][j]  = difference[i][j][16] && (difference[i][j][15:7] != '1);
    end
  end

  // PAIRWISE ORDER
  // kept_next[k][y] is set when item y is valid and ranks ahead of item 2k, and sum_next[k][l]
  // when the kept metric of slot l is valid and ranks ahead of item 2k + 1. Two sums are compared
  // in the select cycle instead, from registered sums, so that the penalties drive fewer loads.
  logic [15:0] kept_next [8];
  logic [7:0]  sum_next  [8];

  for (genvar k = 0; k < 8; k++) begin : g_inside
    logic tie;
    logic keep_first;

    // A zero penalty or a full metric ties the two items, and the lower candidate index then wins.
    assign tie        = (penalty[k] == '0) || (slot_metric[k] == '1);
    assign keep_first = !(leaf_hard[k] && tie);

    assign kept_next[k][2*k]     = 1'b0;
    assign kept_next[k][2*k + 1] = active[k] && !keep_first;
    assign sum_next[k][k]        = active[k] && keep_first;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair_row
    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      logic [7:0] low;         // difference, exact when neither far flag is set
      logic       keep_keep;   // m_i ahead of m_j
      logic       add_keep;    // m_i + p_i ahead of m_j
      logic       keep_add;    // m_i ahead of m_j + p_j

      assign low = difference[i][j][7:0];

      // Equal values go to slot i, and a full m_j ties with any saturated sum of slot i. For a
      // negative low difference, m_j - m_i + p_j >= 0 is p_j > ~low.
      assign keep_keep = !difference[i][j][16];
      assign add_keep  = far_above[i][j] || (slot_metric[j] == '1)
                      || (!far_below[i][j] && !low[7] && !above7(penalty[i], low[6:0]));
      assign keep_add  = far_above[i][j]
                      || (!far_below[i][j] && (!low[7] || above7(penalty[j], ~low[6:0])));

      assign kept_next[j][2*i]     = active[i] && keep_keep;
      assign kept_next[i][2*j]     = active[j] && !keep_keep;
      assign kept_next[j][2*i + 1] = active[i] && add_keep;
      assign sum_next[i][j]        = active[j] && !add_keep;
      assign sum_next[j][i]        = active[i] && keep_add;
      assign kept_next[i][2*j + 1] = active[j] && !keep_add;
    end
  end

  // ORDER REGISTERS
  // Registered in every cycle, like the candidates, so the select cycle starts from the order.
  logic [15:0] kept_order [8];
  logic [7:0]  sum_order  [8];
  logic [7:0]  valid;
  logic [7:0]  hard;
  logic [15:0] sum [8];

  always_ff @(posedge clk) begin
    kept_order <= kept_next;
    sum_order  <= sum_next;
    valid      <= active;
    hard       <= leaf_hard;
    for (int k = 0; k < 8; k++) begin
      sum[k] <= penalized[16*k +: 16];
    end
  end

  // SUM PAIRS
  // Unsigned x > y as a tree of greater and equal pairs, four levels over the 16 bits.
  function automatic logic greater(input logic [15:0] x, input logic [15:0] y);
    logic [15:0] above;
    logic [15:0] same;
    for (int i = 0; i < 16; i++) begin
      above[i] = x[i] & !y[i];
      same[i]  = !(x[i] ^ y[i]);
    end
    for (int span = 1; span < 16; span = 2 * span) begin
      for (int i = 0; i < 16; i += 2 * span) begin
        above[i] = above[i + span] | (same[i + span] & above[i]);
        same[i]  = same[i + span] & same[i];
      end
    end
    return above[0];
  endfunction

  logic [7:0] sum_ahead [8];  // sum of slot l ahead of the sum of slot k in [k][l]

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum_ahead[k][k] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        logic first_ahead;
        first_ahead     = !greater(sum[i], sum[j]);
        sum_ahead[j][i] = valid[i] && first_ahead;
        sum_ahead[i][j] = valid[j] && !first_ahead;
      end
    end
  end

  // RANKS
  // Each count is a tree of full adders, written out so that synthesis does not chain them. A
  // sum item splits its count: the eight order bits from registers are counted while the sums
  // are compared, and the slot number minus that count is then matched with the count of sums
  // ahead.
  function automatic logic [1:0] full_add(input logic x, input logic y, input logic z);
    return {(x & y) | (x & z) | (y & z), x ^ y ^ z};
  endfunction

  function automatic logic [2:0] count7(input logic [6:0] x);
    logic [1:0] a;
    logic [1:0] b;
    logic [1:0] c;
    logic [1:0] d;
    a = full_add(x[0], x[1], x[2]);
    b = full_add(x[3], x[4], x[5]);
    c = full_add(a[0], b[0], x[6]);
    d = full_add(a[1], b[1], c[1]);
    return {d[1], d[0], c[0]};
  endfunction

  function automatic logic [3:0] count15(input logic [14:0] x);
    logic [1:0] a [5];
    logic [1:0] b;
    logic [1:0] c;
    logic [1:0] d;
    logic [1:0] e;
    logic [1:0] f;
    logic [1:0] g;
    for (int i = 0; i < 5; i++) begin
      a[i] = full_add(x[3*i], x[3*i + 1], x[3*i + 2]);
    end
    b = full_add(a[0][0], a[1][0], a[2][0]);
    c = full_add(a[0][1], a[1][1], a[2][1]);
    d = full_add(b[0], a[3][0], a[4][0]);
    e = full_add(c[0], a[3][1], a[4][1]);
    f = full_add(e[0], b[1], d[1]);
    g = full_add(c[1], e[1], f[1]);
    return {g[1], g[0], f[0], d[0]};
  endfunction

  logic [7:0] match [16];  // match[x][s] is set when item x has rank s

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [14:0] others;
      logic [6:0]  kept_others;
      logic [6:0]  sums_ahead;
      logic [3:0]  rank;
      logic [3:0]  kept_ahead;
      logic [2:0]  sum_count;
      for (int y = 0; y < 15; y++) begin
        others[y] = kept_order[k][(y < 2*k) ? y : y + 1];
      end
      rank = count15(others);
      for (int l = 0; l < 7; l++) begin
        kept_others[l] = sum_order[k][(l < k) ? l : l + 1];
        sums_ahead[l]  = sum_ahead[k][(l < k) ? l : l + 1];
      end
      kept_ahead = 4'(count7(kept_others)) + 4'(sum_order[k][k]);
      sum_count  = count7(sums_ahead);
      for (int s = 0; s < 8; s++) begin
        logic [3:0] remainder;
        remainder         = 4'(s) - kept_ahead;
        match[2*k][s]     = valid[k] && (rank == 4'(s));
        match[2*k + 1][s] = valid[k] && !remainder[3] && (remainder[2:0] == sum_count);
      end
    end
  end

  // SLOT SELECTS
  // The selects leave unregistered. Every unit that lands them keeps its own register copy.
  always_comb begin
    select       = '0;
    select_valid = '0;
    for (int s = 0; s < 8; s++) begin
      for (int x = 0; x < 16; x++) begin
        if (match[x][s]) begin
          select[4*s +: 4] = select[4*s +: 4] | {3'(x / 2), hard[x / 2] ^ 1'(x % 2)};
          select_valid[s]  = 1'b1;
        end
      end
    end
  end

endmodule
