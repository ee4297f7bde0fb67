module tpr_arbiter
  import tpr_pkg::*;
#(
  parameter int SUB_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic batch_valid,
  input  batch_t batch,
  output logic batch_ready,

  input  logic [CLUSTERS-1:0] cl_credit,
  input  logic [CLUSTERS-1:0] cl_done_valid,
  input  logic [CLUSTERS-1:0][COST_W-1:0] cl_done_cost,

  input  logic order_room,
  input  logic [CLUSTERS-1:0] cfg_cluster_enable,
  // The weighted revision's ports stand under its define, because any port added to the base revision
  // reorders its synthesized netlist.
`ifdef TPR_WB
  input  logic [CLUSTERS-1:0][WEIGHT_W-1:0] cfg_weight,
  input  logic weight_reload,
`endif

  input  logic [CLUSTERS-1:0] word_freed,
  input  logic [CLUSTERS-1:0] queue_oldest_valid,
  input  logic [CLUSTERS-1:0][SEQ_W-1:0] queue_oldest_seq,

  output logic [CLUSTERS-1:0] pick_load,
  output logic [3:0][QUEUE_W-1:0] pick_words,
  output logic [2:0] pick_word_count,
  output logic [SEQ_W-1:0] pick_seq,

  output logic token_valid,
  output logic [TOKEN_W-1:0] token,
  output logic batch_picked,

  output logic back_oldest_valid,
  output logic [SEQ_W-1:0] back_oldest_seq,
  output logic back_idle,

  output logic [CLUSTERS-1:0][LOAD_W-1:0] load,
  output logic [CLUSTERS-1:0][CREDIT_W-1:0] credit,
  output logic [CLUSTERS-1:0] error_load_underflow,
  output logic [CLUSTERS-1:0] error_credit_overflow
);

  // the weighted sums hold the largest weight times any unscaled load
  localparam int SUM_W = WEIGHTED ? SCALED_LOAD_W + 1 : LOAD_W + 1;
  localparam int FREE_W = $clog2(QUEUE_DEPTH + 1);

  // a at least as old as b, for sequence numbers less than half the ring apart
  function automatic logic seq_not_younger(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = b - a;
    return !distance[SEQ_W-1];
  endfunction

  function automatic logic [QUEUE_W-1:0] patch_word0(
    input logic split,
    input logic [2:0] count,
    input logic [2:0] level,
    input logic [5:0] first_index,
    input logic first_of_patch,
    input logic last_of_patch,
    input logic [COST_W-1:0] item_cost,
    input logic [ID_W-1:0] id,
    input logic [1:0] domain,
    input logic [1:0] partition,
    input logic [SLOT_W-1:0] slot
  );
    return {2'b01, split, count, level, first_index, first_of_patch, last_of_patch, item_cost, id, domain, partition,
            2'b00, slot};
  endfunction

  function automatic logic [QUEUE_W-1:0] patch_word1(input logic [6*FACTOR_W-1:0] factors);
    return {2'b10, 20'd0, factors};
  endfunction

  // four sub-range entries from sub-patch first_index + 4 * word
  function automatic logic [QUEUE_W-1:0] range_word(
    input logic [2:0] level,
    input logic [5:0] first_index,
    input logic [2:0] count,
    input int word
  );
    logic [2:0] u_levels;
    logic [2:0] v_levels;
    logic [5:0] index;
    logic [5:0] u_step;
    logic [5:0] v_step;
    logic [6:0] u0;
    logic [6:0] v0;
    logic [QUEUE_W-1:0] result;
    u_levels = (level + 3'd1) >> 1;
    v_levels = level >> 1;
    result = '0;
    for (int e = 0; e < 4; e++) begin
      index = first_index + 6'(4 * word + e);
      u_step = index & ((6'd1 << u_levels) - 6'd1);
      v_step = index >> u_levels;
      u0 = {1'b0, u_step} << (3'd6 - u_levels);
      v0 = {1'b0, v_step} << (3'd6 - v_levels);
      if (4 * word + e < SUB_LANES) begin
        result[16*e +: 16] = {(3'(4 * word + e) < count), 1'b0, u0, v0};
      end
    end
    return result;
  endfunction

  // pin registers
  logic [CLUSTERS-1:0] credit_pin;
  logic [CLUSTERS-1:0] done_valid_pin;
  logic [CLUSTERS-1:0][COST_W-1:0] done_cost_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= '0;
      done_valid_pin <= '0;
    end else begin
      credit_pin <= cl_credit;
      done_valid_pin <= cl_done_valid;
    end
  end

  // One gate for each cluster, enabled by its own valid, so that no input port reaches a gate
  // enable through an OR tree of eight ports.
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_done_pin
    logic done_pin_clk;

    tpr_clock_gate u_done_pin_gate (
      .clk(clk),
      .enable(cl_done_valid[k]),
      .test_enable(test_enable),
      .gated_clk(done_pin_clk)
    );

    always_ff @(posedge done_pin_clk) begin
      done_cost_pin[k] <= cl_done_cost[k];
    end
  end

  // c6 completions
  logic [CLUSTERS-1:0] done_valid_c6;
  logic [CLUSTERS-1:0][COST_W-1:0] done_cost_c6;
  logic done_c6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_c6 <= '0;
    end else begin
      done_valid_c6 <= done_valid_pin;
    end
  end

  tpr_clock_gate u_done_c6_gate (
    .clk(clk),
    .enable(|done_valid_pin),
    .test_enable(test_enable),
    .gated_clk(done_c6_clk)
  );

  always_ff @(posedge done_c6_clk) begin
    done_cost_c6 <= done_cost_pin;
  end

  // c6 batch register and skid
  logic main_valid;
  batch_t main_batch;
  logic skid_valid;
  batch_t skid_batch;
  logic pick_any;
  logic advance;
  logic main_load;
  logic skid_load;
  logic main_clk;
  logic skid_clk;

  // weight reload
  // A committed weight write holds the pick for two cycles. In the first the multipliers reload every
  // scaled load from its unscaled load, in the second they form the sums again, and the pick resumes on the
  // third.
  if (WEIGHTED) begin : g_reload
    logic [CLUSTERS-1:0][WEIGHT_W-1:0] weight;
    logic reload_request;
    logic reload_first;
    logic reload_second;
    logic reload_seen;
    logic hold;

`ifdef TPR_WB
    assign weight = cfg_weight;
    assign reload_request = weight_reload;
`endif

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reload_seen <= 1'b0;
        reload_second <= 1'b0;
      end else begin
        reload_seen <= reload_request;
        reload_second <= reload_first;
      end
    end

    assign reload_first = reload_request & !reload_seen;
    assign hold = reload_first | reload_second;
  end

  assign batch_ready = !skid_valid;
  assign advance = !main_valid | pick_any;
  assign main_load = advance & (skid_valid | batch_valid);
  assign skid_load = !advance & batch_valid & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | batch_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  tpr_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(test_enable),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_batch <= skid_valid ? skid_batch : batch;
  end

  tpr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_batch <= batch;
  end

  // loop state
  logic [CLUSTERS-1:0][LOAD_W-1:0] load_q;
  logic [CLUSTERS-1:0][SUM_W-1:0] sum_q;
  logic [CLUSTERS-1:0][CREDIT_W-1:0] credit_q;
  logic [CLUSTERS-1:0][FREE_W-1:0] free_q;
  logic [CLUSTERS-1:0][1:0] busy_q;

  // eligibility from loop state, beside the compare
  logic [CLUSTERS-1:0] eligible;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_eligible
    if (WEIGHTED) begin : g_weighted
      assign eligible[k] = main_valid & order_room & cfg_cluster_enable[k] & (credit_q[k] >= CREDIT_W'(main_batch.beats))
                           & (free_q[k] >= FREE_W'(main_batch.words)) & (busy_q[k] == 2'd0) & (g_reload.weight[k] != '0)
                           & !g_reload.hold;
    end else begin : g_plain
      assign eligible[k] = main_valid & order_room & cfg_cluster_enable[k] & (credit_q[k] >= CREDIT_W'(main_batch.beats))
                           & (free_q[k] >= FREE_W'(main_batch.words)) & (busy_q[k] == 2'd0);
    end
  end

  assign pick_any = |eligible;

  // every pairwise compare of the registered sums load + cost
  logic [CLUSTERS-1:0][CLUSTERS-1:0] not_above;

  for (genvar a = 0; a < CLUSTERS; a++) begin : g_row
    for (genvar b = 0; b < CLUSTERS; b++) begin : g_column
      if (a < b) begin : g_compare
        assign not_above[a][b] = sum_q[a] <= sum_q[b];
      end else begin : g_mirror
        assign not_above[a][b] = 1'b0;
      end
    end
  end

  // least sum among eligible clusters, lowest index on a tie
  logic [CLUSTERS-1:0] win;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      win[k] = eligible[k];
      for (int j = 0; j < CLUSTERS; j++) begin
        if (j < k) begin
          win[k] = win[k] & (!eligible[j] | !not_above[j][k]);
        end else if (j > k) begin
          win[k] = win[k] & (!eligible[j] | not_above[k][j]);
        end
      end
    end
  end

  // cost of the batch that the pick will see next cycle
  logic [COST_W-1:0] next_cost;

  assign next_cost = !advance ? main_batch.cost : skid_valid ? skid_batch.cost : batch.cost;

  // loop update, with both outcomes of the pick formed ahead of it
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_update
    logic [COST_W-1:0] done_amount;
    logic [LOAD_W+1:0] rest_difference;
    logic [LOAD_W+1:0] pick_difference;
    logic [LOAD_W-1:0] rest_load;
    logic [LOAD_W-1:0] pick_load_value;
    logic [LOAD_W-1:0] next_load;
    logic [CREDIT_W-1:0] rest_credit;
    logic [CREDIT_W-1:0] pick_credit;
    logic credit_overflow;
    logic [FREE_W-1:0] rest_free;
    logic [FREE_W-1:0] pick_free;

    assign done_amount = done_valid_c6[k] ? done_cost_c6[k] : '0;
    assign rest_difference = {2'b00, load_q[k]} - (LOAD_W+2)'(done_amount);
    if (WEIGHTED) begin : g_unscaled_pick
      // the sum holds the scaled load, so the unscaled one is charged here
      assign pick_difference = {2'b00, load_q[k]} + (LOAD_W+2)'(main_batch.cost) - (LOAD_W+2)'(done_amount);
    end else begin : g_sum_pick
      assign pick_difference = {1'b0, sum_q[k]} - (LOAD_W+2)'(done_amount);
    end
    assign rest_load = rest_difference[LOAD_W+1] ? '0 : rest_difference[LOAD_W-1:0];
    assign pick_load_value = pick_difference[LOAD_W+1] ? '0 : pick_difference[LOAD_W-1:0];
    assign next_load = win[k] ? pick_load_value : rest_load;
    assign rest_credit = credit_q[k] + CREDIT_W'(credit_pin[k]);
    assign pick_credit = rest_credit - CREDIT_W'(main_batch.beats);
    assign credit_overflow = credit_pin[k] & !win[k] & (credit_q[k] == CREDIT_W'(INIT_CREDIT));
    assign rest_free = free_q[k] + FREE_W'(word_freed[k]);
    assign pick_free = rest_free - FREE_W'(main_batch.words);

    if (WEIGHTED) begin : g_scaled
      logic [LOAD_W-1:0] multiplicand;
      logic [SCALED_LOAD_W-1:0] addend;
      logic [SUM_W-1:0] product;
      logic [SCALED_COST_W-1:0] done_product;
      logic [SCALED_COST_W-1:0] done_scaled_c6;
      logic [SCALED_COST_W-1:0] scaled_done;
      logic [SCALED_LOAD_W-1:0] scaled_load_q;
      logic [SCALED_LOAD_W+1:0] rest_scaled_difference;
      logic [SCALED_LOAD_W+1:0] pick_scaled_difference;
      logic [SCALED_LOAD_W-1:0] rest_scaled_load;
      logic [SCALED_LOAD_W-1:0] pick_scaled_load;
      logic [SCALED_LOAD_W-1:0] next_scaled_load;

      // completions are scaled by the weight in force on their way into c6
      tpr_booth_multiplier #(
        .A_W(COST_W),
        .B_W(WEIGHT_W),
        .ADDENDS(1),
        .C_W(1),
        .P_W(SCALED_COST_W)
      ) u_done_multiplier (
        .multiplicand(done_cost_pin[k]),
        .multiplier(g_reload.weight[k]),
        .addend('0),
        .product(done_product)
      );

      always_ff @(posedge done_c6_clk) begin
        done_scaled_c6 <= done_product;
      end

      // scaled load, both outcomes of the pick formed ahead of it; a reload starts from zero
      assign scaled_done = done_valid_c6[k] ? done_scaled_c6 : '0;
      assign rest_scaled_difference = {2'b00, scaled_load_q} - (SCALED_LOAD_W+2)'(scaled_done);
      assign pick_scaled_difference = {1'b0, sum_q[k]} - (SCALED_LOAD_W+2)'(scaled_done);
      assign rest_scaled_load = rest_scaled_difference[SCALED_LOAD_W+1] | g_reload.reload_first ? '0
                                : rest_scaled_difference[SCALED_LOAD_W-1:0];
      assign pick_scaled_load = pick_scaled_difference[SCALED_LOAD_W+1] ? '0
                                : pick_scaled_difference[SCALED_LOAD_W-1:0];
      assign next_scaled_load = win[k] ? pick_scaled_load : rest_scaled_load;

      // The multiplier forms the next sum, weight times the next batch cost plus the next scaled load, on its
      // accumulate input, so that the late scaled load meets only the last carry-save row and one adder. In
      // the first cycle of a reload it forms the new weight times the unscaled load as it leaves that cycle
      // instead, and the sum it leaves is not used, because the pick is held.
      assign multiplicand = g_reload.reload_first ? rest_load : LOAD_W'(next_cost);
      assign addend = next_scaled_load;

      tpr_booth_multiplier #(
        .A_W(LOAD_W),
        .B_W(WEIGHT_W),
        .ADDENDS(1),
        .C_W(SCALED_LOAD_W),
        .P_W(SUM_W)
      ) u_sum_multiplier (
        .multiplicand(multiplicand),
        .multiplier(g_reload.weight[k]),
        .addend(addend),
        .product(product)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_q[k] <= '0;
          sum_q[k] <= '0;
          scaled_load_q <= '0;
          credit_q[k] <= CREDIT_W'(INIT_CREDIT);
          free_q[k] <= FREE_W'(QUEUE_DEPTH);
          busy_q[k] <= '0;
          error_load_underflow[k] <= 1'b0;
          error_credit_overflow[k] <= 1'b0;
        end else begin
          load_q[k] <= next_load;
          sum_q[k] <= product;
          scaled_load_q <= g_reload.reload_first ? product[SCALED_LOAD_W-1:0] : next_scaled_load;
          if (win[k]) begin
            credit_q[k] <= pick_credit;
          end else if (!credit_overflow) begin
            credit_q[k] <= rest_credit;
          end
          free_q[k] <= win[k] ? pick_free : rest_free;
          if (win[k]) begin
            busy_q[k] <= 2'(main_batch.words - 3'd1);
          end else if (busy_q[k] != 2'd0) begin
            busy_q[k] <= busy_q[k] - 2'd1;
          end
          error_load_underflow[k] <= win[k] ? pick_difference[LOAD_W+1] : rest_difference[LOAD_W+1];
          error_credit_overflow[k] <= credit_overflow;
        end
      end

      // the scaled load counts the weight times any unscaled load
      a_scaled_range: assert property (@(posedge clk) disable iff (!rst_n)
        SUM_W'(load_q[k]) * SUM_W'(g_reload.weight[k]) < SUM_W'(2 ** SCALED_LOAD_W));

      // outside a reload the scaled load is the weight times the unscaled load
      a_scaled_load: assert property (@(posedge clk) disable iff (!rst_n)
        !g_reload.hold |-> scaled_load_q == SCALED_LOAD_W'(load_q[k]) * SCALED_LOAD_W'(g_reload.weight[k]));
      a_scaled_sum: assert property (@(posedge clk) disable iff (!rst_n)
        !g_reload.hold & main_valid
        |-> sum_q[k] == SUM_W'(scaled_load_q) + SUM_W'(main_batch.cost) * SUM_W'(g_reload.weight[k]));
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_q[k] <= '0;
          sum_q[k] <= '0;
          credit_q[k] <= CREDIT_W'(INIT_CREDIT);
          free_q[k] <= FREE_W'(QUEUE_DEPTH);
          busy_q[k] <= '0;
          error_load_underflow[k] <= 1'b0;
          error_credit_overflow[k] <= 1'b0;
        end else begin
          load_q[k] <= next_load;
          sum_q[k] <= {1'b0, next_load} + SUM_W'(next_cost);
          if (win[k]) begin
            credit_q[k] <= pick_credit;
          end else if (!credit_overflow) begin
            credit_q[k] <= rest_credit;
          end
          free_q[k] <= win[k] ? pick_free : rest_free;
          if (win[k]) begin
            busy_q[k] <= 2'(main_batch.words - 3'd1);
          end else if (busy_q[k] != 2'd0) begin
            busy_q[k] <= busy_q[k] - 2'd1;
          end
          error_load_underflow[k] <= win[k] ? pick_difference[LOAD_W+1] : rest_difference[LOAD_W+1];
          error_credit_overflow[k] <= credit_overflow;
        end
      end
    end
  end

  assign load = load_q;
  assign credit = credit_q;

  // c7 pick register
  logic pick_valid;
  logic [CLUSTER_W-1:0] winner;
  logic pick_clk;
  logic [3:0][QUEUE_W-1:0] next_words;

  always_comb begin
    winner = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      winner = winner | (win[k] ? CLUSTER_W'(k) : '0);
    end
  end

  patch_t first_patch;
  patch_t second_patch;

  assign first_patch = main_batch.patch0;
  assign second_patch = main_batch.patch1;

  always_comb begin
    if (main_batch.split) begin
      next_words[0] = patch_word0(1'b1, main_batch.count, main_batch.split_log2, main_batch.first_index,
                                  main_batch.first_of_patch, main_batch.last_of_patch, main_batch.item_cost,
                                  first_patch.id, first_patch.domain, first_patch.partition, first_patch.slot);
      next_words[1] = patch_word1(first_patch.factors);
      next_words[2] = range_word(main_batch.split_log2, main_batch.first_index, main_batch.count, 0);
      next_words[3] = range_word(main_batch.split_log2, main_batch.first_index, main_batch.count, 1);
    end else begin
      next_words[0] = patch_word0(1'b0, main_batch.count, 3'd0, 6'd0, 1'b1, 1'b1, first_patch.cost, first_patch.id,
                                  first_patch.domain, first_patch.partition, first_patch.slot);
      next_words[1] = patch_word1(first_patch.factors);
      next_words[2] = patch_word0(1'b0, main_batch.count, 3'd0, 6'd0, 1'b1, 1'b1, second_patch.cost,
                                  second_patch.id, second_patch.domain, second_patch.partition, second_patch.slot);
      next_words[3] = patch_word1(second_patch.factors);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_load <= '0;
    end else begin
      pick_valid <= pick_any;
      pick_load <= win;
    end
  end

  tpr_clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick_any),
    .test_enable(test_enable),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_words <= next_words;
    pick_word_count <= main_batch.words;
    pick_seq <= main_batch.seq;
    token <= {7'd0, main_batch.split, main_batch.split ? main_batch.last_of_patch : 1'b1,
              main_batch.split ? main_batch.first_of_patch : 1'b1, main_batch.count, winner,
              main_batch.patch0.id};
  end

  assign token_valid = pick_valid;
  assign batch_picked = pick_valid;

  // oldest batch of the back, queued batches being older than the pick and c6
  logic [7:0] level1_valid;
  logic [7:0][SEQ_W-1:0] level1_seq;

  assign level1_valid = queue_oldest_valid;
  assign level1_seq = queue_oldest_seq;

  logic [3:0] level2_valid;
  logic [3:0][SEQ_W-1:0] level2_seq;

  for (genvar n = 0; n < 4; n++) begin : g_level2
    logic take_first;
    assign take_first = level1_valid[2*n] & (!level1_valid[2*n+1] | seq_not_younger(level1_seq[2*n], level1_seq[2*n+1]));
    assign level2_valid[n] = level1_valid[2*n] | level1_valid[2*n+1];
    assign level2_seq[n] = take_first ? level1_seq[2*n] : level1_seq[2*n+1];
  end

  logic [1:0] level3_valid;
  logic [1:0][SEQ_W-1:0] level3_seq;

  for (genvar n = 0; n < 2; n++) begin : g_level3
    logic take_first;
    assign take_first = level2_valid[2*n] & (!level2_valid[2*n+1] | seq_not_younger(level2_seq[2*n], level2_seq[2*n+1]));
    assign level3_valid[n] = level2_valid[2*n] | level2_valid[2*n+1];
    assign level3_seq[n] = take_first ? level2_seq[2*n] : level2_seq[2*n+1];
  end

  logic queued_valid;
  logic [SEQ_W-1:0] queued_seq;
  logic queued_first;

  assign queued_first = level3_valid[0] & (!level3_valid[1] | seq_not_younger(level3_seq[0], level3_seq[1]));
  assign queued_valid = |level3_valid;
  assign queued_seq = queued_first ? level3_seq[0] : level3_seq[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_oldest_valid <= 1'b0;
      back_idle <= 1'b1;
    end else begin
      back_oldest_valid <= queued_valid | pick_valid | main_valid;
      back_idle <= !(queued_valid | pick_valid | main_valid);
    end
  end

  always_ff @(posedge clk) begin
    back_oldest_seq <= queued_valid ? queued_seq : pick_valid ? pick_seq : main_batch.seq;
  end

  // the pick never overruns a staging register or a queue and never takes credit below zero
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_check
    a_credit_covers: assert property (@(posedge clk) disable iff (!rst_n)
      win[k] |-> credit_q[k] >= CREDIT_W'(main_batch.beats));
    a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
      win[k] |-> free_q[k] >= FREE_W'(main_batch.words));
    a_staging_free: assert property (@(posedge clk) disable iff (!rst_n)
      win[k] |-> busy_q[k] == 2'd0);
    a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
      credit_q[k] <= CREDIT_W'(INIT_CREDIT));
    a_free_range: assert property (@(posedge clk) disable iff (!rst_n)
      free_q[k] <= FREE_W'(QUEUE_DEPTH));
  end

  a_one_winner: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(win));

endmodule
